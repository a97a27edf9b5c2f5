Top, eighth routed top: delay cells out of slow paths, larger drives, the hand-off slice LEF
=========================================================================================

Two changes, both read from the seventh routed top's sign-off run (runs/top-seventh-route), and
one fault of the build found on the way.

What the seventh top's misses were
----------------------------------

The 1,179 endpoints that missed setup at SS in sign-off's ``func`` run were grouped by start
and end register (bus indices and clock-gate copies folded; from ``timing/func/SS/sta.tsv``).
No single group dominates; most miss by 50 to 85 ps:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``g_hop[].u_hop.out_data``
     - park macros' ``wdata_in``
     - 151
     - -83.8
   * - ``g_hop[].u_hop.out_valid``
     - ``u_host_port.g_write_fifo[].line``
     - 149
     - -70.3
   * - ``rx_payload`` (input port)
     - ``u_ingress.capture_payload``
     - 112
     - -13.6
   * - ``u_host_port.axi_rready``
     - ``u_host_port.fill_data``
     - 91
     - -74.2
   * - ``g_hop[].u_hop.out_data``
     - ``u_host_port.g_w_row[].row_inverted``
     - 72
     - -78.2
   * - ``u_ingress.capture_enable``
     - ingress clock gates' ``ENA``
     - 68
     - -75.3
   * - ``u_host_port.fill_data``
     - slices 1 and 3 ``in_data``
     - 49
     - -157.4
   * - ``g_feeder[].u_feeder.locked``, ``feed_row``
     - slices 1 and 3 ``in_data``
     - 77
     - -82.3

The paths were read with their cells' positions (OpenSTA on sign-off's database and SPEF). Two
things stand out:

- 393 of the failing endpoints had delay cells on their worst path, and 385 of those would
  pass without them. The worst carry three HB4xp67 (up to 395 ps at SS) in front of a park
  macro's ``wdata_in`` or ``waddr_in``, where hold at FF stood at +118 to +143 ps and at SS at
  +339 to +415 ps. The global-route stage gives hold its delay cells on placement parasitics,
  and its setup guard takes back only those whose endpoint then misses setup; the routes round
  the slices took setup from these paths afterwards.
- The cells along the failing paths are of the smallest drives (BUFx2, BUFx3, xp5 and xp67
  gates) in front of long wires, and the ECO's Vt steps had already put nearly all of them on
  SLVT, so Vt swaps had nothing left to give.

The worst path itself is a placement matter: the fill row register in the east column sends
bit 32 west along the south band to the feeders' row mux in the west column, which sends it
back east to slice 3's ``in_data`` pin, 1,003 ps of wire and buffers in all. It is unchanged
by what follows.

The ECO's new steps
-------------------

``flow/eco_buffer.tcl`` now, before its repeaters and hold chains and inside the same
incremental global route:

- takes a delay cell out of each path that misses setup at SS, largest first and only until
  the miss is covered, where the worst hold slack through the cell less its own delay stays at
  or over 15 ps at both corners (``ECO_TRIM_HOLD``); the merged net is routed again;
- moves a cell on a failing path whose own delay is over 35 ps at SS to the next larger drive
  of the same function and Vt (``flow/eco_size.tcl``, two rounds over the 1,000 worst paths),
  keeping the change only where its endpoint's slack improves and hold through it stays at or
  over 15 ps; then does the same for the drivers of pins over the slew target;
- gives hold chains to pins under 8 ps (5 before), and the Vt steps watch hold at 6 ps (3).

Trim alone, on the seventh top
------------------------------

The ECO stage was run again on the seventh top's routed database with the trim and the new hold
margins (the trim of commit 1487227, before its size-up was written; 14 threads)::

    ECO trim: 471 delay cells taken out on 431 paths that miss setup at SS, 34 kept for hold or repeaters
    ECO hold: 920 pins under 8 ps at FF or SS, 920 get delay cells, 6 of them further back on their path
    ECO buffer: 73 repeaters (BUFx4_ASAP7_75t_L) on 341 nets
    ECO route: 0 routing faults on the changed nets, 0 on untouched wires, 0 nets with antenna violations
    ECO before, slow: setup WNS -365.4 ps, TNS -78312.5 ps     (-401.1, -125307.9 before the trim)
    ECO after, slow: setup WNS -158.0 ps, TNS -21392.5 ps      (-157.4, -33429.9)

