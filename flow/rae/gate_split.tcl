# CLOCK GATE SPLIT
# Synthesis gives each enable one clock gate, and twelve of the top's gates drive 570 to 580
# registers. Below such a gate the tree is three or four buffers deep, so the gate is clocked
# 250 to 350 ps ahead of its registers and every enable path loses that. Each large gate is
# copied until no copy drives more than 64 registers, the registers being halved by location
# along the longer side of their box, and every copy sits at the centre of its own group.
set gate_limit 64

proc split_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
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
  if {[llength $loads] <= $gate_limit} {
    continue
  }

  set groups [split_groups $loads $gate_limit]
  lassign [group_centre [lindex $groups 0]] x y
  $inst setLocation $x $y
  set count 0
  foreach group [lrange $groups 1 end] {
    incr count
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$count"]
    set net [odb::dbNet_create $block "[$gated getName]_split$count"]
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
if {$gate_copies} {
  detailed_placement
}
