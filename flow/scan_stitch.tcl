# SCAN CHAINS
# Chain i runs from scan_in[i] through SI and QN of its flops to scan_out[i]. The flops are
# ordered along a Hilbert curve over the core and cut into runs of the chains' lengths, so each
# chain covers one compact region. A hardened block whose scan_in pin the RTL joins to scan_in[i]
# becomes the tail of chain i: the level's own run ends at that pin, and the block's own chain
# length, read from the block's chain report, counts toward the balance.

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Position along a Hilbert curve of 2^order cells a side.
proc scan_hilbert {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set side [expr {$size >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Curve position of a point in the core, in cells of the given size.
proc scan_curve_index {point core cell order} {
  set x [expr {min((1 << $order) - 1, max(0, int(([lindex $point 0] - [$core xMin]) / $cell)))}]
  set y [expr {min((1 << $order) - 1, max(0, int(([lindex $point 1] - [$core yMin]) / $cell)))}]
  return [scan_hilbert $x $y $order]
}

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net, a port or a block pin drives, after any buffers in between.
proc scan_source_net {net} {
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![scan_is_buffer [lindex $loads 0]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# The port or block pin that drives a net, looking back through buffers.
proc scan_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# A flop that captures an input port, such as a synchronizer's first stage.
proc scan_captures_port {inst} {
  set driver [scan_driver [[$inst findITerm D] getNet]]
  return [expr {$driver ne "NULL" && [string match *dbBTerm* $driver]}]
}

set block [ord::get_db_block]

# LEVEL'S OWN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] == 0} {
  utl::error FLW 970 "Scan stitch: [llength $flops] scan flops and $chains scan_in ports"
}

# BLOCK SEGMENTS
# Every block pin scan_in[k] that the RTL drives from a level port scan_in[i] makes block chain
# k part of chain i.
set block_lengths [dict create]
set block_lasts [dict create]
foreach report [expr {[info exists ::env(SCAN_BLOCK_CHAINS)] ? $::env(SCAN_BLOCK_CHAINS) : ""}] {
  set file [open $report]
  set design ""
  while {[gets $file line] >= 0} {
    if {[regexp {^design (\S+)} $line -> design]} {
      continue
    }
    if {[regexp {^(\d+) (\d+) \S+ (\S+)} $line -> chain length last]} {
      dict set block_lengths $design $chain $length
      dict set block_lasts $design $chain $last
    }
  }
  close $file
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_tail($chain) NULL
  set chain_tail_length($chain) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> block_chain]} {
      continue
    }
    set port [scan_driver [$iterm getNet]]
    if {$port eq "NULL" || ![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
      utl::error FLW 971 "Scan stitch: [$inst getName]/scan_in\[$block_chain\] is not driven by a scan_in port"
    }
    if {![dict exists $block_lengths [$master getName] $block_chain]} {
      utl::error FLW 972 "Scan stitch: no length for chain $block_chain of [$master getName] (SCAN_BLOCK_CHAINS)"
    }
    set chain_tail($chain) $iterm
    set chain_tail_length($chain) [dict get $block_lengths [$master getName] $block_chain]
  }
}

# LENGTHS
# Each flop goes to the chain that is shortest so far, block segments included.
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_own($chain) 0
}
foreach inst $flops {
  set shortest 0
  for {set chain 1} {$chain < $chains} {incr chain} {
    if {$chain_own($chain) + $chain_tail_length($chain) < $chain_own($shortest) + $chain_tail_length($shortest)} {
      set shortest $chain
    }
  }
  incr chain_own($shortest)
}

# ENDS
# A chain starts at its scan_in port, or the buffer behind it, and its own run ends at the block
# pin or at the scan_out port.
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set chain_start($chain) [scan_center $port]
  if {$chain_tail($chain) ne "NULL"} {
    set chain_finish($chain) [scan_center [$chain_tail($chain) getInst]]
    lassign [$chain_tail($chain) getAvgXY] found x y
    if {$found} {
      set chain_finish($chain) [list $x $y]
    }
  } else {
    set chain_finish($chain) [scan_center [$block findBTerm "scan_out\[$chain\]"]]
  }
}

# CURVE ORDER
set core [$block getCoreArea]
set order 10
set cell [expr {max([$core dx], [$core dy]) / double(1 << $order) + 1}]

