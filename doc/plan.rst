Remote accumulate engine
========================

The remote accumulate engine (``rae``) applies accumulate updates from the network to 64-byte
lines of host memory. Every flit from the receive pipeline carries one update to one line. The
engine keeps the lines it is working on resident on chip, so that repeated updates to a line
combine here instead of each costing a host round trip. A line is fetched over a 512-bit AXI4
master at its first update, changed in place by every later update, and written back when it
is evicted or flushed. Every update, flush and commit is answered on a 128-bit completion
stream. We build it in ASAP7 on the yield-approved cell subset at 900 MHz, as four identical
``rae_slice`` partitions under a top, with 16 macros of 128 x 64 bits.

A line address always hashes to the same slice, so the slices never share a line and need
nothing from each other. The top holds what is shared: ingress and dispatch, the park buffer
for updates whose line is being fetched, the host port and completion. Each slice holds 32
resident lines, their table, their line buffer and the combine lanes. The ports, the header,
register and completion formats, and the order rules seen at the ports are given in the
interface note. This note gives the structure, the budgets and the physical plan, and derives
the sizes from them.

Units of the top
----------------

- **Ingress** (west band). The 577 input bits of ``rx_*`` go straight into capture registers
  at the west pins, because the receive pipeline leaves only 391 ps of the cycle. The next stage
  decodes kind, operation, format, tag and line, folds the 42-bit line address into a two-bit
  slice number by XOR, and writes the flit into a 9-entry ingress buffer. The buffer depth is
  the credit count. A flit that arrives with no credit outstanding is dropped and counted.
- **Dispatch** (west band, feeder muxes in the north and south bands). In every cycle dispatch
  picks the oldest buffer entry whose slice's feeder will be free in the next cycle, and
  registers the pick. In the next cycle the entry leaves the buffer and an update moves into
  its slice's 576-bit feed register, so the feeders' clock gate enables and the payload select
  start from flops. With the pick and the wire to the feeders in one cycle, the fifth top
  placement missed setup by 136.3 ps on these paths, and after the clock tree the feeders'
  gate enables led the failing paths.
  A leaving entry still counts as older, so a barrier or a rejected update behind it waits
  until the counts hold the launch. Order is kept within a slice only, which is all the
  function needs since a line lives in one slice. The feed register sends its update as four
  128-bit rows on ``in_*``, one a cycle, and is reloaded in the cycle its row 3 leaves, from a
  pick one cycle earlier. The feeder mux in front of ``in_*`` takes fill rows first, then
  replays, then new updates.
- **Reservations.** A new update is launched only when its slice's park bank has a slot for it
  and the slice has a table entry it could allocate, counting the updates already launched.
  S1 gives back what the update did not use. Fills and replays therefore never wait behind a
  new update that cannot be placed. The counts take a launch at the end of the cycle in which
  it loads the feeder, one cycle after its pick. Its own slice is not picked in that cycle,
  because its feeder is not free, and the other slice of the bank is picked only if the bank
  has two slots left. The reports of the slices, the park banks and the completion unit are
  registered at dispatch before they reach the counts. A report thus holds a reservation one
  cycle longer and never frees one early.
- **Park buffer** (north-west and south-west corners). Two banks of four macros hold 64 parked
  lines each.
  The north bank serves slices 0 and 1, the south bank slices 2 and 3. A slice returns a
  parked update's four rows on ``out_*``, and the park unit stores them with the operation,
  format, tag and slice entry in a flop array beside the bank, linked per entry in arrival
  order. Only one slice's park stream writes a bank at a time, and the other waits on
  ``out_ready``. An entry's list is replayed through its slice's feeder once the fill has been
  delivered, or at once when the entry is already resident. While a delivered list of a slice
  still holds parked updates, the feeder starts no new update to that slice, so that a hot
  line leaves park-and-replay after its fill instead of parking every other update.
- **Barriers.** Flush and commit hold every later flit in the ingress buffer until all earlier
  updates have completed, that is until each update's record has entered the completion
  output stage (dispatch counts updates per slice from launch to that point). The top then
  sends a flush to each slice, which writes back its dirty lines, waits for the responses of
  all its write-backs, those issued before the flush included, frees every entry and then
  reports. Dropping the clean lines lets the host change memory after a flush record, because
  the next update fetches the line again. A commit also copies the shadow registers to the
  active set before its record is posted, so no line is fetched under one set and written back
  under another.
