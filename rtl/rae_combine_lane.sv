// One 64-bit combine lane, four stages from operand select to the result register.
module rae_combine_lane
  import rae_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        c1_valid,
  input  logic [3:0]  c1_op,
  input  logic [1:0]  c1_fmt,
  input  logic [1:0]  c1_mode,
  input  logic        c1_forward,
  input  logic [63:0] c1_line,
  input  logic [63:0] c1_payload,
  output logic        c4_valid,
  output logic [63:0] c4_result
);

  // datapath that produces the row's result
  localparam logic [1:0] UNIT_SIMPLE = 2'd0;
  localparam logic [1:0] UNIT_FP64 = 2'd1;
  localparam logic [1:0] UNIT_FP32 = 2'd2;
  localparam logic [1:0] UNIT_BF16 = 2'd3;

  localparam logic [1:0] MODE_COMBINE = 2'd0;
  localparam logic [1:0] MODE_PAYLOAD = 2'd1;

  // STAGE VALID
  logic [4:2] stage_valid;  // a row is in stage Ck

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      c4_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:2], c1_valid};
      c4_valid <= stage_valid[4];
    end
  end

  // C1 OPERAND SELECT
  // The forwarding select comes straight from a flop, so only the data leg of this mux is in the loop.
  logic [63:0] line;
  logic [1:0]  c1_unit;

  assign line = c1_forward ? c4_result : c1_line;

  always_comb begin
    if (c1_mode != MODE_COMBINE || c1_op != OP_FADD) begin
      c1_unit = UNIT_SIMPLE;
    end else if (c1_fmt == FMT_W64) begin
      c1_unit = UNIT_FP64;
    end else if (c1_fmt == FMT_W32) begin
      c1_unit = UNIT_FP32;
    end else begin
      c1_unit = UNIT_BF16;
    end
  end

  // UNIT PER STAGE
  logic [1:0] unit_c2;
  logic [1:0] unit_c3;
  logic [1:0] unit_c4;
  logic [3:1] control_clk;
  logic [3:1] control_enable;

  assign control_enable = {stage_valid[3:2], c1_valid};

  for (genvar k = 1; k <= 3; k++) begin : g_control_gate
    rae_clock_gate u_gate (
      .clk(clk),
      .enable(control_enable[k]),
      .scan_en(scan_en),
      .gated_clk(control_clk[k])
    );
  end

  always_ff @(posedge control_clk[1]) begin
    unit_c2 <= c1_unit;
  end

  always_ff @(posedge control_clk[2]) begin
    unit_c3 <= unit_c2;
  end

  always_ff @(posedge control_clk[3]) begin
    unit_c4 <= unit_c3;
  end

  // REGISTER LOADS PER UNIT
  logic [3:1] load_simple;
  logic [3:1] load_fp64;
  logic [3:1] load_fp32;
  logic [3:1] load_bf16;

  assign load_simple = {stage_valid[3] && unit_c3 == UNIT_SIMPLE, stage_valid[2] && unit_c2 == UNIT_SIMPLE, c1_valid && c1_unit == UNIT_SIMPLE};
  assign load_fp64 = {stage_valid[3] && unit_c3 == UNIT_FP64, stage_valid[2] && unit_c2 == UNIT_FP64, c1_valid && c1_unit == UNIT_FP64};
  assign load_fp32 = {stage_valid[3] && unit_c3[1], stage_valid[2] && unit_c2[1], c1_valid && c1_unit[1]};
  assign load_bf16 = {stage_valid[3] && unit_c3 == UNIT_BF16, stage_valid[2] && unit_c2 == UNIT_BF16, c1_valid && c1_unit == UNIT_BF16};

  // INTEGER, FILL AND READ PATH
  // These results are ready in C1 and ride down three registers to meet the adders in C4.
  logic [63:0] alu_result;
  logic [63:0] simple_result;
  logic [3:1]  simple_clk;
  logic [63:0] simple_c2;
  logic [63:0] simple_c3;
  logic [63:0] simple_c4;

  rae_int_alu u_alu (
    .op(c1_op),
    .split(c1_fmt == FMT_W32),
    .line(line),
    .payload(c1_payload),
    .result(alu_result)
  );

  always_comb begin
    case (c1_mode)
      MODE_COMBINE: simple_result = alu_result;
      MODE_PAYLOAD: simple_result = c1_payload;
      default: simple_result = line;
    endcase
  end

  for (genvar k = 1; k <= 3; k++) begin : g_simple_gate
    rae_clock_gate u_gate (
      .clk(clk),
      .enable(load_simple[k]),
      .scan_en(scan_en),
      .gated_clk(simple_clk[k])
    );
  end

  always_ff @(posedge simple_clk[1]) begin
    simple_c2 <= simple_result;
  end

  always_ff @(posedge simple_clk[2]) begin
    simple_c3 <= simple_c2;
  end

  always_ff @(posedge simple_clk[3]) begin
    simple_c4 <= simple_c3;
  end

  // FLOATING-POINT ADDERS
  // BF16 elements 1 and 3 are the upper halves of the FP32 elements, so the FP32 adders take them
  // in narrow mode and two BF16 adders are left for elements 0 and 2.
  logic [63:0] fp64_result;
  logic [63:0] fp32_result;
  logic [31:0] bf16_result;

  rae_fp_add #(.EXP(11), .FRAC(52), .SPECULATE(1)) u_fp64 (
    .clk(clk),
    .scan_en(scan_en),
    .stage_load(load_fp64),
    .narrow(1'b0),
    .operand_a(line),
    .operand_b(c1_payload),
    .result(fp64_result)
  );

  for (genvar e = 0; e < 2; e++) begin : g_fp32
    rae_fp_add #(.EXP(8), .FRAC(23), .NARROW(16)) u_fp32 (
      .clk(clk),
      .scan_en(scan_en),
      .stage_load(load_fp32),
      .narrow(c1_unit == UNIT_BF16),
      .operand_a(line[32*e +: 32]),
      .operand_b(c1_payload[32*e +: 32]),
      .result(fp32_result[32*e +: 32])
    );

    rae_fp_add #(.EXP(8), .FRAC(7)) u_bf16 (
      .clk(clk),
      .scan_en(scan_en),
      .stage_load(load_bf16),
      .narrow(1'b0),
      .operand_a(line[32*e +: 16]),
      .operand_b(c1_payload[32*e +: 16]),
      .result(bf16_result[16*e +: 16])
    );
  end

  // C4 RESULT REGISTER
  logic        result_clk;
  logic [63:0] result_next;

  always_comb begin
    case (unit_c4)
      UNIT_FP64: result_next = fp64_result;
      UNIT_FP32: result_next = fp32_result;
      UNIT_BF16: result_next = {fp32_result[63:48], bf16_result[31:16], fp32_result[31:16], bf16_result[15:0]};
      default: result_next = simple_c4;
    endcase
  end

  rae_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[4]),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    c4_result <= result_next;
  end

endmodule
