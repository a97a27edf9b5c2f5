// Right shift in log-depth stages that collects the bits shifted out into a sticky bit.
module rae_align_shifter #(
  parameter int unsigned WIDTH = 55,
  parameter int unsigned SHIFT_BITS = 6
) (
  input  logic [WIDTH-1:0]      value,
  input  logic [SHIFT_BITS-1:0] amount,
  output logic [WIDTH-1:0]      shifted,
  output logic                  sticky
);

  logic [WIDTH-1:0]      stage [0:SHIFT_BITS];
  logic [SHIFT_BITS-1:0] lost;

  assign stage[0] = value;

  // LARGEST STEP FIRST
  // The wide OR trees of the large steps then see early data and overlap the later mux stages.
  for (genvar k = 0; k < SHIFT_BITS; k++) begin : g_step
    localparam int unsigned BIT = SHIFT_BITS - 1 - k;
    localparam int unsigned STEP = 1 << BIT;

    if (STEP >= WIDTH) begin : g_flush
      assign stage[k+1] = amount[BIT] ? '0 : stage[k];
      assign lost[k] = amount[BIT] & (|stage[k]);
    end else begin : g_shift
      assign stage[k+1] = amount[BIT] ? {{STEP{1'b0}}, stage[k][WIDTH-1:STEP]} : stage[k];
      assign lost[k] = amount[BIT] & (|stage[k][STEP-1:0]);
    end
  end

  assign shifted = stage[SHIFT_BITS];
  assign sticky = |lost;

endmodule
