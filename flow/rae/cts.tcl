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
