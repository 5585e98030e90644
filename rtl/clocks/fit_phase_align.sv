module fit_phase_align (
  input  logic fit_clk,
  input  logic fit_rst,
  input  logic clk40,
  output logic fit_phase
);

  (* async_reg = "true" *)
  logic sample_meta;
  logic sample;

  always_ff @(posedge fit_clk) begin
    sample_meta <= clk40;
    sample      <= sample_meta;
  end

  // the fit_clk edge that samples the 40 MHz clock high is phase 0
  always_ff @(posedge fit_clk)
    fit_phase <= fit_rst ? !sample : !fit_phase;

endmodule
