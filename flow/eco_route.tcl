source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc

# A net is split by location: its loads are sorted by distance from the driver, and the far
# half moves to a copy of the driver that is fed from the driver's own input net. The copy is as
# deep in the tree or the path as the driver, so the far loads keep about the same arrival. A
# data copy starts on the far load nearest their centre (the centre itself can fall inside a
# macro). A clock copy starts beside its driver instead: placed out at its loads, it hung a long
# wire on the shared tree net above and delayed the sibling leaves by 9 ps, which broke hold on
# the input paths that they capture. Returns the three nets whose pins changed.
proc split_net {driver} {
  set block [ord::get_db_block]
  set output [[$driver findITerm Y] getNet]
  set feed [[$driver findITerm A] getNet]
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]

  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set net [odb::dbNet_create $block "[$output getName]_split"]
  $net setSigType [$output getSigType]
  $net setNonDefaultRule [$output getNonDefaultRule]
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load iterm distance x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$driver getLocation] start_x start_y
  if {[$output getSigType] ne "CLOCK"} {
    set centre_x [expr {$sum_x / [llength $far]}]
    set centre_y [expr {$sum_y / [llength $far]}]
    set best ""
    foreach load $far {
      lassign $load iterm distance x y
      set offset [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $offset < $best} {
        set best $offset
        set start_x $x
        set start_y $y
      }
    }
  }
  $copy setLocation $start_x $start_y
  $copy setPlacementStatus PLACED
  utl::info FLW 990 "ECO split: [$driver getName] keeps [expr {[llength $loads] - [llength $far]}] loads,\
    [$copy getName] takes [llength $far] from [ord::dbu_to_microns [lindex $far 0 1]] um out"
  return [list $output $net $feed]
}

# SLEW BEFORE
# The sign-off limits of clock and data pin slew are both read at TT, so this step runs with
# the typical corner alone. The timer's slew checks are not brought up to date after the netlist
# edits below, so the result is judged by the Vt steps, each in a session of its own.
set clock_worst 0
set clock_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set clock_worst [expr {max($clock_worst, $slew)}]
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    incr clock_over
  }
}
set_max_transition $::env(ECO_DATA_SLEW) [current_design]
utl::info FLW 991 [format "ECO route before: %d register clock pins over %s ps, worst %.1f ps;\
  %d pins over %s ps, worst %.1f ps" $clock_over $::env(ECO_CLOCK_SLEW) $clock_worst \
  [sta::max_slew_violation_count] $::env(ECO_DATA_SLEW) \
  [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]]

# CLOCK LEAVES
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Y"} {
      dict set leaves [[$driver getInst] getName] 1
    }
  }
}

# DATA NETS
# Only wide nets are split. A driver of a few loads over the target is left to the Vt swaps of
# the setup step.
set wide [dict create]
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $::env(ECO_SPLIT_FANOUT)} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [get_property $pin slew_max] > $::env(ECO_DATA_SLEW)} {
        dict set wide [$inst getName] 1
        break
      }
    }
  }
}
utl::info FLW 992 "ECO route: clock leaves to split: [join [dict keys $leaves] {, }];\
  data nets to split: [join [dict keys $wide] {, }]"

# PORT BUFFERS
# The flow buffers the ports before the scan chains are stitched, so a scan_in port meets its
# chain's first SI pin directly unless the hold fix put a cell there. Such a port gets a delay
# cell of the hold fix's kind, started beside its first load and legalized with the other new
# cells, so that the port's own driver still drives the long wire. A plain buffer at the port
# drove that wire faster than the port's modelled driver did, and hold at the SI pin fell from
# -11.1 to -42.6 ps at SS; the delay cell at the port broke the slew limit at the SI pin.
proc port_meets_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set port_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [port_meets_logic $net]} {
    lappend bare_ports $bterm
  }
}
utl::info FLW 996 "ECO route: input ports without a buffer: [join [lmap bterm $bare_ports {$bterm getName}] {, }]"

# EDITS
# Fillers come out first so that the copies find room, and every other cell is locked while
# the copies are legalized, so that none of them moves.
remove_fillers
global_route -start_incremental
set ::eco_changed [dict create]
set ::eco_new [dict create]
foreach name [concat [dict keys $leaves] [dict keys $wide]] {
  foreach net [split_net [$block findInst $name]] {
    dict set ::eco_changed [$net getName] $net
  }
  dict set ::eco_new ${name}_split 1
}
foreach bterm $bare_ports {
  set net [$bterm getNet]
  # A bus index inside a name breaks the SPEF's name map, so the new names have none.
  set base [regsub -all {[][]} [$bterm getName] _]
  set name "${base}buffer"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set buffered [odb::dbNet_create $block "${base}buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set load [lindex [lmap iterm [$buffered getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lassign [[$load getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::eco_changed [$net getName] $net
  dict set ::eco_changed [$buffered getName] $buffered
  dict set ::eco_new $name 1
}

source $::env(RAE_FLOW)/eco_reroute.tcl
