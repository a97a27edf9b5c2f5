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

# No pin beside a park bank: the banks stand in the core's north-west and south-west corners,
# and their macros block M1 to M4, so a pin there would have to reach its cells over them.
# The edges are kept clear along each bank and 4 um beyond it.
set keep_clear 4.0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  lappend banks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
if {[llength $banks] != 8} {
  utl::error FLW 930 "Expected eight park macros, found [llength $banks]"
}
set y_min [ord::dbu_to_microns [$die yMin]]
set excludes {}
foreach side {north south} {
  set by_height [lsort -real -index 1 $banks]
  set macros [expr {$side eq "north" ? [lrange $by_height 4 7] : [lrange $by_height 0 3]}]
  set x0 [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap m $macros {lindex $m 2}]]
  set y0 [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap m $macros {lindex $m 3}]]
  lappend excludes -exclude [format "left:%.3f-%.3f" [expr {max($y_min, $y0 - $keep_clear)}] [expr {min($y_max, $y1 + $keep_clear)}]]
  set edge [expr {$side eq "north" ? "top" : "bottom"}]
  lappend excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {max($x_min, $x0 - $keep_clear)}] [expr {min($x_max, $x1 + $keep_clear)}]]
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $excludes]
utl::info FLW 931 "Pin edges kept clear beside the park banks: $excludes"
