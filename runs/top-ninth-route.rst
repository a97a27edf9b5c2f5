Top, ninth routed top: the RTL with the port fixes, on the signed-off slice
===========================================================================

The first top of the RTL with the fixes of the three port faults (a ninth ingress entry and
credit, a failed line read again once its parked updates are replayed, the one-lane intake;
runs/runs.rst, RTL freeze), built from synthesis on the slice of runs/slice-port-fixes-route
(commit de5108c) and its hand-off views. Flow and constraints are those of the eighth routed
top after its third ECO (runs/top-eighth-route, commit a11bf0b), with three changes to the ECO
stage described below.

Build
-----

From the logs (8 threads up to global routing, 14 for detailed routing and the ECO)::

    synthesis             53,348 cells (52,075 on the RTL before the fixes)
    global placement      37:55
    tree                  5:20; after the tree, slow: setup WNS -219.7 ps, hold WNS -63.1 ps
    global-route stage    21:22
                          Hold pass 0: 8485 endpoints under 8.0 ps, 8485 given delay cells
                          After the hold fix at slow: setup WNS -66.1 ps, hold WNS 18.0 ps
                          After the hold fix at fast: setup WNS 140.5 ps, hold WNS -11.2 ps
                          Before the repeaters, global-route parasitics: setup WNS -820.6 ps, TNS -121248.7 ps
                          Repeaters: 961 (BUFx4_ASAP7_75t_L) on 443 nets
                          After the repeaters, global-route parasitics: setup WNS -415.1 ps, TNS -106770.2 ps
                          Total wire overflow: 27
    detailed route        26363, 3403, 2284, 56, 13, 10, 8, 4, then 3 violations to the 64th round;
                          1:03:51, 42.6 GB peak
    final report          slow: setup WNS -323.5 ps, TNS -82,264.6 ps, hold WNS -38.8 ps
                          fast: hold WNS -36.2 ps

The three faults that detailed routing left are shorts on M6 between the slices' M6
obstruction and the vias from M7 to M6 of three ``scan_in`` nets of ``u_slice2``
(``scan_in[1]``, ``[2]`` and ``[4]``), on the M7 track at x = 189.776 um, beside the east edge
of the west slices, whose obstruction ends at x = 189.779 um. The router kept them through its
last 15 rounds.

ECO stage
---------

The first routing step (``eco_buffer``) as on the eighth top::

    ECO trim: 403 delay cells taken out on 398 paths that miss setup at SS, 1 kept for hold or repeaters
    ECO size slew rounds: 84, 27 and 22 drivers of pins over 310 ps at SS, 69, 9 and 3 kept one drive larger
    ECO hold: 883 pins under 8 ps at FF or SS, 894 delay cells
    ECO buffer: 39 repeaters (BUFx4_ASAP7_75t_L) on 464 nets
    DRT-1231 on g_park[1].u_park_bank.g_list[54].tail[3]/D: net22671 loses its wire, router started again
    ECO route: 0 routing faults on the changed nets, 3 on untouched wires, 0 nets with antenna violations

The ECO's router left the same three shorts, moved along the same track. The stage has a new
step for them, ``flow/eco_edge.tcl``: a wire patch written for this layout
(``flow/rae/eco_edge.patch``), route statements in the DEF's own terms that leave each net's
wire and statements that join it, applied through OpenDB's wire encoder, after which the step
extracts the parasitics again. The step fails unless the nets of the routing step's fault
report are exactly the patch's nets and every statement to leave is in the wire as it stands.

The first patch moved each M7 run one or three tracks east (x = 189.840 and 189.968 um). Sign-off's
``routing`` item on that database failed with five faults of its own: end-of-line spacing on
M6 between ``u_slice2``'s obstruction and the new vias at x = 189.840 um (34 nm where the M6
end-of-line rule asks 40), and corner spacing on M5 and M6 where the foot of ``scan_in[1]`` had
been moved to the M6 track at y = 55.440 um beside the via of ``scan_in[3]``. The second patch,
written from a query of the routed DEF's wires round the slice edge, puts all three M7 runs on
the track at x = 189.968 um, which is free over their spans, keeps the foot of ``scan_in[1]`` on
its own track below ``u_slice2`` and joins it to the new run through the free M6 track at
y = 55.376 um.

