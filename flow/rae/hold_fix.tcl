# HOLD FIX
# After the tree some 4,800 endpoints missed hold at FF and 2,100 at SS, over half of them scan
# inputs (runs/top-second-clock-tree), and repair_timing times the design again after every
# buffer. Here every missing endpoint gets a chain of delay cells in front of its pin at once,
# sized from its slack, and the design is timed again only between passes. A chain is cut
# short where it would take the endpoint's setup slack at SS below the margin. It may overshoot
# the need by one of the smallest cells: with 10 ps allowed, a need under 5 ps got no cell at
# all, and some 3,300 endpoints were left short on the fifth routed top's tree.
set hold_margin 8.0
set setup_margin 15.0
set ::delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
# Delay of each at FF and at SS into one cell's input, in ps.
set ::delay_fast {38.0 29.0 22.0 15.0}
set ::delay_slow {75.0 58.0 42.0 28.0}

proc hold_needs {margin} {
  set needs [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set need [expr {$margin - [get_property $path slack]}]
      set name [get_full_name $pin]
      set entry [expr {[dict exists $needs $name] ? [dict get $needs $name] : [list 0.0 0.0 $pin]}]
      if {$corner eq "fast"} {
        lset entry 0 [expr {max([lindex $entry 0], $need)}]
      } else {
        lset entry 1 [expr {max([lindex $entry 1], $need)}]
      }
      dict set needs $name $entry
    }
  }
  return $needs
}

proc hold_chain {pin cells} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  foreach cell $cells {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] hold_delay_$::hold_cells]
    set output [odb::dbNet_create $block hold_net_$::hold_cells]
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $output
    incr ::hold_cells
  }
  $iterm connect $net
}

set ::hold_cells 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set needs [hold_needs $hold_margin]
  set chained 0
  set short 0
  dict for {name need} $needs {
    lassign $need fast slow pin
    set setup [get_property $pin slack_max]
    set room [expr {$setup eq "INF" || $setup > 1e6 ? 1e6 : $setup - $setup_margin}]
    set cells {}
    set added_fast 0.0
    set added_slow 0.0
    foreach cell $::delay_cells cell_fast $::delay_fast cell_slow $::delay_slow {
      while {($added_fast < $fast || $added_slow < $slow) && $added_fast + $cell_fast <= max($fast, $slow / 2.0) + 15.0 \
        && $added_slow + $cell_slow <= $room} {
        lappend cells $cell
        set added_fast [expr {$added_fast + $cell_fast}]
        set added_slow [expr {$added_slow + $cell_slow}]
      }
    }
    if {[llength $cells]} {
      hold_chain $pin $cells
      incr chained
    }
    if {$added_fast < $fast || $added_slow < $slow} {
      incr short
    }
  }
  utl::info FLW 980 "Hold pass $pass: [dict size $needs] endpoints under $hold_margin ps, $chained given delay cells\
    ($::hold_cells cells so far), $short left short for lack of setup slack"
  detailed_placement
}

# SETUP GUARD
# The delays above are a model. Placed and loaded, a chain can come out slower at SS: three
# HB4xp67 in front of a park macro's wdata_in took 413 ps on the twelfth placement, where the
# model gave 225, and setup fell to -140.4 ps (runs/top-twelfth-placement). Each round here
# takes the cell nearest the pin out of every chain whose endpoint misses setup at SS, and
# times the design again; hold that is given back so is reported with the rest.
proc hold_guard_round {} {
  set block [ord::get_db_block]
  set removed 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match hold_delay_* [[$driver getInst] getName]]} {
      continue
    }
    set delay [$driver getInst]
    set input [[$delay findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set removed [hold_guard_round]
  utl::info FLW 982 "Setup guard round $round: $removed delay cells taken out of chains whose endpoint misses setup at SS"
  if {!$removed} {
    break
  }
}

# SHORT BRANCHES
# An endpoint that the guard gave back, or that had no room at its pin, often shares its pin
# with a long path: a park macro's write data is reached both from the hop register of the
# slice beside the bank and from the one across the band. Its delay then belongs further back
# on its shortest path, in front of the first cell input whose own setup slack at SS has room,
# so that only that branch is slowed. The chain's SS delay is taken at twice the table's, as
# the guard's case measured 413 ps for 225.
proc hold_branch_cells {need room} {
  set cells {}
  set added_fast 0.0
  set added_slow 0.0
  foreach cell $::delay_cells cell_fast $::delay_fast cell_slow $::delay_slow {
    while {$added_fast < $need && $added_fast + $cell_fast <= $need + 15.0 && $added_slow + 2.0 * $cell_slow <= $room} {
      lappend cells $cell
      set added_fast [expr {$added_fast + $cell_fast}]
      set added_slow [expr {$added_slow + 2.0 * $cell_slow}]
    }
  }
  return [expr {$added_fast >= $need ? $cells : {}}]
}

proc hold_branch_round {margin setup_margin} {
  # The paths are read out first: a slack query updates the timing, which frees the paths
  # that find_timing_paths returned.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$margin - 2.0}]] {
    if {[get_property [get_property $path endpoint] is_port]} {
      continue
    }
    set need [expr {$margin - [get_property $path slack]}]
    set inputs {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        break
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs [get_full_name $pin]
      }
    }
    lappend candidates [list $need $inputs]
  }
  set chained 0
  set left 0
  set done [dict create]
  foreach candidate $candidates {
    lassign $candidate need inputs
    set placed 0
    foreach name $inputs {
      if {[dict exists $done $name]} {
        continue
      }
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      set room [expr {$setup eq "INF" || $setup > 1e6 ? 1e6 : $setup - $setup_margin}]
      set cells [hold_branch_cells $need $room]
      if {[llength $cells]} {
        hold_chain $pin $cells
        dict set done $name 1
        incr chained
        set placed 1
        break
      }
    }
    if {!$placed} {
      incr left
    }
  }
  return [list $chained $left]
}

for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  lassign [hold_branch_round $hold_margin $setup_margin] chained left
  utl::info FLW 983 "Short branches round $round: $chained endpoints given delay cells further back, $left with no room on their path"
  if {!$chained} {
    break
  }
  detailed_placement
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set removed [hold_guard_round]
  utl::info FLW 982 "Setup guard round $round: $removed delay cells taken out of chains whose endpoint misses setup at SS"
  if {!$removed} {
    break
  }
}

estimate_parasitics -placement
foreach corner {slow fast} {
  utl::info FLW 981 [format "After the hold fix at %s: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
