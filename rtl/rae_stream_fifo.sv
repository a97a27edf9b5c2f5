// First-in first-out buffer whose head is a register, so the stream leaves from flops.
module rae_stream_fifo #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 4    // places, the head register included
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int unsigned STORE = DEPTH - 1;
  localparam int unsigned POINTER_BITS = (STORE > 4) ? 3 : (STORE > 2) ? 2 : 1;

  logic [WIDTH-1:0]        store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;

  logic taken;
  logic store_empty;
  logic to_head;
  logic to_store;
  logic from_store;
  logic head_load;
  logic head_gated_clk;

  assign taken = head_valid & pop;
  assign store_empty = stored == '0;
  assign to_head = push & store_empty & (~head_valid | taken);
  assign to_store = push & ~to_head;
  assign from_store = taken & ~store_empty;
  assign head_load = to_head | from_store;

  // STORAGE
  for (genvar place = 0; place < STORE; place++) begin : g_place
    logic place_write;
    logic place_gated_clk;

    assign place_write = to_store & (write_pointer == POINTER_BITS'(place));

    rae_clock_gate u_gate (
      .clk(clk),
      .enable(place_write),
      .scan_en(scan_en),
      .gated_clk(place_gated_clk)
    );

    logic [WIDTH-1:0] place_data;

    always_ff @(posedge place_gated_clk) begin
      place_data <= push_data;
    end

    assign store[place] = place_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (to_store & ~from_store) begin
        stored <= stored + 1'b1;
      end else if (from_store & ~to_store) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // HEAD
  rae_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_data <= from_store ? store[read_pointer] : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
    end
  end

endmodule