- **Configuration.** Configuration writes load the shadow set while traffic goes on. The
  active set holds the AXI attributes, the address window, the eviction watermark and the idle
  write-back interval. The hash is fixed, since a different hash would strand resident lines
  in the wrong slice.
- **Host port** (east band). Fills are single-beat AXI4 reads and write-backs single-beat writes
  of a whole line, each direction with one ID, so responses return in order. Read and write
  data are registered at the east pins. Fill beats are split into rows in the east band and
  sent to the slice's feeder. Write-back rows from ``out_*`` are assembled into the 512-bit
  write data register, and a slice's write-back rows wait on ``out_ready`` while the W
  channel is held. Each slice's ``out_*`` stream first passes a registered hop with a skid
  register at the top, so that ``out_ready`` leaves a flop. Without it, the third top
  placement had ``out_kind`` reaching ``out_ready`` of the same slice through about 540 ps of
  logic (-252.5 ps). At most 16 reads and 16 writes are outstanding.
- **Completion** (north band). The four ``done_*`` streams and the top's own records (flush,
  commit, host write error, configuration error) are merged round robin, one a cycle, into a
  2-entry output stage that drives ``cpl_*``. Because a slice reserves its done-queue place at
  S1, a low ``cpl_ready`` stops a slice at an update boundary and never inside the combine
  loop.

Units of the slice
------------------

- **Line table.** 32 entries, each with a line address, a state, a write-pending bit, a count of
  parked updates not yet replayed and a count of updates in the pipeline. The states are free,
  filling, failed, resident clean and resident dirty. The write-pending bit is set when a
  write-back is issued and cleared by its response. It is kept apart from the state, so that
  an update may hit a line under write-back and make it dirty again, while a second write-back
  of that entry waits for the first response. A new update to an entry with parked updates
  parks too, which keeps replays in arrival order. In the failed state the updates parked behind
  the fill complete with the fill-error status as they are replayed, without touching the line
  buffer, and the entry is freed without a write-back when the last of them is done. A new
  update parks behind them while any remain, since an earlier park may still be on its way to
  the bank. Once none remains, the failed entry takes part in no lookup, so a new update to its
  line allocates an entry of its own and reads the line again. An entry is freed only when it is
  clean, idle, has nothing parked and no write pending. Below the watermark of free entries, the
  least recently used idle line is written back or freed.
- **Line buffer.** Two macros side by side make one 128-bit row, and line ``e`` occupies rows
  ``4e`` to ``4e+3``. Both ports use ``clk``.
- **Combine lanes.** ``LANES`` 64-bit lanes (2 planned) do integer add, signed and unsigned min
  and max, and, or and xor on 64- or 32-bit elements, and the floating-point add on one FP64,
  two FP32 or four BF16 elements. The results are defined in the interface note.
- **Done queue.** Four places for narrow records (tag, status, operation, format). An update
  takes a place at S1, a parked update gives its place back, and its replay takes a new one.

Slice pipeline
--------------

Every stage takes one 128-bit row per cycle. Row 0 of an update carries the lookup, and rows 1
to 3 follow it on consecutive cycles with its result.

=========  ===================================================================
stage      work
=========  ===================================================================
S0         input register for the row and its header from ``in_*``
S1         table lookup on row 0 (32-way compare of the line), state update,
           park or proceed
S2         line buffer read address registered, macro read
S3         read data registered, forwarding select
C1         operand select (line buffer or forwarded result), FP64 exponent
           compare, swap and alignment shift
C2         significand add with leading-zero anticipation
C3         normalization shift
C4         rounding and packing, result registered
W          row written to the line buffer, record to ``done_*`` after row 3
=========  ===================================================================

Every operation's result is registered at C4, however shallow its logic, so the loop has a
single forwarding source whatever the operation.

Same-line loop
~~~~~~~~~~~~~~

A slice takes four rows per update, so two updates to one line are at least four cycles
apart. Row ``r`` of update ``n+1`` enters C1 four cycles after row ``r`` of update ``n``,
which is the cycle in which update ``n``'s result for that row sits in the C4 register. The
forwarding mux at the front of C1 takes it from there. The combine lanes, FP64 included, and
the mux thus form a loop of exactly four stages, which is set by the function and cannot be
pipelined deeper. This is the slice's timing risk. With adder and majority cells banned,
every carry chain in the lanes is a parallel prefix network of AOI21, OAI21 and two-input
cells, deeper and larger than a ripple of full adders.