set keyed {}
foreach inst $flops {
  lappend keyed [list [scan_curve_index [scan_center $inst] $core $cell $order] $inst]
}
set curve [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

# Chains take their runs in the order in which the curve passes their far end.
set keyed {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend keyed [list [scan_curve_index $chain_finish($chain) $core $cell $order] $chain]
}
set position 0
foreach entry [lsort -integer -index 0 $keyed] {
  set chain [lindex $entry 1]
  set run [lrange $curve $position [expr {$position + $chain_own($chain) - 1}]]
  incr position $chain_own($chain)

  # Walk the run from the end nearer the start point.
  if {[llength $run] > 1} {
    set forward [expr {[scan_distance $chain_start($chain) [scan_center [lindex $run 0]]]
                       + [scan_distance [scan_center [lindex $run end]] $chain_finish($chain)]}]
    set backward [expr {[scan_distance $chain_start($chain) [scan_center [lindex $run end]]]
                        + [scan_distance [scan_center [lindex $run 0]] $chain_finish($chain)]}]
    if {$backward < $forward} {
      set run [lreverse $run]
    }
  }

  # A flop that captures an input port, as a synchronizer's first stage does, is kept off the
  # end of the chain, because scan_out would then be a second load beside the next stage.
  for {set last [expr {[llength $run] - 1}]} {$last > 0 && [scan_captures_port [lindex $run $last]]} {incr last -1} {}
  if {$last < [llength $run] - 1} {
    set run [concat [lrange $run 0 [expr {$last - 1}]] [lrange $run [expr {$last + 1}] end] \
      [list [lindex $run $last]]]
  }
  set chain_run($chain) $run
}

# WIRING
set stitched 0
set scan_out_buffers 0
set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$scan_out_master eq "NULL"} {
  utl::error FLW 975 "Scan stitch: no BUFx2_ASAP7_75t_R master for the scan_out buffers"
}
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set run $chain_run($chain)
  if {![llength $run]} {
    continue
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set input [$port getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $input
  }
  set input [scan_source_net $input]
  if {$chain_tail($chain) ne "NULL"} {
    set input [$chain_tail($chain) getNet]
    $chain_tail($chain) disconnect
  }

  set previous $input
  foreach inst $run {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr stitched
  }

  if {$chain_tail($chain) ne "NULL"} {
    $chain_tail($chain) connect $previous
    continue
  }

  # The RTL ties scan_out low, and the port may have buffers in front of it: the last buffer's
  # input, or else the port itself, takes the last flop.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  set driver NULL
  set load NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if {$driver ne "NULL"} {
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 974 "Scan stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    lappend ties [$driver getInst]
  }
  if {$load ne "NULL"} {
    $load disconnect
    $load connect $previous
  } else {
    # The port buffering before placement saw a constant here and left it bare, so a buffer
    # goes in front of the port, at the core edge nearest to it, for the placer to legalize.
    set port_net [$output getNet]
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $output connect $port_net
    }
    set buffer [odb::dbInst_create $block $scan_out_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [scan_center $output] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$scan_out_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$scan_out_master getHeight])}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr scan_out_buffers
  }
}

# Tie cells left without loads go.
foreach inst [lsort -unique $ties] {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# CHAIN REPORT
# One line a chain: its index, its whole length, its first and last flop, and the block chain it
# passes through. The top's stitch reads a block's lengths from this file.
set report_name [expr {[info exists ::env(SCAN_CHAIN_REPORT)] ? $::env(SCAN_CHAIN_REPORT)
                       : "$::env(RESULTS_DIR)/scan_chains.rpt"}]
set report [open $report_name w]
puts $report "design [$block getName]"
puts $report "# chain length first last through"
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set run $chain_run($chain)
  set length [expr {[llength $run] + $chain_tail_length($chain)}]
  set longest [expr {max($longest, $length)}]
  set first [expr {[llength $run] ? [[lindex $run 0] getName] : "-"}]
  set last [expr {[llength $run] ? [[lindex $run end] getName] : "-"}]
  set through -
  if {$chain_tail($chain) ne "NULL"} {
    set instance [$chain_tail($chain) getInst]
    set through "[$instance getName]/[[$chain_tail($chain) getMTerm] getName]"
    regexp {\[(\d+)\]} [[$chain_tail($chain) getMTerm] getName] -> block_chain
    set last "[$instance getName]/[dict get $block_lasts [[$instance getMaster] getName] $block_chain]"
  }
  puts $report "$chain $length $first $last $through"
}
close $report
utl::info FLW 973 "Scan stitch: $stitched flops in $chains chains, longest $longest, $scan_out_buffers scan_out buffers, report $report_name"
