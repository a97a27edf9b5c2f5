# Flat timing of the top with its four slices, from each level's final netlist and parasitics.
# sta -no_init -exit scripts/flat_timing.tcl, with FLAT_CORNER (slow or fast), FLAT_MODE (func or
# shift), FLAT_TOP and FLAT_SLICE (each level's results folder) and FLAT_REPORT set.

proc need {name} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "ERROR: missing $path"
    exit 1
  }
  return $path
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]
set top_dir [need FLAT_TOP]
set slice_dir [need FLAT_SLICE]
set report [need FLAT_REPORT]
set root [file normalize [file dirname [info script]]/..]

# LIBRARIES
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The releases that the platform's configuration names; the folder holds a later SIMPLE RVT FF.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  dict for {group release} $releases {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      puts "ERROR: expected one $group ${vt}VT $corner_tag library of $release, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [need_file $lib_dir/fakeregfile_128x64.lib]

# NETLISTS
read_verilog [need_file $slice_dir/6_final.v]
read_verilog [need_file $top_dir/6_final.v]
link_design rae

set slices [lsort [lmap cell [get_cells -filter "ref_name == rae_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  puts "ERROR: expected four rae_slice instances, found [llength $slices]"
  exit 1
}

# PARASITICS
read_spef [need_file $top_dir/6_final.spef]
foreach slice $slices {
  read_spef -path $slice [need_file $slice_dir/6_final.spef]
}

# CONSTRAINTS
# The SDC's port budgets count from the register nearest the mean clock arrival over the
# registers that sign-off's SDC helper (the file that the SDC sources) finds. Sign-off at the top
# reads the slices as timing views, so there the registers are the top's own. In this flat session
# the helper would find the slices' registers as well, whose mean lies later than the top's own
# (runs/top-ninth-route: 37 ps at FF), and every port budget would move with it. So each time the
# helper is sourced, its register list is held to the top's own registers, and the budgets count
# from the same registers as at sign-off; the helper itself is left as it is.
set ::flat_slices $slices
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    if {[info commands ::clock_arrival::every_latency] ne ""} {
      rename ::clock_arrival::every_latency ""
    }
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
      set own {}
      dict for {clock pins} [every_latency $skip] {
        dict for {pin corners} $pins {
          set inside 0
          foreach slice $::flat_slices {
            if {[string match $slice/* [sta::get_full_name $pin]]} {
              set inside 1
            }
          }
          if {!$inside} {
            dict set own $clock $pin $corners
          }
        }
      }
      return $own
    }
  }
  return $result
}
set ::clock_tree_built 1
read_sdc [need_file $root/constraints/rae_$mode.sdc]
if {[info commands ::clock_arrival::every_latency] eq ""} {
  puts "ERROR: the SDC did not source the clock arrival helper, so its port reference is unknown"
  exit 1
}
set_propagated_clock [all_clocks]

set out [open $report w]
puts $out "flat timing: mode $mode, corner $corner"
puts $out "top: $top_dir"
puts $out "slice: $slice_dir (instances [join $slices {, }])"
puts $out ""
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
puts $out ""

# SLICE BOUNDARIES
# Worst setup and hold of the paths that enter or leave each slice.
proc worst_through {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

puts $out "slice boundary paths (worst slack, ps)"
puts $out [format "%-14s %10s %10s %10s %10s" slice "in setup" "in hold" "out setup" "out hold"]
foreach slice $slices {
  set inputs [get_pins -filter "direction == input" $slice/*]
  set outputs [get_pins -filter "direction == output" $slice/*]
  puts $out [format "%-14s %10s %10s %10s %10s" $slice \
    [worst_through $inputs max] [worst_through $inputs min] \
    [worst_through $outputs max] [worst_through $outputs min]]
}
puts $out ""

# INSERTION DELAY
# Clock arrival at each slice's clk pin and at the register clock pins inside it, against the
# top's own registers.
proc arrival_span {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  return [list $low $high]
}

set register_clocks [all_registers -clock_pins]
set top_registers {}
foreach pin $register_clocks {
  set name [get_full_name $pin]
  set inside 0
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend top_registers $pin
  }
}

puts $out "clock arrival (ps, earliest and latest rising edge)"
puts $out [format "%-14s %10s %10s %10s %10s" "" "pin early" "pin late" "regs early" "regs late"]
foreach slice $slices {
  set pin_span [arrival_span [get_pins $slice/clk]]
  set slice_registers {}
  foreach pin $register_clocks {
    if {[string match $slice/* [get_full_name $pin]]} {
      lappend slice_registers $pin
    }
  }
  set register_span [arrival_span $slice_registers]
  # A slice's clk pin is a hierarchical pin in the flat netlist, which carries no arrival.
  set pin_text [lmap time $pin_span {expr {[string is double -strict $time] && abs($time) < 1e30 ? [format %.1f $time] : "none"}}]
  puts $out [format "%-14s %10s %10s %10.1f %10.1f" $slice {*}$pin_text {*}$register_span]
}
set top_span [arrival_span $top_registers]
puts $out [format "%-14s %10s %10s %10.1f %10.1f" "top registers" "" "" {*}$top_span]
puts $out ""

# PORT REFERENCE
# The budgets count from the register nearest the mean over the top's own registers (see
# CONSTRAINTS); the mean over every register, the slices' too, is given beside it.
lassign [::clock_arrival::measure clk] clock_name own_pins clock_means
if {![dict size $clock_means]} {
  puts "ERROR: no mean clock arrival for clk"
  exit 1
}
set every [::clock_arrival::every_latency [::clock_arrival::macros]]
if {![dict exists $every clk]} {
  puts "ERROR: no register latencies for clk"
  exit 1
}
set clock_pins [dict get $every clk]
set all_sum 0.0
set all_count 0
set own_sum 0.0
set own_count 0
dict for {pin corners} $clock_pins {
  set time [lindex [dict values $corners] 0]
  set all_sum [expr {$all_sum + $time}]
  incr all_count
  set inside 0
  foreach slice $slices {
    if {[string match $slice/* [get_full_name $pin]]} {
      set inside 1
    }
  }
  if {!$inside} {
    set own_sum [expr {$own_sum + $time}]
    incr own_count
  }
}
if {$own_count == 0} {
  puts "ERROR: no register of the top's own among the clock's sinks"
  exit 1
}
set chosen [lmap key [array names ::clock_arrival::chosen clk,*] {string range $key 4 end}]
puts $out "port reference (mean clock arrival, ps)"
puts $out [format "every register (%d): %.1f" $all_count [sta::time_sta_ui [expr {$all_sum / $all_count}]]]
puts $out [format "the top's own registers (%d): %.1f, the SDC's reference %s" $own_count \
  [sta::time_sta_ui [expr {$own_sum / $own_count}]] [join $chosen {, }]]
puts $out ""

# SLICE INPUT SLEW
# The slices' timing views give each input's setup and hold as one figure, taken with an ideal
# transition at the pin. The slew at the first cell inside the slice shows how far the flat
# figures may differ from them. Loads are the cell inputs inside the slice on its input nets that
# have a slew; untimed ones are counted apart and left out of the figures.
puts $out "slew at the first cells inside each slice, from its inputs (ps)"
puts $out [format "%-14s %8s %8s %10s %10s  %s" slice loads untimed "mean" "worst" "worst pin"]
foreach slice $slices {
  set count 0
  set untimed 0
  set sum 0.0
  set worst -1.0
  set worst_pin none
  foreach pin [get_pins -filter "direction == input" $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk"} {
      continue
    }
    # The net inside the slice carries the port's name.
    set inner [get_nets -quiet [get_full_name $pin]]
    if {[llength $inner] != 1} {
      puts "ERROR: no net inside $slice for [get_full_name $pin]"
      exit 1
    }
    foreach load [get_pins -quiet -of_objects $inner] {
      set name [get_full_name $load]
      if {![string match $slice/* $name] || [get_property $load direction] ne "input"} {
        continue
      }
      set slew [get_property $load slew_max]
      if {![string is double -strict $slew]} {
        incr untimed
        continue
      }
      incr count
      set sum [expr {$sum + $slew}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  if {$count == 0} {
    puts "ERROR: no timed load inside $slice on its inputs"
    exit 1
  }
  puts $out [format "%-14s %8d %8d %10.1f %10.1f  %s" $slice $count $untimed [expr {$sum / $count}] $worst $worst_pin]
}
puts $out ""
close $out

# PATHS
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap} -digits 1 >> $report
puts "flat timing report: $report"