Forwarding gaps
~~~~~~~~~~~~~~~

We never use the macro's data for a read in the same edge as a write to that row. Let the
gap ``g`` be the number of cycles between row ``r`` of one access entering C1 and row ``r``
of a later access to the same line entering C1. The later access samples the macro at the end
of its S2, in cycle ``g - 2`` after the earlier one's C1, while the earlier one writes at the
end of its W, in cycle 4.

===========  =====================================  =====================================
gap ``g``    later read against the earlier write   source of the operand
===========  =====================================  =====================================
4            two cycles before the write            C4 result register (the loop)
5            one cycle before the write             the written row, one stage after C4
6            the same edge as the write             the written row, two stages after C4
7 or more    after the write                        line buffer
===========  =====================================  =====================================

Gaps below 4 cannot occur. The same three cases apply to a fill followed by a replay and to the
rows read for a write-back. This is the set that the stage split above gives. The final set
is the one in the slice RTL, checked cycle by cycle by the pipeline model.

Memories
--------

=================  ======================  =====  ===================================
use                macro                   count  organisation
=================  ======================  =====  ===================================
line buffer        ``fakeregfile_128x64``  2 x 4  128 rows of 128 bits in each slice
park buffer        ``fakeregfile_128x64``  8      two banks of four, 64 lines each
=================  ======================  =====  ===================================

The macro is 8.36 x 33.6 um (281 um2), with its signal pins on one long edge and its supply
pins on M4. It sits behind ``rae_sram_128x64``. The kit gives only a typical timing view, so
timing takes a 10% derate on it and its 218 ps clock-to-output is counted as 240 ps. That
leaves 871 ps of S3, before setup and uncertainty, for the read data and the forwarding
select. Every timing figure that passes through a macro is therefore an estimate. For power
and IR drop each macro is taken as 2.5 mW, which is 40 mW for all sixteen.

Latency and throughput
----------------------

For a resident line and no contention, we count from the cycle in which the flit is on
``rx_*`` to the cycle in which its record is on ``cpl_*``.

======  ==========================================================
cycles  step
======  ==========================================================
1       capture at the west pins
1       decode, hash and buffer write
1       pick registered
1       buffer to feed register
1       row 0 on ``in_*``
4       S0 to S3
4       C1 to C4 for row 0
3       rows 1 to 3 behind row 0
1       record registered in the slice
2       merge and ``cpl_*`` register
19      total, against 20 allowed
======  ==========================================================

The first plan kept two spare cycles for repeater registers on band routes, and the registered
pick takes one of them. The feeder muxes and the ``done_*`` pins are placed so that at most one
repeater register is needed between a flit and its record.

A slice moves one row a cycle, so it finishes one update every four cycles, and the four
slices together take one update a cycle when the lines spread over them. The spread workload
that the bench measures is a stream of consecutive resident lines. Uniformly random lines give
about 0.8 updates a cycle with this dispatch, which we report but do not target. Updates to
one line run at one every four cycles, the length of the loop.

``LANES`` = 2 gives one 128-bit row a cycle. At ``LANES`` = 1 a row takes two passes, so
throughput halves and rows 1 to 3 trail row 0 by 7 cycles instead of 3. The latency becomes 23
cycles, over the 20 allowed, so ``LANES`` = 1 is a fallback for size only.

Derived sizes and margins
-------------------------

The figures in this section and under the floorplan are a first cut. The first synthesis at
full size replaces the cell counts, and the outlines follow from them.

Credits
~~~~~~~

The buffer depth and the credit count are the same number, since a credit stands for a free
buffer entry. A flit on ``rx_*`` in cycle 1 of the latency table is picked in cycle 3 and
leaves the buffer for a feed register in cycle 4. The ingress sends the credit for its entry
in that cycle, straight from the registered pick, and it is on ``rx_credit`` in cycle 5. We
allow the receive pipeline two cycles to use a credit (count it, then arbitrate and drive), so
the next flit on that credit is on ``rx_*`` in cycle 7. The round trip is 6 cycles when no flit
waits in the buffer, as it was when the pick itself freed the entry and the credit left a cycle
after it.