``signoff run signoff/rae.toml -j 6`` in full on that database ended SIGNOFF OPEN, 26 passed,
open ``size``, ``macros``, ``slack`` and ``electrical``:

.. list-table::
   :header-rows: 1

   * - item
     - seventh top
     - seventh top, trim
   * - setup at SS
     - -157.4 ps, 1,178 endpoints, 34.29 ns in all
     - -158.0 ps, 904 endpoints, 22.03 ns in all
   * - output setup at SS
     - -44.9 ps at ``scan_out[8]``
     - -30.4 ps at ``scan_out[8]``
   * - hold at FF
     - -3.5 ps, 7 endpoints
     - +0.04 ps, none
   * - slew over 0.32 ns at SS
     - 4 pins, worst 0.3916 ns
     - 4 pins, worst 0.4156 ns (``g_feeder[3].u_feeder.feed_tag[2]``)

Size-up, timed on the unchanged wires
-------------------------------------

``flow/eco_size.tcl`` was tried on the trimmed database above, in a session of its own with the
routed parasitics and without legalizing or routing (so the resized cells' new pin places and
any moves are not in these figures)::

    before:                     setup WNS -158.0 ps, TNS -21392.5 ps at SS
    one round, 400 paths:       675 of 1,375 changes kept, 314 s; WNS -87.8 ps, TNS -1767.7 ps
    one round, 1,000 paths:     1,055 of 2,781 kept, 673 s; WNS -77.8 ps, TNS -1368.4 ps
    slew drivers, two rounds:   4 drivers, 3 kept; then 2, 1 kept

OpenROAD's own ``repair_timing`` stopped on a segmentation fault on this database with the SPEF
read in place of its own estimate, and with guides read back from the global-route stage it
stopped on GRT-0265, so the size-up is a script of our own.

The slice LEF in the top's database
-----------------------------------

Sign-off's ``macros`` item found 12 differences between the slice master held in the top's
database and the hand-off LEF: the obstructions on the six Vt layers and M1 to M6 ran from
0.768 um to 139.416 um in the database and from 0.757 um to 139.427 um in the LEF. ORFS makes
``1_synth.odb``, the database that the floorplan starts from, in its synthesis step, reading the
LEFs there, and the top's synthesis runs on the slice's placed abstract so that CI can reach it
without a routed slice. The step now runs at the start of the floorplan stage, which waits for
the hand-off views (``flow/top.mk``). The rebuilt ``2_1_floorplan.odb`` holds the obstructions
from 0.757 um to 139.427 um.

Cell count: a trial synthesis, not kept
---------------------------------------

Sign-off counts 49,380 cells at the top, buffers and ties aside (at most 48,000). In the
synthesized netlist 2,224 inverters follow a flop's only output (QN), 1,024 of them behind the
feeders' payload registers. A trial synthesis in a worktree of its own, with the payload held
inverted in ``rae_feeder``, gave 51,347 cells against 52,550 (1,203 fewer, short of the 1,380
needed) but a cell area of 35,400 um2 against 33,300 in synthesis's own count, as ABC chose
larger gates elsewhere. The change was not kept, and the RTL is unchanged.

Eighth routed top
-----------------

