set design $::env(DESIGN_NAME)
set failures 0

proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box {object} {
  return [rect [$object getBBox]]
}

proc rect {shape} {
  return [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
}

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0.0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0.0)}]
  return [expr {max($dx, $dy)}]
}

proc pin_place {bterm} {
  set layers {}
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      lappend boxes [rect $shape]
    }
  }
  return [list [lsort -unique $layers] $boxes]
}

proc edge_of {pin_box die} {
  lassign $pin_box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  if {abs($y1 - $dy1) < 0.01} { return north }
  if {abs($y0 - $dy0) < 0.01} { return south }
  if {abs($x0 - $dx0) < 0.01} { return west }
  if {abs($x1 - $dx1) < 0.01} { return east }
  return inside
}

# TARGETS
# Each level's plan: utilization at the start, pin edges and layers by port prefix, routing layers.
if {$design eq "rae_slice"} {
  set target_utilization 54.0
  set pin_rules {{* north {M5}}}
  set placer_layers {{} M5}
  set max_layer M6
  set max_supply_layer M6
  set chains 8
} elseif {$design eq "rae"} {
  set target_utilization 52.0
  set pin_rules {{rx_* west {M4 M6}} {axi_* east {M4 M6}} {cpl_* north {M5}} {clk north {M5}}
                 {rst_n north {M5}} {scan_* south {}}}
  set placer_layers {{M4 M6} M5}
  set max_layer M7
  set max_supply_layer M9
  set chains 48
} else {
  puts "check_floorplan: no plan for $design"
  exit 2
}
set max_channel 12.0
set keep_out 2.0
set max_chain 1000

# FLOW SETTINGS
result [expr {$::env(CORE_UTILIZATION) == $target_utilization}] settings:utilization \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION), plan $target_utilization"
result [expr {$::env(MAX_ROUTING_LAYER) eq $max_layer}] settings:routing_layers \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), plan up to $max_layer"
lassign $placer_layers plan_h plan_v
result [expr {($plan_h eq "" || [lsort $::env(IO_PLACER_H)] eq $plan_h) && $::env(IO_PLACER_V) eq $plan_v}] \
  settings:pin_layers \
  "IO_PLACER_H $::env(IO_PLACER_H), IO_PLACER_V $::env(IO_PLACER_V), plan [expr {$plan_h eq "" ? "" : "$plan_h and "}]$plan_v"

read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE).odb

# UTILIZATION AT START
# Cells and macros (slices too) over the core, on the floorplan before any repair.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set start_block [[$start_db getChip] getBlock]
set cell_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$start_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {abs($utilization - $target_utilization) <= 1.0}] utilization:start \
  [format "%.1f%% (%.0f um2 in a core of %.0f um2), plan %.0f%% within 1 point" \
    $utilization $cell_area $core_area $target_utilization]

# PLACED DESIGN
set block [ord::get_db_block]
set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set x_middle [expr {($die_x0 + $die_x1) / 2.0}]
set y_middle [expr {($die_y0 + $die_y1) / 2.0}]

set macros {}
set slices {}
set cells {}
set flops 0
set plain_flops {}
set unplaced 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$name eq "rae_slice"} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      incr flops
      if {![string match SDFH* $name]} {
        lappend plain_flops [$inst getName]
      }
    }
  }
}
result [expr {$unplaced == 0}] placement:placed "$unplaced instances unplaced"
puts [format "INFO %-28s %.1f%% with the cells the flow has added" utilization:placed \
  [expr {100.0 * $placed_area / $core_area}]]

# KEEP-OUTS
# No row within the halo of a macro or slice. Once cells are legal (every cell on a row), no
# standard cell within it either; global placement may still overlap it.
set blocks [concat $macros $slices]
set row_origins [dict create]
set rows_in_halo 0
foreach row [$block getRows] {
  set outline [box $row]
  dict set row_origins [lindex $outline 1] 1
  foreach block_inst $blocks {
    lassign [box $block_inst] x0 y0 x1 y1
    set halo [list [expr {$x0 - $keep_out + 0.001}] [expr {$y0 - $keep_out + 0.001}] \
                   [expr {$x1 + $keep_out - 0.001}] [expr {$y1 + $keep_out - 0.001}]]
    lassign $outline rx0 ry0 rx1 ry1
    lassign $halo hx0 hy0 hx1 hy1
    if {min($rx1, $hx1) > max($rx0, $hx0) && min($ry1, $hy1) > max($ry0, $hy0)} {
      incr rows_in_halo
    }
  }
}
result [expr {$rows_in_halo == 0}] keepouts:rows "$rows_in_halo rows within $keep_out um of a macro or slice"

