`timescale 1ns / 1ps

// behavioural model for simulation only
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // CE is taken while the clock is low, so the output never stops mid-pulse
  reg enable = 1'b1;

  always @(CLKI or CE)
    if (!CLKI)
      enable = CE;

  assign CLKO = CLKI & enable;

endmodule
