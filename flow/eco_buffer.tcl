source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc

# CANDIDATES
# Repair before routing reads placement or global-route parasitics, and the top's long nets
# came out slower once routed round the slices. A net is a candidate when a load pin's slew at
# SS is over the target, or when it lies on a path that misses setup at SS. Nets that reach a
# port or a clock pin are left alone.
set_max_transition $::env(ECO_DATA_SLEW) [current_design]
set candidates [dict create]
set slew_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [get_property $pin slew_max] > $::env(ECO_DATA_SLEW)} {
        dict set candidates [$net getName] $net
        incr slew_nets
        break
      }
    }
  }
}
set setup_nets 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(ECO_BUFFER_SLACK)] {
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]] && ![dict exists $candidates [$net getName]]} {
      dict set candidates [$net getName] $net
      incr setup_nets
    }
  }
}
utl::info FLW 970 "ECO buffer: $slew_nets nets over $::env(ECO_DATA_SLEW) ps of slew at SS and $setup_nets more\
  on paths under $::env(ECO_BUFFER_SLACK) ps of setup slack"

set stream [open $::env(RESULTS_DIR)/eco_buffer_candidates.txt w]
dict for {name net} $candidates {
  puts $stream "net $name"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set kind [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    if {[$iterm getSigType] eq "SIGNAL" && ([$iterm isOutputSignal] || [$iterm isInputSignal])} {
      puts $stream "$kind [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y"
    }
  }
}
close $stream

# Slices and macros take no repeater.
set stream [open $::env(RESULTS_DIR)/eco_buffer_blockages.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $stream

# PLAN
# The routed wires are read from the DEF, and repeaters go along them (scripts/eco_buffer_plan.py).
write_def $::env(RESULTS_DIR)/eco_buffer.def
set planner [exec python3 [file dirname $::env(RAE_FLOW)]/scripts/eco_buffer_plan.py --def $::env(RESULTS_DIR)/eco_buffer.def \
  --candidates $::env(RESULTS_DIR)/eco_buffer_candidates.txt --blockages $::env(RESULTS_DIR)/eco_buffer_blockages.txt \
  --plan $::env(RESULTS_DIR)/eco_buffer_plan.txt --dbu [$block getDbUnitsPerMicron] --limit $::env(ECO_BUFFER_WIRE)]
utl::info FLW 971 $planner
file delete $::env(RESULTS_DIR)/eco_buffer.def

# EDITS
remove_fillers
global_route -start_incremental
set master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
set ::eco_changed [dict create]
set ::eco_new [dict create]
set count 0
set stream [open $::env(RESULTS_DIR)/eco_buffer_plan.txt]
while {[gets $stream line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      set net [$block findNet [lindex $fields 1]]
      dict set ::eco_changed [$net getName] $net
      set outputs [dict create -1 $net]
    }
    buffer {
      lassign $fields kind number driver x y
      set name eco_buffer_$count
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block eco_net_$count]
      $output setSigType SIGNAL
      [$buffer findITerm A] connect [dict get $outputs $driver]
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set outputs $number $output
      dict set ::eco_changed [$output getName] $output
      dict set ::eco_new $name 1
      incr count
    }
    load {
      lassign $fields kind number instance terminal
      set iterm [[$block findInst $instance] findITerm $terminal]
      $iterm disconnect
      $iterm connect [dict get $outputs $number]
    }
    default {
      utl::error FLW 972 "Unread line in the repeater plan: $line"
    }
  }
}
close $stream
utl::info FLW 973 "ECO buffer: $count repeaters ($::env(ECO_BUFFER_CELL)) on [expr {[dict size $::eco_changed] - $count}] nets"

source $::env(RAE_FLOW)/eco_reroute.tcl
