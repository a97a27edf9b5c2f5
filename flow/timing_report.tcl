# PLACED TIMING
# The functional SDC at both corners, with parasitics estimated from placement.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_SOURCE).odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Port paths apart from paths between registers, whose budgets are set apart.
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

set report $::env(REPORTS_DIR)/timing_$::env(TIMING_SOURCE).rpt
set out [open $report w]
foreach corner $::env(CORNERS) {
  puts $out [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
close $out
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 >> $report
report_tns >> $report
puts "Timing report: $report"
