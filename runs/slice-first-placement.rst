Slice, first placement
======================

The first full-size synthesis of ``rae_slice`` (LANES = 2) gave 40,306 cells and 5,183 um2 of
cells with 6,548 flops, against 26,000 cells and 3,100 um2 in the plan. The combine lanes are
about 11,300 cells each, and the line table (the 32 x 42-bit compare, the line read port and
the address flops) about 9,000. The floorplan script sized the core from that synthesis at
54%: 136.9 x 76.7 um, with the two line-buffer macros side by side at the north port edge.

Timing at placement, from the flow's report::

    slow setup WNS -361.6 ps, TNS -9257.2 ps, hold WNS 11.6 ps
    fast setup WNS -246.3 ps, TNS -246.3 ps, hold WNS -1.4 ps

    in_ready (output)                     476.00  837.60 -361.60 (VIOLATED)
    u_table.pending_count[5]$_SDFFE_PN0P_/D   1047.40 1237.03 -189.63 (VIOLATED)
    u_engine.idle_cycles[14]$_SDFFE_PP0N_/D   1053.02 1222.32 -169.30 (VIOLATED)
    u_engine.writeback_request$_SDFF_PN0_/D   1038.46 1198.61 -160.15 (VIOLATED)
    u_lru.order[0][0]$_SDFFCE_PN0P_/D         1051.44 1164.11 -112.67 (VIOLATED)

Diagnosis. Every failing path starts at an input port. The slice's budget gives the top 600 ps
of the cycle on each side, so an input must reach a flop through very little logic. Register
to register the slice already had +58 ps (the combine lanes). ``in_kind`` reached ``in_ready``
through the admission logic, a port-to-port path that no budget could meet. The write-back
response, the idle interval and the watermark went straight into counters and searches, and
synthesis had buried ``rst_n`` deep in next-state logic.

Fix, in the RTL. ``in_ready`` comes from a flop computed a cycle ahead. Write-back responses and
the configuration are registered at the slice edge. The slice takes its reset from a register
of its own and holds its transfer outputs low from it. The next fill and the next write-back
are chosen a cycle ahead. The result is :doc:`slice-registered-ports`.
