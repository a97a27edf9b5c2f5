# SUPPLY CHECK
# Every supply pin of every instance must be on its net, and each supply net must be one
# connected grid, before placement starts.
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        utl::warn FLW 930 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$floating} {
  utl::error FLW 931 "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
