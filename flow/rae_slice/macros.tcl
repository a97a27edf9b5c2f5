# LINE BUFFER
# The two macros stand back to back at the middle of the slice, a few rows below the port edge,
# so their pin edges face the combine logic on either side: the first at R0 with its pins to the
# west, the second mirrored (MY) with its pins to the east.
set block [ord::get_db_block]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
  utl::error FLW 920 "Expected the two line-buffer macros, found [llength $macros]"
}

# Macro y is a multiple of both the row height and the M4 pitch, so the M4 pins sit on tracks.
set site_width 0.054
set y_grid 2.16
set port_gap 2.7

set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
set middle [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2.0}]
set x_west [expr {floor(($middle - $macro_width) / $site_width) * $site_width}]
set y [expr {floor(([ord::dbu_to_microns [$core yMax]] - $port_gap - $macro_height) / $y_grid) * $y_grid}]

set x_east [expr {ceil(($x_west + $macro_width) / $site_width) * $site_width}]

place_macro -macro_name [[lindex $macros 0] getName] -location [list $x_west $y] -orientation R0
place_macro -macro_name [[lindex $macros 1] getName] -location [list $x_east $y] -orientation MY
