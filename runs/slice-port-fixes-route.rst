Slice with the port fixes, routed
=================================

The slice rebuilt from synthesis on the RTL of commit d40e7cc, whose line table takes a failed
entry with nothing parked out of the lookup (the one-lane change of the input stage is not in
the two-lane netlist), with ``SLICE_ROUTE_CORES=12 make slice-views``.

.. image:: slice-port-fixes-route.png
   :width: 600

The final database's placement (the flow's final report picture, pins in red on the north edge,
the line-buffer macros below its middle).

First build: a pin above the macros
-----------------------------------

The first build routed clean but came out far slower than the slice of runs/slice-route-eco::

    tree stage, hold fix       2,374 hold buffers
    global-route stage         repair from -239.2 ps to -49.4 ps at SS
    final report               slow: setup WNS -299.7 ps, TNS -5555.8 ps, hold WNS -5.9 ps
                               fast: setup WNS 88.5 ps, TNS 0.0 ps, hold WNS -49.3 ps

The worst path ran from ``in_valid`` through a hold cell (HB4xp67) that drove 27.8 fF at a
slew of 660 ps (403 ps of delay at SS) to ``u_input.s0_row[1]``. In the final report's
picture its wire runs down the west side of the line-buffer macros and round their south end:

.. image:: slice-port-fixes-first-worst-path.png
   :width: 500

The I/O placer had put ``in_valid`` at x 61.8 um, above the macros (x 61.5 to 78.2 um), since
the region of the ``in_*`` pins was the whole west half of the north edge, which reaches into
the macros' span. Its ECO stage stopped twice: first on a pin without an access point on an
untouched net (DRT-1231 on ``u_out.u_rows.head_data[95]/SE``), which the routing step now
handles as the top's step does, by taking that net's wire off and routing again (the retry
moved from ``flow/eco_buffer.tcl`` to ``flow/eco_reroute.tcl``, which both levels use); then
with 211 routing faults on the changed nets (107 shorts, 48 spacing, 42 end-of-line keep-out),
almost all on the 13 clock leaves of the line-address clock gates that the step had split.

``flow/rae_slice/pins.tcl`` now keeps every pin 1 um clear of the macros' span: the ``in_*``
pins west of it and the ``out_*`` and other pins east of it, with only ``clk`` above the
macros as before.

Second build
------------

From the logs::

    tree stage                 slow: setup WNS 2.9 ps, hold WNS 16.8 ps; fast: hold WNS 6.0 ps
                               3 hold buffers
    global-route stage         repair from -79.5 ps to +0.5 ps at SS, hold +6.0 ps
    detailed route             14274, 2096, 1310, 16, 6, 6, 0 violations; 35:08 at 12 threads
    final report               slow: setup WNS -1.1 ps, TNS -1.1 ps, hold WNS -11.1 ps
                               fast: setup WNS 158.7 ps, TNS 0.0 ps, hold WNS -4.3 ps
    ECO route                  0 clock pins over 54 ps (worst 36.8 ps); place6706 split, 71 loads each
    ECO round 0                8 cells to a faster Vt, setup WNS 5.4 ps
    ECO after                  slow: setup WNS 5.4 ps, hold WNS -11.1 ps; fast: hold WNS -4.3 ps

The hold miss of the flow's report is ``scan_in[1]`` straight into the SI pin of
``u_pipe.g_lane[0].u_lane.simple_c3[24]``, which has no cell that a Vt swap could slow.
``signoff run signoff/rae_slice.toml -j 10 --record`` on that database ended SIGNOFF FAIL with
25 passed::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], scan_in[4]
    fail hold/shift/SS: -0.009141 ns (at least 0), scan_in[1] to u_pipe.g_lane[0].u_lane.simple_c3[24]$_DFF_P_/SI
    (the same path at TT and FF, and in func mode, -4.7 and -3.6 ps)

The flow buffers the ports in global placement, before the scan chains are stitched, so a
``scan_in`` port meets its chain's first SI pin directly unless the hold fix happens to put a
cell there, as it did on the other six chains. The ECO's routing step now gives each input
port that meets logic directly a delay cell of the hold fix's kind (HB4xp67), started beside
its first load and legalized with the other new cells. Three tries on the same routed database
led there:

.. list-table::
   :header-rows: 1

   * - cell in front of ``scan_in[1]`` and ``scan_in[4]``
     - result
   * - BUFx2 at the port
     - hold at the SI pin fell to -42.6 ps at SS, since the buffer drives the port's long wire
       faster than the port's modelled driver did
   * - HB4xp67 at the port, named after the port
     - flow: setup +7.2 ps, hold +3.1 ps at FF; sign-off failed ``parasitics`` and could not run
       ``power`` and ``ir``, because the bus index inside the new names (``scan_in[1]_buffer``)
       broke the SPEF's name map; the new names now have none
   * - HB4xp67 at the port
     - sign-off FAIL on ``electrical`` alone: the delay cell drove the wire to
       ``u_out.u_rows.g_place[5].place_data[27]/SI`` at 0.3266 ns at SS (at most 0.32); slack,
       port buffers, parasitics, power (22.92 mW) and IR drop (0.807% VDD, 0.766% VSS) passed
   * - HB4xp67 beside the first load
     - SIGNOFF PASS, below

With the delay cells beside their loads::

    ECO route                  input ports without a buffer: scan_in[1], scan_in[4]
                               0 routing faults on the changed nets, 0 on untouched wires
    ECO after                  slow: setup WNS 5.3 ps, hold WNS 15.9 ps; fast: hold WNS 2.9 ps

    SIGNOFF PASS rae_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/rae_slice.toml -j 12 --record`` in full, against the slice of
runs/slice-route-eco (the RTL before the fixes). Timing through the line-buffer macros is an
estimate on their typical view with its 10% derate.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - before (runs/slice-route-eco)
     - after
   * - setup WNS at SS
     - +5.4 ps
     - +5.6 ps
   * - hold WNS at FF
     - +2.7 ps
     - +2.9 ps
   * - clock pin slew at TT
     - 50.0 ps
     - 34.2 ps
   * - data pin slew, worst
     - 0.318 ns at FF
     - 0.3177 ns at FF, 0.3079 ns at SS
   * - port skew at SS
     - within 55.6 ps
     - 26.2 ps
   * - static drop, VDD and VSS
     - 0.76%
     - 0.807% and 0.766%
   * - power at TT, ``workload``
     - 23.0 mW
     - 22.9 mW
   * - cells, buffers and ties aside (sign-off)
     - 
     - 37,856
   * - placed cells, fill and taps aside
     - 44,456
     - 44,538
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%

``make own-checks-slice`` on the same database: the scan shift passes (8 chains, 951 cycles at
10 ns), the cell list has no banned instance (SLVT 13.4% in the final netlist, 19.5% in the
synthesized one), and the floorplan and scan check passes. The top has not been built on this
slice yet, so its views are not yet read at the top.
