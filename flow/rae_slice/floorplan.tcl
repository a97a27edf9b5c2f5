# DON'T-USE LIST
# The flow's floorplan step repairs timing without reading the list, so it is set here.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(RAE_FLOW)/scan_swap.tcl

# OUTLINE
# Cells and macros over the core, as CORE_UTILIZATION counts them, but with the scan flops that
# the swap above has just put in. The core is snapped to whole sites and rows.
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
utl::info FLW 910 [format "Outline: %.1f um2 of cells and macros, core %.3f x %.3f um at %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
