Interface of the remote accumulate engine
=========================================

The engine (``rae``) receives accumulate updates from the receive pipeline, one 64-byte line
per flit, applies them to lines that it keeps resident on chip, fetches and writes back those
lines over a 512-bit AXI4 master, and reports every packet on a 128-bit completion stream.
This note gives what is seen at the ports and in the configuration registers, to the level a
testbench needs. Everything is clocked by the rising edge of ``clk``. The encodings are also
in ``rtl/rae_pkg.sv``.

Ports of ``rae``
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``rx_valid``
     - in
     - 1
     - a flit is on ``rx_header`` and ``rx_payload`` this cycle
   * - ``rx_header``
     - in
     - 64
     - packet header, see below
   * - ``rx_payload``
     - in
     - 512
     - 64 bytes of operand data, byte ``i`` on bits ``8i+7:8i``
   * - ``rx_credit``
     - out
     - 1
     - one credit returned to the sender in each cycle it is high
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4 master, 48-bit address, 512-bit data, see below
   * - ``cpl_valid``
     - out
     - 1
     - a completion record is on ``cpl_data``
   * - ``cpl_ready``
     - in
     - 1
     - the transmit pipeline takes the record
   * - ``cpl_data``
     - out
     - 128
     - completion record, see below
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in function
   * - ``scan_in``
     - in
     - 48
     - scan chain inputs
   * - ``scan_out``
     - out
     - 48
     - scan chain outputs

Ingress
-------

The receive pipeline sends one flit per credit. ``rx_credit`` high in a cycle returns one
credit. After reset the engine returns exactly 9 credits, at most one per cycle, the first
within two cycles after reset ends, and then one more each time a flit leaves its ingress
buffer. A flit is taken at every rising edge at which ``rx_valid`` is high, except in reset and
at the edge that ends it. The engine counts the credits it has returned and not yet had used.
A flit that arrives while that count is zero is dropped, and the 16-bit saturating count of
dropped flits is reported in flush and commit records.

Header format:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - kind
     - 0 update, 1 configuration write, 2 commit, 3 flush
   * - 61:58
     - op
     - update operation, see below
   * - 57:56
     - fmt
     - element format: 0 64-bit, 1 32-bit, 2 BF16, 3 reserved
   * - 55:42
     - tag
     - echoed in the completion record
   * - 41:0
     - line
     - line address, byte address bits 47:6; register index for a configuration write

Operations apply element by element to the resident line ``L`` and the payload ``P``, with
little-endian elements (element ``k`` of a 64-bit format is bits ``64k+63:64k`` of the line,
where line byte ``i`` is bits ``8i+7:8i`` exactly as on ``axi_wdata``):

.. list-table::
   :header-rows: 1

   * - op
     - name
     - formats
     - result
   * - 0
     - add
     - 64-bit, 32-bit
     - ``L + P`` modulo 2^64 or 2^32
   * - 1
     - smin
     - 64-bit, 32-bit
     - signed minimum
   * - 2
     - smax
     - 64-bit, 32-bit
     - signed maximum
   * - 3
     - umin
     - 64-bit, 32-bit
     - unsigned minimum
   * - 4
     - umax
     - 64-bit, 32-bit
     - unsigned maximum
   * - 5
     - and
     - 64-bit, 32-bit
     - ``L & P``
   * - 6
     - or
     - 64-bit, 32-bit
     - ``L | P``
   * - 7
     - xor
     - 64-bit, 32-bit
     - ``L ^ P``
   * - 8
     - fadd
     - FP64 (fmt 0), FP32 (fmt 1), BF16 (fmt 2)
     - IEEE 754 addition ``L + P``

Every other pair of op and fmt is invalid. An invalid update completes with status 1, also when
its line lies outside the window, and changes nothing. Floating-point addition rounds to
nearest even, takes and returns subnormal numbers as they are, and returns the canonical quiet
NaN (FP64 ``0x7FF8000000000000``, FP32 ``0x7FC00000``, BF16 ``0x7FC0``) for every NaN result,
including the sum of two infinities of opposite sign. An exact zero sum is +0, except that -0 +
-0 is -0. No exception flags are kept. BF16 is the upper half of FP32 (8-bit exponent, 7-bit
fraction) and is rounded as its own format.

