Top, twelfth placement, its clock tree and global route
=======================================================

The floorplan of the eleventh placement (park banks in the core's west corners) with the RTL
of commit e1637b5 (the completion unit's host record), taken through the tree and the
global-route stage on the routed slice's views, which this build rebuilt (slice routed,
final, ECO stage and views; 10 threads for detailed routing). The rebuilt slice's ECO stage
read setup +5.4 ps and hold +2.6 ps, as in runs/slice-eco-second-version.

.. image:: top-twelfth-placement.png
   :width: 600

From the logs::

    floorplan                  Outline: 56151.4 um2 of cells, macros and slices,
                               core 388.908 x 277.830 um at 52.0%
    global placement           Scan stitch: 17690 flops in 48 chains, longest 918
                               Clock gates split: 180, into 879 more copies of at most 24 registers
                               64.0 min, 4 threads
    resize                     282 buffers on 132 nets
    detailed placement         59,405 cells and 13,174 fixed

Placement, from ``timing_3_place.rpt`` (``make top-timing``, ideal clock, routed slice views)::

    slow setup WNS -101.9 ps, TNS -5677.2 ps, hold WNS 12.2 ps
    fast setup WNS 181.0 ps, TNS 0.0 ps, hold WNS -10.4 ps

    u_host_port.ar_line_inverted[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1046.47 1148.40 -101.93 (VIOLATED)
      starts at u_slice3/fill_req_valid, 282.6 ps after the slice's clk pin

With the clock ideal at the top, a routed slice's outputs carry the slice's own insertion delay
(about 195 to 272 ps at SS), which the top's tree later matches at the top's registers. The
eleventh placement's -36.0 ps was read on the placed slice's abstract, which has none, so the
two figures are not alike on paths that leave a slice.

Clock tree (``make top-cts``), before repair, placement parasitics::

    Slice insertion at slow: 194.8 to 271.9 ps
    slow: registers at 524.0 ps, slice registers at 513.2 (-10.8)
    fast: registers at 321.5 ps, slice registers at 318.6 (-2.9)
    slow: setup WNS -239.8 ps, TNS -45257.4 ps, hold WNS -72.5 ps
    fast: setup WNS 52.9 ps, hold WNS -50.1 ps
    12.3 min

Global-route stage (``TOP_GRT_CORES=12 make top-grt``), 29.8 min::

    repair_timing (Vt, size)  final WNS -166.3 ps, 2 endpoints (u_slice1/scan_in[0])
    repair_timing             final WNS +0.077 ps
    hold fix                  Hold pass 0: 9069 endpoints under 8.0 ps, 4910 given delay cells
                              Hold pass 1: 4206 endpoints under 8.0 ps, 79 given delay cells
                              After the hold fix at slow: setup WNS -140.4 ps, hold WNS 8.1 ps
                              After the hold fix at fast: setup WNS 161.2 ps, hold WNS -1.9 ps
    global route (CUGR)       Total wire overflow: 409, Bottleneck: (4, 91, 396)
    long routes               248 run more than 100 um and twice past their pins' half perimeter
                              net24731   681.1 um routed, 218.5 um half perimeter, 3 pins
                              fill_ack_error 507.9 um routed, 187.9 um half perimeter, 5 pins

Diagnosis, from the database of the global-route stage (``5_1_grt.odb``), each long route
traced back through buffers to the register that drives it: 111 come from the slices'
``out_*`` hop registers (``g_hop``), 80 from dispatch's ``leave`` register, 53 from
``scan_en``, 29 from the feeders and 23 from the host port's fill row register
(``u_host_port.fill_data``). The placer keeps all four feeders' payload registers (512 flops
each) in the middle of the west column, beside the ingress buffer (x 16 to 47 um, y 85 to 184
um), with the row mux behind them, while the fill row register stands in the middle of the
east column (x 362 to 376 um). The fill rows therefore cross the die to the west column, and
the shortest way is the 11.9 um horizontal channel, which also carries the hop streams between
the bands and both columns; what does not fit there is sent round through the bands. The
same placement read with the placed slice's abstract (a scratch run of the tree and the
global-route stage on the eleventh placement) had an overflow of 12 and 224 long routes, with
the same fill rows among them.

