# PORT REGISTER CLOCKS
# A step of the top's ECO of its own, after the Vt steps (flow/top.mk), since those also move
# clock buffers on the failing paths to faster Vts and so shift the registers' clock arrivals.
# Sign-off holds the clock arrival of every register on a port path to 5% of the period
# (55.6 ps) from the mean over all registers, at each corner. The arrivals here are those of the
# clock arrival helper that the SDCs source (/opt/signoff/sdc.tcl): each register's latency,
# midway between early and late, at each corner loaded, and their mean over every register. The
# port registers are those that an input reaches or that reach an output (scan ports aside).
# On the ninth routed top all 601 port registers more than 40 ps early at SS, the host port's
# read rows, fill rows, write rows and request fields, hang on the clock tree of the east region,
# whose trunk is short (runs/top-ninth-route).
# A round takes the port register farthest from the mean at any loaded corner, while that lies
# over ECO_PORT_TARGET ps, and walks its clock path from the root down to its own clock driver.
# Each buffer or clock gate on the way whose tree holds at most ECO_PORT_SUBTREE registers is
# tried one Vt step slower (for an early register) or faster (a late one): a footprint swap that
# keeps every wire. The first that passes is kept: the farthest offset over the port registers
# falls, setup WNS at SS stays at or over the lower of its value before and ECO_PORT_SETUP_FLOOR
# ps, and hold WNS at each corner at or over the lower of its value before and ECO_HOLD_MARGIN
# ps; any other is taken back. The walk goes from the root down, so that a region's registers
# move together where they can.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
source /opt/signoff/sdc.tcl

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
# {register instance}: the port registers by the timer's names, with their database instances.
proc eco_port_registers {} {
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
    if {[$inst findITerm CLK] ne "NULL"} {
      # By the timer's name, which has none of the database's escapes.
      dict set registers [get_full_name [get_cells -of_objects $pin]] $inst
    }
  }
  return $registers
}
# The clock tree cell that drives an instance's clock pin (CLK for registers and clock gates, A
# for buffers), or "".
proc eco_clock_driver {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    }
  }
  return ""
}

# The registers in the tree below a clock cell, counted once and kept.
proc eco_tree_registers {inst} {
  if {[dict exists $::eco_tree_count [$inst getName]]} {
    return [dict get $::eco_tree_count [$inst getName]]
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {$sink eq $iterm} {
        continue
      }
      set child [$sink getInst]
      set master [$child getMaster]
      if {[$master isBlock]} {
        incr count
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr count
      } elseif {[[$sink getMTerm] getName] in {A CLK}} {
        incr count [eco_tree_registers $child]
      }
    }
  }
  dict set ::eco_tree_count [$inst getName] $count
  return $count
}

# {worst_offset register corner} over the port registers, and each loaded corner's mean, in ps.
proc eco_port_offsets {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set worst 0.0
  set worst_name ""
  set worst_corner ""
  dict for {pin corners} $pins {
    set inst_name [get_full_name [$pin instance]]
    if {![dict exists $registers $inst_name]} {
      continue
    }
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $inst_name
        set worst_corner $corner
      }
    }
  }
  return [list $worst $worst_name $worst_corner [dict map {corner time} $means {expr {$time * 1e12}}]]
}

proc eco_port_slacks {} {
  set figures [list [worst_slack -corner slow -max]]
  foreach corner $::env(CORNERS) {
    lappend figures [worst_slack -corner $corner -min]
  }
  return $figures
}

proc eco_port_clocks {target subtree setup_floor hold_margin} {
  set registers [eco_port_registers]
  set ::eco_tree_count [dict create]
  lassign [eco_port_offsets $registers] worst worst_name worst_corner means
  utl::info FLW 627 [format "ECO port clocks: %d port registers, means %s ps; farthest %s at %.1f ps (%s)" \
    [dict size $registers] [join [lmap {corner mean} $means {format "%s %.1f" $corner $mean}] {, }] $worst_name $worst \
    $worst_corner]
  set swapped 0
  set tried [dict create]
  for {set round 0} {$round < 40 && abs($worst) > $target} {incr round} {
    set direction [expr {$worst < 0 ? "slower" : "faster"}]
    set path {}
    for {set driver [eco_clock_driver [dict get $registers $worst_name]]} {$driver ne ""} {set driver [eco_clock_driver $driver]} {
      set path [linsert $path 0 $driver]
    }
    lassign [eco_port_slacks] setup_before hold_before_slow hold_before_fast
    set kept ""
    foreach node $path {
      set key "[$node getName] $direction"
      if {[dict exists $tried $key] || [eco_tree_registers $node] > $subtree} {
        continue
      }
      dict set tried $key 1
      set from [[$node getMaster] getName]
      set to [eco_vt_step $from $direction]
      if {$to eq ""} {
        continue
      }
      $node swapMaster [[ord::get_db] findMaster $to]
      lassign [eco_port_offsets $registers] after after_name after_corner
      set slacks [eco_port_slacks]
      set ok [expr {abs($after) < abs($worst) - 0.05 && [lindex $slacks 0] >= min($setup_before, $setup_floor)}]
      foreach before [list $hold_before_slow $hold_before_fast] hold [lrange $slacks 1 end] {
        if {$hold < min($before, $hold_margin)} {
          set ok 0
        }
      }
      utl::info FLW 626 [format "ECO port clocks: %s %s -> %s (%d registers) %s: farthest %.1f to %.1f ps, setup WNS\
        %.1f ps at SS, hold WNS %s ps" [$node getName] $from $to [eco_tree_registers $node] \
        [expr {$ok ? "kept" : "taken back"}] $worst $after [lindex $slacks 0] \
        [join [lmap value [lrange $slacks 1 end] {format %.1f $value}] { and }]]
      if {$ok} {
        set kept $node
        incr swapped
        set worst $after
        set worst_name $after_name
        set worst_corner $after_corner
        break
      }
      $node swapMaster [[ord::get_db] findMaster $from]
    }
    if {$kept eq ""} {
      break
    }
  }
  lassign [eco_port_offsets $registers] worst worst_name worst_corner means
  utl::info FLW 628 [format "ECO port clocks: %d clock cells swapped; farthest port register %s at %.1f ps (%s), means\
    %s ps; setup WNS %.1f ps at SS" $swapped $worst_name $worst $worst_corner \
    [join [lmap {corner mean} $means {format "%s %.1f" $corner $mean}] {, }] [worst_slack -corner slow -max]]
}

eco_port_clocks $::env(ECO_PORT_TARGET) $::env(ECO_PORT_SUBTREE) $::env(ECO_PORT_SETUP_FLOOR) $::env(ECO_HOLD_MARGIN)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
