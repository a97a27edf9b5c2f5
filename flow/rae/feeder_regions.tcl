# FEEDER REGIONS (trial, sourced by macros.tcl only with FEEDER_REGION_DEPTH set)
# Each feeder's payload register and the row mux behind it sit where the placer puts them, and
# it puts all four in the middle of the west column, beside the ingress buffer: the fill rows
# from the east band then cross the die through the horizontal channel. Here the payload
# registers of the north feeders (slices 0 and 1) are held to the north end of the west column,
# below the north-west park bank, and those of the south feeders to its south end, so that the
# fill rows reach them along the bands and the rows they send leave along the bands.
# The trial (runs/top-feeder-regions-trial) placed them so, but detailed placement then failed
# its region check on 32 of the 2,048 registers, and the global route was no better.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set slice_x0 1e9
set slice_y0 1e9
set slice_y1 -1e9
set bank_north 1e9
set bank_south -1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$master getName] eq "rae_slice"} {
    set slice_x0 [expr {min($slice_x0, $x0)}]
    set slice_y0 [expr {min($slice_y0, $y0)}]
    set slice_y1 [expr {max($slice_y1, $y1)}]
  } elseif {$y0 > ($core_y0 + $core_y1) / 2.0} {
    set bank_north [expr {min($bank_north, $y0)}]
  } else {
    set bank_south [expr {max($bank_south, $y1)}]
  }
}
set keep 2.0
set depth $::env(FEEDER_REGION_DEPTH)
set x1 [expr {$slice_x0 - $keep}]
set regions [dict create \
  north [list $core_x0 [expr {$bank_north - $keep - $depth}] $x1 [expr {$bank_north - $keep}]] \
  south [list $core_x0 [expr {$bank_south + $keep}] $x1 [expr {$bank_south + $keep + $depth}]]]
foreach side {north south} feeders {{0 1} {2 3}} {
  lassign [dict get $regions $side] x0 y0 x1 y1
  set region [odb::dbRegion_create $block "feeders_$side"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region "feeders_$side"]
  set count 0
  foreach inst [$block getInsts] {
    foreach feeder $feeders {
      if {[string first "g_feeder\\\[$feeder\\\].u_feeder.feed_payload" [$inst getName]] == 0} {
        $group addInst $inst
        incr count
      }
    }
  }
  utl::info FLW 940 [format "Feeder region %s: %d payload registers in %.1f %.1f %.1f %.1f" $side $count $x0 $y0 $x1 $y1]
}
