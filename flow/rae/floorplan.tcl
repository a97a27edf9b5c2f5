# DON'T-USE LIST
# The flow's floorplan step repairs timing without reading the list, so it is set here.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(RAE_FLOW)/scan_swap.tcl

# OUTLINE
# Cells, park macros and the four slices over the core, as CORE_UTILIZATION counts them, with
# the scan flops that the swap above has just put in. The core is about 1.4:1. Each band around
# the 2 x 2 slice grid must hold a park macro by its longer side, so a core too small for that grows, and the
# utilization falls below the target.
eliminate_dead_logic
set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set cell_area 0.0
set slice_width 0.0
set slice_height 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set cell_area [expr {$cell_area + $width * $height}]
  if {[$master getName] eq "rae_slice"} {
    set slice_width $width
    set slice_height $height
  } elseif {[$master isBlock]} {
    set macro_height [expr {max($macro_height, $height)}]
  }
}
if {$slice_width == 0.0} {
  utl::error FLW 911 "No rae_slice instance found"
}

set channel $::env(SLICE_CHANNEL)
set band_min [expr {$macro_height + 4 * [lindex $::env(MACRO_PLACE_HALO) 1]}]
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_area / $core_width}]
set core_width [expr {max($core_width, 2 * $slice_width + $channel + 2 * $band_min)}]
set core_height [expr {max($core_height, 2 * $slice_height + $channel + 2 * $band_min)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
utl::info FLW 910 [format "Outline: %.1f um2 of cells, macros and slices, core %.3f x %.3f um at %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