The top was built again from its floorplan (the synthesis unchanged), 8 threads for the
global-route stage and 14 for detailed routing and the ECO::

    global-route stage    After the hold fix at slow: setup WNS -56.4 ps, hold WNS 9.9 ps
                          Total wire overflow: 420
                          Before the repeaters, global-route parasitics: -1275.2 ps, TNS -173902.7 ps
                          Repeaters: 1029 (BUFx4_ASAP7_75t_L) on 466 nets
                          After the repeaters, global-route parasitics: -493.6 ps, TNS -152263.3 ps
    detailed route        31195, 3877, 2454, 76, 12, 11, 11, 0 violations; 47:58, 42.5 GB peak
    final report          slow: setup WNS -335.5 ps, TNS -144865.6 ps, hold WNS -43.8 ps
                          fast: setup WNS 146.6 ps, TNS 0.0 ps, hold WNS -37.8 ps

The worst path of the final report, before the ECO, is again a fill row: from
``u_host_port.fill_data[20]`` through four repeaters west, the feeders' row mux and four more
repeaters back east to ``u_slice1/in_data[20]`` (-335.5 ps, cells still at LVT and RVT).

ECO stage of the eighth top (commit 1487227)::

    ECO buffer: 84 nets over 310 ps of slew at SS
    ECO trim: 617 delay cells taken out on 634 paths that miss setup at SS, 126 kept for hold or repeaters
    ECO size round 0: 1053 of 3399 cells kept one drive larger, setup WNS -206.5 ps, TNS -19105.7 ps at SS
    ECO size round 1: 306 of 2217 cells kept one drive larger, setup WNS -206.3 ps, TNS -15540.1 ps at SS
    ECO size slew rounds: 73, 49 and 44 drivers of pins over 310 ps, 44, 15 and 6 kept one drive larger
    ECO hold: 797 pins under 8 ps at FF or SS, 799 delay cells
    ECO buffer: 55 repeaters (BUFx4_ASAP7_75t_L) on 2902 nets (all changed nets counted)

The figures of the size rounds are timed on the routed parasitics, before legalization and
routing. The detailed route of the 2,902 changed nets stopped twice on a pin of an untouched
net without an access point (DRT-1231, on ``u_ingress.g_entry[3].line[24]`` and
``g_park[1].u_park_bank.g_list[23].head[0]``); each time that net lost its wire and the router
started again, about 25 minutes a start.

The third start did not converge: it stayed at 1,023 faults from its 5th round to its 64th
and ended with ``ECO route: 753 routing faults on the changed nets, 270 on untouched wires``
(FLW-0993), so the step was taken back as designed and the Vt steps ran on the routed database
as it was, without the trim, the hold chains or the size-up::

    ECO before, slow: setup WNS -335.5 ps, TNS -144865.6 ps, hold WNS -43.8 ps
    ECO round 0: 230 cells to a faster Vt, setup WNS -208.2 ps
    ECO round 3: 166 cells to a faster Vt, setup WNS -139.7 ps
    ECO round 9: 64 cells to a faster Vt, setup WNS -133.4 ps, hold WNS -43.8 ps
    Error: eco.tcl, 238 invalid command name "NULL"

The last line is a fault of ``flow/eco.tcl``'s slew pass: it takes every pin in the list of
slew violators for a cell pin, and on this top a port was among them. The script is shared with
the slice, whose views and therefore the whole top would be built again on any change to it,
so it was left as it is and the top now gives that pass a slew target that no pin reaches; the
first step sizes the top's slew drivers instead.

The size-up had moved 1,359 cells one drive up (and 65 slew drivers), each legalized with
every other cell held, and the faults that the router could not clear lay on the changed nets
and beside them. The top's ECO now runs with no size-up rounds (``ECO_SIZE_ROUNDS=0`` in
``flow/top.mk``) and keeps the trim, the slew drivers' size-up, the repeaters and the hold
chains.

Second ECO of the eighth top (commit c33ae97)
---------------------------------------------

.. image:: top-eighth-route.png
   :width: 600

The flow's routing and congestion pictures of the ECO stage's final report; the second:

.. image:: top-eighth-route-congestion.png
   :width: 600

