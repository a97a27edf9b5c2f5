Top, second placement
=====================

The top re-run after the slice's registered ports and the first round of top changes (the
slices' ``in_ready`` taken registered by the feeders, the barrier record ordered ahead of later
records, and about 11,000 fewer cells in the top's own logic). The RTL was the working state
of about 02:40 of this session, which lies between the commits that brought those changes in.
The slice abstract is the placed slice with ideal clocks, so the figures at its pins are
estimates.

.. image:: top-second-placement.png
   :width: 600

From the flow's report::

    slow setup WNS -77.9 ps, TNS -3151.7 ps, hold WNS 12.2 ps
    fast setup WNS 205.6 ps, TNS 0.0 ps, hold WNS 0.1 ps

    u_slice1/in_data[88] (rae_slice)     1032.13 1110.03  -77.90 (VIOLATED)
    u_slice1/in_data[60] (rae_slice)     1032.26 1106.36  -74.10 (VIOLATED)
    u_slice1/in_data[83] (rae_slice)     1027.42 1094.53  -67.11 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - second placement
   * - setup WNS at SS
     - -273.8 ps
     - -77.9 ps
   * - setup TNS at SS
     - -137,897.4 ps
     - -3,151.7 ps
   * - top's own cells, synthesized
     - 56,641
     - 45,171 (15,916 flops)
   * - placed instances, taps apart
     - 51,678
     - 51,640
   * - core
     - 383.5 x 273.8 um at 52.0%
     - 382.4 x 273.2 um at 52.0%

Diagnosis. The remaining failures end at ``u_slice1/in_data`` (68 endpoints) and start at the
host port's ``r_full`` in the east band, which steers the feeder's fill-priority select. The
feeder's ``in_*`` outputs are not registered, while the slice's budget gives the top 600 ps and
assumes that ``in_*`` leaves a flop in the band. Next worst: a feeder's ``locked_source`` in the
south band reaches the completion merge and dispatch across the die (-43 ps), and the host
port's ``fill_delivered_slice`` reaches slices 1 and 3 (-39 ps).

Next. Register the feeder outputs at the slice pins (the latency has four cycles to spare) and
register the completion merge's inputs from the south band. Not run on this database: the clock
tree, routing and sign-off.
