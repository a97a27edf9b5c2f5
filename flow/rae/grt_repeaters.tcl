# REPEATERS ON THE GLOBAL ROUTES
# Repair before global routing reads placement parasitics, which see a net as a tree over its
# pins. Where the slices stand between the pins, the global router sends the net round them
# along the bands, and the routed tops came out 300 to 600 ps slower than repair had seen
# (runs/top-third-route to runs/top-sixth-route). The nets that are slow on the global routes'
# parasitics get repeaters along those routes here, before any detailed routing, and the whole
# design is then routed globally again, so that the detailed router routes them with all else.
# The post-route ECO stage does the same along the detailed routes for what is left.
source $::env(RAE_FLOW)/repeaters.tcl

# Only nets over the slew target take repeaters here. With the nets on every failing path as well
# (1,649 nets, 2,490 repeaters of BUFx4 RVT every 100 um), setup TNS on the global routes went
# from -200,062.6 to -733,892.0 ps on the seventh top: the reset and control trees, which
# placement had buffered already, became chains of up to eleven repeaters at about 80 ps each.
set grt_repeaters_on 1
set grt_repeater_slew 310
set grt_repeater_wire 100
set grt_repeater_cell BUFx4_ASAP7_75t_L

proc report_grt_timing {label} {
  estimate_parasitics -global_routing
  set slow [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  utl::info FLW 610 [format "%s, global-route parasitics: setup WNS %.1f ps, TNS %.1f ps" $label $slow $tns]
}

set block [ord::get_db_block]
report_grt_timing "Before the repeaters"
if {!$grt_repeaters_on} {
  utl::info FLW 615 "Repeaters: the step is switched off"
  return
}
lassign [repeater_candidates $grt_repeater_slew ""] candidates slew_nets setup_nets
utl::info FLW 611 "Repeaters: $slew_nets nets over $grt_repeater_slew ps of slew at SS, on global-route parasitics"
# The design's own slew limit stays that of grt_layers.tcl.
set_max_transition 320 [current_design]
set repeater_dir $::env(RESULTS_DIR)/grt_repeaters
file mkdir $repeater_dir
repeater_inputs $candidates $repeater_dir/candidates.txt $repeater_dir/blockages.txt
write_global_route_segments $repeater_dir/segments.txt
set planner [exec python3 [file dirname $::env(RAE_FLOW)]/scripts/eco_buffer_plan.py \
  --segments $repeater_dir/segments.txt --candidates $repeater_dir/candidates.txt \
  --blockages $repeater_dir/blockages.txt --plan $repeater_dir/plan.txt --dbu [$block getDbUnitsPerMicron] \
  --limit $grt_repeater_wire]
utl::info FLW 612 $planner

# The edits are made inside an incremental global route, which routes the changed nets again
# with CUGR and leaves every other route as it is.
global_route -start_incremental
set ::eco_changed [dict create]
set ::eco_new [dict create]
set count [repeater_insert $repeater_dir/plan.txt $grt_repeater_cell grt_repeater 613]
utl::info FLW 614 "Repeaters: $count ($grt_repeater_cell) on [expr {[dict size $::eco_changed] - $count}] nets"

# Only the new cells move in legalization.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# GLOBAL ROUTE OF THE CHANGED NETS
# CUGR is told of each changed net's pins, and routes those nets alone. Routing the whole design
# again in the same session overflowed by 3,701, with M1 taking wires (a trial on this top):
# the router kept the first run's demand.
dict for {name net} $::eco_changed {
  grt::update_cugr_net $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repeaters.rpt
report_grt_timing "After the repeaters"
list_long_routes $::env(REPORTS_DIR)/5_1_grt_wire_length_repeaters.txt
