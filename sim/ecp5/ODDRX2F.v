`timescale 1ns / 1ps

module ODDRX2F (
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  input  RST,
  input  SCLK,
  input  ECLK,
  output Q
);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  reg [3:0] hold;
  reg [3:0] send;

  initial begin
    hold = 4'b0;
    send = 4'b0;
  end

  // The latency of one SCLK cycle from capture to the first bit is an
  // assumed figure. ECLK must run at twice SCLK with aligned rising edges.
  always @(posedge SCLK) begin
    if (RST) begin
      hold <= 4'b0;
      send <= 4'b0;
    end else begin
      hold <= {D3, D2, D1, D0};
      send <= hold;
    end
  end

  assign Q = SCLK ? (ECLK ? send[0] : send[1]) : (ECLK ? send[2] : send[3]);
endmodule
