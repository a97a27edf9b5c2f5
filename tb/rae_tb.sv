module rae_tb;
  import rae_bench_pkg::*;
  import rae_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         rx_valid;
  logic [63:0]  rx_header;
  logic [511:0] rx_payload;
  logic         rx_credit;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic [47:0]  scan_out;

  rae dut (
    .clk,
    .rst_n,
    .rx_valid,
    .rx_header,
    .rx_payload,
    .rx_credit,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_awlen,
    .axi_awsize,
    .axi_awburst,
    .axi_awlock,
    .axi_awcache,
    .axi_awprot,
    .axi_awqos,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_wlast,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_arlen,
    .axi_arsize,
    .axi_arburst,
    .axi_arlock,
    .axi_arcache,
    .axi_arprot,
    .axi_arqos,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp,
    .axi_rlast,
    .cpl_valid,
    .cpl_ready,
    .cpl_data,
    .scan_en(1'b0),
    .scan_in(48'd0),
    .scan_out
  );

  rae_sender sender (
    .clk,
    .rst_n,
    .rx_credit,
    .rx_valid,
    .rx_header,
    .rx_payload
  );

  rae_host_memory host (
    .clk,
    .rst_n,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp,
    .axi_rlast
  );

  rae_scoreboard scoreboard (
    .clk,
    .rst_n,
    .rx_valid,
    .rx_header,
    .rx_payload,
    .rx_credit,
    .cpl_valid,
    .cpl_ready,
    .cpl_data,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_awcache,
    .axi_awprot,
    .axi_awqos,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_arcache,
    .axi_arprot,
    .axi_arqos,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp
  );

  rae_port_checker ports (
    .clk,
    .rst_n,
    .rx_valid,
    .rx_credit,
    .cpl_valid,
    .cpl_ready,
    .cpl_data,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_awlen,
    .axi_awsize,
    .axi_awburst,
    .axi_awlock,
    .axi_awcache,
    .axi_awprot,
    .axi_awqos,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_wlast,
    .axi_bvalid,
    .axi_bready,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_arlen,
    .axi_arsize,
    .axi_arburst,
    .axi_arlock,
    .axi_arcache,
    .axi_arprot,
    .axi_arqos,
    .axi_rvalid,
    .axi_rready
  );

  // CLOCK AND WATCHDOG
  real period_ns;
  longint cycle_limit = 20000;   // of the running test, from its start
  longint test_start = 0;

  // At one lane per slice a row takes two passes, so time limits and per-slice rates scale by row_passes.
  int lanes = 2;
  int row_passes = 1;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      rae_bench_pkg::cycle = rae_bench_pkg::cycle + 1;
      clk = 1'b1;
      #(period_ns - period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cycle - test_start > cycle_limit * row_passes) begin
      $display("ERROR cycle %0d: watchdog, the test did not finish within %0d cycles", cycle, cycle_limit * row_passes);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // RESET
  // Reset is driven from its own process, so that it changes only after the edge like every other input.
  bit reset_request = 1'b1;

  always @(posedge clk) begin
    rst_n <= !reset_request;
  end

  // COMPLETION BACK-PRESSURE
  int ready_percent = 100;
  bit completion_hold = 1'b0;
  int completion_openings = 0;   // cycles of cpl_ready high while held
  longint last_credit = 0;

  always @(posedge clk) begin
    cpl_ready <= (!completion_hold || completion_openings > 0) && int'($urandom_range(99)) < ready_percent;
    if (completion_openings > 0) begin
      completion_openings--;
    end
    if (rx_credit) begin
      last_credit = cycle;
    end
  end

  // PACKETS
  logic [13:0] later_tags[$];
  logic [2:0] later_status[$];
  int unsigned tag_counter = 1;
  int queue_depth = 2;

  function automatic logic [13:0] next_tag();
    logic [13:0] tag;
    do begin
      tag = 14'(tag_counter);
      tag_counter++;
    end while (tag == 0 || scoreboard.is_outstanding(int'(tag)));
    return tag;
  endfunction

  // Call sites only queue requests; payloads are made in one process, when a request moves to the
  // sender, which keeps the bench small after the simulator inlines its tasks.
  typedef struct {
    logic [63:0] header;
    line_t payload;
    bit generate_payload;
    bit uncredited;
  } request_t;

  request_t requests[$];

  task automatic throttle();
    longint start;
    start = cycle;
    while (requests.size() + sender.pending() >= queue_depth) begin
      @(posedge clk);
      if (cycle - start > 3000 * row_passes) begin
        give_up($sformatf("the engine took no flit for %0d cycles", 3000 * row_passes));
      end
    end
  endtask

  task automatic request(input logic [1:0] kind, input logic [3:0] op, input logic [1:0] fmt, input logic [41:0] line,
                         input line_t payload, input bit generate_payload, input bit uncredited,
                         output logic [13:0] tag);
    request_t item;
    throttle();
    tag = next_tag();
    item.header = {kind, op, fmt, tag, line};
    item.payload = payload;
    item.generate_payload = generate_payload;
    item.uncredited = uncredited;
    requests.push_back(item);
  endtask

  task automatic send(input logic [1:0] kind, input logic [3:0] op, input logic [1:0] fmt, input logic [41:0] line,
                      input line_t payload, output logic [13:0] tag);
    request(kind, op, fmt, line, payload, 1'b0, 1'b0, tag);
  endtask

  always @(posedge clk) begin
    request_t item;
    line_t current;
    bit known;
    while (requests.size() > 0 && sender.pending() < queue_depth) begin
      item = requests.pop_front();
      if (item.generate_payload) begin
        current = scoreboard.predicted(item.header[41:0], known);
        if (!known) begin
          current = host.peek(item.header[41:0]);
        end
        item.payload = item.header[61:58] == OP_FADD ? stimulus::fp_payload(item.header[57:56], current) : stimulus::integer_payload();
      end
      sender.push(item.header, item.payload, item.uncredited);
    end
  end

  task automatic flush(output logic [13:0] tag);
    send(KIND_FLUSH, 4'($urandom()), 2'($urandom()), 42'({$urandom(), $urandom()}), stimulus::random_line(), tag);
  endtask

  task automatic commit(output logic [13:0] tag);
    send(KIND_COMMIT, 4'($urandom()), 2'($urandom()), 42'({$urandom(), $urandom()}), stimulus::random_line(), tag);
  endtask

  task automatic configure(input logic [41:0] index, input logic [63:0] value, output logic [13:0] tag);
    line_t payload;
    payload = stimulus::random_line();
    payload[63:0] = value;
    send(KIND_CONFIG, 4'($urandom()), 2'($urandom()), index, payload, tag);
  endtask

  task automatic restore_configuration();
    logic [13:0] tag;
    configure(42'd0, attributes(4'b0011, 3'b000, 4'b0000), tag);
    configure(42'd1, window_value(42'd0), tag);
    configure(42'd2, window_value('1), tag);
    configure(42'd3, 64'd4, tag);
    configure(42'd4, 64'd0, tag);
    commit(tag);
    wait_quiet(4000, "configuration restored");
  endtask

  task automatic configure_and_commit(input logic [41:0] index, input logic [63:0] value);
    logic [13:0] tag;
    configure(index, value, tag);
    commit(tag);
  endtask

  function automatic logic [63:0] attributes(input logic [3:0] cache, input logic [2:0] prot, input logic [3:0] qos);
    return {$urandom(), 21'($urandom()), qos, prot, cache};
  endfunction

  function automatic logic [63:0] window_value(input logic [41:0] line);
    return {16'($urandom()), line, 6'($urandom())};
  endfunction

  task automatic update_with(input logic [41:0] line, input logic [3:0] op, input logic [1:0] fmt,
                             input line_t payload, output logic [13:0] tag);
    send(KIND_UPDATE, op, fmt, line, payload, tag);
  endtask

  task automatic update(input logic [41:0] line, input logic [3:0] op, input logic [1:0] fmt, output logic [13:0] tag);
    request(KIND_UPDATE, op, fmt, line, '0, 1'b1, 1'b0, tag);
  endtask

  task automatic update_random(input logic [41:0] line, output logic [13:0] tag);
    logic [3:0] op;
    logic [1:0] fmt;
    stimulus::random_pair(op, fmt);
    update(line, op, fmt, tag);
  endtask

  // WAITING
  string abandon_reason = "";

  task automatic give_up(input string message);
    abandon_reason = message;
    forever @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (abandon_reason != "") begin
      fail(abandon_reason);
      scoreboard.dump();
      $display("  sender: %0d flits queued, %0d credits; host: %0d reads and %0d writes open",
               sender.pending() + requests.size(), sender.credits, ports.reads_open, ports.writes_open);
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

  task automatic wait_quiet(input int limit, input string what);
    longint start;
    start = cycle;
    while (requests.size() > 0 || sender.pending() > 0 || scoreboard.flits_seen != sender.sent
           || scoreboard.outstanding() > 0) begin
      @(posedge clk);
      if (cycle - start > limit * row_passes) begin
        give_up($sformatf("%s: %0d packets or write error records still outstanding after %0d cycles", what,
                          scoreboard.outstanding() + sender.pending(), limit * row_passes));
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic flush_and_wait(input int limit, input string what, output logic [13:0] tag);
    flush(tag);
    wait_quiet(limit, what);
  endtask

  task automatic expect_status(input logic [13:0] tag, input logic [2:0] status, input string what);
    if (!scoreboard.has_status(int'(tag))) begin
      fail($sformatf("%s: tag %0d has no record", what, tag));
    end else if (scoreboard.status_of_tag(int'(tag)) != status) begin
      fail($sformatf("%s: tag %0d has status %0d, expected %0d", what, tag, scoreboard.status_of_tag(int'(tag)), status));
    end
  endtask

  task automatic reset_engine(input int cycles);
    reset_request = 1'b1;
    repeat (cycles + 1) @(posedge clk);
    reset_request = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic host_defaults();
    host.read_latency_min = 4;
    host.read_latency_max = 12;
    host.write_latency_min = 4;
    host.write_latency_max = 12;
    host.arready_percent = 100;
    host.awready_percent = 100;
    host.wready_percent = 100;
    host.read_error_percent = 0;
    host.write_error_percent = 0;
    host.exokay_percent = 0;
    host.read_capacity = 0;
    host.clear_failures();
  endtask

  // LINES
  function automatic logic [41:0] line_in_slice(input int slice, input logic [41:0] start);
    logic [41:0] line;
    line = start;
    while (int'(rae_pkg::slice_of(line)) != slice) begin
      line++;
    end
    return line;
  endfunction

  // REFERENCE MODEL AGAINST THE TYPED VECTORS
  typedef struct {
    logic [1:0] fmt;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] sum;
  } vector_t;

  vector_t vectors[$];

  task automatic load_vectors();
    string path;
    string text;
    int file;
    int code;
    int count;
    vector_t vector;

    path = "tests/cases/bench/fp_add_vectors.txt";
    void'($value$plusargs("vectors=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      give_up($sformatf("cannot read the floating-point vectors %s", path));
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() < 2 || text.substr(0, 0) == "#") begin
        continue;
      end
      count = $sscanf(text, "%d %h %h %h", code, vector.a, vector.b, vector.sum);
      if (count != 4) begin
        continue;
      end
      vector.fmt = 2'(code);
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() < 100) begin
      give_up($sformatf("only %0d floating-point vectors in %s", vectors.size(), path));
    end
  endtask

  function automatic void select_vectors(input logic [1:0] fmt, output vector_t selected[$]);
    selected.delete();
    foreach (vectors[index]) begin
      if (vectors[index].fmt == fmt) begin
        selected.push_back(vectors[index]);
      end
    end
  endfunction

  function automatic logic [63:0] model_sum(input vector_t vector);
    case (vector.fmt)
      FMT_64: return reference::add_fp64(vector.a, vector.b);
      FMT_32: return 64'(reference::add_fp32(vector.a[31:0], vector.b[31:0]));
      default: return 64'(reference::add_bf16(vector.a[15:0], vector.b[15:0]));
    endcase
  endfunction

  task automatic check_model();
    logic [63:0] sum;
    foreach (vectors[index]) begin
      sum = model_sum(vectors[index]);
      if (sum != vectors[index].sum) begin
        fail($sformatf("reference model: format %0d %h + %h gives %h, vector says %h", vectors[index].fmt,
                       vectors[index].a, vectors[index].b, sum, vectors[index].sum));
      end
    end
    note($sformatf("reference model agrees with %0d typed floating-point vectors", vectors.size()));
  endtask

  // CLOSING CHECKS
  task automatic close_test();
    logic [13:0] tag;
    logic [41:0] line;
    int lines;
    int mismatches;

    host.clear_failures();
    host.read_error_percent = 0;
    host.write_error_percent = 0;
    completion_hold = 1'b0;
    flush_and_wait(20000, "closing flush", tag);

    lines = 0;
    mismatches = 0;
    if (scoreboard.first_line(line)) begin
      do begin
        if (scoreboard.checkable(line)) begin
          lines++;
          if (host.peek(line) != scoreboard.committed_of(line)) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("final image: line %h in host memory %h, model %h", line, host.peek(line),
                             scoreboard.committed_of(line)));
            end
          end
        end
      end while (scoreboard.next_line(line));
    end
    if (mismatches > 0) begin
      fail($sformatf("final image: %0d of %0d lines differ", mismatches, lines));
    end
    if (ports.reads_open != 0 || ports.writes_open != 0) begin
      fail($sformatf("after the closing flush %0d reads and %0d writes are still open", ports.reads_open,
                     ports.writes_open));
    end
    note($sformatf("host port: at most %0d reads and %0d writes were open at once", ports.most_reads_open,
                   ports.most_writes_open));
    note($sformatf("final image: %0d lines compared, %0d write-backs matched and %0d not matched (undefined or after a fill error)",
                   lines, scoreboard.matched_writes, scoreboard.skipped_writes));
  endtask

  // A run may hold several tests. Each later one starts from a reset and the bench's defaults.
  task automatic next_test();
    sender.gap_percent = 0;
    sender.credit_delay = 1;
    sender.noise_in_reset = 1'b0;
    reset_engine(3);
    host_defaults();
    ready_percent = 100;
    completion_hold = 1'b0;
    completion_openings = 0;
    queue_depth = 2;
    stop_traffic = 1'b0;
    scoreboard.forget_records();
    tag_counter = 1;
    cycle_limit = 20000;
  endtask

  // WORKLOAD
  task automatic stream(input logic [41:0] base, input int span, input int count, input bit random_lines,
                        input int skip, output real per_cycle);
    logic [13:0] tag;
    logic [3:0] op;
    logic [1:0] fmt;
    logic [41:0] line;
    longint first;
    longint last;

    scoreboard.start_log();
    for (int n = 0; n < count; n++) begin
      line = random_lines ? base + 42'($urandom_range(span - 1)) : base + 42'(n % span);
      stimulus::random_pair(op, fmt);
      update_with(line, op, fmt, stimulus::random_line(), tag);
    end
    wait_quiet(4 * count + 1000, "stream");
    scoreboard.stop_log();
    if (scoreboard.logged() != count) begin
      give_up($sformatf("stream logged %0d records for %0d updates", scoreboard.logged(), count));
    end
    first = scoreboard.logged_cycle(skip);
    last = scoreboard.logged_cycle(count - skip - 1);
    per_cycle = real'(count - 2 * skip - 1) / real'(last - first);
  endtask

  task automatic test_workload();
    localparam int LINES = 96;
    logic [41:0] base;
    logic [13:0] tag;
    real spread;
    real random_rate;
    real same_line;
    longint latency;
    int reads;
    real start_ns;
    real end_ns;

    cycle_limit = 30000;
    queue_depth = 4;
    base = 42'h0000_0001_0000;

    // The figures are measured with the slowest sender that the interface allows, which uses a credit two
    // cycles after it is returned.
    sender.credit_delay = 2;

    // Warm 96 consecutive lines, 24 in each slice, below the default watermark.
    for (int n = 0; n < LINES; n++) begin
      update_random(base + 42'(n), tag);
    end
    wait_quiet(5000, "warm");

    reads = host.reads_done;
    start_ns = $realtime;
    stream(base, LINES, 1600, 1'b0, 200, spread);
    end_ns = $realtime;
    stream(base, LINES, 1200, 1'b1, 100, random_rate);
    if (host.reads_done != reads) begin
      note($sformatf("%0d fills during the resident streams", host.reads_done - reads));
    end

    stream(base + 42'd5, 1, 400, 1'b0, 50, same_line);
    same_line = 1.0 / same_line;

    latency = 0;
    for (int sample = 0; sample < 8; sample++) begin
      repeat (40) @(posedge clk);
      reads = host.reads_done;
      update_random(base + 42'((sample * 13) % LINES), tag);
      wait_quiet(200, "latency sample");
      note($sformatf("resident latency sample %0d: %0d cycles, %0d fills, %0d write-backs", sample,
                     scoreboard.last_latency, host.reads_done - reads, host.writes_done));
      if (scoreboard.last_latency > latency) begin
        latency = scoreboard.last_latency;
      end
    end

    $display("FIGURE spread_updates_per_cycle %.3f", spread);
    $display("FIGURE same_line_cycles_per_update %.3f", same_line);
    $display("FIGURE resident_latency_cycles %0d", latency);
    $display("FIGURE random_line_updates_per_cycle %.3f", random_rate);
    $display("FIGURE workload_start_ns %.1f", start_ns);
    $display("FIGURE workload_end_ns %.1f", end_ns);
  endtask

  // FORMATS
  task automatic test_formats();
    logic [13:0] tag;
    logic [41:0] line;
    line_t operand;
    line_t payload;
    logic [3:0] op;
    logic [1:0] fmt;
    int per_line;
    int width;
    int group;
    int position;
    vector_t group_vectors[$];
    logic [63:0] result;
    logic [41:0] spread_lines[$];
    int spread_first[$];
    int spread_rotation[$];
    logic [1:0] spread_fmt[$];

    cycle_limit = 40000;

    note("typed vectors through the engine, on lines not yet fetched");
    line = 42'h0000_0002_0000;
    for (int code = 0; code < 3; code++) begin
      select_vectors(2'(code), group_vectors);
      width = code == 0 ? 64 : code == 1 ? 32 : 16;
      per_line = 512 / width;
      for (int first = 0; first < group_vectors.size(); first += per_line) begin
        operand = '0;
        payload = '0;
        for (int element = 0; element < per_line && first + element < group_vectors.size(); element++) begin
          operand = operand | (line_t'(group_vectors[first + element].a) << (width * element));
          payload = payload | (line_t'(group_vectors[first + element].b) << (width * element));
        end
        host.poke(line + 42'(first / per_line), operand);
        update_with(line + 42'(first / per_line), OP_FADD, 2'(code), payload, tag);
      end
      line = line + 42'(group_vectors.size() / per_line + 1);
    end
    flush_and_wait(5000, "vector flush", tag);

    line = 42'h0000_0002_0000;
    for (int code = 0; code < 3; code++) begin
      select_vectors(2'(code), group_vectors);
      width = code == 0 ? 64 : code == 1 ? 32 : 16;
      per_line = 512 / width;
      foreach (group_vectors[index]) begin
        group = index / per_line;
        position = index % per_line;
        result = 64'(host.peek(line + 42'(group)) >> (width * position));
        if (width < 64) begin
          result = result & ((64'd1 << width) - 1);
        end
        if (result != group_vectors[index].sum) begin
          fail($sformatf("engine: format %0d %h + %h gives %h, vector says %h", code, group_vectors[index].a,
                         group_vectors[index].b, result, group_vectors[index].sum));
        end
      end
      line = line + 42'(group_vectors.size() / per_line + 1);
    end

    // Line r of a group of per_line vectors holds them rotated by r places and goes to slice
    // r / (per_line / 4), so each slice sees every vector in both lanes and every FP32 and BF16 unit.
    note("every vector in every slice, lane and element unit");
    spread_lines.delete();
    spread_first.delete();
    spread_rotation.delete();
    spread_fmt.delete();
    line = 42'h0000_0002_4000;
    for (int code = 0; code < 3; code++) begin
      select_vectors(2'(code), group_vectors);
      width = code == 0 ? 64 : code == 1 ? 32 : 16;
      per_line = 512 / width;
      for (int first = 0; first < group_vectors.size(); first += per_line) begin
        for (int rotation = 0; rotation < per_line; rotation++) begin
          operand = '0;
          payload = '0;
          for (int element = 0; element < per_line; element++) begin
            group = (first + (element + per_line - rotation) % per_line) % group_vectors.size();
            operand = operand | (line_t'(group_vectors[group].a) << (width * element));
            payload = payload | (line_t'(group_vectors[group].b) << (width * element));
          end
          line = line_in_slice(rotation / (per_line / 4), line + 42'd1);
          host.poke(line, operand);
          update_with(line, OP_FADD, 2'(code), payload, tag);
          spread_lines.push_back(line);
          spread_first.push_back(first);
          spread_rotation.push_back(rotation);
          spread_fmt.push_back(2'(code));
        end
      end
    end
    flush_and_wait(20000, "spread vector flush", tag);
    foreach (spread_lines[index]) begin
      select_vectors(spread_fmt[index], group_vectors);
      width = spread_fmt[index] == FMT_64 ? 64 : spread_fmt[index] == FMT_32 ? 32 : 16;
      per_line = 512 / width;
      for (int element = 0; element < per_line; element++) begin
        group = (spread_first[index] + (element + per_line - spread_rotation[index]) % per_line) % group_vectors.size();
        result = 64'(host.peek(spread_lines[index]) >> (width * element));
        if (width < 64) begin
          result = result & ((64'd1 << width) - 1);
        end
        if (result != group_vectors[group].sum) begin
          fail($sformatf("engine: format %0d %h + %h in slice %0d element %0d gives %h, vector says %h", spread_fmt[index],
                         group_vectors[group].a, group_vectors[group].b, rae_pkg::slice_of(spread_lines[index]), element,
                         result, group_vectors[group].sum));
        end
      end
    end

    note("every pair of op and fmt, the invalid ones included");
    for (int code = 0; code < 64; code++) begin
      op = 4'(code / 4);
      fmt = 2'(code % 4);
      update(42'h0000_0002_1000 + 42'(code % 8), op, fmt, tag);
    end
    wait_quiet(3000, "all pairs");

    note("random valid pairs on a few lines");
    for (int n = 0; n < 500; n++) begin
      update_random(42'h0000_0002_2000 + 42'($urandom_range(11)), tag);
    end
    wait_quiet(5000, "random pairs");
  endtask

  // RANDOM TRAFFIC
  logic [41:0] pool[$];
  bit stop_traffic;

  task automatic random_configuration();
    logic [13:0] tag;
    logic [41:0] low;
    logic [41:0] high;
    case ($urandom_range(6))
      0: configure(42'd0, attributes(4'($urandom()), 3'($urandom()), 4'($urandom())), tag);
      1, 2: begin
        low = pool[0] + 42'($urandom_range(40));
        high = pool[$] - 42'($urandom_range(40));
        if ($urandom_range(2) == 0) begin
          low = '0;
          high = '1;
        end
        configure(42'd1, window_value(low), tag);
        configure(42'd2, window_value(high), tag);
      end
      3: configure(42'd3, 64'($urandom_range(12)), tag);
      4: configure(42'd4, 64'($urandom_range(1) ? 0 : $urandom_range(20, 300)), tag);
      5: configure(42'd5 + 42'($urandom_range(100)), {$urandom(), $urandom()}, tag);
      default: configure(42'({$urandom(), $urandom()}) | 42'h200_0000_0000, {$urandom(), $urandom()}, tag);
    endcase
  endtask

  task automatic random_traffic(input int count, input int barrier_per_mille, input int hot_percent);
    logic [13:0] tag;
    logic [41:0] line;
    logic [3:0] op;
    logic [1:0] fmt;
    int choice;

    for (int n = 0; n < count && !stop_traffic; n++) begin
      choice = int'($urandom_range(999));
      if (choice < barrier_per_mille) begin
        flush(tag);
      end else if (choice < barrier_per_mille + barrier_per_mille / 2) begin
        commit(tag);
      end else if (choice < barrier_per_mille * 2 + 20) begin
        random_configuration();
      end else begin
        line = int'($urandom_range(99)) < hot_percent ? pool[$urandom_range(3)] : pool[$urandom_range(pool.size() - 1)];
        if ($urandom_range(99) < 3 && scoreboard.in_window(line)) begin
          stimulus::invalid_pair(op, fmt);
          update(line, op, fmt, tag);
        end else begin
          update_random(line, tag);
        end
      end
    end
  endtask

  task automatic make_pool(input logic [41:0] base, input int count);
    pool.delete();
    for (int n = 0; n < count; n++) begin
      pool.push_back(base + 42'(n * 3 + $urandom_range(2)));
    end
  endtask

  task automatic test_random(input int variant);
    cycle_limit = 40000;
    make_pool(42'h0000_0003_0000, variant == 1 ? 40 : 80);
    host.read_latency_min = 5;
    host.read_latency_max = variant == 1 ? 80 : 150;
    host.write_latency_min = 3;
    host.write_latency_max = variant == 1 ? 40 : 120;
    ready_percent = variant == 1 ? 85 : 70;
    if (variant == 2) begin
      host.read_error_percent = 3;
      host.write_error_percent = 2;
      host.exokay_percent = 10;
    end
    for (int phase = 0; phase < 6; phase++) begin
      host.arready_percent = int'($urandom_range(40, 100));
      host.awready_percent = int'($urandom_range(40, 100));
      host.wready_percent = int'($urandom_range(40, 100));
      sender.gap_percent = int'($urandom_range(0, 30));
      random_traffic(250, 8, 30);
    end
    sender.gap_percent = 0;
    host.read_error_percent = 0;
    host.write_error_percent = 0;
    wait_quiet(10000, "random traffic");
  endtask

  // PARK BANK AND LINE TABLE
  task automatic test_park();
    logic [13:0] tag;
    logic [41:0] used[28];
    logic [41:0] fresh[6];
    logic [41:0] south[16];
    logic [13:0] south_tags[$];
    logic [13:0] hot_tag;
    int reads;
    longint start;
    logic [41:0] hot;
    logic [41:0] parked[4];
    logic [41:0] every_entry[4][32];
    logic [41:0] line;

    cycle_limit = 40000;

    // The table is empty after reset, so every line below is dirty and the eviction order is the use order.
    note("least recently used lines are evicted first, in every slice");
    for (int slice = 0; slice < 4; slice++) begin
      scoreboard.start_write_log();
      for (int n = 0; n < 28; n++) begin
        used[n] = line_in_slice(slice, n == 0 ? 42'h0000_0004_4000 + 42'(slice * 'h400) : used[n - 1] + 42'd1);
        update_random(used[n], tag);
      end
      wait_quiet(2000, "28 lines in one slice");
      repeat (100) @(posedge clk);
      scoreboard.stop_write_log();
      if (scoreboard.writes_logged() != 0) begin
        fail($sformatf("slice %0d: %0d write-backs while 28 lines left the 4 free entries of watermark 4", slice,
                       scoreboard.writes_logged()));
      end
      reads = host.reads_done;
      for (int n = 0; n < 5; n++) begin
        update_random(used[n], tag);
      end
      wait_quiet(1000, "five lines used again");
      if (host.reads_done != reads) begin
        fail($sformatf("slice %0d: %0d fills for five of 28 resident lines", slice, host.reads_done - reads));
      end
      scoreboard.start_write_log();
      line = used[27];
      for (int n = 0; n < 6; n++) begin
        line = line_in_slice(slice, line + 42'd1);
        fresh[n] = line;
        update_random(line, tag);
      end
      wait_quiet(2000, "six new lines");
      repeat (100) @(posedge clk);
      scoreboard.stop_write_log();
      note($sformatf("slice %0d: %0d eviction write-backs for six new lines", slice, scoreboard.writes_logged()));
      if (scoreboard.writes_logged() < 6) begin
        fail($sformatf("slice %0d: %0d write-backs for six new lines over the watermark, expected at least 6", slice,
                       scoreboard.writes_logged()));
      end
      for (int index = 0; index < scoreboard.writes_logged() && index < 23; index++) begin
        if (scoreboard.written_at(index) != used[index + 5]) begin
          fail($sformatf("slice %0d: eviction %0d wrote back line %h, the least recently used was %h", slice, index,
                         scoreboard.written_at(index), used[index + 5]));
        end
      end

      // The six least recently used lines made room, and the other 28 stay resident.
      reads = host.reads_done;
      for (int n = 0; n < 28; n++) begin
        update_random(n < 22 ? used[n < 5 ? n : n + 6] : fresh[n - 22], tag);
      end
      wait_quiet(2000, "28 resident lines used again");
      if (host.reads_done != reads) begin
        fail($sformatf("slice %0d: %0d fills for the 28 lines that watermark 4 keeps resident", slice,
                       host.reads_done - reads));
      end
    end

    note("70 updates to one line behind a slow fill");
    hot = line_in_slice(0, 42'h0000_0004_0000);
    host.set_read_latency(hot, 600);
    for (int n = 0; n < 70; n++) begin
      update_random(hot, tag);
    end
    wait_quiet(3000, "70 updates behind a slow fill");

    // Slices 0 and 1 share one park bank, which fills up behind one slow line. The updates that find no slot
    // wait in the ingress buffer and must not hold up slices 2 and 3 behind them.
    note("slices 2 and 3 keep going while the park bank of slices 0 and 1 is full");
    for (int n = 0; n < 16; n++) begin
      south[n] = line_in_slice(2 + n % 2, n < 2 ? 42'h0000_0004_0c00 : south[n - 2] + 42'd1);
      update_random(south[n], tag);
    end
    wait_quiet(2000, "lines of slices 2 and 3 resident");
    hot = line_in_slice(0, 42'h0000_0004_0800);
    host.set_read_latency(hot, 2000);
    start = cycle;
    update_random(hot, hot_tag);
    for (int n = 1; n < 66; n++) begin
      update_random(hot, tag);
    end
    south_tags.delete();
    for (int n = 0; n < 200; n++) begin
      update_random(south[n % 16], tag);
      south_tags.push_back(tag);
    end
    while (south_tags.size() > 0 && !scoreboard.has_status(int'(hot_tag))) begin
      while (south_tags.size() > 0 && scoreboard.has_status(int'(south_tags[0]))) begin
        void'(south_tags.pop_front());
      end
      @(posedge clk);
    end
    if (south_tags.size() > 0) begin
      fail($sformatf("%0d of 200 updates to slices 2 and 3 still open when the slow fill arrived", south_tags.size()));
    end else begin
      note($sformatf("200 updates to slices 2 and 3 done %0d cycles after the slow miss, its fill takes 2000",
                     cycle - start));
    end
    wait_quiet(4000, "full park bank");

    note("all four slices parking at once, two per bank");
    for (int slice = 0; slice < 4; slice++) begin
      parked[slice] = line_in_slice(slice, 42'h0000_0004_1000);
      host.set_read_latency(parked[slice], 500);
    end
    for (int n = 0; n < 40; n++) begin
      for (int slice = 0; slice < 4; slice++) begin
        update_random(parked[slice], tag);
      end
    end
    wait_quiet(4000, "four slices parking");

    note("a full line table: 40 misses to one slice with slow fills");
    host.read_latency_min = 300;
    host.read_latency_max = 320;
    line = 42'h0000_0004_2000;
    for (int pass = 0; pass < 2; pass++) begin
      line = 42'h0000_0004_2000;
      for (int n = 0; n < 40; n++) begin
        line = line_in_slice(0, line + 42'd1);
        update_random(line, tag);
      end
    end
    wait_quiet(6000, "full line table");
    host_defaults();

    // A commit empties every table, so the 128 lines below take every entry of every slice and fill
    // both park banks, and later updates arrive while earlier ones of the same entry replay.
    note("every table entry of every slice parked at once, with updates arriving during the replays");
    commit(tag);
    wait_quiet(3000, "commit before the parked entries");
    host.read_latency_min = 60;
    host.read_latency_max = 400;
    for (int slice = 0; slice < 4; slice++) begin
      for (int n = 0; n < 32; n++) begin
        every_entry[slice][n] = line_in_slice(slice, n == 0 ? 42'h0000_0004_5000 + 42'(slice * 'h100)
                                                           : every_entry[slice][n - 1] + 42'd1);
      end
    end
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 32; n++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (round < 2 + (n + slice) % 5) begin
            update_random(every_entry[slice][n], tag);
          end
        end
      end
    end
    wait_quiet(8000, "every entry parked");
    host_defaults();

    // A hit on a clean resident line is the only thing that makes it dirty again, so each flush
    // below must write back every line of the pass before it.
    note("hits on clean resident lines in every entry, each pass followed by a flush");
    for (int pass = 0; pass < 3; pass++) begin
      flush_and_wait(3000, "flush before the hits", tag);
      scoreboard.check_written("flush after hits on clean lines");
      for (int n = 0; n < 32; n++) begin
        for (int slice = 0; slice < 4; slice++) begin
          update_random(every_entry[slice][(n + pass * 11) % 32], tag);
        end
      end
      wait_quiet(3000, "hits on clean lines");
    end
    flush_and_wait(3000, "flush after the last hits", tag);
    scoreboard.check_written("flush after hits on clean lines");

    note("watermark 0, which acts as 1");
    configure_and_commit(42'd3, 64'd0);
    line = 42'h0000_0004_3000;
    for (int pass = 0; pass < 2; pass++) begin
      line = 42'h0000_0004_3000;
      for (int n = 0; n < 34; n++) begin
        line = line_in_slice(1, line + 42'd1);
        update_random(line, tag);
      end
    end
    wait_quiet(4000, "watermark 0");
    configure_and_commit(42'd3, 64'd4);
  endtask

  // ERROR RESPONSES
  task automatic test_errors();
    logic [13:0] tag;
    logic [13:0] failing[$];
    logic [13:0] passing[$];
    logic [41:0] line;
    logic [41:0] dirty[6];
    int errors_before;
    int reads;

    cycle_limit = 20000;

    // Reads return in order, so the slow first read holds back every failure until all 32 lines
    // are in the table. Otherwise the first failed entries are freed and taken again, and the
    // upper entries never see a failed fill. The second update of the last line finds no free
    // table entry at launch, so it waits at the top until a failed entry is freed and reaches the
    // slice after its line's error response. Either status is right for it.
    note("a failed fill in every table entry of one slice");
    line = 42'h0000_0005_2000;
    reads = host.reads_done;
    for (int n = 0; n < 32; n++) begin
      line = line_in_slice(1, line + 42'd1);
      host.fail_next_read(line, n % 2 == 0 ? SLVERR : DECERR);
      host.set_read_latency(line, n == 0 ? 500 * row_passes : 100);
      update_random(line, tag);
      failing.push_back(tag);
      update_random(line, tag);
      if (n < 31) begin
        failing.push_back(tag);
      end
    end
    while (scoreboard.taken_cycle_of(int'(tag)) < 0) begin
      @(posedge clk);
    end
    if (host.reads_done != reads) begin
      fail($sformatf("%0d fills came back before the last of 32 lines was taken, so not every entry held a failing line",
                     host.reads_done - reads));
    end
    wait_quiet(3000, "failed fills in every entry");
    foreach (failing[index]) begin
      expect_status(failing[index], 3'd3, "update behind a failed fill");
    end
    note($sformatf("the update held at the top for a table entry completed with status %0d", scoreboard.status_of_tag(int'(tag))));
    failing.delete();
    host.clear_failures();
    line = 42'h0000_0005_2000;
    for (int n = 0; n < 32; n++) begin
      line = line_in_slice(1, line + 42'd1);
      update_random(line, tag);
      passing.push_back(tag);
    end
    wait_quiet(2000, "fetches after failed fills");
    foreach (passing[index]) begin
      expect_status(passing[index], 3'd0, "update after a failed fill");
    end
    passing.delete();

    note("fill error with updates parked behind it");
    line = line_in_slice(0, 42'h0000_0005_0000);
    host.fail_next_read(line, SLVERR);
    host.set_read_latency(line, 200);
    for (int n = 0; n < 10; n++) begin
      update_random(line, tag);
      failing.push_back(tag);
      update_random(line_in_slice(n % 2, 42'h0000_0005_0100 + 42'(n * 5)), tag);
    end
    wait_quiet(2000, "fill error");
    foreach (failing[index]) begin
      expect_status(failing[index], 3'd3, "update parked behind a failed fill");
    end
    host.clear_read_latency(line);
    for (int n = 0; n < 3; n++) begin
      update_random(line, tag);
      passing.push_back(tag);
    end
    wait_quiet(1000, "fetch after a failed fill");
    foreach (passing[index]) begin
      expect_status(passing[index], 3'd0, "update after a failed fill");
    end

    note("fill error with DECERR on another slice");
    failing.delete();
    line = line_in_slice(2, 42'h0000_0005_0200);
    host.fail_next_read(line, DECERR);
    host.set_read_latency(line, 150);
    for (int n = 0; n < 6; n++) begin
      update_random(line, tag);
      failing.push_back(tag);
    end
    wait_quiet(2000, "fill decode error");
    foreach (failing[index]) begin
      expect_status(failing[index], 3'd3, "update parked behind a fill with DECERR");
    end

    note("a fast failing fill under continuing traffic to the same line");
    line = line_in_slice(3, 42'h0000_0005_0300);
    host.fail_next_read(line, SLVERR);
    host.set_read_latency(line, 10);
    for (int n = 0; n < 12; n++) begin
      update_random(line, tag);
      repeat (3) @(posedge clk);
    end
    wait_quiet(2000, "fast failing fill");

    note("failed write-backs of a flush");
    for (int n = 0; n < 6; n++) begin
      dirty[n] = line_in_slice(n % 4, 42'h0000_0005_0400 + 42'(n * 16));
      update_random(dirty[n], tag);
    end
    wait_quiet(1000, "dirty lines");
    host.fail_next_write(dirty[1], SLVERR);
    host.fail_next_write(dirty[4], DECERR);
    flush_and_wait(2000, "flush with failed writes", tag);
    expect_status(tag, 3'd4, "flush whose write-backs failed");
    update_random(dirty[1], tag);
    wait_quiet(1000, "update after a failed write-back");
    expect_status(tag, 3'd0, "update of a line whose write-back failed");

    note("failed eviction write-backs, with exclusive-okay responses mixed in");
    host.exokay_percent = 50;
    line = 42'h0000_0005_1000;
    for (int n = 0; n < 36; n++) begin
      line = line_in_slice(3, line + 42'd1);
      if (n < 4) begin
        host.fail_next_write(line, n % 2 == 0 ? SLVERR : DECERR);
      end
      update_random(line, tag);
    end
    wait_quiet(3000, "eviction write errors");
    note($sformatf("%0d failed write-backs so far", host.write_errors));

    note("a flush without failures");
    host.clear_failures();
    errors_before = host.write_errors;
    flush_and_wait(2000, "clean flush", tag);
    if (host.write_errors == errors_before) begin
      expect_status(tag, 3'd0, "flush without failed writes");
    end
    host.exokay_percent = 0;
  endtask

  // BARRIERS AND CONFIGURATION
  task automatic test_barriers();
    logic [13:0] tag;
    logic [13:0] barrier;
    logic [13:0] bad[$];
    logic [41:0] line;
    logic [41:0] dirty[20];
    int reads;
    longint start;
    longint written;

    cycle_limit = 25000;

    note("flush behind parked updates, with traffic queued behind it");
    line = line_in_slice(1, 42'h0000_0006_0000);
    host.set_read_latency(line, 300);
    for (int n = 0; n < 5; n++) begin
      update_random(line, tag);
    end
    flush(barrier);
    for (int n = 0; n < 20; n++) begin
      update_random(n % 4 == 0 ? line : 42'h0000_0006_0010 + 42'(n), tag);
    end
    wait_quiet(2000, "flush behind parked updates");
    expect_status(barrier, 3'd0, "flush behind parked updates");

    // commit with dirty lines resident, a new window and new attributes, behind parked updates;
    // nothing follows it, so every request before its record must carry the old set
    for (int n = 0; n < 20; n++) begin
      dirty[n] = 42'h0000_0006_0100 + 42'(n * 2);
      update_random(dirty[n], tag);
    end
    wait_quiet(1000, "dirty lines");
    line = line_in_slice(2, 42'h0000_0006_0120);
    host.set_read_latency(line, 300);
    for (int n = 0; n < 3; n++) begin
      update_random(line, tag);
    end
    configure(42'd0, attributes(4'b1010, 3'b101, 4'b0110), tag);
    configure(42'd1, window_value(dirty[2]), tag);
    configure(42'd2, window_value(dirty[17]), tag);
    commit(barrier);
    wait_quiet(2000, "commit with dirty lines");
    expect_status(barrier, 3'd0, "commit with dirty lines");
    for (int n = 0; n < 20; n++) begin
      update_random(dirty[n], tag);
      expect_status_later(tag, n < 2 || n > 17 ? 3'd2 : 3'd0);
      update_random(42'h0000_0006_0130 + 42'(n), tag);
    end
    wait_quiet(2000, "traffic after the commit");
    check_later("update after the window moved");

    note("configuration writes: bad indexes, and a shadow write that must not act without a commit");
    configure(42'd5, 64'd1, tag);
    bad.push_back(tag);
    configure(42'd31, 64'd1, tag);
    bad.push_back(tag);
    configure(42'h200_0000_0003, 64'd1, tag);
    bad.push_back(tag);
    configure(42'd0, attributes(4'b0110, 3'b011, 4'b1111), tag);
    configure(42'd1, window_value(42'd0), tag);
    configure(42'd2, window_value('1), tag);
    commit(tag);
    configure(42'd0, attributes(4'b1111, 3'b111, 4'b0001), tag);
    configure(42'd6, 64'd1, tag);
    bad.push_back(tag);
    for (int n = 0; n < 12; n++) begin
      update_random(42'h0000_0006_0140 + 42'(n), tag);
    end
    wait_quiet(2000, "configuration writes");
    foreach (bad[index]) begin
      expect_status(bad[index], 3'd0, "configuration write with a bad index");
    end

    note("flush and commit under continuous traffic");
    make_pool(42'h0000_0006_0200, 24);
    for (int n = 0; n < 12; n++) begin
      random_traffic(50, 0, 20);
      if (n % 3 == 2) begin
        configure(42'd0, attributes(4'($urandom()), 3'($urandom()), 4'($urandom())), tag);
        commit(tag);
      end else begin
        flush(tag);
      end
    end
    wait_quiet(4000, "barriers under traffic");

    note("idle write-back: the lines are written and stay resident");
    restore_configuration();
    configure_and_commit(42'd4, 64'd40);
    for (int n = 0; n < 8; n++) begin
      update_random(42'h0000_0006_0300 + 42'(n * 7), tag);
    end
    wait_quiet(1000, "lines for the idle write-back");
    repeat (200) @(posedge clk);
    scoreboard.check_written("idle write-back");
    reads = host.reads_done;
    for (int n = 0; n < 8; n++) begin
      update_random(42'h0000_0006_0300 + 42'(n * 7), tag);
    end
    wait_quiet(1000, "updates after the idle write-back");
    if (host.reads_done != reads) begin
      fail($sformatf("%0d lines fetched again after an idle write-back", host.reads_done - reads));
    end

    // The fill takes longer than the interval, so the replay makes the line dirty in a slice that has
    // already been idle for the whole interval, and the write-back must not wait for another one.
    note("idle write-back of a line made dirty by its replay after the interval");
    line = line_in_slice(2, 42'h0000_0006_0400);
    host.set_read_latency(line, 150);
    update_random(line, tag);
    start = cycle;
    while (scoreboard.writes_open_of(line) == 0) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        give_up($sformatf("line %h was not written back after its replay", line));
      end
    end
    written = cycle;
    wait_quiet(1000, "write-back after the replay");
    if (scoreboard.record_cycle_of(int'(tag)) - scoreboard.taken_cycle_of(int'(tag)) <= 40) begin
      fail($sformatf("the update of line %h completed %0d cycles after it was taken, within the interval, so the case was not reached",
                     line, scoreboard.record_cycle_of(int'(tag)) - scoreboard.taken_cycle_of(int'(tag))));
    end
    note($sformatf("update completed %0d cycles after its take, write-back started %0d cycles after its record",
                   scoreboard.record_cycle_of(int'(tag)) - scoreboard.taken_cycle_of(int'(tag)),
                   written - scoreboard.record_cycle_of(int'(tag))));
    if (written - scoreboard.record_cycle_of(int'(tag)) > 30) begin
      fail($sformatf("line %h written back %0d cycles after the record of its replayed update, the slice idle since its take",
                     line, written - scoreboard.record_cycle_of(int'(tag))));
    end
    host.clear_failures();
    configure_and_commit(42'd4, 64'd0);
    wait_quiet(1000, "idle interval off");
  endtask

  function automatic void expect_status_later(input logic [13:0] tag, input logic [2:0] status);
    later_tags.push_back(tag);
    later_status.push_back(status);
  endfunction

  task automatic check_later(input string what);
    foreach (later_tags[index]) begin
      expect_status(later_tags[index], later_status[index], what);
    end
    later_tags.delete();
    later_status.delete();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    logic [13:0] tag;
    logic [41:0] line;
    logic [13:0] hits[$];

    cycle_limit = 25000;

    note("completion held for 200 cycles in mid-traffic");
    make_pool(42'h0000_0007_0000, 30);
    fork
      random_traffic(400, 4, 30);
      begin
        repeat (300) @(posedge clk);
        completion_hold = 1'b1;
        repeat (200) @(posedge clk);
        completion_hold = 1'b0;
      end
    join
    wait_quiet(4000, "completion held low");
    restore_configuration();

    note("every host channel back-pressured, with evictions");
    configure_and_commit(42'd3, 64'd12);
    make_pool(42'h0000_0007_1000, 64);
    host.arready_percent = 25;
    host.awready_percent = 25;
    host.wready_percent = 25;
    host.read_latency_min = 10;
    host.read_latency_max = 80;
    host.write_latency_min = 10;
    host.write_latency_max = 80;
    fork
      random_traffic(500, 4, 10);
      begin
        repeat (400) @(posedge clk);
        host.awready_percent = 0;
        host.wready_percent = 100;
        repeat (60) @(posedge clk);
        host.awready_percent = 100;
        host.wready_percent = 0;
        repeat (60) @(posedge clk);
        host.awready_percent = 25;
        host.wready_percent = 25;
        repeat (200) @(posedge clk);
        host.arready_percent = 0;
        repeat (60) @(posedge clk);
        host.arready_percent = 25;
      end
    join
    wait_quiet(6000, "host back-pressure");
    host_defaults();
    restore_configuration();

    note("a slow write response, and updates that hit the line while its write-back is open");
    host.write_latency_min = 300;
    host.write_latency_max = 300;
    configure_and_commit(42'd4, 64'd30);
    line = 42'h0000_0007_2000;
    for (int n = 0; n < 6; n++) begin
      update_random(line + 42'(n), tag);
    end
    wait_quiet(1000, "lines before the slow write-back");
    for (int n = 0; n < 200 && scoreboard.writes_open_of(line) == 0; n++) begin
      @(posedge clk);
    end
    if (scoreboard.writes_open_of(line) == 0) begin
      give_up("the idle write-back of the line did not start");
    end
    for (int n = 0; n < 6; n++) begin
      update_random(line, tag);
      hits.push_back(tag);
    end
    wait_quiet(1000, "hits on a line being written back");
    if (scoreboard.writes_open_of(line) == 0) begin
      fail("the write-back ended before the hits completed, so the case was not reached");
    end
    foreach (hits[index]) begin
      expect_status(hits[index], 3'd0, "hit on a line being written back");
    end
    repeat (400) @(posedge clk);
    scoreboard.check_written("second write-back after the slow response");
    host_defaults();
    configure_and_commit(42'd4, 64'd0);
    wait_quiet(1000, "idle interval off");

    // Each opening moves every waiting record one place on, so one record leaves the slice and the
    // slice takes one more update, whose record arrives while the rest are still held.
    note("single cycles of cpl_ready while the records of one line are backed up, in every slice");
    for (int slice = 0; slice < 4; slice++) begin
      line = line_in_slice(slice, 42'h0000_0007_3000 + 42'(slice * 'h10));
      update_random(line, tag);
      wait_quiet(1000, "resident line");
      completion_hold = 1'b1;
      for (int n = 0; n < 12; n++) begin
        update_random(line, tag);
      end
      while (requests.size() > 0 || sender.pending() > 0) begin
        @(posedge clk);
      end
      repeat (60) @(posedge clk);
      for (int opening = 0; opening < 4; opening++) begin
        completion_openings = 1;
        repeat (30) @(posedge clk);
      end
      completion_hold = 1'b0;
      wait_quiet(1000, "records after single openings");
    end
  endtask

  // RESET AND CREDITS
  longint reset_low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges++;
    end
  end

  // A reset of one edge while a flush drops the lines of one slice. Afterwards the slice must
  // hold 32 lines again, so 33 new lines behind a slow first fill fill its table and the last
  // waits for an eviction. The 24 clean lines are dropped about one every second cycle from 7
  // cycles after the flush is taken, so one of two neighbouring offsets near the middle meets
  // a drop.
  task automatic case_short_reset_at_free();
    localparam int LINES = 24;
    localparam int PROBE_LINES = 33;
    localparam int FIRST_OFFSET = 30;
    localparam int LAST_OFFSET = 31;
    logic [13:0] tag;
    logic [13:0] mark;
    logic [41:0] line;
    logic [41:0] probe[$];
    int writes;
    longint start;
    longint edges;
    string what;

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      what = $sformatf("reset of one edge %0d cycles after a flush is taken", offset);
      note(what);

      // Clean resident lines in slice 3
      configure_and_commit(42'd4, 64'd32);
      wait_quiet(1000, "idle interval for the short reset");
      writes = host.writes_done;
      line = 42'h0000_0008_4000 + 42'(offset * 'h100);
      for (int n = 0; n < LINES; n++) begin
        line = line_in_slice(3, line + 42'd1);
        update_random(line, tag);
      end
      wait_quiet(1000, what);
      start = cycle;
      while (host.writes_done < writes + LINES) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          give_up($sformatf("%s: %0d of %0d idle write-backs", what, host.writes_done - writes, LINES));
        end
      end
      repeat (20) @(posedge clk);

      // Flush, and reset during its frees
      flush(mark);
      while (scoreboard.taken_cycle_of(int'(mark)) < 0) begin
        @(posedge clk);
      end
      while (cycle < scoreboard.taken_cycle_of(int'(mark)) + offset) begin
        @(posedge clk);
      end
      edges = reset_low_edges;
      reset_request = 1'b1;
      @(posedge clk);
      reset_request = 1'b0;
      repeat (3) @(posedge clk);
      if (reset_low_edges - edges != 1) begin
        fail($sformatf("%s: rst_n was low at %0d edges, so the case was not reached", what, reset_low_edges - edges));
      end

      // One line more than the slice holds, all held behind a slow first fill
      probe.delete();
      line = 42'h0000_0008_6000 + 42'(offset * 'h100);
      for (int n = 0; n < PROBE_LINES; n++) begin
        line = line_in_slice(3, line + 42'd1);
        probe.push_back(line);
      end
      host.set_read_latency(probe[0], 300);
      foreach (probe[index]) begin
        update_random(probe[index], tag);
      end
      wait_quiet(3000, what);
      flush_and_wait(2000, what, mark);
      expect_status(mark, 3'd0, what);
      foreach (probe[index]) begin
        if (host.peek(probe[index]) != scoreboard.committed_of(probe[index])) begin
          fail($sformatf("%s: line %h holds %h, model %h", what, probe[index], host.peek(probe[index]),
                         scoreboard.committed_of(probe[index])));
        end
      end
      host.clear_failures();
    end
  endtask

  // A reset of one edge at each cycle of the life of four updates to resident lines, one in each
  // slice, from the cycle their first flit is taken until after their records. "rst_n low at
  // one rising edge resets the engine fully" (Interface, Reset), so whatever the engine had
  // counted of these updates when the reset came, a new update and a flush afterwards complete
  // within the usual time, with status 0.
  task automatic case_short_reset_at_record();
    localparam int FIRST_OFFSET = 0;
    localparam int LAST_OFFSET = 26;
    logic [13:0] tag;
    logic [13:0] first_tag;
    logic [13:0] mark;
    logic [41:0] line;
    logic [41:0] lines[4];
    longint taken;
    longint edges;
    string what;

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      what = $sformatf("reset of one edge %0d cycles after updates to four resident lines are taken", offset);

      // One line in each slice, fetched and resident
      line = 42'h0000_0008_A000 + 42'(offset * 'h40);
      for (int slice = 0; slice < 4; slice++) begin
        lines[slice] = line_in_slice(slice, line);
        update_random(lines[slice], tag);
      end
      wait_quiet(1000, what);

      // Four updates back to back, and the reset while they are in flight
      for (int slice = 0; slice < 4; slice++) begin
        update_random(lines[slice], tag);
        if (slice == 0) begin
          first_tag = tag;
        end
      end
      while (scoreboard.taken_cycle_of(int'(first_tag)) < 0) begin
        @(posedge clk);
      end
      taken = scoreboard.taken_cycle_of(int'(first_tag));
      while (cycle < taken + offset) begin
        @(posedge clk);
      end
      edges = reset_low_edges;
      reset_request = 1'b1;
      @(posedge clk);
      reset_request = 1'b0;
      repeat (3) @(posedge clk);
      if (reset_low_edges - edges != 1) begin
        fail($sformatf("%s: rst_n was low at %0d edges, so the case was not reached", what, reset_low_edges - edges));
      end

      // The engine starts afresh: an update to each line, then a flush
      for (int slice = 0; slice < 4; slice++) begin
        update_random(lines[slice], tag);
      end
      flush_and_wait(1000, what, mark);
      expect_status(mark, 3'd0, what);
    end
    note($sformatf("resets of one edge at %0d to %0d cycles after four updates were taken: flushes completed",
                   FIRST_OFFSET, LAST_OFFSET));
  endtask

  task automatic test_reset();
    logic [13:0] tag;
    logic [13:0] flush_tag;
    logic [41:0] line;

    cycle_limit = 20000;

    note("narrow the window and change the attributes, so that the reset values show afterwards");
    make_pool(42'h0000_0008_0000, 40);
    configure(42'd0, attributes(4'b1100, 3'b010, 4'b0101), tag);
    configure(42'd1, window_value(pool[5]), tag);
    configure(42'd2, window_value(pool[34]), tag);
    configure(42'd3, 64'd26, tag);
    commit(tag);
    wait_quiet(1000, "configuration before reset");

    note("reset in mid-traffic, with parked updates and open reads and writes");
    host.read_latency_min = 50;
    host.read_latency_max = 300;
    host.write_latency_min = 20;
    host.write_latency_max = 100;
    ready_percent = 70;
    stop_traffic = 1'b0;
    fork
      random_traffic(1000, 0, 30);
      begin
        repeat (500) @(posedge clk);
        stop_traffic = 1'b1;
      end
    join
    note($sformatf("reset with %0d packets outstanding, %0d reads and %0d writes open", scoreboard.outstanding(),
                   ports.reads_open, ports.writes_open));
    sender.noise_in_reset = 1'b1;
    host_defaults();
    ready_percent = 100;
    reset_request = 1'b1;
    repeat (3) @(posedge clk);
    sender.noise_in_reset = 1'b0;
    stop_traffic = 1'b0;

    note("traffic from the first cycle after reset, on lines that were parked, and outside the old window");
    queue_depth = 8;
    for (int n = 0; n < 8; n++) begin
      update_random(pool[n], tag);
    end
    reset_request = 1'b0;
    for (int n = 8; n < 40; n++) begin
      update_random(pool[n], tag);
    end
    queue_depth = 2;
    wait_quiet(2000, "traffic after reset");
    flush_and_wait(2000, "flush after reset", flush_tag);
    if (scoreboard.last_dropped != 0) begin
      fail($sformatf("%0d flits counted as dropped after a reset during which rx_valid was high", scoreboard.last_dropped));
    end

    note("credits after a reset while idle");
    reset_engine(3);
    repeat (30) @(posedge clk);
    if (sender.credits != ENGINE_CREDITS) begin
      fail($sformatf("%0d credits returned after reset, expected %0d", sender.credits, ENGINE_CREDITS));
    end

    note("flits sent without credit are dropped and counted");
    completion_hold = 1'b1;
    line = 42'h0000_0008_1000;
    while (!(sender.credits == 0 && sender.pending() == 0 && requests.size() == 0 && cycle - last_credit > 64)) begin
      if (sender.credits > 0 && sender.pending() == 0 && requests.size() == 0) begin
        update_random(line + 42'($urandom_range(15)), tag);
      end
      @(posedge clk);
      if (cycle - test_start > cycle_limit * row_passes - 1000) begin
        give_up("the engine kept returning credits with the completion stream held");
      end
    end
    for (int n = 0; n < 3; n++) begin
      request(KIND_UPDATE, OP_ADD, FMT_64, line, stimulus::random_line(), 1'b0, 1'b1, tag);
    end
    while (requests.size() > 0 || sender.pending() > 0 || scoreboard.flits_seen != sender.sent) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    completion_hold = 1'b0;
    wait_quiet(2000, "traffic behind the held completion stream");
    flush_and_wait(1000, "flush after dropped flits", flush_tag);
    if (scoreboard.last_dropped != 3) begin
      fail($sformatf("flush record reports %0d dropped flits, 3 were sent without credit", scoreboard.last_dropped));
    end

    note("invalid pairs and updates outside the window");
    configure(42'd1, window_value(42'h0000_0008_2000), tag);
    configure(42'd2, window_value(42'h0000_0008_2010), tag);
    commit(tag);
    for (int n = 0; n < 40; n++) begin
      logic [3:0] op;
      logic [1:0] fmt;
      line = 42'h0000_0008_1FF8 + 42'($urandom_range(31));
      if (n % 3 == 0 && line >= 42'h0000_0008_2000 && line <= 42'h0000_0008_2010) begin
        stimulus::invalid_pair(op, fmt);
        update(line, op, fmt, tag);
      end else begin
        update_random(line, tag);
      end
    end
    wait_quiet(2000, "invalid pairs and window");

    note("a second reset in mid-traffic clears the dropped count");
    restore_configuration();
    host.read_latency_min = 50;
    host.read_latency_max = 200;
    fork
      random_traffic(1000, 0, 30);
      begin
        repeat (250) @(posedge clk);
        stop_traffic = 1'b1;
      end
    join
    note($sformatf("reset with %0d packets outstanding, %0d reads and %0d writes open", scoreboard.outstanding(),
                   ports.reads_open, ports.writes_open));
    host_defaults();
    reset_engine(2);
    stop_traffic = 1'b0;
    for (int n = 0; n < 10; n++) begin
      update_random(pool[n], tag);
    end
    flush_and_wait(2000, "flush after the second reset", flush_tag);
    if (scoreboard.last_dropped != 0) begin
      fail($sformatf("dropped count %0d after reset, expected 0", scoreboard.last_dropped));
    end

    case_short_reset_at_free();
    case_short_reset_at_record();
  endtask

  // DIRECTED BARRIER CASES
  string only_case = "";

  function automatic bit selected(input string name);
    return only_case == "" || only_case == name;
  endfunction

  function automatic line_t every_word(input logic [63:0] value);
    return {8{value}};
  endfunction

  task automatic barrier(input bit use_commit, output logic [13:0] tag);
    if (use_commit) begin
      commit(tag);
    end else begin
      flush(tag);
    end
  endtask

  task automatic host_write(input logic [41:0] line, input line_t value);
    scoreboard.host_changed(line);
    host.poke(line, value);
  endtask

  task automatic expect_after_response(input logic [13:0] tag, input logic [41:0] line, input longint since,
                                       input string what);
    longint response;
    longint shown;
    response = host.response_cycle_of(line);
    shown = scoreboard.record_cycle_of(int'(tag));
    note($sformatf("%s: barrier taken at cycle %0d, write response of line %h at %0d, barrier record at %0d", what,
                   scoreboard.taken_cycle_of(int'(tag)), line, response, shown));
    if (response < since) begin
      fail($sformatf("%s: barrier record tag %0d at cycle %0d, while the write-back of line %h had no response", what,
                     tag, shown, line));
    end else if (shown <= response) begin
      fail($sformatf("%s: barrier record tag %0d at cycle %0d, write response of line %h at cycle %0d", what, tag,
                     shown, line, response));
    end
  endtask

  // The host changes a line between a barrier record and the next update, so the engine must fetch it again.
  task automatic case_stale_line();
    logic [13:0] tag;
    logic [13:0] mark;
    logic [41:0] line;
    int reads;
    string what;

    for (int slice = 0; slice < 4; slice++) begin
      for (int use_commit = 0; use_commit < 2; use_commit++) begin
        what = $sformatf("%s in slice %0d", use_commit ? string'("commit") : string'("flush"), slice);
        line = line_in_slice(slice, 42'h0000_0009_0000 + 42'(use_commit * 'h40));
        host_write(line, '0);
        update_with(line, OP_ADD, FMT_64, every_word(64'd5), tag);
        barrier(use_commit, mark);
        wait_quiet(1000, what);
        expect_status(mark, 3'd0, what);
        if (host.peek(line) != every_word(64'd5)) begin
          fail($sformatf("%s: line %h holds %h after the first barrier, expected 5 in every word", what, line,
                         host.peek(line)));
        end

        host_write(line, '0);
        reads = host.reads_of_line(line);
        update_with(line, OP_ADD, FMT_64, every_word(64'd3), tag);
        barrier(use_commit, mark);
        wait_quiet(1000, what);
        if (host.reads_of_line(line) == reads) begin
          fail($sformatf("%s: line %h was not read again after the barrier record", what, line));
        end
        if (host.peek(line) != every_word(64'd3)) begin
          fail($sformatf("%s: line %h holds %h after the host wrote 0 and one add of 3, expected 3 in every word", what,
                         line, host.peek(line)));
        end
      end
    end
  endtask

  // Watermark 32 writes back every line as soon as its update is done, and watermark 31 the older of two.
  task automatic case_slow_write_response();
    logic [13:0] tag;
    logic [13:0] mark;
    logic [41:0] evicted;
    logic [41:0] dirty;
    longint start;
    string what;

    for (int variant = 0; variant < 3; variant++) begin
      case (variant)
        0: what = "flush behind a slow eviction write-back";
        1: what = "flush behind a slow eviction write-back and a dirty line";
        default: what = "flush behind an eviction write-back that fails late";
      endcase
      note(what);
      configure_and_commit(42'd3, variant == 1 ? 64'd31 : 64'd32);
      wait_quiet(1000, "watermark for the eviction");
      evicted = line_in_slice(variant + 1, 42'h0000_0009_1000 + 42'(variant * 'h40));
      dirty = line_in_slice(variant + 1, evicted + 42'd1);
      host.set_write_latency(evicted, 200);
      host.set_write_latency(dirty, 30);
      if (variant == 2) begin
        host.fail_next_write(evicted, SLVERR);
      end
      start = cycle;
      update_random(evicted, tag);
      wait_quiet(1000, what);
      if (variant == 1) begin
        update_random(dirty, tag);
        wait_quiet(1000, what);
      end
      while (scoreboard.writes_open_of(evicted) == 0) begin
        @(posedge clk);
        if (cycle - start > 1000) begin
          give_up($sformatf("%s: line %h was not written back", what, evicted));
        end
      end
      if (variant == 1 && scoreboard.writes_open_of(dirty) != 0) begin
        fail($sformatf("%s: line %h was written back before the flush, so the case was not reached", what, dirty));
      end

      flush(mark);
      wait_quiet(1000, what);
      expect_after_response(mark, evicted, start, what);
      if (variant == 1) begin
        expect_after_response(mark, dirty, start, what);
      end
      expect_status(mark, variant == 2 ? 3'd4 : 3'd0, what);
      host.clear_failures();
    end
    configure_and_commit(42'd3, 64'd4);
    wait_quiet(1000, "watermark 4 again");
  endtask

  // Records of updates wait while cpl_ready is low; the barrier record must not pass them.
  task automatic case_barrier_behind_records();
    logic [13:0] tag;
    logic [13:0] mark;
    logic [13:0] held[$];
    logic [41:0] lines[$];
    logic [41:0] line;
    logic [41:0] fresh;
    string what;

    for (int variant = 0; variant < 3; variant++) begin
      lines.delete();
      case (variant)
        0: begin
          what = "flush behind four held records of four lines in one slice";
          for (int n = 0; n < 4; n++) begin
            lines.push_back(line_in_slice(1, 42'h0000_0009_2000 + 42'(n * 8)));
          end
        end
        1: begin
          what = "commit behind four held records of one line";
          for (int n = 0; n < 4; n++) begin
            lines.push_back(line_in_slice(3, 42'h0000_0009_2040));
          end
        end
        default: begin
          what = "flush behind four held records in every slice";
          for (int n = 0; n < 16; n++) begin
            lines.push_back(line_in_slice(n % 4, 42'h0000_0009_2080 + 42'(n * 8)));
          end
        end
      endcase
      note(what);
      foreach (lines[index]) begin
        update_random(lines[index], tag);
      end
      wait_quiet(1000, "resident lines");
      completion_hold = 1'b1;
      held.delete();
      foreach (lines[index]) begin
        update_random(lines[index], tag);
        held.push_back(tag);
      end
      barrier(variant == 1, mark);
      repeat (100) @(posedge clk);
      completion_hold = 1'b0;
      wait_quiet(1000, what);
      foreach (held[index]) begin
        if (scoreboard.record_cycle_of(int'(held[index])) < 0
            || scoreboard.record_cycle_of(int'(held[index])) >= scoreboard.record_cycle_of(int'(mark))) begin
          fail($sformatf("%s: update record tag %0d at cycle %0d, barrier record at cycle %0d", what, held[index],
                         scoreboard.record_cycle_of(int'(held[index])), scoreboard.record_cycle_of(int'(mark))));
        end
      end
    end

    // The flush follows the update in the next cycle, so it arrives as the update leaves the ingress buffer.
    for (int slice = 0; slice < 4; slice++) begin
      line = line_in_slice(slice, 42'h0000_0009_3000 + 42'(slice * 'h10));
      fresh = line_in_slice(slice, line + 42'd1);
      update_random(line, tag);
      wait_quiet(1000, "resident line");
      for (int resident = 1; resident >= 0; resident--) begin
        what = $sformatf("flush in the cycle after an update to a %s line of slice %0d",
                         resident ? string'("resident") : string'("new"), slice);
        update_random(resident ? line : fresh, tag);
        flush(mark);
        wait_quiet(1000, what);
        if (scoreboard.taken_cycle_of(int'(mark)) != scoreboard.taken_cycle_of(int'(tag)) + 1) begin
          fail($sformatf("%s: flush taken at cycle %0d, update at cycle %0d, so the case was not reached", what,
                         scoreboard.taken_cycle_of(int'(mark)), scoreboard.taken_cycle_of(int'(tag))));
        end
        expect_after_response(mark, resident ? line : fresh, scoreboard.taken_cycle_of(int'(tag)), what);
        if (host.peek(resident ? line : fresh) != scoreboard.committed_of(resident ? line : fresh)) begin
          fail($sformatf("%s: host memory does not hold the update after the flush record", what));
        end
      end
    end
  endtask

  task automatic test_barrier_cases();
    cycle_limit = 12000;
    if (selected("stale_line")) begin
      note("a line changed by the host between a barrier record and the next update");
      case_stale_line();
    end
    if (selected("slow_write_response")) begin
      case_slow_write_response();
    end
    if (selected("barrier_behind_records")) begin
      case_barrier_behind_records();
    end
  endtask

  // FILL CASES
  // Twenty misses, five per slice, behind a slow host that holds 16 reads at most. Hits to resident lines
  // sent behind them must complete before any fill returns.
  task automatic case_twenty_misses();
    logic [13:0] tag;
    logic [41:0] warm[4];
    logic [41:0] missed[20];
    logic [13:0] hits[$];
    longint start;
    int open;
    int reads;

    note("twenty misses behind a slow host, with hits to resident lines behind them");
    for (int slice = 0; slice < 4; slice++) begin
      warm[slice] = line_in_slice(slice, 42'h0000_000A_0000 + 42'(slice * 'h10));
      update_random(warm[slice], tag);
    end
    wait_quiet(1000, "resident lines");

    host.read_capacity = 16;
    host.clear_read_waits();
    for (int n = 0; n < 20; n++) begin
      missed[n] = line_in_slice(n % 4, n < 4 ? 42'h0000_000A_1000 : missed[n - 4] + 42'd1);
      host.set_read_latency(missed[n], 300);
    end
    start = cycle;
    reads = host.reads_done;
    for (int n = 0; n < 20; n++) begin
      update_random(missed[n], tag);
    end
    for (int n = 0; n < 8; n++) begin
      update_random(warm[n % 4], tag);
      hits.push_back(tag);
    end
    while (cycle - start < 280) begin
      @(posedge clk);
    end
    open = 0;
    foreach (hits[index]) begin
      if (!scoreboard.has_status(int'(hits[index]))) begin
        open++;
      end
    end
    if (open > 0) begin
      fail($sformatf("%0d of 8 hits to resident lines still open 280 cycles after twenty misses, before any fill returned",
                     open));
    end
    if (host.reads_done != reads) begin
      fail("the fills returned before the check of the hits, so the case was not reached");
    end
    wait_quiet(3000, "twenty slow misses");
    note($sformatf("read data waited %0d cycles in all, at most %0d cycles for one beat, with up to %0d reads open",
                   host.read_wait_total, host.read_wait_longest, ports.most_reads_open));
    // A beat can wait behind the fill rows of at most four earlier misses of its slice, four cycles each.
    if (host.read_wait_longest > 16 * row_passes) begin
      fail($sformatf("a fill's read data waited %0d cycles for rready", host.read_wait_longest));
    end
    host.read_capacity = 0;
    host.clear_failures();
  endtask

  // An invalid update to a line being fetched completes after the update that fetches it, so it waits
  // for the fill. Updates to the other slices that arrive behind it must not wait with it. The filler
  // updates sent ahead of it put it in a different ingress buffer place in each round.
  task automatic case_pass_held_packet();
    localparam int ROUNDS = 12;
    localparam int STREAM = 30;
    logic [13:0] tag;
    logic [13:0] missed;
    logic [13:0] held;
    logic [13:0] passing[$];
    logic [41:0] resident[4][3];
    logic [41:0] slow;
    logic [3:0] op;
    logic [1:0] fmt;
    int blocked;
    int other;
    longint last;
    longint margin;
    string what;

    note("updates to three slices pass an invalid update that waits for a slow miss in the fourth");
    for (int slice = 0; slice < 4; slice++) begin
      for (int n = 0; n < 3; n++) begin
        resident[slice][n] = line_in_slice(slice, n == 0 ? 42'h0000_000A_2000 + 42'(slice * 'h10)
                                                         : resident[slice][n - 1] + 42'd1);
        update_random(resident[slice][n], tag);
      end
    end
    wait_quiet(1000, "resident lines");

    queue_depth = 8;
    margin = -1;
    for (int fillers = 0; fillers < ROUNDS; fillers++) begin
      blocked = fillers % 4;
      what = $sformatf("updates behind a held packet of slice %0d and %0d fillers", blocked, fillers);
      slow = line_in_slice(blocked, 42'h0000_000A_3000 + 42'(fillers * 'h10));
      host.set_read_latency(slow, 150 * row_passes);
      passing.delete();

      update_random(slow, missed);
      for (int n = 0; n < fillers; n++) begin
        update_random(resident[(blocked + 1) % 4][n % 3], tag);
        passing.push_back(tag);
      end
      stimulus::invalid_pair(op, fmt);
      update(slow, op, fmt, held);
      for (int n = 0; n < STREAM; n++) begin
        other = n < STREAM / 3 ? (blocked + 1) % 4 : (blocked + 1 + n % 3) % 4;
        update_random(resident[other][(n / 3) % 3], tag);
        passing.push_back(tag);
      end
      wait_quiet(1000, what);

      if (scoreboard.record_cycle_of(int'(held)) <= scoreboard.record_cycle_of(int'(missed))) begin
        fail($sformatf("%s: invalid update record at cycle %0d, before the record of the miss at %0d", what,
                       scoreboard.record_cycle_of(int'(held)), scoreboard.record_cycle_of(int'(missed))));
      end
      last = 0;
      foreach (passing[index]) begin
        if (scoreboard.record_cycle_of(int'(passing[index])) > scoreboard.record_cycle_of(int'(missed))) begin
          fail($sformatf("%s: record of update %0d (tag %0d) at cycle %0d, after the slow miss completed at %0d",
                         what, index, passing[index], scoreboard.record_cycle_of(int'(passing[index])),
                         scoreboard.record_cycle_of(int'(missed))));
          break;
        end
        if (scoreboard.record_cycle_of(int'(passing[index])) > last) begin
          last = scoreboard.record_cycle_of(int'(passing[index]));
        end
      end
      if (margin < 0 || scoreboard.record_cycle_of(int'(missed)) - last < margin) begin
        margin = scoreboard.record_cycle_of(int'(missed)) - last;
      end
      host.clear_failures();
    end
    queue_depth = 2;
    note($sformatf("the updates that pass ended at least %0d cycles before the slow miss completed", margin));
  endtask

  task automatic test_fill_cases();
    cycle_limit = 8000;
    if (selected("twenty_misses")) begin
      case_twenty_misses();
    end
    if (selected("pass_held_packet")) begin
      case_pass_held_packet();
    end
  endtask

  // HOT LINE AFTER ITS FILL
  task automatic test_hot_fill();
    localparam int COUNT = 200;
    logic [13:0] tag;
    logic [13:0] first;
    logic [41:0] line;
    real per_update;

    cycle_limit = 12000;
    note("a stream of updates to one line from the cycle after its miss, behind a 40-cycle fill");
    line = line_in_slice(2, 42'h0000_000B_0000);
    host.set_read_latency(line, 40);
    queue_depth = 8;
    scoreboard.start_log();
    update_random(line, first);
    for (int n = 1; n < COUNT; n++) begin
      update_random(line, tag);
    end
    wait_quiet(4 * COUNT + 1000, "hot line after its fill");
    scoreboard.stop_log();
    queue_depth = 2;
    if (scoreboard.logged() != COUNT) begin
      give_up($sformatf("hot line: %0d records logged for %0d updates", scoreboard.logged(), COUNT));
    end
    note($sformatf("first record %0d cycles after the first update was taken, first %0d records %.2f cycles apart",
                   scoreboard.logged_cycle(0) - scoreboard.taken_cycle_of(int'(first)), COUNT / 2,
                   real'(scoreboard.logged_cycle(COUNT / 2 - 1) - scoreboard.logged_cycle(0)) / real'(COUNT / 2 - 1)));
    per_update = real'(scoreboard.logged_cycle(COUNT - 1) - scoreboard.logged_cycle(COUNT / 2)) / real'(COUNT / 2 - 1);
    $display("FIGURE hot_fill_cycles_per_update %.3f", per_update);
    if (per_update > 4.0 * row_passes + 0.5) begin
      fail($sformatf("the last %0d updates to a hot line took %.2f cycles each after its fill, expected %0d",
                     COUNT / 2, per_update, 4 * row_passes));
    end
    host.clear_failures();
    hot_fill_late_stream();
  endtask

  // ONE PARKED UPDATE AND A LATE STREAM
  longint fill_beat_cycle = -1;

  always @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      fill_beat_cycle = cycle;
    end
  end

  // A single miss parks one update, and a stream to its line starts while the fill returns. Every stream update
  // must complete four cycles after the one before, so none may park behind the replay.
  task automatic hot_fill_late_stream();
    localparam int FIRST_START = 40;
    localparam int LAST_START = 55;
    localparam int COUNT = 12;
    // One update slot for the switch from the replay to new updates
    localparam int ALLOWANCE = 4;
    logic [13:0] parked;
    logic [13:0] tags[COUNT];
    logic [41:0] line;
    longint requested;
    longint lead;
    longint miss;
    longint offset;
    longint gap;
    longint span;
    real per_update;
    real worst;
    int reads;
    longint earliest_fill;
    longint latest_fill;
    string what;

    note($sformatf("one parked update, then a stream of %0d to its line from %0d to %0d cycles after the miss",
                   COUNT, FIRST_START, LAST_START));
    worst = 0.0;
    earliest_fill = LAST_START + 1;
    latest_fill = FIRST_START - 1;
    for (int start = FIRST_START; start <= LAST_START; start++) begin
      what = $sformatf("stream %0d cycles after the miss", start);
      line = line_in_slice(start % 4, 42'h0000_000B_1000 + 42'(start * 'h10));
      host.set_read_latency(line, 40);
      reads = host.reads_done;
      queue_depth = 8;

      // Missing update, then the stream timed from its take
      requested = cycle;
      update_random(line, parked);
      while (scoreboard.taken_cycle_of(int'(parked)) < 0) begin
        @(posedge clk);
      end
      miss = scoreboard.taken_cycle_of(int'(parked));
      lead = miss - requested;
      while (cycle < miss + start - lead) begin
        @(posedge clk);
      end
      for (int n = 0; n < COUNT; n++) begin
        update_random(line, tags[n]);
      end
      wait_quiet(4 * COUNT + 1000, what);
      queue_depth = 2;

      // Case reached
      if (fill_beat_cycle - miss < earliest_fill) begin
        earliest_fill = fill_beat_cycle - miss;
      end
      if (fill_beat_cycle - miss > latest_fill) begin
        latest_fill = fill_beat_cycle - miss;
      end
      offset = scoreboard.taken_cycle_of(int'(tags[0])) - miss;
      if (offset != start || host.reads_done != reads + 1
          || scoreboard.taken_cycle_of(int'(tags[0])) >= scoreboard.record_cycle_of(int'(parked))) begin
        fail($sformatf("%s: first stream update taken after %0d cycles, %0d fills, record of the parked update at %0d, so the case was not reached",
                       what, offset, host.reads_done - reads, scoreboard.record_cycle_of(int'(parked)) - miss));
        continue;
      end

      // Spacing of the stream records
      for (int n = 1; n < COUNT; n++) begin
        gap = scoreboard.record_cycle_of(int'(tags[n])) - scoreboard.record_cycle_of(int'(tags[n - 1]));
        if (gap > 4 * row_passes) begin
          fail($sformatf("%s: record of stream update %0d (tag %0d) at cycle %0d, %0d cycles after the one before, expected %0d",
                         what, n, tags[n], scoreboard.record_cycle_of(int'(tags[n])), gap, 4 * row_passes));
          break;
        end
      end
      span = scoreboard.record_cycle_of(int'(tags[COUNT - 1])) - scoreboard.record_cycle_of(int'(parked));
      if (span > (4 * COUNT + ALLOWANCE) * row_passes) begin
        fail($sformatf("%s: %0d stream records end %0d cycles after the parked update's record, expected at most %0d",
                       what, COUNT, span, (4 * COUNT + ALLOWANCE) * row_passes));
      end
      per_update = real'(span) / real'(COUNT);
      if (per_update > worst) begin
        worst = per_update;
      end
      note($sformatf("%s: fill beat after %0d cycles, parked record after %0d, stream records end %0d cycles later",
                     what, fill_beat_cycle - miss, scoreboard.record_cycle_of(int'(parked)) - miss, span));
      host.clear_failures();
    end
    if (earliest_fill < FIRST_START || latest_fill > LAST_START) begin
      fail($sformatf("fill beats came %0d to %0d cycles after the miss, outside the stream starts, so the sweep missed them",
                     earliest_fill, latest_fill));
    end
    $display("FIGURE hot_fill_late_cycles_per_update %.3f", worst);
  endtask

  // STREAM OVER A LIST OF LINES
  task automatic stream_lines(input logic [41:0] targets[$], input int count, input int skip, output real per_cycle);
    logic [13:0] tag;
    logic [3:0] op;
    logic [1:0] fmt;

    scoreboard.start_log();
    for (int n = 0; n < count; n++) begin
      stimulus::random_pair(op, fmt);
      update_with(targets[n % targets.size()], op, fmt, stimulus::random_line(), tag);
    end
    wait_quiet(8 * count + 1000, "stream");
    scoreboard.stop_log();
    if (scoreboard.logged() != count) begin
      give_up($sformatf("stream logged %0d records for %0d updates", scoreboard.logged(), count));
    end
    per_cycle = real'(count - 2 * skip - 1) / real'(scoreboard.logged_cycle(count - skip - 1) - scoreboard.logged_cycle(skip));
  endtask

  // CREDIT LOOP
  // Counts the sender's late credits and starved edges between two record counts of a stream.
  task automatic watch_sender(input int first, input int last, output int late, output int starved);
    int late_start;
    int starved_start;
    @(posedge clk);
    while (scoreboard.logged() < first) begin
      @(posedge clk);
    end
    late_start = sender.late_credits;
    starved_start = sender.starved_edges;
    while (scoreboard.logged() < last) begin
      @(posedge clk);
    end
    late = sender.late_credits - late_start;
    starved = sender.starved_edges - starved_start;
  endtask

  task automatic test_credit_loop();
    localparam int LINES = 64;
    localparam int COUNT = 4700;
    localparam int SKIP = 300;
    logic [41:0] base;
    logic [41:0] targets[$];
    logic [13:0] tag;
    real per_cycle;
    real target;
    int late;
    int starved;

    cycle_limit = 12000;
    base = 42'h0000_000C_0000;
    target = 1.0 / real'(row_passes);

    note($sformatf("%0d consecutive lines made resident, one update each", LINES));
    for (int n = 0; n < LINES; n++) begin
      targets.push_back(base + 42'(n));
      update_random(base + 42'(n), tag);
    end
    wait_quiet(2000, "resident lines");
    repeat (100) @(posedge clk);

    note("updates to them in turn, each on a credit returned two cycles before");
    sender.credit_delay = 2;
    queue_depth = 16;
    fork
      stream_lines(targets, COUNT, SKIP, per_cycle);
      watch_sender(SKIP, COUNT - SKIP, late, starved);
    join
    queue_depth = 2;

    $display("FIGURE credit_loop_updates_per_cycle %.3f", per_cycle);
    note($sformatf("%.3f updates a cycle over %0d records, target %.2f", per_cycle, COUNT - 2 * SKIP, target));
    if (late != 0 || starved != 0) begin
      fail($sformatf("the sender used %0d credits late and held a credit with no flit at %0d edges, so the case was not reached",
                     late, starved));
    end
    if (per_cycle < target) begin
      fail($sformatf("%.3f updates a cycle from a sender that uses each credit two cycles after it is returned, expected %.2f",
                     per_cycle, target));
    end
  endtask

  // FAILED FILL UNDER A STEADY STREAM
  logic [41:0] watched_line = '1;
  longint watched_reads[$];         // read address handshakes of the watched line
  longint watched_errors[$];        // its error responses
  logic [41:0] reads_in_order[$];

  always @(posedge clk) begin
    logic [41:0] line;
    if (!rst_n) begin
      reads_in_order.delete();
    end else begin
      if (axi_rvalid && axi_rready && reads_in_order.size() > 0) begin
        line = reads_in_order.pop_front();
        if (line == watched_line && axi_rresp[1]) begin
          watched_errors.push_back(cycle);
        end
      end
      if (axi_arvalid && axi_arready) begin
        reads_in_order.push_back(axi_araddr[47:6]);
        if (axi_araddr[47:6] == watched_line) begin
          watched_reads.push_back(cycle);
        end
      end
    end
  end

  // An update every gap cycles from the miss on, whose read fails. The updates parked behind the failed fill
  // fail, and the line is read again once they are replayed. An update taken before the response but held
  // at the top may reach the slice after the replays and be applied, and one taken after the response may
  // reach it during the replays, which end before the last update taken before the response has its record.
  // Along the arrival order the statuses are therefore a run of 3 and then a run of 0.
  task automatic case_fill_recovery(input int gap, input logic [1:0] code, input int slice, output longint again);
    localparam int DURATION = 3000;
    localparam int FILL_LATENCY = 40;
    localparam int READ_AGAIN_LIMIT = 200;
    logic [13:0] tag;
    logic [13:0] mark;
    logic [13:0] tags[$];
    logic [41:0] line;
    logic [2:0] status;
    longint start;
    longint error_at;
    longint replays_end;
    longint read_at;
    longint taken;
    int failed;
    int late;
    int held;
    int applied;
    int wrong;
    string what;

    what = $sformatf("update every %0d cycles behind a fill with %s", gap, code == SLVERR ? "SLVERR" : "DECERR");
    note(what);
    line = line_in_slice(slice, 42'h0000_000D_0000 + 42'(gap * 'h100) + 42'(code * 'h10));
    watched_line = line;
    watched_reads.delete();
    watched_errors.delete();
    host.set_read_latency(line, FILL_LATENCY);
    host.fail_next_read(line, code);

    start = cycle;
    for (int n = 0; cycle - start < DURATION; n++) begin
      while (cycle < start + longint'(n * gap)) begin
        @(posedge clk);
      end
      update_random(line, tag);
      tags.push_back(tag);
    end
    wait_quiet(2000, what);
    flush_and_wait(2000, what, mark);
    host.clear_failures();

    // Read again after the error response
    again = -1;
    if (watched_errors.size() != 1) begin
      fail($sformatf("%s: %0d error responses for line %h, expected 1", what, watched_errors.size(), line));
      return;
    end
    error_at = watched_errors[0];
    foreach (watched_reads[index]) begin
      if (again < 0 && watched_reads[index] > error_at) begin
        again = watched_reads[index] - error_at;
      end
    end
    read_at = again < 0 ? cycle : error_at + again;
    replays_end = -1;
    foreach (tags[index]) begin
      if (scoreboard.taken_cycle_of(int'(tags[index])) <= error_at) begin
        replays_end = scoreboard.record_cycle_of(int'(tags[index]));
      end
    end
    if (again < 0) begin
      fail($sformatf("%s: line %h not read again after its error response at cycle %0d", what, line, error_at));
    end else if (again > READ_AGAIN_LIMIT) begin
      fail($sformatf("%s: line %h read again %0d cycles after its error response, expected at most %0d", what, line,
                     again, READ_AGAIN_LIMIT));
    end

    // Statuses along the arrival order
    failed = 0;
    late = 0;
    held = 0;
    applied = 0;
    wrong = 0;
    foreach (tags[index]) begin
      taken = scoreboard.taken_cycle_of(int'(tags[index]));
      status = scoreboard.status_of_tag(int'(tags[index]));
      if (index > 0 && scoreboard.record_cycle_of(int'(tags[index])) <= scoreboard.record_cycle_of(int'(tags[index - 1]))) begin
        fail($sformatf("%s: record of update %0d at cycle %0d, not after the one before", what, index,
                       scoreboard.record_cycle_of(int'(tags[index]))));
      end
      if (status == 3'd3 && applied == 0 && held == 0 && taken <= error_at) begin
        failed++;
      end else if (status == 3'd3 && applied == 0 && held == 0 && taken < replays_end && taken < read_at) begin
        late++;
      end else if (status == 3'd0 && taken <= error_at && index > 0) begin
        held++;
      end else if (status == 3'd0 && taken > error_at) begin
        applied++;
      end else begin
        wrong++;
        if (wrong == 1) begin
          fail($sformatf("%s: update %0d taken at cycle %0d has status %0d after %0d failed and %0d applied, error response at cycle %0d",
                         what, index, taken, status, failed + late, held + applied, error_at));
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d updates with a status out of place", what, wrong, tags.size()));
    end

    // Host memory after the flush
    if (!scoreboard.checkable(line)) begin
      fail($sformatf("%s: line %h had no good read, so its value after the flush is not known", what, line));
    end else if (host.peek(line) != scoreboard.committed_of(line)) begin
      fail($sformatf("%s: line %h holds %h after the flush, model %h", what, line, host.peek(line),
                     scoreboard.committed_of(line)));
    end
    note($sformatf("%s: read again %0d cycles after the error response; %0d updates failed, %0d of them taken after the response; %0d taken before it and %0d after it applied",
                   what, again, failed + late, late, held, applied));
  endtask

  task automatic test_fill_recovery();
    longint again;
    longint worst;

    cycle_limit = 16000;
    worst = 0;
    for (int variant = 0; variant < 4; variant++) begin
      case_fill_recovery(variant == 3 ? 4 : 4 * (variant + 1), variant == 3 ? DECERR : SLVERR, variant, again);
      if (again < 0 || (worst >= 0 && again > worst)) begin
        worst = again;
      end
    end
    watched_line = '1;
    $display("FIGURE fill_recovery_read_again_cycles %0d", worst);
  endtask

  // ONE SLICE AT FULL RATE
  // Every update goes to slice 0, so its rate of four rows an update binds, and the same-line loop too for one line.
  task automatic test_lanes();
    localparam int LINES = 16;
    localparam int COUNT = 320;
    localparam int SKIP = 32;
    logic [41:0] targets[$];
    logic [41:0] single[$];
    logic [41:0] line;
    logic [13:0] tag;
    real per_cycle;
    real spread;
    real one_line;
    real expected;

    cycle_limit = 8000;
    expected = 4.0 * real'(row_passes);
    line = line_in_slice(0, 42'h0000_000E_0000);
    for (int n = 0; n < LINES; n++) begin
      targets.push_back(line);
      update_random(line, tag);
      line = line_in_slice(0, line + 42'd1);
    end
    wait_quiet(1000, "resident lines of slice 0");
    repeat (50) @(posedge clk);

    sender.credit_delay = 2;
    queue_depth = 16;
    note($sformatf("back-to-back updates to %0d resident lines of slice 0 in turn", LINES));
    stream_lines(targets, COUNT, SKIP, per_cycle);
    spread = 1.0 / per_cycle;
    note("back-to-back updates to one resident line of slice 0");
    single.push_back(targets[0]);
    stream_lines(single, COUNT, SKIP, per_cycle);
    one_line = 1.0 / per_cycle;
    queue_depth = 2;

    $display("FIGURE slice_cycles_per_update %.3f", spread);
    $display("FIGURE slice_one_line_cycles_per_update %.3f", one_line);
    note($sformatf("slice 0 with LANES = %0d: %.3f cycles per update over %0d lines, %.3f on one line, expected %.1f", lanes,
                   spread, LINES, one_line, expected));
    if (spread > expected + 0.005 || one_line > expected + 0.005) begin
      fail($sformatf("slice 0 takes an update every %.3f cycles over %0d lines and every %.3f on one line, expected %.1f",
                     spread, LINES, one_line, expected));
    end else if (spread < expected - 0.005 || one_line < expected - 0.005) begin
      fail($sformatf("slice 0 takes an update every %.3f cycles, faster than four rows at %0d lane allow, so the slices do not have the bench's lane count",
                     spread, lanes));
    end
  endtask

  // MAIN
  task automatic run_test(input string test, input int seed);
    case (test)
      "workload": test_workload();
      "formats": test_formats();
      "random": test_random(seed == 2 ? 2 : 1);
      "park": test_park();
      "errors": test_errors();
      "barriers": test_barriers();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "barrier_cases": test_barrier_cases();
      "fill_cases": test_fill_cases();
      "hot_fill": test_hot_fill();
      "credit_loop": test_credit_loop();
      "fill_recovery": test_fill_recovery();
      "lanes": test_lanes();
      default: give_up($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    string test_list;
    string tests[$];
    int seed;
    int first;

    rst_n = 1'b0;
    cpl_ready = 1'b0;
    reset_request = 1'b1;
    stop_traffic = 1'b0;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end else begin
      seed = 0;
    end
    void'($value$plusargs("case=%s", only_case));
    if ($value$plusargs("lanes=%d", lanes)) begin
      if (lanes != 1 && lanes != 2) begin
        give_up($sformatf("+lanes=%0d, the slice takes 1 or 2", lanes));
      end
      row_passes = 2 / lanes;
      note($sformatf("%0d lane per slice: time limits and per-slice rates taken %0d times as long", lanes, row_passes));
    end

    // Tests are separated by commas.
    first = 0;
    for (int position = 0; position <= test_list.len(); position++) begin
      if (position == test_list.len() || test_list[position] == ",") begin
        tests.push_back(test_list.substr(first, position - 1));
        first = position + 1;
      end
    end

    host_defaults();
    load_vectors();
    check_model();

    repeat (10) @(posedge clk);
    reset_request = 1'b0;
    repeat (2) @(posedge clk);

    foreach (tests[index]) begin
      if (index > 0) begin
        next_test();
      end
      note($sformatf("test %s", tests[index]));
      test_start = cycle;
      run_test(tests[index], seed);
      close_test();
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
