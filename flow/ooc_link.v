// fabric stand-ins for the I/O and clock primitives of link_rx, used only
// by the out-of-context run, which cannot place I/O logic
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  assign ECLKO = ECLKI;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);
  assign CDIVX = CLKI;
endmodule

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  assign Z     = A;
  assign CFLAG = 1'b0;
endmodule

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);
  always @(posedge SCLK)
    {Q0, Q1, Q2, Q3} <= {Q1, Q2, Q3, D};
endmodule
