`timescale 1ns / 1ps

module clock_align_tb;

  localparam int  RELOCKS  = 8;
  localparam real VCO_NS   = 25.0 / 12.0;
  localparam real TOLERANCE = 0.05;

  logic bunch_clk = 1'b0;
  logic ref_osc   = 1'b0;
  logic bunch_run = 1'b0;

  logic        eclk, core_clk, fit_clk, sdram_clk, eth_clk, eth_clk90, ref_clk;
  logic        rst_cfg, rst_loss, clock_lost, fit_rst, fit_phase, sdram_rst, eth_rst, link_hold;
  logic [1:0]  xphase;
  logic [5:0]  status;
  logic [31:0] loss_count;

  clock_reset #(
    .RELOCK_WAIT   (500),
    .LOCK_TIMEOUT  (5000),
    .ALIGN_TIMEOUT (500)
  ) dut (
    .bunch_clk_pad (bunch_clk),
    .ref_osc_pad   (ref_osc),
    .links_aligned (1'b1),
    .*
  );

`ifdef BAD_FEEDBACK
  // feedback from the 240 MHz output, the arrangement that the 40 MHz
  // feedback replaces
  defparam dut.u_bunch_pll.FEEDBK_PATH = "CLKOP";
  defparam dut.u_bunch_pll.CLKFB_DIV   = 6;
`endif
`ifdef NO_SLIP
  initial begin
    force dut.u_align.grid_right = 1'b1;
    force dut.u_align.grid_wrong = 1'b0;
  end
`endif

  // 25 MHz oscillator, 30 ppm fast
  always #(20.0 * (1.0 - 30e-6)) ref_osc = ~ref_osc;

  // bunch clock with a slow frequency drift of up to 40 ppm
  real last_bunch_edge = 0.0;
  real drift_ppm = 0.0;

  initial begin : bunch
    real half;
    forever begin
      wait (bunch_run);
      half = 12.5 * (1.0 + drift_ppm * 1e-6 * $sin($realtime / 30000.0));
      bunch_clk = 1'b1;
      last_bunch_edge = $realtime;
      #(half);
      bunch_clk = 1'b0;
      #(half);
    end
  end

  // offset of every crossing start to the bunch edge before it
  int  failures = 0;
  int  crossings = 0;
  int  fit_crossings = 0;
  real core_offset;
  real fit_offset;
  logic checking = 1'b0;

  task automatic fail(input string what);
    if (failures < 10)
      $display("FAIL %0t %s", $realtime, what);
    failures++;
  endtask

  always @(posedge core_clk) begin
    #0.01;
    if (checking && xphase == 2'd0) begin
      core_offset = $realtime - 0.01 - last_bunch_edge;
      crossings++;
      if (core_offset < VCO_NS - TOLERANCE || core_offset > VCO_NS + TOLERANCE)
        fail($sformatf("core crossing starts %.3f ns after the bunch edge, expected %.3f", core_offset, VCO_NS));
    end
  end

  always @(posedge fit_clk) begin
    #0.01;
    if (checking && fit_phase == 1'b0) begin
      fit_offset = $realtime - 0.01 - last_bunch_edge;
      fit_crossings++;
      if (fit_offset < VCO_NS - TOLERANCE || fit_offset > VCO_NS + TOLERANCE)
        fail($sformatf("fit crossing starts %.3f ns after the bunch edge, expected %.3f", fit_offset, VCO_NS));
    end
  end

  task automatic wait_run(input real timeout_us);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (clock_lost !== 1'b0 && $realtime < deadline)
      #100;
    if (clock_lost !== 1'b0)
      fail("no relock");
  endtask

  initial begin
    int seed;
    real gap;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #($urandom % 1000);
    bunch_run = 1'b1;

    for (int n = 0; n <= RELOCKS; n++) begin
      wait_run(200.0);
      repeat (4) @(posedge core_clk);
      checking = 1'b1;
      #10000;
      checking = 1'b0;
      $display("lock %0d: core offset %.3f ns, fit offset %.3f ns, loss count %0d",
               n, core_offset, fit_offset, loss_count);
      if (loss_count != n)
        fail($sformatf("loss count %0d, expected %0d", loss_count, n));

      // stop the bunch clock, restart it at a random phase and frequency
      bunch_run = 1'b0;
      gap = 2000.0 + ($urandom % 4000);
      #(gap);
      drift_ppm = ($urandom % 81) - 40.0;
      bunch_run = 1'b1;
    end

    if (crossings < 1000 || fit_crossings < 1000)
      fail($sformatf("only %0d core and %0d fit crossings checked", crossings, fit_crossings));
    if (failures != 0)
      $fatal(1, "FAIL clock_align_tb: %0d failures", failures);
    $display("PASS clock_align_tb: %0d core and %0d fit crossings over %0d locks", crossings, fit_crossings, RELOCKS + 1);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL clock_align_tb: timeout");
  end

endmodule
