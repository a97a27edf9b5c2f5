package rae_bench_pkg;

  localparam int ERROR_LIMIT = 20;
  localparam int ENGINE_CREDITS = 9;    // credits after reset, the ingress buffer's depth

  longint cycle = 0;
  int errors = 0;

  // ERROR REPORTING
  // Errors are printed and counted rather than raised with $error, so that a run shows several
  // failures before it stops and always ends with its verdict line.
  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // STIMULUS
  class stimulus;

    static function logic [511:0] random_line();
      logic [511:0] value;
      for (int word = 0; word < 16; word++) begin
        value[32*word +: 32] = $urandom();
      end
      return value;
    endfunction

    static function logic [63:0] integer_word();
      logic [63:0] word;
      word = {$urandom(), $urandom()};
      case ($urandom_range(9))
        0: word = 64'd0;
        1: word = '1;
        2: word = 64'h8000_0000_0000_0000;
        3: word = 64'h7FFF_FFFF_FFFF_FFFF;
        4: word = {32'h8000_0000, 32'h7FFF_FFFF};
        5: word = {32'hFFFF_FFFF, 32'h0000_0001};
        default: word = {$urandom(), $urandom()};
      endcase
      return word;
    endfunction

    static function logic [511:0] integer_payload();
      logic [511:0] payload;
      for (int lane = 0; lane < 8; lane++) begin
        payload[64*lane +: 64] = integer_word();
      end
      return payload;
    endfunction

    // Floating-point operands lean toward the line's own value, so that sums cancel, round at ties and
    // cross into the subnormal range more often than random bits would.
    static function logic [63:0] fp_element(input int exponent_bits, input int fraction_bits, input logic [63:0] current);
      int width;
      logic [63:0] mask;
      logic [63:0] exponent_mask;
      logic [63:0] sign;
      logic [63:0] value;
      logic [63:0] exponent;
      int distance;

      width = 1 + exponent_bits + fraction_bits;
      mask = width == 64 ? '1 : (64'd1 << width) - 1;
      exponent_mask = ((64'd1 << exponent_bits) - 1) << fraction_bits;
      sign = 64'd1 << (width - 1);
      value = {$urandom(), $urandom()} & mask;
      case ($urandom_range(19))
        0, 1, 2, 3, 4: value = (current ^ sign) ^ 64'($urandom_range(3));
        5: value = current;
        6: value = $urandom_range(1) ? sign : 64'd0;
        7: value = exponent_mask | ($urandom_range(1) ? sign : 64'd0);
        8: value = exponent_mask | 64'($urandom_range(1, 7));
        9: value = value & ~exponent_mask;
        10: value = (exponent_mask - (64'd1 << fraction_bits)) | ((64'd1 << fraction_bits) - 1);
        11, 12, 13: value = (value & ~exponent_mask) | (current & exponent_mask);
        14, 15, 16: begin
          // an exponent a random distance above or below the line's, across the whole alignment range
          distance = int'($urandom_range(1, fraction_bits + 4));
          exponent = (current & exponent_mask) >> fraction_bits;
          exponent = $urandom_range(1) ? exponent + 64'(distance) : exponent - 64'(distance);
          if (exponent > 0 && exponent < (64'd1 << exponent_bits) - 1) begin
            value = (value & ~exponent_mask) | (exponent << fraction_bits);
          end
        end
        default: value = value;
      endcase
      return value & mask;
    endfunction

    static function logic [511:0] fp_payload(input logic [1:0] fmt, input logic [511:0] current);
      logic [511:0] payload;
      for (int lane = 0; lane < 8; lane++) begin
        case (fmt)
          rae_pkg::FMT_W64: payload[64*lane +: 64] = fp_element(11, 52, current[64*lane +: 64]);
          rae_pkg::FMT_W32: begin
            for (int half = 0; half < 2; half++) begin
              payload[64*lane + 32*half +: 32] = 32'(fp_element(8, 23, 64'(current[64*lane + 32*half +: 32])));
            end
          end
          default: begin
            for (int quarter = 0; quarter < 4; quarter++) begin
              payload[64*lane + 16*quarter +: 16] = 16'(fp_element(8, 7, 64'(current[64*lane + 16*quarter +: 16])));
            end
          end
        endcase
      end
      return payload;
    endfunction

    static function void random_pair(output logic [3:0] op, output logic [1:0] fmt);
      if ($urandom_range(99) < 40) begin
        op = rae_pkg::OP_FADD;
        fmt = 2'($urandom_range(2));
      end else begin
        op = 4'($urandom_range(7));
        fmt = 2'($urandom_range(1));
      end
    endfunction

    static function void invalid_pair(output logic [3:0] op, output logic [1:0] fmt);
      do begin
        op = 4'($urandom());
        fmt = 2'($urandom());
      end while (rae_pkg::pair_valid(op, fmt));
    endfunction

  endclass

endpackage