The router's bottleneck, ``(4, 91, 396)``, is a layer and a cell of its grid; the log does not
give the grid's size. With the default of 15 tracks (0.54 to 0.59 um) it lies at about x 49 to
53 um and y 214 to 232 um, where the west column meets the north band between the north-west
bank and slice 0. That reading is an inference, not a report.

This database was not routed further. The banks in the corners took the bands' own
congestion away (overflow 217 and 474 long routes on the seventh placement), and the channel
is now where the top's east-west traffic meets. A trial in progress holds the north feeders'
payload registers to the north end of the west column and the south feeders' to its south
end, so that the fill rows meet them at the bands' level.

Hold fix and setup
------------------

The stage's worst setup path after the hold fix (``timing_5_1_grt.rpt``, written by
``flow/timing_report.tcl`` on ``5_1_grt.odb`` with the stage's own SDC, placement parasitics)::

    g_park[0].u_park_bank.g_macro[1].u_sram.u_macro/wdata_in[2] (fakeregfile_128x64) 1621.91 1762.35 -140.44 (VIOLATED)
      g_hop[1].u_hop.out_data[197] ... place24035/Y (62 loads) ...
      hold_delay_53/Y (HB4xp67_ASAP7_75t_R)   138.7
      hold_delay_54/Y (HB4xp67_ASAP7_75t_R)   112.9
      hold_delay_55/Y (HB4xp67_ASAP7_75t_R)   161.4

The hold fix sizes its chains from a table that gives HB4xp67 75 ps at SS; placed and loaded,
three of them took 413 ps in front of a park macro's write data, and the endpoint's setup fell
from the repaired +0.077 ps to -140.4 ps. ``flow/rae/hold_fix.tcl`` now ends with a setup
guard: each round takes the cell nearest the pin out of every chain whose endpoint misses setup
at SS, and times the design again. Run alone on this database (a scratch session of the
guard's part of the script)::

    before slow: setup WNS -140.4 hold WNS 8.1
    before fast: setup WNS 161.2 hold WNS -1.9
    Setup guard round 0: 365 delay cells taken out of chains whose endpoint misses setup at SS
    Setup guard round 1: 63 delay cells taken out of chains whose endpoint misses setup at SS
    Setup guard round 2: 0 delay cells taken out of chains whose endpoint misses setup at SS
    After the hold fix at slow: setup WNS -1.4 ps, hold WNS 3.0 ps, TNS 0.0 ps
    After the hold fix at fast: setup WNS 168.4 ps, hold WNS -60.4 ps, TNS -3296.9 ps

Setup comes back, and the hold that those chains bought is given back (-60.4 ps at FF): these
endpoints, mostly the park macros' write data, need their delay on the short branch of the
path, ahead of the write-data select, not at the macro's pin where the long branch passes too.
The script now has a step for that between two rounds of the guard: for each endpoint still
under the hold margin at FF, it walks the endpoint's shortest path back and puts the chain in
front of the first cell input whose own setup slack at SS has room for twice the table's delay.
Run on the same database after the guard, again as a scratch session of the script's tail::

    Short branches round 0: 91 endpoints given delay cells further back, 2332 with no room on their path
    Short branches round 1: 6 endpoints given delay cells further back, 2326 with no room on their path
    Setup guard round 0: 0 delay cells taken out of chains whose endpoint misses setup at SS
    After the hold fix at slow: setup WNS -1.4 ps, hold WNS 8.1 ps, TNS 0.0 ps
    After the hold fix at fast: setup WNS 168.4 ps, hold WNS -19.3 ps, TNS -314.6 ps

Hold at FF goes from -60.4 to -19.3 ps with setup unchanged. The endpoints counted as having
no room are those under 6 ps of hold slack at FF; how many of them are below zero was not
counted.

The whole global-route stage was then run again with the new script on the same tree (ORFS's
``do-5_1_grt`` at 10 threads, outside the stage stamps, since the floorplan's inputs had
changed meanwhile). Its hold fix printed the same lines as above, ending at setup -1.4 ps at SS
and hold -19.3 ps at FF, and the global route gave::

    Total wire overflow:   412
    Bottleneck:            (4, 91, 396)
    Global routes of 58758 signal nets read; 250 run more than 100 um and twice past their pins' half perimeter
