// One park bank: 64 parked lines of two slices, kept in per-entry lists in arrival order.
module rae_park_bank
  import rae_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // row streams of the two slices
  input  logic [1:0]                      out_valid,
  input  logic [1:0]                      out_kind,
  input  logic [1:0][1:0]                 out_row,
  input  logic [1:0][ROW_BITS-1:0]        out_data,
  input  logic [1:0][3:0]                 out_op,
  input  logic [1:0][1:0]                 out_fmt,
  input  logic [1:0][TAG_BITS-1:0]        out_tag,
  input  logic [1:0][ENTRY_BITS-1:0]      out_entry,
  output logic [1:0]                      park_ready,

  // replay rows to the two feeders
  output logic [1:0]                      replay_valid,
  input  logic [1:0]                      replay_ready,
  output logic [1:0]                      replay_row,
  output logic [ROW_BITS-1:0]             replay_data,
  output logic [3:0]                      replay_op,
  output logic [1:0]                      replay_fmt,
  output logic [TAG_BITS-1:0]             replay_tag,
  output logic [ENTRY_BITS-1:0]           replay_entry,

  // events that open and close an entry's list
  input  logic [1:0]                      freed,
  input  logic [1:0][ENTRY_BITS-1:0]      freed_entry,
  input  logic                            fill_delivered,
  input  logic                            fill_delivered_slice,
  input  logic [ENTRY_BITS-1:0]           fill_delivered_entry,

  output logic                            slot_freed
);

  localparam int unsigned SLOTS = 64;
  localparam int unsigned LISTS = 2 * ENTRIES;

  // A parked line takes two macro addresses. Rows 0 and 2 sit in macros 0 and 1, rows 1 and
  // 3 in macros 2 and 3, so two consecutive rows are always in different macro pairs.

  // SLOT AND LIST STATE
  logic [SLOTS-1:0]             slot_free;
  logic [LISTS-1:0]             list_nonempty;
  logic [LISTS-1:0]             list_delivered;   // the entry's fill has gone to the slice
  logic [SLOTS-1:0][5:0]        slot_next;
  logic [SLOTS-1:0][3:0]        slot_op;
  logic [SLOTS-1:0][1:0]        slot_fmt;
  logic [SLOTS-1:0][TAG_BITS-1:0] slot_tag;
  logic [LISTS-1:0][5:0]        list_head;
  logic [LISTS-1:0][5:0]        list_tail;

  // PARK WRITE
  logic [1:0]            park_request;
  logic                  park_busy;
  logic                  park_owner;
  logic                  park_prefer;
  logic [5:0]            park_slot;
  logic                  owner;
  logic                  park_accept;
  logic [1:0]            park_row;
  logic [5:0]            slot_now;
  logic [SLOTS-1:0]      first_free;
  logic [5:0]            first_free_index;
  logic                  park_link;
  logic [5:0]            link_list;

  always_comb begin
    for (int unsigned l = 0; l < 2; l++) begin
      park_request[l] = out_valid[l] && out_kind[l] == OUT_PARK;
    end
  end

  always_comb begin
    if (park_busy) begin
      owner = park_owner;
    end else if (park_request[park_prefer]) begin
      owner = park_prefer;
    end else begin
      owner = !park_prefer;
    end
  end

  assign park_ready[0] = park_request[0] && !owner;
  assign park_ready[1] = park_request[1] && owner;
  assign park_accept = park_request[owner];
  assign park_row = out_row[owner];

  assign first_free = slot_free & (~slot_free + SLOTS'(1));

  always_comb begin
    first_free_index = '0;
    for (int unsigned i = 0; i < SLOTS; i++) begin
      first_free_index = first_free_index | (first_free[i] ? 6'(i) : 6'd0);
    end
  end

  assign slot_now = park_busy ? park_slot : first_free_index;
  assign park_link = park_accept && park_row == 2'd3;
  assign link_list = {owner, out_entry[owner]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_busy <= 1'b0;
      park_owner <= 1'b0;
      park_prefer <= 1'b0;
    end else if (park_accept) begin
      park_busy <= park_row != 2'd3;
      park_owner <= owner;
      if (park_link) begin
        park_prefer <= !owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_accept && !park_busy) begin
      park_slot <= first_free_index;
    end
  end

  // REPLAY SELECT
  // A list is offered once its fill has gone to the slice, and stays open until the slice
  // frees the entry. A park of a new allocation can arrive before or after its fill, so the
  // list must not be closed by anything earlier than the free. The head moves to the next
  // register and leaves the list when it becomes the current burst.
  logic                  next_valid;
  logic                  next_slice;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [5:0]            next_slot;
  logic                  select_prefer;
  logic [LISTS-1:0]      candidate;
  logic [1:0]            candidate_any;
  logic                  select_slice;
  logic [ENTRY_BITS-1:0] select_entry;
  logic [1:0][ENTRY_BITS-1:0] lowest_entry;
  logic                  select_load;
  logic                  move;

  logic                  current_valid;
  logic                  current_slice;
  logic [5:0]            current_slot;
  logic [1:0]            current_row;
  logic                  replay_accept;

  always_comb begin
    candidate = list_delivered & list_nonempty;
    if (next_valid) begin
      candidate[{next_slice, next_entry}] = 1'b0;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lowest
    logic [ENTRIES-1:0]    lowest;
    logic [ENTRY_BITS-1:0] index;

    assign lowest = candidate[l*ENTRIES +: ENTRIES] & (~candidate[l*ENTRIES +: ENTRIES] + ENTRIES'(1));
    assign candidate_any[l] = |candidate[l*ENTRIES +: ENTRIES];
    assign lowest_entry[l] = index;

    always_comb begin
      index = '0;
      for (int unsigned e = 0; e < ENTRIES; e++) begin
        index = index | (lowest[e] ? ENTRY_BITS'(e) : '0);
      end
    end
  end

  assign select_slice = candidate_any[select_prefer] ? select_prefer : !select_prefer;
  assign select_entry = lowest_entry[select_slice];
  assign move = next_valid && (!current_valid || (replay_accept && current_row == 2'd3));
  assign select_load = |candidate_any && (!next_valid || move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      select_prefer <= 1'b0;
    end else if (select_load) begin
      next_valid <= 1'b1;
      select_prefer <= !select_slice;
    end else if (move) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      next_slice <= select_slice;
      next_entry <= select_entry;
      next_slot <= list_head[{select_slice, select_entry}];
    end
  end

  // CURRENT BURST
  logic [ENTRY_BITS-1:0] current_entry;
  logic [3:0]            current_op;
  logic [1:0]            current_fmt;
  logic [TAG_BITS-1:0]   current_tag;

  assign replay_accept = current_valid && replay_ready[current_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_row <= 2'd0;
    end else if (move) begin
      current_valid <= 1'b1;
      current_row <= 2'd0;
    end else if (replay_accept) begin
      current_valid <= current_row != 2'd3;
      current_row <= current_row + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      current_slice <= next_slice;
      current_entry <= next_entry;
      current_slot <= next_slot;
      current_op <= slot_op[next_slot];
      current_fmt <= slot_fmt[next_slot];
      current_tag <= slot_tag[next_slot];
    end
  end

  assign slot_freed = replay_accept && current_row == 2'd3;

  // MACROS
  // Each cycle of a burst reads the row on offer again and the row after it, so the row on
  // offer next cycle is read whether or not the feeder takes this one.
  logic [3:0]        read_enable;
  logic [3:0][6:0]   read_address;
  logic [3:0][63:0]  read_data;
  logic [3:0]        write_enable;
  logic [6:0]        write_address;
  logic [ROW_BITS-1:0] park_data;
  logic              even_enable;
  logic              odd_enable;
  logic [6:0]        even_address;
  logic [6:0]        odd_address;

  always_comb begin
    if (current_valid) begin
      odd_enable = 1'b1;
      odd_address = {current_slot, current_row[1]};
      if (current_row == 2'd3) begin
        even_enable = next_valid;
        even_address = {next_slot, 1'b0};
      end else begin
        even_enable = 1'b1;
        even_address = {current_slot, current_row != 2'd0};
      end
    end else begin
      odd_enable = next_valid;
      odd_address = {next_slot, 1'b0};
      even_enable = next_valid;
      even_address = {next_slot, 1'b0};
    end
  end

  assign write_address = {slot_now, park_row[1]};
  assign park_data = out_data[owner];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign read_enable[m] = m < 2 ? even_enable : odd_enable;
    assign read_address[m] = m < 2 ? even_address : odd_address;
    assign write_enable[m] = park_accept && park_row[0] == (m >= 2);

    rae_sram_128x64 u_sram (
      .clk(clk),
      .read_enable(read_enable[m]),
      .read_address(read_address[m]),
      .read_data(read_data[m]),
      .write_enable(write_enable[m]),
      .write_address(write_address),
      .write_data(park_data[(m % 2)*64 +: 64])
    );
  end

  // REPLAY ROWS
  always_comb begin
    for (int unsigned l = 0; l < 2; l++) begin
      replay_valid[l] = current_valid && current_slice == 1'(l);
    end
  end

  assign replay_row = current_row;
  assign replay_data = current_row[0] ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
  assign replay_op = current_op;
  assign replay_fmt = current_fmt;
  assign replay_tag = current_tag;
  assign replay_entry = current_entry;

  // LIST UPDATE
  logic [5:0] remove_list;
  logic       remove_single;

  assign remove_list = {next_slice, next_entry};
  assign remove_single = next_slot == list_tail[remove_list];

  logic [LISTS-1:0] head_write;
  logic [LISTS-1:0] tail_write;
  logic [LISTS-1:0][5:0] head_value;
  logic [SLOTS-1:0] next_write;

  always_comb begin
    for (int unsigned i = 0; i < LISTS; i++) begin
      head_write[i] = 1'b0;
      tail_write[i] = 1'b0;
      head_value[i] = slot_next[next_slot];
      if (park_link && link_list == 6'(i)) begin
        tail_write[i] = 1'b1;
        if (!list_nonempty[i] || (move && remove_list == 6'(i) && remove_single)) begin
          head_write[i] = 1'b1;
          head_value[i] = slot_now;
        end else if (move && remove_list == 6'(i)) begin
          head_write[i] = 1'b1;
        end
      end else if (move && remove_list == 6'(i) && !remove_single) begin
        head_write[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int unsigned s = 0; s < SLOTS; s++) begin
      next_write[s] = park_link && list_nonempty[link_list] && list_tail[link_list] == 6'(s)
                      && !(move && remove_list == link_list && remove_single);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_nonempty <= '0;
      list_delivered <= '0;
      slot_free <= '1;
    end else begin
      for (int unsigned i = 0; i < LISTS; i++) begin
        if (park_link && link_list == 6'(i)) begin
          list_nonempty[i] <= 1'b1;
        end else if (move && remove_list == 6'(i) && remove_single) begin
          list_nonempty[i] <= 1'b0;
        end
        if (fill_delivered && {fill_delivered_slice, fill_delivered_entry} == 6'(i)) begin
          list_delivered[i] <= 1'b1;
        end else if (freed[i / ENTRIES] && freed_entry[i / ENTRIES] == ENTRY_BITS'(i % ENTRIES)) begin
          list_delivered[i] <= 1'b0;
        end
      end
      for (int unsigned s = 0; s < SLOTS; s++) begin
        if (park_accept && !park_busy && first_free[s]) begin
          slot_free[s] <= 1'b0;
        end else if (slot_freed && current_slot == 6'(s)) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  // METADATA FLOPS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                header_clk;
    logic                next_clk;
    logic [3:0]          op;
    logic [1:0]          fmt;
    logic [TAG_BITS-1:0] tag;
    logic [5:0]          next;

    rae_clock_gate u_header_gate (
      .clk(clk),
      .enable(park_accept && !park_busy && first_free[s]),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    rae_clock_gate u_next_gate (
      .clk(clk),
      .enable(next_write[s]),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge header_clk) begin
      op <= out_op[owner];
      fmt <= out_fmt[owner];
      tag <= out_tag[owner];
    end

    always_ff @(posedge next_clk) begin
      next <= slot_now;
    end

    assign slot_op[s] = op;
    assign slot_fmt[s] = fmt;
    assign slot_tag[s] = tag;
    assign slot_next[s] = next;
  end

  for (genvar i = 0; i < LISTS; i++) begin : g_list
    logic       head_clk;
    logic       tail_clk;
    logic [5:0] head;
    logic [5:0] tail;

    rae_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_write[i]),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    rae_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_write[i]),
      .scan_en(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_value[i];
    end

    always_ff @(posedge tail_clk) begin
      tail <= slot_now;
    end

    assign list_head[i] = head;
    assign list_tail[i] = tail;
  end

endmodule
