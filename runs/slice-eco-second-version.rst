Slice, second version of the ECO stage
======================================

The routed slice of runs/slice-second-route (same base database), passed through the second
version of the ECO stage (``flow/eco.tcl``, commit e1c6dfe) and ``signoff run
signoff/rae_slice.toml --record`` in full. These are the views that the top's next clock tree
reads.

The layout is that of runs/slice-second-route: the stage changes only the Vt of 31 cells and
moves no wire.

From the runs::

    ECO hold: 10 endpoints under 3 ps, 9 cells to a slower Vt, hold WNS 2.6 ps
    ECO round 0: 20 cells to a faster Vt, setup WNS 5.4 ps, hold WNS 2.6 ps
    ECO slew round 0: 3 drivers over 310 ps (place4245, place5061, place4255), 2 to a faster Vt

    SIGNOFF FAIL rae_slice (not signed off): 24 passed; failed: slack; open: clocks, electrical
    fail pending/*: nothing fails under the pending row rae_slice:slack: remove the row
    fail slew/func/SS: 10 pins over; worst _65752_/C 0.3217 ns (at most 0.32)
    fail slew/func/FF: 31 pins over; worst _65752_/C 0.3431 ns (at most 0.32)
    fail slew/func/TT: 64.009 ps (at most 60), u_input.s0_line[39]$_DFF_P_/CLK; 9 of 6584 pins over

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first version
     - second version
   * - setup WNS at SS
     - -2.1 ps, 1 endpoint
     - +5.4 ps
   * - hold WNS at FF
     - -1.3 ps, 1 endpoint
     - +2.7 ps
   * - data pin slew over 0.32 ns
     - 21 pins at SS, 32 at FF, worst 0.345 ns
     - 10 at SS, 31 at FF, worst 0.343 ns
   * - clock pin slew at TT
     - 64.0 ps, 9 pins over 60
     - 64.0 ps, 9 pins over 60
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95%
   * - power at TT, IR drop
     - 23.1 mW, 0.76%
     - 23.1 mW, 0.76%

All the data pins over the slew limit, at every corner, are loads of the one 101-load net
(``place4245``), whose driver is already at SLVT. The only failed check, ``slack``, failed because the pending list still held its row; the row
is removed. Setup and hold are met at every corner in both modes. DRC, LVS, routing, the bench,
coverage and gate-level simulation passed again.

The slice's own mutant draw leaves three survivors, which have not yet been answered with a
test or read through (doc/verification.rst): ``u_table.match[1]`` stuck at 0 in
``lookup & match[e]`` and ``u_table.failed[22]`` stuck at 0 (line table, lines 359 and 362), and
``slice_rst_n`` stuck at 1 in ``table_freed & slice_rst_n`` (slice, line 119).

Open. The 101-load net and the clock leaf across the line-buffer macros still need a routing
ECO that splits them.

Rebuilt
-------

The slice was rebuilt from a clean build folder with the flow of commit e1637b5 (10 threads for
detailed routing), and its ECO stage printed the same figures (setup +5.4 ps, hold +2.6 ps in
the flow's report; the same three slew drivers, ``place4245`` among them). ``signoff run
signoff/rae_slice.toml`` in full on it: 25 checks passed, ``clocks`` and ``electrical`` open
as listed in ``signoff/pending``, setup slack +5.4 ps, hold +2.7 ps, static drop 0.76%, power
23.0 mW. ``record`` failed on one figure, the bench's resident latency of 18 cycles against 17
in ``runs/signoff.csv``, which was written before dispatch's pick was registered; the bench
figures of both levels were then renewed with ``--only bench --record``.

