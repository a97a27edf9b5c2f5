// Out rows of the slice: parked updates and write-backs, whole bursts in arrival order.
module rae_out_stream
  import rae_pkg::*;
#(
  parameter int unsigned ROWS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ROWS FROM W
  input  logic                  push,
  input  logic                  push_first,
  input  logic                  push_kind,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic [3:0]            push_op,
  input  logic [1:0]            push_fmt,
  input  logic [TAG_BITS-1:0]   push_tag,
  input  logic [ROW_BITS-1:0]   push_data,

  // WRITE-BACK LINE
  input  logic                  writeback_start,
  input  logic [LINE_BITS-1:0]  writeback_line,

  // ROW STREAM OUT
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_kind,
  output logic [1:0]            out_row,
  output logic [ROW_BITS-1:0]   out_data,
  output logic [3:0]            out_op,
  output logic [1:0]            out_fmt,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic [ENTRY_BITS-1:0] out_entry,
  output logic [LINE_BITS-1:0]  out_line
);

  // The reservation at admission keeps at most ROWS rows, so at most two bursts, between
  // S1 and out_*. Rows are queued alone; the header of a burst and the line of a
  // write-back each sit in one of two slots.
  localparam int unsigned HEADER_BITS = 1 + ENTRY_BITS + 4 + 2 + TAG_BITS;

  logic leave;
  logic leave_last;

  assign leave = out_valid & out_ready;
  assign leave_last = leave & (out_row == 2'd3);

  // ROW QUEUE
  rae_stream_fifo #(
    .WIDTH(ROW_BITS),
    .DEPTH(ROWS)
  ) u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .head_valid(out_valid),
    .head_data(out_data),
    .pop(out_ready)
  );

  // BURST HEADERS
  logic [HEADER_BITS-1:0] header_slot [2];
  logic                   header_write_slot;
  logic                   header_read_slot;

  // LINES OF WRITE-BACKS
  logic [LINE_BITS-1:0] line_slot [2];
  logic                 line_write_slot;
  logic                 line_read_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                   header_write;
    logic                   header_gated_clk;
    logic [HEADER_BITS-1:0] header;
    logic                   line_write;
    logic                   line_gated_clk;
    logic [LINE_BITS-1:0]   line;

    assign header_write = push & push_first & (header_write_slot == 1'(slot));
    assign line_write = writeback_start & (line_write_slot == 1'(slot));

    rae_clock_gate u_header_gate (
      .clk(clk),
      .enable(header_write),
      .scan_en(scan_en),
      .gated_clk(header_gated_clk)
    );

    always_ff @(posedge header_gated_clk) begin
      header <= {push_kind, push_entry, push_op, push_fmt, push_tag};
    end

    rae_clock_gate u_line_gate (
      .clk(clk),
      .enable(line_write),
      .scan_en(scan_en),
      .gated_clk(line_gated_clk)
    );

    always_ff @(posedge line_gated_clk) begin
      line <= writeback_line;
    end

    assign header_slot[slot] = header;
    assign line_slot[slot] = line;
  end

  // SLOT POINTERS AND ROW NUMBER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_slot <= 1'b0;
      header_read_slot <= 1'b0;
      line_write_slot <= 1'b0;
      line_read_slot <= 1'b0;
      out_row <= 2'd0;
    end else begin
      if (push & push_first) begin
        header_write_slot <= ~header_write_slot;
      end
      if (leave_last) begin
        header_read_slot <= ~header_read_slot;
      end
      if (writeback_start) begin
        line_write_slot <= ~line_write_slot;
      end
      if (leave_last & (out_kind == OUT_WRITEBACK)) begin
        line_read_slot <= ~line_read_slot;
      end
      if (leave) begin
        out_row <= out_row + 1'b1;
      end
    end
  end

  assign {out_kind, out_entry, out_op, out_fmt, out_tag} = header_slot[header_read_slot];
  assign out_line = line_slot[line_read_slot];

endmodule
