// Round-robin merge of the slices' and the top's records into the completion stream.
module rae_completion
  import rae_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // slice records
  input  logic [SLICES-1:0]                 done_valid,
  output logic [SLICES-1:0]                 done_ready,
  input  logic [SLICES-1:0]                 done_kind,
  input  logic [SLICES-1:0][2:0]            done_status,
  input  logic [SLICES-1:0][3:0]            done_op,
  input  logic [SLICES-1:0][1:0]            done_fmt,
  input  logic [SLICES-1:0][TAG_BITS-1:0]   done_tag,
  output logic [SLICES-1:0]                 update_completed,
  output logic [SLICES-1:0]                 flush_done,
  output logic [SLICES-1:0]                 flush_error,

  // records of dispatch
  input  logic                              top_valid,
  output logic                              top_ready,
  input  logic [2:0]                        top_type,
  input  logic [2:0]                        top_status,
  input  logic [3:0]                        top_op,
  input  logic [1:0]                        top_fmt,
  input  logic [TAG_BITS-1:0]               top_tag,
  input  logic [1:0]                        top_slice,
  input  logic [15:0]                       top_dropped,

  // host write errors
  input  logic                              host_valid,
  output logic                              host_ready,
  input  logic [LINE_BITS-1:0]              host_line,
  input  logic [1:0]                        host_slice,

  output logic                              cpl_valid,
  input  logic                              cpl_ready,
  output logic [127:0]                      cpl_data
);

  localparam int unsigned SOURCES = SLICES + 2;
  localparam int unsigned TOP_SOURCE = SLICES;
  localparam int unsigned HOST_SOURCE = SLICES + 1;
  localparam int unsigned RECORD_BITS = 86;

  // TOP RECORD REGISTERS
  // The top's own records wait here, so that dispatch and the B channel see a registered ready.
  logic                   top_held;
  logic [RECORD_BITS-1:0] top_record;
  logic                   host_held;
  logic [RECORD_BITS-1:0] host_record;
  logic [SOURCES-1:0]     grant;

  assign top_ready = !top_held;
  assign host_ready = !host_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_held <= 1'b0;
      host_held <= 1'b0;
    end else begin
      if (top_valid && top_ready) begin
        top_held <= 1'b1;
      end else if (grant[TOP_SOURCE]) begin
        top_held <= 1'b0;
      end
      if (host_valid && host_ready) begin
        host_held <= 1'b1;
      end else if (grant[HOST_SOURCE]) begin
        host_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (top_valid && top_ready) begin
      top_record <= {top_dropped, LINE_BITS'(0), top_slice, top_tag, top_fmt, top_op, top_status, top_type};
    end
    if (host_valid && host_ready) begin
      host_record <= {16'd0, host_line, host_slice, TAG_BITS'(0), 2'd0, 4'd0, STATUS_WRITE_ERROR, REC_HOST_WRITE_ERROR};
    end
  end

  // SLICE RECORDS
  // Flush records end a barrier and are taken at once, not forwarded.
  logic [SOURCES-1:0] request;
  logic               stage_ready;

  always_comb begin
    for (int unsigned s = 0; s < SLICES; s++) begin
      request[s] = done_valid[s] && done_kind[s] == DONE_UPDATE;
      flush_done[s] = done_valid[s] && done_kind[s] == DONE_FLUSH;
      flush_error[s] = done_status[s] == STATUS_WRITE_ERROR;
      done_ready[s] = done_kind[s] == DONE_FLUSH || grant[s];
    end
    request[TOP_SOURCE] = top_held;
    request[HOST_SOURCE] = host_held;
  end

  assign update_completed = grant[SLICES-1:0];

  // ROUND ROBIN
  logic [2:0]         last_grant;
  logic [2:0]         grant_index;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] chosen;
  logic [SOURCES-1:0] lowest;

  always_comb begin
    for (int unsigned i = 0; i < SOURCES; i++) begin
      after_last[i] = 3'(i) > last_grant;
    end
  end

  assign masked = request & after_last;
  assign chosen = |masked ? masked : request;
  assign lowest = chosen & (~chosen + SOURCES'(1));
  assign grant = stage_ready ? lowest : '0;

  always_comb begin
    grant_index = '0;
    for (int unsigned i = 0; i < SOURCES; i++) begin
      grant_index = grant_index | (lowest[i] ? 3'(i) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'(SOURCES - 1);
    end else if (|grant) begin
      last_grant <= grant_index;
    end
  end

  // RECORD BUILD
  logic [RECORD_BITS-1:0] merged;

  always_comb begin
    merged = '0;
    for (int unsigned s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        merged = {16'd0, LINE_BITS'(0), 2'(s), done_tag[s], done_fmt[s], done_op[s], done_status[s], REC_UPDATE};
      end
    end
    if (grant[TOP_SOURCE]) begin
      merged = top_record;
    end
    if (grant[HOST_SOURCE]) begin
      merged = host_record;
    end
  end

  // OUTPUT STAGE
  // Two places: the pin register and a skid register behind it. The merge sees a registered
  // ready, because cpl_ready arrives late in the cycle.
  logic                   skid_valid;
  logic [RECORD_BITS-1:0] skid_record;
  logic [RECORD_BITS-1:0] output_record;
  logic                   accept;
  logic                   output_take;
  logic                   output_load;
  logic                   skid_load;
  logic                   output_clk;
  logic                   skid_clk;

  assign stage_ready = !skid_valid;
  assign accept = |grant;
  assign output_take = !cpl_valid || cpl_ready;
  assign output_load = output_take && (skid_valid || accept);
  assign skid_load = !output_take && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_take) begin
        cpl_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  rae_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  rae_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge output_clk) begin
    output_record <= skid_valid ? skid_record : merged;
  end

  always_ff @(posedge skid_clk) begin
    skid_record <= merged;
  end

  assign cpl_data = {42'd0, output_record};

endmodule
