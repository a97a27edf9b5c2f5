// AXI4 host port: line fills split into rows and write-backs assembled from rows.
module rae_host_port
  import rae_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [3:0]                        cache,
  input  logic [2:0]                        prot,
  input  logic [3:0]                        qos,

  // fill requests of the slices
  input  logic [SLICES-1:0]                 fill_req_valid,
  output logic [SLICES-1:0]                 fill_req_ready,
  input  logic [SLICES-1:0][LINE_BITS-1:0]  fill_req_line,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0] fill_req_entry,

  // fill rows to the feeders
  output logic [SLICES-1:0]                 fill_valid,
  input  logic [SLICES-1:0]                 fill_ready,
  output logic [1:0]                        fill_row,
  output logic [ROW_BITS-1:0]               fill_data,
  output logic [ENTRY_BITS-1:0]             fill_entry,
  output logic                              fill_error,
  output logic                              fill_delivered,
  output logic [1:0]                        fill_delivered_slice,
  output logic [ENTRY_BITS-1:0]             fill_delivered_entry,

  // write-back rows of the slices
  input  logic [SLICES-1:0]                 out_valid,
  input  logic [SLICES-1:0]                 out_kind,
  input  logic [SLICES-1:0][1:0]            out_row,
  input  logic [SLICES-1:0][ROW_BITS-1:0]   out_data,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0] out_entry,
  input  logic [SLICES-1:0][LINE_BITS-1:0]  out_line,
  output logic [SLICES-1:0]                 writeback_ready,

  // write responses
  output logic [SLICES-1:0]                 fill_ack_valid,
  output logic [ENTRY_BITS-1:0]             fill_ack_entry,
  output logic                              fill_ack_error,
  output logic                              host_record_valid,
  input  logic                              host_record_ready,
  output logic [LINE_BITS-1:0]              host_record_line,
  output logic [1:0]                        host_record_slice,

  // AXI4 master
  output logic                              axi_awvalid,
  input  logic                              axi_awready,
  output logic [47:0]                       axi_awaddr,
  output logic [7:0]                        axi_awlen,
  output logic [2:0]                        axi_awsize,
  output logic [1:0]                        axi_awburst,
  output logic                              axi_awlock,
  output logic [3:0]                        axi_awcache,
  output logic [2:0]                        axi_awprot,
  output logic [3:0]                        axi_awqos,
  output logic                              axi_wvalid,
  input  logic                              axi_wready,
  output logic [511:0]                      axi_wdata,
  output logic [63:0]                       axi_wstrb,
  output logic                              axi_wlast,
  input  logic                              axi_bvalid,
  output logic                              axi_bready,
  input  logic [1:0]                        axi_bresp,
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [47:0]                       axi_araddr,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  output logic                              axi_arlock,
  output logic [3:0]                        axi_arcache,
  output logic [2:0]                        axi_arprot,
  output logic [3:0]                        axi_arqos,
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [511:0]                      axi_rdata,
  input  logic [1:0]                        axi_rresp
);

  localparam int unsigned OUTSTANDING = 16;
  localparam logic [2:0] SIZE_LINE = 3'd6;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // FIXED ATTRIBUTES
  assign axi_arlen = 8'd0;
  assign axi_arsize = SIZE_LINE;
  assign axi_arburst = BURST_INCR;
  assign axi_arlock = 1'b0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = SIZE_LINE;
  assign axi_awburst = BURST_INCR;
  assign axi_awlock = 1'b0;
  assign axi_wstrb = '1;
  assign axi_wlast = 1'b1;

  // READ ADDRESS
  logic [1:0]           read_pointer;
  logic [SLICES-1:0]    read_grant;
  logic [1:0]           read_slice;
  logic                 read_issue;
  logic                 read_room;
  logic [4:0]           read_count;
  logic [LINE_BITS-1:0] ar_line_inverted;
  logic [LINE_BITS-1:0] read_line;
  logic [ENTRY_BITS-1:0] read_entry;

  always_comb begin
    read_grant = '0;
    for (int unsigned k = 1; k <= SLICES; k++) begin
      if (read_grant == '0 && fill_req_valid[2'(read_pointer + 2'(k))]) begin
        read_grant[2'(read_pointer + 2'(k))] = 1'b1;
      end
    end
  end

  always_comb begin
    read_slice = '0;
    for (int unsigned s = 0; s < SLICES; s++) begin
      read_slice = read_slice | (read_grant[s] ? 2'(s) : 2'd0);
    end
  end

  assign read_room = !axi_arvalid && read_count != 5'(OUTSTANDING);
  assign fill_req_ready = read_room ? read_grant : '0;
  assign read_issue = read_room && |fill_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      read_pointer <= '0;
    end else if (read_issue) begin
      axi_arvalid <= 1'b1;
      read_pointer <= read_slice;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_comb begin
    read_line = '0;
    read_entry = '0;
    for (int unsigned s = 0; s < SLICES; s++) begin
      read_line = read_line | (read_grant[s] ? fill_req_line[s] : '0);
      read_entry = read_entry | (read_grant[s] ? fill_req_entry[s] : '0);
    end
  end

  // The attributes are copied with each address, so that the configuration flops, which take
  // reset, are not drawn to the east pins. The address is held inverted, like the W register.
  logic ar_clk;

  rae_clock_gate u_ar_gate (
    .clk(clk),
    .enable(read_issue),
    .scan_en(scan_en),
    .gated_clk(ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_line_inverted <= ~read_line;
    axi_arcache <= cache;
    axi_arprot <= prot;
    axi_arqos <= qos;
  end

  assign axi_araddr = {~ar_line_inverted, 6'd0};

  // READ ORDER FIFO
  logic [OUTSTANDING-1:0][1:0]            read_fifo_slice;
  logic [OUTSTANDING-1:0][ENTRY_BITS-1:0] read_fifo_entry;
  logic [3:0]                             read_write_pointer;
  logic [3:0]                             read_read_pointer;
  logic [OUTSTANDING-1:0]                 read_head_select;
  logic [1:0]                             read_head_slice;
  logic [ENTRY_BITS-1:0]                  read_head_entry;
  logic                                   r_capture;

  for (genvar i = 0; i < OUTSTANDING; i++) begin : g_read_fifo
    logic                  place_clk;
    logic [1:0]            slice;
    logic [ENTRY_BITS-1:0] entry;

    rae_clock_gate u_gate (
      .clk(clk),
      .enable(read_issue && read_write_pointer == 4'(i)),
      .scan_en(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      slice <= read_slice;
      entry <= read_entry;
    end

    assign read_fifo_slice[i] = slice;
    assign read_fifo_entry[i] = entry;
    assign read_head_select[i] = read_read_pointer == 4'(i);
  end

  always_comb begin
    read_head_slice = '0;
    read_head_entry = '0;
    for (int unsigned i = 0; i < OUTSTANDING; i++) begin
      read_head_slice = read_head_slice | (read_head_select[i] ? read_fifo_slice[i] : 2'd0);
      read_head_entry = read_head_entry | (read_head_select[i] ? read_fifo_entry[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write_pointer <= '0;
      read_read_pointer <= '0;
      read_count <= '0;
    end else begin
      read_write_pointer <= read_write_pointer + 4'(read_issue);
      read_read_pointer <= read_read_pointer + 4'(r_capture);
      read_count <= read_count + 5'(read_issue) - 5'(r_capture);
    end
  end

  // READ DATA
  // Row 0 of a beat goes straight into the fill row register and rows 1 to 3 wait in r_data.
  // The fill row register is loaded ahead with the row on offer next, so the fill rows
  // leave the east band from flops.
  logic                 r_data_clk;
  logic [511:ROW_BITS]  r_data;
  logic                 fill_row_clk;
  logic [ROW_BITS-1:0]  fill_row_next;
  logic                 r_full;
  logic                 r_error;
  logic [1:0]           r_slice;
  logic [ENTRY_BITS-1:0] r_entry;
  logic [1:0]           r_row;
  logic                 fill_accept;
  logic                 fill_last;
  logic                 r_full_next;

  assign r_capture = axi_rvalid && axi_rready;

  // The beat registers load in every cycle in which a beat may be taken: while the register is
  // empty (axi_rready) and a read is outstanding. A beat comes only for an outstanding read, so
  // the beat taken is always loaded, and whatever else is loaded is never read, since the
  // registers are read only while r_full is set. The gate's enable thus comes from flops alone:
  // from axi_rvalid it had a wire along the east band to some 28 copies of the gate in front of
  // the 384 data registers, and the placed top missed by 100 ps there (runs/top-seventh-placement).
  logic r_load;

  assign r_load = axi_rready && read_count != 5'd0;

  rae_clock_gate u_r_gate (
    .clk(clk),
    .enable(r_load),
    .scan_en(scan_en),
    .gated_clk(r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data <= axi_rdata[511:ROW_BITS];
    r_error <= axi_rresp == RESP_SLVERR || axi_rresp == RESP_DECERR;
    r_slice <= read_head_slice;
    r_entry <= read_head_entry;
  end

  assign fill_accept = r_full && fill_ready[r_slice];
  assign fill_last = fill_accept && r_row == 2'd3;
  assign r_full_next = r_capture || (r_full && !fill_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_full <= 1'b0;
      r_row <= 2'd0;
      axi_rready <= 1'b0;
    end else begin
      r_full <= r_full_next;
      axi_rready <= !r_full_next;
      if (fill_accept) begin
        r_row <= r_row + 2'd1;
      end
    end
  end

  always_comb begin
    for (int unsigned s = 0; s < SLICES; s++) begin
      fill_valid[s] = r_full && r_slice == 2'(s);
    end
  end

  // FILL ROW
  // While the beat register is empty the row register follows row 0 of the read data bus.
  always_comb begin
    fill_row_next = axi_rready ? axi_rdata[ROW_BITS-1:0] : '0;
    for (int unsigned r = 1; r < 4; r++) begin
      fill_row_next = fill_row_next
                    | (!axi_rready && r_row == 2'(r - 1) ? r_data[r*ROW_BITS +: ROW_BITS] : '0);
    end
  end

  rae_clock_gate u_fill_row_gate (
    .clk(clk),
    .enable(axi_rready || fill_accept),
    .scan_en(scan_en),
    .gated_clk(fill_row_clk)
  );

  always_ff @(posedge fill_row_clk) begin
    fill_data <= fill_row_next;
  end

  assign fill_row = r_row;
  assign fill_entry = r_entry;
  assign fill_error = r_error;

  // The park bank opens the entry's list a cycle after the last fill row has left. The slice
  // and entry are copied with it, so that both park bands see flops of the east band only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_delivered <= 1'b0;
    end else begin
      fill_delivered <= fill_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_last) begin
      fill_delivered_slice <= r_slice;
      fill_delivered_entry <= r_entry;
    end
  end

  // WRITE-BACK ASSEMBLY
  logic [SLICES-1:0]    writeback_request;
  logic                 assembling;
  logic [1:0]           assembly_slice;
  logic [1:0]           write_pointer_rr;
  logic [SLICES-1:0]    write_grant;
  logic [1:0]           write_slice;
  logic [SLICES-1:0]    write_select;
  logic [ROW_BITS-1:0]  writeback_data;
  logic [LINE_BITS-1:0] writeback_line;
  logic [ENTRY_BITS-1:0] writeback_entry;
  logic                 write_start_room;
  logic                 writeback_accept;
  logic [1:0]           writeback_row;
  logic                 writeback_last;
  logic [4:0]           write_count;
  logic [LINE_BITS-1:0] aw_line_inverted;

  always_comb begin
    for (int unsigned s = 0; s < SLICES; s++) begin
      writeback_request[s] = out_valid[s] && out_kind[s] == OUT_WRITEBACK;
    end
  end

  always_comb begin
    write_grant = '0;
    for (int unsigned k = 1; k <= SLICES; k++) begin
      if (write_grant == '0 && writeback_request[2'(write_pointer_rr + 2'(k))]) begin
        write_grant[2'(write_pointer_rr + 2'(k))] = 1'b1;
      end
    end
  end

  assign write_start_room = !assembling && !axi_awvalid && !axi_wvalid && write_count != 5'(OUTSTANDING);

  always_comb begin
    for (int unsigned s = 0; s < SLICES; s++) begin
      write_select[s] = assembling ? assembly_slice == 2'(s) : write_grant[s];
    end
  end

  always_comb begin
    write_slice = '0;
    writeback_row = '0;
    writeback_data = '0;
    writeback_line = '0;
    writeback_entry = '0;
    for (int unsigned s = 0; s < SLICES; s++) begin
      write_slice = write_slice | (write_select[s] ? 2'(s) : 2'd0);
      writeback_row = writeback_row | (write_select[s] ? out_row[s] : 2'd0);
      writeback_data = writeback_data | (write_select[s] ? out_data[s] : '0);
      writeback_line = writeback_line | (write_select[s] ? out_line[s] : '0);
      writeback_entry = writeback_entry | (write_select[s] ? out_entry[s] : '0);
    end
  end

  always_comb begin
    writeback_ready = '0;
    if (assembling) begin
      writeback_ready[assembly_slice] = writeback_request[assembly_slice];
    end else if (write_start_room) begin
      writeback_ready = write_grant;
    end
  end

  assign writeback_accept = |writeback_ready;
  assign writeback_last = writeback_accept && writeback_row == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembling <= 1'b0;
      assembly_slice <= '0;
      write_pointer_rr <= '0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      if (writeback_accept) begin
        assembling <= !writeback_last;
        assembly_slice <= write_slice;
      end
      if (writeback_last) begin
        write_pointer_rr <= write_slice;
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
      end else begin
        if (axi_awready) begin
          axi_awvalid <= 1'b0;
        end
        if (axi_wready) begin
          axi_wvalid <= 1'b0;
        end
      end
    end
  end

  // WRITE ADDRESS
  // Held inverted, like the W register.
  logic aw_clk;

  rae_clock_gate u_aw_gate (
    .clk(clk),
    .enable(writeback_last),
    .scan_en(scan_en),
    .gated_clk(aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_line_inverted <= ~writeback_line;
    axi_awcache <= cache;
    axi_awprot <= prot;
    axi_awqos <= qos;
  end

  assign axi_awaddr = {~aw_line_inverted, 6'd0};

  // W REGISTER
  // The register keeps the row inverted, so that the pins are driven straight from the
  // inverting outputs of the library's flops.
  for (genvar q = 0; q < 4; q++) begin : g_w_row
    logic               row_clk;
    logic [ROW_BITS-1:0] row_inverted;

    rae_clock_gate u_gate (
      .clk(clk),
      .enable(writeback_accept && writeback_row == 2'(q)),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_inverted <= ~writeback_data;
    end

    assign axi_wdata[q*ROW_BITS +: ROW_BITS] = ~row_inverted;
  end

  // WRITE ORDER FIFO
  logic [3:0] write_write_pointer;
  logic [3:0] write_read_pointer;
  logic       b_process;
  logic [OUTSTANDING-1:0][1:0]            write_fifo_slice;
  logic [OUTSTANDING-1:0][ENTRY_BITS-1:0] write_fifo_entry;
  logic [OUTSTANDING-1:0][LINE_BITS-1:0]  write_fifo_line;

  for (genvar i = 0; i < OUTSTANDING; i++) begin : g_write_fifo
    logic                 entry_clk;
    logic [1:0]           slice;
    logic [ENTRY_BITS-1:0] entry;
    logic [LINE_BITS-1:0] line;

    rae_clock_gate u_gate (
      .clk(clk),
      .enable(writeback_last && write_write_pointer == 4'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slice <= write_slice;
      entry <= writeback_entry;
      line <= writeback_line;
    end

    assign write_fifo_slice[i] = slice;
    assign write_fifo_entry[i] = entry;
    assign write_fifo_line[i] = line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_write_pointer <= '0;
      write_read_pointer <= '0;
      write_count <= '0;
    end else begin
      write_write_pointer <= write_write_pointer + 4'(writeback_last);
      write_read_pointer <= write_read_pointer + 4'(b_process);
      write_count <= write_count + 5'(writeback_last) - 5'(b_process);
    end
  end

  // WRITE RESPONSE
  logic b_full;
  logic b_error;
  logic b_capture;
  logic b_full_next;
  logic [1:0] b_slice;
  logic [ENTRY_BITS-1:0] b_entry;
  logic [LINE_BITS-1:0] b_line;

  assign b_capture = axi_bvalid && axi_bready;
  assign b_process = b_full && (!b_error || host_record_ready);
  assign b_full_next = b_capture || (b_full && !b_process);

  always_comb begin
    b_slice = '0;
    b_entry = '0;
    b_line = '0;
    for (int unsigned i = 0; i < OUTSTANDING; i++) begin
      b_slice = b_slice | (write_read_pointer == 4'(i) ? write_fifo_slice[i] : 2'd0);
      b_entry = b_entry | (write_read_pointer == 4'(i) ? write_fifo_entry[i] : '0);
      b_line = b_line | (write_read_pointer == 4'(i) ? write_fifo_line[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_full <= 1'b0;
      axi_bready <= 1'b0;
      fill_ack_valid <= '0;
    end else begin
      b_full <= b_full_next;
      axi_bready <= !b_full_next;
      fill_ack_valid <= b_process ? SLICES'(1) << b_slice : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_capture) begin
      b_error <= axi_bresp == RESP_SLVERR || axi_bresp == RESP_DECERR;
    end
    if (b_process) begin
      fill_ack_entry <= b_entry;
      fill_ack_error <= b_error;
    end
  end

  assign host_record_valid = b_full && b_error;
  assign host_record_line = b_line;
  assign host_record_slice = b_slice;

endmodule
