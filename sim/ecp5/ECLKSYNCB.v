`timescale 1ns / 1ps

// behavioural model for simulation only
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken on the falling edge so the output never stops mid-pulse
  reg stop_q = 1'b0;

  always @(negedge ECLKI)
    stop_q <= STOP;

  assign ECLKO = ECLKI & ~stop_q;

endmodule
