# REPEATERS ALONG ROUTES
# Procedures shared by the top's global-route stage (rae/grt_repeaters.tcl) and its routing ECO
# (eco_buffer.tcl): which nets get repeaters, the files that the planner reads
# (scripts/eco_buffer_plan.py), and the edits that carry out its plan.

# A net is a candidate when a load pin's slew at SS is over the target, or, with a slack given,
# when it lies on a path that misses setup at SS by more than that. Nets that reach a port or have
# no driver are left alone. Returns the candidates (name to net) and the two counts.
proc repeater_candidates {slew slack} {
  set block [ord::get_db_block]
  set_max_transition $slew [current_design]
  set candidates [dict create]
  set slew_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && [get_property $pin slew_max] > $slew} {
          dict set candidates [$net getName] $net
          incr slew_nets
          break
        }
      }
    }
  }
  set setup_nets 0
  if {$slack eq ""} {
    return [list $candidates $slew_nets $setup_nets]
  }
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack] {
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
  return [list $candidates $slew_nets $setup_nets]
}

# The candidates' pins, and the slices and macros, which take no repeater.
proc repeater_inputs {candidates candidates_file blockages_file} {
  set block [ord::get_db_block]
  set stream [open $candidates_file w]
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
  set stream [open $blockages_file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $stream "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $stream
}

# Carries out the plan: each repeater drives a new net, and the loads it takes move onto that net.
# The changed nets and the new cells are added to ::eco_changed and ::eco_new, by name. Returns
# the number of repeaters.
proc repeater_insert {plan_file cell prefix error_id} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW $error_id "No repeater cell $cell"
  }
  set count 0
  set stream [open $plan_file]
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
        set name ${prefix}_$count
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${prefix}_net_$count]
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
        close $stream
        utl::error FLW $error_id "Unread line in the repeater plan: $line"
      }
    }
  }
  close $stream
  return $count
}