From the logs (14 threads)::

    ECO trim: 617 delay cells taken out on 634 paths that miss setup at SS, 126 kept for hold or repeaters
    ECO size slew rounds: 84, 52 and 44 drivers of pins over 310 ps, 53, 17 and 4 kept one drive larger
    ECO hold: 797 pins under 8 ps at FF or SS, 799 delay cells
    ECO buffer: 55 repeaters (BUFx4_ASAP7_75t_L) on 612 nets (all changed nets counted)
    detailed route        3637, 107, 59, 1, 1, 0 violations, no restart
    ECO route: 0 routing faults on the changed nets, 0 on untouched wires, 0 nets with antenna violations
    ECO before, slow: setup WNS -338.0 ps, TNS -108620.0 ps, hold WNS 14.2 ps
    ECO before, fast: hold WNS 1.2 ps
    ECO round 0: 244 cells to a faster Vt, setup WNS -200.9 ps
    ECO round 3: 133 cells to a faster Vt, setup WNS -135.5 ps
    ECO round 9: 29 cells to a faster Vt, setup WNS -135.8 ps
    ECO after, slow: setup WNS -135.8 ps, TNS -19248.1 ps, hold WNS 14.2 ps
    ECO after, fast: setup WNS 163.7 ps, TNS 0.0 ps, hold WNS 1.2 ps

The Vt step's slew pass listed 17 drivers against the Liberty limit of 0.32 ns, which it reads
together with its own unreachable target, and moved 15 of them to a faster Vt.

Sign-off
--------

``signoff run signoff/rae.toml -j 12 --record`` in full on the second ECO's database (about 30
minutes) ended SIGNOFF FAIL with 24 passed: open ``size``, ``slack`` and ``electrical``;
failed ``macros`` only on its pending row, under which nothing failed any more (the row was
then removed), and ``clocks`` on port skew, which passed on the seventh top and is now on the
pending list. ``drc``, ``lvs``, ``routing``, ``equiv``, ``rtl``, ``gatesim``, ``mutants``,
``ir`` and ``levels`` passed.

.. list-table::
   :header-rows: 1

   * - item
     - seventh top, trim
     - eighth top
   * - setup at SS
     - -158.0 ps, 904 endpoints, 22.03 ns in all
     - -135.8 ps, 851 of 39,069 endpoints, 19.26 ns in all (fill row to ``u_slice1/in_data[20]``)
   * - output setup at SS
     - -30.4 ps at ``scan_out[8]``
     - -31.3 ps at ``scan_out[39]``
   * - hold
     - +0.04 ps at FF
     - +1.2 ps at FF, +14.2 ps at SS
   * - slew over 0.32 ns at SS
     - 4 pins, worst 0.4156 ns
     - 3 pins, worst 0.3561 ns (``place26054/A``)
   * - slice LEF in the database
     - 12 differences
     - none
   * - port skew at SS (limit 55.6 ps)
     - passed
     - 56.6 ps: ``u_host_port.r_data[284]`` at 431.2 ps against a mean of 487.7 ps
   * - clock pin slew at TT
     - passed
     - 40.7 ps
   * - static IR drop
     - 1.285%
     - 1.272% (``scripts/ir_split.py``: 0.760% + 1.272% = 2.033%, passes)
   * - power at TT, ``workload``
     - 177.9 mW
     - 177.9 mW

The failing endpoints of the eighth top, grouped as above: 195 from ``u_slice1/in_ready`` to
the park banks' list heads (worst -54.3 ps), 93 from the hops to the host port's write FIFO
(-57.8), 71 from the hops to its write rows (-53.9), 67 from ``u_slice1/in_ready`` to the park
slots' clock gates (-70.2), and the fill rows to slices 1 and 3 (-135.8).

