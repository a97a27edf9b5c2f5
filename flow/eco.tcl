source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

# Footprint-only edits keep every pin where it was, so the routing and the extracted
# parasitics stand and no wire has to be redone.
proc eco_faster_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem flavor]} {
    return ""
  }
  set order [expr {$flavor eq "R" ? {L SL} : {SL}}]
  foreach next $order {
    set name "$stem$next"
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned && [[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}

proc eco_clock_pins_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $pin $slew]
    }
  }
  return $over
}

if {$::env(ECO_STEP) eq "clock"} {
  # CLOCK PIN SLEW
  # The sign-off limit is read at TT, so this step runs with the typical corner alone. The
  # driver of each leaf with a pin over the target moves to the next faster Vt.
  set limit $::env(ECO_CLOCK_SLEW)
  set over [eco_clock_pins_over $limit]
  utl::info FLW 980 "ECO: [llength $over] register clock pins over $limit ps of slew before"
  for {set round 0} {$round < 2 && [llength $over]} {incr round} {
    set drivers {}
    foreach entry $over {
      set iterm [sta::sta_to_db_pin [lindex $entry 0]]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set from [[$inst getMaster] getName]
      set to [eco_faster_twin $from]
      if {$to eq ""} {
        utl::warn FLW 981 "ECO: no faster twin of $from for clock driver $name"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $to]
      utl::info FLW 982 "ECO: clock driver $name $from -> $to"
    }
    set over [eco_clock_pins_over $limit]
  }
  foreach entry [lrange $over 0 19] {
    utl::warn FLW 983 "ECO: clock pin [get_full_name [lindex $entry 0]] still at [lindex $entry 1] ps"
  }
  utl::info FLW 984 "ECO: [llength $over] register clock pins over $limit ps of slew after"
} else {
  # SETUP
  # Cells on the failing paths move to the next faster Vt, a few paths at a time, with both
  # corners loaded so that hold is watched as well.
  set slow [lindex $::env(CORNERS) 0]
  foreach corner $::env(CORNERS) {
    utl::info FLW 985 [format "ECO before, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -corner $slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)]
    if {![llength $paths]} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set to [eco_faster_twin [[$inst getMaster] getName]]
        if {$to ne ""} {
          $inst swapMaster [[ord::get_db] findMaster $to]
          incr changed
        }
      }
    }
    incr swapped $changed
    utl::info FLW 987 [format "ECO round %d: %d cells to a faster Vt, setup WNS %.1f ps, hold WNS %.1f ps" $round \
      $changed [worst_slack -corner $slow -max] [worst_slack -min]]
    if {!$changed} {
      break
    }
  }
  foreach corner $::env(CORNERS) {
    utl::info FLW 986 [format "ECO after, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
