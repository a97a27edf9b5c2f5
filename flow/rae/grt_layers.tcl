# ELECTRICAL AND SETUP REPAIR
# The clock tree stage repairs nothing on the top (backend.mk). Slew, capacitance and fanout,
# then setup, are repaired here, in a fresh session, and the new cells are legalized before
# routing. Hold follows (hold_fix.tcl).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# SLICE INPUT SLEW
# The slice's timing views carry no slew limit, so repair left the nets into the slices alone:
# on the second routed top, config's watermark nets reached the four slices unbuffered, 590 ps
# of slew there at placement and 3.9 ns once routed (runs/top-second-route). The cells' own
# limit is set on the whole design, and repair aims 20% under it, since the routed nets came out
# up to 1.6 times the capacitance that placement estimated.
set_max_transition 320 [current_design]
repair_design -verbose -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# In this fresh session setup repair is quick: on the sixth placement's tree, repair_design took
# setup from -510.0 to -166.0 ps in a minute, sizing and Vt swaps alone to -72.0 ps in five, and
# one full round with buffering to -37.8 ps in one more (a probe on that database, 4 threads).
# Sizing goes first so that buffers go only where sizing could not close the path.
repair_timing -setup -sequence "vt_swap,sizeup,swap" -max_passes 3 -repair_tns 20
repair_timing -setup -max_passes 3 -repair_tns 20
detailed_placement
source $::env(RAE_FLOW)/rae/hold_fix.tcl
check_placement -verbose

# GLOBAL ROUTE LAYERS AND CAPACITY (grt_capacity.tcl)
source $::env(RAE_FLOW)/rae/grt_capacity.tcl
