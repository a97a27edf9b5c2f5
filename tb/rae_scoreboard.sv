module rae_scoreboard
  import rae_bench_pkg::*;
  import rae_ref_model::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         rx_valid,
  input logic [63:0]  rx_header,
  input logic [511:0] rx_payload,
  input logic         rx_credit,
  input logic         cpl_valid,
  input logic         cpl_ready,
  input logic [127:0] cpl_data,

  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [47:0]  axi_awaddr,
  input logic [3:0]   axi_awcache,
  input logic [2:0]   axi_awprot,
  input logic [3:0]   axi_awqos,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [511:0] axi_wdata,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [1:0]   axi_bresp,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [47:0]  axi_araddr,
  input logic [3:0]   axi_arcache,
  input logic [2:0]   axi_arprot,
  input logic [3:0]   axi_arqos,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [511:0] axi_rdata,
  input logic [1:0]   axi_rresp
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  localparam logic [2:0] RECORD_UPDATE = 3'd0;
  localparam logic [2:0] RECORD_FLUSH = 3'd1;
  localparam logic [2:0] RECORD_COMMIT = 3'd2;
  localparam logic [2:0] RECORD_CONFIG_ERROR = 3'd3;
  localparam logic [2:0] RECORD_WRITE_ERROR = 3'd4;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BAD_PAIR = 3'd1;
  localparam logic [2:0] STATUS_WINDOW = 3'd2;
  localparam logic [2:0] STATUS_FILL_ERROR = 3'd3;
  localparam logic [2:0] STATUS_WRITE_ERROR = 3'd4;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int HISTORY = 32;   // completed values kept per line for write-back matching

  typedef struct packed {
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    logic [41:0] base;
    logic [41:0] limit;
    logic [5:0] watermark;
    logic [15:0] idle;
  } config_t;

  localparam config_t RESET_CONFIG = '{cache: 4'b0011, prot: 3'b000, qos: 4'b0000, base: '0, limit: '1,
                                       watermark: 6'd4, idle: 16'd0};

  typedef struct {
    logic [1:0] kind;
    logic [3:0] op;
    logic [1:0] fmt;
    logic [41:0] line;
    line_t payload;
    longint seq;
    longint taken;
    longint index;              // position among the updates of its line
    logic [2:0] expected;
    bit either;                 // invalid pair outside the window: status 1 or 2
    bit late_fail;              // taken after a failed fill's response while earlier updates of its line were open
    int drops_at_arrival;
    longint earlier_done;       // barrier: cycle when every earlier packet had its record
    bit shown;                  // barrier: its record is on cpl_*
    bit error_any;              // barrier: an error response since the previous barrier record
    bit error_late;             // barrier: an error response after every earlier record, before its own
  } packet_t;

  typedef struct {
    bit known;                  // fetched since reset, so the value is known
    bit undefined;              // a write-back failed, so host memory is undefined
    bit fill_failed;
    longint fail_limit;         // packets taken before the latest failed fill's response may fail
    longint fail_index;         // updates of the line taken by then
    longint sent;
    longint retired;
    longint applied;            // completed updates with status 0 since the value became known
    bit written_known;
    longint written_index;      // value of applied that the last write-back carried
    line_t written_value;       // host memory as the port shows it
    int writes_open;
    longint last_seq;           // the line's latest update
  } line_state_t;

  // STATE
  packet_t packets[int];
  int barriers[$];
  line_state_t lines[logic [41:0]];
  int tag_at[longint];
  line_t history[longint];

  config_t shadow;
  config_t arrival_set;
  config_t port_set;
  config_t commit_sets[$];
  bit commit_followed[$];

  longint seq;
  int flits_seen;
  int credits;
  int drops;
  logic [41:0] read_lines[$];
  logic [41:0] write_addresses[$];
  logic [511:0] write_beats[$];
  logic [41:0] writes_sent[$];
  logic [41:0] write_errors_pending[$];
  bit write_error_open;         // an error response since the last barrier record
  bit read_waiting;
  bit write_waiting;
  bit record_waiting;
  longint record_shown;
  longint barrier_passed;       // sequence number of the latest barrier whose record is out

  // MEASUREMENT AND DIRECTED CHECKS
  int update_records;
  bit log_transfers;
  longint transfer_cycles[$];
  bit log_writes;
  logic [41:0] written_lines[$];
  longint last_latency;
  int last_dropped;
  logic [2:0] status_of[int];
  longint record_cycle[int];
  longint taken_cycle[int];
  int skipped_writes;
  int matched_writes;

  function automatic longint key(input logic [41:0] line, input longint index);
    return {line, 22'd0} | (index & 64'h3F_FFFF);
  endfunction

  function automatic void clear();
    packets.delete();
    barriers.delete();
    tag_at.delete();
    history.delete();
    foreach (lines[line]) begin
      lines[line].known = 1'b0;
      lines[line].undefined = 1'b0;
      lines[line].fill_failed = 1'b0;
      lines[line].fail_limit = NEVER;
      lines[line].fail_index = 0;
      lines[line].sent = 0;
      lines[line].retired = 0;
      lines[line].applied = 0;
      lines[line].written_known = 1'b0;
      lines[line].written_index = 0;
      lines[line].writes_open = 0;
      lines[line].last_seq = -1;
    end
    barrier_passed = -1;
    shadow = RESET_CONFIG;
    arrival_set = RESET_CONFIG;
    port_set = RESET_CONFIG;
    commit_sets.delete();
    commit_followed.delete();
    credits = 0;
    drops = 0;
    flits_seen = 0;
    read_lines.delete();
    write_addresses.delete();
    write_beats.delete();
    writes_sent.delete();
    write_errors_pending.delete();
    write_error_open = 1'b0;
    read_waiting = 1'b0;
    write_waiting = 1'b0;
    record_waiting = 1'b0;
  endfunction

  initial begin
    seq = 0;
    update_records = 0;
    log_transfers = 1'b0;
    log_writes = 1'b0;
    last_latency = 0;
    last_dropped = 0;
    skipped_writes = 0;
    matched_writes = 0;
    clear();
  end

  function automatic void touch(input logic [41:0] line);
    line_state_t state;
    if (!lines.exists(line)) begin
      state.known = 1'b0;
      state.undefined = 1'b0;
      state.fill_failed = 1'b0;
      state.fail_limit = NEVER;
      state.fail_index = 0;
      state.sent = 0;
      state.retired = 0;
      state.applied = 0;
      state.written_known = 1'b0;
      state.written_index = 0;
      state.writes_open = 0;
      state.last_seq = -1;
      lines[line] = state;
    end
  endfunction

  function automatic logic [1:0] slice_of(input logic [41:0] line);
    return rae_pkg::slice_of(line);
  endfunction

  // QUERIES FOR THE TESTS
  function automatic int outstanding();
    return packets.size() + write_errors_pending.size();
  endfunction

  function automatic int updates_outstanding(input logic [41:0] line);
    if (!lines.exists(line)) begin
      return 0;
    end
    return int'(lines[line].sent - lines[line].retired);
  endfunction

  function automatic bit is_outstanding(input int tag);
    return packets.exists(tag);
  endfunction

  function automatic bit has_status(input int tag);
    return status_of.exists(tag);
  endfunction

  function automatic logic [2:0] status_of_tag(input int tag);
    return status_of[tag];
  endfunction

  function automatic void forget_records();
    status_of.delete();
    record_cycle.delete();
    taken_cycle.delete();
  endfunction

  function automatic longint record_cycle_of(input int tag);
    return record_cycle.exists(tag) ? record_cycle[tag] : -1;
  endfunction

  function automatic longint taken_cycle_of(input int tag);
    return taken_cycle.exists(tag) ? taken_cycle[tag] : -1;
  endfunction

  function automatic void start_log();
    transfer_cycles.delete();
    log_transfers = 1'b1;
  endfunction

  function automatic void stop_log();
    log_transfers = 1'b0;
  endfunction

  function automatic int logged();
    return transfer_cycles.size();
  endfunction

  function automatic longint logged_cycle(input int position);
    return transfer_cycles[position];
  endfunction

  function automatic void start_write_log();
    written_lines.delete();
    log_writes = 1'b1;
  endfunction

  function automatic void stop_write_log();
    log_writes = 1'b0;
  endfunction

  function automatic int writes_logged();
    return written_lines.size();
  endfunction

  function automatic logic [41:0] written_at(input int position);
    return written_lines[position];
  endfunction

  function automatic bit first_line(output logic [41:0] line);
    return lines.first(line) != 0;
  endfunction

  function automatic bit next_line(inout logic [41:0] line);
    return lines.next(line) != 0;
  endfunction

  function automatic bit in_window(input logic [41:0] line);
    return line >= arrival_set.base && line <= arrival_set.limit;
  endfunction

  function automatic int writes_open_of(input logic [41:0] line);
    return lines.exists(line) ? lines[line].writes_open : 0;
  endfunction

  function automatic bit checkable(input logic [41:0] line);
    return lines.exists(line) && lines[line].known && !lines[line].undefined;
  endfunction

  function automatic line_t committed_of(input logic [41:0] line);
    return history[key(line, lines[line].applied)];
  endfunction

  // Value of the line after every update taken so far, each assumed to get its expected status.
  function automatic line_t predicted(input logic [41:0] line, output bit known);
    line_t value;
    packet_t packet;
    known = checkable(line);
    if (!known) begin
      return '0;
    end
    value = committed_of(line);
    for (longint index = lines[line].retired; index < lines[line].sent; index++) begin
      packet = packets[tag_at[key(line, index)]];
      if (packet.expected == STATUS_OK && !packet.either) begin
        value = reference::combine(packet.op, packet.fmt, value, packet.payload);
      end
    end
    return value;
  endfunction

  // An update taken after the error response may still reach the slice while the failed entry replays the
  // updates parked behind the fill, and then fails as well. Those replays end before the last of the updates
  // taken before the response has its record.
  function automatic bit may_fail(input packet_t packet);
    return lines[packet.line].fill_failed && (packet.seq < lines[packet.line].fail_limit || packet.late_fail);
  endfunction

  function automatic bit ambiguous(input logic [41:0] line);
    for (longint index = lines[line].retired; index < lines[line].sent; index++) begin
      if (may_fail(packets[tag_at[key(line, index)]])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Every line whose value is known must have been written back with all its completed updates.
  function automatic void check_written(input string when);
    int misses;
    misses = 0;
    foreach (lines[line]) begin
      if (lines[line].known && !lines[line].undefined && lines[line].written_known
          && lines[line].written_index < lines[line].applied
          && lines[line].written_value != history[key(line, lines[line].applied)]) begin
        misses++;
        if (misses <= 4) begin
          fail($sformatf("%s: line %h holds %0d completed updates, host memory only %0d", when, line,
                         lines[line].applied, lines[line].written_index));
        end
      end
    end
  endfunction

  // The bench may write a line of host memory once a barrier record has followed the line's last update,
  // because the engine then holds no copy of it. The next fill gives the line's new value.
  function automatic void host_changed(input logic [41:0] line);
    touch(line);
    if (lines[line].known && (lines[line].sent != lines[line].retired || lines[line].writes_open > 0
                              || lines[line].last_seq >= barrier_passed)) begin
      fail($sformatf("bench changed line %h in host memory with no barrier record after its last update", line));
    end
    for (longint index = 0; index < HISTORY; index++) begin
      if (lines[line].applied >= index) begin
        history.delete(key(line, lines[line].applied - index));
      end
    end
    lines[line].known = 1'b0;
    lines[line].undefined = 1'b0;
    lines[line].fill_failed = 1'b0;
    lines[line].fail_limit = NEVER;
    lines[line].fail_index = 0;
    lines[line].written_known = 1'b0;
  endfunction

  // Oldest outstanding packets, for a run that gives up
  function automatic void dump();
    int shown;
    packet_t packet;
    $display("  %0d packets outstanding, %0d host write error records expected, %0d credits held by the sender side",
             packets.size(), write_errors_pending.size(), credits);
    shown = 0;
    for (longint position = seq - 4000; position < seq && shown < 12; position++) begin
      foreach (packets[tag]) begin
        if (packets[tag].seq == position && shown < 12) begin
          packet = packets[tag];
          $display("  tag %0d kind %0d op %0d fmt %0d line %h (slice %0d) taken at cycle %0d, %0d updates of its line before it outstanding",
                   tag, packet.kind, packet.op, packet.fmt, packet.line, slice_of(packet.line), packet.taken,
                   packet.kind == KIND_UPDATE ? packet.index - lines[packet.line].retired : 0);
          shown++;
        end
      end
    end
  endfunction

  // PACKETS IN
  function automatic void take(input logic [63:0] header, input line_t payload);
    packet_t packet;
    int tag;
    logic [63:0] value;

    packet.kind = header[63:62];
    packet.op = header[61:58];
    packet.fmt = header[57:56];
    tag = int'(header[55:42]);
    packet.line = header[41:0];
    packet.payload = payload;
    packet.seq = seq;
    packet.taken = cycle;
    packet.expected = STATUS_OK;
    packet.either = 1'b0;
    packet.late_fail = 1'b0;
    packet.drops_at_arrival = drops;
    packet.earlier_done = -1;
    packet.shown = 1'b0;
    packet.error_any = 1'b0;
    packet.error_late = 1'b0;
    packet.index = 0;
    seq++;
    taken_cycle[int'(header[55:42])] = cycle;

    foreach (commit_followed[position]) begin
      commit_followed[position] = 1'b1;
    end

    if (packets.exists(tag)) begin
      fail($sformatf("bench reused tag %0d while it is outstanding", tag));
      return;
    end

    case (packet.kind)
      KIND_UPDATE: begin
        if (!reference::valid_pair(packet.op, packet.fmt)) begin
          packet.expected = STATUS_BAD_PAIR;
          packet.either = !in_window(packet.line);
        end else if (!in_window(packet.line)) begin
          packet.expected = STATUS_WINDOW;
        end
        touch(packet.line);
        packet.late_fail = lines[packet.line].fill_failed && lines[packet.line].retired < lines[packet.line].fail_index;
        lines[packet.line].last_seq = packet.seq;
        packet.index = lines[packet.line].sent;
        lines[packet.line].sent++;
        tag_at[key(packet.line, packet.index)] = tag;
        packets[tag] = packet;
      end

      KIND_CONFIG: begin
        value = payload[63:0];
        case (packet.line)
          42'd0: begin
            shadow.cache = value[3:0];
            shadow.prot = value[6:4];
            shadow.qos = value[10:7];
          end
          42'd1: shadow.base = value[47:6];
          42'd2: shadow.limit = value[47:6];
          42'd3: shadow.watermark = value[5:0];
          42'd4: shadow.idle = value[15:0];
          default: packets[tag] = packet;
        endcase
      end

      default: begin
        if (packet.kind == KIND_COMMIT) begin
          arrival_set = shadow;
          commit_sets.push_back(shadow);
          commit_followed.push_back(1'b0);
        end
        packet.earlier_done = earlier_packets_done(packet.seq) ? cycle : -1;
        packets[tag] = packet;
        barriers.push_back(tag);
      end
    endcase
  endfunction

  function automatic bit earlier_updates_done(input longint position_limit);
    foreach (packets[tag]) begin
      if (packets[tag].kind == KIND_UPDATE && packets[tag].seq < position_limit) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit earlier_packets_done(input longint position_limit);
    foreach (packets[tag]) begin
      if (packets[tag].seq < position_limit) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // HOST PORT
  // Requests use the active set. While a commit is pending and later packets were taken, the new set
  // may already be active.
  function automatic void check_request(input string channel, input logic [3:0] cache, input logic [2:0] prot,
                                        input logic [3:0] qos, input logic [41:0] line);
    bit matched;
    matched = cache == port_set.cache && prot == port_set.prot && qos == port_set.qos
              && line >= port_set.base && line <= port_set.limit;
    foreach (commit_sets[position]) begin
      if (commit_followed[position] && cache == commit_sets[position].cache && prot == commit_sets[position].prot
          && qos == commit_sets[position].qos && line >= commit_sets[position].base
          && line <= commit_sets[position].limit) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("%s of line %h with cache %b prot %b qos %b; active set cache %b prot %b qos %b window %h to %h",
                     channel, line, cache, prot, qos, port_set.cache, port_set.prot, port_set.qos,
                     port_set.base, port_set.limit));
    end
  endfunction

  function automatic void check_write(input logic [41:0] line, input line_t data);
    line_t value;
    longint index;
    longint lowest;
    longint matched;
    packet_t packet;

    lines[line].written_value = data;
    if (!lines[line].known) begin
      fail($sformatf("write-back of line %h, which was not fetched since reset or since the bench changed it", line));
      return;
    end
    if (lines[line].undefined || ambiguous(line)) begin
      lines[line].written_known = 1'b0;
      skipped_writes++;
      return;
    end

    // An update can leave the line as it was, so the latest position with the written value is taken.
    matched = -1;
    lowest = lines[line].applied >= HISTORY ? lines[line].applied - HISTORY + 1 : 0;
    if (lines[line].written_known && lines[line].written_index > lowest) begin
      lowest = lines[line].written_index;
    end
    for (index = lowest; index <= lines[line].applied; index++) begin
      if (history.exists(key(line, index)) && history[key(line, index)] == data) begin
        matched = index;
      end
    end

    // then values of updates still outstanding
    value = committed_of(line);
    index = lines[line].applied;
    for (longint position = lines[line].retired; position < lines[line].sent; position++) begin
      packet = packets[tag_at[key(line, position)]];
      if (packet.expected == STATUS_OK && !packet.either) begin
        value = reference::combine(packet.op, packet.fmt, value, packet.payload);
        index++;
        if (value == data) begin
          matched = index;
        end
      end
    end

    if (matched < 0) begin
      fail($sformatf("write-back of line %h carries a value that no sequence of its updates gives (%0d completed, %0d outstanding)",
                     line, lines[line].applied, lines[line].sent - lines[line].retired));
      return;
    end
    lines[line].written_known = 1'b1;
    lines[line].written_index = matched;
    matched_writes++;
  endfunction

  function automatic void host_port();
    logic [41:0] line;
    logic [41:0] write;

    // read address
    if (axi_arvalid && !read_waiting) begin
      check_request("read", axi_arcache, axi_arprot, axi_arqos, axi_araddr[47:6]);
    end
    read_waiting = axi_arvalid && !axi_arready;
    if (axi_arvalid && axi_arready) begin
      line = axi_araddr[47:6];
      touch(line);
      if (lines[line].writes_open > 0) begin
        fail($sformatf("read of line %h while its write-back has no response", line));
      end
      read_lines.push_back(line);
    end

    // read data
    if (axi_rvalid && axi_rready) begin
      if (read_lines.size() == 0) begin
        fail("read data without a request");
      end else begin
        line = read_lines.pop_front();
        if (!axi_rresp[1]) begin
          if (!lines[line].known) begin
            lines[line].known = 1'b1;
            history[key(line, lines[line].applied)] = axi_rdata;
            lines[line].written_value = axi_rdata;
            lines[line].written_known = 1'b1;
            lines[line].written_index = lines[line].applied;
          end
        end else begin
          lines[line].fill_failed = 1'b1;
          lines[line].fail_limit = seq;
          lines[line].fail_index = lines[line].sent;
        end
      end
    end

    // write address and data
    if (axi_awvalid && !write_waiting) begin
      line = axi_awaddr[47:6];
      check_request("write", axi_awcache, axi_awprot, axi_awqos, line);
      if (writes_open_of(line) > 0) begin
        fail($sformatf("second write-back of line %h before the first one's response", line));
      end
      if (log_writes) begin
        written_lines.push_back(line);
      end
    end
    write_waiting = axi_awvalid && !axi_awready;
    if (axi_awvalid && axi_awready) begin
      line = axi_awaddr[47:6];
      touch(line);
      lines[line].writes_open++;
      write_addresses.push_back(line);
    end
    if (axi_wvalid && axi_wready) begin
      write_beats.push_back(axi_wdata);
    end
    while (write_addresses.size() > 0 && write_beats.size() > 0) begin
      write = write_addresses.pop_front();
      check_write(write, write_beats.pop_front());
      writes_sent.push_back(write);
    end

    // write response
    if (axi_bvalid && axi_bready) begin
      if (writes_sent.size() == 0) begin
        fail("write response without a write");
      end else begin
        write = writes_sent.pop_front();
        lines[write].writes_open--;
        if (axi_bresp[1]) begin
          write_errors_pending.push_back(write);
          lines[write].undefined = 1'b1;
          write_error_open = 1'b1;

          // A barrier surely waited for a response that arrives once every earlier record is out and before its own.
          foreach (barriers[position]) begin
            if (packets[barriers[position]].earlier_done >= 0 && !packets[barriers[position]].shown) begin
              packets[barriers[position]].error_late = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  // RECORDS
  function automatic void check_order(input longint packet_seq, input string what);
    foreach (barriers[position]) begin
      if (packets[barriers[position]].seq < packet_seq) begin
        fail($sformatf("%s came out before the record of the earlier barrier with tag %0d", what, barriers[position]));
      end
    end
  endfunction

  function automatic void retire(input int tag);
    packets.delete(tag);
    foreach (barriers[position]) begin
      if (packets[barriers[position]].earlier_done < 0 && earlier_packets_done(packets[barriers[position]].seq)) begin
        packets[barriers[position]].earlier_done = cycle;
      end
    end
  endfunction

  function automatic void update_record(input logic [127:0] data);
    int tag;
    packet_t packet;
    logic [2:0] status;
    bit allowed;
    line_t value;

    tag = int'(data[25:12]);
    status = data[5:3];
    if (!packets.exists(tag) || packets[tag].kind != KIND_UPDATE) begin
      fail($sformatf("update record with tag %0d, which has no update outstanding", tag));
      return;
    end
    packet = packets[tag];

    if (data[9:6] != packet.op || data[11:10] != packet.fmt) begin
      fail($sformatf("update record tag %0d: op %0d fmt %0d, sent op %0d fmt %0d", tag, data[9:6], data[11:10],
                     packet.op, packet.fmt));
    end
    if (data[27:26] != slice_of(packet.line)) begin
      fail($sformatf("update record tag %0d: slice %0d, line %h is in slice %0d", tag, data[27:26], packet.line,
                     slice_of(packet.line)));
    end
    if (data[85:28] != 0) begin
      fail($sformatf("update record tag %0d: line or dropped field not zero", tag));
    end
    if (lines[packet.line].retired != packet.index) begin
      fail($sformatf("update record tag %0d of line %h out of arrival order (position %0d, next expected %0d)",
                     tag, packet.line, packet.index, lines[packet.line].retired));
    end
    check_order(packet.seq, $sformatf("update record tag %0d", tag));

    if (status == STATUS_FILL_ERROR) begin
      allowed = packet.expected == STATUS_OK && !packet.either && may_fail(packet);
    end else if (packet.either) begin
      allowed = status == STATUS_BAD_PAIR || status == STATUS_WINDOW;
    end else begin
      allowed = status == packet.expected;
    end
    if (!allowed) begin
      fail($sformatf("update record tag %0d line %h op %0d fmt %0d: status %0d, expected %0d", tag, packet.line,
                     packet.op, packet.fmt, status, packet.expected));
    end

    if (status == STATUS_OK && allowed) begin
      if (!lines[packet.line].known) begin
        fail($sformatf("update tag %0d completed on line %h, which was not fetched since reset or since the bench changed it",
                       tag, packet.line));
      end else begin
        value = reference::combine(packet.op, packet.fmt, committed_of(packet.line), packet.payload);
        lines[packet.line].applied++;
        history[key(packet.line, lines[packet.line].applied)] = value;
        if (lines[packet.line].applied >= HISTORY) begin
          history.delete(key(packet.line, lines[packet.line].applied - HISTORY));
        end
      end
    end

    lines[packet.line].retired++;
    tag_at.delete(key(packet.line, packet.index));
    status_of[tag] = status;
    record_cycle[tag] = cycle;
    last_latency = record_shown - packet.taken;
    update_records++;
    if (log_transfers) begin
      transfer_cycles.push_back(cycle);
    end
    retire(tag);
  endfunction

  // A barrier record takes the error responses since the previous one, and later responses go to the next barrier.
  function automatic void barrier_shown(input logic [127:0] data);
    int tag;

    // Nested tests, because Verilator may evaluate both operands and its read of an absent entry creates it.
    tag = int'(data[25:12]);
    if ((data[2:0] == RECORD_FLUSH || data[2:0] == RECORD_COMMIT) && packets.exists(tag)) begin
      if (packets[tag].kind == KIND_FLUSH || packets[tag].kind == KIND_COMMIT) begin
        packets[tag].shown = 1'b1;
        packets[tag].error_any = write_error_open;
        write_error_open = 1'b0;
      end
    end
  endfunction

  function automatic void barrier_record(input logic [127:0] data);
    int tag;
    packet_t packet;
    logic [2:0] status;
    int dropped;

    tag = int'(data[25:12]);
    status = data[5:3];
    dropped = int'(data[85:70]);
    if (!packets.exists(tag) || packets[tag].kind != (data[2:0] == RECORD_FLUSH ? KIND_FLUSH : KIND_COMMIT)) begin
      fail($sformatf("record type %0d with tag %0d, which has no such packet outstanding", data[2:0], tag));
      return;
    end
    packet = packets[tag];

    if (data[11:6] != 0 || data[27:26] != 0 || data[69:28] != 0) begin
      fail($sformatf("barrier record tag %0d: op, fmt, slice or line field not zero", tag));
    end
    if (dropped < packet.drops_at_arrival || dropped > drops) begin
      fail($sformatf("barrier record tag %0d: dropped %0d, expected %0d to %0d", tag, dropped, packet.drops_at_arrival,
                     drops));
    end
    if (!earlier_updates_done(packet.seq)) begin
      fail($sformatf("barrier record tag %0d came out before the records of earlier updates", tag));
    end
    check_order(packet.seq, $sformatf("barrier record tag %0d", tag));

    if (!packet.error_any && status != STATUS_OK) begin
      fail($sformatf("barrier record tag %0d: status %0d without a write-back error since the previous barrier record",
                     tag, status));
    end else if (packet.error_late && status != STATUS_WRITE_ERROR) begin
      fail($sformatf("barrier record tag %0d: status %0d after an error response that followed every earlier record",
                     tag, status));
    end else if (status != STATUS_OK && status != STATUS_WRITE_ERROR) begin
      fail($sformatf("barrier record tag %0d: status %0d", tag, status));
    end

    check_written($sformatf("barrier tag %0d", tag));

    if (packet.kind == KIND_COMMIT) begin
      if (commit_sets.size() == 0) begin
        fail("commit record with no commit pending");
      end else begin
        port_set = commit_sets.pop_front();
        void'(commit_followed.pop_front());
      end
    end

    for (int position = 0; position < barriers.size(); position++) begin
      if (barriers[position] == tag) begin
        barriers.delete(position);
        break;
      end
    end
    last_dropped = dropped;
    status_of[tag] = status;
    record_cycle[tag] = cycle;
    barrier_passed = packet.seq;
    retire(tag);
  endfunction

  function automatic void record(input logic [127:0] data);
    int tag;
    bit found;

    tag = int'(data[25:12]);
    if (data[127:86] != 0) begin
      fail($sformatf("record bits 127:86 not zero: %h", data));
    end

    case (data[2:0])
      RECORD_UPDATE: update_record(data);
      RECORD_FLUSH, RECORD_COMMIT: barrier_record(data);
      RECORD_CONFIG_ERROR: begin
        if (!packets.exists(tag) || packets[tag].kind != KIND_CONFIG) begin
          fail($sformatf("configuration error record with tag %0d, which has no failing write outstanding", tag));
        end else begin
          if (data[5:3] != 0 || data[11:6] != 0 || data[27:26] != 0 || data[85:28] != 0) begin
            fail($sformatf("configuration error record tag %0d: fields other than type and tag not zero: %h", tag, data));
          end
          check_order(packets[tag].seq, $sformatf("configuration error record tag %0d", tag));
          status_of[tag] = data[5:3];
          retire(tag);
        end
      end
      RECORD_WRITE_ERROR: begin
        found = 1'b0;
        foreach (write_errors_pending[position]) begin
          if (!found && write_errors_pending[position] == data[69:28]) begin
            write_errors_pending.delete(position);
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("host write error record for line %h without a failed write-back", data[69:28]));
        end
        if (data[5:3] != STATUS_WRITE_ERROR || data[25:6] != 0 || data[85:70] != 0
            || data[27:26] != slice_of(data[69:28])) begin
          fail($sformatf("host write error record fields: %h", data));
        end
      end
      default: fail($sformatf("record of unknown type %0d", data[2:0]));
    endcase
  endfunction

  // SAMPLING
  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
    end else begin
      if (rx_valid) begin
        flits_seen++;
        if (credits == 0) begin
          if (rx_credit) begin
            fail("bench sent a flit without credit in a cycle that returns one");
          end
          drops = drops == 65535 ? drops : drops + 1;
        end else begin
          credits--;
          take(rx_header, rx_payload);
        end
      end
      if (rx_credit) begin
        credits++;
      end

      // Mark a barrier record before the responses of this cycle, which it cannot have seen.
      if (cpl_valid && !record_waiting) begin
        record_shown = cycle;
        barrier_shown(cpl_data);
      end

      host_port();

      record_waiting = cpl_valid && !cpl_ready;
      if (cpl_valid && cpl_ready) begin
        record(cpl_data);
      end
    end
  end

endmodule