Own checks on the eighth top: ``scripts/cell_usage.py`` on the final netlist passed (no banned
instance, SLVT 7.1%); ``scripts/ir_split.py`` passed. ``make own-checks`` on the same databases
(commit 213c305, run at the start of the next session) gave::

    rae_slice: 8 chains, 6584 scan flops, longest 823, 951 cycles
    SCAN SHIFT PASS: 8 chains, 951 cycles at 10 ns
    rae: 48 chains, 44026 scan flops, longest 918, 1046 cycles
    SCAN SHIFT PASS: 48 chains, 1046 cycles at 10 ns
    PASS utilization:start            52.0% (56181 um2 in a core of 108050 um2), plan 52% within 1 point
    PASS macros:slices                orientations R0 MY MX R180, channels 11.916 and 11.900 um, centre off by 0.030 0.000 um
    PASS scan:chains                  48 chains stitched of 48, longest 918, at most 1000
    CHECK FLOORPLAN PASS
    IR SPLIT PASS

and flat timing across both final netlists (``scripts/flat_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func, SS
     - -199.7 ps
     - -48,356.7 ps
     - -11.9 ps
     - -111.6 ps
   * - func, FF
     - +130.0 ps
     - 0
     - -22.0 ps
     - -2,483.8 ps
   * - shift, SS
     - +6,261.6 ps
     - 0
     - +20.3 ps
     - 0
   * - shift, FF
     - +6,536.2 ps
     - 0
     - +3.7 ps
     - 0

The worst flat setup paths are the fill rows into the slices' first input registers
(``u_slice3/u_input.s0_data[38]``, -199.7 ps), 64 ps worse than sign-off reads them at the
slices' ``in_data`` pins through the timing views; the flat hold misses are all output hold at
``axi_wdata`` (worst ``axi_wdata[85]``). The output budgets count from the mean clock arrival
(``at_mean_arrival`` in the SDC); in the flat netlist the slices' registers, clocked 462 to
664 ps at SS against 402 to 585 ps for the top's own, are registers of the design too, which
would move that mean, and with it the outputs' hold reference, later than at sign-off. Neither
difference has been traced further.

Third ECO of the eighth top (commit a11bf0b)
--------------------------------------------

The ECO stage now runs in three stamped steps (``flow/top.mk``): the first routing step as
before; a second routing step with the same script on the first one's routed and extracted
result, which adds one round of size-up where the larger cell fits at its place
(``ECO_SIZE_FIT``, ``flow/eco_size.tcl``); then the Vt steps and a last footprint step for the
port registers' clocks (``flow/eco_port_clocks.tcl``). The layout is that of the pictures above,
since the second step was taken back and the steps after it change only cell masters.

Size-up with the room test, timed on the eighth top's final database without routing, in a
session of its own (1,000 paths, stage limit 35 ps)::

    TRIAL size: tried 1999 kept 672 unfit 3796 in 671 s
    TRIAL before: setup WNS -335.5 TNS -144865.6    after: setup WNS -254.3 TNS -65125.1
    TRIAL dpl: 0 of 672 resized cells moved

The stage itself (14 threads):

.. list-table::
   :header-rows: 1

   * - step
     - what the log says
   * - first routing step (``eco_buffer``, 45 minutes)
     - the same counts as the second ECO (617 delay cells trimmed, 74 slew drivers one drive up,
       799 hold cells, 55 repeaters); ``ECO route: 0 routing faults on the changed nets, 0 on
       untouched wires``; peak memory of the detailed router 44.5 GB
   * - second routing step (``eco_size``, 67 minutes)
     - ``ECO trim: 50 delay cells taken out on 55 paths``; ``ECO size round 0: 689 of 2040 cells
       kept one drive larger (4226 without room in place), setup WNS -256.8 ps, TNS -41792.5 ps
       at SS``; 8 slew drivers up; 64 hold cells; 8 repeaters; 1,248 changed nets. The detailed
       router stopped once on DRT-1231 (``g_park[1].u_park_bank.g_list[23].head[0]/D``), lost
       that net's wire and started again: 10,336, 483, 291, then 166 violations from its fourth
       round to its 64th, and ``ECO route: 101 routing faults on the changed nets, 65 on
       untouched wires`` (FLW-0993). The step was taken back as designed
       (``eco_size_taken_back.txt``). The 166 were 60 end-of-line keep-outs, 57 shorts (most on
       M2), 25 cut spacings, 15 end-of-line spacings and 9 metal spacings, spread over the die;
       they were not traced to the resized cells
   * - Vt steps
     - as in the second ECO: 244, 186, 137, 133 ... 29 cells to a faster Vt, ``ECO after, slow:
       setup WNS -135.8 ps, TNS -19248.1 ps, hold WNS 14.2 ps``
   * - port clocks (``eco_port``)
     - ``1815 port registers (0 launching no timed path), mean launch arrival 499.2 ps at SS, 7
       more than 35 ps under it or 74 ps over it, 3 clock drivers swapped``: the split clock
       gates of ``u_host_port.r_data[284]`` (460.6 ps), ``r_data[293]`` and
       ``aw_line_inverted[21]``, ICGx5 from LVT to RVT, each kept with setup and hold at its
       registers no worse (``r_data[284]``: setup 181.1 to 187.1 ps, hold 14.4 to 12.1 ps)
   * - final report
     - ``slow: setup WNS -135.8 ps, TNS -19263.0 ps, hold WNS 14.2 ps``; ``fast: hold WNS 1.2 ps``

The port step's register set and measure are the flow's own and read differently from
sign-off's (``r_data[284]`` 38.6 ps under a mean of 499.2 ps here, 56.6 ps under 487.7 at
sign-off); its limits were set from that offset. Trials of the step on the second ECO's
database gave two more findings: ``with_output_to_variable`` returned nothing for
``report_checks`` there, though the Vt step's slew pass reads ``report_check_types`` with it and
gets its lines (the step reads the report with ``utl::redirectStringBegin``), and after
clock gates had been swapped the session's own timing read setup WNS -1,151.1 ps where the
database it wrote, read again, gave -135.8 ps, so the step gives no design-wide figure of its
own.

