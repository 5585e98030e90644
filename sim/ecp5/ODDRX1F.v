`timescale 1ns / 1ps

// behavioural model for simulation only
//
// D0 and D1 are taken at the rising edge of SCLK. Q gives D0 while SCLK is
// high and D1 while it is low.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg first  = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST)
      {first, second} <= 2'b00;
    else
      {first, second} <= {D0, D1};

  assign Q = SCLK ? first : second;

endmodule
