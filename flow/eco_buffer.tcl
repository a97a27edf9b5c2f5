source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc

source $::env(RAE_FLOW)/repeaters.tcl

# CANDIDATES
# Repair before routing reads placement or global-route parasitics, and the top's long nets
# came out slower once routed round the slices. A net is a candidate when a load pin's slew at
# SS is over the target, or, with ECO_BUFFER_SLACK given, when it lies on a path that misses
# setup at SS by more than that (repeaters.tcl). The top gives none: on its global routes,
# repeaters on every net of the failing paths made setup far worse (rae/grt_repeaters.tcl).
set buffer_slack [expr {[info exists ::env(ECO_BUFFER_SLACK)] ? $::env(ECO_BUFFER_SLACK) : ""}]
lassign [repeater_candidates $::env(ECO_DATA_SLEW) $buffer_slack] candidates slew_nets setup_nets
utl::info FLW 970 "ECO buffer: $slew_nets nets over $::env(ECO_DATA_SLEW) ps of slew at SS and $setup_nets more\
  on paths that miss setup"
repeater_inputs $candidates $::env(RESULTS_DIR)/eco_buffer_candidates.txt $::env(RESULTS_DIR)/eco_buffer_blockages.txt

# The edits below are all made inside one incremental global route, which also sees the trim.
remove_fillers
global_route -start_incremental
set ::eco_changed [dict create]
set ::eco_new [dict create]