The Vt steps then ran with the hold pass's margin at 3 ps (6 before): with 6 the pass stopped on
``invalid command name "NULL"``, since ``flow/eco.tcl`` takes every hold endpoint under its
margin for a cell pin and a port has none (the same fault as its slew pass's; the script is
shared with the slice and was left as it is). The worst hold at FF before the step was +3.3 ps,
so nothing lies under the new margin::

    ECO before, slow: setup WNS -321.1 ps, TNS -61273.4 ps, hold WNS 17.1 ps
    ECO before, fast: setup WNS 70.0 ps, TNS 0.0 ps, hold WNS 3.3 ps
    ECO hold: 0 endpoints under 3 ps, 0 cells to a slower Vt, hold WNS 3.3 ps
    ECO round 0: 197 cells to a faster Vt, setup WNS -191.2 ps, hold WNS 3.3 ps
    ECO round 2: 196 cells to a faster Vt, setup WNS -142.8 ps, hold WNS 3.3 ps
    ECO round 9: 8 cells to a faster Vt, setup WNS -144.0 ps, hold WNS 3.3 ps
    ECO slew round 0: 5 drivers over 1000 ps (g_hop\[2\].u_hop.out_data\[76\]$_DFF_P_, ...), 5 to a faster Vt
    ECO slew round 1: 1 drivers over 1000 ps (g_hop\[2\].u_hop.out_data\[76\]$_DFF_P_), 1 to a faster Vt
    ECO after, slow: setup WNS -144.0 ps, TNS -29564.4 ps, hold WNS 17.1 ps
    ECO after, fast: setup WNS 95.9 ps, TNS 0.0 ps, hold WNS 3.3 ps
    ECO port clocks: 1815 port registers, mean launch arrival 470.7 ps at SS, 38 more than 35 ps
                     under it or 74 ps over it, 13 clock drivers swapped
    final report          slow: setup WNS -144.0 ps, TNS -29593.6 ps, hold WNS 17.1 ps
                          fast: hold WNS 3.3 ps

The slew pass names its own target (1000 ps, which no pin reaches) in its lines; as on the
eighth top, the drivers it lists are those over the Liberty limit of 0.32 ns, which it reads
together with that target.

The port step took back each of its three swaps on the host port's fill-row clock gates
(``u_host_port.fill_data[72]`` at 427.2 ps against the mean of 470.7 ps): a later clock there
costs setup on the fill rows' paths into the slices, which miss already (-114.1 to -123.3 ps at
the registers of one gate).

.. image:: top-ninth-route.png
   :width: 600

The flow's routing and congestion pictures of the ECO stage's final report; the second:

.. image:: top-ninth-route-congestion.png
   :width: 600

Sign-off before the port hold step
----------------------------------

``signoff run signoff/rae.toml -j 12 --record`` in full on the ECO stage's database of commit
6113992 (35 minutes) ended
SIGNOFF FAIL with 25 passed: open ``size`` and ``slack``; failed ``clocks`` on port skew and
``electrical`` only on its pending row, under which nothing failed any more (the row was then
removed; ``signoff run --only clocks,electrical`` with the pending list as it now stands passed
``electrical``, 13 of 13 items, and left ``clocks`` open on its new row). ``drc``, ``lvs``,
``routing``, ``equiv``, ``rtl``, ``gatesim``, ``mutants`` (93.3% of all, 90% of control;
survivors 12, 18, 104 and 109), ``ir``, ``power``, ``macros``, ``crossings``, ``structure``,
``coverage``, ``bench`` and ``levels`` passed. The same run on the first patch's database had
failed ``routing`` on its five faults and held one pin (``place28013/A``) at 0.323 ns of slew at
SS; its setup, hold, port skew and cell count read as below, and its other figures were not read
before the folder was written again.

