Top, seventh routed top: repeaters on the global routes
======================================================

The whole build was made again from a clean build folder (the earlier one was lost with its
machine), on commit d4e402a: the slice to its hand-off views, then the top on them. The slice
came out with the figures of runs/slice-route-eco (ECO stage: setup +5.4 ps, hold +2.6 ps), and
``signoff run signoff/rae_slice.toml -j 4`` in full ended SIGNOFF PASS (28 passed; setup
+5.4 ps, hold +2.7 ps, power 23.0 mW).

What changed on the top
-----------------------

The sixth routed top (runs/top-sixth-route) read -56.4 ps at its global-route stage and
-659.4 ps once routed. The stage's figure came from placement parasitics, which see a net as a
tree over its pins; the global router sends many nets round the slices, along the bands. The
flow's own estimate on the global routes, read here for the first time in the stage's closing
hook (``flow/rae/grt_repeaters.tcl``), shows the gap before any detailed routing:

.. list-table::
   :header-rows: 1

   * - seventh top, global-route stage
     - setup WNS at SS
     - setup TNS at SS
   * - placement parasitics, after setup and hold repair
     - -47.0 ps
     - 0.0 ps
   * - global-route parasitics, same database
     - -1,009.8 ps
     - -200,062.6 ps

The stage now puts repeaters along the global routes (``write_global_route_segments``, then
``scripts/eco_buffer_plan.py --segments``, the planner of the ECO stage) and routes the changed
nets again in an incremental CUGR run. Three trials, all in the real build on the same tree:

.. list-table::
   :header-rows: 1

   * - trial
     - what it did
     - outcome
   * - 1
     - repeaters, then CUGR over the whole design again in the same session
     - overflow 3,701 (5,033 in a trial on the placed slice abstract), bottleneck on M1, and the
       router stopped (``GRT-0076 Net _03557_ does not have route guides``); the router kept
       the first run's demand
   * - 2
     - incremental CUGR (``global_route -start_incremental``, ``grt::update_cugr_net`` on each
       changed net, ``-end_incremental``); candidates: the 600 nets over 310 ps of slew and the
       6,095 nets on every path under 0 ps of setup slack; BUFx4 RVT every 100 um of wire
     - 2,490 repeaters on 1,649 nets; WNS -898.5 ps, TNS -733,892.0 ps, worse. Read again in a
       fresh session from the saved guides: -834.7 ps, 2,878 failing endpoints; the worst path
       runs from ``top_rst_n`` down the reset and control trees, which placement had buffered
       already, through chains of up to eleven repeaters at about 80 ps each
   * - 3 (kept)
     - incremental CUGR; candidates: the 600 nets over 310 ps of slew alone; BUFx4 LVT
     - 1,228 repeaters on 548 nets; WNS -511.3 ps, TNS -141,521.9 ps; 124 routes more than
       100 um and twice past their pins' half perimeter, against 364 before

A run with the step switched off was started beside trial 3 in a build folder of its own and
stopped once trial 3 had read better; it gave the same figures up to the step.

The ECO stage's repeater step now also takes only the nets over the slew target, and is taken
back when the detailed router leaves faults on its nets, so that the Vt steps still run.

Routing and ECO
---------------

.. image:: top-seventh-route.png
   :width: 600

The flow's final routing and congestion pictures of the same run:

.. image:: top-seventh-route-congestion.png
   :width: 600

From the logs (global routing on 7 threads, detailed routing and the ECO on 14)::

    global-route stage    After the hold fix at slow: setup WNS -47.0 ps, hold WNS 11.2 ps
                          Total wire overflow: 394, Bottleneck: (4, 91, 396)
                          Repeaters: 1228 (BUFx4_ASAP7_75t_L) on 548 nets
    detailed route        32753, 3918, ..., 93, 17, 17, 0 violations; 48:10, 42.6 GB peak
    final report          slow: setup WNS -399.1 ps, TNS -122267.5 ps, hold WNS -40.6 ps
                          fast: setup WNS 101.2 ps, TNS 0.0 ps, hold WNS -27.8 ps
    ECO repeater step     97 nets over 310 ps of slew at SS, 73 repeaters on 45 nets;
                          307 delay cells in front of 307 hold pins
                          ECO route: 0 routing faults on the changed nets, 0 on untouched
                          wires, 0 nets with antenna violations
    ECO Vt steps          ECO before, slow: setup WNS -401.1 ps, TNS -125307.9 ps
                          ECO after, slow: setup WNS -157.4 ps, TNS -33429.9 ps, hold WNS 8.6 ps
                          ECO after, fast: setup WNS 127.8 ps, hold WNS -3.5 ps

