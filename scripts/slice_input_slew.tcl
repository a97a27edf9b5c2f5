# How much setup each slice input loses at SS when the slew at its pin grows from 0, the
# transition that the slice's timing views are written with (constraints/rae_slice_views.sdc),
# to INPUT_SLEW ps. The slice alone, from its final netlist and SPEF, with every input's delay
# at 0; a diagnostic, not a check: it reports and judges nothing.
#   SLICE_RESULTS=build/flow/rae_slice/results/asap7/rae_slice/eco INPUT_SLEW=150 \
#     sta -no_init -exit scripts/slice_input_slew.tcl
foreach name {SLICE_RESULTS INPUT_SLEW FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  dict for {group release} $releases {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "ERROR: no single SS library for $group $vt in $lib_dir"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach suffix {v spef} {
  if {![file exists $::env(SLICE_RESULTS)/6_final.$suffix]} {
    puts "ERROR: missing $::env(SLICE_RESULTS)/6_final.$suffix"
    exit 1
  }
}
read_verilog $::env(SLICE_RESULTS)/6_final.v
link_design rae_slice
read_spef $::env(SLICE_RESULTS)/6_final.spef
read_sdc [file dirname [info script]]/../constraints/rae_slice_views.sdc
set_propagated_clock [all_clocks]

set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs [get_full_name $port]
  }
}
set_input_delay 0 -clock clk [get_ports $inputs]
set_input_transition 0 [get_ports $inputs]
foreach port $inputs {
  set before($port) [get_property [get_ports $port] slack_max]
}
set_input_transition $::env(INPUT_SLEW) [get_ports $inputs]
set losses {}
set untimed {}
foreach port $inputs {
  set after [get_property [get_ports $port] slack_max]
  if {![string is double -strict $before($port)] || ![string is double -strict $after] ||
      abs($before($port)) > 1e6} {
    lappend untimed $port
    continue
  }
  lappend losses [list [expr {$before($port) - $after}] $port]
}
set losses [lsort -real -decreasing -index 0 $losses]
if {![llength $losses]} {
  puts "ERROR: no input with a timed setup path"
  exit 1
}
set over50 0
set over20 0
foreach loss $losses {
  if {[lindex $loss 0] > 50} { incr over50 }
  if {[lindex $loss 0] > 20} { incr over20 }
}
puts [format "slice inputs: %d timed, %d without a setup path (%s)" [llength $losses] [llength $untimed] [join $untimed { }]]
puts [format "setup lost at SS with %s ps of input slew in place of 0: over 50 ps at %d, over 20 ps at %d, median %.1f ps" \
  $::env(INPUT_SLEW) $over50 $over20 [lindex [lindex $losses [expr {[llength $losses] / 2}]] 0]]
foreach loss [lrange $losses 0 9] {
  puts [format "  %7.1f ps  %s" {*}$loss]
}
