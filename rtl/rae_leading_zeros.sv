// Leading zero count as a binary tree; an all-zero input counts WIDTH.
module rae_leading_zeros #(
  parameter int unsigned WIDTH = 56,
  localparam int unsigned COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int unsigned LEAVES = 1 << COUNT_BITS;

  logic [LEAVES-1:0]     zero_tree [0:COUNT_BITS];
  logic [COUNT_BITS-1:0] count_tree [0:COUNT_BITS][0:LEAVES-1];

  // LEAVES
  // Ones pad the low end, so a zero input stops at WIDTH.
  assign zero_tree[0] = ~{value, {(LEAVES - WIDTH){1'b1}}};

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    assign count_tree[0][i] = '0;
  end

  // MERGE PAIRS
  for (genvar level = 1; level <= COUNT_BITS; level++) begin : g_level
    for (genvar node = 0; node < (LEAVES >> level); node++) begin : g_node
      logic upper_zero;
      assign upper_zero = zero_tree[level-1][2*node+1];
      assign zero_tree[level][node] = upper_zero & zero_tree[level-1][2*node];
      assign count_tree[level][node] = upper_zero ? (count_tree[level-1][2*node] | COUNT_BITS'(1 << (level - 1))) : count_tree[level-1][2*node+1];
    end
  end

  assign count = count_tree[COUNT_BITS][0];

endmodule
