module clock_monitor #(
  parameter int LOSS_GAP   = 160,
  parameter int WINDOW     = 12,
  parameter int WINDOW_MIN = 366,
  parameter int WINDOW_MAX = 404
) (
  input  logic bunch_clk_pad,
  input  logic sdram_clk,
  input  logic sdram_rst,
  output logic in_range
);

  localparam int PERIOD_W = 8;
  localparam int SUM_W    = $clog2(WINDOW * (2 ** PERIOD_W));
  localparam int GAP_W    = $clog2(LOSS_GAP + 1);

  // prescaler in the bunch-clock pad domain, which has no reset
  // verilator lint_off PROCASSINIT
  logic [2:0] prescaler = 3'd0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge bunch_clk_pad)
    prescaler <= prescaler + 3'd1;

  logic tick_sync;
  logic tick_q;
  logic tick;

  sync_level u_tick_sync (.clk(sdram_clk), .d(prescaler[2]), .q(tick_sync));

  always_ff @(posedge sdram_clk)
    tick_q <= tick_sync;

  assign tick = tick_sync && !tick_q;

  // period of the prescaler in sdram_clk cycles
  logic [PERIOD_W-1:0] period;
  logic [GAP_W-1:0]    gap;
  logic                gap_lost;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst || tick) begin
      period <= PERIOD_W'(1);
      gap    <= '0;
    end else begin
      if (period != '1)
        period <= period + PERIOD_W'(1);
      if (!gap_lost)
        gap <= gap + GAP_W'(1);
    end
  end

  assign gap_lost = (gap >= GAP_W'(LOSS_GAP));

  // sliding sum over the last WINDOW periods
  logic [WINDOW-1:0][PERIOD_W-1:0] history;
  logic [SUM_W-1:0]                sum;
  localparam int FILL_W = $clog2(WINDOW + 1);

  logic [FILL_W-1:0]               filled;
  logic                            armed;

  // the first period after a reset or a gap is partial and is dropped
  always_ff @(posedge sdram_clk) begin
    if (sdram_rst || gap_lost) begin
      history <= '0;
      sum     <= '0;
      filled  <= '0;
      armed   <= 1'b0;
    end else if (tick && !armed) begin
      armed <= 1'b1;
    end else if (tick) begin
      history <= {history[WINDOW-2:0], period};
      sum     <= sum + SUM_W'(period) - SUM_W'(history[WINDOW-1]);
      if (filled != FILL_W'(WINDOW))
        filled <= filled + 1'b1;
    end
  end

  // A reset of this domain alone keeps the last verdict until the window has
  // filled again, so a running bunch clock is not taken for a lost one. The
  // verdict starts as lost at configuration.
  // verilator lint_off PROCASSINIT
  logic verdict = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge sdram_clk) begin
    if (gap_lost)
      verdict <= 1'b0;
    else if (!sdram_rst && filled == FILL_W'(WINDOW))
      verdict <= (sum >= SUM_W'(WINDOW_MIN)) && (sum <= SUM_W'(WINDOW_MAX));
  end

  assign in_range = verdict;

endmodule
