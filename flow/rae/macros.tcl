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
# Each bank's four macros stand on end in a corner of the core, above and below the west column:
# the first bank against the core's north edge and the second against its south edge, from the
# core's west edge eastwards. There they stand beside the ingress and dispatch logic that
# launches the replays and out of the bands' east-west path. In the bands, whether centred or
# against the core's edge, they left a corridor of 10 to 20 um beside the slices' port edges
# that carried the feed rows of both slices, the fill and write-back rows and the park streams,
# and the global router sent hundreds of those nets round the die (runs/top-first-route,
# runs/top-seventh-placement). Lying flat they would leave more, but a turned macro's corner pin
# rdata_out[0] has no access point (runs/top-ninth-placement).
# The pins are on each macro's west edge (R0) or east edge (MY). The order MY, gap, R0, MY, gap,
# R0 faces the pins of two macros into each gap, and puts no pins against the core's edge.
set banks [dict create]
foreach macro [lsort -command $by_name $park_macros] {
  set bank [join [lrange [split [$macro getName] .] 0 end-3] .]
  dict lappend banks $bank $macro
}
if {[dict size $banks] != 2} {
  utl::error FLW 922 "Expected two park banks, found [dict size $banks]"
}

set site_width 0.054
set y_grid 2.16
set pair_gap 10.0
set macro_width [ord::dbu_to_microns [[[lindex $park_macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $park_macros 0] getMaster] getHeight]]
set x_start [ord::dbu_to_microns [$core xMin]]

set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set y_bank_north [expr {$core_bottom + floor(($core_top - $macro_height - $core_bottom) / $y_grid) * $y_grid}]
set y_bank_south $core_bottom
foreach bank [lsort [dict keys $banks]] y [list $y_bank_north $y_bank_south] {
  set macros [dict get $banks $bank]
  if {[llength $macros] != 4} {
    utl::error FLW 923 "Expected four macros in $bank, found [llength $macros]"
  }
  set x $x_start
  foreach macro $macros orientation {MY R0 MY R0} {
    set x [expr {ceil($x / $site_width) * $site_width}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + $macro_width}]
    if {$orientation eq "MY"} {
      set x [expr {$x + $pair_gap}]
    }
  }
}

# A trial only: with FEEDER_REGION_DEPTH in the environment, the feeders' payload registers are
# held to the ends of the west column (feeder_regions.tcl, runs/top-feeder-regions-trial).
if {[info exists ::env(FEEDER_REGION_DEPTH)]} {
  source $::env(RAE_FLOW)/rae/feeder_regions.tcl
}
