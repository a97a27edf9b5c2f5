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
  int credits = 0;          // credits that a flit may use now
  int gap_percent = 0;      // chance of an idle cycle while flits wait
  bit noise_in_reset = 0;   // drive random flits while rst_n is low
  int credit_delay = 1;     // cycles from a credit on rx_credit to the flit that uses it
  int sent = 0;
  bit in_reset = 1'b0;

  // CREDIT TIMING
  longint edge_count = 0;
  longint arriving[$];      // edge at which each returned credit becomes usable
  longint usable[$];        // the same, for credits that are usable now
  int late_credits = 0;     // credits used after the edge at which they became usable
  int starved_edges = 0;    // edges with a usable credit and no flit queued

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
      arriving.delete();
      usable.delete();
      sent = 0;
      rx_valid <= noise_in_reset;
      rx_header <= {$urandom(), $urandom()};
      rx_payload <= random_line();
    end else begin
      in_reset = 1'b0;
      edge_count++;

      // A credit seen at this edge drives a flit in the next cycle at delay 1, one cycle later at delay 2.
      if (rx_credit) begin
        arriving.push_back(edge_count + longint'(credit_delay) - 1);
      end
      while (arriving.size() > 0 && arriving[0] <= edge_count) begin
        usable.push_back(arriving.pop_front());
        credits = credits + 1;
      end
      if (credits > 0 && queue.size() == 0) begin
        starved_edges++;
      end

      send = 1'b0;
      if (queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        if (credits > 0) begin
          credits = credits - 1;
          if (usable.pop_front() < edge_count) begin
            late_credits++;
          end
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
