`timescale 1ns / 1ps

module clock_monitor_tb #(
  parameter int LOSS_GAP   = 160,
  parameter int WINDOW_MIN = 366,
  parameter int WINDOW_MAX = 404
);

  logic bunch_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic sdram_rst = 1'b1;
  logic in_range;

  clock_monitor #(
    .LOSS_GAP   (LOSS_GAP),
    .WINDOW_MIN (WINDOW_MIN),
    .WINDOW_MAX (WINDOW_MAX)
  ) dut (
    .bunch_clk_pad (bunch_clk),
    .sdram_clk     (sdram_clk),
    .sdram_rst     (sdram_rst),
    .in_range      (in_range)
  );

  // 160 MHz from the oscillator, 30 ppm slow
  always #(3.125 * (1.0 + 30e-6)) sdram_clk = ~sdram_clk;

  real bunch_mhz = 40.0;
  logic bunch_run = 1'b1;

  initial begin
    #7.3;
    forever begin
      if (!bunch_run)
        wait (bunch_run);
      bunch_clk = 1'b1;
      #(500.0 / bunch_mhz);
      bunch_clk = 1'b0;
      #(500.0 / bunch_mhz);
    end
  end

  int failures = 0;

  task automatic fail(input string what);
    $display("FAIL %s", what);
    failures++;
  endtask

  // Runs the bunch clock at its nominal rate, applies one disturbance and
  // reports whether the flag rose and how long after the disturbance.
  task automatic check_case(input string name, input real mhz, input real gap_ns,
                            input bit expect_flag, input real deadline_ns);
    real start;
    real flagged_at;
    bit  flagged;

    bunch_mhz = 40.0;
    bunch_run = 1'b1;
    #6000;
    if (in_range !== 1'b1)
      fail($sformatf("%s: not in range at 40 MHz before the case", name));

    start = $realtime;
    flagged = 1'b0;
    if (gap_ns > 0.0) begin
      @(negedge bunch_clk);
      start = $realtime;
      bunch_run = 1'b0;
      fork
        #(gap_ns) bunch_run = 1'b1;
        begin
          while ($realtime < start + gap_ns + 6000.0) begin
            @(sdram_clk);
            if (!flagged && in_range !== 1'b1) begin
              flagged = 1'b1;
              flagged_at = $realtime;
            end
          end
        end
      join
    end else begin
      bunch_mhz = mhz;
      while ($realtime < start + 12000.0) begin
        @(sdram_clk);
        if (!flagged && in_range !== 1'b1) begin
          flagged = 1'b1;
          flagged_at = $realtime;
        end
      end
    end

    if (flagged != expect_flag)
      fail($sformatf("%s: flag %0d, expected %0d", name, flagged, expect_flag));
    else if (flagged && flagged_at - start > deadline_ns)
      fail($sformatf("%s: flag after %.0f ns, more than %.0f ns", name, flagged_at - start, deadline_ns));
    else if (flagged)
      $display("%s: flagged after %.0f ns", name, flagged_at - start);
    else
      $display("%s: no flag", name);
  endtask

  initial begin
    repeat (8) @(posedge sdram_clk);
    sdram_rst = 1'b0;

    // a step is seen within the 2.4 us window plus one prescaler period, a
    // gap within 1 us of the last prescaler edge
    check_case("40.0 MHz",   40.0, 0.0,    1'b0, 0.0);
    check_case("39.5 MHz",   39.5, 0.0,    1'b0, 0.0);
    check_case("40.5 MHz",   40.5, 0.0,    1'b0, 0.0);
    check_case("35 MHz",     35.0, 0.0,    1'b1, 2700.0);
    check_case("60 MHz",     60.0, 0.0,    1'b1, 2700.0);
    check_case("1.2 us gap", 40.0, 1200.0, 1'b1, 1050.0);
    check_case("stop",       40.0, 8000.0, 1'b1, 1050.0);

    if (failures != 0)
      $fatal(1, "FAIL clock_monitor_tb: %0d failures", failures);
    $display("PASS clock_monitor_tb");
    $finish;
  end

endmodule
