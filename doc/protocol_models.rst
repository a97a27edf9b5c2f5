Protocol models
===============

We checked the park, fill, replay and write-back protocol and the slice pipeline with two
Murphi models before the line table and park RTL were written. Both are in ``model/`` and
are checked with rumur. ``make model`` builds each model to C, compiles it with
``cc -O2 -mcx16`` in ``build/model/`` and runs it with a limit of five minutes. It runs outside
CI. The run fails on any error, on a run past the limit, and on a rejected rule that the
checker does not catch (see below).

Message model
-------------

``model/message.m`` holds one slice with three table entries, three lines, two park slots, a
sender, the top's ingress buffer, reservations, barriers and park unit, in-order read and
write channels, and a host memory that can answer any one read or write with an error.
Every message between these parts is a queue entry, and every transfer is one rule. The slice
keeps the table of the plan: states free, filling, failed, resident clean and resident dirty,
a write-pending bit, a parked count and an in-flight count per entry. A message that the
receiving state does not expect stops the check with an error, for example a fill for an
entry that is not filling, a replay for an entry that is neither resident nor failed, or a
write response for an entry with no write pending.

A failed entry takes part in lookup only while updates are parked on it. The slice counts a
park at S1, so a park that is still on its way to the park bank counts too. A new update that
finds the failed entry in that state parks behind the others, and every parked update
completes with status 3 when it is replayed. The entry closes when its last parked update
replays. From then on a new update to its line misses, allocates an entry of its own and reads
the line again, so for a while two entries may hold one line. The failed entry is freed when
its last replay leaves W.

The top starts no new update while a delivered park list holds parked updates or a park to a
delivered list heads the out stream, as the RTL does. The hold serves throughput, and order and
data do not depend on it. ``make model`` checks this with a second run without the hold, which
reaches every state of the held model because the hold only delays launches. Three table
entries is the smallest table at which, under the hold, a new update meets a failed entry that
still has parked updates, because a third entry must put a write-back or a park on the out
stream ahead of the allocating park.

The sender sends four updates to any of the three lines and two barriers, each a flush or a
commit, in any order. Eviction runs with the watermark at one, its tightest value. An idle
write-back may pick any dirty line at any time, including one with updates in flight or
parked, so it covers every interval setting. A commit is modelled as a swap between two
register sets, and every write-back carries the set under which its line was fetched.

Line data is the count of updates applied to the line. The model checks:

- ownership: no two entries that take part in lookup hold the same line, a failed entry is
  freed as soon as nothing is parked on it or in flight, and the top's free-entry count equals
  the table's;
- data: every update finds the line holding the count of updates applied before it, so each
  is applied exactly once and in arrival order, and at every barrier record the host memory
  of each line equals that count (unless a write error made the line undefined);
- order: update records of a line come out in arrival order, and a barrier record comes
  after the record of every earlier update, after every write response and with no write
  pending;
- fill error: a status 3 completion comes only from the replay of an update that parked on
  the failed entry, which is while the entry was filling or still had parked updates, and no
  update that reaches the slice after the failed entry closed completes with status 3. Because
  every update completes (below) and its data is checked, the first update after the close is
  read again and applied;
