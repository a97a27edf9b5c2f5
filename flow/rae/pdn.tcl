# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 and straps on M5 and M6 for the bands' own cells; M7 straps across the die,
# which join the slices' M6 pins; an M8 and M9 mesh that carries power only, whose M9 straps
# are the supply pins. The M6 to M7 and M8 to M9 vias get a cut pitch, since pdngen's default
# arrays break the deck's via spacing.
# Each park macro draws 7.5 mW in 281 um2, and its current reaches the bumps, 40 um apart, over
# M8 and M9. With straps of 1.6 um at a 20 um pitch the macros dropped 3.49% from the bumps
# (macros and slices alone), and sign-off read 3.74% on the routed top (runs/top-first-route);
# with straps of 2.0 um (the layers' widest) at a 10 um pitch, 1.51%. The staggered bumps leave
# the south-west macros 20 um from a VSS bump, and there they dropped 13.2 mV at a 10 um pitch
# and 8.0 mV at 5 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.4 -pitch 5.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.4 -pitch 5.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARK BANK GAPS
# The cells between two park macros reach the grid over their rails to the M5 straps in the
# gap, and the top grid's pitch leaves one pair there, or none. The row with a clock buffer
# 4.4 um along its rail from the pair dropped twice as much as the rows beside it. A pair down
# the middle of each gap keeps every rail within 3 um of a strap.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend macro_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set macro_spans [lsort -real -index 0 -unique $macro_spans]
foreach west [lrange $macro_spans 0 end-1] east [lrange $macro_spans 1 end] {
  set gap_west [lindex $west 1]
  set gap_east [lindex $east 0]
  if {$gap_east - $gap_west > 4.0} {
    set middle [expr {($gap_west + $gap_east) / 2.0}]
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 \
      -offset [expr {$middle - $core_x}] -number_of_straps 1
  }
}

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rae_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARK MACROS
# Their supply pins are M4 stripes: M5 and M6 straps over each macro join them to the M7 straps.
define_pdn_grid -name park -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid park -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid park -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid park -layers {M4 M5}
add_pdn_connect -grid park -layers {M5 M6}
add_pdn_connect -grid park -layers {M6 M7} -cut_pitch {0.078 0.078}
