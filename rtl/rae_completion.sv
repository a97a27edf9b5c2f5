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

  logic top_held_next;
  logic host_held_next;

  assign top_held_next = (top_valid && top_ready) || (top_held && !grant[TOP_SOURCE]);
  assign host_held_next = (host_valid && host_ready) || (host_held && !grant[HOST_SOURCE]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_held <= 1'b0;
      host_held <= 1'b0;
    end else begin
      top_held <= top_held_next;
      host_held <= host_held_next;
    end
  end

  logic top_clk;
  logic host_clk;

  rae_clock_gate u_top_gate (
    .clk(clk),
    .enable(top_valid && top_ready),
    .scan_en(scan_en),
    .gated_clk(top_clk)
  );

  rae_clock_gate u_host_gate (
    .clk(clk),
    .enable(host_valid && host_ready),
    .scan_en(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge top_clk) begin
    top_record <= {top_dropped, LINE_BITS'(0), top_slice, top_tag, top_fmt, top_op, top_status, top_type};
  end

  // Only the host record's line and slice are held: its other fields are constant, and a
  // register loaded with a constant one has no partner in the netlist, where synthesis drops it.
  logic [LINE_BITS-1:0] host_line_held;
  logic [1:0]           host_slice_held;

  always_ff @(posedge host_clk) begin
    host_line_held <= host_line;
    host_slice_held <= host_slice;
  end

  assign host_record = {16'd0, host_line_held, host_slice_held, TAG_BITS'(0), 2'd0, 4'd0, STATUS_WRITE_ERROR,
                        REC_HOST_WRITE_ERROR};

  // SLICE RECORDS
  // Every record from a slice enters a register of its own before the merge, since the
  // south slices' done_* pins lie across the die. done_ready comes from a flop. Flush records
  // end a barrier, wait there too and are not forwarded.
  localparam int unsigned DONE_BITS = 1 + 3 + 4 + 2 + TAG_BITS;

  logic [SLICES-1:0]                slice_held;
  logic [SLICES-1:0]                slice_held_next;
  logic [SLICES-1:0]                slice_take;
  logic [SLICES-1:0]                slice_release;
  logic [SLICES-1:0][DONE_BITS-1:0] slice_record;
  logic [SLICES-1:0]                slice_kind;
  logic [SLICES-1:0]                slice_kind_next;
  logic [SLICES-1:0][2:0]           slice_status;
  logic [SLICES-1:0][3:0]           slice_op;
  logic [SLICES-1:0][1:0]           slice_fmt;
  logic [SLICES-1:0][TAG_BITS-1:0]  slice_tag;
  logic                             stage_ready;

  assign done_ready = ~slice_held;
  assign slice_take = done_valid & ~slice_held;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_record
    logic record_clk;

    rae_clock_gate u_gate (
      .clk(clk),
      .enable(slice_take[s]),
      .scan_en(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      slice_record[s] <= {done_kind[s], done_status[s], done_op[s], done_fmt[s], done_tag[s]};
    end

    assign {slice_kind[s], slice_status[s], slice_op[s], slice_fmt[s], slice_tag[s]} = slice_record[s];
  end

  always_comb begin
    for (int unsigned s = 0; s < SLICES; s++) begin
      flush_done[s] = slice_held[s] && slice_kind[s] == DONE_FLUSH;
      flush_error[s] = slice_status[s] == STATUS_WRITE_ERROR;
      slice_release[s] = flush_done[s] || (slice_held[s] && grant[s]);
      slice_held_next[s] = slice_take[s] || (slice_held[s] && !slice_release[s]);
      slice_kind_next[s] = slice_take[s] ? done_kind[s] : slice_kind[s];
    end
  end

  // Dispatch counts an update as completed one cycle after its record entered the output
  // stage, which only delays its barriers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_held <= '0;
      update_completed <= '0;
    end else begin
      slice_held <= slice_held_next;
      update_completed <= grant[SLICES-1:0];
    end
  end

  // MERGE
  // The source served in a cycle is chosen a cycle ahead, round robin over the records that
  // will be held, so that the record path starts from flops.
  logic [SOURCES-1:0] request_next;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] after_last_next;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] masked_below;
  logic [SOURCES-1:0] request_below;
  logic [SOURCES-1:0] served;           // chosen last cycle among the records held now
  logic [SOURCES-1:0] served_next;
  logic [SOURCES-1:0] grant_below;

  assign grant = stage_ready ? served : '0;

  always_comb begin
    grant_below[0] = 1'b0;
    for (int unsigned i = 1; i < SOURCES; i++) begin
      grant_below[i] = grant_below[i-1] || grant[i-1];
    end
  end

  assign after_last_next = |grant ? grant_below : after_last;

  always_comb begin
    for (int unsigned s = 0; s < SLICES; s++) begin
      request_next[s] = slice_held_next[s] && slice_kind_next[s] == DONE_UPDATE;
    end
    request_next[TOP_SOURCE] = top_held_next;
    request_next[HOST_SOURCE] = host_held_next;
  end

  assign masked = request_next & after_last_next;

  always_comb begin
    masked_below[0] = 1'b0;
    request_below[0] = 1'b0;
    for (int unsigned i = 1; i < SOURCES; i++) begin
      masked_below[i] = masked_below[i-1] || masked[i-1];
      request_below[i] = request_below[i-1] || request_next[i-1];
    end
  end

  assign served_next = |masked ? masked & ~masked_below : request_next & ~request_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
      served <= '0;
    end else begin
      after_last <= after_last_next;
      served <= served_next;
    end
  end

  // RECORD BUILD
  logic [RECORD_BITS-1:0] merged;

  always_comb begin
    merged = (served[TOP_SOURCE] ? top_record : '0) | (served[HOST_SOURCE] ? host_record : '0);
    for (int unsigned s = 0; s < SLICES; s++) begin
      merged = merged
             | (served[s] ? {16'd0, LINE_BITS'(0), 2'(s), slice_tag[s], slice_fmt[s], slice_op[s],
                             slice_status[s], REC_UPDATE} : '0);
    end
  end

  // OUTPUT STAGE
  // Two places: the pin register and a skid register behind it. The merge sees a registered
  // ready, because cpl_ready arrives late in the cycle. The pin register holds the record
  // inverted, so that cpl_data is driven straight from the inverting outputs of the flops.
  logic                   skid_valid;
  logic [RECORD_BITS-1:0] skid_record;
  logic [RECORD_BITS-1:0] output_record_inverted;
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
    output_record_inverted <= ~(skid_valid ? skid_record : merged);
  end

  always_ff @(posedge skid_clk) begin
    skid_record <= merged;
  end

  assign cpl_data = {42'd0, ~output_record_inverted};

endmodule
