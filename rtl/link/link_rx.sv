module link_rx
  import board_pkg::*;
#(
  parameter int LINK = 0
) (
  // pads
  input  logic                      bit_clk_pad,
  input  logic                      frame_pad,
  input  logic [LANES-1:0]          lane_pad,

  // asynchronous hold from the reset sequencer (clock loss, relock)
  input  logic                      link_hold,

  // core side
  input  logic                      core_clk,
  input  logic                      rst_cfg,
  input  logic                      rst_loss,
  input  logic [1:0]                xphase,
  output logic [LANES-1:0][WORD_W-1:0] word,
  output logic [LANES-1:0]          gain_error,
  output logic                      frame_error,
  output logic                      aligned,

  // register bus
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [REG_ADDR_W-1:0]     bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic                      bus_hit,
  output logic [31:0]               bus_rdata
);
endmodule
