module clock_reset
  import board_pkg::*;
#(
  parameter int RELOCK_WAIT = 25_000
) (
  input  logic        bunch_clk_pad,
  input  logic        ref_osc_pad,
  input  logic        links_aligned,

  // clocks
  output logic        eclk,
  output logic        core_clk,
  output logic        fit_clk,
  output logic        sdram_clk,
  output logic        eth_clk,
  output logic        eth_clk90,
  output logic        ref_clk,

  // core_clk domain
  output logic        rst_cfg,
  output logic        rst_loss,
  output logic [1:0]  xphase,
  output logic        clock_lost,
  output logic [5:0]  status,
  output logic [31:0] loss_count,

  // other domains
  output logic        fit_rst,
  output logic        fit_phase,
  output logic        sdram_rst,
  output logic        eth_rst,
  output logic        link_hold
);
endmodule