- deadlock: no reachable state is stuck, and from every state a state in which every packet
  has been served is reachable (rumur's liveness property).

Pipeline model
--------------

``model/pipeline.m`` advances the slice pipeline one clock edge per rule, S1 to W, for two
table entries of four rows each. Updates, fills and write-back reads enter S1 as bursts of
four consecutive rows, with any number of idle cycles between bursts, which also covers
every S1 stall. There is no stall after S1. The line buffer has one cycle of read latency,
and a read sampled at the same edge as a write of the same row returns undefined data. The
table part holds the entry state and the count of bursts in the pipeline, with the S1
increment and the W decrement of one cycle merged. A failed entry starts with one or two
updates parked behind its fill. While any remain, a new update may park on it, up to two at a
time, and the entry is freed when nothing is parked on it and its last replay leaves W.

Each line buffer row holds the number of writes it has taken. S1 gives every reader the number
of writes to its row issued ahead of it, and the reader must find exactly that number in its
operand. Up to six bursts are sent.

Forwarding paths
~~~~~~~~~~~~~~~~

Fills and updates both write at W, seven cycles after S1, and every reader reads the macro in
S2, one cycle after S1. Rows of a burst are consecutive, so two accesses of one row are at
least four cycles apart. The gap between a write and a later read of the same row, counted
between their S1 cycles, decides the source of the operand:

.. list-table::
   :header-rows: 1

   * - gap (cycles)
     - where the writer is when the reader needs the row
     - path
   * - 4
     - C4 result register while the reader is in C1
     - C4 result into the C1 operand mux
   * - 5
     - W while the reader is in S3, after the reader's macro read
     - W row into the S3 read data register
   * - 6
     - W while the reader is in S2, a read during write
     - W row captured beside the macro read in S2, selected in S3
   * - 7 or more
     - written before the reader's macro read
     - macro read, no forwarding

The set that forwarding must cover is exactly 4, 5 and 6 cycles. At most one writer of a row
can lie in that window, so the three paths need no priority between them. A path matches on
the line buffer row address (entry and row), never on the row number alone.

Decisions for the specification
-------------------------------

Each of these is a rule that the models needed and the plan did not state or stated
differently. The rejected alternative of each is kept as a switch in the model and is checked
to fail by ``make model``.

- A flush or commit waits for the responses of every write-back of the slice that is
  outstanding, not only of those that it issued. The plan's snapshot count of its own writes
  lets the record pass an earlier eviction's write that has not reached memory.
- A commit frees every resident line after its write-backs complete. Otherwise a clean line
  fetched under the old set is made dirty after the commit and written back under the new
  set. The top's count of free entries returns to 32. A flush now frees every line too, so
  that the host may change memory after a flush record; the model does not write host memory
  itself, so that case is covered by the bench alone.
- A miss at S1 never waits for the fill request to be taken. The entry keeps a fill-wanted bit,
  and the slice offers the request on ``fill_req_*`` from that bit. A miss that stalls S1
  while the read limit is reached blocks the fill rows behind it, and the engine hangs.
- The park unit's per-entry state that the fill was delivered is cleared when the entry is
  freed, so ``in_freed`` needs the freed entry's number (``in_freed_entry``, 5 bits). Clearing
  it when the fill read is issued lets a park that arrives first replay before the fill, and
  clearing it when the first park of an allocation is linked loses a fill that came first.
- Fills pass through C1 to C4 with the payload as their result and write the line buffer at W,
  so every write is at the same stage and the gaps above hold for fills as well.
- Write-back reads pass through C1 to C4 as a copy and leave the pipeline at W onto
  ``out_*``. A write-back row that leaves at S3 cannot see an update or fill four cycles ahead
  of it, whose result does not exist yet.
- Because no stage after S1 may stall, a write-back read enters S1 only when the ``out_*``
  buffer has room for its four rows. The models do not hold ``out_*`` back-pressure inside the
  pipeline, so this rule follows from the plan's fixed loop and is not model-checked.
- A failed entry is freed at W only when nothing is parked on it and the next-state in-flight
  count, including a replay that S1 admits in the same cycle, is zero.
- A failed entry takes part in lookup only while updates are parked on it, counted from S1.
  The plan let it take every new update until it was freed, so an update that arrived after
  the last replay still completed with status 3. Taking the failed entry out of lookup at the
  fill error instead lets a new update miss while a park of that line is still on its way to
  the bank, and the replay from its new entry then overtakes the parked update.
- Confirmed as planned: a new update to an entry with parked updates parks, no second
  write-back of an entry starts while one is pending, an entry is freed only with no write
  pending, and a new update is launched only with a table entry reserved.

Counterexamples and bench tests
-------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - counterexample
     - fault of
     - test the top-level bench must have
   * - ``message_flush_snapshot``
     - An eviction write-back is issued, a flush arrives while its response is outstanding,
       finds no dirty line and posts its record before the line reaches memory.
     - plan
     - Evict a dirty line with the B channel held off, send a flush behind it, and check that
       the flush record follows the B handshake and that memory holds the line.
   * - ``message_barrier_keeps_lines``
     - A line is fetched under set A and left clean by a commit, updated after it, and
       written back under set B.
     - plan and interface
     - Commit with clean and dirty lines resident and new AXI attributes, update a line that
       was clean, flush, and check that it is fetched again and that both the read and the
       write carry the new attributes.
   * - ``message_fill_request_stalls``
     - With the read limit reached, a miss waits at S1 while the read data for an earlier
       miss of the slice waits behind it.
     - plan (not stated)
     - Send misses to more than 16 lines of one slice with a slow R channel, and check that
       every update completes.
   * - ``message_delivered_cleared_at_read``
     - An entry fails, is freed and is allocated again, and its first parked update replays
       before the new fill because the delivered state was still set.
     - plan (not stated)
     - Fill the table but one entry, fail a fill on that entry, then miss on a new line with
       ``arready`` held low, and check that the update sees the new line's memory data.
   * - ``message_delivered_cleared_at_park``
     - The fill of a new allocation reaches the park unit before its first park is linked,
       and the list never replays.
     - model (rejected fix)
     - A miss with an instant read response while the park bank is busy with the other
       slice's park stream, checking that the update completes.
   * - ``pipeline_write_back_at_s3``
     - A write-back read four cycles behind a fill or update of the same line leaves with
       the old row.
     - plan (not stated)
     - Idle write-back interval of a few cycles under updates to one line, and eviction of a
       line right after its last update, checking memory after a flush.
   * - ``pipeline_no_c4_to_c1``, ``pipeline_no_w_to_s3``, ``pipeline_no_w_to_s2``
     - An update or write-back read at a gap of 4, 5 or 6 cycles takes a stale or undefined
       row.
     - model (path removed)
     - Updates to one line spaced 4, 5, 6 and 7 cycles apart, and a replay straight after
       its fill.
   * - ``pipeline_match_row_only``
     - Forwarding matched on row only gives one entry's result to another entry.
     - model (rule removed)
     - Two resident lines updated alternately every four cycles.
   * - ``pipeline_free_misses_admission``
     - A failed entry is freed at W while S1 admits another replay to it in the same cycle.
     - model (rule removed)
     - Fail a fill with three updates parked behind it, space the replays so that one reaches
       S1 as the one before it completes, and check the status of each and that the table
       keeps 32 entries.
   * - ``message_failed_takes_new_updates``
     - A line fails, its parked update is replayed, and an update that reaches the slice
       before the failed entry is freed hits it and completes with status 3 instead of
       reading the line again.
     - plan (rule changed)
     - Fail a fill with one update parked, send another update to that line so that it
       reaches the slice while the replay is still in the pipeline, and check that it
       completes with status 0 on a new read of the line.
   * - ``message_failed_closed_while_parked``
     - A fill fails while its allocating park waits on ``out_*`` behind a write-back of another
       line. A new update reaches S1 before that park is linked, misses on the failed line,
       and its replay from a new entry completes ahead of the parked update.
     - model (rejected fix)
     - Fail a fill while a write-back of another line of the slice leaves ahead of the
       allocating park, send a second update to the line right after the error response, and
       check that both complete with status 3 in arrival order.
   * - ``message_new_overtakes_parked``, ``message_second_write_back``,
       ``message_free_with_write_pending``, ``message_no_entry_reservation``
     - Removing a rule of the plan breaks order, the write-pending response or the
       reservation.
     - model (rule removed)
     - Covered by the plan's directed tests for parking, a slow B channel and a full table.

Sizes and run times
-------------------

Measured with ``make model`` on 4 threads of the build machine.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - message
     - 3 lines, 3 entries, 2 park slots, 4 updates, 2 barriers, 1 host error, queues of 1 or 2
     - 1,765,523
     - 57 s (liveness included)
   * - message without the hold of new updates
     - as above
     - 2,015,002
     - 73 s (liveness included)
   * - pipeline
     - 2 entries of 4 rows, 6 bursts, up to 2 updates parked on a failed entry
     - 85,117
     - 1 s

Every rejected-rule run fails within five seconds. The whole ``make model`` takes about four
and a half minutes, half of it in compiling the generated C. Cover statements in both models
confirm that the checked cases are reached, for example an update to a line being written
back, an update parking on a failed entry, an update missing on a line whose failed entry has
closed, a flush arriving with a write-back pending, and each forwarding path used by an update
and by a write-back read.

We also ran the message model at larger sizes outside ``make model``, with the top's hold as in
the RTL and room for four items on the stream into the slice. Every run below ends with no
error. Runs without barriers cannot reach three of the covers, and rumur skips its liveness
check after an unhit cover, so those covers were taken out of these copies. The final liveness
pass of the largest run did not finish within five minutes, so it was run again without the
liveness property.

.. list-table::
   :header-rows: 1

   * - size
     - states
     - checks
   * - 1 line, 3 entries, 3 updates, no barriers
     - 1,000
     - all
   * - 1 line, 3 entries, 6 updates, no barriers
     - 16,414
     - all
   * - 1 line, 4 entries, 3 park slots, 6 updates, 2 host errors, no barriers
     - 33,791
     - all
   * - 2 lines, 3 entries, 4 updates, no barriers
     - 37,251
     - all
   * - ``make model`` size
     - 2,065,770
     - all
   * - ``make model`` size with 5 updates
     - 11,199,232
     - all but liveness

With a failed entry taken out of lookup at the fill error, the first of these runs fails with
an update record out of order after about 1,060 states.

What the models leave out
-------------------------

- One slice only. Dispatch across slices, the shared park bank and its one park stream at a
  time, and the merge of the four ``done_*`` streams are not modelled.
- The done queue and ``cpl_ready`` back-pressure are left out, and records are taken at W.
- The read limit is one read against three entries, which stands for 16 reads against 128.
- LRU order is not modelled. Any eligible line may be evicted, which includes the LRU choice.
- Configuration writes, the window and invalid operations have no protocol state and are left
  out. A commit is only a swap of two register sets.
- Credits over the count, reset and scan are left out.
- The pipeline model keeps a parked count for failed entries only, has no ``out_*``
  back-pressure and no flush, and its table holds only what S1 and W exchange.
- The host never writes memory itself, so a line kept across a flush is not an error here.
- Line data is a count of applied updates, so operations are not told apart. The order
  check needs no more, because every update changes the count.
