// Remote accumulate engine: ingress, dispatch, park and host units around four slices.
module rae
  import rae_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         rx_valid,
  input  logic [63:0]  rx_header,
  input  logic [511:0] rx_payload,
  output logic         rx_credit,

  // AXI4 master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         axi_rlast,     // single-beat reads, never read
  /* verilator lint_on UNUSEDSIGNAL */

  // completion
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  // scan
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  localparam int unsigned DEPTH = 9;
  localparam int unsigned HOP_BITS = 1 + 2 + ROW_BITS + 4 + 2 + TAG_BITS + ENTRY_BITS + LINE_BITS;

  // RESET REGISTER
  // The units and the slices take their reset from this register and not from the pin, which
  // arrives late and fans out to thousands of flops. The state thus resets one edge after the
  // pin, and meanwhile the register holds low every output that offers or accepts a transfer.
  logic top_rst_n;

  always_ff @(posedge clk) begin
    top_rst_n <= rst_n;
  end

  // OUTPUTS HELD IN RESET
  logic ingress_credit;
  logic completion_valid;
  logic host_awvalid;
  logic host_wvalid;
  logic host_bready;
  logic host_arvalid;
  logic host_rready;

  assign rx_credit = ingress_credit & top_rst_n;
  assign cpl_valid = completion_valid & top_rst_n;
  assign axi_awvalid = host_awvalid & top_rst_n;
  assign axi_wvalid = host_wvalid & top_rst_n;
  assign axi_bready = host_bready & top_rst_n;
  assign axi_arvalid = host_arvalid & top_rst_n;
  assign axi_rready = host_rready & top_rst_n;

  // SLICE PORTS
  logic [SLICES-1:0]                 in_valid;
  logic [SLICES-1:0]                 in_ready;
  logic [SLICES-1:0][1:0]            in_kind;
  logic [SLICES-1:0][1:0]            in_row;
  logic [SLICES-1:0][ROW_BITS-1:0]   in_data;
  logic [SLICES-1:0][3:0]            in_op;
  logic [SLICES-1:0][1:0]            in_fmt;
  logic [SLICES-1:0][TAG_BITS-1:0]   in_tag;
  logic [SLICES-1:0][LINE_BITS-1:0]  in_line;
  logic [SLICES-1:0][ENTRY_BITS-1:0] in_entry;
  logic [SLICES-1:0]                 in_error;
  logic [SLICES-1:0]                 in_taken;
  logic [SLICES-1:0]                 in_taken_parked;
  logic [SLICES-1:0]                 in_taken_allocated;
  logic [SLICES-1:0]                 in_freed;
  logic [SLICES-1:0][ENTRY_BITS-1:0] in_freed_entry;
  logic [SLICES-1:0]                 out_valid;
  logic [SLICES-1:0]                 out_ready;
  logic [SLICES-1:0]                 out_kind;
  logic [SLICES-1:0][1:0]            out_row;
  logic [SLICES-1:0][ROW_BITS-1:0]   out_data;
  logic [SLICES-1:0][3:0]            out_op;
  logic [SLICES-1:0][1:0]            out_fmt;
  logic [SLICES-1:0][TAG_BITS-1:0]   out_tag;
  logic [SLICES-1:0][ENTRY_BITS-1:0] out_entry;
  logic [SLICES-1:0][LINE_BITS-1:0]  out_line;
  logic [SLICES-1:0]                 hop_valid;        // out_* after the registered hop
  logic [SLICES-1:0]                 hop_ready;
  logic [SLICES-1:0]                 hop_kind;
  logic [SLICES-1:0][1:0]            hop_row;
  logic [SLICES-1:0][ROW_BITS-1:0]   hop_data;
  logic [SLICES-1:0][3:0]            hop_op;
  logic [SLICES-1:0][1:0]            hop_fmt;
  logic [SLICES-1:0][TAG_BITS-1:0]   hop_tag;
  logic [SLICES-1:0][ENTRY_BITS-1:0] hop_entry;
  logic [SLICES-1:0][LINE_BITS-1:0]  hop_line;
  logic [SLICES-1:0]                 fill_req_valid;
  logic [SLICES-1:0]                 fill_req_ready;
  logic [SLICES-1:0][LINE_BITS-1:0]  fill_req_line;
  logic [SLICES-1:0][ENTRY_BITS-1:0] fill_req_entry;
  logic [SLICES-1:0]                 fill_ack_valid;
  logic [ENTRY_BITS-1:0]             fill_ack_entry;
  logic                              fill_ack_error;
  logic [SLICES-1:0]                 done_valid;
  logic [SLICES-1:0]                 done_ready;
  logic [SLICES-1:0]                 done_kind;
  logic [SLICES-1:0][2:0]            done_status;
  logic [SLICES-1:0][3:0]            done_op;
  logic [SLICES-1:0][1:0]            done_fmt;
  logic [SLICES-1:0][TAG_BITS-1:0]   done_tag;

  // CONFIGURATION
  logic [3:0]           cache;
  logic [2:0]           prot;
  logic [3:0]           qos;
  logic [LINE_BITS-1:0] window_base;
  logic [LINE_BITS-1:0] window_limit;
  logic [5:0]           watermark;
  logic [15:0]          idle_interval;
  logic                 config_write;
  logic                 config_commit;

  // INGRESS AND DISPATCH
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][1:0]       entry_kind;
  logic [DEPTH-1:0][1:0]       entry_slice;
  logic [DEPTH-1:0]            entry_pair_ok;
  logic [DEPTH-1:0]            entry_window_ok;
  logic [DEPTH-1:0]            entry_stale;
  logic [DEPTH-1:0]            entry_index_ok;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;
  logic [DEPTH-1:0]            leave;
  logic [511:0]                selected_payload;
  logic [3:0]                  selected_op;
  logic [1:0]                  selected_fmt;
  logic [TAG_BITS-1:0]         selected_tag;
  logic [LINE_BITS-1:0]        selected_line;
  logic [15:0]                 dropped_count;
  logic [SLICES-1:0]           new_started;
  logic [SLICES-1:0]           launch;
  logic [SLICES-1:0]           flush_request;
  logic                        flush_commit;
  logic [SLICES-1:0]           flush_accepted;
  logic [1:0]                  park_slot_freed;
  logic [SLICES-1:0]           update_completed;
  logic [SLICES-1:0]           flush_done;
  logic [SLICES-1:0]           flush_error;
  logic                        record_valid;
  logic                        record_ready;
  logic [2:0]                  record_type;
  logic [2:0]                  record_status;
  logic [3:0]                  record_op;
  logic [1:0]                  record_fmt;
  logic [TAG_BITS-1:0]         record_tag;
  logic [1:0]                  record_slice;
  logic [15:0]                 record_dropped;

  // FILL, REPLAY AND WRITE-BACK
  logic [SLICES-1:0]           fill_valid;
  logic [SLICES-1:0]           fill_ready;
  logic [1:0]                  fill_row;
  logic [ROW_BITS-1:0]         fill_data;
  logic [ENTRY_BITS-1:0]       fill_entry;
  logic                        fill_error;
  logic                        fill_delivered;
  logic [1:0]                  fill_delivered_slice;
  logic [ENTRY_BITS-1:0]       fill_delivered_entry;
  logic [SLICES-1:0]           park_ready;
  logic [SLICES-1:0]           writeback_ready;
  logic [SLICES-1:0]           replay_valid;
  logic [SLICES-1:0]           replay_ready;
  logic [1:0][1:0]             replay_row;
  logic [1:0][ROW_BITS-1:0]    replay_data;
  logic [1:0][3:0]             replay_op;
  logic [1:0][1:0]             replay_fmt;
  logic [1:0][TAG_BITS-1:0]    replay_tag;
  logic [1:0][ENTRY_BITS-1:0]  replay_entry;
  logic [SLICES-1:0]           replay_owed;
  logic                        host_record_valid;
  logic                        host_record_ready;
  logic [LINE_BITS-1:0]        host_record_line;
  logic [1:0]                  host_record_slice;

  // CONFIGURATION REGISTERS
  rae_config u_config (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .shadow_write(config_write),
    .shadow_index(selected_line[2:0]),
    .shadow_value(selected_payload[47:0]),
    .commit(config_commit),
    .cache(cache),
    .prot(prot),
    .qos(qos),
    .window_base(window_base),
    .window_limit(window_limit),
    .watermark(watermark),
    .idle_interval(idle_interval)
  );

  // INGRESS
  rae_ingress #(
    .DEPTH(DEPTH)
  ) u_ingress (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_header(rx_header),
    .rx_payload(rx_payload),
    .rx_credit(ingress_credit),
    .window_base(window_base),
    .window_limit(window_limit),
    .leave(leave),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_slice(entry_slice),
    .entry_pair_ok(entry_pair_ok),
    .entry_window_ok(entry_window_ok),
    .entry_stale(entry_stale),
    .entry_index_ok(entry_index_ok),
    .entry_older(entry_older),
    .selected_payload(selected_payload),
    .selected_op(selected_op),
    .selected_fmt(selected_fmt),
    .selected_tag(selected_tag),
    .selected_line(selected_line),
    .dropped_count(dropped_count)
  );

  // DISPATCH
  rae_dispatch #(
    .DEPTH(DEPTH)
  ) u_dispatch (
    .clk(clk),
    .rst_n(top_rst_n),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_slice(entry_slice),
    .entry_pair_ok(entry_pair_ok),
    .entry_window_ok(entry_window_ok),
    .entry_stale(entry_stale),
    .entry_index_ok(entry_index_ok),
    .entry_older(entry_older),
    .leave(leave),
    .selected_op(selected_op),
    .selected_fmt(selected_fmt),
    .selected_tag(selected_tag),
    .dropped_count(dropped_count),
    .new_started(new_started),
    .launch(launch),
    .flush_request(flush_request),
    .flush_commit(flush_commit),
    .flush_accepted(flush_accepted),
    .in_taken(in_taken),
    .in_taken_parked(in_taken_parked),
    .in_taken_allocated(in_taken_allocated),
    .in_freed(in_freed),
    .park_slot_freed(park_slot_freed),
    .update_completed(update_completed),
    .flush_done(flush_done),
    .flush_error(flush_error),
    .config_write(config_write),
    .config_commit(config_commit),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_type(record_type),
    .record_status(record_status),
    .record_op(record_op),
    .record_fmt(record_fmt),
    .record_tag(record_tag),
    .record_slice(record_slice),
    .record_dropped(record_dropped)
  );

  // FEEDERS
  for (genvar s = 0; s < SLICES; s++) begin : g_feeder
    rae_feeder u_feeder (
      .clk(clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .load(launch[s]),
      .load_payload(selected_payload),
      .load_op(selected_op),
      .load_fmt(selected_fmt),
      .load_tag(selected_tag),
      .load_line(selected_line),
      .new_started(new_started[s]),
      .fill_valid(fill_valid[s]),
      .fill_ready(fill_ready[s]),
      .fill_row(fill_row),
      .fill_data(fill_data),
      .fill_entry(fill_entry),
      .fill_error(fill_error),
      .replay_valid(replay_valid[s]),
      .replay_ready(replay_ready[s]),
      .replay_row(replay_row[s / 2]),
      .replay_data(replay_data[s / 2]),
      .replay_op(replay_op[s / 2]),
      .replay_fmt(replay_fmt[s / 2]),
      .replay_tag(replay_tag[s / 2]),
      .replay_entry(replay_entry[s / 2]),
      .replay_owed(replay_owed[s]),
      .flush_request(flush_request[s]),
      .flush_commit(flush_commit),
      .flush_accepted(flush_accepted[s]),
      .in_valid(in_valid[s]),
      .in_ready(in_ready[s]),
      .in_kind(in_kind[s]),
      .in_row(in_row[s]),
      .in_data(in_data[s]),
      .in_op(in_op[s]),
      .in_fmt(in_fmt[s]),
      .in_tag(in_tag[s]),
      .in_line(in_line[s]),
      .in_entry(in_entry[s]),
      .in_error(in_error[s])
    );
  end

  // OUT STREAM HOPS
  // Every slice's out_* stream crosses one register stage with a skid register, so out_ready
  // leaves a flop and the park banks and the host port see the rows from flops.
  for (genvar s = 0; s < SLICES; s++) begin : g_hop
    rae_row_skid #(
      .WIDTH(HOP_BITS)
    ) u_hop (
      .clk(clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .in_valid(out_valid[s]),
      .in_ready(out_ready[s]),
      .in_data({out_kind[s], out_row[s], out_data[s], out_op[s], out_fmt[s], out_tag[s],
                out_entry[s], out_line[s]}),
      .out_valid(hop_valid[s]),
      .out_ready(hop_ready[s]),
      .out_data({hop_kind[s], hop_row[s], hop_data[s], hop_op[s], hop_fmt[s], hop_tag[s],
                 hop_entry[s], hop_line[s]})
    );
  end

  // PARK BANKS
  // The north bank serves slices 0 and 1, the south bank slices 2 and 3.
  for (genvar b = 0; b < 2; b++) begin : g_park
    rae_park_bank u_park_bank (
      .clk(clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .out_valid(hop_valid[2*b +: 2]),
      .out_kind(hop_kind[2*b +: 2]),
      .out_row(hop_row[2*b +: 2]),
      .out_data(hop_data[2*b +: 2]),
      .out_op(hop_op[2*b +: 2]),
      .out_fmt(hop_fmt[2*b +: 2]),
      .out_tag(hop_tag[2*b +: 2]),
      .out_entry(hop_entry[2*b +: 2]),
      .park_ready(park_ready[2*b +: 2]),
      .replay_valid(replay_valid[2*b +: 2]),
      .replay_ready(replay_ready[2*b +: 2]),
      .replay_row(replay_row[b]),
      .replay_data(replay_data[b]),
      .replay_op(replay_op[b]),
      .replay_fmt(replay_fmt[b]),
      .replay_tag(replay_tag[b]),
      .replay_entry(replay_entry[b]),
      .replay_owed(replay_owed[2*b +: 2]),
      .freed(in_freed[2*b +: 2]),
      .freed_entry(in_freed_entry[2*b +: 2]),
      .fill_delivered(fill_delivered && fill_delivered_slice[1] == 1'(b)),
      .fill_delivered_slice(fill_delivered_slice[0]),
      .fill_delivered_entry(fill_delivered_entry),
      .slot_freed(park_slot_freed[b])
    );
  end

  assign hop_ready = park_ready | writeback_ready;

  // HOST PORT
  rae_host_port u_host_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .cache(cache),
    .prot(prot),
    .qos(qos),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_line(fill_req_line),
    .fill_req_entry(fill_req_entry),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_row(fill_row),
    .fill_data(fill_data),
    .fill_entry(fill_entry),
    .fill_error(fill_error),
    .fill_delivered(fill_delivered),
    .fill_delivered_slice(fill_delivered_slice),
    .fill_delivered_entry(fill_delivered_entry),
    .out_valid(hop_valid),
    .out_kind(hop_kind),
    .out_row(hop_row),
    .out_data(hop_data),
    .out_entry(hop_entry),
    .out_line(hop_line),
    .writeback_ready(writeback_ready),
    .fill_ack_valid(fill_ack_valid),
    .fill_ack_entry(fill_ack_entry),
    .fill_ack_error(fill_ack_error),
    .host_record_valid(host_record_valid),
    .host_record_ready(host_record_ready),
    .host_record_line(host_record_line),
    .host_record_slice(host_record_slice),
    .axi_awvalid(host_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_wvalid(host_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(host_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(host_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_rvalid(axi_rvalid),
    .axi_rready(host_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // COMPLETION
  rae_completion u_completion (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_kind(done_kind),
    .done_status(done_status),
    .done_op(done_op),
    .done_fmt(done_fmt),
    .done_tag(done_tag),
    .update_completed(update_completed),
    .flush_done(flush_done),
    .flush_error(flush_error),
    .top_valid(record_valid),
    .top_ready(record_ready),
    .top_type(record_type),
    .top_status(record_status),
    .top_op(record_op),
    .top_fmt(record_fmt),
    .top_tag(record_tag),
    .top_slice(record_slice),
    .top_dropped(record_dropped),
    .host_valid(host_record_valid),
    .host_ready(host_record_ready),
    .host_line(host_record_line),
    .host_slice(host_record_slice),
    .cpl_valid(completion_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data)
  );

  // SLICES
  rae_slice u_slice0 (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .in_valid(in_valid[0]),
    .in_ready(in_ready[0]),
    .in_kind(in_kind[0]),
    .in_row(in_row[0]),
    .in_data(in_data[0]),
    .in_op(in_op[0]),
    .in_fmt(in_fmt[0]),
    .in_tag(in_tag[0]),
    .in_line(in_line[0]),
    .in_entry(in_entry[0]),
    .in_error(in_error[0]),
    .in_watermark(watermark),
    .in_idle_interval(idle_interval),
    .in_taken(in_taken[0]),
    .in_taken_parked(in_taken_parked[0]),
    .in_taken_allocated(in_taken_allocated[0]),
    .in_freed(in_freed[0]),
    .in_freed_entry(in_freed_entry[0]),
    .out_valid(out_valid[0]),
    .out_ready(out_ready[0]),
    .out_kind(out_kind[0]),
    .out_row(out_row[0]),
    .out_data(out_data[0]),
    .out_op(out_op[0]),
    .out_fmt(out_fmt[0]),
    .out_tag(out_tag[0]),
    .out_entry(out_entry[0]),
    .out_line(out_line[0]),
    .fill_req_valid(fill_req_valid[0]),
    .fill_req_ready(fill_req_ready[0]),
    .fill_req_line(fill_req_line[0]),
    .fill_req_entry(fill_req_entry[0]),
    .fill_ack_valid(fill_ack_valid[0]),
    .fill_ack_entry(fill_ack_entry),
    .fill_ack_error(fill_ack_error),
    .done_valid(done_valid[0]),
    .done_ready(done_ready[0]),
    .done_kind(done_kind[0]),
    .done_status(done_status[0]),
    .done_op(done_op[0]),
    .done_fmt(done_fmt[0]),
    .done_tag(done_tag[0])
  );

  rae_slice u_slice1 (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .in_valid(in_valid[1]),
    .in_ready(in_ready[1]),
    .in_kind(in_kind[1]),
    .in_row(in_row[1]),
    .in_data(in_data[1]),
    .in_op(in_op[1]),
    .in_fmt(in_fmt[1]),
    .in_tag(in_tag[1]),
    .in_line(in_line[1]),
    .in_entry(in_entry[1]),
    .in_error(in_error[1]),
    .in_watermark(watermark),
    .in_idle_interval(idle_interval),
    .in_taken(in_taken[1]),
    .in_taken_parked(in_taken_parked[1]),
    .in_taken_allocated(in_taken_allocated[1]),
    .in_freed(in_freed[1]),
    .in_freed_entry(in_freed_entry[1]),
    .out_valid(out_valid[1]),
    .out_ready(out_ready[1]),
    .out_kind(out_kind[1]),
    .out_row(out_row[1]),
    .out_data(out_data[1]),
    .out_op(out_op[1]),
    .out_fmt(out_fmt[1]),
    .out_tag(out_tag[1]),
    .out_entry(out_entry[1]),
    .out_line(out_line[1]),
    .fill_req_valid(fill_req_valid[1]),
    .fill_req_ready(fill_req_ready[1]),
    .fill_req_line(fill_req_line[1]),
    .fill_req_entry(fill_req_entry[1]),
    .fill_ack_valid(fill_ack_valid[1]),
    .fill_ack_entry(fill_ack_entry),
    .fill_ack_error(fill_ack_error),
    .done_valid(done_valid[1]),
    .done_ready(done_ready[1]),
    .done_kind(done_kind[1]),
    .done_status(done_status[1]),
    .done_op(done_op[1]),
    .done_fmt(done_fmt[1]),
    .done_tag(done_tag[1])
  );

  rae_slice u_slice2 (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .in_valid(in_valid[2]),
    .in_ready(in_ready[2]),
    .in_kind(in_kind[2]),
    .in_row(in_row[2]),
    .in_data(in_data[2]),
    .in_op(in_op[2]),
    .in_fmt(in_fmt[2]),
    .in_tag(in_tag[2]),
    .in_line(in_line[2]),
    .in_entry(in_entry[2]),
    .in_error(in_error[2]),
    .in_watermark(watermark),
    .in_idle_interval(idle_interval),
    .in_taken(in_taken[2]),
    .in_taken_parked(in_taken_parked[2]),
    .in_taken_allocated(in_taken_allocated[2]),
    .in_freed(in_freed[2]),
    .in_freed_entry(in_freed_entry[2]),
    .out_valid(out_valid[2]),
    .out_ready(out_ready[2]),
    .out_kind(out_kind[2]),
    .out_row(out_row[2]),
    .out_data(out_data[2]),
    .out_op(out_op[2]),
    .out_fmt(out_fmt[2]),
    .out_tag(out_tag[2]),
    .out_entry(out_entry[2]),
    .out_line(out_line[2]),
    .fill_req_valid(fill_req_valid[2]),
    .fill_req_ready(fill_req_ready[2]),
    .fill_req_line(fill_req_line[2]),
    .fill_req_entry(fill_req_entry[2]),
    .fill_ack_valid(fill_ack_valid[2]),
    .fill_ack_entry(fill_ack_entry),
    .fill_ack_error(fill_ack_error),
    .done_valid(done_valid[2]),
    .done_ready(done_ready[2]),
    .done_kind(done_kind[2]),
    .done_status(done_status[2]),
    .done_op(done_op[2]),
    .done_fmt(done_fmt[2]),
    .done_tag(done_tag[2])
  );

  rae_slice u_slice3 (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .in_valid(in_valid[3]),
    .in_ready(in_ready[3]),
    .in_kind(in_kind[3]),
    .in_row(in_row[3]),
    .in_data(in_data[3]),
    .in_op(in_op[3]),
    .in_fmt(in_fmt[3]),
    .in_tag(in_tag[3]),
    .in_line(in_line[3]),
    .in_entry(in_entry[3]),
    .in_error(in_error[3]),
    .in_watermark(watermark),
    .in_idle_interval(idle_interval),
    .in_taken(in_taken[3]),
    .in_taken_parked(in_taken_parked[3]),
    .in_taken_allocated(in_taken_allocated[3]),
    .in_freed(in_freed[3]),
    .in_freed_entry(in_freed_entry[3]),
    .out_valid(out_valid[3]),
    .out_ready(out_ready[3]),
    .out_kind(out_kind[3]),
    .out_row(out_row[3]),
    .out_data(out_data[3]),
    .out_op(out_op[3]),
    .out_fmt(out_fmt[3]),
    .out_tag(out_tag[3]),
    .out_entry(out_entry[3]),
    .out_line(out_line[3]),
    .fill_req_valid(fill_req_valid[3]),
    .fill_req_ready(fill_req_ready[3]),
    .fill_req_line(fill_req_line[3]),
    .fill_req_entry(fill_req_entry[3]),
    .fill_ack_valid(fill_ack_valid[3]),
    .fill_ack_entry(fill_ack_entry),
    .fill_ack_error(fill_ack_error),
    .done_valid(done_valid[3]),
    .done_ready(done_ready[3]),
    .done_kind(done_kind[3]),
    .done_status(done_status[3]),
    .done_op(done_op[3]),
    .done_fmt(done_fmt[3]),
    .done_tag(done_tag[3])
  );

  // SCAN
  // Chains 0 to 31 pass through the slices and 32 to 47 hold the top's own flops only. The
  // chains are stitched on the placed database.
  assign scan_out[47:32] = '0;

endmodule
