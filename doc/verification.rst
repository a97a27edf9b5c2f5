Verification
============

The top-level bench (``tb/``) drives the engine through its ports and checks every completion
record and the final host memory image against the bit-exact reference model. It has twelve
runs, listed in ``design.json``, each with its own watchdog. The slice is checked where it
stands, inside the same bench (``designs/rae_slice.json``).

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

The slice's own sign-off run draws its mutants from the slice's RTL alone. On the database of
runs/slice-eco-second-version it caught 28 of 30 (93.3%) and 19 of 20 in control logic (95%).
Its three survivors have not yet been read through or answered with a test:
``u_table.match[1]`` stuck at 0 in ``lookup & match[e]`` (line table, line 359),
``u_table.failed[22]`` stuck at 0 (line table, line 362), and ``slice_rst_n`` stuck at 1 in
``table_freed & slice_rst_n`` (slice, line 119).

The bench's earlier survivors in dispatch (an older update in the same slice) and in the
completion FIFO (head valid) fell to three cases added on commit be25d60: updates that pass
an invalid update held for a fill, single ``cpl_ready`` openings while a line's records are
backed up, and the idle write-back of a line made dirty by its replay.

Coverage
--------

The same run on commit b21a821 covered 1,374 of 1,374 lines and 493 of 493 branches of the top
(100%), with no coverage pragma and no exclusion. The slice's own run
(``signoff run signoff/rae_slice.toml --only lock,design,bench,coverage``, slice RTL unchanged
since commit be25d60) covered 579 of 579 lines and 266 of 266 branches.