.. list-table::
   :header-rows: 1

   * - item
     - eighth top, third ECO (RTL before the fixes)
     - ninth top, commit 6113992
   * - setup at SS
     - -135.8 ps, 851 of 39,069 endpoints, 19.27 ns in all
     - -144.0 ps, 1,054 of 40,358 endpoints, 28.32 ns in all (``u_slice0/fill_req_valid`` to
       ``u_host_port.ar_line_inverted[1]``)
   * - output setup at SS
     - -31.3 ps at ``scan_out[39]``
     - -43.3 ps at ``rx_credit`` (from the top reset register)
   * - hold
     - +1.2 ps at FF, +14.2 ps at SS
     - -6.2 ps at FF (3 endpoints), -0.7 ps at TT (1), +12.7 ps at SS; every miss from
       ``scan_in[41]`` to SI pins of ``g_park[1].u_park_bank.g_slot[23]``, both modes
   * - slew over 0.32 ns
     - 3 pins at SS, worst 0.3561 ns
     - none; worst 0.3171 ns at SS (``place28013/A``)
   * - port skew (limit 55.6 ps)
     - 52.9 ps at SS, 41.1 at TT, 34.4 at FF
     - 69.8 ps at SS (227 of 1,867 port registers over), 55.9 at TT (4), 47.2 at FF;
       ``u_host_port.fill_data[76]`` at 400.1 ps against a mean of 469.9 ps at SS
   * - clock pin slew at TT
     - 40.7 ps
     - 35.6 ps
   * - static IR drop
     - 1.106% VDD, 1.272% VSS
     - 1.031% VDD, 1.174% VSS
   * - power at TT, ``workload``
     - 177.9 mW
     - 177.9 mW (each slice counted at the 22.92 mW of its own run)
   * - cells at the top, buffers and ties aside (at most 48,000)
     - 49,380
     - 50,099 (53,336 in synthesis)
   * - die
     - 110,949 um2
     - 110,767 um2

