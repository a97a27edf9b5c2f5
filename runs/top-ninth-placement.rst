Top, ninth placement
====================

The top of commit 401e4d5: as the eighth placement (runs/top-eighth-placement), with the park
macros 43.2 um apart, eight M7 strap pitches, and each row started at x 20.736 um, where neither
end of a macro's pin edge lies under an M7 supply pair. Slice views of
runs/slice-eco-second-version.

.. image:: top-ninth-placement.png
   :width: 600

Floorplan::

    north bank  R90   x 20.736 to 183.936 um, y 270.00 to 278.36 um
    south bank  R270  x 20.736 to 183.936 um, y   2.16 to  10.52 um
    slices      R0 MY MX R180, channels 11.868 and 11.900 um

From the logs::

    global placement           Clock gates split: 184, into 932 more copies of at most 24 registers
                               66.1 min, 4 threads
    resize                     343 buffers on 158 nets
    detailed placement         59,598 cells and 12,275 fixed (taps, slices, macros)

From the flow's report (``timing_3_place.rpt``), ideal clock::

    slow setup WNS -77.7 ps, TNS -962.1 ps, hold WNS 12.2 ps
    fast setup WNS 122.1 ps, TNS 0.0 ps, hold WNS -10.3 ps

    u_slice3/in_data[110] (rae_slice)     947.66 1025.36  -77.71 (VIOLATED)
    u_slice1/in_data[40] (rae_slice)      954.40 1004.92  -50.52 (VIOLATED)
    u_slice1/in_data[93] (rae_slice)      929.58  976.76  -47.18 (VIOLATED)
    u_host_port.u_fill_row_gate.u_icg_split7/ENA (ICGx5_ASAP7_75t_L) 1026.66 1071.37 -44.71 (VIOLATED)
    u_ingress.g_entry[6].u_gate.u_icg_split34/ENA (ICGx5_ASAP7_75t_L) 1023.57 1063.56 -39.99 (VIOLATED)

The worst path runs as on the eighth placement, from the south park bank's
``replay_valid[1]`` through the feeder's row select in the west column to slice 3's
``in_data[110]``, with some 500 ps of buffered wire. ``scripts/check_floorplan.tcl`` passes on
``3_place``. The placed setup is 22 ps short of the goal of about -56 ps.

Clock tree
----------

The tree stage (``make top-cts``)::

    Scan segments: 32 slice chains now lead their chains, 0 new scan_out buffers
    Registers at SS from 519.7 to 594.2 ps, nine in ten from 540.1 to 579.3 (mean 558.4)
    slow: registers at 558.3 ps, slice registers at 560.0 (+1.8)
    fast: registers at 344.2 ps, slice registers at 346.9 (+2.7)
    slow: setup WNS -358.2 ps, TNS -18134.8 ps, hold WNS -69.4 ps, TNS -51688.9 ps
    fast: setup WNS -140.4 ps, TNS -847.0 ps, hold WNS -61.7 ps, TNS -51219.4 ps

These come before any repair, at placement parasitics.

``scripts/scan_shift/run.sh`` on the tree stage's netlist (``4_cts.v``, written by
``flow/write_netlist.tcl``) with the slice's final netlist, after the slices' chains were
turned to lead their top chains::

    rae: 48 chains, 44026 scan flops, longest 918, 1046 cycles
    SCAN SHIFT PASS: 48 chains, 1046 cycles at 10 ns

Global route
------------

The global-route stage at 12 threads repaired setup and hold as before and then stopped in pin
access on the same pins as on the eighth placement::

    After the hold fix at slow: setup WNS -90.9 ps, hold WNS 2.4 ps, TNS 0.0 ps
    After the hold fix at fast: setup WNS 133.3 ps, hold WNS -33.4 ps, TNS -960.6 ps
    [ERROR DRT-0073] No access point for g_park\[0\].u_park_bank.g_macro\[0\].u_sram.u_macro/rdata_out[0]
    [ERROR DRT-0073] No access point for g_park\[1\].u_park_bank.g_macro\[0\].u_sram.u_macro/rdata_out[0]

Probes of pin access alone on the tree stage's database (``pin_access`` with M1 to M7, as the
stage runs it, two to three minutes each at 12 threads; scratch scripts, not in the
repository):

.. list-table::
   :header-rows: 1

   * - change before pin access
     - outcome
   * - none
     - the two errors above
   * - the one cell below the north pin taken out
     - the same
   * - the supply vias within 0.5 um of the pins taken out
     - the same
   * - ``-via_in_pin_bottom_layer M3 -via_in_pin_top_layer M5``
     - the same
   * - the first macro of each bank moved by 12 or 24 nm in y, or by 24 nm in x
     - errors on ``rdata_out[0]`` of the first and of the second macro of each bank

Diagnosis. The router appears to report a pin once for each group of instances that sit alike
on the tracks: with the macros 38.016 or 43.2 um apart, multiples of every track pitch, all
four of a bank name only the first, and once the first is moved off that pattern the first and
the second are named. So no turned macro reaches ``rdata_out[0]``. In the macro's LEF that pin is a 24 nm square in the corner (x 0 to 0.024,
y 0.048 to 0.072), beside the end of a VSS stripe on M4 (x 0.048 to 8.312, y 0 to 0.096), and
M1 to M3 are obstructed over the whole macro. Unturned, a wire leaves it westward on M4, its
preferred direction; turned, the pin lies on the macro's long edge with the stripe's end
24 nm away, and neither a via nor a wire on the preferred directions fits. The flat row is
given up: the floorplan goes back to the seventh placement's banks on end against the core's
edge, keeping the 11.9 um channels and the denser M8 and M9 straps, and the bands' east-west
shortage there stays open.
