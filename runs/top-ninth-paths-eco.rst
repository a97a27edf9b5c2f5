Top, ninth routed top: the worst setup paths sized and the east region's clock slowed
=====================================================================================

The ninth routed top of runs/top-ninth-route (RTL with the port fixes, on the slice of
runs/slice-port-fixes-route, commit de5108c), mended again on its routed database. Its ECO stage
up to the port hold step is unchanged and reused (the databases of commit 4d52b6a); the steps
after it are new or changed (``flow/top.mk``). No RTL or constraint changed, so synthesis,
placement, the tree and routing are those of the ninth top.

Before, from the sign-off run of runs/top-ninth-route (commit 4d52b6a): setup -144.0 ps at SS on
1,053 of 40,358 endpoints, the worst from ``u_slice0/fill_req_valid`` to
``u_host_port.ar_line_inverted[1]``, the fill rows into slices 1 and 3 at -114.1 ps; output setup
-42.8 ps at ``rx_credit`` from the top reset register; port skew 69.8 ps at SS and 55.9 ps at TT
against 55.6 ps, ``u_host_port.fill_data[76]`` at 400.1 ps against a mean of 469.9 ps at SS.

Causes
------

Read on the final database of runs/top-ninth-route in sessions of one corner with the function
mode's SDC read afresh, as sign-off reads it (its worst setup, -144.0 ps, and TNS, -28,363.4 ps,
equal sign-off's):

- ``u_slice0/fill_req_valid`` to ``ar_line_inverted``: the host port's request select drives the
  42 address bits through two BUFx2 with fanouts of 10 and 19 (88 and 73 ps of slew at SS), and
  each bit's AO22 and AOI221 are of the smallest drives behind long wires. Every cell was SLVT
  already.
- The fill rows into slices 1 and 3: two runs of three BUFx4 repeaters from the host port in the
  east column to the feeders' row mux in the west and back, and a BUFx2 last in front of the
  slice's ``in_data`` pin with 21.7 fF behind it and 157 ps of slew at the pin, where the slice's
  view charges 84 ps of setup.
- ``rx_credit``: the top reset register's buffer drives 24 fF of wire (122 ps), then a
  NOR2xp67 of LVT (92 ps, 71 ps of slew), which the Vt steps, 20 paths a round, never reached.
- Port skew: sign-off's arrivals (the helper that the SDCs source, the midpoint of each
  register's early and late latency) put all 601 port registers more than 40 ps early at SS in
  the host port, and every one of them hangs on the east region's clock tree (1,020 registers
  under ``region_east_1`` to ``region_east_4`` and ``clkbuf_0_clknet_region_east_4``), whose trunk
  is shorter than the rest. The ECO's port step of runs/top-ninth-route swapped single clock
  gates and could move no register by more than 9 ps; the fill-row gates it took back.

In a session of SS and one of FF, each of the east region's trunk buffers moved from LVT to RVT
clocks the region 8 ps later at SS and 3 ps at FF; after three, the earliest port register at SS
stood 45.2 ps before the mean, with setup WNS unchanged and hold at FF unchanged (+4.0 ps); the
fourth took hold at FF to +2.4 ps and the fifth to -0.1 ps.

Changes
-------

- ``flow/eco_paths.tcl``, a routing step after the first Vt steps: the worst path of each
  endpoint under -60 ps at SS, and of each output that misses setup, is read in full; each cell
  on it whose own stage is over 35 ps moves one drive up where the larger cell fits at its place
  (the room test of ``flow/eco_size.tcl``), kept only where its endpoint gains more than 1 ps and
  hold through it stays at or over 15 ps at both corners; then each LVT or RVT cell left on those
  paths moves to SLVT under the same tests. The changed nets are routed by ``eco_reroute.tcl``,
  and the step is taken back, as the first routing step is, where their route is not clean.
- The Vt step runs again on the new wires.
- ``flow/eco_port_clocks.tcl`` measures with sign-off's helper at each loaded corner and walks the
  clock path of the port register farthest from the mean from the root down, trying each buffer or
  clock gate with at most 2,000 registers below it one Vt step slower (or faster for a late one);
  it keeps the first that brings the farthest offset in while setup WNS at SS stays at or over
  the lower of its value before and -110 ps and hold WNS at each corner at or over the lower of
  its value before and 6 ps, and stops under 48 ps.
- ``scripts/flat_timing.tcl`` counts the port budgets from the top's own registers, as sign-off
  does at the top, where the slices are read through their views (the mean over every register
  of the flat netlist lay 37 ps later at FF and 51 ps later at SS).

ECO stage
---------

