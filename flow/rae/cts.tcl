source $::env(RAE_FLOW)/rae/scan_block_first.tcl
source $::env(RAE_FLOW)/rae/gate_split.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer M5

# TREE BUFFERS
# The x12 buffers at the first Vt, less any that the don't-use list takes.
set tree_buffers {}
foreach cell [get_lib_cells BUFx12*_ASAP7_75t_L] {
  set name [get_name $cell]
  set banned 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      set banned 1
    }
  }
  if {!$banned} {
    lappend tree_buffers $name
  }
}
set tree_buffers [lsort -unique $tree_buffers]
if {![llength $tree_buffers]} {
  utl::error FLW 950 "No x12 clock buffer is left after the don't-use list"
}
set ::env(CTS_BUF_LIST) $tree_buffers
set ::trunk_buffer [lindex $tree_buffers 0]
utl::info FLW 951 "Clock tree buffers: $tree_buffers"

# MACRO AND SLICE CLOCK PINS
# The builder would put the park macros and the slices on a macro tree of their own. Every
# block clock pin comes off the net here. The park macros are hung on the register tree once it
# is built (cts_repair.tcl), and the slices on the trunk (clock_trunk.tcl).
set ::macro_clock_pins {}
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    set entry [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    if {[$master getName] eq "rae_slice"} {
      lappend ::slice_clock_pins $entry
    } else {
      lappend ::macro_clock_pins $entry
    }
    $iterm disconnect
  }
}
utl::info FLW 952 "Clock pins held off the tree: [llength $::macro_clock_pins] macro,\
  [llength $::slice_clock_pins] slice"
if {[llength $::slice_clock_pins] != 4} {
  utl::error FLW 953 "Expected four slice clock pins, found [llength $::slice_clock_pins]"
}

# GATE PROXIES
# The builder puts clock gates on a tree of their own, clustered four at a time over up to
# 280 um, and builds a second tree below each gate (runs/top-first-clock-tree). Here each gate's
# clock pin is taken off the net and four flops stand in its place (a gate's clock pin takes
# 2.06 fF, a flop's 0.46), so that the builder clusters the gates with the registers around
# them and balances them as registers. The gated nets are
# then no clock nets to the builder, which builds nothing below them. The gates go back on the
# stand-ins' nets, and the stand-ins are removed, before the flow's first detailed placement.
set block [ord::get_db_block]
set proxy_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set ::gate_proxies {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_input [$inst findITerm CLK]
  set net [$clock_input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 958 "Clock gate [$inst getName] is clocked through another gate"
  }
  $clock_input disconnect
  lassign [$inst getLocation] x y
  set names {}
  for {set copy 0} {$copy < 4} {incr copy} {
    set proxy [odb::dbInst_create $block $proxy_master gate_proxy_[llength $::gate_proxies]_$copy]
    [$proxy findITerm CLK] connect $net
    $proxy setLocation [expr {$x + $copy * [ord::microns_to_dbu 0.27]}] $y
    $proxy setPlacementStatus PLACED
    lappend names [$proxy getName]
  }
  lappend ::gate_proxies [list $names [$inst getName]]
}
utl::info FLW 959 "Clock gates standing in the register tree as flops: [llength $::gate_proxies]"

proc ::restore_gate_proxies {} {
  set block [ord::get_db_block]
  foreach entry $::gate_proxies {
    lassign $entry proxy_names gate_name
    set net NULL
    foreach name $proxy_names {
      set proxy [$block findInst $name]
      if {$net eq "NULL"} {
        set net [[$proxy findITerm CLK] getNet]
      }
      odb::dbInst_destroy $proxy
    }
    if {$net eq "NULL"} {
      utl::error FLW 946 "The builder left every stand-in of $gate_name off the tree"
    }
    [[$block findInst $gate_name] findITerm CLK] connect $net
  }
  utl::info FLW 949 "Clock gates back on the tree in place of their stand-ins: [llength $::gate_proxies]"
  set ::gate_proxies {}
}