In that loop six credits are in use at one flit a cycle, and the rest wait at the sender.
Flits do wait in the buffer, though. With consecutive lines the hash now and then puts two
neighbours on one slice (lines 7 and 8 both go to slice 2), and the later one is picked only
when the feeder reloads after the earlier one's row 3, three cycles late. Its credit then
comes back three cycles late, and the sender must hold three spare credits to keep a flit on
``rx_*`` each cycle meanwhile. The buffer and the credit count are therefore 6 + 3 = 9. With 8,
one cycle is lost at each such pair, 0.94 flits a cycle over consecutive lines. The bench's
workload run measures the result with a sender that uses each credit two cycles after it
arrives.

Done queue
~~~~~~~~~~

A place is held from S1 (cycle 7 of the latency table) until the record leaves the slice
(cycle 18), about 12 cycles. A slice starts at most one update every four cycles, so three
places cover the loop. The merge takes one record a cycle from five sources, so a record can
wait up to four cycles there, and one more place covers that wait. The queue is 4 deep.

Park banks and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is four macros of 128 words of 64 bits, which is 32,768 bits or 64 lines of 512 bits.
A parked line takes two macro addresses across the four macros. The bank takes one parked
line every four cycles, since only one park stream writes it at a time, so 64 lines last 256
cycles (about 285 ns) of fill latency with both slices of the bank parking at full rate.

A slice decides to park at S1, with the update already inside it. It cannot hold the update
there without stopping its pipeline, and with it the fills and replays that would free a
slot, so a full bank at S1 would either lose an update or deadlock. We therefore reserve the
slot at launch, while the update still waits in the feed register, where waiting blocks only
new updates. Between launch and S1 a slice has at most two new updates in flight, so the
reservations cost a bank at most four of its 64 lines. A fill slower than 256 cycles on a hot
line then stops new updates to that bank's two slices at the top, and the sender sees it as
credits coming back more slowly. Table entries are reserved in the same way, with the count
kept at the top as the interface note describes.

Port budgets
~~~~~~~~~~~~

Each budget is the part of the 1,111 ps cycle that the outside world leaves us, counted from
the mean clock arrival at the port registers. The 35 ps setup uncertainty comes out of it.

==========================  =======  ======  ==============================================
ports                       outside  inside  what uses the inside part
==========================  =======  ======  ==============================================
``rx_*`` in, ``rx_credit``  720 ps   391 ps  pin wire and the capture or credit register
``axi_*``                   500 ps   611 ps  registers at the east pins, ready inputs
                                             through one or two gates
``cpl_*``                   450 ps   661 ps  the 2-entry output stage, ``cpl_ready`` into
                                             that stage only
``rst_n``                   500 ps   611 ps  the reset tree to every flop that takes reset
==========================  =======  ======  ==============================================

At 391 ps the west edge has room for a pin wire and a register and nothing else. The fan-out
of the 576 bits toward the four slices therefore starts only after the capture register.

Wire reach
~~~~~~~~~~

With the platform's RC for signal wires, 100 um of wire is 3.2 kOhm and 17 fF, about 28 ps by
Elmore's estimate. With a buffer every 100 um at SS, a buffered wire costs about 56 ps per
100 um. We allow about 225 ps of a cycle for wire on a band route, which leaves about 700 ps
for band logic after clock-to-output, setup, uncertainty and derate. A route can therefore
cross about 400 um in a cycle, and a longer one gets a register in the band.

Clocking
--------

- One clock, ``clk``, at 1,111 ps (900 MHz) in ``func`` and 10 ns in ``shift``. Setup is
  checked at SS, 0.63 V and 100 C, hold at SS and FF, with 5% on-chip variation, 35 ps setup
  and 8 ps hold uncertainty.
- The top tree starts at the ``clk`` pin in the middle of the north edge. The slices' ``clk``
  pins sit in the middle of their port edges, which face the north and south bands, so they
  lie about 100 um and about 240 um from the pin. The trunk runs down the vertical channel to
  the die centre, then north and south to the bands and along them to the four slice pins,
  with about 240 um on every branch. The band registers hang from the trunk at the slices'
  own insertion delay, taken from their timing models, so that band-to-slice paths see no
  skew from the hierarchy.
