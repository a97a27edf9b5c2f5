module rae_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_credit,
  output logic         rx_valid,
  output logic [63:0]  rx_header,
  output logic [511:0] rx_payload
);

  typedef struct {
    logic [63:0] header;
    logic [511:0] payload;
    bit uncredited;
  } flit_t;

  flit_t queue[$];
  int credits = 0;
  int gap_percent = 0;      // chance of an idle cycle while flits wait
  bit noise_in_reset = 0;   // drive random flits while rst_n is low
  int sent = 0;
  bit in_reset = 1'b0;

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic void push(input logic [63:0] header, input logic [511:0] payload, input bit uncredited);
    flit_t flit;
    flit.header = header;
    flit.payload = payload;
    flit.uncredited = uncredited;
    queue.push_back(flit);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  always @(posedge clk) begin
    bit send;
    flit_t flit;

    if (!rst_n) begin
      // Flits queued after the first reset cycle wait for the first credit after reset.
      if (!in_reset) begin
        queue.delete();
      end
      in_reset = 1'b1;
      credits = 0;
      sent = 0;
      rx_valid <= noise_in_reset;
      rx_header <= {$urandom(), $urandom()};
      rx_payload <= random_line();
    end else begin
      in_reset = 1'b0;
      if (rx_credit) begin
        credits = credits + 1;
      end

      send = 1'b0;
      if (queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        if (credits > 0) begin
          credits = credits - 1;
          send = 1'b1;
        end else if (queue[0].uncredited) begin
          send = 1'b1;
        end
      end

      if (send) begin
        flit = queue.pop_front();
        rx_valid <= 1'b1;
        rx_header <= flit.header;
        rx_payload <= flit.payload;
        sent = sent + 1;
      end else begin
        // Idle cycles carry junk, which the engine must ignore.
        rx_valid <= 1'b0;
        rx_header <= {$urandom(), $urandom()};
        rx_payload <= random_line();
      end
    end
  end

endmodule
