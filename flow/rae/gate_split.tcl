# CLOCK GATE SPLIT
# Synthesis gives each enable one clock gate, and twelve of the top's gates drive 570 to 580
# registers. Below such a gate the builder makes a tree of its own, two to four buffers deep, so
# the gate is clocked 200 to 350 ps ahead of its registers and every enable path loses that
# (runs/top-first-clock-tree). Each gate is copied until no copy drives more than 16 registers
# or spans more than 30 um (width and height of their box together), the registers being halved
# by location along the longer side of their box, and every copy sits at the centre of its own
# group. A copy then drives its registers directly, with no tree below it. At 24 registers and
# 40 um, the park banks' header gates (21 registers over 40 um) reached 88.8 ps of clock-pin
# slew at TT once routed, against the limit of 60 (runs/top-fourth-route).
set gate_limit 16
set ::gate_span [ord::microns_to_dbu 30]
set gate_master ICGx5_ASAP7_75t_L

proc split_groups {iterms limit} {
  set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ([llength $iterms] <= $limit && $width + $height <= $::gate_span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set half [expr {[llength $iterms] / 2}]
  set low [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $iterms $index}]
  set high [lmap index [lrange $order $half end] {lindex $iterms $index}]
  return [concat [split_groups $low $limit] [split_groups $high $limit]]
}

proc group_centre {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set block [ord::get_db_block]
set gate_cell [[ord::get_db] findMaster $gate_master]
if {$gate_cell eq "NULL"} {
  utl::error FLW 956 "No $gate_master in the libraries"
}
set resized_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $gate_master} {
    $inst swapMaster $gate_cell
    incr resized_gates
  }
}
utl::info FLW 957 "Clock gates resized to $gate_master: $resized_gates"
set split_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set groups [split_groups $loads $gate_limit]
  if {[llength $groups] < 2} {
    continue
  }
  lassign [group_centre [lindex $groups 0]] x y
  $inst setLocation $x $y
  set count 0
  set suffix 0
  foreach group [lrange $groups 1 end] {
    incr count
    # The tree stage splits again where legalization spread a group, and the copies made after
    # global placement already hold the first suffixes.
    incr suffix
    while {[$block findInst "[$inst getName]_split$suffix"] ne "NULL"
           || [$block findNet "[$gated getName]_split$suffix"] ne "NULL"} {
      incr suffix
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$suffix"]
    set net [odb::dbNet_create $block "[$gated getName]_split$suffix"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  incr split_gates
  incr gate_copies $count
}
utl::info FLW 955 "Clock gates split: $split_gates, into $gate_copies more copies of at most $gate_limit registers"
# After global placement the flow legalizes the copies in its own detailed placement.
if {$gate_copies && !([info exists ::rae_gate_split_legalize] && !$::rae_gate_split_legalize)} {
  detailed_placement
}
