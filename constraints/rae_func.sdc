# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, which also leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The park macros have a typical view only, so their delays get 10% either way (218 ps clock to
# output counts as 240 ps).
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress and credit return
# The receive pipeline drives rx_* unregistered from its arbitration mux, so 720 ps are outside.
set rx_inputs [get_ports -filter "direction == input" rx_*]
set rx_outputs [get_ports -filter "direction == output" rx_*]
set_input_delay {*}$outside -max 720 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max 720 $rx_outputs
set_output_delay {*}$outside -min 0 $rx_outputs

# host port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 500 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 500 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# completion stream
set cpl_inputs [get_ports -filter "direction == input" cpl_*]
set cpl_outputs [get_ports -filter "direction == output" cpl_*]
set_input_delay {*}$outside -max 450 $cpl_inputs
set_input_delay {*}$outside -min 0 $cpl_inputs
set_output_delay {*}$outside -max 450 $cpl_outputs
set_output_delay {*}$outside -min 0 $cpl_outputs

# reset and scan
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set other_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 500 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
