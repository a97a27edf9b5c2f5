// Oldest-ready dispatch from the ingress buffer, slice reservations and barriers.
module rae_dispatch
  import rae_pkg::*;
#(
  parameter int unsigned DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [DEPTH-1:0]            entry_valid,
  input  logic [DEPTH-1:0][1:0]       entry_kind,
  input  logic [DEPTH-1:0][1:0]       entry_slice,
  input  logic [DEPTH-1:0]            entry_pair_ok,
  input  logic [DEPTH-1:0]            entry_window_ok,
  input  logic [DEPTH-1:0]            entry_stale,
  input  logic [DEPTH-1:0]            entry_index_ok,
  input  logic [DEPTH-1:0][DEPTH-1:0] entry_older,
  output logic [DEPTH-1:0]            leave,

  input  logic [3:0]                  selected_op,
  input  logic [1:0]                  selected_fmt,
  input  logic [TAG_BITS-1:0]         selected_tag,
  input  logic [15:0]                 dropped_count,

  // feeders
  input  logic [SLICES-1:0]           new_started,
  output logic [SLICES-1:0]           launch,
  output logic [SLICES-1:0]           flush_request,
  output logic                        flush_commit,
  input  logic [SLICES-1:0]           flush_accepted,

  // slice reports
  input  logic [SLICES-1:0]           in_taken,
  input  logic [SLICES-1:0]           in_taken_parked,
  input  logic [SLICES-1:0]           in_taken_allocated,
  input  logic [SLICES-1:0]           in_freed,
  input  logic [1:0]                  park_slot_freed,    // north, south
  input  logic [SLICES-1:0]           update_completed,
  input  logic [SLICES-1:0]           flush_done,
  input  logic [SLICES-1:0]           flush_error,

  // configuration
  output logic                        config_write,
  output logic                        config_commit,

  // top records
  output logic                        record_valid,
  input  logic                        record_ready,
  output logic [2:0]                  record_type,
  output logic [2:0]                  record_status,
  output logic [3:0]                  record_op,
  output logic [1:0]                  record_fmt,
  output logic [TAG_BITS-1:0]         record_tag,
  output logic [1:0]                  record_slice,
  output logic [15:0]                 record_dropped
);

  localparam int unsigned PARK_SLOTS = 64;

  // RESERVATION COUNTERS
  logic [SLICES-1:0][5:0] table_credit;   // free entries less updates launched and not taken
  logic [1:0][6:0]        park_credit;    // free slots less reservations, per bank
  logic [SLICES-1:0][6:0] outstanding;    // updates launched and not completed
  logic [SLICES-1:0]      table_available;
  logic [1:0]             park_available;
  logic [1:0]             park_spare;     // two slots or more
  logic [SLICES-1:0]      slice_idle;
  logic [SLICES-1:0]      feed_free;
  logic [1:0]             bank_launching;
  logic [1:0]             park_ready;
  logic [SLICES-1:0]      slice_ready;
  logic                   all_idle;

  // The counts take a launch at the end of the cycle in which it loads the feeder, one cycle
  // after its pick. Its own slice cannot be picked in that cycle, because the feeder is not
  // free, but the other slice of the bank can, and the bank must then hold a second slot.
  // The launch register drives the feeders' clock gates across the die, so the pick and the
  // counts read a copy of it that stays with dispatch. The copy is held inverted, in
  // launch_held_n, so that synthesis does not merge the two registers.
  logic [SLICES-1:0] launch_held;
  logic [SLICES-1:0] launch_held_n;

  assign launch_held = ~launch_held_n;
  assign bank_launching[0] = launch_held[0] || launch_held[1];
  assign bank_launching[1] = launch_held[2] || launch_held[3];

  always_comb begin
    for (int unsigned b = 0; b < 2; b++) begin
      park_ready[b] = bank_launching[b] ? park_spare[b] : park_available[b];
    end
    for (int unsigned s = 0; s < SLICES; s++) begin
      slice_ready[s] = feed_free[s] && table_available[s] && park_ready[s / 2];
    end
  end

  assign all_idle = &slice_idle;

  // ENTRY CLASSES
  logic [DEPTH-1:0] is_update;
  logic [DEPTH-1:0] is_config;
  logic [DEPTH-1:0] is_barrier;
  logic [DEPTH-1:0] is_commit;
  logic [DEPTH-1:0] update_ok;
  logic [DEPTH-1:0] update_bad_op;
  logic [DEPTH-1:0] update_window;
  logic [DEPTH-1:0] older_any;
  logic [DEPTH-1:0] older_barrier;
  logic [DEPTH-1:0] older_config;
  logic [DEPTH-1:0] older_same_slice;

  always_comb begin
    for (int unsigned i = 0; i < DEPTH; i++) begin
      is_update[i] = entry_valid[i] && entry_kind[i] == KIND_UPDATE;
      is_config[i] = entry_valid[i] && entry_kind[i] == KIND_CONFIG;
      is_barrier[i] = entry_valid[i] && (entry_kind[i] == KIND_COMMIT || entry_kind[i] == KIND_FLUSH);
      is_commit[i] = entry_valid[i] && entry_kind[i] == KIND_COMMIT;
      update_ok[i] = is_update[i] && entry_pair_ok[i] && entry_window_ok[i] && !entry_stale[i];
      update_bad_op[i] = is_update[i] && !entry_pair_ok[i];
      update_window[i] = is_update[i] && entry_pair_ok[i] && !entry_window_ok[i] && !entry_stale[i];
    end
  end

  always_comb begin
    for (int unsigned i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] same_slice;
      for (int unsigned j = 0; j < DEPTH; j++) begin
        same_slice[j] = is_update[j] && entry_slice[j] == entry_slice[i];
      end
      older_any[i] = |entry_older[i];
      older_barrier[i] = |(entry_older[i] & is_barrier);
      older_config[i] = |(entry_older[i] & is_config);
      older_same_slice[i] = |(entry_older[i] & same_slice);
    end
  end

  // FEED REGISTERS
  // We keep our own copy of each feed register's state, so that the pick needs nothing from
  // the feeders, which sit by the slices. A feeder reports the cycle after row 0 of a new
  // update was taken, and row 3 then leaves two cycles later, since the slice holds in_ready
  // high within a burst. The register can be loaded in that cycle. A load follows its pick by
  // one cycle, so a slice can be picked when its register is empty or the countdown is at two
  // or one, and not while its own launch is on the way.
  logic [SLICES-1:0]      feed_occupied;
  logic [SLICES-1:0][1:0] feed_countdown;
  logic [SLICES-1:0]      feed_leaving;

  always_comb begin
    for (int unsigned s = 0; s < SLICES; s++) begin
      feed_leaving[s] = feed_countdown[s] == 2'd1;
      feed_free[s] = !launch_held[s] && (!feed_occupied[s] || feed_countdown[s] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_occupied <= '0;
      feed_countdown <= '0;
    end else begin
      for (int unsigned s = 0; s < SLICES; s++) begin
        feed_occupied[s] <= launch_held[s] || (feed_occupied[s] && !feed_leaving[s]);
        if (new_started[s]) begin
          feed_countdown[s] <= 2'd2;
        end else if (feed_countdown[s] != 2'd0) begin
          feed_countdown[s] <= feed_countdown[s] - 2'd1;
        end
      end
    end
  end

  // RECORD SLOT
  // The completion unit holds one record of dispatch at a time. We follow it with registers
  // of our own, a cycle late and so on the safe side, to keep the completion unit's state out
  // of the pick. A record is posted only when the slot is surely empty, so it is always taken.
  logic record_posted;
  logic record_was_held;
  logic record_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_posted <= 1'b0;
      record_was_held <= 1'b0;
    end else begin
      record_posted <= record_valid;
      record_was_held <= !record_ready;
    end
  end

  assign record_free = !record_valid && !record_posted && !record_was_held;

  // ELIGIBILITY
  // Updates keep their order within a slice. A rejected update with a bad op and fmt pair
  // also waits until its slice has completed everything before it, so that its record
  // follows those of earlier updates to the same line. No update is launched while a record
  // of dispatch may still wait for the merge, which is round robin and would let a later
  // update's record pass a barrier's or a rejected update's.
  // Readiness of the slices is the latest input of the pick, so it enters only the last two
  // levels: every other term, including which older updates wait on which slice, comes from
  // flops alone.
  // An entry stays in the buffer in the cycle after its pick, while it leaves. It still counts
  // as older there, so a barrier or a rejected update behind it waits until the counts hold
  // the launch. An update in that cycle is not picked again because its feeder is not free.
  logic                          barrier_active;
  logic [DEPTH-1:0]              waiting_update;    // may launch once its slice is ready
  logic [DEPTH-1:0]              eligible_other;
  logic [DEPTH-1:0][SLICES-1:0]  slice_select;
  logic [SLICES-1:0][DEPTH-1:0]  slice_member;
  logic [DEPTH-1:0][SLICES-1:0]  older_waiting;
  logic [DEPTH-1:0]              older_other;
  logic [DEPTH-1:0]              eligible;
  logic [DEPTH-1:0]              pick;

  always_comb begin
    for (int unsigned i = 0; i < DEPTH; i++) begin
      waiting_update[i] = !older_barrier[i] && update_ok[i] && !older_same_slice[i] && record_free;
      eligible_other[i] = 1'b0;
      if (!older_barrier[i] && !leave[i]) begin
        if (update_bad_op[i]) begin
          eligible_other[i] = !older_same_slice[i] && slice_idle[entry_slice[i]] && record_free;
        end else if (update_window[i]) begin
          eligible_other[i] = !older_same_slice[i] && record_free;
        end else if (is_config[i]) begin
          eligible_other[i] = !older_config[i] && (entry_index_ok[i] || record_free);
        end else if (is_barrier[i]) begin
          eligible_other[i] = !older_any[i] && all_idle && !barrier_active;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_slice
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign slice_select[i][s] = entry_slice[i] == 2'(s);
      assign slice_member[s][i] = slice_select[i][s];
      assign older_waiting[i][s] = |(entry_older[i] & waiting_update & slice_member[s]);
    end
  end

  always_comb begin
    for (int unsigned i = 0; i < DEPTH; i++) begin
      older_other[i] = |(entry_older[i] & eligible_other);
      eligible[i] = eligible_other[i] || (waiting_update[i] && |(slice_select[i] & slice_ready));
      pick[i] = eligible[i] && !older_other[i] && !(|(older_waiting[i] & slice_ready));
    end
  end

  // PICKED ENTRY
  logic       pick_update_ok;
  logic       pick_bad_op;
  logic       pick_window;
  logic       pick_config;
  logic       pick_config_ok;
  logic       pick_barrier;
  logic       pick_commit;
  logic [1:0] pick_slice;

  always_comb begin
    pick_slice = '0;
    for (int unsigned i = 0; i < DEPTH; i++) begin
      pick_slice = pick_slice | (pick[i] ? entry_slice[i] : 2'd0);
    end
  end

  assign pick_update_ok = |(pick & update_ok);
  assign pick_bad_op = |(pick & update_bad_op);
  assign pick_window = |(pick & update_window);
  assign pick_config = |(pick & is_config);
  assign pick_config_ok = |(pick & is_config & entry_index_ok);
  // A barrier is eligible only with no older entry at all, so nothing older can be eligible
  // or waiting, and its pick is its eligibility. Written so, it needs neither the slices'
  // readiness nor the other entries' eligibility.
  logic [DEPTH-1:0] barrier_pick;

  assign barrier_pick = is_barrier & ~leave & ~older_any & {DEPTH{all_idle && !barrier_active}};
  assign pick_barrier = |barrier_pick;
  assign pick_commit = |(pick & is_commit);

  // BARRIER
  logic [DEPTH-1:0]  barrier_entry;
  logic              barrier_commit;
  logic [SLICES-1:0] barrier_flushed;
  logic              barrier_error;
  logic              barrier_post;

  assign barrier_post = barrier_active && (&barrier_flushed) && record_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_active <= 1'b0;
      barrier_commit <= 1'b0;
      flush_request <= '0;
      barrier_flushed <= '0;
      barrier_error <= 1'b0;
    end else if (pick_barrier) begin
      barrier_active <= 1'b1;
      barrier_commit <= pick_commit;
      flush_request <= '1;
      barrier_flushed <= '0;
      barrier_error <= 1'b0;
    end else begin
      if (barrier_post) begin
        barrier_active <= 1'b0;
      end
      flush_request <= flush_request & ~flush_accepted;
      barrier_flushed <= barrier_flushed | flush_done;
      barrier_error <= barrier_error || |(flush_done & flush_error);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_barrier) begin
      barrier_entry <= pick;
    end
  end

  // LAUNCH REGISTERS
  // The pick ends in these registers, and the entry leaves the buffer, reaches the feeder or
  // the configuration registers, and posts its record in the next cycle. The feeders' clock
  // gates and the payload select then start from flops, since the pick and the wire to the
  // north and south bands do not fit in one cycle.
  logic                  record_valid_next;
  logic [2:0]            record_type_next;
  logic [2:0]            record_status_next;
  logic [1:0]            record_slice_next;
  logic                  record_has_op;
  logic                  record_has_dropped;

  always_comb begin
    record_valid_next = 1'b0;
    record_type_next = REC_UPDATE;
    record_status_next = STATUS_OK;
    record_slice_next = '0;
    if (barrier_post) begin
      record_valid_next = 1'b1;
      record_type_next = barrier_commit ? REC_COMMIT : REC_FLUSH;
      record_status_next = barrier_error ? STATUS_WRITE_ERROR : STATUS_OK;
    end else if (pick_bad_op || pick_window) begin
      record_valid_next = 1'b1;
      record_status_next = pick_bad_op ? STATUS_BAD_OP : STATUS_WINDOW;
      record_slice_next = pick_slice;
    end else if (pick_config && !pick_config_ok) begin
      record_valid_next = 1'b1;
      record_type_next = REC_CONFIG_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave <= '0;
      launch <= '0;
      launch_held_n <= '1;
      config_write <= 1'b0;
      config_commit <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      leave <= barrier_post ? barrier_entry : (pick_barrier ? '0 : pick);
      launch <= pick_update_ok ? SLICES'(1) << pick_slice : '0;
      launch_held_n <= ~(pick_update_ok ? SLICES'(1) << pick_slice : '0);
      config_write <= pick_config_ok;
      config_commit <= barrier_post && barrier_commit;
      record_valid <= record_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    record_type <= record_type_next;
    record_status <= record_status_next;
    record_slice <= record_slice_next;
    record_has_op <= pick_bad_op || pick_window;
    record_has_dropped <= barrier_post;
  end

  assign flush_commit = barrier_commit;

  // TOP RECORDS
  // Op, fmt and tag come from the leaving entry, which the ingress selects by leave.
  assign record_op = record_has_op ? selected_op : '0;
  assign record_fmt = record_has_op ? selected_fmt : '0;
  assign record_tag = selected_tag;
  assign record_dropped = record_has_dropped ? dropped_count : '0;

  // REPORTS
  // The slices, the park banks and the completion unit report from across the die, so their
  // reports are registered here. A report thus reaches the counts a cycle late, which holds
  // a reservation one cycle longer and never frees one early.
  logic [SLICES-1:0] taken;
  logic [SLICES-1:0] taken_parked;
  logic [SLICES-1:0] taken_allocated;
  logic [SLICES-1:0] freed;
  logic [1:0]        slot_freed;
  logic [SLICES-1:0] completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      taken_parked <= '0;
      taken_allocated <= '0;
      freed <= '0;
      slot_freed <= '0;
      completed <= '0;
    end else begin
      taken <= in_taken;
      taken_parked <= in_taken_parked;
      taken_allocated <= in_taken_allocated;
      freed <= in_freed;
      slot_freed <= park_slot_freed;
      completed <= update_completed;
    end
  end

  // COUNTER UPDATES
  // Every term of the counts comes from a flop. Whether a count is zero, and for a bank
  // whether it is below two, is kept in a flop of its own, so that the pick starts from flops.
  logic [SLICES-1:0]      table_return;
  logic [SLICES-1:0]      park_release;
  logic [SLICES-1:0][5:0] table_credit_next;
  logic [SLICES-1:0][6:0] outstanding_next;
  logic [1:0][6:0]        park_credit_next;

  assign table_return = taken & ~taken_allocated;
  assign park_release = taken & ~taken_parked;

  always_comb begin
    for (int unsigned s = 0; s < SLICES; s++) begin
      table_credit_next[s] = table_credit[s] + 6'(table_return[s]) + 6'(freed[s]) - 6'(launch_held[s]);
      outstanding_next[s] = outstanding[s] - 7'(completed[s]) + 7'(launch_held[s]);
    end
    for (int unsigned b = 0; b < 2; b++) begin
      park_credit_next[b] = park_credit[b] + 7'(park_release[2*b]) + 7'(park_release[2*b+1])
                          + 7'(slot_freed[b]) - 7'(bank_launching[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int unsigned s = 0; s < SLICES; s++) begin
        table_credit[s] <= 6'(ENTRIES);
        table_available[s] <= 1'b1;
        outstanding[s] <= 7'd0;
        slice_idle[s] <= 1'b1;
      end
      for (int unsigned b = 0; b < 2; b++) begin
        park_credit[b] <= 7'(PARK_SLOTS);
        park_available[b] <= 1'b1;
        park_spare[b] <= 1'b1;
      end
    end else begin
      for (int unsigned s = 0; s < SLICES; s++) begin
        table_credit[s] <= table_credit_next[s];
        table_available[s] <= table_credit_next[s] != 6'd0;
        outstanding[s] <= outstanding_next[s];
        slice_idle[s] <= outstanding_next[s] == 7'd0;
      end
      for (int unsigned b = 0; b < 2; b++) begin
        park_credit[b] <= park_credit_next[b];
        park_available[b] <= park_credit_next[b] != 7'd0;
        park_spare[b] <= park_credit_next[b] > 7'd1;
      end
    end
  end

endmodule
