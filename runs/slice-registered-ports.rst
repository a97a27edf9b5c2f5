Slice, registered ports
=======================

Same flow and floorplan as :doc:`slice-first-placement`, with the slice RTL changed so that every
input meets a flop after little logic and ``in_ready`` leaves a flop.

.. image:: slice-registered-ports.png
   :width: 600

Timing at placement::

    slow setup WNS 34.4 ps, TNS 0.0 ps, hold WNS 11.5 ps
    fast setup WNS 260.2 ps, TNS 0.0 ps, hold WNS -1.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - registered ports
   * - setup WNS at SS
     - -361.6 ps
     - +34.4 ps
   * - setup TNS at SS
     - -9,257.2 ps
     - 0.0 ps
   * - worst input path
     - ``in_kind`` to ``in_ready``, -361.6 ps
     - ``in_valid`` to ``done_held``, +34.4 ps
   * - register to register
     - +58 ps (lanes)
     - +64 ps (lanes), S1 lookup +89 ps
   * - synthesized cells, with the same top and lane files
     - 40,707
     - 40,031
   * - placed cells, taps apart
     - 
     - 39,676

The fast-corner hold figure (-1.1 ps) is before the clock tree and hold repair, and means
nothing yet. The layout picture shows the standard cells over the whole core, the two macros at
the north edge and the supply straps.

Not run on this database: the clock tree, routing, the floorplan check script and sign-off.
The bench passed all nine runs on this RTL (figures 1.000 updates per cycle spread, 4.000
cycles per same-line update, 16 cycles resident latency).
