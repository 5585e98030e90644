`timescale 1ns / 1ps

// behavioural model for simulation only, the configuration clock pin is not
// modelled
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);
endmodule
