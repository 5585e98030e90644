`timescale 1ns / 1ps

// behavioural model for simulation only
//
// SEL1 selects CLK1 and SEL0 CLK0, both high selects CLK1 and both low gives
// the DCSMODE level. With MODESEL high the switch is immediate. Otherwise
// the current clock is released after its falling edge (rising edge in the
// NEG modes) and the new one is taken at its next falling edge, so no runt
// pulse is made.
module DCSC #(
  parameter DCSMODE = "POS"
) (
  input  CLK1,
  input  CLK0,
  input  SEL1,
  input  SEL0,
  input  MODESEL,
  output DCSOUT
);

  localparam IDLE_LEVEL = (DCSMODE == "NEG" || DCSMODE == "HIGH_LOW" || DCSMODE == "HIGH_HIGH") ? 1'b1 : 1'b0;

  reg [1:0] current = 2'b00;
  reg [1:0] request;

  always @* request = SEL1 ? 2'b10 : (SEL0 ? 2'b01 : 2'b00);

  always @(negedge CLK0 or posedge CLK0 or negedge CLK1 or posedge CLK1 or request or MODESEL) begin
    if (MODESEL)
      current = request;
    else if (current != request) begin
      if (current == 2'b10 && CLK1 == IDLE_LEVEL)
        current = 2'b00;
      else if (current == 2'b01 && CLK0 == IDLE_LEVEL)
        current = 2'b00;
      else if (current == 2'b00 && request == 2'b10 && CLK1 == IDLE_LEVEL)
        current = 2'b10;
      else if (current == 2'b00 && request == 2'b01 && CLK0 == IDLE_LEVEL)
        current = 2'b01;
    end
  end

  assign DCSOUT = (current == 2'b10) ? CLK1 :
                  (current == 2'b01) ? CLK0 : IDLE_LEVEL;

endmodule
