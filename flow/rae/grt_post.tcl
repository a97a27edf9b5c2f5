# LONG ROUTES
# The global router may send a net round an obstacle rather than overflow, and the detailed
# router follows its guides (runs/top-first-route: feed nets of 980 um between pins 190 um
# apart). Each signal net's global route length is set against the half perimeter of its pins'
# box, and the nets that run furthest beyond it are listed before any detailed routing.
proc list_long_routes {wire_file} {
  report_wire_length -net [get_nets *] -global_route -file $wire_file
  set block [ord::get_db_block]
  set detours {}
  set routed 0
  set stream [open $wire_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4 || [lindex $line 0] ne "grt:"} {
      close $stream
      utl::error FLW 601 "Unread line in $wire_file: $line"
    }
    lassign $line tool name length pins
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    incr routed
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    lappend detours [list [expr {$length - $span}] $name $length $span $pins]
  }
  close $stream
  if {$routed == 0} {
    utl::error FLW 602 "No routed signal net read from $wire_file"
  }
  set detours [lsort -real -decreasing -index 0 $detours]
  set long 0
  foreach detour $detours {
    lassign $detour excess name length span pins
    if {$excess > 100.0 && $length > 2.0 * $span} {
      incr long
    }
  }
  utl::info FLW 603 [format "Global routes of %d signal nets read; %d run more than 100 um and twice past their pins' half perimeter" $routed $long]
  foreach detour [lrange $detours 0 19] {
    lassign $detour excess name length span pins
    utl::info FLW 604 [format "  %-50s %8.1f um routed, %7.1f um half perimeter, %d pins" $name $length $span $pins]
  }
}
list_long_routes $::env(REPORTS_DIR)/5_1_grt_wire_length.txt

# REPEATERS
# Repeaters along the global routes of the nets that are slow on them, then a new global route
# (rae/grt_repeaters.tcl).
source $::env(RAE_FLOW)/rae/grt_repeaters.tcl

# DETAILED ROUTE LAYERS
# Pin access was found with M1 as a routing layer, so it is found again with M2 as the lowest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