``TOP_ROUTE_CORES=8 make top-eco`` from the port hold step's database (its stamp and those before
it unchanged). From the logs::

    eco_clock, eco_setup   as in runs/top-ninth-route: setup WNS -144.0 ps, TNS -29566.9 ps at SS,
                           hold WNS 3.2 ps at FF
    ECO paths: 90 endpoints under -60 ps at SS or at an output port
    ECO paths: 190 of 346 cells kept one drive larger (205 without room in place), 347 nets to route again
    ECO paths: 230 of 307 cells kept on SLVT
    ECO paths after, on the routed wires: setup WNS -105.0 ps, TNS -13690.2 ps at SS, hold WNS 3.2 ps at FF, 17.1 ps at SS
    detailed route         3925, 91, 30, 7, 7, 0 violations; 48 minutes, 46.6 GB peak
    ECO route: 0 routing faults on the changed nets, 0 on untouched wires, 0 nets with antenna violations
    ECO paths after, on the new wires: setup WNS -105.0 ps, TNS -13067.7 ps at SS, hold WNS 3.2 ps at FF, 17.1 ps at SS
    eco_setup_paths        185 cells to a faster Vt in 9 rounds; after, slow: setup WNS -105.0 ps, TNS -8210.1 ps
    ECO port clocks: 1815 port registers, means slow 470.6, fast 294.8 ps; farthest u_host_port.r_data[298] at -71.9 ps (slow)
    ECO port clocks: region_pad_13 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R (1020 registers) kept: farthest -71.9 to -60.0 ps
    ECO port clocks: region_east_1 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R (1020 registers) kept: farthest -60.0 to -52.4 ps
    ECO port clocks: region_east_2 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R (1020 registers) kept: farthest -52.4 to -44.0 ps
                           (each with setup WNS -105.0 ps at SS, hold WNS 17.1 ps at SS and 3.8 ps at FF)
    final report           slow: setup WNS -105.0 ps, TNS -10058.4 ps, hold WNS 17.1 ps; fast: hold WNS 3.8 ps

The first try of the stage, at 14 threads, was ended by the machine's out-of-memory killer in
the detailed router's third round (46.7 GB in use, of 47 GB); the run above, at 8 threads, had
a swap file of 16 GB added on the machine and peaked at the same 46.6 GB. The size-up's last
stages on the fill rows were the BUFx4 repeaters to BUFx4f (about 12 ps each) and the BUFx2 in
front of the slices' ``in_data`` to BUFx3; on the host port's request select, the two BUFx2
fanout buffers and the bits' AO22 and AOI221; on ``rx_credit``, the NOR2xp67 to NOR2x1p5, then
to SLVT (-26.4 to -8.4 ps in the flow's reading, whose output budgets count from a later
register than sign-off's). The worst endpoints left are slice-to-slice paths through the host
port's fill-request arbiter (``u_slice1/fill_req_valid`` to ``u_slice3/fill_req_ready``,
-105.0 ps), whose top-level stages found no room or no gain.

.. image:: top-ninth-paths-eco.png
   :width: 600

The flow's routing picture of the final report.

Sign-off
--------

``signoff run signoff/rae.toml -j 12 --record`` in full on the final database (37 minutes) ended
SIGNOFF FAIL with 26 passed: open ``size`` and ``slack``, each on its pending row, and failed
``clocks`` only on its pending row, under which nothing failed any more (``nothing fails under
the pending row rae:clocks: remove the row``). The row was removed, and ``signoff run --only
clocks`` (in an output folder of its own) with the pending list as it now stands passed
``clocks``, 10 of 10 items. ``drc``, ``lvs``, ``routing``,
``equiv``, ``rtl``, ``gatesim``, ``mutants`` (93.3% of all, 90% of control), ``ir``,
``power``, ``electrical``, ``macros``, ``placement``, ``crossings``, ``structure``,
``coverage``, ``bench``, ``corners``, ``parasitics``, ``sdc``, ``constrained``,
``exceptions``, ``grid``, ``design``, ``goals`` and ``levels`` passed.

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - eighth top, third ECO (listed before the port fixes)
     - ninth top, commit 4d52b6a (before)
     - ninth top, commit fdf7412 (after)
   * - setup at SS
     - -135.8 ps, 851 of 39,069 endpoints, 19.27 ns
     - -144.0 ps, 1,053 of 40,358 endpoints, 28.32 ns
     - -105.0 ps, 408 of 40,358 endpoints, 9.07 ns (``u_slice1/fill_req_valid`` to
       ``u_slice3/fill_req_ready``)
   * - output setup at SS
     - -31.3 ps at ``scan_out[39]``
     - -42.8 ps at ``rx_credit``
     - -23.4 ps at ``rx_credit`` (1 of 759 output endpoints)
   * - hold, both modes
     - +1.2 ps at FF, +14.2 ps at SS
     - +4.0 ps at FF, +10.6 at TT, +17.1 at SS
     - +3.8 ps at FF (``g_hop[3].u_hop.out_data[161]/SI``), +8.0 at TT, +11.2 at SS
       (``axi_wready`` to ``u_host_port.axi_wvalid``); output hold +20.4 ps at FF
   * - port skew (limit 55.6 ps)
     - 52.9 ps at SS, 41.1 at TT, 34.4 at FF
     - 69.8 ps at SS (227 of 1,867 over), 55.9 at TT (4), 47.2 at FF
     - 44.0 ps at SS (``u_host_port.r_data[298]`` at 428.2 ps, mean 472.3 ps), 38.6 at TT,
       36.8 at FF; none over
   * - data pin slew (limit 0.32 ns)
     - 3 pins over, worst 0.3561 ns
     - none over, worst 0.3171 ns at SS
     - none over, worst 0.3188 ns at SS (``place27922/A``)
   * - clock pin slew at TT
     - 40.7 ps
     - 35.6 ps
     - 35.6 ps
   * - static IR drop
     - 1.106% VDD, 1.272% VSS
     - 1.031% VDD, 1.174% VSS
     - 1.031% VDD, 1.174% VSS
   * - power at TT, ``workload``
     - 177.9 mW
     - 177.9 mW
     - 177.9 mW (leakage 1.18 mW at TT)
   * - cells at the top (at most 48,000)
     - 49,380
     - 50,099
     - 50,099; 75,590 placed by sign-off's count

