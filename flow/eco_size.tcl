# SIZE-UP
# Sourced by eco_buffer.tcl, inside its incremental global route. On the routed top the cells
# along the paths that miss setup at SS are mostly of the smallest drives (BUFx2 to BUFx3,
# xp5 and xp67 gates) in front of long wires, and the Vt steps after routing had already put
# nearly all of them on SLVT. Here a cell on such a path whose own delay at SS, which grows with
# the wire and pins behind it, is over the stage limit moves to the next larger drive of the same
# function and Vt. Each change is kept only when its endpoint's setup slack at SS improves and
# the worst hold slack through the cell at each corner stays at or over ECO_TRIM_HOLD ps;
# otherwise it is taken back. With ECO_SIZE_FIT = 1 a change is made only where the larger cell
# fits on its own row at its place, grown to the right, to the left or both ways, clear of every
# other cell, macro, block and hard blockage (eco_size_room), so that the detailed placer leaves it
# there and no neighbour moves: on the eighth routed top, 1,359 resized cells legalized wherever
# the placer found room left 1,023 routing faults that the router did not clear in 60 rounds
# (runs/top-eighth-route). A kept cell's nets are routed again. Clock cells, flops, clock gates and
# delay cells are left alone.
proc eco_size_siblings {} {
  set siblings [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^([A-Z0-9]+?)(x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$} $name -> stem drive flavor]} {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {$banned} {
        continue
      }
      dict lappend siblings "$stem/$flavor" [list $name [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
  return $siblings
}

proc eco_size_bigger {siblings name} {
  if {![regexp {^([A-Z0-9]+?)(x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$} $name -> stem drive flavor]} {
    return ""
  }
  if {$stem in {HB1 HB2 HB3 HB4 CKINVDC ICG DFFHQN DFFHQ SDFH SDFL DFFLQN DECAP TIEHI TIELO TAPCELL FILLER}} {
    return ""
  }
  if {![dict exists $siblings "$stem/$flavor"]} {
    return ""
  }
  set own ""
  foreach entry [dict get $siblings "$stem/$flavor"] {
    if {[lindex $entry 0] eq $name} {
      set own [lindex $entry 1]
    }
  }
  if {$own eq ""} {
    return ""
  }
  set best ""
  set best_area 0
  foreach entry [dict get $siblings "$stem/$flavor"] {
    lassign $entry other area
    if {$area > $own && ($best eq "" || $area < $best_area)} {
      set best $other
      set best_area $area
    }
  }
  return $best
}

# ROOM
# Each row's cells by their x extent, read once after the fillers are taken out; a resized cell's
# new extent replaces its old one.
proc eco_size_index {} {
  set block [ord::get_db_block]
  set ::eco_rows [dict create]
  set ::eco_row_span [dict create]
  set ::eco_boxes {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::eco_row_span [$box yMin] [list [$box xMin] [$box xMax]]
    set height [expr {max($height, [$box yMax] - [$box yMin])}]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box yMax] - [$box yMin] > $height} {
      lappend ::eco_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict set ::eco_rows [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend ::eco_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set site [[lindex [$block getRows] 0] getSite]
  set ::eco_site [$site getWidth]
  set ::eco_gap [expr {2 * $pad * $::eco_site}]
}

# The lower-left x at which a cell of the given width fits over the cell's own place, or "" when
# it fits nowhere there.
proc eco_size_room {inst width} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set grow [expr {$width - [$box xMax] + $x0}]
  if {![dict exists $::eco_row_span $y0]} {
    return ""
  }
  lassign [dict get $::eco_row_span $y0] row_x0 row_x1
  set half [expr {($grow / 2 / $::eco_site) * $::eco_site}]
  foreach x [list $x0 [expr {$x0 - $grow}] [expr {$x0 - $half}]] {
    set x1 [expr {$x + $width}]
    if {$x < $row_x0 || $x1 > $row_x1} {
      continue
    }
    set clear 1
    dict for {other extent} [dict get $::eco_rows $y0] {
      lassign $extent a b
      if {$other ne [$inst getName] && $a < $x1 + $::eco_gap && $b > $x - $::eco_gap} {
        set clear 0
        break
      }
    }
    foreach obstacle $::eco_boxes {
      lassign $obstacle a c b d
      if {$clear && $a < $x1 && $b > $x && $c < $y1 && $d > $y0} {
        set clear 0
      }
    }
    if {$clear} {
      return $x
    }
  }
  return ""
}

proc eco_size_hold_ok {name margin} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    foreach corner $::env(CORNERS) {
      set paths [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $margin} {
        return 0
      }
    }
  }
  return 1
}

proc eco_size_up {stage_limit max_paths hold_margin} {
  set block [ord::get_db_block]
  set siblings [eco_size_siblings]
  # The paths are read out in full before the first change.
  set work {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $max_paths -endpoint_path_count 1 \
    -slack_max 0.0] {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        lappend stages [list $inst_name [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend work [list [get_full_name [get_property $path endpoint]] $stages]
  }
  set tried 0
  set kept 0
  set unfit 0
  if {$::env(ECO_SIZE_FIT)} {
    eco_size_index
  }
  foreach item $work {
    lassign $item endpoint stages
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      lassign $stage inst_name delay
      if {$delay < $stage_limit} {
        break
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [dict exists $::eco_new $inst_name] || [$inst getPlacementStatus] ni {PLACED}} {
        continue
      }
      set from [[$inst getMaster] getName]
      set to [eco_size_bigger $siblings $from]
      if {$to eq ""} {
        continue
      }
      set fit $::env(ECO_SIZE_FIT)
      set location [$inst getLocation]
      if {$fit} {
        set x [eco_size_room $inst [[[ord::get_db] findMaster $to] getWidth]]
        if {$x eq ""} {
          incr unfit
          continue
        }
      }
      set end_pin [sta::find_pin $endpoint]
      set before [get_property $end_pin slack_max]
      $inst swapMaster [[ord::get_db] findMaster $to]
      incr tried
      set after [get_property $end_pin slack_max]
      if {$after > $before + 1.0 && [eco_size_hold_ok $inst_name $hold_margin]} {
        incr kept
        dict set ::eco_new $inst_name 1
        if {$fit} {
          $inst setLocation $x [lindex $location 1]
          set box [$inst getBBox]
          dict set ::eco_rows [$box yMin] $inst_name [list [$box xMin] [$box xMax]]
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set ::eco_changed [$net getName] $net
          }
        }
      } else {
        $inst swapMaster [[ord::get_db] findMaster $from]
      }
    }
  }
  return [list $tried $kept $unfit]
}

# The drivers of the pins still over the slew target at SS move up one drive a round, where the
# worst slew on their net falls and hold through them stays at or over the margin.
proc eco_size_slew {slew hold_margin} {
  set block [ord::get_db_block]
  set siblings [eco_size_siblings]
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && [get_property $pin slew_max] > $slew} {
          dict set drivers [[$driver getInst] getName] $net
          break
        }
      }
    }
  }
  set kept 0
  dict for {inst_name net} $drivers {
    set inst [$block findInst $inst_name]
    set from [[$inst getMaster] getName]
    set to [eco_size_bigger $siblings $from]
    if {$to eq ""} {
      continue
    }
    set before [eco_size_net_slew $net]
    $inst swapMaster [[ord::get_db] findMaster $to]
    if {[eco_size_net_slew $net] < $before - 1.0 && [eco_size_hold_ok $inst_name $hold_margin]} {
      incr kept
      dict set ::eco_new $inst_name 1
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          dict set ::eco_changed [$other getName] $other
        }
      }
    } else {
      $inst swapMaster [[ord::get_db] findMaster $from]
    }
  }
  return [list [dict size $drivers] $kept]
}

proc eco_size_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}
