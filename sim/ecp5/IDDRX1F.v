`timescale 1ns / 1ps

// behavioural model for simulation only
//
// At each rising edge of SCLK, Q0 gives D from the previous rising edge and
// Q1 gives D from the falling edge between them.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;

  initial {Q0, Q1} = 2'b00;

  always @(posedge SCLK)
    rise_sample <= D;

  always @(negedge SCLK)
    fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q0, Q1} <= 2'b00;
    else
      {Q0, Q1} <= {rise_sample, fall_sample};

endmodule
