`timescale 1ns/1ps
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A0,
  input  A1,
  input  A2,
  input  A3,
  input  A4,
  input  A5,
  input  A6,
  input  A7,
  input  A8,
  input  A9,
  input  A10,
  input  A11,
  input  A12,
  input  A13,
  input  A14,
  input  A15,
  input  A16,
  input  A17,
  input  B0,
  input  B1,
  input  B2,
  input  B3,
  input  B4,
  input  B5,
  input  B6,
  input  B7,
  input  B8,
  input  B9,
  input  B10,
  input  B11,
  input  B12,
  input  B13,
  input  B14,
  input  B15,
  input  B16,
  input  B17,
  input  C0,
  input  C1,
  input  C2,
  input  C3,
  input  C4,
  input  C5,
  input  C6,
  input  C7,
  input  C8,
  input  C9,
  input  C10,
  input  C11,
  input  C12,
  input  C13,
  input  C14,
  input  C15,
  input  C16,
  input  C17,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK0, CLK1, CLK2, CLK3,
  input  CE0, CE1, CE2, CE3,
  input  RST0, RST1, RST2, RST3,
  output P0,
  output P1,
  output P2,
  output P3,
  output P4,
  output P5,
  output P6,
  output P7,
  output P8,
  output P9,
  output P10,
  output P11,
  output P12,
  output P13,
  output P14,
  output P15,
  output P16,
  output P17,
  output P18,
  output P19,
  output P20,
  output P21,
  output P22,
  output P23,
  output P24,
  output P25,
  output P26,
  output P27,
  output P28,
  output P29,
  output P30,
  output P31,
  output P32,
  output P33,
  output P34,
  output P35,
  output SIGNEDP
);

  // Only CLK0, CE0 and RST0 are modelled, with a synchronous reset, and the
  // shift and cascade paths are left out. The register options are chosen
  // at elaboration so that a simulation evaluates only the stages in use.
  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  wire [17:0] a_use, b_use;
  wire        sa_use, sb_use;
  wire [35:0] piped, p_out;

  generate
    if (REG_INPUTA_CLK == "NONE") begin : g_a_direct
      assign a_use  = a_in;
      assign sa_use = SIGNEDA;
    end else begin : g_a_reg
      reg [17:0] a_q;
      reg        sa_q;
      always @(posedge CLK0)
        if (RST0) begin
          a_q  <= 18'd0;
          sa_q <= 1'b0;
        end else if (CE0) begin
          a_q  <= a_in;
          sa_q <= SIGNEDA;
        end
      assign a_use  = a_q;
      assign sa_use = sa_q;
    end

    if (REG_INPUTB_CLK == "NONE") begin : g_b_direct
      assign b_use  = b_in;
      assign sb_use = SIGNEDB;
    end else begin : g_b_reg
      reg [17:0] b_q;
      reg        sb_q;
      always @(posedge CLK0)
        if (RST0) begin
          b_q  <= 18'd0;
          sb_q <= 1'b0;
        end else if (CE0) begin
          b_q  <= b_in;
          sb_q <= SIGNEDB;
        end
      assign b_use  = b_q;
      assign sb_use = sb_q;
    end
  endgenerate

  wire signed [36:0] a_ext   = sa_use ? {{19{a_use[17]}}, a_use} : {19'd0, a_use};
  wire signed [36:0] b_ext   = sb_use ? {{19{b_use[17]}}, b_use} : {19'd0, b_use};
  wire signed [73:0] full    = a_ext * b_ext;
  wire        [35:0] product = full[35:0];

  generate
    if (REG_PIPELINE_CLK == "NONE") begin : g_pipe_direct
      assign piped = product;
    end else begin : g_pipe_reg
      reg [35:0] pipe_q;
      always @(posedge CLK0)
        if (RST0)
          pipe_q <= 36'd0;
        else if (CE0)
          pipe_q <= product;
      assign piped = pipe_q;
    end

    if (REG_OUTPUT_CLK == "NONE") begin : g_out_direct
      assign p_out = piped;
    end else begin : g_out_reg
      reg [35:0] out_q;
      always @(posedge CLK0)
        if (RST0)
          out_q <= 36'd0;
        else if (CE0)
          out_q <= piped;
      assign p_out = out_q;
    end
  endgenerate

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_out;
  assign SIGNEDP = sa_use | sb_use;

endmodule