The 1,054 endpoints that miss setup at SS, grouped by start and end register (bus indices and
clock-gate copies folded; from sign-off's ``timing/func/SS/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_slice1/in_ready``
     - ``g_park[].u_park_bank.g_list[].head``
     - 307
     - -66.3
   * - ``u_slice3/in_ready``
     - ``g_park[].u_park_bank.g_list[].head``
     - 163
     - -53.7
   * - ``u_slice0/fill_req_valid``
     - ``u_host_port.g_read_fifo[].entry``
     - 80
     - -51.7
   * - ``u_slice1/in_ready``
     - park slots' and lists' clock gates
     - 107
     - -75.4
   * - ``u_slice0/fill_req_valid``
     - ``u_host_port.ar_line_inverted``
     - 42
     - -144.0
   * - ``u_host_port.fill_data``
     - ``u_slice3/in_data`` and ``u_slice1/in_data``
     - 77
     - -114.1
   * - ``u_slice3/in_ready``
     - park lists' and slots' clock gates
     - 65
     - -58.9
   * - ``g_hop[].u_hop.out_data``
     - ``u_host_port.g_w_row[].row_inverted``
     - 38
     - -77.0

The hold misses at the top come from the flow's input budget at FF. The budgets count from the
register that ``at_mean_arrival`` chooses, the one whose clock arrival lies nearest the mean at
every corner loaded. Sign-off chooses on the final layout, one corner a run, and at FF takes
``g_park[0].u_park_bank.g_slot[3].header[10]``, clocked at 275.1 ps. The flow chooses once,
when the SDC is read again after the clock tree (``flow/cts_repair.tcl``), with SS and FF loaded
and placement parasitics, and every later stage reads the written SDC, which names that
register: ``g_feeder[2].u_feeder.feed_line_inverted[31]`` (4,112 budgets in ``6_1_fill.sdc``),
clocked at 290.6 ps at FF on that database. The input's minimum delay therefore starts
15.5 ps later in the flow, which reads the path from ``scan_in[41]`` through
``hold_delay_3488`` (HB3xp67, RVT) to ``g_park[1].u_park_bank.g_slot[23].header[0]/SI`` at
+9.4 ps where sign-off reads -6.2 ps (``scripts/flow_hold_reference.tcl`` on that database),
and gave it no more delay. The delay cell is already of the slowest Vt, so a footprint swap
cannot mend it; hence the port hold step below.

Port skew and setup pull the same registers two ways: the fill-row registers are the earliest
port registers, and a later clock there would take setup from their paths into the slices,
which is why the ECO's port step took its three swaps there back.

Port hold step and the final sign-off
-------------------------------------

``flow/eco_port_hold.tcl`` (commit 4d52b6a) runs between the wire patch and the Vt steps. It
reads the timing SDC afresh on the patched, extracted database in a session of the fast corner
alone, so that ``at_mean_arrival`` chooses the port budgets' reference at FF on the routed tree
as sign-off does, and puts delay cells in front of each pin under 5 ps of hold on a path from or
to a port, where setup at FF has 200 ps to spare; they are routed by ``eco_reroute.tcl``. The
flow's own SDC passes on unchanged to the Vt steps. From its log (14 threads)::

    ECO port hold: budgets count from u_ingress.capture_payload[339]$_DFF_P_/CLK at FF, clocked at 294.3 ps, mean 294.3 ps
    ECO port hold: g_park[1].u_park_bank.g_slot[23].header[0]$_DFF_P_/SI, hold -6.3 ps, setup 471.4 ps at FF
    ECO port hold: g_park[1].u_park_bank.slot_free[11]$_SDFFE_PN1P_/SI, hold -3.9 ps, setup 472.1 ps at FF
    ECO port hold: u_slice2/scan_in[6], hold -1.6 ps, setup 478.6 ps at FF
    ... 6 more between +2.5 and +4.6 ps (u_slice3/scan_in[6], top_rst_n/D, two u_ingress.capture_payload/D, ...)
    ECO port hold: 9 port paths under 5 ps at FF, 9 pins get delay cells, 0 left alone for setup
    (one HB1xp67_ASAP7_75t_R in front of each)
    detailed route        13, 1, 1, 0 violations; 30 minutes, 42.8 GB peak
    ECO route: 0 routing faults on the changed nets, 0 on untouched wires, 0 nets with antenna violations
    ECO port hold: after, worst port path under the margin at FF none

The session's reading of the ``scan_in[41]`` path (-6.3 ps) is within 0.2 ps of sign-off's. The
arrival it prints is the clock arrival as the mean is taken, not the derated early arrival of a
hold path's launch. The Vt steps and the port step then ran as before (``ECO after, slow: setup
WNS -144.0 ps, TNS -29566.9 ps``; ``fast: hold WNS 3.2 ps``; the same 13 clock drivers swapped),
and the final report read ``slow: setup WNS -144.0 ps, TNS -29596.2 ps, hold WNS 17.1 ps``.

``signoff run signoff/rae.toml -j 12 --record`` in full on the final database (35 minutes) ended
SIGNOFF OPEN with 26 passed: open ``size``, ``slack`` and ``clocks``, each on its pending row.
Hold passes at every corner in both modes: +4.0 ps at FF (``g_hop[3].u_hop.spare_data[51]`` to
``g_hop[3].u_hop.out_data[161]/SI``), +10.6 ps at TT, +17.1 ps at SS; output hold +19.2 ps at
FF (``axi_wdata[73]``). Setup at SS is -144.0 ps on 1,053 of 40,358 endpoints (28.32 ns in
all), output setup -42.8 ps at ``rx_credit``; port skew, slew, clock-pin slew, static drop,
power and the cell count read as in the table above (69.8 ps at SS, none over the slew limit,
35.6 ps, 1.174%, 177.9 mW, 50,099 cells); 75,590 placed cells by sign-off's count (75,581
before). ``drc``, ``lvs``, ``routing``, ``equiv``, ``rtl``, ``gatesim``, ``mutants`` (93.3% and
90%), ``ir``, ``power``, ``electrical`` and ``levels`` passed. The pictures above are of this
database.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``, both final netlists with their SPEF, each
slice copy by path) on the final database (after the port hold step; before it, setup read
-185.4 ps at SS and TNS -73,695.1 ps, the rest the same):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func, SS
     - -185.5 ps
     - -73,694.0 ps
     - -3.4 ps
     - -53.8 ps
   * - func, FF
     - +112.4 ps
     - 0
     - -15.9 ps
     - -4,958.8 ps
   * - shift, SS
     - +6,292.6 ps
     - 0
     - -2.2 ps
     - -2.2 ps
   * - shift, FF
     - +6,560.0 ps
     - 0
     - -29.3 ps
     - -67.2 ps

