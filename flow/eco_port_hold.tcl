# ECO: HOLD AT THE PORTS, WITH THE FAST CORNER'S OWN BUDGET REFERENCE
# The port budgets count from the register that at_mean_arrival chooses, the one whose clock
# arrival lies nearest the mean at every corner loaded. The flow chooses it once, when the SDC is
# read again after the clock tree (cts_repair.tcl), with SS and FF loaded, and every later stage
# reads the written SDC, which names that register. Sign-off chooses on the final layout, one
# corner a run. On the ninth routed top the flow's register was clocked 15.5 ps later at FF than
# sign-off's, so the flow read a hold path from scan_in[41] at +9.4 ps where sign-off read
# -6.2 ps (runs/top-ninth-route).
# Here the timing SDC is read afresh on the routed database with the fast corner alone and its
# extracted parasitics, so that the reference is chosen as sign-off chooses it at FF, and each
# pin under ECO_PORT_HOLD_MARGIN ps on a path from or to a port gets delay cells in front of it,
# routed by eco_reroute.tcl. A pin whose setup slack at FF is under ECO_PORT_HOLD_SETUP ps is
# left alone and counted, since this session cannot time SS; the Vt steps after this one time
# both corners again on the flow's own SDC, which passes on unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 950 "ECO port hold: runs with the fast corner alone, not $::env(CORNERS)"
}
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(RAE_TIMING_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
set block [ord::get_db_block]
set chosen [lmap key [array names ::clock_arrival::chosen] {string range $key [expr {[string first , $key] + 1}] end}]
if {![llength $chosen]} {
  utl::error FLW 951 "ECO port hold: the SDC chose no reference register"
}
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set reference [lindex [array get ::clock_arrival::chosen] 1]
set reference_time [expr {[dict get $clock_pins $reference fast] * 1e12}]
utl::info FLW 952 [format "ECO port hold: budgets count from %s at FF, clocked at %.1f ps, mean %.1f ps" \
  [join $chosen {, }] $reference_time [expr {[dict get $clock_means fast] * 1e12}]]

# PINS
set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set delay_fast {38.0 29.0 22.0 15.0}
set needs [dict create]
set ports 0
set no_room 0
# The paths are read whole first: a query of setup slack times the design again, and the path
# objects do not outlive that.
set found {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::env(ECO_PORT_HOLD_MARGIN)] {
  set start [get_property [lindex [get_property $path points] 0] pin]
  set end [get_property $path endpoint]
  if {![get_property $start is_port] && ![get_property $end is_port]} {
    continue
  }
  lappend found [list [get_full_name $end] [get_property $end is_port] [get_property $path slack]]
}
foreach entry $found {
  lassign $entry end_name end_is_port slack
  incr ports
  if {$end_is_port} {
    # For an output, the chain goes in front of the port's buffer, as in eco_buffer.tcl.
    set driver [[[$block findBTerm $end_name] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      utl::error FLW 953 "ECO port hold: $end_name has no buffer to put a delay in front of"
    }
    set end_name "[[$driver getInst] getName]/A"
  }
  set setup [get_property [sta::find_pin $end_name] slack_max]
  utl::info FLW 959 [format "ECO port hold: %s, hold %.1f ps, setup %.1f ps at FF" $end_name $slack $setup]
  if {$setup ne "INF" && $setup < $::env(ECO_PORT_HOLD_SETUP)} {
    incr no_room
    utl::warn FLW 954 "ECO port hold: $end_name left alone, setup slack at FF [format %.1f $setup] ps"
    continue
  }
  set need [expr {$::env(ECO_PORT_HOLD_MARGIN) - $slack}]
  if {![dict exists $needs $end_name] || [dict get $needs $end_name] < $need} {
    dict set needs $end_name $need
  }
}
# The smallest chain that covers the need, largest cells first, the last one overshooting.
set chains [dict create]
dict for {name need} $needs {
  set chain {}
  set added 0.0
  foreach cell $delay_cells delay $delay_fast {
    while {$added + $delay <= $need} {
      lappend chain $cell
      set added [expr {$added + $delay}]
    }
  }
  if {$added < $need} {
    lappend chain [lindex $delay_cells end]
  }
  dict set chains $name $chain
}
utl::info FLW 955 "ECO port hold: $ports port paths under $::env(ECO_PORT_HOLD_MARGIN) ps at FF, [dict size $chains]\
  pins get delay cells, $no_room left alone for setup"

if {![dict size $chains]} {
  foreach suffix {odb spef} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).$suffix $::env(RESULTS_DIR)/$::env(ECO_RESULT).$suffix
  }
  utl::info FLW 956 "ECO port hold: nothing to mend, the source passes on unchanged"
  exit
}

# EDITS
# As the hold chains of eco_buffer.tcl, inside one incremental global route.
remove_fillers
global_route -start_incremental
set ::eco_changed [dict create]
set ::eco_new [dict create]
set delays 0
dict for {name cells} $chains {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  dict set ::eco_changed [$net getName] $net
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  foreach cell $cells {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_port_hold_$delays]
    set output [odb::dbNet_create $block eco_port_hold_net_$delays]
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
  utl::info FLW 957 "ECO port hold: $name, [join $cells { }]"
}

# LEGALIZATION, ROUTING, EXTRACTION
source $::env(RAE_FLOW)/eco_reroute.tcl

# AFTER
# Timed again in this session, on the new wires.
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_RESULT).spef
set worst 1e6
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::env(ECO_PORT_HOLD_MARGIN)] {
  if {[get_property [get_property [lindex [get_property $path points] 0] pin] is_port] ||
      [get_property [get_property $path endpoint] is_port]} {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
}
utl::info FLW 958 [format "ECO port hold: after, worst port path under the margin at FF %s" \
  [expr {$worst == 1e6 ? "none" : [format "%.1f ps" $worst]}]]