- The top's own registers stand in a ring round the slices: the west and east columns, the
  two bands and a few in the channels. Each of seven regions (the columns, the halves of each
  band and the middle) has a tap, reached from a buffer under the ``clk`` pin by a run of
  buffers along the bands and channels, with a tree of its own below it. The runs differ from
  one buffer to four, and buffers at their start bring every region to the latest one. One
  tree over the whole die would keep its branch points in the vertical channel and reach the
  columns over 150 to 190 um of leaf wire.
- In the flow every clock gate is copied until a copy drives at most 24 registers within
  40 um, and the copies are ICGx5. A copy drives its registers straight, and it joins the
  region's tree as a sink like a register, so it is clocked only its own delay (23 to 53 ps
  at SS) ahead of its registers, and the free registers of each leaf get a buffer of their
  own to match part of that.
- Port registers are balanced to the mean clock arrival within the sign-off window, since the
  port budgets count from that mean.
- The macro clock pins hang on the register tree.
- Clock gates exist only as ``rae_clock_gate`` (ICGx1, ``SE`` tied to ``scan_en`` so that every
  gate is open in shift). They gate the buffer entries, the feed registers, the park metadata
  and idle combine lanes. A gate in front of registers that take the synchronous reset has
  reset in its enable (``enable | !rst_n``), so that reset reaches them.

Reset
-----

``rst_n`` is synchronous and active low, and it is the engine's only reset. The receive
pipeline's credit counter and the host interface are reset with it, so both links start empty
on both sides. What the ports do during and after reset is in the interface note.

- Each slice takes its reset from a register of its own, so the reset tree inside a slice
  starts at a flop and not at a pin with 600 ps of budget. The outputs that offer or report a
  transfer are held low from that register, so they are low from the first edge at which the
  pin is low, while the rest of the state resets one edge later.
- The top registers the pin in the same way and drives its units and the four slices' reset
  pins from that register. The seven control outputs are held low from the pin, so the ports
  behave as the interface note states. With the pin distributed directly, the third top
  placement had the reset net on its worst input paths (-35.9 ps).
- Only control state takes reset: valid bits, table states, counters, the credit count, the
  done queues and the configuration registers. Data registers take none, which keeps the tree
  to a few thousand endpoints.
- Macro contents are not cleared. No row is read before it has been written, since a table
  entry becomes resident only after its fill has written all four rows, and a park slot is read
  only after its rows are in.
- The four-state simulation checks that no control output is unknown after reset.

Scan
----

- Full scan with SDFHx1 flops. Their only output is QN, so a chain inverts at every flop. Our
  own script inserts the chains on the database, and placement orders them.
- Shift is at 100 MHz (10 ns). ``scan_en`` is low in function, where every clock gate is then
  controlled by its enable.
- Each slice has 8 chains. The top has 48. Top chain ``i`` below 32 passes through chain
  ``i mod 8`` of slice ``i div 8``, and chains 32 to 47 hold top flops only. The stitch
  balances the top's own flops over all 48, counting the slice segments.
- Chains stay under 1,000 flops. Placement gave 6,584 flops a slice (8 chains of 823) and
  about 16,800 of the top's own. Over 32 chains, as first planned, each top chain would
  have held 1,350 flops. Over 48, the total of 43,181 gives about 900 a chain.
  A 1,000-flop chain shifts in 10 us.

Power
-----

- Cells take their supply from M1 and M2 rails. A slice has straps up to M6, with its supply
  pins on M6. The top has straps on M7 that join the slices' M6 pins, and an M8 and M9 mesh
  of 2 um straps at a 5 um pitch that carries power only. Each gap between two park macros
  gets an M5 strap pair down its middle, so that no rail in the gap runs more than 3 um to a
  strap.
- The macros' supply pins are on M4. The park banks get a macro grid of M5 and M6 straps over
  them, and the line buffer macros sit under the slice's own M5 and M6 straps.
- Each park bank puts 10 mW into a block of about 34 x 34 um, the densest load at the top.
- Static IR drop is held to 3% per rail. Since the drops of the two levels add, the budget is
  split into 1.0% inside a slice and 2.0% at the top.
- The top is fed from flip-chip bumps of 16 um on its M9 straps. Each rail has a column of
  bumps every 40 um in x, with a bump every 40 um up the column, and alternate columns of a
  rail start 20 um apart in y, so that both rails have bumps along the north and south edges
  beside the park banks. This gives 70 VDD and 63 VSS bumps on the 393 x 282 um die. VDD
  columns are centred at x = 8.56 + 40k um and start at y = 10 or 30 um, VSS columns at
  x = 26.16 + 40k um and start at y = 30 or 10 um, each on a strap of its own rail. The top's
  IR analysis feeds each bump at three points on its strap, 6 um apart, under the pad. A slice
  is fed over its M6 pins, as it is at the top.

