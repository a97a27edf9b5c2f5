# NORTH EDGE
# Every port is on the north edge on M5. The row stream in comes in on the west half and the row
# stream out leaves on the east half; clk is fixed at the middle. Buses are not kept as ordered
# groups: the M5 straps split the edge into runs of about 100 free tracks, fewer than a 128-bit row.
set block [ord::get_db_block]
set die [$block getDieArea]
set x_min [ord::dbu_to_microns [$die xMin]]
set x_max [ord::dbu_to_microns [$die xMax]]
set y_max [ord::dbu_to_microns [$die yMax]]
set middle [expr {($x_min + $x_max) / 2.0}]

set m5_offset 0.012
set m5_pitch 0.048
set clk_x [expr {$m5_offset + round(($middle - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $y_max] -pin_size {0.024 0.384} \
  -force_to_die_boundary

set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set names [lsearch -all -inline -not -exact $names clk]
set names [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
set inputs [lsearch -all -inline $names in_*]
set outputs [lsearch -all -inline $names out_*]
set others [lsearch -all -inline -not -regexp $names {^(in|out)_}]

# The line-buffer macros stand right under the middle of the edge, and a pin above them sends
# its nets round the block (in_valid, placed there once, missed setup by 300 ps through a hold
# cell's long wire). Pins keep 1 um clear of the macros' span; the other pins go east of it.
set macro_west $middle
set macro_east $middle
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_west [expr {min($macro_west, [ord::dbu_to_microns [$box xMin]])}]
    set macro_east [expr {max($macro_east, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set west_end [expr {min($middle - 1.0, $macro_west - 1.0)}]
set east_start [expr {max($middle + 1.0, $macro_east + 1.0)}]
set_io_pin_constraint -region top:$x_min-$west_end -pin_names $inputs
set_io_pin_constraint -region top:$east_start-$x_max -pin_names $outputs
set_io_pin_constraint -region top:$east_start-$x_max -pin_names $others
