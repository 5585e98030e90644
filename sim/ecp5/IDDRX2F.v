`timescale 1ns / 1ps

// behavioural model for simulation only
//
// D is taken on both edges of ECLK. At every falling edge of ECLK inside the
// high half of SCLK the last four bits are latched, and the next rising edge
// of SCLK puts them on Q0 (oldest) to Q3 (newest). From the edge that takes
// the newest bit to Q changing is 1.5 ECLK cycles. ALIGNWD is not modelled
// and must be held low.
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

  reg [3:0] shift = 4'b0;
  reg [3:0] held  = 4'b0;

  initial {Q0, Q1, Q2, Q3} = 4'b0;

  always @(posedge ECLK or negedge ECLK) begin
    shift <= {shift[2:0], D};
    if (!ECLK && SCLK)
      held <= {shift[2:0], D};
  end

  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q0, Q1, Q2, Q3} <= 4'b0;
    else
      {Q0, Q1, Q2, Q3} <= held;

  always @(posedge ALIGNWD)
    $display("IDDRX2F %m: ALIGNWD is not modelled");

endmodule
