Top, fourth placement
=====================

The top with a registered hop and a skid register on each slice's ``out_*`` stream and a
registered top reset (RTL of commit be25d60, the slice unchanged), placed on the abstract of the
placed slice. Scan chains are stitched after global placement, with a buffer in front of each
``scan_out`` port that would otherwise meet the last flop.

.. image:: top-fourth-placement.png
   :width: 600

From the flow's report (``timing_3_place.rpt``)::

    slow setup WNS -121.4 ps, TNS -6134.9 ps, hold WNS 12.2 ps
    fast setup WNS 130.2 ps, TNS 0.0 ps, hold WNS 0.1 ps

    u_dispatch.slice_idle[0]$_SDFF_PN1_/D            1039.61 1161.04 -121.43 (VIOLATED)
    g_feeder[1].u_feeder.feed_valid$_SDFF_PN0_/D     1047.85 1116.98  -69.13 (VIOLATED)
    g_feeder[0].u_feeder.feed_tag[0]$_DFF_P_/D       1046.27 1115.02  -68.75 (VIOLATED)
    u_completion.top_record[12]$_DFF_P_/D            1046.29 1114.99  -68.70 (VIOLATED)
    u_host_port.write_count[4]$_SDFF_PN0_/D          1047.42 1113.01  -65.59 (VIOLATED)
    u_host_port.axi_rready$_SDFF_PN0_/D (inputs)     1052.25 1072.81  -20.56 (VIOLATED)
    rx_credit (output)                                356.00  357.84   -1.84 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - third placement
     - fourth placement
   * - setup WNS at SS
     - -252.5 ps
     - -121.4 ps
   * - setup TNS at SS
     - -116,141.2 ps
     - -6,134.9 ps
   * - hold WNS at FF
     - +0.1 ps
     - +0.1 ps
   * - top's own cells, synthesized
     - 46,507
     - 50,947 (SLVT 11.0%)
   * - placed instances
     - 54,569 and 9,027 taps
     - 58,455 and 9,131 taps (SLVT 5.8%)
   * - scan flops, chains, longest
     - 48, 884 flops
     - 17,650 flops, 48 chains, 917 flops
   * - global placement
     - 
     - 50.5 min, final overflow 0.099
   * - banned cells
     - 0
     - 0

The floorplan and scan check (``scripts/check_floorplan.tcl``) passed on this database: 52.0%
utilization at the start, channels of 10.044 and 10.000 um, slices R0, MY, MX and R180, four
park banks in each band.

Diagnosis. The ``out_ready`` loop of the third placement is gone. The worst path now starts at
dispatch's ``record_posted`` and runs through the pick (about 550 ps with two long wires of
about 100 ps each), the launch, and the 7-bit outstanding count into its zero flag
(``slice_idle``). The table and park counts follow the same pattern. The next group, about
-69 ps, is the launch and the picked tag on their way to the feeders by the slices, and the
barrier record into the completion unit.

Next. Form each count with and without the launch, so that the launch only selects
(commit 5cb7ed7). The feeder and completion paths are left to timing repair after the clock
tree. Not run on this database: the clock tree, routing and sign-off.
