module reg_master
  import board_pkg::*;
(
  // RGMII receive pads
  input  logic                  rgmii_rx_clk,
  input  logic                  rgmii_rx_ctl,
  input  logic [3:0]            rgmii_rxd,

  input  logic                  eth_clk,
  input  logic                  eth_rst,

  // register bus in the core_clk domain
  input  logic                  core_clk,
  input  logic                  core_rst,
  output logic                  bus_valid,
  output logic                  bus_write,
  output logic [REG_ADDR_W-1:0] bus_addr,
  output logic [31:0]           bus_wdata,
  input  logic                  bus_hit,
  input  logic [31:0]           bus_rdata
);
endmodule
