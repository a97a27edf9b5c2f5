// Line table of the slice: resident lines, their state, and the S1 decision for each burst.
module rae_line_table
  import rae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // S1 BURST HEAD
  input  logic                  s0_valid,
  input  logic                  s0_first,
  input  logic [1:0]            s0_kind,
  input  logic                  s0_writeback,
  input  logic [LINE_BITS-1:0]  s0_line,
  input  logic [ENTRY_BITS-1:0] s0_entry,
  input  logic                  s0_error,

  // S1 DECISION
  output logic                  decide_read,
  output logic                  decide_write,
  output logic                  decide_lane,
  output logic [1:0]            decide_mode,
  output logic                  decide_out,
  output logic                  decide_record,
  output logic                  decide_counted,
  output logic [ENTRY_BITS-1:0] decide_entry,
  output logic [2:0]            decide_status,
  output logic                  barrier_start,

  // NEW UPDATE REPORTS
  output logic                  in_taken,
  output logic                  in_taken_parked,
  output logic                  in_taken_allocated,
  output logic                  in_freed,
  output logic [ENTRY_BITS-1:0] in_freed_entry,

  // RECORDS AT W
  input  logic                  retire_valid,

  // WRITE-BACK AND FREE
  input  logic                  writeback_start,
  input  logic [ENTRY_BITS-1:0] writeback_entry,
  output logic [LINE_BITS-1:0]  writeback_line,
  input  logic                  ack_valid,
  input  logic [ENTRY_BITS-1:0] ack_entry,
  input  logic                  free_request_valid,
  input  logic [ENTRY_BITS-1:0] free_request_entry,

  // FILL REQUESTS
  output logic                  fill_req_valid,
  input  logic                  fill_req_ready,
  output logic [LINE_BITS-1:0]  fill_req_line,
  output logic [ENTRY_BITS-1:0] fill_req_entry,

  // EVICTION INPUTS
  input  logic [5:0]            watermark,      // at least 1
  output logic [ENTRIES-1:0]    dirty_ready,
  output logic [ENTRIES-1:0]    dirty_unpending,
  output logic [ENTRIES-1:0]    clean_ready,
  output logic [ENTRIES-1:0]    failed_ready,
  output logic                  any_in_use,
  output logic                  any_dirty,
  output logic                  any_pending,
  output logic                  evicting,
  output logic                  touch_valid,
  output logic [ENTRY_BITS-1:0] touch_entry
);

  // ENTRY STATE
  logic [LINE_BITS-1:0] line [ENTRIES];
  logic [ENTRIES-1:0]   in_use;
  logic [ENTRIES-1:0]   filling;
  logic [ENTRIES-1:0]   failed;
  logic [ENTRIES-1:0]   dirty;
  logic [ENTRIES-1:0]   pending;          // write-back issued, response not yet in
  logic [ENTRIES-1:0]   parked;           // parked updates not yet replayed
  logic [6:0]           parked_count [ENTRIES];   // valid while parked is set
  logic [ENTRIES-1:0]   fill_wanted;      // allocated, fill request not yet picked

  logic [ENTRIES-1:0]    idle;
  logic [ENTRIES-1:0]    settled;
  logic [ENTRY_BITS-1:0] fill_pick;
  logic [ENTRY_BITS-1:0] fill_next_pick;
  logic                  fill_pick_free;
  logic                  fill_load;

  // UPDATES IN FLIGHT
  // Updates between S1 and their record at W, oldest first. A burst that records takes at
  // least four cycles at S1 and retires ten cycles after its head, so three places suffice.
  logic [ENTRY_BITS-1:0] flight_entry [3];
  logic [2:0]            flight_valid;
  logic [1:0]            flight_push_slot;
  logic [1:0]            flight_pop_slot;
  logic                  flight_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_push_slot <= '0;
      flight_pop_slot <= '0;
    end else begin
      if (retire_valid) begin
        flight_valid[flight_pop_slot] <= 1'b0;
        flight_pop_slot <= (flight_pop_slot == 2'd2) ? 2'd0 : flight_pop_slot + 1'b1;
      end
      if (flight_push) begin
        flight_valid[flight_push_slot] <= 1'b1;
        flight_push_slot <= (flight_push_slot == 2'd2) ? 2'd0 : flight_push_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_push) begin
      flight_entry[flight_push_slot] <= decide_entry;
    end
  end

  always_comb begin
    idle = '1;
    for (int k = 0; k < 3; k++) begin
      if (flight_valid[k]) begin
        idle[flight_entry[k]] = 1'b0;
      end
    end
  end

  assign settled = idle & ~parked & ~pending;

  // HEAD OF BURST
  logic head;
  logic lookup;
  logic replay;
  logic fill;
  logic writeback;
  logic [ENTRIES-1:0] addressed;

  assign head = s0_valid & s0_first;
  assign lookup = head & ~s0_writeback & (s0_kind == IN_UPDATE);
  assign replay = head & ~s0_writeback & (s0_kind == IN_REPLAY);
  assign fill = head & ~s0_writeback & (s0_kind == IN_FILL);
  assign writeback = head & s0_writeback;
  assign barrier_start = head & ~s0_writeback & (s0_kind == IN_FLUSH);

  always_comb begin
    addressed = '0;
    addressed[s0_entry] = 1'b1;
  end

  // ASSOCIATIVE LOOKUP
  logic [ENTRIES-1:0]   match;
  logic                 hit;
  logic                 hit_waits;
  logic [ENTRY_BITS-1:0] hit_entry;

  // A failed entry with nothing parked takes no new update, so one that arrives after its
  // parked updates misses and allocates an entry of its own, which reads the line again. While
  // parked updates remain, a new update still parks behind them, since the park of an earlier
  // one may not yet have reached its list, and a new entry's replays could overtake it.
  logic [ENTRIES-1:0] closed;

  assign closed = failed & ~parked;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign match[e] = in_use[e] & ~closed[e] & (line[e] == s0_line);
  end

  always_comb begin
    hit_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match[e]) begin
        hit_entry = hit_entry | ENTRY_BITS'(e);
      end
    end
  end

  assign hit = |match;
  assign hit_waits = |(match & (filling | parked));

  // ALLOCATION POINTER
  logic [ENTRY_BITS-1:0] free_first;
  logic [ENTRY_BITS-1:0] allocate_entry;

  rae_first_set u_free_pick (
    .vector(~in_use),
    .index(free_first)
  );

  // The pointer is one cycle old. Only an allocation takes a free entry, and two
  // allocations are at least four cycles apart, so the registered entry is still free.
  always_ff @(posedge clk) begin
    allocate_entry <= free_first;
  end

  // DECISION
  logic replay_failed;
  logic update_parks;
  logic update_allocates;
  logic update_proceeds;
  logic combine;
  logic complete;
  logic fill_writes;

  assign replay_failed = |(addressed & failed);
  assign update_allocates = lookup & ~hit;
  assign update_parks = lookup & hit & hit_waits | update_allocates;
  assign update_proceeds = lookup & hit & ~hit_waits;
  assign combine = update_proceeds | replay & ~replay_failed;
  assign complete = replay & replay_failed;
  assign fill_writes = fill & ~s0_error;

  assign decide_read = combine | writeback;
  assign decide_write = combine | fill_writes;
  assign decide_lane = combine | fill_writes | update_parks | writeback;
  assign decide_mode = combine ? 2'd0 : writeback ? 2'd2 : 2'd1;
  assign decide_out = update_parks | writeback;
  assign decide_record = combine | complete;
  assign decide_counted = update_proceeds | replay;
  assign flight_push = decide_counted;
  assign decide_entry = lookup ? (hit ? hit_entry : allocate_entry) : s0_entry;

  assign decide_status = complete ? STATUS_FILL_ERROR : STATUS_OK;

  // FREE
  logic [ENTRIES-1:0] free_ok;
  logic               free_fire;
  logic [ENTRIES-1:0] freeing;

  // A free waits for a cycle without a burst head at S1, so that a lookup never meets it.
  assign free_ok = clean_ready | failed_ready;
  assign free_fire = free_request_valid & free_ok[free_request_entry] & ~head;

  always_comb begin
    freeing = '0;
    freeing[free_request_entry] = free_fire;
  end

  // REPORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_taken <= 1'b0;
      in_taken_parked <= 1'b0;
      in_taken_allocated <= 1'b0;
      touch_valid <= 1'b0;
    end else begin
      in_taken <= lookup;
      in_taken_parked <= update_parks;
      in_taken_allocated <= update_allocates;
      touch_valid <= update_parks | update_proceeds | replay | free_fire;
    end
  end

  always_ff @(posedge clk) begin
    touch_entry <= free_fire ? free_request_entry : decide_entry;
    if (free_fire) begin
      in_freed_entry <= free_request_entry;
    end
  end

  // ALLOCATION LINE WRITE AT S2
  // The line register is written one cycle after S1 from the held S0 line, so that its
  // clock gate is enabled from a flop. Row 1 of the burst keeps the same line in S0.
  logic                  allocate_late;
  logic [ENTRY_BITS-1:0] allocate_late_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_late <= 1'b0;
    end else begin
      allocate_late <= update_allocates;
    end
  end

  always_ff @(posedge clk) begin
    allocate_late_entry <= allocate_entry;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_line
    logic line_write;
    logic line_gated_clk;

    assign line_write = allocate_late & (allocate_late_entry == ENTRY_BITS'(e));

    rae_clock_gate u_gate (
      .clk(clk),
      .enable(line_write),
      .scan_en(scan_en),
      .gated_clk(line_gated_clk)
    );

    logic [LINE_BITS-1:0] line_address;

    always_ff @(posedge line_gated_clk) begin
      line_address <= s0_line;
    end

    assign line[e] = line_address;
  end

  // PARKED COUNT UPDATE AT S2
  // An allocation sets the count to one, so the counts need no reset.
  logic                  park_step;
  logic                  park_step_up;
  logic                  park_step_first;
  logic [ENTRY_BITS-1:0] park_step_entry;
  logic [6:0]            park_step_old;
  logic [6:0]            park_step_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_step <= 1'b0;
    end else begin
      park_step <= update_parks | replay;
    end
  end

  always_ff @(posedge clk) begin
    park_step_up <= lookup;
    park_step_first <= update_allocates;
    park_step_entry <= decide_entry;
  end

  assign park_step_old = parked_count[park_step_entry];

  always_comb begin
    if (park_step_first) begin
      park_step_count = 7'd1;
    end else if (park_step_up) begin
      park_step_count = park_step_old + 1'b1;
    end else begin
      park_step_count = park_step_old - 1'b1;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_parked_count
    logic count_write;
    logic count_gated_clk;
    logic [6:0] count;

    assign count_write = park_step & (park_step_entry == ENTRY_BITS'(e));

    rae_clock_gate u_gate (
      .clk(clk),
      .enable(count_write),
      .scan_en(scan_en),
      .gated_clk(count_gated_clk)
    );

    always_ff @(posedge count_gated_clk) begin
      count <= park_step_count;
    end

    assign parked_count[e] = count;
  end

  // PER-ENTRY STATE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate;
    logic proceed;
    logic parks;
    logic park_write;

    assign allocate = update_allocates & (allocate_entry == ENTRY_BITS'(e));
    assign proceed = lookup & match[e] & ~filling[e] & ~parked[e];
    assign parks = lookup & match[e] & (filling[e] | parked[e]) | allocate;
    assign park_write = park_step & (park_step_entry == ENTRY_BITS'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_use[e] <= 1'b0;
        filling[e] <= 1'b0;
        failed[e] <= 1'b0;
        dirty[e] <= 1'b0;
        pending[e] <= 1'b0;
        parked[e] <= 1'b0;
        fill_wanted[e] <= 1'b0;
      end else begin
        if (allocate) begin
          in_use[e] <= 1'b1;
        end else if (freeing[e]) begin
          in_use[e] <= 1'b0;
        end

        if (allocate) begin
          filling[e] <= 1'b1;
        end else if (fill & addressed[e]) begin
          filling[e] <= 1'b0;
        end

        if (allocate | freeing[e]) begin
          failed[e] <= 1'b0;
        end else if (fill & addressed[e] & s0_error) begin
          failed[e] <= 1'b1;
        end

        if (allocate | writeback & addressed[e]) begin
          dirty[e] <= 1'b0;
        end else if (proceed | replay & addressed[e] & ~failed[e]) begin
          dirty[e] <= 1'b1;
        end

        if (writeback_start & (writeback_entry == ENTRY_BITS'(e))) begin
          pending[e] <= 1'b1;
        end else if (ack_valid & (ack_entry == ENTRY_BITS'(e))) begin
          pending[e] <= 1'b0;
        end

        if (allocate_late & (allocate_late_entry == ENTRY_BITS'(e))) begin
          fill_wanted[e] <= 1'b1;
        end else if (fill_pick_free & (fill_next_pick == ENTRY_BITS'(e))) begin
          fill_wanted[e] <= 1'b0;
        end

        // The flag is set at S1 and cleared only by the count update a cycle later.
        if (parks) begin
          parked[e] <= 1'b1;
        end else if (park_write & (park_step_count == 7'd0)) begin
          parked[e] <= 1'b0;
        end
      end
    end
  end

  // FREE COUNT AND WATERMARK
  // A line whose write-back is in flight counts as free already, because it can be freed
  // once its response is in. Otherwise every dirty line would be written back while the
  // first response is awaited. The count follows the registered copies of allocation and
  // free, and eviction follows the count a cycle later.
  logic [5:0] spare;              // free entries and entries with a write-back pending
  logic [1:0] spare_gained;
  logic [1:0] spare_lost;

  assign spare_gained = {1'b0, in_freed} + {1'b0, writeback_start};
  assign spare_lost = {1'b0, allocate_late} + {1'b0, ack_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare <= 6'd32;
      in_freed <= 1'b0;
      evicting <= 1'b0;
    end else begin
      spare <= spare + {4'd0, spare_gained} - {4'd0, spare_lost};
      in_freed <= free_fire;
      evicting <= spare < watermark;
    end
  end

  // FILL REQUESTS AND LINE READ PORT
  // One 32-to-1 read of a line address serves the fill requests and the write-backs. A
  // write-back start takes it, and the fill request waits a cycle. An entry is picked a cycle
  // or more ahead of its request and leaves fill_wanted when picked, so that neither the read
  // nor the search waits on fill_req_ready.
  logic [ENTRY_BITS-1:0] read_entry;
  logic [LINE_BITS-1:0]  read_line;
  logic                  fill_pick_valid;

  rae_first_set u_fill_pick (
    .vector(fill_wanted),
    .index(fill_next_pick)
  );

  assign fill_load = fill_pick_valid & ~writeback_start & (~fill_req_valid | fill_req_ready);
  assign fill_pick_free = ~fill_pick_valid | fill_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pick_valid <= 1'b0;
    end else if (fill_pick_free) begin
      fill_pick_valid <= |fill_wanted;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pick_free) begin
      fill_pick <= fill_next_pick;
    end
  end

  assign read_entry = writeback_start ? writeback_entry : fill_pick;
  assign read_line = line[read_entry];
  assign writeback_line = read_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
    end else if (fill_load) begin
      fill_req_valid <= 1'b1;
    end else if (fill_req_ready) begin
      fill_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_req_line <= read_line;
      fill_req_entry <= fill_pick;
    end
  end

  // STATE VECTORS
  assign dirty_ready = in_use & dirty & settled;
  assign dirty_unpending = in_use & dirty & ~pending;
  assign clean_ready = in_use & ~filling & ~failed & ~dirty & settled;
  assign failed_ready = in_use & failed & settled;
  assign any_in_use = |in_use;
  assign any_dirty = |(in_use & dirty);
  assign any_pending = |pending;

endmodule
