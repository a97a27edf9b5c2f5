Runs
====

Each row is one run of the flow that decided something. Timing is at placement, before the
clock tree, with ideal clocks, scan flops, clock gates, 5% derates and the 35 ps setup
uncertainty in. Setup is at SS (0.63 V, 100 C), hold at FF. Overflow is the global placer's
final density overflow. No run has reached routing yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells placed
     - design area (um2)
   * - :doc:`slice-first-placement`
     - ``rae_slice``
     - placement
     - -361.6
     - -9,257.2
     - -1.4
     - 0.10 (target)
     - not routed
     - 40,306 synthesized
     - 5,712
   * - :doc:`slice-registered-ports`
     - ``rae_slice``
     - placement
     - +34.4
     - 0.0
     - -1.1
     - 0.10 (target)
     - not routed
     - 39,676 and 1,498 taps
     - 5,712
   * - :doc:`top-first-placement`
     - ``rae``
     - placement
     - -273.8
     - -137,897.4
     - +0.2
     - 0.19
     - not routed
     - 51,678 and 8,994 taps, slices and macros included
     - 54,874
   * - :doc:`top-second-placement`
     - ``rae``
     - placement
     - -77.9
     - -3,151.7
     - +0.1
     - 0.10 (target)
     - not routed
     - 51,640 and 9,008 taps, slices and macros included
     - 
