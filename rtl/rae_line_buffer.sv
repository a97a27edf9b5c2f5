// Line buffer: two macros side by side form one 128-bit row, line e in rows 4e to 4e+3.
module rae_line_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data,
  input  logic [1:0]   write_enable,    // one per 64-bit half
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    rae_sram_128x64 u_sram (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*half +: 64]),
      .write_enable(write_enable[half]),
      .write_address(write_address),
      .write_data(write_data[64*half +: 64])
    );
  end

endmodule