The worst setup paths end at the slices' first input registers
(``u_slice3/u_input.s0_data[72]``, -185.5 ps; sign-off reads -144.0 ps at its worst through the
slices' views). The hold misses are all at outputs: ``axi_wdata`` in function mode (worst
``axi_wdata[73]``, -15.9 ps at FF), ``axi_bready``, ``axi_wvalid`` and ``axi_awvalid`` in shift
mode. The report's two new sections trace both:

- Slew at the slices' inputs. The slices' timing views give each input's setup and hold as one
  figure, written at an ideal transition (``constraints/rae_slice_views.sdc``). Flat timing
  reads at the first cells inside each slice on its 243 inputs a mean slew of 145.1, 125.5,
  178.9 and 108.8 ps at SS (slices 0 to 3), worst 349.8 ps at ``u_slice1/scan_in_1_buffer/A``.
  ``scripts/slice_input_slew.tcl`` on the slice's final netlist and SPEF alone, at SS::

      slice inputs: 243 timed, 0 without a setup path ()
      setup lost at SS with 150 ps of input slew in place of 0: over 50 ps at 232, over 20 ps at 243, median 53.6 ps

  So the top reads a slice input's setup some 50 ps better than it is at the slew that the top
  delivers there, which is of the size of the gap between sign-off's worst and flat timing's
  (41 ps); the paths were not compared one by one.
- The output budgets' reference. The SDC counts the output budgets from the register nearest
  the mean clock arrival (``at_mean_arrival``). Over every register of the flat netlist the mean
  is 521.3 ps at SS and 331.3 ps at FF, against 469.9 and 294.3 ps over the top's own 18,300
  registers, so the flat session's reference lies 37 ps later at FF than the top's own and the
  outputs lose that much hold. Sign-off at the top does not see the slices' registers through
  their views.

Both call for a new layout of both levels (views written with the slew that the top holds at
the slices' pins, or a port buffer ahead of each input's first cell in the slice; output budgets
that allow for the offset), and neither is changed here.

Own checks
----------

``make own-checks`` on the final databases, after sign-off had written its report, before the
port hold step and again after it, with the same lines both times::

    SCAN SHIFT PASS: 8 chains, 951 cycles at 10 ns          (rae_slice: 6584 scan flops, longest 823)
    SCAN SHIFT PASS: 48 chains, 1058 cycles at 10 ns        (rae: 44628 scan flops, longest 930)
    CELL USAGE PASS: no banned instance, SLVT 19.5%         (slice, synthesized)
    CELL USAGE PASS: no banned instance, SLVT 13.4%         (slice, final)
    CELL USAGE PASS: no banned instance, SLVT 9.7%          (top, synthesized)
    CELL USAGE PASS: no banned instance, SLVT 6.5%          (top, final)
    PASS utilization:start            53.9% (5734 um2 in a core of 10629 um2), plan 54% within 1 point
    PASS utilization:start            52.0% (56107 um2 in a core of 107870 um2), plan 52% within 1 point
    PASS macros:slices                orientations R0 MY MX R180, channels 11.916 and 11.900 um, centre off by 0.021 0.000 um
    PASS scan:chains                  48 chains stitched of 48, longest 930, at most 1000
    CHECK FLOORPLAN PASS                                    (both levels)
    rae_slice: 0.807% of the supply, share 1.0%, ok
    rae: 1.174% of the supply, share 2.0%, ok
    IR SPLIT PASS                                           (1.981% in all, budget 3.0%)
    flat timing: FAIL, 4 reports                            (above)

``flow/eco_edge.tcl`` was seen to fail on a copy of the routing step's database in a work folder
of its own: with one more net in the fault report (``FLW-0962``) and with one statement to leave
altered in the patch (``FLW-0968``).
