# LEGALIZATION
# The caller gives the new cells (eco_new) and the nets whose pins changed (eco_changed), by name.
set block [ord::get_db_block]
set changed $::eco_changed
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# PIN ACCESS
# The detailed router can stop on a pin of an untouched net that has lost its access point next
# to the new cells (DRT-1231, on a scan enable pin of the fourth routed top and on a flop's SE
# pin of the slice). That net's wire is then taken off, and the router runs again.
rename detailed_route stock_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    # The error's own text names the pin, and only the log carries it.
    utl::teeStringBegin
    set failed [catch {stock_detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
      error "DRT-1231 on $pin, whose net has no wire left"
    }
    odb::dbWire_destroy [$net getWire]
    dict set ::eco_changed [$net getName] $net
    utl::warn FLW 976 "ECO route: [$net getName] loses its wire, since its pin $pin had no access point"
  }
  utl::error FLW 977 "ECO route: the router stopped on pins without access eight times"
}

# ROUTING
# The detailed router keeps every net that has wires and routes only those without, so the
# changed nets lose their wires here.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Read back from the database, the clock nets' non-default spacing (twice the default) makes the
# router count some 800 faults between their wires and the rails on M1 and M2 that its own run
# never had. It then works on them over the whole die and stopped in its third pass on a pin of
# an untouched net (DRT-1231). The rules come off every net that keeps its wires while the
# changed nets are routed, and go back afterwards.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $changed [$net getName]]} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

# ROUTING FAULTS
# A fault counts against this step when one of its sources is a changed net. The report keeps
# the escapes of the names, so its lines are split on spaces rather than read as lists.
set own 0
set untouched 0
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  set found 0
  foreach source [split [string trim $sources] " "] {
    if {[dict exists $changed [string range $source [expr {[string first : $source] + 1}] end]]} {
      set found 1
    }
  }
  if {$found} {
    incr own
  } else {
    incr untouched
  }
}
close $report
utl::info FLW 994 "ECO route: $own routing faults on the changed nets, $untouched on untouched wires,\
  $antennas nets with antenna violations"
if {$own || $antennas || ![design_is_routed]} {
  utl::error FLW 993 "ECO route: the changed nets are not routed clean"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# EXTRACTION
# The Vt steps after this one time the new wires, so the layout is extracted here again.
# Extraction reorders the wires of every net, and the DEF of some reordered paths streams short
# of the database (sign-off's gds/wires item), so the database is written first, as in the
# flow's final report.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_RESULT).spef
