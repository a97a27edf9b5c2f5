Slice, second route and ECO stage
=================================

The slice rebuilt from a clean build folder on its unchanged RTL (last change d97ae43), with a
buffer now in front of each ``scan_out`` port, routed to GDS, then passed through the new ECO
stage (``flow/eco.tcl``, commit 17ba27a) and ``signoff run signoff/rae_slice.toml --record``
in full. This is the database whose views the top's clock tree uses.

.. image:: slice-second-route.png
   :width: 600

The global-route congestion map of the same run:

.. image:: slice-second-route-congestion.png
   :width: 400

From the runs::

    scan stitch: 6584 flops in 8 chains, longest 823, 8 scan_out buffers
    detailed route, 10 threads: 14659, 2097, 1556, 41, 4, 4, 0 violations, 2:06:37
    final report:  slow: setup WNS -3.1 ps, TNS -3.8 ps, hold WNS 4.9 ps
                   fast: setup WNS 146.3 ps, TNS 0.0 ps, hold WNS -1.3 ps
    ECO: 14 register clock pins over 54 ps of slew before, 14 after
    ECO round 0: 16 cells to a faster Vt, setup WNS 1.9 ps, hold WNS -1.3 ps

    SIGNOFF FAIL rae_slice (not signed off): 24 passed; failed: record; open: slack, clocks, electrical
    fail setup/func/SS: -0.002055 ns, out_ready to u_out.u_rows.head_data[43]$_DFF_P_/D; 1 of 13458 endpoints miss
    fail hold/func/FF: -0.001256 ns, u_pipe.g_lane[1].u_lane.c4_result[8]$_DFF_P_/QN to u_buffer.g_half[1].u_sram.u_macro/wdata_in[8]
    fail slew/func/TT: 64.009 ps (at most 60), u_input.s0_line[39]$_DFF_P_/CLK; 9 of 6584 pins over
    fail slew/func/SS: 21 pins over; worst _65752_/C 0.3286 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - first route (sign-off)
     - second route, after the ECO stage (sign-off)
   * - setup WNS at SS
     - -3.2 ps, 2 endpoints
     - -2.1 ps, 1 endpoint
   * - hold WNS at FF
     - +1.2 ps
     - -1.3 ps, 1 endpoint
   * - clock pin slew at TT
     - 65.7 ps, 9 pins over 60
     - 64.0 ps, 9 pins over 60
   * - data pin slew at SS
     - within 0.32 ns
     - 0.329 ns, 21 pins over
   * - ``scan_out`` ports without a buffer
     - 6
     - 0
   * - router violations, sign-off DRC
     - 0, pass
     - 0, pass
   * - placed cells, utilization
     - 44,854, 60%
     - 44,454, 59.6%
   * - SLVT share (``scripts/cell_usage.py``)
     - 15.6%
     - 15.7%, no banned cell
   * - static IR drop
     - 0.76% VDD, 0.80% VSS
     - 0.76%
   * - power at TT, ``workload`` activity
     - 23.1 mW
     - 23.1 mW
   * - detailed route
     - 143.5 min, 8 threads
     - 126.6 min, 10 threads

The floorplan and scan check on the final database and the scan shift through all eight chains
of the final netlist (``make scan-shift-slice-final``, 951 cycles at 100 MHz) passed. The bench,
coverage, mutants, equivalence, gate-level simulation, crossings, LVS and DRC passed inside the
sign-off run. Its one failed check, ``record``, failed only because the pending list still held
a row for the record, which this run wrote; that row is now gone.

Diagnosis. The three open items are small, and all lie where a Vt swap cannot reach.

- The setup and hold misses sit on paths that the ECO stage did not see as failing: its setup
  margin of 1 ps was below the 4 ps by which the flow's extraction reads the out_ready path
  better than sign-off's, and the stage has no hold step.
- The nine clock pins hang on the one leaf of the S1 data gate that runs across the
  line-buffer macros. Its BUFx12 moved to SLVT and the slew barely changed, because the wire
  sets it.
- The data slew misses are all loads of one repair buffer with 101 loads (``place4245``). Its
  SLVT twin is still over the limit.

Next. A second version of the ECO stage, tried on this database, reads hold paths and moves
the cells in front of each short endpoint to a slower Vt (hold +2.6 ps in the flow's report),
takes a setup margin of 5 ps (setup +5.4 ps) and swaps the drivers of nets over 310 ps of slew.
It is in the flow from commit e1c6dfe but has not been through the final report and sign-off;
since it changes the slice's views, the top's clock tree follows it. The clock leaf and the
101-load net need a routing ECO that splits them.
