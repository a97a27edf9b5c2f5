# CLOCK TREE
# The builder makes the register tree. The trunk to the slices and the balance between the two
# follow it (clock_trunk.tcl), ahead of the shared repair.
export PRE_CTS_TCL = $(RAE_FLOW)/rae/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RAE_FLOW)/rae/clock_trunk.tcl
export RAE_TIMING_SDC = $(RAE_ROOT)/constraints/rae_flow.sdc

# TIMING REPAIR
# Setup repair takes the worst 5% of the failing endpoints unless the environment gives
# another share. Past that it spends hours on paths that are long in the logic itself.
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT ?= 5

# Repair after the tree stops after this many iterations (clock_trunk.tcl), and the flow's own
# repair at global routing is off. On the second tree, setup repair in the tree's session took
# -670 to -390 ps in its first 30 iterations and to -266 in the next 150, at about three a
# minute, and the iteration limit did not stop it. Slew, setup and hold are repaired instead
# in a fresh session ahead of global routing (grt_layers.tcl), where setup repair takes minutes.
export TOP_REPAIR_ITERATIONS = 0
export TOP_HOLD_BUFFER_PERCENT = 0
export SKIP_INCREMENTAL_REPAIR = 1

# GLOBAL ROUTE
# FastRoute's layer assignment put the runs across the slices on M3 and M5, under the slices'
# obstructions (947 of 1,134 guides there in a trial on the third placement, 5 on M7). CUGR
# put all of them on M7.
export PRE_GLOBAL_ROUTE_TCL = $(RAE_FLOW)/rae/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(RAE_FLOW)/rae/grt_post.tcl
export GLOBAL_ROUTE_ARGS = -use_cugr -verbose

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(RAE_FLOW)/rae/power_layers.tcl
export POST_FINAL_REPORT_TCL = $(RAE_FLOW)/final_timing.tcl

# GDS
# The slices are merged from the GDS that the slice's ECO stage wrote.
export ADDITIONAL_GDS = $(abspath $(WORK_HOME)/../rae_slice/results/asap7/rae_slice/eco/6_final.gds)