Floorplan
---------

Slice
~~~~~

A slice has about 26,000 cells, about 3,100 um2, and two macros of 281 um2 each, 3,662 um2 in
all. At 54% utilization it needs about 6,800 um2, and we plan 110 x 62 um (6,820 um2, 53.7%).
Utilization at both levels is counted as in the flow's ``CORE_UTILIZATION``, cells and macros
over the core, with the slices counted as macros at the top.

- All 529 slice pins are on the north edge on M5, one every 0.21 um, about four tracks each,
  with ``clk`` in the middle. The long edge is the port edge so that it lies along the band
  that feeds it.
- The two macros sit side by side near the port edge, turned so that their pins face the logic.
- The slice routes on M1 to M6.

Top
~~~

The top's own logic is planned at about 22,000 cells and about 5,400 um2. That is above the
first estimate of 16,000 cells because of the ingress buffer, the feed registers and the park
metadata.

==================  =============
item                area (um2)
==================  =============
four slices         27,280
eight park macros   2,247
top cells           5,400
sum                 34,927
core at 52%         67,170
==================  =============

At 1.4:1 that core is 306.6 x 219 um, and we plan 307 x 219 um (51.9%). The slices form a
2 x 2 grid at the centre, 2 x 110 + 10 = 230 um wide and 2 x 62 + 10 = 134 um tall. The top
row is placed N and FN and the bottom row FS and S, so every port edge faces the north or the
south band. The grid leaves 38.5 um at the west and east and 42.5 um at the north and south.

The top's cell area is the figure we trust least. The registers named in this plan come to
about 12,000 flops: 7,489 in the west band (below), 3,200 for the park metadata fields
(128 x 25 bits) and 1,024 for the AXI read and write data. At 0.3645 um2 for SDFHx1 that is
about 4,400 um2 before any logic, so we expect the first synthesis to raise the figure. At
7,000 um2 of top cells the core grows to about 314 x 224 um at the same utilization and
ratio, and the extra width goes to the bands.

=======  =====  ==================================================================
band     width  contents
=======  =====  ==================================================================
west     35 um  capture registers, decode and hash, ingress buffer, feed registers
east     35 um  AXI registers, fill split, write-back assembly
north    40 um  feeder muxes and row receivers, park metadata, completion
south    40 um  feeder muxes and row receivers, park metadata
=======  =====  ==================================================================

- North and south. The plan took a park bank as four macros on end, 33.4 x 33.6 um as a
  block, which with 3 um of keep-out on either side needs 39.6 um, so the band was planned at
  40 um. The bands hold the feeder muxes, row receivers, park metadata and, in the north band,
  completion. The bands and the horizontal channel are the top's only east-west routes, since
  M7 runs north-south over the slices, and a park bank in a band takes M1 to M4 from them.
  Centred in the band, and then on end against the core's edge, the bank left a corridor of
  10 to 20 um beside the slices' port edges that had to carry the feed rows of both slices,
  the fill and write-back rows and the park streams, and the global router sent hundreds of
  nets round the die (runs/top-first-route, runs/top-seventh-placement). Laid flat, the
  macros would leave 44 um, but a turned macro's corner pin ``rdata_out[0]`` cannot be reached
  (runs/top-ninth-placement).
- Park banks. From the eleventh placement the banks stand in the core's north-west and
  south-west corners, where the bands meet the west column: four macros on end against the
  core's north or south edge from its west edge eastwards, in the order MY, gap, R0, MY, gap,
  R0 with gaps of 10 um, so that the pins of two macros face each gap and none face the
  core's edge. The banks then sit beside ingress and dispatch, which launch the replays, and
  out of the bands' east-west path: the band's full height is left between the west column
  and the slices' pins. The west edge and the north and south edges are kept free of pins
  along the banks and 4 um beyond them.
- West. The capture registers (577), the buffer (8 x 576) and the feed registers (4 x 576) are
  7,489 flops, 2,730 um2. At 52% over the band's 219 um they need 24 um, and decode, hash and
  the dispatch selection bring it to about 35 um.
