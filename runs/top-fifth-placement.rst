Top, fifth placement
====================

The top after dispatch's reservation counts were split around the launch (RTL of commit
b21a821, the slice unchanged), on the same floorplan and slice abstract as the fourth
placement. This is the placement that the clock tree, routing and sign-off of the top start
from.

.. image:: top-fifth-placement.png
   :width: 600

From the flow's report (``timing_3_place.rpt``)::

    slow setup WNS -136.3 ps, TNS -6319.2 ps, hold WNS 11.3 ps
    fast setup WNS 119.5 ps, TNS 0.0 ps, hold WNS -9.8 ps

    u_dispatch.slice_idle[0]$_SDFF_PN1_/D        1051.96 1188.24 -136.28 (VIOLATED)
    u_dispatch.outstanding[4]$_SDFF_PN0_/D       1047.99 1132.91  -84.92 (VIOLATED)
    u_dispatch.table_available[0]$_SDFF_PN1_/D   1037.26 1120.93  -83.68 (VIOLATED)
    u_dispatch.table_credit[3]$_SDFF_PN0_/D      1047.99 1127.31  -79.32 (VIOLATED)
    rx_credit (output)                            356.00  367.57  -11.57 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - fourth placement
     - fifth placement
   * - setup WNS at SS
     - -121.4 ps
     - -136.3 ps
   * - setup TNS at SS
     - -6,134.9 ps
     - -6,319.2 ps
   * - hold WNS at FF (ideal clock)
     - +0.1 ps
     - -9.8 ps
   * - top's own cells, synthesized
     - 50,947 (SLVT 11.0%)
     - 49,733 (SLVT 12.8%)
   * - placed instances
     - 58,455 and 9,131 taps
     - 56,970 and 9,131 taps (SLVT 7.1%)
   * - global placement
     - 50.5 min
     - 35.3 min, final overflow 0.0995
   * - scan chains, longest
     - 48, 917 flops
     - 48, 917 flops

The floorplan and scan check passed again (52.0% at the start), and the cell list has no
banned cell.

Diagnosis. The split did not shorten the worst path, because the placement moved it. The
launch is now reached at about 920 ps, and what follows is mostly wire: the count flops sit
about 100 um from the pick, and two BUFx10 at the end of the path take 129 ps. Dispatch takes
its entries from the ingress in the west column and its reports from the slices, and its
outputs go to the feeders beside the slices, so the placer stretches it between the two. The
placed setup is 80 ps short of the goal of about -56 ps. A fix in the RTL would register the
slices' reports and the feeders' launch at dispatch, a cycle of latency on the launch path; it
was not made, and timing repair after the clock tree takes these paths as they are.

Not run on this database: sign-off. The clock tree and global route follow in the next
record.
