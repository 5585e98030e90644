`timescale 1ns / 1ps

// behavioural model for simulation only
//
// A plain multiplexer, so a change of SEL while either input is high can cut
// a pulse. The edge clock must be stopped around a change of SEL.
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
