Top, eleventh placement
=======================

The top with the park banks moved out of the bands into the core's north-west and south-west
corners (``flow/rae/macros.tcl``): each bank's four macros stand on end against the core's north
or south edge from its west edge eastwards, in the order MY, gap, R0, MY, gap, R0 with gaps of
10 um, so that two macros face their pins into each gap. The west edge and the north and south
edges are kept free of pins along the banks and 4 um beyond (``flow/rae/pins.tcl``). Channels
11.9 um, RTL of commit 039c33f, flow otherwise as on the tenth placement.

The slice timing view is this build's early abstract, written from the placed slice
(``make slice-abstract``), since the routed slice of runs/slice-eco-second-version was being
rebuilt when this placement ran. Ports of the slice therefore carry placed, not routed, timing
here; the top's own paths do not depend on it.

.. image:: top-eleventh-placement.png
   :width: 600

From the logs::

    floorplan                  Outline: 56093.4 um2 of cells, macros and slices,
                               core 388.692 x 277.560 um at 52.0%
    pins                       Pin edges kept clear beside the park banks: -exclude left:240.080-281.680
                               -exclude top:0.000-59.610 -exclude left:0.000-39.760 -exclude bottom:0.000-59.610
    global placement           Scan stitch: 17690 flops in 48 chains, longest 918
                               Clock gates split: 196, into 945 more copies of at most 24 registers
                               60.1 min, 4 threads (116% of one core used)
    resize                     339 buffers on 162 nets
    detailed placement         59,636 cells and 13,206 fixed (taps, slices, macros)

From the flow's report (``timing_3_place.rpt``, ``make top-timing``), ideal clock::

    slow setup WNS -36.0 ps, TNS -319.9 ps, hold WNS 12.2 ps
    fast setup WNS 119.0 ps, TNS 0.0 ps, hold WNS 0.1 ps

    u_dispatch.record_type[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1039.42 1068.70  -29.28 (VIOLATED)
    u_slice1/in_data[31] (rae_slice)     1032.94 1062.10  -29.16 (VIOLATED)
    u_dispatch.record_type[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1038.62 1067.70  -29.09 (VIOLATED)
    g_park[1].u_park_bank.g_slot[40].u_next_gate.u_icg_split1/ENA (ICGx5_ASAP7_75t_L) 1015.66 1041.90  -26.24 (VIOLATED)
    u_slice3/in_data[42] (rae_slice)     1032.66 1056.03  -23.37 (VIOLATED)

The worst path listed in the clock group starts at ``u_dispatch.launch_held_n[0]``, which is
the pick's own copy of the launch register, and ends at dispatch's record type; the slice
inputs are fed from the host port's fill data register (``u_host_port.fill_data[31]``).

``scripts/check_floorplan.tcl`` on ``3_place`` (``make top-check``)::

    PASS utilization:start            52.0% (56123 um2 in a core of 107885 um2), plan 52% within 1 point
    PASS macros:slices                orientations R0 MY MX R180, channels 11.868 and 11.900 um, centre off by 0.018 0.000 um
    PASS macros:park_banks            4 in the north-west corner, 4 in the south-west corner, 0 east of the grid's west edge or turned
    PASS scan:chains                  48 chains stitched of 48, longest 918, at most 1000
    CHECK FLOORPLAN PASS

Diagnosis. The setup WNS at placement is -36.0 ps, within the goal of about -56 ps (5% of the
period) for the first time at the top, against -116.8 ps on the tenth placement with the banks
in the bands. The placer no longer stretches dispatch between the west column and the banks
in the middle of the bands: with the banks beside the column, the park unit's flops, the
feeders' selects and dispatch lie together, and the worst path now stays inside dispatch. Part
of the difference may come from the slice's view (placed here, routed on the tenth), which
bears only on the paths that end at slice ports, such as ``in_data``; the figure with the routed
slice's views follows once they are built.
