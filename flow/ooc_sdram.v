// fabric stand-ins for the I/O registers of sdram_phy, used only by the
// out-of-context run, which has no pads to place them at
module ODDRX1F (
  input      D0,
  input      D1,
  input      RST,
  input      SCLK,
  output reg Q
);
  always @(posedge SCLK)
    Q <= D0 ^ D1;
endmodule

module IDDRX1F (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);
  always @(posedge SCLK)
    {Q0, Q1} <= {D, Q0};
endmodule

// The data bus becomes a plain output here, because an out-of-context run
// cannot place a tristate buffer at a port.
module sdram_ooc
  import board_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       rst_cfg,
  input  logic                                       rst_loss,
  input  logic [1:0]                                 xphase,
  input  logic [47:0]                                crossing,
  input  logic                                       clock_lost,
  input  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word,
  input  logic                                       load_req,
  input  logic [23:0]                                load_addr,
  input  logic [15:0]                                load_count,
  output logic                                       load_ack,
  output logic [15:0]                                load_word,
  output logic                                       load_word_valid,
  input  logic                                       load_word_ready,
  input  logic                                       bus_valid,
  input  logic                                       bus_write,
  input  logic [REG_ADDR_W-1:0]                      bus_addr,
  input  logic [31:0]                                bus_wdata,
  output logic                                       bus_hit,
  output logic [31:0]                                bus_rdata,
  input  logic                                       sdram_clk,
  input  logic                                       sdram_rst,
  output logic [38:0]                                sd_pins,
  input  logic [15:0]                                sd_dq_in
);

  wire [15:0] sd_dq;
  logic [15:0] sd_dq_out;

  sdram_unit #(.READ_DELAY(8)) u_sdram (
    .core_clk, .rst_cfg, .rst_loss, .xphase, .crossing, .clock_lost, .link_word,
    .load_req, .load_addr, .load_count, .load_ack, .load_word, .load_word_valid, .load_word_ready,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit, .bus_rdata,
    .sdram_clk, .sdram_rst,
    .sd_clk (sd_pins[0]), .sd_cke (sd_pins[1]), .sd_cs_n (sd_pins[2]), .sd_ras_n (sd_pins[3]),
    .sd_cas_n (sd_pins[4]), .sd_we_n (sd_pins[5]), .sd_ba (sd_pins[7:6]), .sd_a (sd_pins[20:8]),
    .sd_dqm (sd_pins[22:21]), .sd_dq (sd_dq));

  assign sd_dq_out    = sd_dq ^ sd_dq_in;
  assign sd_pins[38:23] = sd_dq_out;

endmodule
