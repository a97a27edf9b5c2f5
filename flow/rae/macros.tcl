set block [ord::get_db_block]
set core [$block getCoreArea]
set x_middle [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2.0}]
set y_middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}

set slices {}
set park_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rae_slice"} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    lappend park_macros $inst
  }
}
set slices [lsort -command $by_name $slices]
if {[llength $slices] != 4} {
  utl::error FLW 921 "Expected four slices, found [llength $slices]"
}

# SLICES
# A 2 x 2 grid at the core's centre with channels of SLICE_CHANNEL. Slices 0 and 1 form the top
# row at N and FN and slices 2 and 3 the bottom row at FS and S, so each port edge faces the
# north or the south band. place_macro puts the mirrored copies on the routing tracks.
set channel $::env(SLICE_CHANNEL)
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]
set x_west [expr {$x_middle - $channel / 2.0 - $slice_width}]
set x_east [expr {$x_middle + $channel / 2.0}]
set y_south [expr {$y_middle - $channel / 2.0 - $slice_height}]
set y_north [expr {$y_middle + $channel / 2.0}]

foreach slice $slices location [list [list $x_west $y_north] [list $x_east $y_north] \
                                     [list $x_west $y_south] [list $x_east $y_south]] \
        orientation {R0 MY MX R180} {
  place_macro -macro_name [$slice getName] -location $location -orientation $orientation
}

# PARK BANKS
# Each bank's four macros lie flat in a row against the core's outer edge of its band, grouped
# by the bank instance that holds them: the first bank in the north band and the second in the
# south band. Turned so, a macro takes 8.4 um of the band's height instead of 33.6, and the
# band keeps about 44 um for its east-west buses, which are the only east-west routes of the
# top since M7 runs north-south over the slices. Standing on end, in the band's middle or
# against its edge, the banks left about 20 um, and the global router sent hundreds of feed
# nets round the die (runs/top-first-route, runs/top-seventh-placement). The pins face the
# slices: R90 puts them on the macro's lower edge in the north band, R270 on its upper edge in
# the south band. The row ends west of the band's row crossing, where the slices' row streams
# meet at the channel.
set banks [dict create]
foreach macro [lsort -command $by_name $park_macros] {
  set bank [join [lrange [split [$macro getName] .] 0 end-3] .]
  dict lappend banks $bank $macro
}
if {[dict size $banks] != 2} {
  utl::error FLW 922 "Expected two park banks, found [dict size $banks]"
}

set x_grid 0.432
set y_grid 2.16
set crossing_gap 15.0
# The macros repeat every 43.2 um, a multiple of the M7 strap pitch (5.4 um, pdn.tcl), so each
# sits alike under the straps. Each row starts where neither end of a macro's pin edge lies
# under an M7 pair (its VSS and VDD straps cover 2.888 to 4.072 um past each multiple of 5.4 um
# from the die's origin): under one, the supply vias above the corner pin left rdata_out[0] of
# the first macro of each bank without an access point (DRT-0073, eighth placement).
set macro_gap 9.6
set m7_pitch 5.4
set m7_pair {2.888 4.072}
# Turned by 90 degrees, a macro's width is its master's height and the other way round.
set macro_length [ord::dbu_to_microns [[[lindex $park_macros 0] getMaster] getHeight]]
set macro_depth [ord::dbu_to_microns [[[lindex $park_macros 0] getMaster] getWidth]]
set row_length [expr {4 * $macro_length + 3 * $macro_gap}]
set x_start [expr {$x_middle - $crossing_gap - $row_length}]

proc under_m7_pair {x pitch pair} {
  set phase [expr {$x - floor($x / $pitch) * $pitch}]
  return [expr {$phase > [lindex $pair 0] - 0.2 && $phase < [lindex $pair 1] + 0.2}]
}
set x_start [expr {floor($x_start / $x_grid) * $x_grid}]
set tries 0
while {[under_m7_pair $x_start $m7_pitch $m7_pair] || [under_m7_pair [expr {$x_start + $macro_length}] $m7_pitch $m7_pair]} {
  set x_start [expr {$x_start + $x_grid}]
  if {[incr tries] > 25} {
    utl::error FLW 925 "No start for the park macro rows clear of the M7 straps"
  }
}

set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set y_bank_north [expr {$core_bottom + floor(($core_top - $macro_depth - $core_bottom) / $y_grid) * $y_grid}]
set y_bank_south $core_bottom
foreach bank [lsort [dict keys $banks]] y [list $y_bank_north $y_bank_south] orientation {R90 R270} {
  set macros [dict get $banks $bank]
  if {[llength $macros] != 4} {
    utl::error FLW 923 "Expected four macros in $bank, found [llength $macros]"
  }
  # place_macro bounds a turned macro by its master's unturned size, so the macros are placed
  # through the database. Each lower left corner is on the grid of both the sites and the M5
  # tracks (0.432 um), so that the pins on the macro's long edge meet the tracks as they do on
  # an unturned macro.
  set x $x_start
  foreach macro $macros {
    set x [expr {round($x / $x_grid) * $x_grid}]
    $macro setOrient $orientation
    $macro setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $macro setPlacementStatus FIRM
    set x [expr {$x + $macro_length + $macro_gap}]
  }
}
foreach macro $park_macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 924 "Park macro [$macro getName] lies outside the core"
  }
}
