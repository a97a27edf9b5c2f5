Top, seventh placement and third clock tree
===========================================

The top after dispatch's change of commit 7b4d736, on a floorplan whose park macros stand
against the core's outer edge, built on the slice views of runs/slice-eco-second-version. Three
flow changes came with it:

- Park macros: north bank at y 244.08 to 277.68 um, south bank at y 2.16 to 35.76 um, against
  the core's edge, at the same x as before (138.1 to 181.5 um). The corridor between a bank and
  the slices is 18.5 um (north) and 20.5 um (south), against 10 um with the banks centred in
  the bands (runs/top-first-route).
- Clock gates are split after global placement (``flow/rae/global_place_post.tcl``), so that
  the resizer of the next step buffers every copy's enable, and placement timing sees them.
- No FSM recoding in synthesis (``SYNTH_ARGS = -noabc -nofsm``): it had re-encoded the feeders'
  source and row registers, which then had no partner in sign-off's comparison with the RTL.

.. image:: top-seventh-placement.png
   :width: 600

From the logs::

    synthesis                  51,878 cells, 35,359.1 um2 (the top's own cells)
    floorplan                  Outline: 56085.1 um2 of cells, macros and slices,
                               core 388.692 x 277.560 um at 52.0%
    global placement           Scan stitch: 17690 flops in 48 chains, longest 918
                               Clock gates split: 183, into 965 more copies of at most 24 registers
                               53.3 min, 4 threads
    resize                     356 buffers on 173 nets
    detailed placement         59,355 cells and 12,935 fixed (taps, slices, macros)

From the flow's report (``timing_3_place.rpt``, ``make top-timing``), ideal clock::

    slow setup WNS -100.0 ps, TNS -2813.9 ps, hold WNS 8.1 ps
    fast setup WNS 117.2 ps, TNS 0.0 ps, hold WNS -8.3 ps

    u_host_port.u_r_gate.u_icg_split28/ENA (ICGx5_ASAP7_75t_L) 1017.88 1117.89 -100.01 (VIOLATED)
    rx_credit (output)                    356.00  376.42  -20.42 (VIOLATED)
    u_slice3/in_data[23] (rae_slice)      960.44 1029.71  -69.27 (VIOLATED)
    u_host_port.g_write_fifo[15].u_gate.u_icg_split2/ENA (ICGx5_ASAP7_75t_L) 1013.65 1062.79 -49.13 (VIOLATED)

``scripts/check_floorplan.tcl`` passes on ``3_place`` (utilization 52.0%, channels 9.996 and
10.000 um, 4 park macros in each band, 48 chains of at most 918), and ``scripts/cell_usage.py``
passes on the synthesized netlist (SLVT 11.8%) and the placed one (6.3%), with no banned cell.

Diagnosis. Dispatch's registers are gone from the list: none is among the clock group's 20
worst endpoints, the last of which misses by 6.9 ps (the sixth placement's list was led by
dispatch at -102.2 ps). What leads now is the host port's read gate, whose enable
``axi_rvalid && axi_rready`` comes from an input port with its budget of 500 ps and, once the
gate is split, runs along the east band to 28 copies in front of the 384 beat registers
(400 ps of buffered wire). The placed setup is 44 ps short of the goal of about -56 ps. The
change that follows (the gate loads whenever a beat may be taken, from flops alone) is
described under RTL freeze in runs/runs.rst; it was not in this placement.

Clock tree
----------

The tree stage (``make top-cts``) on this placement, after the slices' chains were turned to
lead their top chains (``flow/rae/scan_block_first.tcl``)::

    Scan segments: 32 slice chains now lead their chains, 0 new scan_out buffers
    Clock gates split: 1, into 1 more copies of at most 24 registers
    Leaf buffers for free registers: 291
    Registers at SS from 489.5 to 568.4 ps, nine in ten from 507.2 to 544.9 (mean 526.7)
    slow: registers at 526.6 ps, slice registers at 535.7 (+9.1)
    fast: registers at 324.0 ps, slice registers at 332.1 (+8.1)
    slow: setup WNS -313.1 ps, TNS -17452.4 ps, hold WNS -72.4 ps, TNS -51006.6 ps
    fast: setup WNS -148.1 ps, TNS -755.5 ps, hold WNS -56.2 ps, TNS -52539.7 ps

These come before any repair, at placement parasitics: setup -313.1 ps against -502.5 ps on the
sixth placement's tree, with the TNS down from -66,793.7 to -17,452.4 ps.

Global route
------------

The global-route stage (``make top-grt``) with setup repair in its own session
(``flow/rae/grt_layers.tcl``) and the list of long routes (``flow/rae/grt_post.tcl``)::

    repair_design             Inserted 147 buffers in 65 nets                      51 s
    repair_timing (sizing)    then one round with buffers: 29 endpoints left,
                              Unable to repair all setup violations
    hold fix                  Hold pass 0: 8930 endpoints under 8.0 ps, 5380 given delay cells
                              Hold pass 1: 3588 endpoints under 8.0 ps, 52 given delay cells
                              After the hold fix at slow: setup WNS -59.6 ps, hold WNS 12.7 ps
                              After the hold fix at fast: setup WNS 102.1 ps, hold WNS 2.5 ps
    pin access                21.0 min at 4 threads
    global route (CUGR)       Total wire overflow: 217, Bottleneck: (2, 340, 392)
    long routes               474 run more than 100 um and twice past their pins' half perimeter
                              net27359   1181.6 um routed, 266.3 um half perimeter, 5 pins
                              net23006   1005.5 um routed, 115.5 um half perimeter, 2 pins
                              net26345    980.4 um routed, 146.2 um half perimeter, 2 pins

The guides of the twenty longest (read from ``5_1_grt.odb``) run round the die. Most join two
points of the south band at y 53 to 55 um, between x 75 to 113 um and x 194 to 228 um (feed
rows of slice 3 and their repeaters, ``u_slice3/in_data[115]`` among them): the direct route
passes the south bank at x 138 to 182 um, where the corridor above the macros is 20.5 um. Others
join the west column at x 47 to 49 um to the vertical channel at x 194 to 195 um, at y 80 to
85 um, which the 10 um horizontal channel should carry, and the fill acknowledgements
(``fill_ack_entry``) reach all four slices from one driver.

Diagnosis. Standing against the edge, the banks leave one corridor of about 20 um where they
stood in the middle with two of 10 and 10.7 um: the band's height for east-west wiring over the
bank's 43.5 um is no greater than before. Since M7 runs north-south and the slices hold M1 to
M6, the two bands and the horizontal channel are the top's only east-west routes, and they are
short of tracks at the banks and in the channel. This database was not routed further; the next
placement lays the macros flat (8.4 um of the band's height instead of 33.6) and widens the
channels to 11.9 um.
