// Input stage S0: burst admission, reservations and write-back bursts inserted between bursts.
module rae_slice_input
  import rae_pkg::*;
#(
  parameter int unsigned LANES = 2,
  parameter int unsigned DONE_PLACES = 4,
  parameter int unsigned OUT_ROWS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ROW STREAM IN
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [1:0]            in_kind,
  input  logic [1:0]            in_row,
  input  logic [ROW_BITS-1:0]   in_data,
  input  logic [3:0]            in_op,
  input  logic [1:0]            in_fmt,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic [LINE_BITS-1:0]  in_line,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  logic                  in_error,

  // WRITE-BACK BURSTS
  input  logic                  writeback_request,
  input  logic [ENTRY_BITS-1:0] writeback_request_entry,
  output logic                  writeback_start,
  output logic [ENTRY_BITS-1:0] writeback_entry,

  // RESERVATIONS RETURNED
  input  logic                  done_return,    // a new update at S1 parks
  input  logic                  done_left,      // a record left done_*
  input  logic                  out_return,     // a new update at S1 does not park
  input  logic                  out_left,       // a row left out_*

  // S0 REGISTER
  output logic                  s0_valid,
  output logic                  s0_first,
  output logic                  s0_last,
  output logic [1:0]            s0_kind,
  output logic                  s0_writeback,
  output logic [1:0]            s0_row,
  output logic                  s0_half,
  output logic [64*LANES-1:0]   s0_data,
  output logic [3:0]            s0_op,
  output logic [1:0]            s0_fmt,
  output logic [TAG_BITS-1:0]   s0_tag,
  output logic [LINE_BITS-1:0]  s0_line,
  output logic [ENTRY_BITS-1:0] s0_entry,
  output logic                  s0_error
);

  localparam int unsigned BEATS = 8 / LANES;    // beats of one burst in the pipeline
  localparam int unsigned BEAT_BITS = 64 * LANES;

  // ADMISSION
  // S2 to W never stall, so a burst is admitted at a boundary only with what it may need
  // downstream reserved. The outcome of a new update is known only at S1, so it reserves a
  // done place and the out rows of a park, and S1 returns the one it does not use.
  // in_ready is a register, set a cycle ahead from the counts after this cycle's transfer,
  // because in_kind arrives too late to reach it. Between bursts every kind therefore waits
  // for the room of a new update, although a fill needs none and a replay or a flush only a
  // done place.
  logic       ready;
  logic       burst_open;
  logic       buffer_busy_next;
  logic       buffer_ends_next;
  logic       injecting;
  logic [2:0] inject_beat;
  logic [2:0] done_held;
  logic [3:0] out_held;
  logic       accept;
  logic       accept_first;
  logic       accept_last;
  logic       accept_reserves_done;
  logic       accept_reserves_out;

  assign in_ready = ready;
  assign accept = in_valid & ready;
  assign accept_first = accept & (in_row == 2'd0);
  assign accept_last = accept & (in_row == 2'd3 | in_kind == IN_FLUSH);
  assign accept_reserves_done = accept_first & (in_kind != IN_FILL);
  assign accept_reserves_out = accept_first & (in_kind == IN_UPDATE);

  // RESERVATION COUNTS
  // The counts less what S1 returns come from registers, and the late handshake bits only
  // choose among room tests prepared from them.
  logic [2:0] done_base;
  logic [3:0] out_base;
  logic       done_room_next;
  logic       out_room_next;

  assign done_base = done_held - {2'b00, done_return};
  assign out_base = out_held + (writeback_start ? 4'd4 : 4'd0) - (out_return ? 4'd4 : 4'd0);

  always_comb begin
    case ({accept_reserves_done, done_left})
      2'b10: done_room_next = done_base < 3'(DONE_PLACES - 1);
      2'b01: done_room_next = 1'b1;
      default: done_room_next = done_base < 3'(DONE_PLACES);
    endcase
  end

  always_comb begin
    case ({accept_reserves_out, out_left})
      2'b10: out_room_next = out_base <= 4'(OUT_ROWS - 8);
      2'b11: out_room_next = out_base <= 4'(OUT_ROWS - 7);
      2'b01: out_room_next = out_base <= 4'(OUT_ROWS - 3);
      default: out_room_next = out_base <= 4'(OUT_ROWS - 4);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_held <= '0;
      out_held <= '0;
    end else begin
      done_held <= done_base + {2'b00, accept_reserves_done} - {2'b00, done_left};
      out_held <= out_base + (accept_reserves_out ? 4'd4 : 4'd0) - {3'b000, out_left};
    end
  end

  // NEXT CYCLE
  // A write-back burst is chosen a cycle before it starts, so that its start and entry leave
  // registers. It goes first at a boundary, as a waiting burst holds no reservation.
  logic burst_open_next;
  logic injecting_next;
  logic boundary_next;
  logic inject_next;
  logic ready_next;

  assign burst_open_next = ~accept_last & (accept_first | burst_open);
  assign injecting_next = writeback_start | injecting & (inject_beat != 3'(BEATS - 1));
  // A one-lane buffer whose last beat leaves next cycle can take the next burst's row 0 in that
  // cycle, so ready rises a cycle ahead of the boundary. A write-back burst still waits for
  // the boundary itself, since it shares S0 with the buffer's beats.
  logic admit_next;

  assign boundary_next = ~burst_open_next & ~injecting_next & ~buffer_busy_next;
  assign admit_next = ~burst_open_next & ~injecting_next & (~buffer_busy_next | buffer_ends_next);
  assign inject_next = boundary_next & writeback_request & out_room_next;
  assign ready_next = burst_open_next | admit_next & ~writeback_request & done_room_next & out_room_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      burst_open <= 1'b0;
      writeback_start <= 1'b0;
    end else begin
      ready <= ready_next;
      burst_open <= burst_open_next;
      writeback_start <= inject_next;
    end
  end

  // WRITE-BACK BURST
  logic [ENTRY_BITS-1:0] inject_entry;
  logic [2:0]            beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      injecting <= 1'b0;
      inject_beat <= '0;
    end else if (writeback_start) begin
      injecting <= 1'b1;
      inject_beat <= 3'd1;
    end else if (injecting) begin
      injecting <= inject_beat != 3'(BEATS - 1);
      inject_beat <= inject_beat + 1'b1;
    end
  end

  // The entry follows the request until the cycle before a burst's beats, so it holds the
  // one chosen, and the enable waits on no input.
  always_ff @(posedge clk) begin
    if (~injecting_next) begin
      inject_entry <= writeback_request_entry;
    end
  end

  assign writeback_entry = inject_entry;
  assign beat_index = writeback_start ? 3'd0 : inject_beat;

  // SOURCE BEAT
  logic                  source_valid;
  logic                  source_first;
  logic                  source_last;
  logic [1:0]            source_row;
  logic                  source_half;
  logic [1:0]            source_kind;
  logic [BEAT_BITS-1:0]  source_data;
  logic [3:0]            source_op;
  logic [1:0]            source_fmt;
  logic [TAG_BITS-1:0]   source_tag;
  logic [LINE_BITS-1:0]  source_line;
  logic [ENTRY_BITS-1:0] source_entry;
  logic                  source_error;
  logic                  inject_now;
  logic [1:0]            inject_row;
  logic                  inject_half;

  assign inject_now = writeback_start | injecting;

  if (LANES == 2) begin : g_direct
    // One beat per row, taken straight from the stream.
    assign buffer_busy_next = 1'b0;
    assign buffer_ends_next = 1'b0;
    assign source_valid = accept;
    assign source_first = in_row == 2'd0;
    assign source_last = in_row == 2'd3 | in_kind == IN_FLUSH;
    assign source_row = in_row;
    assign source_half = 1'b0;
    assign source_kind = in_kind;
    assign source_data = in_data;
    assign source_op = in_op;
    assign source_fmt = in_fmt;
    assign source_tag = in_tag;
    assign source_line = in_line;
    assign source_entry = in_entry;
    assign source_error = in_error;
    assign inject_row = beat_index[1:0];
    assign inject_half = 1'b0;
  end else begin : g_buffered
    // One lane takes each row in two beats, so a burst is held in a four-row buffer and
    // leaves it at one beat a cycle while its rows are still arriving.
    logic                  buffer_busy;
    logic [ROW_BITS-1:0]   buffer_row [4];
    logic [3:0]            arrived;
    logic [2:0]            emit_beat;
    logic [1:0]            head_kind;
    logic [3:0]            head_op;
    logic [1:0]            head_fmt;
    logic [TAG_BITS-1:0]   head_tag;
    logic [LINE_BITS-1:0]  head_line;
    logic [ENTRY_BITS-1:0] head_entry;
    logic                  head_error;
    logic                  head_gated_clk;
    logic                  emit_last;

    rae_clock_gate u_head_gate (
      .clk(clk),
      .enable(accept),
      .scan_en(scan_en),
      .gated_clk(head_gated_clk)
    );

    always_ff @(posedge head_gated_clk) begin
      head_kind <= in_kind;
      head_op <= in_op;
      head_fmt <= in_fmt;
      head_tag <= in_tag;
      head_line <= in_line;
      head_entry <= in_entry;
      head_error <= in_error;
    end

    for (genvar r = 0; r < 4; r++) begin : g_row
      logic row_write;
      logic row_gated_clk;

      assign row_write = accept & (in_row == 2'(r));

      rae_clock_gate u_gate (
        .clk(clk),
        .enable(row_write),
        .scan_en(scan_en),
        .gated_clk(row_gated_clk)
      );

      logic [ROW_BITS-1:0] row_data;

      always_ff @(posedge row_gated_clk) begin
        row_data <= in_data;
      end

      assign buffer_row[r] = row_data;
    end

    assign source_valid = buffer_busy & arrived[emit_beat[2:1]];
    assign emit_last = emit_beat == 3'd7 | head_kind == IN_FLUSH;
    // Row 0 of the next burst may arrive in the cycle in which the last beat leaves: its
    // register was read five cycles earlier, and the head registers are read by that beat
    // before the edge that loads them.
    assign buffer_busy_next = accept_first | buffer_busy & ~(source_valid & emit_last);
    assign buffer_ends_next = source_valid & (emit_beat == 3'd6) & (head_kind != IN_FLUSH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_busy <= 1'b0;
        arrived <= '0;
        emit_beat <= '0;
      end else begin
        if (source_valid & emit_last) begin
          buffer_busy <= accept_first;
          arrived <= {3'b000, accept_first};
          emit_beat <= '0;
        end else begin
          if (accept_first) begin
            buffer_busy <= 1'b1;
          end
          if (accept) begin
            arrived[in_row] <= 1'b1;
          end
          if (source_valid) begin
            emit_beat <= emit_beat + 1'b1;
          end
        end
      end
    end

    assign source_first = emit_beat == 3'd0;
    assign source_last = emit_last;
    assign source_row = emit_beat[2:1];
    assign source_half = emit_beat[0];
    assign source_kind = head_kind;
    assign source_data = emit_beat[0] ? buffer_row[emit_beat[2:1]][127:64] : buffer_row[emit_beat[2:1]][63:0];
    assign source_op = head_op;
    assign source_fmt = head_fmt;
    assign source_tag = head_tag;
    assign source_line = head_line;
    assign source_entry = head_entry;
    assign source_error = head_error;
    assign inject_row = beat_index[2:1];
    assign inject_half = beat_index[0];
  end

  // S0 CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= source_valid | inject_now;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_now) begin
      s0_first <= beat_index == 3'd0;
      s0_last <= beat_index == 3'(BEATS - 1);
      s0_writeback <= 1'b1;
      s0_row <= inject_row;
      s0_half <= inject_half;
      s0_entry <= inject_entry;
    end else if (source_valid) begin
      s0_first <= source_first;
      s0_last <= source_last;
      s0_writeback <= 1'b0;
      s0_row <= source_row;
      s0_half <= source_half;
      s0_entry <= source_entry;
    end
  end

  // S0 DATA
  // Held across write-back beats: the line of an allocating update is still read at S2.
  logic data_gated_clk;

  rae_clock_gate u_data_gate (
    .clk(clk),
    .enable(source_valid),
    .scan_en(scan_en),
    .gated_clk(data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    s0_kind <= source_kind;
    s0_data <= source_data;
    s0_op <= source_op;
    s0_fmt <= source_fmt;
    s0_tag <= source_tag;
    s0_line <= source_line;
    s0_error <= source_error;
  end

endmodule
