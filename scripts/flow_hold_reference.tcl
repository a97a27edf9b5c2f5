# The hold path from scan_in[41] at the fast corner as the flow's ECO sessions time it: the top's
# final database with its written SDC, whose port budgets name the reference register that
# at_mean_arrival chose after the clock tree (flow/cts_repair.tcl), every corner of CORNERS
# loaded as in flow/eco.tcl. The clock path of the report's launch side ends at that register.
# A diagnostic, not a check: it judges nothing. Run inside the flow, from the checkout:
#   make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/rae/config.mk \
#     WORK_HOME=$PWD/build/flow/rae SLICE_ABSTRACT_DIR=$PWD/build/flow/rae_slice/abstract \
#     DONT_USE_CELLS="$(grep -v '^#' build/flow/dont_use.txt | tr '\n' ' ')" run \
#     RUN_SCRIPT=$PWD/scripts/flow_hold_reference.tcl RUN_LOG_NAME_STEM=hold_reference FLOW_VARIANT=eco \
#     REFERENCE_SPEF=$PWD/build/flow/rae/results/asap7/rae/eco/6_eco_edge.spef
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
if {![file exists $::env(REFERENCE_SPEF)]} {
  utl::error FLW 990 "hold reference: missing $::env(REFERENCE_SPEF)"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REFERENCE_SPEF)
}
utl::redirectStringBegin
report_checks -from [get_ports {scan_in[41]}] -path_delay min -corner fast -format full_clock_expanded -digits 4
set report [utl::redirectStringEnd]
puts $report
