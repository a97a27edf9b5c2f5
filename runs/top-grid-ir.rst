Top, IR drop: staggered bumps and a denser upper mesh
=====================================================

Sign-off's static IR check failed on the fourth routed top with VSS at 3.36% (limit 2.0%) and
VDD at 1.73%, both worst at the north end of the west column. These trials kept that routed
layout and changed only what feeds the grid or the grid itself, then ran
``signoff run ... --only ir`` (and ``--only grid`` on the last) with a copy of
``signoff/rae.toml`` that points at the trial database.

Two causes stood out in the per-node voltages:

- Every VSS bump column started at y = 40 um, so no VSS bump lay within 38 um of the north or
  south edge, where the park banks draw their current. VDD, with columns starting at 20 um,
  dropped half as much there. With alternate columns of each rail starting 20 um apart
  (``scripts/bumps.py``), both rails have bumps along both edges, and VSS fell to 2.23%, while
  VDD rose to 1.97%, its worst node moving to the same place.
- That place is the top row of the 10 um gaps between park macros. The rails in a gap reach
  the grid only over the one M5 pair of the top grid that falls there, and a BUFx12 that
  clocks two macros (``clkbuf_macro_1``, 27 uW) sat 4.4 um along its rail from that pair. Its
  row dropped twice as much as the rows beside it. The macros themselves, 20 um from the
  nearest VSS bump, dropped 13.2 mV through the M8 and M9 mesh.

For each variant, the grid was taken off a copy of the routed database (``pdngen -ripup``),
the variant's script was sourced and pdngen was run. Signal wires were not routed again.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - grid of the fourth routed top, staggered bumps
     - 1.966%, 13.8 mV at ``clkbuf_macro_1``
     - 2.229%, 15.6 mV at ``region_west_2`` (17.93, 278.10)
   * - and one M6 pair at the core's north edge
     - 1.805%
     - 1.978%
   * - and M8 and M9 at a 5 um pitch
     - 1.451%
     - 1.593%
   * - and an M5 pair 3 um inside each gap's east side
     - 1.235%
     - 1.336%
   * - as above, without the edge M6 pair
     - 1.403%
     - 1.550%
   * - M8 and M9 at 5 um, edge M6 pair, M5 pair down the middle of each gap
     - 1.031%
     - 1.143%
   * - M8 and M9 at 5 um, M5 pair down the middle of each gap (kept)
     - 1.104%, 7.73 mV at ``clkbuf_macro_1``
     - 1.271%, 8.89 mV at ``clkbuf_macro_3``

The kept grid (``flow/rae/pdn.tcl``) leaves M6 and M7 as they were, since both carry the top's
long nets, and takes the edge M6 pair out again, as it was worth only 0.9 mV. An M5 pair placed
off the middle of a gap replaced the pair that pdngen had put near the middle of the second
gap and brought the 4 um rail run back there. The grid check passed (7 of 7) and both nets
were connected. The M8 and M9 straps of the two rails now stand 0.6 um apart between pairs and
0.4 um within a pair, as before. Each IR run took about 6 to 7 minutes.

Not checked on these trials: DRC, LVS and routing on the new grid, and timing. They come with
the next routed top, which is built on this grid from its floorplan.
