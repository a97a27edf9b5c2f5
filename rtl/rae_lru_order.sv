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
  // One position a cycle from the far end; the search starts over after each find. A touch
  // during the search can make it pass over an entry once, which only delays that entry.
  // Entries gain eligibility when they retire their last update, which touched them, or
  // when a write-back response arrives; only the latter needs a restart.
  logic [ENTRY_BITS-1:0] position;
  logic [ENTRY_BITS-1:0] candidate;
  logic                  hit;

  assign candidate = order[position];
  assign hit = eligible[candidate];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= ENTRY_BITS'(ENTRIES - 1);
      oldest <= '0;
    end else if (restart) begin
      position <= ENTRY_BITS'(ENTRIES - 1);
      oldest <= '0;
    end else begin
      if (hit | position == '0) begin
        position <= ENTRY_BITS'(ENTRIES - 1);
        oldest <= '0;
        oldest[candidate] <= hit;
      end else begin
        position <= position - 1'b1;
      end
    end
  end

endmodule
