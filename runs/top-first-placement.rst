Top, first placement
====================

The first synthesis of ``rae`` with the slices as black boxes (their placed abstract) gave
56,653 instances (the four slices and eight macros among them), of which 15,703 are flops and 7,627 buffers, inverters and ties, against about
22,000 in the plan. Most flops are set by the plan itself: the 8-entry ingress buffer (4,600),
the four 576-bit feed registers (2,300), the park metadata (about 2,700 per bank), the capture
registers and the AXI data registers. The floorplan script sized the core at 52% to
383.5 x 273.8 um (1.40:1), with the four slices (139.4 x 79.1 um each) in a 2 x 2 grid.

.. image:: top-first-placement.png
   :width: 600

Timing at placement, from the flow's report::

    slow setup WNS -273.8 ps, TNS -137897.4 ps, hold WNS 12.3 ps
    fast setup WNS 163.9 ps, TNS 0.0 ps, hold WNS 0.2 ps

    u_slice3/in_data[2] (rae_slice)      1032.42 1306.19 -273.77 (VIOLATED)
    u_slice0/in_data[17] (rae_slice)     1031.45 1224.42 -192.98 (VIOLATED)
    u_completion.top_record[81]$_SDFFCE_PN0P_/D 1036.60 1208.61 -172.00 (VIOLATED)
    u_host_port.axi_arvalid$_SDFFE_PN0P_/D      1033.57 1075.91  -42.33 (VIOLATED)

Diagnosis. The worst paths run from the feeder and park-bank logic into the slices' ``in_data``
pins, whose timing view asks for the data 600 ps before the edge: replay rows came from the
park macro's output through the feeder mux to the slice pins with no register, and the feeder
select depended on the slice's ``in_ready`` late in the cycle. The completion merge built the
top's own records from wide selects in one cycle. The raw ``rst_n`` pin, with 500 ps of input
budget, fanned out through the west band to the host port and dispatch.

Fix, in the RTL. The slice now drives ``in_ready`` from a flop, the feeders take it registered,
replay rows are registered before the slice pins, and the barrier releases later packets only
once its record is in the output stage. The re-run of the top on that RTL was still in the flow
when this record was written, so its figures are not here.

Not run: the clock tree, routing and sign-off. The size is over both the plan and the
specification's planned figure, see the plan's section on the first synthesis.