``signoff run signoff/rae.toml -j 12 --record`` in full on this database (about 25 minutes)
ended SIGNOFF FAIL with 25 passed: open ``size``, ``slack`` and ``electrical`` as before, and
``clocks`` failed only on its pending row, under which nothing failed any more; the row was then
removed, and ``signoff run --only clocks`` with the row gone passed (10 of 10 items). Port skew
passes at every corner: 52.9 ps at SS (``u_host_port.r_data[166]`` at
434.8 ps, mean 487.8 ps), 41.1 ps at TT, 34.4 ps at FF, against 55.6 ps. Setup at SS is
-135.8 ps on 851 of 39,069 endpoints, 19.27 ns in all; output setup -31.3 ps at
``scan_out[39]``; hold +1.2 ps at FF and +14.2 ps at SS; the same 3 slew pins (worst 0.3561 ns at
``place26054/A``); clock-pin slew 40.7 ps; static drop 1.1056% on VDD and 1.2723% on VSS; power
177.9 mW at TT on ``workload``; 49,380 cells. ``drc``, ``lvs``, ``routing``, ``equiv``, ``rtl``,
``gatesim``, ``mutants`` (93.3% of all, 90% of control), ``ir``, ``power`` and ``macros`` passed.

``make own-checks`` on this database passed every item: the scan shift through both final
netlists (8 chains, 951 cycles; 48 chains, 1,046 cycles), ``scripts/cell_usage.py`` (no banned
instance; SLVT 15.7% in the slice's final netlist and 7.1% in the top's, 22.0% and 12.2% in the
synthesised ones), the floorplan check at
both levels, and, run again after sign-off had written its report, ``scripts/ir_split.py``
(0.760% + 1.272% = 2.033%; the first try inside ``make own-checks`` ran while sign-off was
rewriting its folder and stopped on the missing report). Flat timing gave setup -199.7 ps at SS
(TNS -48,371.6 ps) and hold -22.0 ps at FF (TNS -2,482.3 ps, all output hold at
``axi_wdata``), as on the second ECO's database.

Next, for the size-up: the faults that stayed were not traced to the resized cells, so the room
test's margin (no gap to a neighbour) is not yet known to be their cause; the step's database
is not kept when it is taken back, which a trace would need.