# HOLD TRIM
# The global-route stage gives hold its delay cells on placement parasitics, and the routes round
# the slices later take setup from some of the same paths: on the seventh routed top, 393 of the
# 1,179 endpoints that missed setup at SS had delay cells on their worst path, up to three
# HB4xp67 (395 ps at SS) in front of a park macro's wdata_in, whose hold at FF stood 118 to 143 ps
# over its need. Here a delay cell on a path that misses setup at SS comes out when the worst
# hold slack through its output, at FF and at SS, less its own delay there, stays at or over
# ECO_TRIM_HOLD ps. The largest delays go first, and a path's cells only until its miss is
# covered. The design is timed again after each removal. A cell on a net that takes repeaters
# here is left alone. The merged net loses its wire and is routed with the rest.
proc eco_chain_cell {name} {
  return [regexp {^(hold_delay|eco\d*_hold)_\d+$} $name]
}
# The cell's delay from A to Y on the worst hold path through it at one corner, and that path's slack.
proc eco_hold_through {name corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -through [sta::find_pin $name/Y] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return [list 1e6 0.0]
  }
  set path [lindex $paths 0]
  set at_a ""
  set at_y ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$name/A"} {
      set at_a [get_property $point arrival]
    } elseif {$pin_name eq "$name/Y"} {
      set at_y [get_property $point arrival]
    }
  }
  if {$at_a eq "" || $at_y eq ""} {
    utl::error FLW 620 "ECO trim: the hold path through $name/Y does not pass its input"
  }
  return [list [get_property $path slack] [expr {$at_y - $at_a}]]
}
set trim_hold $::env(ECO_TRIM_HOLD)
set trimmed 0
set trim_paths 0
set trim_kept 0
# The paths are read out in full before the first edit, since an edit can take a pin from them.
set trim_list {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0] {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(.*)/Y$} $pin_name -> inst_name] && [eco_chain_cell $inst_name] && $previous ne ""} {
      lappend cells [list $inst_name [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  if {[llength $cells]} {
    lappend trim_list [list [get_property $path slack] $cells]
  }
}
foreach item $trim_list {
  lassign $item slack cells
  incr trim_paths
  set need [expr {$::env(ECO_SETUP_MARGIN) - $slack}]
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    if {$need <= 0.0} {
      break
    }
    lassign $entry name slow_delay
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[dict exists $candidates [$input getName]] || [dict exists $candidates [$output getName]] \
      || [llength [$output getBTerms]]} {
      incr trim_kept
      continue
    }
    set ok 1
    foreach corner $::env(CORNERS) {
      lassign [eco_hold_through $name $corner] slack delay
      if {$slack - $delay < $trim_hold} {
        set ok 0
      }
    }
    if {!$ok} {
      incr trim_kept
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $inst
    dict unset ::eco_changed [$output getName]
    odb::dbNet_destroy $output
    dict set ::eco_changed [$input getName] $input
    set need [expr {$need - $slow_delay}]
    incr trimmed
  }
}
utl::info FLW 621 "ECO trim: $trimmed delay cells taken out on $trim_paths paths that miss setup at SS, $trim_kept kept\
  for hold or repeaters"

# SIZE-UP (eco_size.tcl)
source $::env(RAE_FLOW)/eco_size.tcl
for {set round 0} {$round < $::env(ECO_SIZE_ROUNDS)} {incr round} {
  lassign [eco_size_up $::env(ECO_SIZE_STAGE) $::env(ECO_SIZE_PATHS) $::env(ECO_TRIM_HOLD)] tried kept unfit
  utl::info FLW 622 [format "ECO size round %d: %d of %d cells kept one drive larger (%d without room in place),\
    setup WNS %.1f ps, TNS %.1f ps at SS" $round $kept $tried $unfit [worst_slack -corner slow -max] \
    [total_negative_slack -corner slow -max]]
  if {!$kept} {
    break
  }
}
for {set round 0} {$round < 3} {incr round} {
  lassign [eco_size_slew $::env(ECO_DATA_SLEW) $::env(ECO_TRIM_HOLD)] drivers kept
  utl::info FLW 623 "ECO size slew round $round: $drivers drivers of pins over $::env(ECO_DATA_SLEW) ps at SS, $kept kept\
    one drive larger"
  if {!$kept} {
    break
  }
}

# HOLD
# Pins under the hold margin at FF or SS get a chain of delay cells in front of them, routed with
# the repeaters, as far as their setup slack at SS allows. For an output port the chain goes in
# front of the port's buffer. Delays are those of hold_fix.tcl.
set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set delay_fast {38.0 29.0 22.0 15.0}
set delay_slow {75.0 58.0 42.0 28.0}
set needs [dict create]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      set driver [[[$block findBTerm [get_full_name $pin]] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[[$driver getInst] getName]/A"]
    }
    set name [get_full_name $pin]
    set need [expr {$::env(ECO_HOLD_MARGIN) - [get_property $path slack]}]
    set entry [expr {[dict exists $needs $name] ? [dict get $needs $name] : {0.0 0.0}}]
    lset entry [expr {$corner eq "fast" ? 0 : 1}] [expr {max([lindex $entry [expr {$corner eq "fast" ? 0 : 1}]], $need)}]
    dict set needs $name $entry
  }
}
# A chain may overshoot the need by one of the smallest cells, so that a need of a few ps is met.
proc hold_cells {fast slow room cells delays_fast delays_slow} {
  set chain {}
  set added_fast 0.0
  set added_slow 0.0
  foreach cell $cells cell_fast $delays_fast cell_slow $delays_slow {
    while {($added_fast < $fast || $added_slow < $slow) && $added_fast + $cell_fast <= max($fast, $slow / 2.0) + 15.0 \
      && $added_slow + $cell_slow <= $room} {
      lappend chain $cell
      set added_fast [expr {$added_fast + $cell_fast}]
      set added_slow [expr {$added_slow + $cell_slow}]
    }
  }
  return [list $chain [expr {$added_fast >= $fast && $added_slow >= $slow}]]
}

proc setup_room {name margin} {
  set setup [get_property [sta::find_pin $name] slack_max]
  return [expr {$setup eq "INF" || $setup > 1e6 ? 1e6 : $setup - $margin}]
}

