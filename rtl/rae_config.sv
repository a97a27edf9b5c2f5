// Shadow and active configuration registers, swapped by a commit.
module rae_config
  import rae_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 shadow_write,
  input  logic [2:0]           shadow_index,
  input  logic [47:0]          shadow_value,
  input  logic                 commit,

  output logic [3:0]           cache,
  output logic [2:0]           prot,
  output logic [3:0]           qos,
  output logic [LINE_BITS-1:0] window_base,
  output logic [LINE_BITS-1:0] window_limit,
  output logic [5:0]           watermark,
  output logic [15:0]          idle_interval
);

  logic [3:0]           shadow_cache;
  logic [2:0]           shadow_prot;
  logic [3:0]           shadow_qos;
  logic [LINE_BITS-1:0] shadow_base;
  logic [LINE_BITS-1:0] shadow_limit;
  logic [5:0]           shadow_watermark;
  logic [15:0]          shadow_idle_interval;

  // SHADOW SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_cache <= RESET_CACHE;
      shadow_prot <= RESET_PROT;
      shadow_qos <= RESET_QOS;
      shadow_base <= '0;
      shadow_limit <= '1;
      shadow_watermark <= RESET_WATERMARK;
      shadow_idle_interval <= RESET_IDLE_INTERVAL;
    end else if (shadow_write) begin
      case (shadow_index)
        REG_AXI_ATTR[2:0]: begin
          shadow_cache <= shadow_value[3:0];
          shadow_prot <= shadow_value[6:4];
          shadow_qos <= shadow_value[10:7];
        end
        REG_WINDOW_BASE[2:0]: shadow_base <= shadow_value[47:6];
        REG_WINDOW_LIMIT[2:0]: shadow_limit <= shadow_value[47:6];
        REG_WATERMARK[2:0]: shadow_watermark <= shadow_value[5:0];
        REG_IDLE_INTERVAL[2:0]: shadow_idle_interval <= shadow_value[15:0];
        default: ;
      endcase
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache <= RESET_CACHE;
      prot <= RESET_PROT;
      qos <= RESET_QOS;
      window_base <= '0;
      window_limit <= '1;
      watermark <= RESET_WATERMARK;
      idle_interval <= RESET_IDLE_INTERVAL;
    end else if (commit) begin
      cache <= shadow_cache;
      prot <= shadow_prot;
      qos <= shadow_qos;
      window_base <= shadow_base;
      window_limit <= shadow_limit;
      watermark <= shadow_watermark;
      idle_interval <= shadow_idle_interval;
    end
  end

endmodule