Against the sixth routed top (-659.4 ps in the final report), the repeaters on the global routes
took 260 ps off before the ECO; its repeater step now routed clean, and the Vt steps took the
rest to -157.4 ps in the flow's report.

The worst path of the final report, before the ECO, is a reset path: ``top_rst_n`` fans out
through placement's buffers and two chains of three repeaters to a dispatch register, with
170 ps of hold delay cells at its end and its launch clock 76 ps later than its capture clock::

    top_rst_n$_DFF_P_/CLK                         522.1
    place27515 .. grt_repeater_1093..1095 ..      (3 repeaters, 65 to 113 ps each)
    _65909_ .. grt_repeater_1016..1018 ..         (3 repeaters, 51 to 93 ps each)
    hold_delay_3283 (HB4xp67), hold_delay_3284    132.7, 37.6
    u_dispatch.slice_idle[0]$_SDFF_PN1_/D        1911.9   slack -399.1

The next ones run from ``u_host_port.fill_data`` to the feeders (-342.5 ps), as before.

Sign-off and own checks
-----------------------

``signoff run signoff/rae.toml -j 12 --record`` in full on the ECO stage's database (30 minutes)
ended SIGNOFF FAIL with 23 passed, open ``size``, ``macros``, ``slack`` and ``electrical``, and
failed ``ir`` and ``clocks`` only on their pending rows, under which nothing failed any more;
both rows were then removed from ``signoff/pending``. ``drc``, ``lvs``, ``routing``,
``equiv``, ``rtl``, ``gatesim`` and ``levels`` passed.

.. list-table::
   :header-rows: 1

   * - item
     - fourth routed top
     - seventh routed top
   * - setup WNS at SS
     - -527.6 ps, 1,161 endpoints
     - -157.4 ps, 1,178 of 39,083 endpoints (34.29 ns in all), fill rows to the slices
   * - setup WNS at TT and FF
     - -315.5 ps, -188.2 ps
     - +50.6 ps, +140.7 ps
   * - hold WNS at FF
     - -39.6 ps, 222 endpoints
     - -3.5 ps, 7 endpoints (feed lines to the slices' ``in_line``)
   * - slew over 0.32 ns at SS
     - 502 pins, worst 1.788 ns
     - 4 pins, worst 0.3916 ns (``g_feeder[3].u_feeder.feed_tag[2]``)
   * - capacitance
     - 1 pin
     - 0 pins
   * - clock pin slew at TT
     - 88.8 ps, 53 pins over 60
     - 38.4 ps, none over
   * - port skew at SS (limit 55.6 ps)
     - 89.3 ps
     - 45.1 ps
   * - static IR drop (limit 2%)
     - 3.36% (VSS)
     - 1.285%
   * - power at TT, ``workload``
     - 175.0 mW
     - 177.9 mW
   * - cells at the top, buffers and ties aside
     - 49,380
     - 49,380 (limit 48,000)
   * - slice LEF
     - 12 differences
     - 12 differences (Vt layer obstructions among them), although the floorplan reads the
       hand-off LEF

Own checks on the same databases: ``make scan-shift-top-final`` passed (48 chains, 1,046 cycles
at 10 ns); ``make flat-timing`` read func setup -251.8 ps at SS (TNS -69,780.4 ps) and hold
-19.5 ps at FF, shift hold -0.4 ps at FF, the flat figures worse than sign-off's on the slice
views; ``scripts/ir_split.py`` passed (slice 0.760%, top 1.285%, 2.045% of 3%);
``scripts/cell_usage.py`` passed on the synthesized netlist (SLVT 12.2%) and the final one (no
banned instance, SLVT 7.5%); ``scripts/check_floorplan.tcl`` on the final database passed every
item (start utilization 52.0%, channels 11.916 and 11.900 um, 48 chains of at most 918).

The slack left is on the fill rows from the host port and on the reset and control trees, all
of which the global router sends round the slices.
