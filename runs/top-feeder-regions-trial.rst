Top, feeder regions (trial)
===========================

A trial on the twelfth placement's floorplan and RTL (commit e1637b5), run in a scratch build:
the payload registers of the four feeders, which the placer had kept in the middle of the west
column (runs/top-twelfth-placement), are held by placement regions to the ends of the column,
feeders 0 and 1 below the north-west park bank (x 2.2 to 48.4 um, y 194.2 to 244.2 um) and
feeders 2 and 3 above the south-west bank (y 37.8 to 87.8 um). The aim was to let the fill rows
from the east column reach the feeders along the bands instead of through the horizontal
channel. The hook is ``flow/rae/feeder_regions.tcl``, sourced by ``flow/rae/macros.tcl`` only
with ``FEEDER_REGION_DEPTH`` (50 um here) in the environment; the flow does not use it.

.. image:: top-feeder-regions-trial.png
   :width: 600

From the logs::

    floorplan                  Feeder region north: 1024 payload registers in 2.2 194.2 48.4 244.2
                               Feeder region south: 1024 payload registers in 2.2 37.8 48.4 87.8
    global placement           56.8 min, 4 threads, one bin grid for each region
    detailed placement         [WARNING DPL-0008] Region placement check failed (32).
                               [ERROR DPL-0033] detailed placement checks failed.

The legalized database was written as ``3_5_place_dp-failed.odb``: no overlap, 32 of the
2,048 payload registers just outside their region. The trial went on from it.

Placement (``flow/timing_report.tcl``, routed slice views, ideal clock)::

    slow setup WNS -206.8 ps, TNS -14937.9 ps
    u_host_port.g_write_fifo[4].u_gate.u_icg/ENA   -206.77, from u_host_port.assembling, wire buffers

Tree and global-route stage (the flow's own scripts of commit e1637b5, 12 threads)::

    slow: setup WNS -284.8 ps before repair, hold WNS -69.6 ps
    After the hold fix at slow: setup WNS -67.8 ps, hold WNS 3.4 ps
    After the hold fix at fast: setup WNS 149.0 ps, hold WNS -10.8 ps
    Total wire overflow: 553
    269 run more than 100 um and twice past their pins' half perimeter

Long routes traced back to their register, against the twelfth placement: the fill row
register 90 (23), dispatch's ``leave`` 81 (80), ``scan_en`` 70 (53), the hop registers 33 (111),
the feeders 18 (29).

Diagnosis. The regions held the payload registers where they were put (mean y 203 um north and
79 um south), and the hop streams found their way (111 long routes to 33), but the fill row
register stayed in the middle of the east column (y 158 to 190 um), so its 128 rows now branch
to both ends of the west column, through the channel and then along the column or round the
bands: 90 of them run long, and the overflow rose from 409 to 553. Holding the consumers of the
fill rows is not enough while their one source sits between the bands; a fill row register for
each band, beside the band's east end, would be the next step. The trial is not taken into the
flow.
