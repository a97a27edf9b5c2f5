// Vector testbench of one combine lane, forwarding chains included.
module tb_combine_lane;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        c1_valid = 1'b0;
  logic [3:0]  c1_op = '0;
  logic [1:0]  c1_fmt = '0;
  logic [1:0]  c1_mode = '0;
  logic        c1_forward = 1'b0;
  logic [63:0] c1_line = '0;
  logic [63:0] c1_payload = '0;
  logic        c4_valid;
  logic [63:0] c4_result;

  rae_combine_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .c1_valid(c1_valid),
    .c1_op(c1_op),
    .c1_fmt(c1_fmt),
    .c1_mode(c1_mode),
    .c1_forward(c1_forward),
    .c1_line(c1_line),
    .c1_payload(c1_payload),
    .c4_valid(c4_valid),
    .c4_result(c4_result)
  );

  always #5 clk = ~clk;

  // EXPECTATIONS IN FLIGHT
  // Slot k holds the row that entered C1 k cycles before the current one.
  logic        expect_valid [1:4];
  logic [63:0] expect_result [1:4];
  string       expect_where [1:4];

  int passed = 0;
  int failed = 0;

  // Called at a falling edge, when c4_* shows the row driven four cycles earlier.
  task automatic check_and_shift(input logic valid, input logic [63:0] result, input string where);
    if (c4_valid !== expect_valid[4]) begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: c4_valid %b, expected %b", expect_where[4], c4_valid, expect_valid[4]);
      end
    end else if (expect_valid[4]) begin
      if (c4_result === expect_result[4]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL %s: c4_result %016h, expected %016h", expect_where[4], c4_result, expect_result[4]);
        end
      end
    end
    for (int k = 4; k > 1; k--) begin
      expect_valid[k] = expect_valid[k-1];
      expect_result[k] = expect_result[k-1];
      expect_where[k] = expect_where[k-1];
    end
    expect_valid[1] = valid;
    expect_result[1] = result;
    expect_where[1] = where;
  endtask

  task automatic idle_cycle();
    @(negedge clk);
    check_and_shift(1'b0, '0, "idle");
    c1_valid = 1'b0;
    c1_forward = 1'b0;
  endtask

  task automatic play(input string path);
    int          file;
    int          number;
    int          fields;
    string       text;
    logic [3:0]  valid;
    logic [3:0]  op;
    logic [3:0]  fmt;
    logic [3:0]  mode;
    logic [3:0]  forward;
    logic [63:0] line;
    logic [63:0] payload;
    logic [63:0] result;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    number = 0;
    while ($fgets(text, file) > 0) begin
      number++;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h", valid, op, fmt, mode, forward, line, payload, result);
      if (fields == 8) begin
        @(negedge clk);
        check_and_shift(valid[0], result, $sformatf("%s:%0d", path, number));
        c1_valid = valid[0];
        c1_op = op;
        c1_fmt = fmt[1:0];
        c1_mode = mode[1:0];
        c1_forward = forward[0];
        c1_line = line;
        c1_payload = payload;
      end
    end
    $fclose(file);
  endtask

  // RUN
  initial begin
    string list;
    string path;

    for (int k = 1; k <= 4; k++) begin
      expect_valid[k] = 1'b0;
      expect_result[k] = '0;
      expect_where[k] = "reset";
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    if (!$value$plusargs("vectors=%s", list)) begin
      $display("FAIL no +vectors=FILE[:FILE...]");
      failed++;
    end
    path = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        if (path.len() > 0) begin
          play(path);
        end
        path = "";
      end else begin
        path = {path, list.substr(i, i)};
      end
    end

    repeat (5) idle_cycle();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
