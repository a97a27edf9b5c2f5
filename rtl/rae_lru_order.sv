// Recency order of the table entries and a search for the least recently used eligible one.
module rae_lru_order
  import rae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  touch_valid,
  input  logic [ENTRY_BITS-1:0] touch_entry,
  input  logic [ENTRIES-1:0]    eligible,
  input  logic                  restart,   // an old entry may have become eligible again
  output logic [ENTRIES-1:0]    oldest     // one-hot, or empty when nothing is eligible
);

  // RECENCY LIST
  // Position 0 holds the entry used last and position 31 the one used longest ago. A touch
  // moves its entry to position 0 and shifts the positions in front of it down by one.
  // A freed entry is touched too, so that the far end holds resident lines.
  logic [ENTRY_BITS-1:0] order [ENTRIES];
  logic [ENTRIES-1:0]    found_at;
  logic [ENTRIES-1:0]    shift;

  for (genvar p = 0; p < ENTRIES; p++) begin : g_found
    assign found_at[p] = order[p] == touch_entry;
  end

  always_comb begin
    shift[ENTRIES-1] = found_at[ENTRIES-1];
    for (int p = ENTRIES - 2; p >= 0; p--) begin
      shift[p] = shift[p+1] | found_at[p];
    end
  end

  for (genvar p = 0; p < ENTRIES; p++) begin : g_order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order[p] <= ENTRY_BITS'(p);
      end else if (touch_valid & shift[p]) begin
        if (p == 0) begin
          order[p] <= touch_entry;
        end else begin
          order[p] <= order[p-1];
        end
      end
    end
  end

  // SEARCH
  // One position a cycle from the far end, starting over after each find. Every entry behind
  // the search position has been seen ineligible and is marked as passed. A touch of a passed
  // entry, or of the one under the search, moves the entries in front of it one position
  // back, so the search holds its position for that cycle. A passed entry that becomes
  // eligible again, when its last update retires or its write-back response arrives, starts
  // the search over, so the find is the least recently used eligible entry.
  logic [ENTRY_BITS-1:0] position;
  logic [ENTRY_BITS-1:0] candidate;
  logic                  hit;
  logic [ENTRIES-1:0]    passed;
  logic                  passed_eligible;
  logic                  hold;
  logic                  start_over;

  assign candidate = order[position];
  assign hit = eligible[candidate];
  assign passed_eligible = |(passed & eligible);
  assign hold = touch_valid & (passed[touch_entry] | touch_entry == candidate);
  assign start_over = restart | passed_eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= ENTRY_BITS'(ENTRIES - 1);
      oldest <= '0;
    end else begin
      if (start_over | hit) begin
        position <= ENTRY_BITS'(ENTRIES - 1);
      end else if (~hold) begin
        position <= position - 1'b1;
      end

      oldest <= '0;
      if (hit & ~start_over) begin
        oldest[candidate] <= 1'b1;
      end
    end
  end

  // PASSED ENTRIES
  // A touched entry goes to position 0, in front of the search, so it is no longer passed.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_passed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passed[e] <= 1'b0;
      end else if (start_over | hit | ~hold & position == '0) begin
        passed[e] <= 1'b0;
      end else if (touch_valid & touch_entry == ENTRY_BITS'(e)) begin
        passed[e] <= 1'b0;
      end else if (candidate == ENTRY_BITS'(e)) begin
        passed[e] <= 1'b1;
      end
    end
  end

endmodule