# A pin without the setup slack for its chain often shares it with a long path. The chain then
# goes further back on its shortest path, in front of the first cell input with room, so that
# only that branch is slowed. Such a chain is timed at twice the table's SS delay, as in
# hold_fix.tcl.
set chains [dict create]
set moved 0
set short 0
dict for {name need} $needs {
  lassign $need fast slow
  lassign [hold_cells $fast $slow [setup_room $name $::env(ECO_HOLD_SETUP_SLACK)] $delay_cells $delay_fast $delay_slow] \
    chain covered
  if {!$covered} {
    set inputs {}
    set paths [find_timing_paths -path_delay min -corner fast -to [sta::find_pin $name]]
    set points [expr {[llength $paths] ? [get_property [lindex $paths 0] points] : {}}]
    foreach point [lreverse $points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        break
      }
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $name} {
        lappend inputs [get_full_name $pin]
      }
    }
    foreach input $inputs {
      if {[dict exists $chains $input]} {
        continue
      }
      set room [expr {[setup_room $input $::env(ECO_HOLD_SETUP_SLACK)] / 2.0}]
      lassign [hold_cells $fast 0.0 $room $delay_cells $delay_fast $delay_slow] branch branch_covered
      if {$branch_covered} {
        set name $input
        set chain $branch
        set covered 1
        incr moved
        break
      }
    }
  }
  if {[llength $chain] && ![dict exists $chains $name]} {
    dict set chains $name $chain
  }
  if {!$covered} {
    incr short
  }
}
utl::info FLW 974 "ECO hold: [dict size $needs] pins under $::env(ECO_HOLD_MARGIN) ps at FF or SS, [dict size $chains]\
  get delay cells, $moved of them further back on their path, $short left short"

# PLAN
# The routed wires are read from the DEF, and repeaters go along them (scripts/eco_buffer_plan.py).
write_def $::env(RESULTS_DIR)/eco_buffer.def
set planner [exec python3 [file dirname $::env(RAE_FLOW)]/scripts/eco_buffer_plan.py --def $::env(RESULTS_DIR)/eco_buffer.def \
  --candidates $::env(RESULTS_DIR)/eco_buffer_candidates.txt --blockages $::env(RESULTS_DIR)/eco_buffer_blockages.txt \
  --plan $::env(RESULTS_DIR)/eco_buffer_plan.txt --dbu [$block getDbUnitsPerMicron] --limit $::env(ECO_BUFFER_WIRE)]
utl::info FLW 971 $planner
file delete $::env(RESULTS_DIR)/eco_buffer.def

# EDITS
set count [repeater_insert $::env(RESULTS_DIR)/eco_buffer_plan.txt $::env(ECO_BUFFER_CELL) $::env(ECO_NAME)_buffer 972]
utl::info FLW 973 "ECO buffer: $count repeaters ($::env(ECO_BUFFER_CELL)) on [expr {[dict size $::eco_changed] - $count}] nets"

set delays 0
dict for {name cells} $chains {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  dict set ::eco_changed [$net getName] $net
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  foreach cell $cells {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $::env(ECO_NAME)_hold_$delays]
    set output [odb::dbNet_create $block $::env(ECO_NAME)_hold_net_$delays]
    $output setSigType SIGNAL
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    dict set ::eco_changed [$output getName] $output
    dict set ::eco_new [$delay getName] 1
    set net $output
    incr delays
  }
  $iterm connect $net
}
utl::info FLW 975 "ECO hold: $delays delay cells in front of [dict size $chains] pins"

# INCREMENTAL GLOBAL ROUTE
# The changed nets' global routes come from FastRoute's maze router, which worked on one thread
# for over 50 minutes in the congested bands in a trial on the fifth routed top, with 2,706
# repeaters and 1,194 delay cells. It is held to a few rounds and may leave overflow, which the
# detailed router resolves.
rename global_route stock_global_route
proc global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0} {
    lappend args -congestion_iterations 5 -allow_congestion
  }
  stock_global_route {*}$args
}

source $::env(RAE_FLOW)/eco_reroute.tcl
