// Row pipeline of the slice from S1 to W, with the line buffer forwarding and the lanes.
module rae_slice_pipe
  import rae_pkg::*;
#(
  parameter int unsigned LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // S0 BEAT
  input  logic                  s0_valid,
  input  logic                  s0_first,
  input  logic                  s0_last,
  input  logic [1:0]            s0_kind,
  input  logic                  s0_writeback,
  input  logic [1:0]            s0_row,
  input  logic                  s0_half,
  input  logic [64*LANES-1:0]   s0_data,
  input  logic [3:0]            s0_op,
  input  logic [1:0]            s0_fmt,
  input  logic [TAG_BITS-1:0]   s0_tag,

  // S1 DECISION FOR THE BURST HEAD
  input  logic                  decide_read,
  input  logic                  decide_write,
  input  logic                  decide_lane,
  input  logic [1:0]            decide_mode,
  input  logic                  decide_out,
  input  logic                  decide_record,
  input  logic                  decide_counted,
  input  logic [ENTRY_BITS-1:0] decide_entry,
  input  logic [2:0]            decide_status,

  // RESERVATIONS RETURNED
  output logic                  done_return,
  output logic                  out_return,

  // LINE BUFFER
  output logic                  buffer_read_enable,
  output logic [6:0]            buffer_read_address,
  input  logic [ROW_BITS-1:0]   buffer_read_data,
  output logic [1:0]            buffer_write_enable,
  output logic [6:0]            buffer_write_address,
  output logic [ROW_BITS-1:0]   buffer_write_data,

  // RECORDS
  output logic                  record_valid,
  output logic [2:0]            record_status,
  output logic [3:0]            record_op,
  output logic [1:0]            record_fmt,
  output logic [TAG_BITS-1:0]   record_tag,
  output logic                  retire_valid,

  // OUT ROWS
  output logic                  out_push,
  output logic                  out_push_first,
  output logic                  out_push_kind,
  output logic [ENTRY_BITS-1:0] out_push_entry,
  output logic [3:0]            out_push_op,
  output logic [1:0]            out_push_fmt,
  output logic [TAG_BITS-1:0]   out_push_tag,
  output logic [ROW_BITS-1:0]   out_push_data
);

  localparam int unsigned BEAT_BITS = 64 * LANES;

  typedef struct packed {
    logic read;
    logic write;
    logic lane;
    logic out;
    logic record;
  } beat_flags_t;

  typedef struct packed {
    logic [1:0]            mode;
    logic                  counted;
    logic                  writeback;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            row;
    logic                  half;
    logic [2:0]            status;
    logic [3:0]            op;
    logic [1:0]            fmt;
    logic [TAG_BITS-1:0]   tag;
  } beat_fields_t;

  // From C1 on, a beat needs only the lanes and what W does with it.
  typedef struct packed {
    logic lane;
    logic write;
    logic out;
    logic record;
  } combine_flags_t;

  typedef struct packed {
    logic write;
    logic out;
    logic record;
  } trail_flags_t;

  typedef struct packed {
    logic                  counted;
    logic                  writeback;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            row;
    logic                  half;
    logic [2:0]            status;
    logic [3:0]            op;
    logic [1:0]            fmt;
    logic [TAG_BITS-1:0]   tag;
  } trail_fields_t;

  // S1 BURST CONTEXT
  // The head's decision holds for the rest of its burst.
  beat_flags_t  burst_flags;
  beat_fields_t burst_fields;
  beat_flags_t  head_flags;
  beat_fields_t head_fields;
  beat_flags_t  s1_next_flags;
  beat_fields_t s1_next_fields;
  logic         head;

  assign head = s0_valid & s0_first;

  always_comb begin
    head_flags.read = decide_read;
    head_flags.write = decide_write;
    head_flags.lane = decide_lane;
    head_flags.out = decide_out;
    head_flags.record = decide_record;
    head_fields.mode = decide_mode;
    head_fields.counted = decide_counted;
    head_fields.writeback = s0_writeback;
    head_fields.entry = decide_entry;
    head_fields.row = s0_row;
    head_fields.half = s0_half;
    head_fields.status = decide_status;
    head_fields.op = s0_op;
    head_fields.fmt = s0_fmt;
    head_fields.tag = s0_tag;
  end

  always_ff @(posedge clk) begin
    if (head) begin
      burst_flags <= head_flags;
      burst_fields <= head_fields;
    end
  end

  always_comb begin
    s1_next_flags = s0_first ? head_flags : burst_flags;
    s1_next_fields = s0_first ? head_fields : burst_fields;
    s1_next_fields.row = s0_row;
    s1_next_fields.half = s0_half;
    if (!s0_valid) begin
      s1_next_flags = '0;
    end
    s1_next_flags.record = s1_next_flags.record & s0_last;
  end

  // A new update gives back at S1 the reservation it does not use: its done place if it
  // parks, its out rows if it does not.
  logic head_update;

  assign head_update = head & ~s0_writeback & (s0_kind == IN_UPDATE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_return <= 1'b0;
      out_return <= 1'b0;
    end else begin
      done_return <= head_update & ~decide_record;
      out_return <= head_update & ~decide_out;
    end
  end

  // S1 AND S2 REGISTERS
  beat_flags_t          s1_flags;
  beat_fields_t         s1_fields;
  logic [BEAT_BITS-1:0] s1_data;
  beat_flags_t          s2_flags;
  beat_fields_t         s2_fields;
  logic [BEAT_BITS-1:0] s2_data;
  logic                 s1_gated_clk;
  logic                 s2_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_flags <= '0;
      s2_flags <= '0;
    end else begin
      s1_flags <= s1_next_flags;
      s2_flags <= s1_flags;
    end
  end

  always_ff @(posedge clk) begin
    s1_fields <= s1_next_fields;
    s2_fields <= s1_fields;
  end

  // The S1 decision arrives late in the cycle, so this gate opens for every beat.
  rae_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_valid),
    .scan_en(scan_en),
    .gated_clk(s1_gated_clk)
  );

  always_ff @(posedge s1_gated_clk) begin
    s1_data <= s0_data;
  end

  rae_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_flags.lane),
    .scan_en(scan_en),
    .gated_clk(s2_gated_clk)
  );

  always_ff @(posedge s2_gated_clk) begin
    s2_data <= s1_data;
  end

  // S2 LINE BUFFER READ
  assign buffer_read_enable = s1_flags.read;
  assign buffer_read_address = {s1_fields.entry, s1_fields.row};

  // FORWARDING
  // A row written at W in cycle t is in the macro for a read address registered in
  // cycle t+1 or later. The gaps left, counted between the C1 cycles of the writer and
  // of the later reader of the same row, are covered here:
  //   4 cycles  the lane's own C4 result, c1_forward, prepared at S3 from the C4 beat
  //   5 cycles  the result at W, selected at S3 (the macro read it before the write)
  //   6 cycles  the W2 register, selected at S3 (read and write met in one cycle)
  // Same-row beats are at least four cycles apart at S1, since every burst that reads or
  // writes rows has four beats (eight with one lane), so no shorter gap exists.
  combine_flags_t       c1_flags;
  beat_fields_t         c1_fields;
  logic                 c1_forward;
  logic [BEAT_BITS-1:0] c1_line;
  logic [BEAT_BITS-1:0] c1_payload;
  trail_flags_t         c2_flags;
  trail_fields_t        c2_fields;
  trail_flags_t         c3_flags;
  trail_fields_t        c3_fields;
  trail_flags_t         c4_flags;
  trail_fields_t        c4_fields;
  trail_flags_t         w_flags;
  trail_fields_t        w_fields;
  logic                 w2_write;
  logic [7:0]           w2_address;
  logic [BEAT_BITS-1:0] w2_data;
  logic [BEAT_BITS-1:0] lane_result;
  logic [LANES-1:0]     lane_valid;
  logic                 w_writes;

  logic [7:0]           s2_address;
  logic [7:0]           c4_address;
  logic [7:0]           w_address;
  logic [BEAT_BITS-1:0] macro_beat;
  logic [BEAT_BITS-1:0] line_next;
  logic                 forward_next;

  assign s2_address = {s2_fields.entry, s2_fields.row, s2_fields.half};
  assign c4_address = {c4_fields.entry, c4_fields.row, c4_fields.half};
  assign w_address = {w_fields.entry, w_fields.row, w_fields.half};

  if (LANES == 2) begin : g_full_row
    assign macro_beat = buffer_read_data;
  end else begin : g_half_row
    assign macro_beat = s2_fields.half ? buffer_read_data[127:64] : buffer_read_data[63:0];
  end

  always_comb begin
    if (w_writes & (w_address == s2_address)) begin
      line_next = lane_result;
    end else if (w2_write & (w2_address == s2_address)) begin
      line_next = w2_data;
    end else begin
      line_next = macro_beat;
    end
  end

  assign forward_next = c4_flags.write & (c4_address == s2_address);

  // S3 REGISTERS, C1 INPUTS
  logic c1_line_gated_clk;
  logic c1_payload_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_flags <= '0;
    end else begin
      c1_flags <= {s2_flags.lane, s2_flags.write, s2_flags.out, s2_flags.record};
    end
  end

  always_ff @(posedge clk) begin
    c1_fields <= s2_fields;
    c1_forward <= forward_next;
  end

  rae_clock_gate u_c1_line_gate (
    .clk(clk),
    .enable(s2_flags.read),
    .scan_en(scan_en),
    .gated_clk(c1_line_gated_clk)
  );

  always_ff @(posedge c1_line_gated_clk) begin
    c1_line <= line_next;
  end

  rae_clock_gate u_c1_payload_gate (
    .clk(clk),
    .enable(s2_flags.lane),
    .scan_en(scan_en),
    .gated_clk(c1_payload_gated_clk)
  );

  always_ff @(posedge c1_payload_gated_clk) begin
    c1_payload <= s2_data;
  end

  // COMBINE LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    rae_combine_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .c1_valid(c1_flags.lane),
      .c1_op(c1_fields.op),
      .c1_fmt(c1_fields.fmt),
      .c1_mode(c1_fields.mode),
      .c1_forward(c1_forward),
      .c1_line(c1_line[64*k +: 64]),
      .c1_payload(c1_payload[64*k +: 64]),
      .c4_valid(lane_valid[k]),
      .c4_result(lane_result[64*k +: 64])
    );
  end

  // C2 TO W CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_flags <= '0;
      c3_flags <= '0;
      c4_flags <= '0;
      w_flags <= '0;
    end else begin
      c2_flags <= {c1_flags.write, c1_flags.out, c1_flags.record};
      c3_flags <= c2_flags;
      c4_flags <= c3_flags;
      w_flags <= c4_flags;
    end
  end

  always_ff @(posedge clk) begin
    c2_fields <= {c1_fields.counted, c1_fields.writeback, c1_fields.entry, c1_fields.row, c1_fields.half,
                  c1_fields.status, c1_fields.op, c1_fields.fmt, c1_fields.tag};
    c3_fields <= c2_fields;
    c4_fields <= c3_fields;
    w_fields <= c4_fields;
  end

  // W ROW WRITE
  assign w_writes = w_flags.write & (&lane_valid);
  assign buffer_write_address = {w_fields.entry, w_fields.row};

  if (LANES == 2) begin : g_write_row
    assign buffer_write_enable = {2{w_writes}};
    assign buffer_write_data = lane_result;
  end else begin : g_write_half
    assign buffer_write_enable = {w_writes & w_fields.half, w_writes & ~w_fields.half};
    assign buffer_write_data = {lane_result, lane_result};
  end

  // W2 REGISTER
  logic w2_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_write <= 1'b0;
    end else begin
      w2_write <= w_writes;
    end
  end

  always_ff @(posedge clk) begin
    w2_address <= w_address;
  end

  rae_clock_gate u_w2_gate (
    .clk(clk),
    .enable(w_writes),
    .scan_en(scan_en),
    .gated_clk(w2_gated_clk)
  );

  always_ff @(posedge w2_gated_clk) begin
    w2_data <= lane_result;
  end

  // W RECORD
  assign record_valid = w_flags.record;
  assign record_status = w_fields.status;
  assign record_op = w_fields.op;
  assign record_fmt = w_fields.fmt;
  assign record_tag = w_fields.tag;
  assign retire_valid = w_flags.record & w_fields.counted;

  // W OUT ROW
  assign out_push_kind = w_fields.writeback ? OUT_WRITEBACK : OUT_PARK;
  assign out_push_first = w_fields.row == 2'd0;
  assign out_push_entry = w_fields.entry;
  assign out_push_op = w_fields.op;
  assign out_push_fmt = w_fields.fmt;
  assign out_push_tag = w_fields.tag;

  if (LANES == 2) begin : g_out_row
    assign out_push = w_flags.out & (&lane_valid);
    assign out_push_data = lane_result;
  end else begin : g_out_pair
    // The low beat of a row waits here for its high beat.
    logic [63:0] out_low;
    logic        out_low_gated_clk;
    logic        out_low_write;

    assign out_low_write = w_flags.out & lane_valid[0] & ~w_fields.half;

    rae_clock_gate u_out_low_gate (
      .clk(clk),
      .enable(out_low_write),
      .scan_en(scan_en),
      .gated_clk(out_low_gated_clk)
    );

    always_ff @(posedge out_low_gated_clk) begin
      out_low <= lane_result;
    end

    assign out_push = w_flags.out & lane_valid[0] & w_fields.half;
    assign out_push_data = {lane_result, out_low};
  end

endmodule
