Verification
============

The top-level bench (``tb/``) drives the engine through its ports and checks every completion
record and the final host memory image against the bit-exact reference model. It has twelve
runs, listed in ``design.json``. A run may hold several tests (``+test=errors,fill_recovery``),
and the bench resets the engine and its own defaults between them, with a watchdog for each
test. The slice is checked where it stands, inside the same bench (``designs/rae_slice.json``).

Three tests measure what the ports promise under the sender and traffic that the interface
allows:

- ``credit_loop`` streams updates to 64 resident lines in turn from a sender that uses every
  credit exactly two cycles after it arrives, and needs one update a cycle over 4,100 records.
  The ``workload`` run uses the same sender.
- ``fill_recovery`` fails the first read of a line while updates to it keep coming every 4, 8
  or 12 cycles (SLVERR, and DECERR at 4). The line must be read again within 200 cycles of the
  error response, the statuses of its records must run 3 and then 0 in arrival order, and the
  host memory must match after a flush. From the ports the bench cannot tell a parked update
  from one held at the top, so it does not check the exact number of status-3 records.
- ``lanes`` offers back-to-back updates to 16 resident lines of one slice, then to one line,
  and measures the spacing of their records (4 cycles at two lanes, 8 at one).

``tests/lanes/run.sh`` (``make bench-lanes``, in CI) builds the bench with every slice at
``LANES`` = 1, from a copy of the slice's RTL that differs in that declaration alone, and runs
every test there, with the per-slice rates halved and the time limits doubled. The workload's
figures are printed there and not judged, since the targets hold at two lanes only.

Mutants
-------

``signoff run signoff/rae.toml --only lock,design,bench,mutants,coverage`` on commit b21a821
caught 29 of 30 mutants drawn from all logic (96.7%, bar 85%) and 18 of 20 drawn from control
logic (90%, bar 70%). Mutant 12 was set aside by the tool's own rule and redrawn. Mutants 18,
102 and 107 survived, as they did on commit be25d60, where mutant 12 survived as well. The RTL
around each was read to find what it changes at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 12
     - ``in_kind == IN_FLUSH`` compares against the fill kind instead (slice input, line 204)
     - No port can see it. The flag only gates the record flag of a row, and fill and flush
       rows never make a record, while update and replay rows match neither kind.
   * - 18
     - the write-back idle counter keeps counting once the interval is reached (write-back
       engine, line 56)
     - A real fault. The 17-bit counter wraps after 131,072 idle cycles, and the slice then
       waits one more interval before it writes back a line that a late replay made dirty. A
       test that holds a fill for 131,500 cycles kills it, but takes 36 s of simulation, which
       is over the bench's time budget, so it is not in the bench.
   * - 102
     - ``fill_delivered_entry`` is loaded in every cycle but the last fill row's (host port,
       line 319)
     - No port can see it. The value held is the same entry, loaded a cycle earlier, because
       no new read beat can be taken while a beat is held. It is read only in the cycle after
       the last row.
   * - 107
     - ``found_at[0]`` inverted in the LRU shift (LRU order, line 29)
     - No port can see it after reset. Slot 0 already holds the touched entry, or the shift
       from below covers it. It differs only from the all-zero state that no reset leaves.

Commit 3820bb9 (dispatch's pick registered) was run the same way on its own checkout:
28 of 30 mutants caught (93.3%) and 18 of 20 in control logic (90%), with one more proved
equivalent by the tool. The survivors are the write-back idle counter (write-back engine,
line 56), ``fill_delivered_entry`` (host port, line 319) and the LRU shift (LRU order, line 29),
as above, and ``in_kind == IN_FLUSH`` (slice input, line 204), which the tool set aside on
commit b21a821 and here counted as a survivor because its proof left an empty log. The cause
of that is not known. Coverage was 1,390 of 1,390 lines and 501 of 501 branches.

The change to dispatch after the sixth placement (a copy of the launch register for the pick,
and the barrier's pick written as its eligibility) was run the same way on its working tree:
the bench passes with the same figures (1.000, 4.000, 18 cycles), 28 of 30 mutants caught
(93.3%) and 18 of 20 in control logic (90%), with the same four survivors as on commit
3820bb9, and coverage passes. ``scripts/module_equiv.sh 3820bb9 rae_dispatch`` proves the new
dispatch equal to the old one at every output and every register it kept, cycle for cycle;
with the barrier's entry register loaded from the barrier's own eligibility instead of the
pick, the same script fails on its eight bits, which differ when the entries' age order is
not a strict order, a state that the ingress never makes.

The change to the host port's read beat registers (commit 039c33f) was run the same way on its
own checkout: the bench passes with the same figures, 28 of 30 mutants caught and 18 of 20 in
control logic, the same four survivors, and coverage passes.

The change to the completion unit's host record (only its line and slice are held, its
constant fields are wired) was run the same way on its working tree: the bench passes with the
same figures (1.000, 4.000, 18 cycles), 28 of 30 mutants caught and 18 of 20 in control logic,
the same four survivors, and coverage passes. ``scripts/module_equiv.sh`` was not used: it
reads only the module's own file, and the completion unit instantiates clock gates.

The port fixes (nine ingress entries, the failed entry out of the lookup, the one-lane
intake) were run the same way on commit d40e7cc, in CI on a clean checkout: the bench passes
with its new tests, 28 of 30 mutants caught (93.3%) and 18 of 20 in control logic (90%), with
the same four survivors as on commit 3820bb9, and coverage of 1,393 of 1,393 lines and 501 of
501 branches of the top, and 579 of 579 lines and 266 of 266 branches of the slice. The
slice's own draw (``signoff run signoff/rae_slice.toml --only lock,design,bench,mutants`` on
the same RTL) caught 29 of 30 (96.7%) and 20 of 20 in control logic, and mutant 1, the stuck
term of a park flag described below, survived again.

