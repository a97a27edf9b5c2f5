Top, first clock trees and a global-route trial
===============================================

Two tries of the top's clock tree stage on the fifth placement (RTL b21a821), on the views of
the slice in runs/slice-second-route, and a global-route trial on the fourth placement. None
reached detailed routing: the second tree was still in hold repair when the session's runs
were stopped.

Global route
------------

CUGR on the fourth placement, with the layer adjustments of ``flow/rae/grt_layers.tcl``
(M2 0.30, M3 0.25, M4 to M7 0.10)::

    Total wire overflow:   17561
    M2 used 26485 over 0    M3 over 32    M4 over 15717    M5 over 38    M6 over 5886    M7 over 0

M2 carried 1.5% of its capacity: CUGR keeps the lowest signal layer for pin access, so every
horizontal run went to M4 and M6. The overflow lay above and below the park macros in both
bands, which block M1 to M4, and at the west mouth of the horizontal channel between the
slices. Red marks overflow on M2 to M7, in 2 um bins; the slices are green and the park
macros blue:

.. image:: top-fourth-placement-overflow.png
   :width: 500

With M1 named as the lowest signal layer and given no capacity, the same placement routed
with 53 of overflow (41 after pin access), M2 then carrying 305,031 units of wire. The flow
now does this before global routing and restores M2 afterwards for the detailed router
(``flow/rae/grt_post.tcl``, commit bf6ca61). The trial ended before detailed routing began,
so the guides on M1 have not been through the detailed router.

Clock tree
----------

Both tries split the top's clock gates first (``flow/rae/gate_split.tcl``: 29 gates into 219
more copies of at most 64 registers), built the register tree, the trunk to the four slices
and the balance::

    Slice insertion at slow: 194.8 to 271.9 ps
    Balance buffers toward 661.9 ps: 848 ahead of gates, 497 ahead of leaves; registers now
      647.4 to 745.2, nine in ten from 651.6 to 675.2 (mean 663.3)
    slow: registers at 661.7 ps, slice registers at 668.8 (+7.2)
    fast: registers at 411.8 ps, slice registers at 410.0 (-1.8)

.. list-table::
   :header-rows: 1

   * - figure, at SS after the tree
     - first try
     - second try
   * - setup WNS before repair
     - -686.2 ps, at a split gate's SE pin
     - -666.3 ps, at a feeder gate's copy
   * - failing setup endpoints
     - 20,262
     - 3,714
   * - setup WNS after repair
     - -273.4 ps when stopped after 45 min
     - -272.2 ps (repair of 185 endpoints ended)
   * - hold WNS at FF before repair
     - 
     - -124.1 ps, 15,545 endpoints
   * - hold repair
     - 
     - -60.1 ps after 3,139 buffers, still running when stopped

Diagnosis.

- In the first try the scan enable's own paths led: the flow leaves ``scan_en`` free so that
  repair sees the shift paths, and its fan-out to 774 gate copies missed by up to 686 ps,
  while both sign-off modes hold ``scan_en`` by case analysis and time none of those paths.
  The second try leaves them out of repair (commit b41d473), and the failing endpoints fell
  from 20,262 to 3,714.
- What fails now starts at the feeders' clock gates. Their enable is dispatch's launch, which
  arrives late in the cycle already at placement (runs/top-fifth-placement), and a gate is
  clocked ahead of its registers by the depth of the tree below it, while the balance lifts
  every register to the slowest branch (662 ps at SS). Timing repair can neither move the gate
  clocks nor shorten the pick, so it gave up at -272 ps.
- The spread of register arrivals (647 to 745 ps) leaves 15,545 hold misses at FF, which hold
  repair works through at about a buffer an endpoint.

Next. Keep the tree below each clock gate shallow, so that a gate is clocked close to its
registers, and pad the free branches up to the gated ones rather than lifting every register
to the deepest gated branch. Cut dispatch's launch path in the RTL (runs/top-fifth-placement).
Then route.
