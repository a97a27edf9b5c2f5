# PORT REGISTER CLOCKS
# A step of the top's ECO of its own, after the Vt steps (flow/top.mk), since those also move
# clock buffers on the failing paths to faster Vts and so shift the registers' clock arrivals.
# Sign-off holds the clock arrival of every register on a port path to 5% of the period
# (55.6 ps) from their mean, at each corner. On the eighth routed top one register of 1,876,
# u_host_port.r_data[284], came 56.6 ps early at SS: its clock gate, a split gate with that
# register alone, hangs on a short leaf of the east region (runs/top-eighth-route).
# Here the registers that an input reaches or that reach an output are read with their launch
# arrival at SS (derated, from the expanded clock path), and the clock gate or buffer that drives
# one more than ECO_PORT_EARLY ps under their mean moves one Vt step slower, and one more than
# ECO_PORT_LATE ps over it one step faster: a footprint swap that keeps every wire. This set and
# measure are not sign-off's: on the eighth top's final database they put r_data[284] 38.6 ps
# under a mean of 499.2 ps, where sign-off read 56.6 ps under 487.7, and the latest registers
# (the host port's fill rows) 70 ps over it, where sign-off read less than 55.6 ps; the two
# limits follow from that offset. A driver that also clocks registers off the port paths is left
# alone, and a swap is taken back where the worst setup slack at SS or hold slack at either
# corner at its registers' pins falls below the lower of its value before and the margin
# (0 for setup, ECO_HOLD_MARGIN for hold).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc

proc eco_vt_step {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavor]} {
    return ""
  }
  set order {SL L R}
  set next [expr {[lsearch $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$next < 0 || $next >= [llength $order]} {
    return ""
  }
  set name "$stem[lindex $order $next]"
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : ""}]
}
# The clock arrival at a register's clock pin at SS, as launch (late), read from the expanded clock
# path of a path from it; a path's first point is the register's output.
proc eco_launch_arrival {clock_pin} {
  # OpenROAD's reports go through its logger, so the text is taken from there, out of the log.
  utl::redirectStringBegin
  report_checks -from $clock_pin -path_delay max -corner slow -format full_clock_expanded -digits 3
  set report [utl::redirectStringEnd]
  # The report prints names without the database's escapes.
  set name [string map {\\ {}} [get_full_name $clock_pin]]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> time pin] && [string map {\\ {}} $pin] eq $name} {
      return $time
    }
  }
  return ""
}

proc eco_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set pins {}
  # The scan ports are held by case analysis in the functional mode at sign-off and are free here.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  # An output takes its registers from the paths to it, up to 16 a port.
  foreach path [find_timing_paths -to $outputs -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      dict set registers [$inst getName] $clock
    }
  }
  return $registers
}
# The worst setup slack at SS and hold slack at each corner over the register pins on a clock net.
proc eco_port_sink_slacks {net} {
  set setup 1e9
  set hold 1e9
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || $iterm eq $sink} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        continue
      }
      set value [get_property $pin slack_max]
      if {$value ne "INF" && $value < $setup} {
        set setup $value
      }
      foreach corner $::env(CORNERS) {
        set paths [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < $hold} {
          set hold [get_property [lindex $paths 0] slack]
        }
      }
    }
  }
  return [list $setup $hold]
}

proc eco_port_clocks {early late} {
  set registers [eco_port_registers]
  set arrivals [dict create]
  set sum 0.0
  dict for {name clock} $registers {
    set arrival [eco_launch_arrival [sta::find_pin $name/CLK]]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
      set sum [expr {$sum + $arrival}]
    }
  }
  # A register that launches no timed path has no arrival read here and is counted apart.
  if {![dict size $arrivals]} {
    utl::error FLW 629 "ECO port clocks: no clock arrival read for any of [dict size $registers] port registers"
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set swapped 0
  set outside 0
  set done [dict create]
  dict for {name arrival} $arrivals {
    set offset [expr {$arrival - $mean}]
    if {$offset >= -$early && $offset <= $late} {
      continue
    }
    incr outside
    set driver [[[dict get $registers $name] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $done [[$driver getInst] getName]]} {
      continue
    }
    set others 0
    foreach sink [[[dict get $registers $name] getNet] getITerms] {
      if {[$sink isInputSignal] && ![dict exists $registers [[$sink getInst] getName]]} {
        incr others
      }
    }
    set to ""
    if {$driver ne "NULL" && !$others} {
      set to [eco_vt_step [[[$driver getInst] getMaster] getName] [expr {$offset < 0 ? "slower" : "faster"}]]
    }
    if {$to eq ""} {
      utl::warn FLW 625 [format "ECO port clocks: %s at %.1f ps against a mean of %.1f, no swap for its clock driver" \
        $name $arrival $mean]
      continue
    }
    set net [[dict get $registers $name] getNet]
    set from [[[$driver getInst] getMaster] getName]
    lassign [eco_port_sink_slacks $net] setup_before hold_before
    [$driver getInst] swapMaster [[ord::get_db] findMaster $to]
    lassign [eco_port_sink_slacks $net] setup_after hold_after
    dict set done [[$driver getInst] getName] 1
    set verdict "kept"
    if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, $::env(ECO_HOLD_MARGIN))} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster $from]
      set verdict "taken back"
    } else {
      incr swapped
    }
    utl::info FLW 626 [format "ECO port clocks: %s at %.1f ps against a mean of %.1f; %s %s -> %s %s (setup %.1f to %.1f ps,\
      hold %.1f to %.1f ps at its registers)" $name $arrival $mean [[$driver getInst] getName] $from $to $verdict \
      $setup_before $setup_after $hold_before $hold_after]
  }
  utl::info FLW 627 [format "ECO port clocks: %d port registers (%d launching no timed path), mean launch arrival %.1f ps\
    at SS, %d more than %s ps under it or %s ps over it, %d clock drivers swapped" [dict size $arrivals] \
    [expr {[dict size $registers] - [dict size $arrivals]}] $mean $outside $early $late $swapped]
}

eco_port_clocks $::env(ECO_PORT_EARLY) $::env(ECO_PORT_LATE)
# No design-wide figure is given here: after four clock gates had been swapped in a trial, the
# session's own timing read setup WNS -1,151.1 ps on the eighth top's final database, where the
# database it wrote, read again, gave -135.8 ps. The final report that follows times it afresh.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
