# EDGES
# Ingress and credit on the west edge and the host port on the east edge, each on M4 and M6;
# completion, clk and rst_n on the north edge on M5, with clk at the middle; scan on the south
# edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set x_min [ord::dbu_to_microns [$die xMin]]
set x_max [ord::dbu_to_microns [$die xMax]]
set y_max [ord::dbu_to_microns [$die yMax]]

set m5_offset 0.012
set m5_pitch 0.048
set middle [expr {($x_min + $x_max) / 2.0}]
set clk_x [expr {$m5_offset + round(($middle - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $y_max] -pin_size {0.024 0.384} \
  -force_to_die_boundary

set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set names [lsearch -all -inline -not -regexp $names {^(VDD|VSS|clk)$}]
set_io_pin_constraint -region left:* -pin_names [lsearch -all -inline $names rx_*]
set_io_pin_constraint -region right:* -pin_names [lsearch -all -inline $names axi_*]
set_io_pin_constraint -region top:* -pin_names [lsearch -all -inline -regexp $names {^(cpl_|rst_n$)}]
set_io_pin_constraint -region bottom:* -pin_names [lsearch -all -inline $names scan_*]
