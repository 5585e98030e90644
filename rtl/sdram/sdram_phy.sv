module sdram_phy (
  input  logic        clk,

  input  logic        cmd_cke,
  input  logic        cmd_cs_n,
  input  logic        cmd_ras_n,
  input  logic        cmd_cas_n,
  input  logic        cmd_we_n,
  input  logic [1:0]  cmd_ba,
  input  logic [12:0] cmd_a,
  input  logic [1:0]  cmd_dqm,
  input  logic [15:0] cmd_dq,
  input  logic        cmd_dq_oe,
  output logic [15:0] dq_in,

  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [1:0]  sd_dqm,
  inout  wire  [15:0] sd_dq
);

  // The clock leaves inverted through the same output register type as the
  // command, so the device samples half a cycle after each change.
  ODDRX1F u_clk (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sd_clk));

  // output registers in the I/O logic, both halves alike
  logic [37:0] outputs, pins;

  assign outputs = {cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_ba, cmd_a, cmd_dqm, cmd_dq};

  for (genvar i = 0; i < 38; i++) begin : g_out
    ODDRX1F u_out (.SCLK(clk), .RST(1'b0), .D0(outputs[i]), .D1(outputs[i]), .Q(pins[i]));
  end

  logic [15:0] dq_out;

  assign {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm, dq_out} = pins;

  // data enable from a fabric register, as the I/O logic has no spare one
  /* verilator lint_off PROCASSINIT */
  logic dq_oe = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    dq_oe <= cmd_dq_oe;

  for (genvar i = 0; i < 16; i++) begin : g_dq
    assign sd_dq[i] = dq_oe ? dq_out[i] : 1'bz;

    // read data taken on the falling edge, where the budget centres it
    IDDRX1F u_in (.D(sd_dq[i]), .SCLK(clk), .RST(1'b0), .Q0(), .Q1(dq_in[i]));
  end

endmodule