The slice, unchanged since runs/slice-port-fixes-route, was signed off again in the same
session: ``signoff run signoff/rae_slice.toml -j 6 --record`` ended SIGNOFF PASS with 27 passed
(setup +5.6 ps at SS, hold +2.9 ps at FF, 22.9 mW).

The east region's registers are clocked about 26 ps later at SS than before and about 11 ps at
FF, which took the worst hold at SS from +17.1 to +11.2 ps and at TT from +10.6 to +8.0 ps, on
the path from the input ``axi_wready`` to ``u_host_port.axi_wvalid``.

Flat timing and own checks
--------------------------

``make flat-timing`` on the final databases (``scripts/flat_timing.tcl``, port budgets from the
top's own registers):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - before (runs/top-ninth-route, budgets from every register)
   * - func, SS
     - -160.0 ps
     - -31,734.0 ps
     - +10.3 ps
     - setup -185.5 ps, hold -3.4 ps
   * - func, FF
     - +85.8 ps
     - 0
     - -1.2 ps (TNS -2.0 ps)
     - hold -15.9 ps
   * - shift, SS
     - +6,378.0 ps
     - 0
     - +8.2 ps
     - hold -2.2 ps
   * - shift, FF
     - +6,618.3 ps
     - 0
     - +3.8 ps
     - hold -29.3 ps

The port reference: the mean over every register of the flat netlist is 522.3 ps at SS, over
the top's own 18,300 registers 472.3 ps, sign-off's mean at SS. The worst setup is at the slices'
first input registers (``u_slice1/u_input.s0_data[29]``), the gap to sign-off's -105.0 ps being
the views' ideal input transition (runs/top-ninth-route). The four hold misses at FF are inside
slice 3 (``u_pipe...sum_exp[7]/SI`` and three ``u_input.s0_line`` registers, -1.2 to 0.0 ps),
on paths from the top, where sign-off reads the slice's view. The run on the same databases with
the budgets from every register (the check as it stood) was not repeated; the shift-mode report
of that form on the database of runs/top-ninth-route read hold +4.1 ps at FF once the budgets
counted from the top's own registers (against -29.3 ps before).

``scripts/flat_timing.tcl`` was seen to fail on a copy of the shift mode's SDC without the clock
arrival helper (``ERROR: the SDC did not source the clock arrival helper, so its port reference
is unknown``, exit 1).

``make own-checks`` on the final databases, after both sign-off runs::

    SCAN SHIFT PASS: 8 chains, 951 cycles at 10 ns          (rae_slice)
    SCAN SHIFT PASS: 48 chains, 1058 cycles at 10 ns        (rae with its slices)
    CELL USAGE PASS: no banned instance, SLVT 19.5%         (slice, synthesized)
    CELL USAGE PASS: no banned instance, SLVT 13.4%         (slice, final)
    CELL USAGE PASS: no banned instance, SLVT 9.7%          (top, synthesized)
    CELL USAGE PASS: no banned instance, SLVT 6.9%          (top, final; 6.5% before)
    CHECK FLOORPLAN PASS                                    (both levels)
    IR SPLIT PASS                                           (0.807% + 1.174% = 1.981%, budget 3.0%)
    flat timing: FAIL, 4 reports                            (function mode, above; pending as flat_timing)
