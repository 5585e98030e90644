`timescale 1ns / 1ps

// behavioural model for simulation only
//
// The tap step of 25 ps and the range of 128 taps are assumed figures. The
// delay is a transport delay, so a tap change also moves edges in flight.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  integer tap = DEL_VALUE;

  initial Z = 1'b0;

  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

  // verilator lint_off ZERODLY
  always @(A)
    Z <= #(tap * 0.025) A;
  // verilator lint_on ZERODLY

endmodule
