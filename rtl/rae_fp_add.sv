// IEEE 754 adder with round to nearest even in four stages, C1 to C4, for one element of a combine lane.
module rae_fp_add #(
  parameter int unsigned EXP = 11,
  parameter int unsigned FRAC = 52,
  parameter int unsigned NARROW = 0,    // low fraction bits that narrow mode drops, 0 for none
  parameter bit          SPECULATE = 0, // align both operands and pick one afterwards, for speed
  localparam int unsigned WIDTH = 1 + EXP + FRAC
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:1]       stage_load,  // the row in stage Ck is ours, so the register after Ck loads
  input  logic             narrow,      // C1, add the upper WIDTH - NARROW bits as their own format
  input  logic [WIDTH-1:0] operand_a,   // C1
  input  logic [WIDTH-1:0] operand_b,   // C1
  output logic [WIDTH-1:0] result       // C4, to the lane's result register; upper bits only in narrow mode
);

  localparam int unsigned MANT = FRAC + 1;
  localparam int unsigned ALIGN = MANT + 2;
  localparam int unsigned SUM_BITS = MANT + 3;
  localparam int unsigned SHIFT_BITS = $clog2(MANT + 3);
  localparam int unsigned COUNT_BITS = $clog2(SUM_BITS + 1);

  logic [3:1] stage_clk;

  for (genvar k = 1; k <= 3; k++) begin : g_gate
    rae_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // C1 NARROW OPERANDS
  // A narrow format with the same exponent is the upper part of this one, so clearing the low
  // fraction bits makes it exact here, and only the rounding position moves.
  logic [WIDTH-1:0] a;
  logic [WIDTH-1:0] b;

  if (NARROW > 0) begin : g_narrow_operands
    assign a = {operand_a[WIDTH-1:NARROW], operand_a[NARROW-1:0] & {NARROW{~narrow}}};
    assign b = {operand_b[WIDTH-1:NARROW], operand_b[NARROW-1:0] & {NARROW{~narrow}}};
  end else begin : g_full_operands
    assign a = operand_a;
    assign b = operand_b;
  end

  // C1 UNPACK
  logic            sign_a;
  logic            sign_b;
  logic [EXP-1:0]  exp_a;
  logic [EXP-1:0]  exp_b;
  logic            normal_a;
  logic            normal_b;
  logic [EXP-1:0]  exp_a_eff;         // subnormals take exponent 1
  logic [EXP-1:0]  exp_b_eff;
  logic [MANT-1:0] mant_a;
  logic [MANT-1:0] mant_b;
  logic            nan_a;
  logic            nan_b;
  logic            inf_a;
  logic            inf_b;

  assign sign_a = a[WIDTH-1];
  assign sign_b = b[WIDTH-1];
  assign exp_a = a[WIDTH-2:FRAC];
  assign exp_b = b[WIDTH-2:FRAC];
  assign normal_a = |exp_a;
  assign normal_b = |exp_b;
  assign exp_a_eff = {exp_a[EXP-1:1], exp_a[0] | ~normal_a};
  assign exp_b_eff = {exp_b[EXP-1:1], exp_b[0] | ~normal_b};
  assign mant_a = {normal_a, a[FRAC-1:0]};
  assign mant_b = {normal_b, b[FRAC-1:0]};
  assign nan_a = (&exp_a) & (|a[FRAC-1:0]);
  assign nan_b = (&exp_b) & (|b[FRAC-1:0]);
  assign inf_a = (&exp_a) & ~(|a[FRAC-1:0]);
  assign inf_b = (&exp_b) & ~(|b[FRAC-1:0]);

  // C1 EXPONENT DIFFERENCES
  logic [EXP-1:0] diff_ab;
  logic [EXP-1:0] diff_ba;
  logic [EXP:0]   carry_ab;
  logic [EXP:0]   carry_ba;
  logic           exp_b_greater;
  logic           exp_equal;

  rae_prefix_adder #(.WIDTH(EXP)) u_diff_ab (
    .a(exp_a_eff),
    .b(~exp_b_eff),
    .carry_in(1'b1),
    .sum(diff_ab),
    .carry(carry_ab)
  );

  rae_prefix_adder #(.WIDTH(EXP)) u_diff_ba (
    .a(exp_b_eff),
    .b(~exp_a_eff),
    .carry_in(1'b1),
    .sum(diff_ba),
    .carry(carry_ba)
  );

  assign exp_b_greater = ~carry_ab[EXP];
  assign exp_equal = exp_a_eff == exp_b_eff;

  // C1 MAGNITUDE ORDER
  // Encoded magnitudes order as integers, so one compare picks the larger operand and spots x + -x.
  logic [WIDTH-2:0] magnitude_difference;
  logic [WIDTH-1:0] magnitude_carry;
  logic             swap;
  logic             magnitude_equal;

  rae_prefix_adder #(.WIDTH(WIDTH - 1)) u_magnitude (
    .a(a[WIDTH-2:0]),
    .b(~b[WIDTH-2:0]),
    .carry_in(1'b1),
    .sum(magnitude_difference),
    .carry(magnitude_carry)
  );

  assign swap = ~magnitude_carry[WIDTH-1];
  assign magnitude_equal = a[WIDTH-2:0] == b[WIDTH-2:0];

  // C1 ALIGNMENT
  // The shift starts from the exponent order alone and the full compare only fixes up equal exponents,
  // so the compare runs beside the shifter instead of in front of it.
  logic [ALIGN-1:0]    near_aligned;
  logic                near_sticky;
  logic                shift_far;
  logic                source_nonzero;
  logic [SUM_BITS-1:0] smaller;

  if (SPECULATE) begin : g_speculate
    // Both operands are shifted, so the late exponent order selects after the shifters
    // instead of fanning out to their inputs.
    logic [ALIGN-1:0] aligned_a;
    logic [ALIGN-1:0] aligned_b;
    logic             sticky_a;
    logic             sticky_b;

    rae_align_shifter #(.WIDTH(ALIGN), .SHIFT_BITS(SHIFT_BITS)) u_align_a (
      .value({mant_a, 2'b00}),
      .amount(diff_ba[SHIFT_BITS-1:0]),
      .shifted(aligned_a),
      .sticky(sticky_a)
    );

    rae_align_shifter #(.WIDTH(ALIGN), .SHIFT_BITS(SHIFT_BITS)) u_align_b (
      .value({mant_b, 2'b00}),
      .amount(diff_ab[SHIFT_BITS-1:0]),
      .shifted(aligned_b),
      .sticky(sticky_b)
    );

    assign near_aligned = exp_b_greater ? aligned_a : aligned_b;
    assign near_sticky = exp_b_greater ? sticky_a : sticky_b;
    assign shift_far = exp_b_greater ? |diff_ba[EXP-1:SHIFT_BITS] : |diff_ab[EXP-1:SHIFT_BITS];
    assign source_nonzero = exp_b_greater ? |mant_a : |mant_b;
  end else begin : g_select_first
    logic [MANT-1:0] shift_source;
    logic [EXP-1:0]  shift_distance;

    assign shift_source = exp_b_greater ? mant_a : mant_b;
    assign shift_distance = exp_b_greater ? diff_ba : diff_ab;
    assign shift_far = |shift_distance[EXP-1:SHIFT_BITS];
    assign source_nonzero = |shift_source;

    rae_align_shifter #(.WIDTH(ALIGN), .SHIFT_BITS(SHIFT_BITS)) u_align (
      .value({shift_source, 2'b00}),
      .amount(shift_distance[SHIFT_BITS-1:0]),
      .shifted(near_aligned),
      .sticky(near_sticky)
    );
  end

  always_comb begin
    if (exp_equal && swap) begin
      smaller = {mant_a, 3'b000};
    end else if (shift_far) begin
      smaller = {{ALIGN{1'b0}}, source_nonzero};
    end else begin
      smaller = {near_aligned, near_sticky};
    end
  end

  // C1 REGISTER
  logic                align_narrow;
  logic                align_sign;
  logic                align_subtract;
  logic                align_nan;
  logic                align_inf;
  logic [EXP-1:0]      align_exp;
  logic [MANT-1:0]     align_larger;
  logic [SUM_BITS-1:0] align_smaller;

  always_ff @(posedge stage_clk[1]) begin
    align_narrow <= narrow;
    align_sign <= (magnitude_equal && (sign_a ^ sign_b)) ? 1'b0 : (swap ? sign_b : sign_a);
    align_subtract <= sign_a ^ sign_b;
    align_nan <= nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
    align_inf <= inf_a | inf_b;
    align_exp <= swap ? exp_b_eff : exp_a_eff;
    align_larger <= swap ? mant_b : mant_a;
    align_smaller <= smaller;
  end

  // C2 SIGNIFICAND ADD
  // The larger magnitude is on the left, so a subtraction never goes negative.
  logic [SUM_BITS-1:0] significand_sum;
  logic [SUM_BITS:0]   significand_carry;

  rae_prefix_adder #(.WIDTH(SUM_BITS)) u_significand (
    .a({align_larger, 3'b000}),
    .b(align_smaller ^ {SUM_BITS{align_subtract}}),
    .carry_in(align_subtract),
    .sum(significand_sum),
    .carry(significand_carry)
  );

  // C2 LEADING ZEROS
  // A one planted at the position that would take the exponent below 1 caps the count,
  // so tiny results come out subnormal with no separate clamp.
  logic [SUM_BITS-1:0]   exponent_floor;
  logic [COUNT_BITS-1:0] lead_count;

  for (genvar i = 0; i < SUM_BITS; i++) begin : g_floor
    assign exponent_floor[i] = align_exp == EXP'(SUM_BITS - i);
  end

  rae_leading_zeros #(.WIDTH(SUM_BITS)) u_leading (
    .value(significand_sum | exponent_floor),
    .count(lead_count)
  );

  // C2 REGISTER
  logic                  sum_narrow;
  logic                  sum_sign;
  logic                  sum_nan;
  logic                  sum_inf;
  logic [EXP-1:0]        sum_exp;
  logic                  sum_carry;
  logic [SUM_BITS-1:0]   sum_value;
  logic [COUNT_BITS-1:0] sum_count;

  always_ff @(posedge stage_clk[2]) begin
    sum_narrow <= align_narrow;
    sum_sign <= align_sign;
    sum_nan <= align_nan;
    sum_inf <= align_inf;
    sum_exp <= align_exp;
    sum_carry <= significand_carry[SUM_BITS] & ~align_subtract;
    sum_value <= significand_sum;
    sum_count <= lead_count;
  end

  // C3 NORMALIZATION SHIFT
  logic [SUM_BITS:0] normal_stage [0:COUNT_BITS];
  logic [SUM_BITS:0] normalized;

  assign normal_stage[0] = {sum_value, 1'b0};

  for (genvar k = 0; k < COUNT_BITS; k++) begin : g_normalize
    localparam int unsigned STEP = 1 << k;
    assign normal_stage[k+1] = sum_count[k] ? {normal_stage[k][SUM_BITS-STEP:0], {STEP{1'b0}}} : normal_stage[k];
  end

  assign normalized = sum_carry ? {1'b1, sum_value} : normal_stage[COUNT_BITS];

  // C3 EXPONENT
  logic [EXP-1:0] exp_up;
  logic [EXP-1:0] exp_down;
  logic [EXP:0]   carry_up;
  logic [EXP:0]   carry_down;
  logic [EXP-1:0] exp_field;
  logic           round_up;

  rae_prefix_adder #(.WIDTH(EXP)) u_exp_up (
    .a(sum_exp),
    .b('0),
    .carry_in(1'b1),
    .sum(exp_up),
    .carry(carry_up)
  );

  rae_prefix_adder #(.WIDTH(EXP)) u_exp_down (
    .a(sum_exp),
    .b(~EXP'(sum_count)),
    .carry_in(1'b1),
    .sum(exp_down),
    .carry(carry_down)
  );

  // A clear leading bit after the shift means a subnormal or zero result, whose field is zero.
  assign exp_field = normalized[SUM_BITS] ? (sum_carry ? exp_up : exp_down) : '0;
  if (NARROW > 0) begin : g_narrow_round
    assign round_up = sum_narrow ? normalized[NARROW+3] & ((|normalized[NARROW+2:0]) | normalized[NARROW+4])
                                 : normalized[3] & ((|normalized[2:0]) | normalized[4]);
  end else begin : g_full_round
    assign round_up = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  end

  // C3 REGISTER
  logic            norm_narrow;
  logic            norm_sign;
  logic            norm_nan;
  logic            norm_inf;
  logic            norm_round_up;
  logic [EXP-1:0]  norm_exp;
  logic [FRAC-1:0] norm_frac;

  always_ff @(posedge stage_clk[3]) begin
    norm_narrow <= sum_narrow;
    norm_sign <= sum_sign;
    norm_nan <= sum_nan;
    norm_inf <= sum_inf | (&exp_field);
    norm_round_up <= round_up;
    norm_exp <= exp_field;
    norm_frac <= normalized[SUM_BITS-1:4];
  end

  // C4 ROUND AND PACK
  // The increment runs through exponent and fraction together, so a carry renormalizes by itself
  // and a rounding overflow lands exactly on infinity. In narrow mode the dropped bits are set
  // to ones, which carries the increment up to the narrow format's last bit.
  logic [FRAC-1:0]  round_frac;
  logic [WIDTH-2:0] rounded;
  logic [WIDTH-1:0] round_carry;

  if (NARROW > 0) begin : g_narrow_pack
    assign round_frac = {norm_frac[FRAC-1:NARROW], norm_frac[NARROW-1:0] | {NARROW{norm_narrow}}};
  end else begin : g_full_pack
    assign round_frac = norm_frac;
  end

  rae_prefix_adder #(.WIDTH(WIDTH - 1)) u_round (
    .a({norm_exp, round_frac}),
    .b('0),
    .carry_in(norm_round_up),
    .sum(rounded),
    .carry(round_carry)
  );

  always_comb begin
    if (norm_nan) begin
      result = {1'b0, {EXP{1'b1}}, 1'b1, {(FRAC - 1){1'b0}}};
    end else if (norm_inf) begin
      result = {norm_sign, {EXP{1'b1}}, {FRAC{1'b0}}};
    end else begin
      result = {norm_sign, rounded};
    end
  end

endmodule