The slice's own sign-off run draws its mutants from the slice's RTL alone and puts each one
into all four slices of the top's bench. ``signoff run signoff/rae_slice.toml --only
lock,design,bench,mutants`` on commit 8b24126 caught 28 of 30 (93.3%) and 19 of 20 in control
logic (95%). We read the RTL around its three survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 1
     - ``match[1]`` stuck at 0 in ``lookup & match[e]``, the park flag of entry 1 (line table,
       line 359)
     - No port can see it. The term sets a flag that is already set, except in two states that
       never occur. In the first, entry 1 is filling with its flag clear. An allocation sets
       both, the flag clears only when the parked count returns to zero, which takes replays,
       and the top sends replays of an entry only after its fill rows. The count never wraps,
       because a park bank holds 64 updates. In the second, a new update meets the cycle in
       which the last replay's count update clears the flag. That cycle follows the replay's
       row 0, and the replay's rows 1 to 3 hold S1 for three more cycles. A probe of both
       states, added to a copy of the bench, never fired in the twelve runs.
   * - 19
     - ``failed[22]`` stuck at 0 (line table, line 362)
     - Seen at the ports, a gap in the bench. The ``errors`` case of a failed fill in every
       entry let the first failures free their entries, which later lines took again, so the
       upper entries never held a failing line. The case now holds the first read for 500
       cycles, and reads return in order, so all 32 lines of slice 1 are in the table before
       any read returns. It checks that the last update was taken before the first fill
       returned. The mutant completes the updates of entry 22 with status 0.
   * - 96
     - ``slice_rst_n`` stuck at 1 in ``table_freed & slice_rst_n``, the ``in_freed`` gate
       (slice, line 119)
     - Seen at the ports. A slice resets one edge after the top's units, because it registers
       the top's registered reset. After a reset of one edge the top's units are already out of
       reset while the slice still reports a free from the cycle before. Without the gate the
       top counts it and later sends a 33rd line into the slice's full table. The ``reset`` run
       now ends with this case: a flush drops 24 clean lines of slice 3, a reset of one edge
       lands 30 or 31 cycles after the flush is taken, and 33 new lines of slice 3 follow
       behind a first fill held for 300 cycles. The mutant writes a wrong value to the host.

The same command on commit 8b24126 with these two bench changes caught 29 of 30 (96.7%) and 20
of 20 in control logic (100%). Mutant 1 survived again, and mutants 19 and 96 failed the
``errors`` and ``reset`` runs. The ``reset`` run grew from 2,371 to 5,303 cycles and the
``errors`` run from 3,324 to 3,351. The twelve runs took 34 s of wall time together, on a
machine shared with flow jobs.

The bench's earlier survivors in dispatch (an older update in the same slice) and in the
completion FIFO (head valid) fell to three cases added on commit be25d60: updates that pass
an invalid update held for a fill, single ``cpl_ready`` openings while a line's records are
backed up, and the idle write-back of a line made dirty by its replay.

Dispatch's register of the slices' completions (``completed``, dispatch, line 399) with its
reset removed passed every run of the bench. It is seen at the ports: in reset the register
holds what it took at the last edge before, so after a reset of one edge that comes just
after an update's completion was taken, dispatch counts that completion at the first edge
after reset, against a count that reset has cleared. The slice's count of outstanding updates
wraps from 0 to 127, and the slice reads as idle again only after 127 more of its updates have
completed, so a flush or commit after the reset waits that long. The ``reset`` run now ends with a case for it:
four updates to resident lines, one in each slice, and a reset of one edge at each of 0 to 26
cycles after the first is taken, then an update to each line and a flush, which must complete
with status 0 within 1,000 cycles. On a scratch copy of the RTL with that reset removed the
case fails at 17 cycles (the flush still outstanding after 1,000 cycles); the RTL as it stands
passes. The ``reset,credit_loop`` run grew from 11,115 to 16,627 cycles.

Coverage
--------

The same run on commit b21a821 covered 1,374 of 1,374 lines and 493 of 493 branches of the top
(100%), with no coverage pragma and no exclusion. The slice's own run
(``signoff run signoff/rae_slice.toml --only lock,design,bench,coverage``, slice RTL unchanged
since commit be25d60) covered 579 of 579 lines and 266 of 266 branches.
