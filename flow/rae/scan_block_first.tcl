# SLICE SEGMENTS FIRST
# The stitch after global placement (scan_stitch.tcl) makes each slice chain the tail of a top
# chain: scan_in[i], the top's run, the slice's scan_in pin, the slice's chain, its scan_out pin
# and scan_out[i]. The slice's scan_in pin is then driven by a top flop where the RTL drives it
# from scan_in[i], and sign-off's comparison of the slices' inputs with the RTL sees 32 pins
# that differ (runs/top-first-route). Here each such chain is turned round: scan_in[i] drives the
# slice's scan_in pin as in the RTL, the slice's scan_out pin feeds the top's run, and the run's
# last flop drives scan_out[i], a port that the stitch rewires in any case. Lengths stay the
# same, so the chain report stands; its through column names the slice chain that now leads.

proc scan_first_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The single input load of a net beyond buffers, and the net in front of it.
proc scan_first_port_load {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return $bterm
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![scan_first_is_buffer [[lindex $loads 0] getInst]]} {
      return NULL
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return NULL
}

set block [ord::get_db_block]
set report_name $::env(RESULTS_DIR)/scan_chains.rpt
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} {
  utl::error FLW 610 "Scan segments: no BUFx2_ASAP7_75t_R master"
}
set turned 0
set buffers 0
set stream [open $report_name]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  if {![regexp {^(\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> chain length first last through]} {
    continue
  }
  if {$through eq "-" || $first eq "-"} {
    continue
  }
  if {![regexp {^(.*)/scan_in\[(\d+)\]$} $through -> instance_name block_chain]} {
    utl::error FLW 611 "Scan segments: unread block pin $through in $report_name"
  }
  set instance [$block findInst $instance_name]
  set first_flop [$block findInst $first]
  if {$instance eq "NULL" || $first_flop eq "NULL"} {
    utl::error FLW 612 "Scan segments: chain $chain names $instance_name or $first, not in the design"
  }
  set block_in [$instance findITerm "scan_in\[$block_chain\]"]
  set block_out [$instance findITerm "scan_out\[$block_chain\]"]
  set first_si [$first_flop findITerm SI]
  set tail_net [$block_in getNet]
  set head_net [$first_si getNet]
  set out_net [$block_out getNet]
  set port [scan_first_port_load $out_net]
  if {$port eq "NULL" || [$port getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 613 "Scan segments: $instance_name/scan_out\[$block_chain\] does not reach scan_out\[$chain\]"
  }
  if {[$tail_net getFirstOutput] eq "NULL"} {
    utl::error FLW 614 "Scan segments: the net into $through has no driver"
  }

  # The slice's scan_in pin back on the scan_in port's net, and its scan_out pin on the run.
  $block_in disconnect
  $block_in connect $head_net
  set link [odb::dbNet_create $block "scan_segment_$chain"]
  $block_out disconnect
  $block_out connect $link
  $first_si disconnect
  $first_si connect $link

  # The run's last flop, whose QN drove the slice's scan_in pin, now drives what the slice's
  # scan_out pin drove: the input of the port's buffer, or the port through a buffer of its own.
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tail_net
    }
    odb::dbNet_destroy $out_net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $out_net
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  incr turned
}
utl::info FLW 615 "Scan segments: $turned slice chains now lead their chains, $buffers new scan_out buffers"
if {$buffers} {
  detailed_placement
}
