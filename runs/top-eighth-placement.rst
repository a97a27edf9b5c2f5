Top, eighth placement
=====================

The top of commit 66a3d94: the host port's read gate loads from flops (commit 039c33f), the
park macros lie flat in a row against the core's edge with their pins towards the slices, the
channels are 11.9 um, and the top grid's M8 and M9 straps are 2.0 um at a 10 um pitch. Slice
views of runs/slice-eco-second-version.

.. image:: top-eighth-placement.png
   :width: 600

Floorplan (``2_floorplan.odb``)::

    north bank  R90   x 34.56 to 182.21 um, y 270.00 to 278.36 um
    south bank  R270  x 34.56 to 182.21 um, y   2.16 to  10.52 um
    slices      R0 MY MX R180, channels 11.868 and 11.900 um
    corridor between bank and slices: 43.5 um (north), 44.8 um (south); was 18.5 and 20.5

From the logs::

    synthesis                  52,075 cells, 35,367.4 um2 (the top's own cells)
    floorplan                  Outline: 56093.4 um2 of cells, macros and slices,
                               core 388.692 x 277.560 um at 52.0%
    global placement           Scan stitch: 17690 flops in 48 chains, longest 918
                               Clock gates split: 181, into 942 more copies of at most 24 registers
                               64.4 min, 4 threads
    resize                     396 buffers on 198 nets
    detailed placement         59,589 cells and 12,318 fixed (taps, slices, macros)

From the flow's report (``timing_3_place.rpt``), ideal clock::

    slow setup WNS -109.1 ps, TNS -983.7 ps, hold WNS 12.2 ps
    fast setup WNS 138.2 ps, TNS 0.0 ps, hold WNS -10.9 ps

    u_slice1/in_data[86] (rae_slice)      938.20 1047.26 -109.06 (VIOLATED)
    u_slice1/in_data[94] (rae_slice)      943.98 1048.95 -104.97 (VIOLATED)
    u_slice1/in_data[99] (rae_slice)      941.67 1022.60  -80.93 (VIOLATED)
    u_host_port.axi_bready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1045.99 1082.24 -36.25 (VIOLATED)
    u_ingress.entry_window_ok[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1037.61 1067.68 -30.07 (VIOLATED)

``scripts/check_floorplan.tcl`` passes on ``3_place`` (``macros:park_banks``: 4 in each band,
none turned the wrong way or across the crossing), and ``scripts/cell_usage.py`` passes on the
synthesized netlist (SLVT 10.7%) and the placed one (5.4%).

Diagnosis. The host port's read gate has left the list (-100.0 ps on the seventh placement).
TNS fell from -2,813.9 to -983.7 ps, but the worst path is now longer: from the north park
bank's ``replay_valid[1]`` to the feeder in the west column, where it selects the row source,
and from there across the north band to ``u_slice1/in_data[86]``, 300 um away, with 580 ps of
buffered wire in all. The feeder's row output is a select of its sources, not a register, so
the park bank's flag and the row share one cycle with two band crossings. Registering the
feeder's row output costs a cycle of the resident latency (18 of 20 cycles now), and has not
been done. The placed setup is 53 ps short of the goal of about -56 ps.

Clock tree and global route
---------------------------

The tree stage (``make top-cts``)::

    Registers at SS from 486.4 to 587.8 ps, nine in ten from 507.8 to 538.4 (mean 525.0)
    slow: registers at 524.9 ps, slice registers at 536.6 (+11.7)
    fast: registers at 323.3 ps, slice registers at 332.8 (+9.4)
    slow: setup WNS -302.1 ps, TNS -17986.6 ps, hold WNS -68.6 ps, TNS -45366.4 ps
    fast: setup WNS -84.6 ps, TNS -248.9 ps, hold WNS -64.1 ps, TNS -47581.5 ps

The global-route stage at 12 threads (``TOP_GRT_CORES=12 make top-grt``)::

    repair_design             Inserted 140 buffers in 59 nets                      52 s
    repair_timing             1,329 failing endpoints at first, 3 at the end,
                              Unable to repair all setup violations
    hold fix                  Hold pass 0: 8628 endpoints under 8.0 ps, 4876 given delay cells
                              Hold pass 1: 3835 endpoints under 8.0 ps, 40 given delay cells,
                              3795 left short for lack of setup slack
                              After the hold fix at slow: setup WNS -62.8 ps, hold WNS -0.8 ps
                              After the hold fix at fast: setup WNS 125.3 ps, hold WNS -30.9 ps,
                              TNS -621.0 ps
    pin access                [ERROR DRT-0073] No access point for
                              g_park\[0\].u_park_bank.g_macro\[0\].u_sram.u_macro/rdata_out[0]
                              (and the same pin of the south bank's first macro)

Diagnosis. ``rdata_out[0]`` is the corner pin at one end of a turned macro's pin edge, beside
the end of a supply stripe of the macro's own M4 grid. In the first macro of each bank an M7
VSS strap of the top grid ran right over it, with its M6 to M7 vias and the macro grid's
stacked vias from M4 to M6 at the same place; in the other three macros of each bank, which sit
at other offsets under the 5.4 um strap pitch, the pin was reached. The next floorplan
(commit 401e4d5) puts the macros 43.2 um apart, eight strap pitches, so that all four sit alike,
and starts each row where neither end of a pin edge lies under an M7 pair.
