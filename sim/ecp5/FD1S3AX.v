`timescale 1ns/1ps
module FD1S3AX #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      CK,
  output reg Q
);

  initial Q = 1'b0;

  always @(posedge CK)
    Q <= D;

endmodule
