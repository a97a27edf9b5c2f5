// Shared encodings of the remote accumulate engine.
package rae_pkg;

  // HEADER FIELDS
  localparam int unsigned LINE_BITS = 42;
  localparam int unsigned TAG_BITS = 14;
  localparam int unsigned ENTRY_BITS = 5;
  localparam int unsigned ENTRIES = 32;
  localparam int unsigned ROW_BITS = 128;
  localparam int unsigned SLICES = 4;

  // header kind
  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // operations
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMIN = 4'd1;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_UMIN = 4'd3;
  localparam logic [3:0] OP_UMAX = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_FADD = 4'd8;

  // element formats
  localparam logic [1:0] FMT_W64 = 2'd0;
  localparam logic [1:0] FMT_W32 = 2'd1;
  localparam logic [1:0] FMT_BF16 = 2'd2;

  // COMPLETION RECORD
  localparam logic [2:0] REC_UPDATE = 3'd0;
  localparam logic [2:0] REC_FLUSH = 3'd1;
  localparam logic [2:0] REC_COMMIT = 3'd2;
  localparam logic [2:0] REC_CONFIG_ERROR = 3'd3;
  localparam logic [2:0] REC_HOST_WRITE_ERROR = 3'd4;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BAD_OP = 3'd1;
  localparam logic [2:0] STATUS_WINDOW = 3'd2;
  localparam logic [2:0] STATUS_FILL_ERROR = 3'd3;
  localparam logic [2:0] STATUS_WRITE_ERROR = 3'd4;

  // CONFIGURATION REGISTERS
  localparam logic [41:0] REG_AXI_ATTR = 42'd0;
  localparam logic [41:0] REG_WINDOW_BASE = 42'd1;
  localparam logic [41:0] REG_WINDOW_LIMIT = 42'd2;
  localparam logic [41:0] REG_WATERMARK = 42'd3;
  localparam logic [41:0] REG_IDLE_INTERVAL = 42'd4;

  localparam logic [3:0] RESET_CACHE = 4'b0011;
  localparam logic [2:0] RESET_PROT = 3'b000;
  localparam logic [3:0] RESET_QOS = 4'b0000;
  localparam logic [5:0] RESET_WATERMARK = 6'd4;
  localparam logic [15:0] RESET_IDLE_INTERVAL = 16'd0;

  // SLICE ROW STREAMS
  localparam logic [1:0] IN_UPDATE = 2'd0;
  localparam logic [1:0] IN_FILL = 2'd1;
  localparam logic [1:0] IN_REPLAY = 2'd2;
  localparam logic [1:0] IN_FLUSH = 2'd3;

  localparam logic OUT_PARK = 1'b0;
  localparam logic OUT_WRITEBACK = 1'b1;

  localparam logic DONE_UPDATE = 1'b0;
  localparam logic DONE_FLUSH = 1'b1;

  // XOR fold of the line address into a slice number
  function automatic logic [1:0] slice_of(input logic [LINE_BITS-1:0] line);
    logic [1:0] folded;
    folded = 2'b00;
    for (int unsigned pair = 0; pair < LINE_BITS / 2; pair++) begin
      folded = folded ^ line[2*pair +: 2];
    end
    return folded;
  endfunction

  // valid operation and format pairs
  function automatic logic pair_valid(input logic [3:0] op, input logic [1:0] fmt);
    if (op == OP_FADD) begin
      return fmt != 2'd3;
    end
    return op < OP_FADD && (fmt == FMT_W64 || fmt == FMT_W32);
  endfunction

endpackage
