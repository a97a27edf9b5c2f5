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
