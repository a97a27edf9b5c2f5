# ECO: THE WORST SETUP PATHS, SIZED ON THE ROUTED TOP
# A routing step of the top's ECO after its first Vt steps (flow/top.mk), which leave the cells on
# the failing paths at SS mostly on SLVT already. The paths of the endpoints under
# ECO_PATHS_SLACK ps at SS, and of every output port that misses setup there, are read in full;
# on each, the cells whose own stage delay at SS (from the arrival at the pin before to the
# arrival at their output, so the wire in front counts) is over ECO_SIZE_STAGE ps move to the
# next larger drive of the same function and Vt, largest stage first, with the size-up procedures
# of eco_size.tcl: a change is kept only where the larger cell fits on its own row at its place
# clear of every other cell (so that no neighbour moves), where its endpoint's setup slack at SS
# improves by more than 1 ps, and where the worst hold slack through the cell at each corner
# stays at or over ECO_TRIM_HOLD ps; else it is taken back. On the ninth routed top these are the
# paths from slice 0's fill request to the host port's read address, the fill rows into the
# slices, whose last buffers drive the slices' inputs with a slow edge that the slices' views
# charge as setup, and the top reset's path to rx_credit (runs/top-ninth-route).
# With ECO_TRIAL = 1 the step only times the changes on the unchanged wires and writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
if {!$trial} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
}
source $::env(RAE_FLOW)/eco_size.tcl

proc eco_paths_figures {label} {
  utl::info FLW 940 [format "ECO paths %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" \
    $label [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min] \
    [worst_slack -corner slow -min]]
}
eco_paths_figures before

# PATHS
# Read out in full before the first change, since a change times the design again.
set work {}
set endpoints [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0.0] {
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  if {$slack >= $::env(ECO_PATHS_SLACK) && ![get_property $end is_port]} {
    continue
  }
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
      lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  lappend work [list [get_full_name $end] $stages]
  dict set endpoints [get_full_name $end] $slack
}
utl::info FLW 941 "ECO paths: [llength $work] endpoints under $::env(ECO_PATHS_SLACK) ps at SS or at an output port"

# SIZE-UP
# The fillers come out first, so that the room test sees only cells.
remove_fillers
if {!$trial} {
  global_route -start_incremental
}
set ::eco_changed [dict create]
set ::eco_new [dict create]
set siblings [eco_size_siblings]
eco_size_index
set tried 0
set kept 0
set unfit 0
foreach item $work {
  lassign $item endpoint stages
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    lassign $stage inst_name delay
    if {$delay < $::env(ECO_SIZE_STAGE)} {
      break
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [dict exists $::eco_new $inst_name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set from [[$inst getMaster] getName]
    set to [eco_size_bigger $siblings $from]
    if {$to eq ""} {
      continue
    }
    set x [eco_size_room $inst [[[ord::get_db] findMaster $to] getWidth]]
    if {$x eq ""} {
      incr unfit
      continue
    }
    set end_pin [sta::find_pin $endpoint]
    set before [get_property $end_pin slack_max]
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr tried
    set after [get_property $end_pin slack_max]
    if {$after > $before + 1.0 && [eco_size_hold_ok $inst_name $::env(ECO_TRIM_HOLD)]} {
      incr kept
      dict set ::eco_new $inst_name 1
      $inst setLocation $x [lindex [$inst getLocation] 1]
      set box [$inst getBBox]
      dict set ::eco_rows [$box yMin] $inst_name [list [$box xMin] [$box xMax]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set ::eco_changed [$net getName] $net
        }
      }
      utl::info FLW 942 [format "ECO paths: %s %s -> %s, %s %.1f to %.1f ps" $inst_name $from $to $endpoint $before $after]
    } else {
      $inst swapMaster [[ord::get_db] findMaster $from]
    }
  }
}
utl::info FLW 943 "ECO paths: $kept of $tried cells kept one drive larger ($unfit without room in place),\
  [dict size $::eco_changed] nets to route again"

# VT
# The Vt steps before this one swap cells on the worst 20 paths a round, so the paths of the
# chosen endpoints further down, such as the top reset's to rx_credit, keep LVT and RVT cells.
# Each such cell on the endpoint's worst path as it now stands moves to SLVT, a footprint swap,
# kept under the same tests as a size-up.
proc eco_paths_slvt {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem flavor]} {
    return ""
  }
  set name "${stem}SL"
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : ""}]
}
set vt_kept 0
set vt_tried 0
dict for {endpoint slack} $endpoints {
  set end_pin [sta::find_pin $endpoint]
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  foreach inst_name $cells {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set from [[$inst getMaster] getName]
    set to [eco_paths_slvt $from]
    if {$to eq "" || [string match ICG* $from]} {
      continue
    }
    set before [get_property $end_pin slack_max]
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr vt_tried
    set after [get_property $end_pin slack_max]
    if {$after > $before + 0.5 && [eco_size_hold_ok $inst_name $::env(ECO_TRIM_HOLD)]} {
      incr vt_kept
      utl::info FLW 948 [format "ECO paths: %s %s -> %s, %s %.1f to %.1f ps" $inst_name $from $to $endpoint $before $after]
    } else {
      $inst swapMaster [[ord::get_db] findMaster $from]
    }
  }
}
utl::info FLW 949 "ECO paths: $vt_kept of $vt_tried cells kept on SLVT"
set worst_after 1e9
dict for {endpoint slack} $endpoints {
  set worst_after [expr {min($worst_after, [get_property [sta::find_pin $endpoint] slack_max])}]
}
utl::info FLW 944 [format "ECO paths: worst of the chosen endpoints %.1f ps before, %.1f ps after, on the routed wires" \
  [tcl::mathfunc::min {*}[dict values $endpoints]] $worst_after]
eco_paths_figures "after, on the routed wires"
proc eco_paths_worst {count} {
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1] {
    utl::info FLW 946 [format "ECO paths: %.1f ps at SS, %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -path_delay max -corner slow -to [all_outputs] -group_path_count 3 -endpoint_path_count 1] {
    utl::info FLW 947 [format "ECO paths: output %.1f ps at SS, %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
eco_paths_worst 10
if {$trial} {
  exit
}

if {!$kept} {
  # Without a size-up no cell moved and no wire changes: the fillers go back and the source's
  # parasitics stand.
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
  file copy -force $::env(ECO_SPEF) $::env(RESULTS_DIR)/$::env(ECO_RESULT).spef
  utl::info FLW 945 "ECO paths: no cell kept one drive larger, nothing to route"
  exit
}

# LEGALIZATION, ROUTING, EXTRACTION
rename global_route stock_global_route
proc global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0} {
    lappend args -congestion_iterations 5 -allow_congestion
  }
  stock_global_route {*}$args
}
source $::env(RAE_FLOW)/eco_reroute.tcl

# AFTER
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_RESULT).spef
}
eco_paths_figures "after, on the new wires"
eco_paths_worst 10
