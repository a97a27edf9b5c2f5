# ECO: ROUTING FAULTS LEFT ON UNTOUCHED WIRES
# The routing step of the ECO counts against itself only the faults on the nets that it changed.
# Faults that the flow's own detailed routing left, and that the ECO's router kept through its
# passes, are mended here by a wire patch (ECO_EDGE_PATCH): for each net, route statements in the
# DEF's terms that leave its wire ("-") and statements that join it ("+"). The step fails unless
# the nets of the faults in ECO_FAULTS, the fault report of the routing that made ECO_SOURCE, are
# exactly the patch's nets and every statement to leave is in the net's wire as it stands, so a
# patch never lands on a layout other than the one that it was written for. With no fault and an
# empty patch, the source passes on unchanged. Only wires change: no cell, fill or global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# FAULTS
set fault_nets {}
set report [open $::env(ECO_FAULTS)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources] " "] {
      if {[string match net:* $source] && [string range $source 4 end] ni $fault_nets} {
        lappend fault_nets [string range $source 4 end]
      }
    }
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(violation type:|bbox = )} $line]} {
    utl::error FLW 960 "ECO edge: unparsed line in $::env(ECO_FAULTS): $line"
  }
}
close $report

# PATCH
set patch [dict create]
set net_name ""
set stream [open $::env(ECO_EDGE_PATCH)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^net (\S+)$} $line -> net_name]} {
    dict set patch $net_name {leave {} join {}}
  } elseif {$net_name ne "" && [regexp {^([-+]) (.+)$} $line -> sign statement]} {
    dict update patch $net_name entry {
      dict lappend entry [expr {$sign eq "-" ? "leave" : "join"}] [regsub -all {\s+} $statement " "]
    }
  } else {
    utl::error FLW 961 "ECO edge: unparsed line in $::env(ECO_EDGE_PATCH): $line"
  }
}
close $stream

if {[lsort $fault_nets] ne [lsort [dict keys $patch]]} {
  utl::error FLW 962 "ECO edge: the faults are on the nets [join [lsort $fault_nets] {, }], the patch is for\
    [join [lsort [dict keys $patch]] {, }]"
}
if {![llength $fault_nets]} {
  utl::info FLW 963 "ECO edge: no routing fault in $::env(ECO_FAULTS), the source passes on unchanged"
  foreach suffix {odb sdc spef} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).$suffix $::env(RESULTS_DIR)/$::env(ECO_RESULT).$suffix
  }
  exit
}

# WIRES AS THEY STAND
# Read from the DEF, in its own statements, one list for each patched net.
set def_file $::env(RESULTS_DIR)/eco_edge_source.def
write_def $def_file
set stream [open $def_file]
set text [read $stream]
close $stream
file delete $def_file
set nets_start [string first "\nNETS " $text]
set current [dict create]
dict for {name entry} $patch {
  set at [string first "\n    - $name " $text $nets_start]
  if {$at < 0} {
    utl::error FLW 964 "ECO edge: no net $name in the DEF"
  }
  set body [string range $text $at [expr {[string first ";" $text $at] - 1}]]
  set routed [string first "+ ROUTED " $body]
  if {$routed < 0} {
    utl::error FLW 965 "ECO edge: $name has no routed wire"
  }
  set statements {}
  foreach statement [split [regsub -all {\s+NEW\s+} [string range $body [expr {$routed + 9}] end] "\n"] "\n"] {
    lappend statements [regsub -all {\s+} [string trim $statement] " "]
  }
  dict set current $name $statements
}

# ENCODING
# A statement: a layer, then points "( x y [ext] )" ("*" repeats the last coordinate), vias by
# name and "RECT ( dx1 dy1 dx2 dy2 )" patches, each on the path that the statement starts.
proc encode_statement {encoder tech statement} {
  set tokens [regexp -all -inline {[()]|[^\s()]+} $statement]
  set layer [$tech findLayer [lindex $tokens 0]]
  if {$layer eq "NULL"} {
    utl::error FLW 966 "ECO edge: no layer in the statement $statement"
  }
  $encoder newPath $layer ROUTED
  set x ""
  set y ""
  set rect 0
  for {set i 1} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "("} {
      set values {}
      for {incr i} {[lindex $tokens $i] ne ")"} {incr i} {
        if {$i >= [llength $tokens]} {
          utl::error FLW 967 "ECO edge: unclosed bracket in $statement"
        }
        lappend values [lindex $tokens $i]
      }
      if {$rect} {
        if {[llength $values] != 4} {
          utl::error FLW 967 "ECO edge: a RECT needs four values in $statement"
        }
        $encoder addRect {*}$values
        set rect 0
        continue
      }
      if {[llength $values] < 2 || [llength $values] > 3} {
        utl::error FLW 967 "ECO edge: a point needs two or three values in $statement"
      }
      lassign $values new_x new_y ext
      set x [expr {$new_x eq "*" ? $x : $new_x}]
      set y [expr {$new_y eq "*" ? $y : $new_y}]
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    } elseif {$token eq "RECT"} {
      set rect 1
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        utl::error FLW 967 "ECO edge: no technology via $token in $statement"
      }
      $encoder addTechVia $via
    }
  }
}

dict for {name entry} $patch {
  set statements [dict get $current $name]
  foreach statement [dict get $entry leave] {
    set at [lsearch -exact $statements $statement]
    if {$at < 0} {
      utl::error FLW 968 "ECO edge: $name has no statement $statement"
    }
    set statements [lreplace $statements $at $at]
  }
  lappend statements {*}[dict get $entry join]
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    encode_statement $encoder $tech $statement
  }
  $encoder end
  utl::info FLW 969 "ECO edge: $name, [llength [dict get $entry leave]] statements out, [llength [dict get $entry join]] in"
}

# DATABASE AND EXTRACTION
# As in eco_reroute.tcl: the database first, then the extraction that the Vt steps time.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_RESULT).spef
