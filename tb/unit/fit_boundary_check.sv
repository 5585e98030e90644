module fit_boundary_check #(
  parameter int CORE_LAUNCH_W  = 1,
  parameter int FIT_CAPTURE_W  = 1,
  parameter int FIT_LAUNCH_W   = 1,
  parameter int CORE_CAPTURE_W = 1
) (
  input logic                      core_clk,
  input logic                      fit_clk,
  input logic                      fit_phase,
  input logic [1:0]                xphase,
  input logic                      rst,

  input logic [CORE_LAUNCH_W-1:0]  core_launch,
  input logic [FIT_CAPTURE_W-1:0]  fit_capture,
  input logic [FIT_LAUNCH_W-1:0]   fit_launch,
  input logic [CORE_CAPTURE_W-1:0] core_capture
);

  int errors = 0;
  int transfers = 0;

  // Resets clear these registers at any edge, and the request side sees
  // fit_rst three core_clk cycles late, so a reset and the two crossings
  // after it are exempt.
  int quiet = 0;

  always @(posedge core_clk)
    quiet <= rst ? 6 : (quiet > 0 ? quiet - 1 : 0);

  function automatic void error(string what);
    errors++;
    if (errors <= 20)
      $display("FAIL fit boundary at %0t: %s", $realtime, what);
  endfunction

  // core_clk registers change only at the edge that starts a crossing
  always @(posedge core_clk) begin
    logic [CORE_LAUNCH_W-1:0]  launch_before;
    logic [CORE_CAPTURE_W-1:0] capture_before;
    logic                      boundary;
    launch_before  = core_launch;
    capture_before = core_capture;
    boundary       = (xphase == 2'd2);
    #0.1;
    if (quiet == 0 && !rst) begin
      if (core_launch !== launch_before) begin
        if (boundary) transfers++;
        else error($sformatf("core launch register changed in phase %0d", (xphase + 1) % 3));
      end
      if (core_capture !== capture_before) begin
        if (boundary) transfers++;
        else error($sformatf("core capture register changed in phase %0d", (xphase + 1) % 3));
      end
    end
  end

  // fit_clk registers change only at the fit phase 1 edge
  always @(posedge fit_clk) begin
    logic [FIT_LAUNCH_W-1:0]  launch_before;
    logic [FIT_CAPTURE_W-1:0] capture_before;
    logic                     phase_one;
    launch_before  = fit_launch;
    capture_before = fit_capture;
    phase_one      = (fit_phase == 1'b0);
    #0.1;
    if (quiet == 0 && !rst) begin
      if (fit_launch !== launch_before) begin
        if (phase_one) transfers++;
        else error("fit launch register changed at a crossing boundary");
      end
      if (fit_capture !== capture_before) begin
        if (phase_one) transfers++;
        else error("fit capture register changed at a crossing boundary");
      end
    end
  end

  // the two phase counts agree
  always @(posedge fit_clk) begin
    #1.0;
    if (!rst && (fit_phase == 1'b0) != (xphase == 2'd0))
      error($sformatf("fit phase %b in core phase %0d", fit_phase, xphase));
  end

endmodule
