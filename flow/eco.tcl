source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

# The edits change no constraint, and the slew step below tightens one for itself, so the
# constraints are written out as read.
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc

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

proc eco_slower_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem flavor]} {
    return ""
  }
  set next [expr {$flavor eq "SL" ? "L" : "R"}]
  set name "$stem$next"
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : ""}]
}

proc eco_output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
    }
  }
  return $worst
}

proc eco_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend insts $inst
  }
  return [lsort -unique $insts]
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
  # HOLD
  # The cells that drive a short path's endpoint, back to its first cell of more than one
  # input, move to a slower Vt where their setup slack allows it. This comes first and in one
  # pass, since reading a hold path once cells have been swapped stops the tool.
  set fast [lindex $::env(CORNERS) end]
  set endpoints {}
  foreach path [find_timing_paths -corner $fast -path_delay min -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend endpoints [sta::sta_to_db_pin [get_property $path endpoint]]
  }
  set changed 0
  foreach iterm $endpoints {
    for {set depth 0} {$depth < 8} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        break
      }
      set inst [[$net getFirstOutput] getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        break
      }
      set to [eco_slower_twin [$master getName]]
      if {$to ne "" && [eco_output_slack $inst] > $::env(ECO_HOLD_SETUP_SLACK)} {
        $inst swapMaster [[ord::get_db] findMaster $to]
        incr changed
        break
      }
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set iterm [lindex $inputs 0]
    }
  }
  utl::info FLW 989 [format "ECO hold: %d endpoints under %s ps, %d cells to a slower Vt, hold WNS %.1f ps" \
    [llength $endpoints] $::env(ECO_HOLD_MARGIN) $changed [worst_slack -corner $fast -min]]

  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -corner $slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)]
    if {![llength $paths]} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach inst [eco_path_insts $path] {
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
  # DATA PIN SLEW
  # Drivers of nets with a pin over the slew target move to a faster Vt.
  set_max_transition $::env(ECO_DATA_SLEW) [current_design]
  for {set round 0} {$round < 3} {incr round} {
    with_output_to_variable report {report_check_types -max_slew -violators -digits 4}
    set drivers {}
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
          dict set drivers [[[$net getFirstOutput] getInst] getName] 1
        }
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set to [eco_faster_twin [[$inst getMaster] getName]]
      if {$to ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $to]
        incr changed
      }
    }
    utl::info FLW 988 "ECO slew round $round: [dict size $drivers] drivers over $::env(ECO_DATA_SLEW) ps\
      ([join [lrange [dict keys $drivers] 0 4] {, }]), $changed to a faster Vt"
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
