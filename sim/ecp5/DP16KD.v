`timescale 1ns / 1ps

// behavioural model for simulation only
//
// Models the 512 x 36 pseudo dual-port mode: port A writes, port B reads.
// The 36-bit word is {DIB, DIA} on the way in and {DOB, DOA} on the way out,
// ADA3..ADA0 enable its four 9-bit bytes and AD13..AD5 address it. A read
// takes the word at the rising edge of CLKB with CEB high. With REGMODE_B
// "OUTREG" the word reaches DO at the next rising edge with OCEB high,
// otherwise at once. RSTB clears the output register. Chip selects and the
// other widths are not modelled and stop the simulation.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  initial begin
    if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36) begin
      $display("DP16KD model: only the 36-bit pseudo dual-port mode is modelled");
      $finish(1);
    end
  end

  reg [35:0] words [0:511];
  reg [35:0] latch  = 36'd0;
  reg [35:0] holder = 36'd0;

  wire [35:0] data_in = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                         DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                         DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [8:0]  write_addr = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
  wire [3:0]  write_bytes = {ADA3, ADA2, ADA1, ADA0};
  wire [8:0]  read_addr = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};

  integer b;

  always @(posedge CLKA)
    if (CEA && WEA)
      for (b = 0; b < 4; b = b + 1)
        if (write_bytes[b])
          words[write_addr][9*b +: 9] <= data_in[9*b +: 9];

  always @(posedge CLKB) begin
    if (CEB)
      latch <= words[read_addr];
    if (RSTB)
      holder <= 36'd0;
    else if (OCEB)
      holder <= latch;
  end

  wire [35:0] data_out = (REGMODE_B == "OUTREG") ? holder : latch;

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
          DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out;

endmodule
