// Sklansky parallel prefix adder with the carry into every bit position.
module rae_prefix_adder #(
  parameter int unsigned WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH:0]   carry     // carry[i] enters bit i, carry[WIDTH] leaves the top
);

  localparam int unsigned LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_tree [0:LEVELS];
  logic [WIDTH-1:0] propagate_tree [0:LEVELS];

  // BIT GENERATE AND PROPAGATE
  assign half_sum = a ^ b;

  assign generate_tree[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign propagate_tree[0] = half_sum;

  // PREFIX LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_node
        localparam int unsigned J = ((i >> level) << level) - 1;
        assign generate_tree[level+1][i] = generate_tree[level][i] | (propagate_tree[level][i] & generate_tree[level][J]);
        assign propagate_tree[level+1][i] = propagate_tree[level][i] & propagate_tree[level][J];
      end else begin : g_pass
        assign generate_tree[level+1][i] = generate_tree[level][i];
        assign propagate_tree[level+1][i] = propagate_tree[level][i];
      end
    end
  end

  // SUM
  assign carry = {generate_tree[LEVELS], carry_in};
  assign sum = half_sum ^ carry[WIDTH-1:0];

endmodule
