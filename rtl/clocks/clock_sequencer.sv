// registers start from their initial values, which are the power-on reset
// verilator lint_off PROCASSINIT
module clock_sequencer #(
  parameter int RELOCK_WAIT   = 25_000,
  parameter int LOCK_TIMEOUT  = 500_000,
  parameter int ALIGN_TIMEOUT = 2_500
) (
  input  logic ref_clk,

  input  logic local_locked,
  input  logic bunch_locked,
  input  logic in_range,
  input  logic align_done,

  output logic eclk_sel = 1'b1,
  output logic eclk_stop = 1'b1,
  output logic div_rst = 1'b1,
  output logic bunch_pll_rst = 1'b1,
  output logic align_request = 1'b0,
  output logic cfg_hold = 1'b1,
  output logic loss_hold = 1'b1,
  output logic lost = 1'b1
);

  localparam int TIMER_W = $clog2(LOCK_TIMEOUT + RELOCK_WAIT + 2);
  localparam int STEP    = 2;

  localparam logic [3:0] POWERUP   = 4'd0;
  localparam logic [3:0] SW_STOP   = 4'd1;
  localparam logic [3:0] SW_SELECT = 4'd2;
  localparam logic [3:0] SW_RESET  = 4'd3;
  localparam logic [3:0] SW_START  = 4'd4;
  localparam logic [3:0] LOST      = 4'd5;
  localparam logic [3:0] LOCKING   = 4'd6;
  localparam logic [3:0] ALIGN     = 4'd7;
  localparam logic [3:0] RUN       = 4'd8;

  logic local_locked_sync;
  logic bunch_locked_sync;
  logic in_range_sync;
  logic align_done_sync;

  sync_level u_local_sync (.clk(ref_clk), .d(local_locked), .q(local_locked_sync));
  sync_level u_bunch_sync (.clk(ref_clk), .d(bunch_locked), .q(bunch_locked_sync));
  sync_level u_range_sync (.clk(ref_clk), .d(in_range),     .q(in_range_sync));
  sync_level u_align_sync (.clk(ref_clk), .d(align_done),   .q(align_done_sync));

  // power-on reset from the initial register values
  logic [4:0] por_count = '0;
  logic       por;

  always_ff @(posedge ref_clk)
    if (por)
      por_count <= por_count + 5'd1;

  assign por = (por_count != '1);

  logic [3:0]         state     = POWERUP;
  logic               to_local  = 1'b1;
  logic [TIMER_W-1:0] timer     = '0;
  logic               bunch_bad;

  assign bunch_bad = !in_range_sync || !bunch_locked_sync;

  always_ff @(posedge ref_clk) begin
    timer <= timer + TIMER_W'(1);

    case (state)
      POWERUP: begin
        timer <= '0;
        if (!por && local_locked_sync) begin
          to_local <= 1'b1;
          state    <= SW_STOP;
        end
      end

      // edge-clock switch. The edge clock is stopped first, so that the
      // CLKDIVF reset cannot cut a core_clk pulse, and CLKDIVF stays in reset
      // while the bridge changes input.
      SW_STOP: begin
        eclk_stop <= 1'b1;
        if (timer == TIMER_W'(STEP)) begin
          timer <= '0;
          state <= SW_SELECT;
        end
      end

      SW_SELECT: begin
        div_rst  <= 1'b1;
        eclk_sel <= to_local;
        if (timer == TIMER_W'(STEP)) begin
          timer <= '0;
          state <= SW_RESET;
        end
      end

      SW_RESET: begin
        div_rst <= 1'b0;
        if (timer == TIMER_W'(STEP)) begin
          timer <= '0;
          state <= SW_START;
        end
      end

      SW_START: begin
        eclk_stop <= 1'b0;
        if (timer == TIMER_W'(STEP)) begin
          timer <= '0;
          cfg_hold <= 1'b0;
          if (to_local) begin
            bunch_pll_rst <= 1'b1;
            state         <= LOST;
          end else begin
            align_request <= 1'b1;
            state         <= ALIGN;
          end
        end
      end

      // the bunch PLL stays in reset until the bunch clock has been in range
      // for RELOCK_WAIT cycles
      LOST: begin
        if (!in_range_sync)
          timer <= '0;
        if (timer == TIMER_W'(RELOCK_WAIT)) begin
          timer         <= '0;
          bunch_pll_rst <= 1'b0;
          state         <= LOCKING;
        end
      end

      LOCKING: begin
        if (!in_range_sync || timer == TIMER_W'(LOCK_TIMEOUT)) begin
          timer         <= '0;
          bunch_pll_rst <= 1'b1;
          state         <= LOST;
        end else if (bunch_locked_sync) begin
          timer    <= '0;
          to_local <= 1'b0;
          state    <= SW_STOP;
        end
      end

      ALIGN: begin
        if (bunch_bad || timer == TIMER_W'(ALIGN_TIMEOUT)) begin
          timer         <= '0;
          align_request <= 1'b0;
          to_local      <= 1'b1;
          state         <= SW_STOP;
        end else if (align_done_sync) begin
          lost      <= 1'b0;
          loss_hold <= 1'b0;
          state     <= RUN;
        end
      end

      RUN: begin
        timer <= '0;
        if (bunch_bad) begin
          lost          <= 1'b1;
          loss_hold     <= 1'b1;
          align_request <= 1'b0;
          to_local      <= 1'b1;
          state         <= SW_STOP;
        end
      end

      default:
        state <= POWERUP;
    endcase
  end

endmodule
// verilator lint_on PROCASSINIT
