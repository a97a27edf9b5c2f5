// Integer add, minimum, maximum and bitwise operations on one 64-bit or two 32-bit elements.
module rae_int_alu
  import rae_pkg::*;
(
  input  logic [3:0]  op,
  input  logic        split,     // two 32-bit elements
  input  logic [63:0] line,
  input  logic [63:0] payload,
  output logic [63:0] result
);

  // OPERAND PREPARATION
  // Minimum and maximum add the inverted payload, and the signed forms flip each element's sign bit
  // so that one unsigned carry orders them.
  logic        compare;
  logic        signed_compare;
  logic [63:0] sign_flip;
  logic [63:0] left;
  logic [63:0] right;

  assign compare = (op == OP_SMIN) || (op == OP_SMAX) || (op == OP_UMIN) || (op == OP_UMAX);
  assign signed_compare = (op == OP_SMIN) || (op == OP_SMAX);
  assign sign_flip = {signed_compare, 31'd0, signed_compare & split, 31'd0};
  assign left = line ^ sign_flip;
  assign right = (payload ^ sign_flip) ^ {64{compare}};

  // ADDER WITH A SPLIT BIT
  // An extra bit between the halves passes the carry for 64 bits and kills it for 32 bits.
  logic [64:0] total;
  logic [65:0] carry;

  rae_prefix_adder #(.WIDTH(65)) u_adder (
    .a({left[63:32], ~split, left[31:0]}),
    .b({right[63:32], 1'b0, right[31:0]}),
    .carry_in(1'b0),
    .sum(total),
    .carry(carry)
  );

  // MINIMUM AND MAXIMUM
  // line + ~payload carries out exactly when line > payload; equal elements may pick either.
  logic upper_line_greater;
  logic lower_line_greater;
  logic want_minimum;
  logic take_line_upper;
  logic take_line_lower;

  assign upper_line_greater = carry[65];
  assign lower_line_greater = split ? carry[32] : carry[65];
  assign want_minimum = (op == OP_SMIN) || (op == OP_UMIN);
  assign take_line_upper = upper_line_greater ^ want_minimum;
  assign take_line_lower = lower_line_greater ^ want_minimum;

  // RESULT SELECT
  always_comb begin
    case (op)
      OP_ADD: result = {total[64:33], total[31:0]};
      OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX: result = {take_line_upper ? line[63:32] : payload[63:32], take_line_lower ? line[31:0] : payload[31:0]};
      OP_AND: result = line & payload;
      OP_OR: result = line | payload;
      default: result = line ^ payload;
    endcase
  end

endmodule
