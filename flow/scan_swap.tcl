# SCAN FLOPS
# Every DFFHQN becomes the SDFH of its drive and Vt. Both have QN only, so the chains will
# invert at every flop. The instance keeps its name. SE goes to scan_en, as it will stay, and
# SI takes the flop's own QN until the chains are stitched: tie cells there would add one cell
# for each pin (two a flop) once the flow spreads the tie fanout.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for [$master getName] ([$inst getName])"
  }

  set name [$inst getName]
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}__qn]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 902 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 903 "Scan swap: $swapped flops now SDFH"
