Runs
====

Each row is one run of the flow that decided something. Timing has scan flops, clock gates,
5% derates and the 35 ps setup uncertainty in. At placement the clocks are ideal; after
routing the tree is propagated and the parasitics are extracted. Setup is at SS (0.63 V,
100 C), hold at FF. Overflow is the global placer's final density overflow at placement and
the global router's overflow after routing. DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells placed
     - design area (um2)
   * - :doc:`slice-first-placement`
     - ``rae_slice``
     - placement
     - -361.6
     - -9,257.2
     - -1.4
     - 0.10 (target)
     - not routed
     - 40,306 synthesized
     - 5,712
   * - :doc:`slice-registered-ports`
     - ``rae_slice``
     - placement
     - +34.4
     - 0.0
     - -1.1
     - 0.10 (target)
     - not routed
     - 39,676 and 1,498 taps
     - 5,712
   * - :doc:`top-first-placement`
     - ``rae``
     - placement
     - -273.8
     - -137,897.4
     - +0.2
     - 0.19
     - not routed
     - 51,678 and 8,994 taps, slices and macros included
     - 54,874
   * - :doc:`top-second-placement`
     - ``rae``
     - placement
     - -77.9
     - -3,151.7
     - +0.1
     - 0.10 (target)
     - not routed
     - 51,640 and 9,008 taps, slices and macros included
     - 
   * - :doc:`top-third-placement`
     - ``rae``
     - placement
     - -252.5
     - -116,141.2
     - +0.1
     - 0.10 (target)
     - not routed
     - 54,569 and 9,027 taps, slices and macros included
     - 
   * - :doc:`top-fourth-placement`
     - ``rae``
     - placement
     - -121.4
     - -6,134.9
     - +0.1
     - 0.10 (target)
     - not routed
     - 58,455 and 9,131 taps, slices and macros included
     - 
   * - :doc:`top-fifth-placement`
     - ``rae``
     - placement
     - -136.3
     - -6,319.2
     - -9.8 (ideal clock)
     - 0.10 (target)
     - not routed
     - 56,970 and 9,131 taps, slices and macros included
     - 
   * - :doc:`top-sixth-placement`
     - ``rae``
     - placement (RTL 3820bb9)
     - -102.2
     - -1,420.2
     - -9.8 (ideal clock)
     - 0.10 (target)
     - not routed
     - 57,273 and 9,131 taps, slices and macros included
     - 
   * - :doc:`top-seventh-placement`
     - ``rae``
     - placement (commit bcb2efd, park macros on end against the edge)
     - -100.0
     - -2,813.9
     - -8.3 (ideal clock)
     - 0.10 (target)
     - not routed
     - 59,355 and 12,935 fixed (taps, slices and macros)
     - 
   * - :doc:`top-seventh-placement`
     - ``rae``
     - clock tree, slew, setup and hold repair (placement parasitics), global route
     - -59.6
     - 0.0
     - +2.5
     - 217 (global route, CUGR); 474 nets routed round
     - not routed
     - 
     - 
   * - :doc:`top-eighth-placement`
     - ``rae``
     - placement (commit 66a3d94, park macros flat, channels 11.9 um)
     - -109.1
     - -983.7
     - -10.9 (ideal clock)
     - 0.10 (target)
     - not routed
     - 59,589 and 12,318 fixed (taps, slices and macros)
     - 
   * - :doc:`top-eighth-placement`
     - ``rae``
     - clock tree, slew, setup and hold repair (placement parasitics); pin access failed
     - -62.8
     - 
     - -30.9
     - not reached (DRT-0073 on two macro pins)
     - not routed
     - 
     - 
   * - :doc:`top-ninth-placement`
     - ``rae``
     - placement (commit 401e4d5, park macros spaced to the M7 straps)
     - -77.7
     - -962.1
     - -10.3 (ideal clock)
     - 0.10 (target)
     - not routed
     - 59,598 and 12,275 fixed (taps, slices and macros)
     - 
   * - :doc:`top-ninth-placement`
     - ``rae``
     - clock tree, slew, setup and hold repair (placement parasitics); pin access failed
     - -90.9
     - 
     - -33.4
     - not reached (DRT-0073 on two macro pins)
     - not routed
     - 
     - 
   * - :doc:`top-tenth-placement`
     - ``rae``
     - placement (commit 220425f, park banks on end against the edge, channels 11.9 um)
     - -116.8
     - -1,323.0
     - -9.3 (ideal clock)
     - 0.10 (target)
     - not routed
     - 59,666 and 12,934 fixed (taps, slices and macros)
     - 
   * - :doc:`top-eleventh-placement`
     - ``rae``
     - placement (park banks in the west corners; placed slice abstract)
     - -36.0
     - -319.9
     - +0.1 (ideal clock)
     - 0.10 (target)
     - not routed
     - 59,636 and 13,206 fixed (taps, slices and macros)
     - 
   * - :doc:`top-twelfth-placement`
     - ``rae``
     - placement (commit e1637b5, routed slice views)
     - -101.9
     - -5,677.2
     - -10.4 (ideal clock)
     - 0.10 (target)
     - not routed
     - 59,405 and 13,174 fixed (taps, slices and macros)
     - 
   * - :doc:`top-twelfth-placement`
     - ``rae``
     - clock tree, repair and hold fix (placement parasitics), global route
     - -140.4
     - 
     - -1.9
     - 409 (global route, CUGR); 248 long routes
     - not routed
     - 
     - 
   * - :doc:`top-thirteenth-placement`
     - ``rae``
     - trial: west slices mirrored (FN, N, S, FS); tree, repair, hold fix, global route
     - -224.1 (placed -70.3 on the placed slice's abstract)
     - 
     - -30.1
     - 403 (global route, CUGR); 302 long routes
     - not routed
     - 59,827 and 13,174 fixed (taps, slices and macros)
     - 
   * - :doc:`top-feeder-regions-trial`
     - ``rae``
     - trial: feeders' payload registers held to the ends of the west column; tree, repair, hold fix, global route
     - -67.8 (placed -206.8)
     - 
     - -10.8
     - 553 (global route, CUGR); 269 long routes
     - not routed
     - 
     - 
   * - :doc:`top-first-clock-tree`
     - ``rae``
     - clock tree, repair (second try)
     - -272.2
     - 
     - -60.1 (repair running when stopped)
     - 17,561, then 53 (fourth placement, trial)
     - not routed
     - 
     - 
   * - :doc:`top-second-clock-tree`
     - ``rae``
     - clock tree, slew repair and hold fix (placement parasitics), global route
     - -410.6
     - -133,626.9
     - -23.2
     - 85 (global route, CUGR)
     - 
     - 
     - 
   * - :doc:`top-first-route`
     - ``rae``
     - routed, extracted (flow's final report)
     - -2,056.9
     - -1,341,309.9
     - -82.9 (SS), -80.5 (FF)
     - 85 (global route, CUGR)
     - 0
     - 200,183 fillers placed
     - 
   * - :doc:`slice-first-route`
     - ``rae_slice``
     - routed, extracted
     - -3.2
     - -3.3
     - -0.4
     - 0 (global route)
     - 0
     - 44,854 and 1,511 taps
     - 6,422
   * - :doc:`slice-second-route`
     - ``rae_slice``
     - routed, ECO stage, sign-off
     - -2.1
     - -2.1
     - -1.3
     - 0 (global route)
     - 0
     - 44,454
     - 6,379 (59.6% of the core)
   * - :doc:`slice-eco-second-version`
     - ``rae_slice``
     - ECO stage, second version, sign-off
     - +5.4
     - 0.0
     - +2.7
     - 0 (global route)
     - 0
     - 44,454
     - 6,379 (59.6% of the core)
   * - :doc:`top-second-route`
     - ``rae``
     - global-route stage (twelfth floorplan rebuilt), placement parasitics
     - -37.6
     - 
     - -16.9
     - 413 (global route, CUGR); 285 long routes
     - not routed
     - 59,706 and 13,174 fixed (taps, slices and macros)
     - 
   * - :doc:`top-second-route`
     - ``rae``
     - routed, ECO stage, sign-off
     - -476.2
     - -35,056.8 (ECO stage's report)
     - -37.8 (SS), -34.3 (FF)
     - 413 (global route, CUGR)
     - 0
     - 67,531 placed
     - 11,089 of cells
   * - :doc:`top-third-route`
     - ``rae``
     - global-route stage with the slew limit on slice inputs, placement parasitics
     - -61.3
     - 
     - -16.9
     - 412 (global route, CUGR); 291 long routes
     - not routed
     - 
     - 
   * - :doc:`top-third-route`
     - ``rae``
     - routed, ECO stage, sign-off (OPEN)
     - -357.1
     - -20,582.3 (ECO stage's report)
     - -25.3 (SS), -31.7 (FF)
     - 412 (global route, CUGR)
     - 0
     - 67,877 placed
     - 11,133 of cells
   * - :doc:`slice-route-eco`
     - ``rae_slice``
     - ECO stage with the routing step, sign-off
     - +5.4
     - 0.0
     - +2.7
     - 0 (global route)
     - 0
     - 44,456 (two copies)
     - 6,379 (59.6% of the core)
   * - :doc:`top-fourth-route`
     - ``rae``
     - routed on the slice's views after its routing ECO, ECO stage, sign-off (OPEN)
     - -527.6
     - -42,154.3 (ECO stage's report)
     - -35.2 (SS), -39.6 (FF)
     - 414 (global route, CUGR)
     - 0
     - 67,875 placed
     - 11,133 of cells
   * - :doc:`top-fifth-route`
     - ``rae``
     - routed, area-mapped netlist, final report (not kept)
     - -1,198.7
     - -1,049,400.9
     - -34.4 (SS), -37.2 (FF)
     - 100 (global route, CUGR)
     - 8
     - not counted
     - not counted
   * - :doc:`top-sixth-route`
     - ``rae``
     - routed on the new grid, final report; ECO not routed clean
     - -659.4
     - -102,703.6
     - -47.5 (SS), -43.3 (FF)
     - 420 (global route, CUGR)
     - 0
     - not counted
     - not counted
   * - :doc:`top-seventh-route`
     - ``rae``
     - repeaters on the global routes, then the ECO stage, sign-off
     - -157.4 (sign-off); -399.1 before the ECO
     - -33,429.9 (flow, after the ECO)
     - +8.6 (SS), -3.5 (FF)
     - 394 (global route, CUGR)
     - 0
     - 74,108
     - 110,949 (die)
   * - :doc:`top-eighth-route`
     - ``rae``
     - seventh top's routed database, ECO stage again with the delay-cell trim, sign-off
     - -158.0 (sign-off); -365.4 before the Vt steps
     - -22,030 (sign-off)
     - +21.3 (SS), +0.04 (FF)
     - 394 (global route, CUGR)
     - 0
     - not counted
     - 110,949 (die)
   * - :doc:`top-eighth-route`
     - ``rae``
     - eighth top, rebuilt from the floorplan on the hand-off LEF; final report before its ECO
     - -335.5
     - -144,865.6
     - -43.8 (SS), -37.8 (FF)
     - 420 (global route, CUGR)
     - 0
     - not counted
     - 110,949 (die)
   * - :doc:`top-eighth-route`
     - ``rae``
     - eighth top, ECO stage with the trim (size-up off), sign-off
     - -135.8 (sign-off); -338.0 before the Vt steps
     - -19,260 (sign-off)
     - +14.2 (SS), +1.2 (FF)
     - 420 (global route, CUGR)
     - 0
     - not counted
     - 110,949 (die)
   * - :doc:`top-eighth-route`
     - ``rae``
     - eighth top, third ECO: size-up with the room test (taken back, 166 routing faults), port clock gates, sign-off
     - -135.8 (sign-off); -256.8 after the size-up, before routing
     - -19,270 (sign-off)
     - +14.2 (SS), +1.2 (FF)
     - 420 (global route, CUGR)
     - 0 (166 in the size-up's route, taken back)
     - not counted
     - 110,949 (die)
   * - :doc:`slice-port-fixes-route`
     - ``rae_slice``
     - ECO stage with port delay cells, sign-off
     - +5.6
     - 0.0
     - +2.9
     - 0 (global route)
     - 0
     - 44,538
     - 5,768 (54.3% of the core)
   * - :doc:`top-ninth-route`
     - ``rae``
     - ninth top, RTL with the port fixes, on the signed-off slice; final report before its ECO
     - -323.5
     - -82,264.6
     - -38.8 (SS), -36.2 (FF)
     - 27 (global route, CUGR)
     - 3 (shorts at the slice edge)
     - not counted
     - 110,767 (die)
   * - :doc:`top-ninth-route`
     - ``rae``
     - ninth top, ECO stage with the wire patch at the slice edge, sign-off
     - -144.0 (sign-off); -321.1 before the Vt steps
     - -28,320 (sign-off)
     - +12.7 (SS), -6.2 (FF)
     - 27 (global route, CUGR)
     - 0 after the wire patch (3 left by the ECO's router)
     - 75,581 (sign-off's count)
     - 110,767 (die)
   * - :doc:`top-ninth-route`
     - ``rae``
     - ninth top, ECO stage with the port hold step (FF alone, budgets chosen afresh), sign-off
     - -144.0 (sign-off)
     - -28,320 (sign-off)
     - +17.1 (SS), +4.0 (FF)
     - 27 (global route, CUGR)
     - 0
     - 75,590 (sign-off's count)
     - 110,767 (die)
   * - :doc:`top-ninth-paths-eco`
     - ``rae``
     - ninth top, ECO with the paths step (sized and routed) and the east region's trunk on RVT, sign-off
     - -105.0 (sign-off)
     - -9,074 (sign-off)
     - +11.2 (SS), +3.8 (FF)
     - 27 (global route, CUGR)
     - 0
     - 75,590 (sign-off's count)
     - 110,767 (die)

RTL freeze
----------

The RTL is frozen at commit b21a821. The runs above it on the top and every later run use that
RTL; the slice's RTL has not changed since commit d97ae43. The last two changes were the
registered ``out_*`` hop and top reset (commit 06cafc6, from the third placement's worst path)
and dispatch's counts split around the launch (commits 5cb7ed7 and b21a821, from the fourth
placement's). A later RTL change needs a reason from a report, a review or a failing test, and
is listed here.

- Commit 3820bb9 registers dispatch's pick a cycle ahead of the feeder load and the slices'
  reports ahead of the reservation counts. The reason is the worst path of the fifth placement
  and of the second clock tree (runs/top-fifth-placement, runs/top-second-clock-tree), from
  the ingress entries through the pick to the feeders' clock gate enable and the counts. The
  resident latency grows from 17 to 18 cycles. The bench passes with the goals met (1.000,
  4.000, 18), mutants 28 of 30 and 18 of 20 in control logic, coverage 100% of 1,390 lines and
  501 branches (``signoff run --only lock,design,bench,mutants,coverage`` on the change's own
  checkout). The sixth placement follows from it; the routed top of runs/top-first-route is
  of the earlier RTL.
- The next change keeps dispatch's pick out of the wire to the feeders. The reason is the
  sixth placement's worst paths (runs/top-sixth-placement): from ``u_dispatch.launch[3]``,
  whose register the placer had drawn towards the feeders' clock gates, 150 ps of wire back
  into the pick, and on into the barrier and record registers (-102.2 ps). The pick and the
  counts now read a copy of the launch register, held inverted so that synthesis keeps both,
  and the barrier's pick is written as its eligibility, which needs no other entry and no
  slice readiness: a barrier is eligible only with no older entry at all. Behaviour is
  unchanged: ``scripts/module_equiv.sh 3820bb9 rae_dispatch`` proves the module equal to its
  earlier version, and the bench, mutants and coverage give the figures of commit 3820bb9
  (doc/verification.rst).
- Commit 039c33f loads the host port's read beat registers whenever a beat may be taken
  (``axi_rready`` with a read outstanding) instead of when one is taken. The reason is the
  seventh placement's worst path (runs/top-seventh-placement, -100.0 ps): ``axi_rvalid``, with
  its input budget of 500 ps, ran along the east band to the 28 copies of the beat registers'
  clock gate. A beat comes only for an outstanding read, and the registers are read only while
  a beat is held, so the values at the ports are unchanged; the registers themselves load more
  often, so the module is not equal register for register and was not put to
  ``scripts/module_equiv.sh``. The bench passes with the same figures, with 28 of 30 mutants
  and 18 of 20 in control logic caught, the same four survivors (doc/verification.rst).
- The next change holds only the line and slice of the completion unit's host record in
  registers and wires its constant fields. The reason is sign-off's ``rtl`` check, run with
  ``--only rtl`` on the eleventh placement's netlist (``3_place.odb``): two RTL registers,
  ``u_completion.host_record[2]`` and ``[5]``, had no partner, since synthesis drops a register
  that is always loaded with a constant one, and four registers fed from them
  (``output_record_inverted`` and ``skid_record``, bits 2 and 5) differed from the RTL. Those
  six were the whole list apart from the slices' ``scan_in`` pins, which the tree stage's
  ``flow/rae/scan_block_first.tcl`` puts back on the ``scan_in`` ports after placement. The
  record leaves the unit only while it is held, after it was loaded, so the values at the ports
  are unchanged. The bench passes with the same figures, with 28 of 30 mutants and 18 of 20 in
  control logic caught, the same four survivors, and coverage passes (doc/verification.rst).
- The next change mends three faults that tests at the ports found, and the three tests
  (``credit_loop``, ``fill_recovery``, ``lanes``) fail on the RTL before it and pass after it
  (doc/verification.rst). The ingress buffer and the credit count go from 8 to 9, since a flit
  that waits three cycles for its slice's feeder keeps its credit that much longer, and a
  sender that uses each credit two cycles after it arrives got 0.941 updates a cycle over
  consecutive lines (now 1.000). A failed table entry with nothing parked takes part in no
  lookup, so a line whose fill failed is read again once its parked updates have been
  replayed. Before, every new update to it ran through the pipeline with status 3 and kept the
  entry from being freed, and a line updated every 12 cycles or faster was never read again
  (now read again 38 to 50 cycles after the error response). At ``LANES`` = 1 the slice's input
  stage takes the next burst's row 0 in the cycle in which its buffer's last beat leaves, which
  gives one update every 8 cycles instead of 9. The top gains 1,273 cells in synthesis with the
  ninth buffer entry (53,348 against 52,075).