A configuration write takes its register index from the line field and its value from
``rx_payload[63:0]``. It writes the shadow register set and posts no record, unless the index
is not in the table below, in which case it posts a configuration error record and changes
nothing. A commit copies the shadow set to the active set.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - index
     - bits of the value
     - field
     - reset
   * - 0
     - 3:0 cache, 6:4 prot, 10:7 qos
     - ``AxCACHE``, ``AxPROT`` and ``AxQOS`` of every read and write
     - cache 0011, prot 000, qos 0000
   * - 1
     - 47:6
     - window base, the lowest line inside the window
     - 0
   * - 2
     - 47:6
     - window limit, the highest line inside the window
     - all ones
   * - 3
     - 5:0
     - eviction watermark, in free table entries; 0 acts as 1
     - 4
   * - 4
     - 15:0
     - idle write-back interval in cycles; 0 turns it off
     - 0

Other bits of the value are ignored. Only the active set acts. An update whose line lies
outside the window (below base or above limit) completes with status 2 and changes nothing.

When a slice has fewer free table entries than the watermark, it takes its least recently used
line that has no update in flight or parked and no write-back pending, and writes it back if it
is dirty or frees it if it is clean. The time from a shortage to that write-back or free is not
bounded, since the search moves one recency position a cycle and can take several tens of
cycles. Lines whose write-back is in flight count as free for this comparison, so one shortage
starts one write-back and not all of them. When the idle interval is not zero and a slice has
taken no new update for that many cycles, it writes back every dirty line it holds, and the
lines stay resident.

Completion
----------

``cpl_valid`` and ``cpl_ready`` are a valid/ready pair: a record is transferred in a cycle in
which both are high, and ``cpl_data`` holds while ``cpl_valid`` is high and ``cpl_ready`` low.
Every update, flush and commit gets exactly one record. Configuration writes get one only
when they fail.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - type
     - 0 update, 1 flush, 2 commit, 3 configuration error, 4 host write error
   * - 5:3
     - status
     - 0 ok, 1 invalid op and fmt, 2 outside the window, 3 fill error, 4 write-back error
   * - 9:6
     - op
     - the update's op
   * - 11:10
     - fmt
     - the update's fmt
   * - 25:12
     - tag
     - the packet's tag (update, flush, commit, configuration error)
   * - 27:26
     - slice
     - the slice that served the update or issued the failed write
   * - 69:28
     - line
     - host write error only: the line whose write failed
   * - 85:70
     - dropped
     - flush and commit only: count of dropped flits since reset, taken when the record is posted
   * - 127:86
     - 
     - zero

Fields that the table does not give for a type are zero. A flush or commit record has status 4
when an error response arrives for a write-back of a slice after the barrier has reached that
slice, which happens once every earlier update has completed, or later while the slice's
write-back rows wait on the W channel. An earlier error response is reported by its host write
error record alone. A host write error record, with status 4, is posted for every write-back
whose response is an error, including those of a flush. A host write error record and a flush
or commit record come out in either order. A configuration error record has status 0. An update
rejected with status 1 or 2 carries in its slice field the slice that its line hashes to.

Host port
---------