# The flow legalizes right after the builder: the gates go back first, once.
rename ::detailed_placement ::orfs_detailed_placement
proc ::detailed_placement {args} {
  ::restore_gate_proxies
  rename ::detailed_placement {}
  rename ::orfs_detailed_placement ::detailed_placement
  ::detailed_placement {*}$args
}

# REGIONS
# The top's registers stand in a ring round the slices: the west and east columns and the north
# and south bands, with a few in the channels. One tree over the whole die keeps its branch
# points in the vertical channel, between the slices, and reaches the columns' registers over
# 150 to 190 um of leaf wire (latency from 450 to 580 ps at SS). Each region gets a tap here,
# fed from a buffer under the clk pin by a run of buffers along the bands and channels, and the
# builder makes one tree below each tap. Every sink goes to the nearest tap.
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rae_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set slice_x_min [um [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]]
set slice_x_max [um [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]]
set slice_y_min [um [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]]
set slice_y_max [um [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]]
set slice_width [um [[lindex $slice_boxes 0] getDX]]
set column_x [lsort -real -unique [lmap box $slice_boxes {um [$box xMin]}]]
set channel_x [expr {([lindex $column_x 0] + $slice_width + [lindex $column_x 1]) / 2.0}]
set channel_y [expr {($slice_y_min + $slice_y_max) / 2.0}]
set north_y [expr {($slice_y_max + [um [$core yMax]]) / 2.0}]
set south_y [expr {([um [$core yMin]] + $slice_y_min) / 2.0}]
set west_x [expr {([um [$core xMin]] + $slice_x_min) / 2.0}]
set east_x [expr {($slice_x_max + [um [$core xMax]]) / 2.0}]
set band_west_x [expr {($slice_x_min + $channel_x) / 2.0}]
set band_east_x [expr {($channel_x + $slice_x_max) / 2.0}]

set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[um [$core yMax]] - 2.0}]

# Tap locations and the runs that reach them, as corner points from the root.
set regions [dict create \
  north_west [list [list $band_west_x $root_y] [list $band_west_x $north_y]] \
  north_east [list [list $band_east_x $root_y] [list $band_east_x $north_y]] \
  west [list [list $west_x $root_y] [list $west_x $channel_y]] \
  east [list [list $east_x $root_y] [list $east_x $channel_y]] \
  middle [list [list $channel_x $root_y] [list $channel_x $channel_y]] \
  south_west [list [list $channel_x $root_y] [list $channel_x $south_y] [list $band_west_x $south_y]] \
  south_east [list [list $channel_x $root_y] [list $channel_x $south_y] [list $band_east_x $south_y]]]

set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
set ::tree_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc tree_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::tree_buffer_master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

set register_root [tree_buffer register_root $port_net $pin_x $root_y]
set ::region_taps [dict create]
dict for {region corners} $regions {
  set net $register_root
  set x $pin_x
  set y $root_y
  set step 0
  foreach corner $corners {
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
    set count [expr {int(ceil($length / 90.0))}]
    for {set stage 1} {$stage <= $count} {incr stage} {
      set net [tree_buffer region_${region}_[incr step] $net [expr {$x + ($x1 - $x) * $stage / double($count)}] \
        [expr {$y + ($y1 - $y) * $stage / double($count)}]]
    }
    set x $x1
    set y $y1
  }
  dict set ::region_taps $region [list $net $x $y]
}

set moved [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [um $x]
  set y [um $y]
  set nearest ""
  dict for {region tap} $::region_taps {
    set distance [expr {abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $region
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect [lindex [dict get $::region_taps $nearest] 0]
  dict incr moved $nearest
}
dict for {region count} $moved {
  lassign [dict get $::region_taps $region] net x y
  utl::info FLW 948 [format "Region %s: %d sinks on %s at (%.1f, %.1f)" $region $count [$net getName] $x $y]
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [lmap tap [dict values $::region_taps] {[lindex $tap 0] getName}]]
