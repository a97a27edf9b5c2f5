module rae_port_checker
  import rae_bench_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         rx_valid,
  input logic         rx_credit,
  input logic         cpl_valid,
  input logic         cpl_ready,
  input logic [127:0] cpl_data,

  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [47:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic [1:0]   axi_awburst,
  input logic         axi_awlock,
  input logic [3:0]   axi_awcache,
  input logic [2:0]   axi_awprot,
  input logic [3:0]   axi_awqos,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [511:0] axi_wdata,
  input logic [63:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [47:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic [2:0]   axi_arsize,
  input logic [1:0]   axi_arburst,
  input logic         axi_arlock,
  input logic [3:0]   axi_arcache,
  input logic [2:0]   axi_arprot,
  input logic [3:0]   axi_arqos,
  input logic         axi_rvalid,
  input logic         axi_rready
);

  localparam int OUTSTANDING = 16;

  // RESET
  // Outputs are judged from the cycle after the first edge that saw rst_n low.
  assert property (@(posedge clk) !rst_n |=> !(rx_credit || cpl_valid || axi_awvalid || axi_wvalid
                                                  || axi_arvalid || axi_bready || axi_rready))
    else fail("a control output is high while rst_n is low");

  // HANDSHAKES HOLD
  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_arvalid && !axi_arready |=> axi_arvalid
                   && $stable({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_arqos}))
    else fail("read address dropped or changed before its handshake");

  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_awvalid && !axi_awready |=> axi_awvalid
                   && $stable({axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos}))
    else fail("write address dropped or changed before its handshake");

  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_wvalid && !axi_wready |=> axi_wvalid && $stable({axi_wdata, axi_wstrb, axi_wlast}))
    else fail("write data dropped or changed before its handshake");

  assert property (@(posedge clk) disable iff (!rst_n)
                   cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_data))
    else fail("completion record dropped or changed before its handshake");

  // FIXED FIELDS
  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_arvalid |-> axi_arlen == 8'd0 && axi_arsize == 3'd6 && axi_arburst == 2'b01
                   && !axi_arlock && axi_araddr[5:0] == 6'd0)
    else fail($sformatf("read address fields len %0d size %0d burst %0d lock %0d address %h",
                        axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_araddr));

  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_awvalid |-> axi_awlen == 8'd0 && axi_awsize == 3'd6 && axi_awburst == 2'b01
                   && !axi_awlock && axi_awaddr[5:0] == 6'd0)
    else fail($sformatf("write address fields len %0d size %0d burst %0d lock %0d address %h",
                        axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awaddr));

  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_wvalid |-> axi_wstrb == '1 && axi_wlast)
    else fail("write data without all strobes or without wlast");

  // COUNTS
  // A new write presents its address and its data in the same cycle; neither may start alone.
  bit address_waiting;
  bit data_waiting;
  int reads_open;
  int writes_open;
  int most_reads_open = 0;
  int most_writes_open = 0;
  int credits_out;
  int cycles_since_reset;
  bit credit_seen;

  always @(posedge clk) begin
    bit address_new;
    bit data_new;

    if (!rst_n) begin
      address_waiting = 1'b0;
      data_waiting = 1'b0;
      reads_open = 0;
      writes_open = 0;
      credits_out = 0;
      cycles_since_reset = 0;
      credit_seen = 1'b0;
    end else begin
      address_new = axi_awvalid && !address_waiting;
      data_new = axi_wvalid && !data_waiting;
      if (address_new != data_new) begin
        fail($sformatf("awvalid (new %0d) and wvalid (new %0d) do not rise together", address_new, data_new));
      end
      address_waiting = axi_awvalid && !axi_awready;
      data_waiting = axi_wvalid && !axi_wready;

      reads_open = reads_open + int'(axi_arvalid && axi_arready) - int'(axi_rvalid && axi_rready);
      writes_open = writes_open + int'(axi_awvalid && axi_awready) - int'(axi_bvalid && axi_bready);
      most_reads_open = reads_open > most_reads_open ? reads_open : most_reads_open;
      most_writes_open = writes_open > most_writes_open ? writes_open : most_writes_open;
      if (reads_open > OUTSTANDING) begin
        fail($sformatf("%0d reads outstanding", reads_open));
      end
      if (writes_open > OUTSTANDING) begin
        fail($sformatf("%0d writes outstanding", writes_open));
      end

      // A flit that finds no credit is dropped and uses none.
      if (rx_valid && credits_out > 0) begin
        credits_out = credits_out - 1;
      end
      if (rx_credit) begin
        credits_out = credits_out + 1;
        credit_seen = 1'b1;
      end
      if (credits_out > ENGINE_CREDITS) begin
        fail($sformatf("%0d credits returned and not used", credits_out));
      end

      // The first edge that sees rst_n high samples the last reset cycle.
      cycles_since_reset = cycles_since_reset + 1;
      if (cycles_since_reset == 3 && !credit_seen) begin
        fail("no credit within two cycles after reset");
      end
    end
  end

endmodule
