`timescale 1ns / 1ps

module clock_relock_tb #(
  parameter int RELOCK_WAIT = 1000
);

  localparam real REF_NS     = 40.0;
  localparam real WAIT_NS    = 1000 * REF_NS;
  localparam real LOCK_US    = 20.0;
  localparam real FLAG_NS    = 10000.0;

  logic bunch_clk = 1'b0;
  logic ref_osc   = 1'b0;

  logic        eclk, core_clk, fit_clk, sdram_clk, eth_clk, eth_clk90, ref_clk;
  logic        rst_cfg, rst_loss, clock_lost, fit_rst, fit_phase, sdram_rst, eth_rst, link_hold;
  logic [1:0]  xphase;
  logic [5:0]  status;
  logic [31:0] loss_count;

  clock_reset #(
    .RELOCK_WAIT (RELOCK_WAIT)
  ) dut (
    .bunch_clk_pad (bunch_clk),
    .ref_osc_pad   (ref_osc),
    .links_aligned (1'b1),
    .*
  );

  always #(20.0 * (1.0 + 20e-6)) ref_osc = ~ref_osc;

  real  bunch_mhz = 40.0;
  logic bunch_run = 1'b1;
  real  last_bunch_edge = 0.0;

  initial begin
    #3.1;
    forever begin
      if (!bunch_run)
        wait (bunch_run);
      bunch_clk = 1'b1;
      last_bunch_edge = $realtime;
      #(500.0 / bunch_mhz);
      bunch_clk = 1'b0;
      #(500.0 / bunch_mhz);
    end
  end

  int failures = 0;

  task automatic fail(input string what);
    $display("FAIL %0.0f ns: %s", $realtime, what);
    failures++;
  endtask

  // a configuration register of the core domain
  logic [31:0] config_word;
  logic        config_load = 1'b0;

  always_ff @(posedge core_clk)
    if (rst_cfg)
      config_word <= '0;
    else if (config_load)
      config_word <= 32'hC0FFEE01;

  // core_clk must run through every loss with no runt pulse. Until the
  // switch a 60 MHz input runs the bunch PLL, and so core_clk, 50% fast, so
  // the limit is 2.5 ns rather than 4.17 ns.
  real  core_rise = 0.0;
  real  core_fall = 0.0;
  real  core_gap_max = 0.0;
  logic watch_core = 1'b0;

  always @(core_clk) begin
    if (watch_core) begin
      if (core_clk && $realtime - core_fall < 2.5)
        fail($sformatf("core_clk low for only %.3f ns", $realtime - core_fall));
      if (!core_clk && $realtime - core_rise < 2.5)
        fail($sformatf("core_clk high for only %.3f ns", $realtime - core_rise));
      if (core_clk && $realtime - core_rise > core_gap_max)
        core_gap_max = $realtime - core_rise;
    end
    if (core_clk)
      core_rise = $realtime;
    else
      core_fall = $realtime;
  end

  logic cfg_seen_after_start = 1'b0;
  logic started = 1'b0;

  always @(posedge core_clk)
    if (started && rst_cfg)
      cfg_seen_after_start = 1'b1;

  localparam int LINK_HOLD  = 0;
  localparam int CLOCK_LOST = 1;
  localparam int RST_LOSS   = 2;
  localparam int PLL_RESET  = 3;

  function automatic logic level(input int which);
    case (which)
      LINK_HOLD:  return link_hold;
      CLOCK_LOST: return clock_lost;
      RST_LOSS:   return rst_loss;
      default:    return dut.bunch_pll_rst;
    endcase
  endfunction

  task automatic wait_for(input string what, input int which, input logic value,
                          input real limit_ns, output real took_ns);
    real start;
    start = $realtime;
    while (level(which) !== value && $realtime - start < limit_ns)
      #1;
    took_ns = $realtime - start;
    if (level(which) !== value)
      fail($sformatf("%s not %b within %.0f ns", what, value, limit_ns));
  endtask

  // one loss: disturb, check the flags, hold out of range, restore, relock
  task automatic loss_case(input string name, input real mhz, input int expected_count);
    real  t_link, t_lost, t_loss, t_local, t_back, t_release, t_run;
    real  start, back;
    logic on_local;

    watch_core = 1'b1;
    core_gap_max = 0.0;
    start = $realtime;
    if (mhz == 0.0) begin
      @(negedge bunch_clk);
      start = last_bunch_edge;
      bunch_run = 1'b0;
    end else begin
      bunch_mhz = mhz;
    end

    fork
      wait_for("link_hold", LINK_HOLD, 1'b1, FLAG_NS, t_link);
      wait_for("clock_lost", CLOCK_LOST, 1'b1, FLAG_NS, t_lost);
      wait_for("rst_loss", RST_LOSS, 1'b1, FLAG_NS, t_loss);
      begin
        on_local = 1'b0;
        t_local = 0.0;
        while (!on_local && $realtime - start < FLAG_NS) begin
          @(posedge core_clk);
          on_local = status[5];
        end
        t_local = $realtime - start;
        if (!on_local)
          fail("output clock not on the local PLL within 10 us");
      end
    join
    $display("%s: link_hold %.0f ns, clock_lost %.0f ns, rst_loss %.0f ns, local clock %.0f ns after the loss",
             name, t_link, t_lost, t_loss, t_local);

    // out of range for three relock waits, no relock may start
    #(3.0 * WAIT_NS);
    if (clock_lost !== 1'b1 || dut.bunch_pll_rst !== 1'b1)
      fail("relock started while the bunch clock was out of range");

    bunch_mhz = 40.0;
    bunch_run = 1'b1;
    back = $realtime;
    wait_for("bunch PLL reset release", PLL_RESET, 1'b0, 2.0 * WAIT_NS, t_release);
    if (t_release < WAIT_NS)
      fail($sformatf("bunch PLL reset released %.0f ns after the clock returned, before the relock wait", t_release));
    wait_for("clock_lost release", CLOCK_LOST, 1'b0, WAIT_NS + 1000.0 * LOCK_US + 20000.0, t_run);
    t_run = $realtime - back;
    #1000;
    if (rst_loss !== 1'b0 || link_hold !== 1'b0)
      fail("rst_loss or link_hold still asserted 1 us after the relock");
    if (status[5] !== 1'b0)
      fail("output clock still on the local PLL after the relock");
    if (loss_count != expected_count)
      fail($sformatf("loss count %0d, expected %0d", loss_count, expected_count));
    if (core_gap_max > 1000.0)
      fail($sformatf("core_clk stopped for %.0f ns", core_gap_max));
    $display("%s: relock %.1f us after the clock returned, longest core_clk period %.1f ns",
             name, t_run / 1000.0, core_gap_max);
    watch_core = 1'b0;
  endtask

  initial begin
    real took;

    wait_for("power-up relock", CLOCK_LOST, 1'b0, 400000.0, took);
    started = 1'b1;
    @(posedge core_clk);
    config_load <= 1'b1;
    @(posedge core_clk);
    config_load <= 1'b0;
    #5000;

    loss_case("stop", 0.0, 1);
    #5000;
    loss_case("35 MHz", 35.0, 2);
    #5000;
    loss_case("60 MHz", 60.0, 3);
    #5000;

    if (config_word != 32'hC0FFEE01)
      fail("configuration register lost");
    if (cfg_seen_after_start)
      fail("rst_cfg asserted after power-up");
    if (status[4:0] !== 5'b10111)
      fail($sformatf("status %b", status));

    if (failures != 0)
      $fatal(1, "FAIL clock_relock_tb: %0d failures", failures);
    $display("PASS clock_relock_tb");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL clock_relock_tb: timeout");
  end

endmodule
