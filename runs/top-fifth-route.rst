Top, fifth routed top: area-mapped netlist, not kept
====================================================

This run rebuilt the top from synthesis with five changes against the fourth routed top
(runs/top-fourth-route):

- ABC's area script in synthesis (``ABC_AREA = 1``). The speed script's netlist holds 49,380
  cells, buffers and ties aside, over the specification's bar of 48,000. The area script's netlist
  holds 46,226.
- The floorplan reads the slice's LEF from its hand-off views instead of the placed abstract, so
  that the layout holds the LEF that sign-off compares (the ``macros`` item).
- Clock gates are split at 16 registers or 30 um instead of 24 and 40 um
  (``flow/rae/gate_split.tcl``). At the old limits the park banks' header gates reached 88.8 ps
  of clock-pin slew at TT once routed. The placement stage now makes 1,515 gate copies.
- The new grid of runs/top-grid-ir.
- The first ECO step puts repeaters along the routed wires and delay cells at hold-failing pins
  (``flow/eco_buffer.tcl``).

From the logs::

    tree stage            slow: setup WNS -540.7 ps, TNS -665045.2 ps, hold WNS -68.5 ps
    global-route stage    After the hold fix at slow: setup WNS -227.5 ps, hold WNS -23.4 ps
                          Total wire overflow: 100, Bottleneck: (2, 349, 96)
    detailed route        Number of violations = 8 (M6 shorts at the slices' edges)
    final report          slow: setup WNS -1198.7 ps, TNS -1049400.9 ps, hold WNS -34.4 ps
                          fast: setup WNS -959.2 ps, hold WNS -37.2 ps

Setup was far worse than on the fourth routed top (-750.6 ps and TNS -89,653.6 ps before its
ECO). The two synthesized netlists were timed alone in OpenSTA at SS, with ideal clocks and no
wires (``1_2_yosys.sdc``):

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells, buffers and ties aside
     - setup TNS
     - endpoints that miss
   * - speed (default)
     - 49,380
     - -296,646 ps
     - 732
   * - area
     - 46,226
     - -863,695 ps
     - 2,323

Both netlists share their worst path, the slices' ``scan_en`` with its fanout not yet buffered.
The area script's netlist is slower throughout, so the top is mapped with the speed script
again. The size item stays open.

The worst routed path shows the other cause, wires round the slices::

    wire44768/Y (BUFx10_ASAP7_75t_SL)    83.4 fF            39.4  1155.5
    wire44766/Y (BUFx6f_ASAP7_75t_SL)            slew 98.7  811.9  1967.4
    ...
    place35546/Y (BUFx10_ASAP7_75t_L)    87.0 fF            45.0  1288.9
    _67844_/Y (NAND2xp5_ASAP7_75t_SL)           slew 434.0  749.5  2038.4

The eight M6 shorts lie in the 0.76 um margin that the slice's final LEF leaves between its M6
obstruction and its outline, where the router ran wires into the slices' supply pins. The
fourth routed top, which read the placed abstract, had none. The two LEFs were not compared
here, since the placed abstract's file is overwritten by the views. They are on nets that the ECO
does not touch unless they miss timing, and sign-off's routing and DRC items will show whether
they stay.

The ECO stage was stopped on this database. Its first step planned 2,706 repeaters on 1,441 of
8,253 candidate nets and 1,194 delay cells in front of 1,193 pins, legalized them (largest move
6.4 um), and then spent over 50 minutes on one thread in the incremental global route
(FastRoute's ``mazeRouteMSMD`` under ``GlobalRouter::endIncremental``, read with gdb). The step
now holds that route to five congestion rounds.

A trial of the same step on the fourth routed top, with repeaters only (1,709 on 1,080 nets),
reached detailed routing: 23,348 violations after the first pass and 473 after the second, then
``DRT-1231 Pin u_ingress.g_entry\[6\].payload_inverted\[477\]$_DFF_P_/SE does not have access
point`` on an untouched net. The step now takes that net's wire off and runs the router again.
A first trial there stopped earlier, killed for memory (33.7 GB) while the slice's ECO ran
beside it.

Two tries at repair on the global routes' parasitics in the global-route stage were made on the
fourth routed top's tree before this run, and not kept. The resizer could not build the route
tree of 127 nets from CUGR's routes (``RSZ-0074``, for example ``found route to 1 pins,
expected 2`` on the two-pin net ``_10651_``), and taking each such net out and starting again
had not finished after 12 minutes.
