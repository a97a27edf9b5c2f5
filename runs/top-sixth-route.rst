Top, sixth routed top: speed-mapped netlist on the new grid, ECO not routed clean
=================================================================================

The fifth routed top's changes (runs/top-fifth-route) with ABC's speed script again: the slice
LEF from its hand-off views in the floorplan, clock gates split at 16 registers or 30 um, the
grid of runs/top-grid-ir, and hold chains that may overshoot their need by one small delay cell
(``flow/rae/hold_fix.tcl``; with 10 ps allowed, a need under 5 ps got no cell at all). Global
routing ran on 8 threads and detailed routing on 14.

.. image:: top-sixth-route.png
   :width: 600

.. image:: top-sixth-route-congestion.png
   :width: 600

From the logs::

    global-route stage    After the hold fix at slow: setup WNS -56.4 ps, hold WNS 9.9 ps
                          After the hold fix at fast: setup WNS 141.3 ps, hold WNS -26.6 ps
                          Total wire overflow: 420, Bottleneck: (3, 89, 396)
                          305 run more than 100 um and twice past their pins' half perimeter
    detailed route        Number of violations = 0
    final report          slow: setup WNS -659.4 ps, TNS -102703.6 ps, hold WNS -47.5 ps
                          fast: setup WNS -285.9 ps, TNS -742.0 ps, hold WNS -43.3 ps

The worst path at SS is again a wire round the slices::

    place23567/Y (BUFx5_ASAP7_75t_L)     93.6 fF            82.3  1085.0
    place23566/Y (BUFx3_ASAP7_75t_L)           slew 138.8  989.4  2074.4
    g_feeder[1].u_feeder.feed_line_inverted[33]$_DFF_P_/D  slew 258.1   2146.7

The ECO stage's first step (``flow/eco_buffer.tcl``) found 444 nets over 310 ps of slew at SS
and 4,572 more on paths under 0 ps of setup slack, planned 1,955 repeaters on 1,285 of the 5,016
candidates and 269 delay cells in front of 257 hold pins, and routed them. The detailed router
stopped four times on a pin that had lost its access point (``DRT-1231``, for example
``g_park\[0\].u_park_bank.g_list\[63\].head\[0\]$_DFF_P_/SI``), and the step took that net's
wire off each time and ran it again. The last run went from 26,784 faults after its first pass
to 1,225 after its second and then stayed at 2,024, all on the changed nets (shorts on M2 and
via cut spacing on V3 and V5 the most). The step stopped as it should
(``ECO route: the changed nets are not routed clean``), so no database came of it.

Not run on this top: the ECO stage's Vt steps, the final report and GDS of the ECO variant,
``signoff run`` and the project's own checks. The sign-off figures in the README and in
``signoff/pending`` are the fourth routed top's. The final report above is the flow's own, with
the extracted SPEF read for each corner.

The next step is to route the repeaters in smaller batches, or with the congestion rounds of
the incremental global route raised for them alone, and to spread them off the bands' densest
rows. The long routes themselves come from the bands' horizontal capacity, which the slices'
M1 to M6 obstructions leave to the bands and the channels.
