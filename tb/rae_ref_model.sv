package rae_ref_model;

  typedef logic [511:0] line_t;

  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMIN = 4'd1;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_UMIN = 4'd3;
  localparam logic [3:0] OP_UMAX = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_FADD = 4'd8;

  localparam logic [1:0] FMT_64 = 2'd0;
  localparam logic [1:0] FMT_32 = 2'd1;
  localparam logic [1:0] FMT_BF16 = 2'd2;

  localparam logic [63:0] QUIET_NAN_64 = 64'h7FF8_0000_0000_0000;
  localparam logic [31:0] QUIET_NAN_32 = 32'h7FC0_0000;
  localparam logic [15:0] QUIET_NAN_16 = 16'h7FC0;

  class reference;

    // VALID PAIRS
    static function bit valid_pair(input logic [3:0] op, input logic [1:0] fmt);
      if (op == OP_FADD) begin
        return fmt != 2'd3;
      end
      return op < OP_FADD && (fmt == FMT_64 || fmt == FMT_32);
    endfunction

    // INTEGER ELEMENTS
    static function logic [63:0] integer_element(input logic [3:0] op, input logic [63:0] a,
                                                 input logic [63:0] b, input int width);
      logic [63:0] mask;
      logic [63:0] left;
      logic [63:0] right;
      logic signed [64:0] left_signed;
      logic signed [64:0] right_signed;
      logic [63:0] result;

      mask = width == 64 ? '1 : 64'h0000_0000_FFFF_FFFF;
      left = a & mask;
      right = b & mask;
      if (width == 64) begin
        left_signed = {a[63], a};
        right_signed = {b[63], b};
      end else begin
        left_signed = {{33{a[31]}}, a[31:0]};
        right_signed = {{33{b[31]}}, b[31:0]};
      end

      case (op)
        OP_ADD: result = (left + right) & mask;
        OP_SMIN: result = left_signed < right_signed ? left : right;
        OP_SMAX: result = left_signed > right_signed ? left : right;
        OP_UMIN: result = left < right ? left : right;
        OP_UMAX: result = left > right ? left : right;
        OP_AND: result = left & right;
        OP_OR: result = left | right;
        OP_XOR: result = left ^ right;
        default: result = left;
      endcase
      return result;
    endfunction

    // FLOATING-POINT CLASSES
    static function bit is_nan(input logic [63:0] bits, input int exponent_bits, input int fraction_bits);
      logic [63:0] exponent;
      logic [63:0] fraction;
      exponent = (bits >> fraction_bits) & ((64'd1 << exponent_bits) - 1);
      fraction = bits & ((64'd1 << fraction_bits) - 1);
      return exponent == (64'd1 << exponent_bits) - 1 && fraction != 0;
    endfunction

    // Widening an FP32 or BF16 value to FP64 is exact, subnormals included.
    static function logic [63:0] widen(input logic [31:0] bits, input int exponent_bits, input int fraction_bits);
      logic sign;
      int exponent;
      logic [63:0] fraction;
      int bias;
      int unbiased;

      sign = bits[exponent_bits + fraction_bits];
      exponent = int'((bits >> fraction_bits) & ((32'd1 << exponent_bits) - 1));
      fraction = 64'(bits & ((32'd1 << fraction_bits) - 1));
      bias = (1 << (exponent_bits - 1)) - 1;

      if (exponent == (1 << exponent_bits) - 1) begin
        return {sign, 11'h7FF, 52'(fraction << (52 - fraction_bits))};
      end
      if (exponent == 0) begin
        if (fraction == 0) begin
          return {sign, 63'd0};
        end
        unbiased = 1 - bias;
        while (fraction[fraction_bits] == 1'b0) begin
          fraction = fraction << 1;
          unbiased = unbiased - 1;
        end
        fraction[fraction_bits] = 1'b0;
      end else begin
        unbiased = exponent - bias;
      end
      return {sign, 11'(unbiased + 1023), 52'(fraction << (52 - fraction_bits))};
    endfunction

    // Rounds a finite FP64 value to the narrower format, to nearest even.
    static function logic [31:0] narrow(input logic [63:0] bits, input int exponent_bits, input int fraction_bits);
      logic sign;
      int exponent;
      logic [63:0] significand;
      int unbiased;
      int bias;
      int minimum;
      int shift;
      int biased;
      logic [63:0] kept;
      logic [63:0] rest;
      logic [63:0] half;
      logic round_up;
      logic [63:0] result;
      logic [63:0] infinity;

      sign = bits[63];
      exponent = int'(bits[62:52]);
      bias = (1 << (exponent_bits - 1)) - 1;
      minimum = 1 - bias;
      infinity = ((64'd1 << exponent_bits) - 1) << fraction_bits;

      if (exponent == 2047) begin
        result = infinity;
      end else if (exponent == 0 && bits[51:0] == 0) begin
        result = 0;
      end else begin
        if (exponent == 0) begin
          significand = {12'd0, bits[51:0]};
          unbiased = -1022;
        end else begin
          significand = {11'd0, 1'b1, bits[51:0]};
          unbiased = exponent - 1023;
        end

        if (unbiased >= minimum) begin
          shift = 52 - fraction_bits;
          biased = unbiased + bias;
        end else begin
          shift = 52 - fraction_bits + (minimum - unbiased);
          biased = 0;
        end

        if (shift >= 63) begin
          kept = 0;
          round_up = 1'b0;
        end else begin
          kept = significand >> shift;
          rest = significand & ((64'd1 << shift) - 1);
          half = 64'd1 << (shift - 1);
          round_up = rest > half || (rest == half && kept[0]);
        end

        // A carry out of the fraction moves into the exponent field, which also gives infinity on overflow.
        if (biased >= (1 << exponent_bits) - 1) begin
          result = infinity;
        end else if (biased == 0) begin
          result = kept + 64'(round_up);
        end else begin
          result = (64'(biased) << fraction_bits) | (kept & ((64'd1 << fraction_bits) - 1));
          result = result + 64'(round_up);
        end
      end
      return 32'((64'(sign) << (exponent_bits + fraction_bits)) | result);
    endfunction

    // FLOATING-POINT ADDITION
    // The host adds in FP64 with round to nearest even and without flushing subnormals. For the narrower
    // formats the sum is rounded twice, which is exact because FP64 holds more than twice their precision
    // plus two bits.
    static function logic [63:0] add_fp64(input logic [63:0] a, input logic [63:0] b);
      logic [63:0] sum;
      if (is_nan(a, 11, 52) || is_nan(b, 11, 52)) begin
        return QUIET_NAN_64;
      end
      sum = $realtobits($bitstoreal(a) + $bitstoreal(b));
      if (is_nan(sum, 11, 52)) begin
        return QUIET_NAN_64;
      end
      return sum;
    endfunction

    static function logic [31:0] add_narrow(input logic [31:0] a, input logic [31:0] b,
                                            input int exponent_bits, input int fraction_bits);
      logic [63:0] sum;
      logic [31:0] quiet_nan;
      quiet_nan = exponent_bits == 8 && fraction_bits == 23 ? QUIET_NAN_32 : {16'd0, QUIET_NAN_16};
      if (is_nan(64'(a), exponent_bits, fraction_bits) || is_nan(64'(b), exponent_bits, fraction_bits)) begin
        return quiet_nan;
      end
      sum = $realtobits($bitstoreal(widen(a, exponent_bits, fraction_bits))
                        + $bitstoreal(widen(b, exponent_bits, fraction_bits)));
      if (is_nan(sum, 11, 52)) begin
        return quiet_nan;
      end
      return narrow(sum, exponent_bits, fraction_bits);
    endfunction

    static function logic [31:0] add_fp32(input logic [31:0] a, input logic [31:0] b);
      return add_narrow(a, b, 8, 23);
    endfunction

    static function logic [15:0] add_bf16(input logic [15:0] a, input logic [15:0] b);
      return 16'(add_narrow({16'd0, a}, {16'd0, b}, 8, 7));
    endfunction

    // ELEMENT BY FORMAT
    static function logic [63:0] fp_add_by_format(input logic [1:0] fmt, input logic [63:0] a, input logic [63:0] b);
      case (fmt)
        FMT_64: return add_fp64(a, b);
        FMT_32: return {add_fp32(a[63:32], b[63:32]), add_fp32(a[31:0], b[31:0])};
        default: return {add_bf16(a[63:48], b[63:48]), add_bf16(a[47:32], b[47:32]),
                         add_bf16(a[31:16], b[31:16]), add_bf16(a[15:0], b[15:0])};
      endcase
    endfunction

    // WHOLE LINE
    static function line_t combine(input logic [3:0] op, input logic [1:0] fmt, input line_t line, input line_t payload);
      line_t result;
      logic [63:0] left;
      logic [63:0] right;
      logic [63:0] high;
      logic [63:0] low;

      if (!valid_pair(op, fmt)) begin
        return line;
      end
      for (int lane = 0; lane < 8; lane++) begin
        left = line[64*lane +: 64];
        right = payload[64*lane +: 64];
        if (op == OP_FADD) begin
          result[64*lane +: 64] = fp_add_by_format(fmt, left, right);
        end else if (fmt == FMT_64) begin
          result[64*lane +: 64] = integer_element(op, left, right, 64);
        end else begin
          high = integer_element(op, {32'd0, left[63:32]}, {32'd0, right[63:32]}, 32);
          low = integer_element(op, {32'd0, left[31:0]}, {32'd0, right[31:0]}, 32);
          result[64*lane +: 64] = {high[31:0], low[31:0]};
        end
      end
      return result;
    endfunction

  endclass

endpackage
