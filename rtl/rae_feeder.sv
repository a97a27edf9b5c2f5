// Feed register and row mux of one slice, fill before replay before new update.
module rae_feeder
  import rae_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // new update from dispatch
  input  logic                 load,
  input  logic [511:0]         load_payload,
  input  logic [3:0]           load_op,
  input  logic [1:0]           load_fmt,
  input  logic [TAG_BITS-1:0]  load_tag,
  input  logic [LINE_BITS-1:0] load_line,
  output logic                 feed_free,

  // fill rows from the host port
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [1:0]           fill_row,
  input  logic [ROW_BITS-1:0]  fill_data,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic                 fill_error,

  // replay rows from the park bank
  input  logic                 replay_valid,
  output logic                 replay_ready,
  input  logic [1:0]           replay_row,
  input  logic [ROW_BITS-1:0]  replay_data,
  input  logic [3:0]           replay_op,
  input  logic [1:0]           replay_fmt,
  input  logic [TAG_BITS-1:0]  replay_tag,
  input  logic [ENTRY_BITS-1:0] replay_entry,

  // barrier
  input  logic                 flush_request,
  input  logic                 flush_commit,
  output logic                 flush_accepted,

  // slice row stream
  output logic                 in_valid,
  input  logic                 in_ready,
  output logic [1:0]           in_kind,
  output logic [1:0]           in_row,
  output logic [ROW_BITS-1:0]  in_data,
  output logic [3:0]           in_op,
  output logic [1:0]           in_fmt,
  output logic [TAG_BITS-1:0]  in_tag,
  output logic [LINE_BITS-1:0] in_line,
  output logic [ENTRY_BITS-1:0] in_entry,
  output logic                 in_error
);

  // FEED REGISTER
  logic                 feed_gated_clk;
  logic [511:0]         feed_payload;
  logic [3:0]           feed_op;
  logic [1:0]           feed_fmt;
  logic [TAG_BITS-1:0]  feed_tag;
  logic [LINE_BITS-1:0] feed_line;
  logic                 feed_valid;
  logic [1:0]           feed_row;

  rae_clock_gate u_feed_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(feed_gated_clk)
  );

  always_ff @(posedge feed_gated_clk) begin
    feed_payload <= load_payload;
    feed_op <= load_op;
    feed_fmt <= load_fmt;
    feed_tag <= load_tag;
    feed_line <= load_line;
  end

  // SOURCE SELECT
  // The source is held from row 0 taken to the last row, so a burst is never interleaved.
  // Until row 0 is taken a fill or replay may displace an offered new update, because the
  // slice refuses new updates while its fill request waits, and that request can wait on the
  // fill that is queued here.
  typedef enum logic [1:0] {
    SOURCE_FILL,
    SOURCE_REPLAY,
    SOURCE_NEW,
    SOURCE_FLUSH
  } source_t;

  logic    locked;
  source_t locked_source;
  source_t source;
  logic    source_valid;
  logic    transfer;
  logic    last_row;

  always_comb begin
    if (locked) begin
      source = locked_source;
    end else if (fill_valid) begin
      source = SOURCE_FILL;
    end else if (replay_valid) begin
      source = SOURCE_REPLAY;
    end else if (feed_valid) begin
      source = SOURCE_NEW;
    end else begin
      source = SOURCE_FLUSH;
    end
  end

  always_comb begin
    case (source)
      SOURCE_FILL: source_valid = fill_valid;
      SOURCE_REPLAY: source_valid = replay_valid;
      SOURCE_NEW: source_valid = feed_valid;
      default: source_valid = flush_request;
    endcase
  end

  assign in_valid = source_valid;
  assign transfer = source_valid && in_ready;
  assign last_row = source == SOURCE_FLUSH || in_row == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_source <= SOURCE_FILL;
    end else if (transfer) begin
      locked <= !last_row;
      locked_source <= source;
    end
  end

  // NEW UPDATE ROWS
  logic new_leaving;

  assign new_leaving = transfer && source == SOURCE_NEW && feed_row == 2'd3;
  assign feed_free = !feed_valid || new_leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_row <= 2'd0;
    end else begin
      if (load) begin
        feed_valid <= 1'b1;
      end else if (new_leaving) begin
        feed_valid <= 1'b0;
      end
      if (transfer && source == SOURCE_NEW) begin
        feed_row <= feed_row + 2'd1;
      end
    end
  end

  // ROW MUX
  logic [ROW_BITS-1:0] feed_data;

  assign feed_data = feed_payload[feed_row*ROW_BITS +: ROW_BITS];

  always_comb begin
    in_kind = IN_FLUSH;
    in_row = 2'd0;
    in_data = '0;
    in_op = '0;
    in_fmt = '0;
    in_tag = '0;
    in_line = '0;
    in_entry = '0;
    in_error = 1'b0;
    case (source)
      SOURCE_FILL: begin
        in_kind = IN_FILL;
        in_row = fill_row;
        in_data = fill_data;
        in_entry = fill_entry;
        in_error = fill_error;
      end
      SOURCE_REPLAY: begin
        in_kind = IN_REPLAY;
        in_row = replay_row;
        in_data = replay_data;
        in_op = replay_op;
        in_fmt = replay_fmt;
        in_tag = replay_tag;
        in_entry = replay_entry;
      end
      SOURCE_FLUSH: begin
        // A commit marks its flush with in_op 1, so the slice frees its lines once written.
        in_op = {3'd0, flush_commit};
      end
      SOURCE_NEW: begin
        in_kind = IN_UPDATE;
        in_row = feed_row;
        in_data = feed_data;
        in_op = feed_op;
        in_fmt = feed_fmt;
        in_tag = feed_tag;
        in_line = feed_line;
      end
    endcase
  end

  assign fill_ready = source == SOURCE_FILL && in_ready;
  assign replay_ready = source == SOURCE_REPLAY && in_ready;
  assign flush_accepted = source == SOURCE_FLUSH && flush_request && in_ready;

endmodule