set off_row 0
foreach cell $cells {
  if {![dict exists $row_origins [lindex [box $cell] 1]]} {
    incr off_row
  }
}
if {$off_row} {
  puts [format "INFO %-28s %d cells not yet on a row: cells in the halos are judged after legalization" \
    keepouts:cells $off_row]
} else {
  set intruders 0
  foreach block_inst $blocks {
    set outline [box $block_inst]
    foreach cell $cells {
      if {[[$cell getMaster] getType] eq "CORE_WELLTAP"} {
        continue
      }
      if {[gap $outline [box $cell]] < $keep_out - 0.001} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] keepouts:cells "$intruders cells within $keep_out um of a macro or slice"
}
set overlaps 0
foreach a $blocks {
  foreach b $blocks {
    if {$a ne $b && [gap [box $a] [box $b]] == 0.0} {
      lassign [box $a] ax0 ay0 ax1 ay1
      lassign [box $b] bx0 by0 bx1 by1
      if {min($ax1, $bx1) - max($ax0, $bx0) > 0.001 && min($ay1, $by1) - max($ay0, $by0) > 0.001} {
        incr overlaps
      }
    }
  }
}
result [expr {$overlaps == 0}] keepouts:overlap "[expr {$overlaps / 2}] overlapping pairs of blocks"

# PINS
set misplaced {}
set used_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pattern ""
  foreach rule $pin_rules {
    if {[string match [lindex $rule 0] $name]} {
      lassign $rule pattern edge layers
      break
    }
  }
  if {$pattern eq ""} {
    lappend misplaced "$name in no plan"
    continue
  }
  lassign [pin_place $bterm] pin_layers boxes
  if {![llength $boxes]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set pin_edge [edge_of [lindex $boxes 0] $die]
  if {$pin_edge ne $edge || ([llength $layers] && [llength [lindex $pin_layers 0]] && [lindex $pin_layers 0] ni $layers)} {
    lappend misplaced "$name $pin_edge [lindex $pin_layers 0]"
  }
  dict lappend used_layers $pattern {*}$pin_layers
}
result [expr {![llength $misplaced]}] pins:sides_and_layers \
  "[llength $misplaced] off plan[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"
foreach rule $pin_rules {
  lassign $rule pattern edge layers
  if {[llength $layers] > 1 && [dict exists $used_layers $pattern]} {
    set seen [lsort -unique [dict get $used_layers $pattern]]
    result [expr {$seen eq [lsort $layers]}] pins:layers_$pattern "uses $seen, plan $layers"
  }
}
lassign [pin_place [$block findBTerm clk]] clk_layers clk_boxes
lassign [lindex $clk_boxes 0] cx0 cy0 cx1 cy1
set clk_x [expr {($cx0 + $cx1) / 2.0}]
result [expr {abs($clk_x - $x_middle) < 1.0}] pins:clk_middle [format "clk at x %.3f, edge middle %.3f" $clk_x $x_middle]

# MACROS
# Every macro and slice fixed by the floorplan script, inside the core and on the manufacturing grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach block_inst $blocks {
  lassign [$block_inst getLocation] x y
  lassign [box $block_inst] x0 y0 x1 y1
  if {[$block_inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || $x % $grid || $y % $grid
      || $x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]} {
    lappend illegal "[$block_inst getName] [$block_inst getPlacementStatus]"
  }
}
result [expr {![llength $illegal]}] macros:legal \
  "[llength $illegal] of [llength $blocks] not fixed, off the grid or outside the core[expr {[llength $illegal] ? ": [join [lrange $illegal 0 3] {, }]" : ""}]"

