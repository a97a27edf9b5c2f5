// Lowest set bit of a 32-bit vector, found by a tree of two-input choices.
module rae_first_set (
  input  logic [31:0] vector,
  output logic [4:0]  index
);

  // Level k holds 32 >> k nodes, each with its flag and the index within its group.
  logic [31:0] level_found [5];
  logic [4:0]  level_index [6][32];

  // PAIRWISE TREE
  always_comb begin
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < 32; node++) begin
        level_index[level][node] = '0;
      end
    end
    for (int level = 1; level < 5; level++) begin
      level_found[level] = '0;
    end
    level_found[0] = vector;

    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        if (level < 5) begin
          level_found[level][node] = level_found[level-1][2*node] | level_found[level-1][2*node+1];
        end
        if (level_found[level-1][2*node]) begin
          level_index[level][node] = level_index[level-1][2*node];
        end else begin
          level_index[level][node] = level_index[level-1][2*node+1] | 5'(1 << (level - 1));
        end
      end
    end
  end

  assign index = level_index[5][0];

endmodule