The engine is an AXI4 master with one ID for reads and one for writes, and no ID signals
(taken as ID 0). Every read fetches one line: ``arlen`` 0, ``arsize`` 6, ``arburst`` INCR,
``araddr`` the line address with six zero bits below it. Every write is a single beat of a
whole line with ``wstrb`` all ones and ``wlast`` high, ``awlen``, ``awsize`` and ``awburst`` as
for reads. ``awvalid`` and ``wvalid`` rise in the same cycle, and each stays high until its
own handshake. Cache, prot and qos come from the active configuration. ``axlock`` is 0. At
most 16 reads and 16 writes are outstanding. Responses to each channel return in order. A
response of SLVERR or DECERR is an error, OKAY and EXOKAY are not. ``axi_rlast`` is not read.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[47:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``,
       ``axi_awburst[1:0]``, ``axi_awlock``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]``, ``axi_awqos[3:0]``
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[511:0]``, ``axi_wstrb[63:0]``, ``axi_wlast``
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[47:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``,
       ``axi_arburst[1:0]``, ``axi_arlock``, ``axi_arcache[3:0]``, ``axi_arprot[2:0]``, ``axi_arqos[3:0]``
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[511:0]``, ``axi_rresp[1:0]``, ``axi_rlast``

Order and outcome where requests meet
-------------------------------------

- Updates to one line take effect in their arrival order, and each sees the result of the one
  before it, whether the line was resident, being fetched, or being written back. Their
  records come out in that order too.
- Records of updates to different lines come out in any order.
- An update to a line that is not resident fetches it. The update, and every later one to that
  line, waits until the fill has arrived, and then all are applied in arrival order.
- A fill with an error response fails the line. The updates parked behind that fill complete
  with status 3 and change nothing, and so does a new update that reaches the line's slice
  while they are still being replayed. Once they have all been replayed, the next update to the
  line, including one that waited in the ingress buffer, fetches it again and is applied to the
  new read.
- An update to a line whose write-back is in flight proceeds, and leaves the line dirty. A
  second write-back of a line never starts before the first one's response.
- A write-back with an error response posts a host write error record. The line is taken as
  written, and the host memory of that line is undefined from then on.
- A flush is a barrier. It starts once every earlier update has completed, then writes back
  every dirty line, waits for the responses of every write-back issued before its record, and
  drops every resident line, and then posts its record. Every earlier packet's record,
  configuration error records included, comes out before it. Packets after it wait in the
  ingress buffer until its record is posted. An update after the flush fetches its line again,
  so the host may change lines between a flush record and the next update.
- A commit is the same barrier. It also copies the shadow registers to the active set just
  before its record is posted. No line is fetched under one set and written back under another.
- Configuration writes take effect on the shadow set in arrival order, and never overtake an
  earlier commit.
- No record of a packet taken after a flush or commit comes out on ``cpl_*`` before the
  barrier's record.
- A line is never read from the host while a write-back of it has no response yet.
- A new ``awvalid`` never rises while an older W beat is pending, and a new ``wvalid`` never
  rises while an older AW is pending.
- A credit returned in cycle t covers flits from cycle t+1 on.
- Between barriers, updates to different slices are served in any order. The engine never
  stops taking flits while it has credits out, and all its internal buffers (park slots, table
  entries, completion queues) are reserved so that no full buffer stops a fill or a replay.

Reset
-----

``rst_n`` resets the whole engine. The receive pipeline's credit counter and the host interface
must be reset together with it, so the sender holds no credits after reset and no response to a
transaction issued before reset arrives after it. Reset is sampled at the rising edge of
``clk``, and ``rst_n`` low at one rising edge resets the engine fully. From the first edge at
which ``rst_n`` is low until reset ends, ``rx_credit``, ``cpl_valid``, ``axi_awvalid``,
``axi_wvalid``, ``axi_arvalid``, ``axi_bready`` and ``axi_rready`` are low, and ``rx_valid`` is
ignored. Reset ends at the first rising edge of ``clk`` at which ``rst_n`` is high. The engine
registers ``rst_n``, so ``rx_valid`` is still ignored at that edge, and the first credit comes
in the second cycle after it. The sender must use a returned credit within two cycles for the
engine to reach one update per cycle, since the round trip of a credit is six cycles, up to
nine when a flit waits for its slice, and the engine has nine. Resident lines, parked updates
and the configuration are lost, the configuration returns to its reset values, and dirty data
is not written back. The macros keep their contents, which the engine never reads before
writing.

Scan
----

In scan shift (``scan_en`` high, ``clk`` at 100 MHz) every flip-flop is on one of 48 chains
from ``scan_in[i]`` to ``scan_out[i]``, of at most 1,000 flops each. Chain ``i`` below 32 runs
through the top's own flops and then through chain ``i mod 8`` of slice ``i div 8``. Chains
32 to 47 hold top flops only. The chain flops are SDFHx1 cells, whose only output is QN, so a
chain inverts the data at every flop. In function ``scan_en`` is low and
``scan_out`` carries no meaning.

Ports of the slice partition ``rae_slice``
-------------------------------------------

Four copies of ``rae_slice`` sit under the top. Each holds up to 32 lines and processes one
128-bit row per cycle. The slice takes a whole update as four rows (row ``r`` is bytes
``16r`` to ``16r+15`` of the line). All streams are valid/ready pairs, and the rows of one
burst are consecutive on their stream. The header fields on ``in_*`` and ``out_*`` hold for
every row of a burst.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - as at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - 8 scan chains
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - row stream into the slice
   * - ``in_kind``
     - in
     - 2
     - 0 new update, 1 fill, 2 replay of a parked update, 3 flush or commit (one transfer, row 0)
   * - ``in_row``
     - in
     - 2
     - row number, 0 to 3
   * - ``in_data``
     - in
     - 128
     - payload row of an update or replay, line row of a fill
   * - ``in_op``, ``in_fmt``, ``in_tag``
     - in
     - 4, 2, 14
     - update and replay; with ``in_kind`` 3, ``in_op`` 0 is a flush and 1 a commit
   * - ``in_line``
     - in
     - 42
     - new update
   * - ``in_entry``
     - in
     - 5
     - fill and replay: the table entry
   * - ``in_error``
     - in
     - 1
     - fill: the read had an error response, and the rows carry no data
   * - ``in_watermark``, ``in_idle_interval``
     - in
     - 6, 16
     - active configuration, static between commits
   * - ``in_taken``
     - out
     - 1
     - a new update's row 0 left S1 this cycle
   * - ``in_taken_parked``, ``in_taken_allocated``
     - out
     - 1, 1
     - with ``in_taken``: the update parked, the update allocated a table entry
   * - ``in_freed``, ``in_freed_entry``
     - out
     - 1, 5
     - a table entry was freed this cycle, and its number
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - row stream out of the slice
   * - ``out_kind``
     - out
     - 1
     - 0 parked update, 1 write-back
   * - ``out_row``, ``out_data``
     - out
     - 2, 128
     - row number and row
   * - ``out_op``, ``out_fmt``, ``out_tag``
     - out
     - 4, 2, 14
     - parked update
   * - ``out_entry``
     - out
     - 5
     - parked update and write-back
   * - ``out_line``
     - out
     - 42
     - write-back
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1
     - fill request
   * - ``fill_req_line``, ``fill_req_entry``
     - out
     - 42, 5
     - line to fetch and the entry it fills
   * - ``fill_ack_valid``
     - in
     - 1
     - the response of a write-back of this slice, in issue order
   * - ``fill_ack_entry``, ``fill_ack_error``
     - in
     - 5, 1
     - its entry, and whether the response was an error
   * - ``done_valid``, ``done_ready``
     - out, in
     - 1
     - completion records of the slice
   * - ``done_kind``
     - out
     - 1
     - 0 update, 1 flush finished
   * - ``done_status``, ``done_op``, ``done_fmt``, ``done_tag``
     - out
     - 3, 4, 2, 14
     - as in the completion record

The slice's ``in_ready`` comes from a register and depends on no input of the same cycle.
Within a burst it stays high. Between bursts it is high only when the slice has room for a new
update, that is a free completion place and room for the four rows of a park, so a fill, a
replay or a flush waits for that room as well. It is low during reset and in the first cycle
after reset ends. The top may replace an offered new update by a fill or a replay until row 0
is taken, and never changes a burst after that.

The slice relies on the top for three reservations. The top launches a new update to a slice
only when that slice then still has a free table entry for it and its park bank a free slot,
counting the updates already launched; it counts a slice's free entries as 32 after reset,
less one for each ``in_taken_allocated`` and plus one for each ``in_freed``. The top sends
replay rows of an entry only after the fill rows of that entry. Fills of different entries may
arrive in any order. The top sends a flush only when every update it has sent to the slice has
completed.

A flush makes the slice write back every dirty line, wait for the responses of all its
write-backs, including those issued before the flush, free every entry (one ``in_freed`` pulse
each), and then post one record of kind 1, with status 4 if any response after the cycle in
which the flush was taken on ``in_*`` was an error (one in that cycle may count or not). The
slice treats a commit exactly as a flush and does not read ``in_op``
on it.

A slice never waits on ``fill_req_ready`` in S1. It marks the entry as wanting a fill and
offers the requests from those marks. The top keeps, for each slice entry, whether its fill
rows have been sent, sets it when row 3 of the fill leaves the feeder and clears it on
``in_freed`` for that entry, and replays parked updates of an entry only while it is set.