- East. Its cells are fewer, but it carries the fill rows to both bands and the
  write-back rows back, about 640 wires, and the four slices' fill requests and
  acknowledges, about 220 more, from the AXI registers to the band corners. Across 35 um, M3,
  M5 and M7 give about 2,250 vertical tracks, so the buses take under 40% of them.
- The 3.5 um and 2.5 um left between the bands and the grid are keep-out around the slice
  abstracts.

Channels between the slices are 11.9 um, against a limit of 12 um (10 um up to the seventh
placement, where nets from the west column to the vertical channel were routed round the die).
The vertical channel carries the clock trunk and its buffers, ``rst_n`` and ``scan_en``. The
horizontal channel gives the control signals between the west and east bands about 430
horizontal tracks on M4 and M6 (360 at 10 um), since the top cannot cross a slice
horizontally. The 0.1 um below the limit allows for the rounding of the slices' placement
(11.868 and 11.900 um measured).

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ======  =========  =====
ports                                    edge    layers     count
=======================================  ======  =========  =====
``rx_*``                                 west    M4, M6     578
``axi_*``                                east    M4, M6     1,250
``cpl_*``, ``clk``, ``rst_n``            north   M5         132
``scan_*``                               south   M5         65
=======================================  ======  =========  =====

The east edge is the dense one, at one pin every 0.35 um on each of its two layers, which is
about seven M4 tracks and five M6 tracks a pin. The top routes on M1 to M7 and can cross a
slice only vertically on M7, so every horizontal bus runs in a band. M8 and M9 carry power
only.

The longest band routes, counted along the bands from the floorplan above, are all within the
400 um that a cycle allows.

==========================================================  =================
route                                                       length (um)
==========================================================  =================
west feed register to the feeder mux of slice 1 or 3        about 200 to 280
east read data register to the feeder mux of slice 0 or 2   about 200 to 270
``out_*`` of slice 0 or 2 to the write data register        about 200 to 270
``done_*`` of slice 2 or 3 to the merge in the north band   about 160 to 220
==========================================================  =================

Cells and threshold voltages
----------------------------

The product is qualified on a subset of the kit. A script at build time derives the don't-use
list from the installed libraries at all three threshold voltages, and it only removes cells.
The list holds for synthesis, repair, clock tree and hold fixing, and every netlist at both
levels must have zero instances of it.

- four-input and wider NAND, NOR, AND and OR
- AOI and OAI with a three-input group
- full-adder, half-adder and majority cells
- latches other than integrated clock gates
- the smallest fractional drive (the xp33 variants)

We synthesize on LVT, which has no limit. SLVT is allowed on at most 32% of the cells of each
netlist, and is meant for the combine lanes, where the FP64 stages are the deepest logic. The
cell-usage report of the final netlists shows both rules.

Sizes from the first synthesis
------------------------------

The first synthesis at full size measured the slice and the top, and the floorplan script
sized both outlines from it. The figures below come from the runs recorded as the slice's
first placement, its placement with registered ports, and the top's first placement.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first synthesis and placement
   * - slice cells, synthesized
     - about 26,000
     - 40,031 (6,548 flops), of which about 22,600 in the two combine lanes
   * - slice cells, placed
     - 
     - 39,676 and 1,498 taps
   * - slice core
     - 110 x 62 um
     - 136.9 x 76.7 um at 53.9%
   * - top cells, synthesized, slices apart
     - about 22,000
     - 56,641 (15,703 flops) at first, 45,171 (15,916 flops) after the first round of changes
   * - top core
     - 307 x 219 um
     - 382.4 x 273.2 um at 52.0%
   * - placed cells, whole engine
     - about 120,000
     - about 225,000

We keep ``LANES`` at 2. With one lane a slice would save about 11,300 cells and the engine would
come nearer the estimate, but each row would take two passes, so throughput over the slices
would halve and the resident latency would grow past 20 cycles. Both are fixed targets.

The overrun has two causes. The plan's own registers (the ingress buffer, the feed registers,
the park metadata, the capture and AXI data registers) come to about 15,700 flops at the top,
twice what the first estimate allowed for. The combine lanes are about 11,300 cells each,
because separate FP64, FP32 and BF16 adders with prefix carry networks replace the banned adder
cells. A shared FP64 and dual FP32 datapath would bring a lane near 8,000 cells, and remains the
main saving still open.
