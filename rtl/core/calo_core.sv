module calo_core
  import board_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_cfg,
  input  logic                      rst_loss,
  input  logic [1:0]                xphase,
  input  logic                      clock_lost,

  // links
  input  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word,
  input  logic [NUM_LINKS-1:0][LANES-1:0] link_gain_error,
  input  logic [NUM_LINKS-1:0]      link_frame_error,
  input  logic [NUM_LINKS-1:0]      link_aligned,

  // trigger pads, sampled in core_clk
  input  logic                      bcr_pad,
  input  logic                      l1a_pad,

  // output link
  input  logic                      eclk,
  output logic [NUM_TOWERS-1:0]     ol_lane,
  output logic                      ol_frame,
  output logic                      ol_clk,

  // register bus
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [REG_ADDR_W-1:0]     bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic                      bus_hit,
  output logic [31:0]               bus_rdata
);
endmodule