if {$design eq "rae_slice"} {
  # Two line-buffer macros side by side near the port edge, pins facing out to the logic.
  set sorted [lsort -real -index 0 [lmap macro $macros {list [lindex [box $macro] 0] $macro}]]
  set ok [expr {[llength $sorted] == 2}]
  set detail "[llength $sorted] macros"
  if {$ok} {
    set west [lindex $sorted 0 1]
    set east [lindex $sorted 1 1]
    set ok [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"
                  && [gap [box $west] [box $east]] < 0.1
                  && [lindex [box $west] 3] == [lindex [box $east] 3]
                  && [lindex $core 3] - [lindex [box $west] 3] < 6.0}]
    set detail [format "west %s pins west, east %s pins east, gap %.3f um, %.2f um below the core top" \
      [$west getOrient] [$east getOrient] [gap [box $west] [box $east]] [expr {[lindex $core 3] - [lindex [box $west] 3]}]]
  }
  result $ok macros:line_buffer $detail
} else {
  # Slices: 2 x 2 at the centre, top row N and FN, bottom row FS and S, channels at most 12 um.
  set ok [expr {[llength $slices] == 4}]
  set detail "[llength $slices] slices"
  if {$ok} {
    set rows [lsort -real -decreasing -index 0 [lmap slice $slices {list [lindex [box $slice] 1] [lindex [box $slice] 0] $slice}]]
    set top_row [lsort -real -index 1 [lrange $rows 0 1]]
    set bottom_row [lsort -real -index 1 [lrange $rows 2 3]]
    set orients [lmap entry [concat $top_row $bottom_row] {[lindex $entry 2] getOrient}]
    set outline_x0 [tcl::mathfunc::min {*}[lmap slice $slices {lindex [box $slice] 0}]]
    set outline_x1 [tcl::mathfunc::max {*}[lmap slice $slices {lindex [box $slice] 2}]]
    set outline_y0 [tcl::mathfunc::min {*}[lmap slice $slices {lindex [box $slice] 1}]]
    set outline_y1 [tcl::mathfunc::max {*}[lmap slice $slices {lindex [box $slice] 3}]]
    set channel_x [gap [box [lindex $top_row 0 2]] [box [lindex $top_row 1 2]]]
    set channel_y [gap [box [lindex $top_row 0 2]] [box [lindex $bottom_row 0 2]]]
    set off_x [expr {($outline_x0 + $outline_x1) / 2.0 - $x_middle}]
    set off_y [expr {($outline_y0 + $outline_y1) / 2.0 - $y_middle}]
    set ok [expr {$orients eq {R0 MY MX R180} && $channel_x <= $max_channel && $channel_y <= $max_channel
                  && $channel_x > 0 && $channel_y > 0 && abs($off_x) < 1.0 && abs($off_y) < 1.0}]
    set detail [format "orientations %s, channels %.3f and %.3f um, centre off by %.3f %.3f um" \
      $orients $channel_x $channel_y $off_x $off_y]
  }
  result $ok macros:slices $detail

  # Park macros: four in each of the core's west corners, beyond the slice grid to the north or
  # the south and starting west of it, on end (R0 or MY).
  set north 0
  set south 0
  set astray 0
  foreach macro $macros {
    lassign [box $macro] x0 y0 x1 y1
    if {$y0 >= $outline_y1} {
      incr north
    } elseif {$y1 <= $outline_y0} {
      incr south
    }
    if {$x0 >= $outline_x0 || [$macro getOrient] ni {R0 MY}} {
      incr astray
    }
  }
  result [expr {$north == 4 && $south == 4 && $astray == 0}] macros:park_banks \
    "$north in the north-west corner, $south in the south-west corner, $astray east of the grid's west edge or turned"
}

# SCAN
result [expr {$flops > 0 && ![llength $plain_flops]}] scan:flops \
  "$flops flops, [llength $plain_flops] without scan[expr {[llength $plain_flops] ? ": [join [lrange $plain_flops 0 4] {, }]" : ""}]"
# Chain lengths come from the stitch's report, which counts a slice's chain within the top's.
set chain_report $::env(RESULTS_DIR)/scan_chains.rpt
set lengths {}
if {[file exists $chain_report]} {
  set file [open $chain_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) (\d+) } $line -> chain length]} {
      lappend lengths $length
    }
  }
  close $file
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
result [expr {[llength $lengths] == $chains && $longest <= $max_chain}] scan:chains \
  "[llength $lengths] chains stitched of $chains, longest $longest, at most $max_chain"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set max_supply_level [[$tech findLayer $max_supply_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach layer [lindex [pin_place $bterm] 0] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $max_level} {
      incr high_pins
    }
  }
}
result [expr {$high_pins == 0}] layers:signal_pins "$high_pins signal pins above $max_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL"} {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set top_supply [tcl::mathfunc::max {*}[lmap layer $supply_layers {[$tech findLayer $layer] getRoutingLevel}]]
result [expr {[llength $supply_layers] && $top_supply == $max_supply_level}] layers:supply \
  "supply wires on [join $supply_layers { }], plan up to $max_supply_layer"
set signal_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getSWires] ne ""} {
    incr signal_wires
  }
}
result [expr {$signal_wires == 0}] layers:special_signal "$signal_wires signal nets with special wires"

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures items"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
