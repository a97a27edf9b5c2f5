Top, tenth placement
====================

The top of commit 220425f: the park banks on end against the core's edge as on the seventh
placement (runs/top-seventh-placement), with the channels at 11.9 um, the denser M8 and M9
straps, and the RTL of commit 039c33f. Slice views of runs/slice-eco-second-version. It stopped
at placement; the tree and global route were not run in this session.

.. image:: top-tenth-placement.png
   :width: 600

From the logs::

    global placement           Clock gates split: 187, into 833 more copies of at most 24 registers
                               47.4 min, 4 threads
    detailed placement         59,666 cells and 12,934 fixed (taps, slices, macros)

From the flow's report (``timing_3_place.rpt``), ideal clock::

    slow setup WNS -116.8 ps, TNS -1323.0 ps, hold WNS 12.2 ps
    fast setup WNS 139.9 ps, TNS 0.0 ps, hold WNS -9.3 ps

    u_dispatch.launch[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1031.73 1148.57 -116.84 (VIOLATED)
    u_dispatch.launch_held_n[3]$_SDFF_PN1_/D (SDFHx2_ASAP7_75t_R) 1041.32 1153.49 -112.17 (VIOLATED)
    u_slice1/in_data[48] (rae_slice)      960.78 1015.57  -54.79 (VIOLATED)
    u_host_port.g_w_row[0].u_gate.u_icg/ENA (ICGx5_ASAP7_75t_L) 1024.76 1071.47 -46.70 (VIOLATED)

``scripts/check_floorplan.tcl`` passes on ``3_place`` (channels 11.868 and 11.900 um, park
banks on end, 4 in each band).

Diagnosis, from this report only (the paths were not read further): the worst endpoints are
now dispatch's launch register for slice 3 and its copy, the pick's own ends, where the
eighth and ninth placements had the feeder's row select; the placer has moved dispatch's
registers again. Against the seventh placement (-100.0 ps, same banks, 10 um channels) the
host port's read gate is gone from the list.
