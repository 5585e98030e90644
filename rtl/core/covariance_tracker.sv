module covariance_tracker
  import board_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_cfg,
  input  logic                                              rst_loss,
  input  logic [1:0]                                        phase,

  // reference flag of the window in the bank selector, bit 0 of the pattern
  input  logic                                              ref_filled,

  // windows of the normalizer's select stage
  input  logic [NUM_ENGINES-1:0]                            sel_valid,
  input  logic [NUM_ENGINES-1:0][WINDOW-1:0][1:0]           sel_gain,
  input  logic [NUM_ENGINES-1:0][WINDOW-1:0][SAMPLE_W-1:0]  sel_sample,
  input  logic [NUM_ENGINES-1:0][1:0]                       sel_flags,

  input  logic [4:0]                                        period,
  input  logic [5:1][11:0]                                  weight,
  input  logic [7:0]                                        dwell,
  input  logic [2:0][31:0]                                  up,
  input  logic [2:0][31:0]                                  down,

  output logic [31:0]                                       stat,
  output logic [31:0]                                       periods,
  output logic [WINDOW-1:0][31:0]                           acf,
  output logic [1:0]                                        chosen,
  output logic                                              move,
  output logic                                              decision
);

  localparam int ACC_W      = 48;
  localparam int TOTAL_W    = 64;
  localparam int MIN_PERIOD = 7;
  localparam int MAX_PERIOD = 23;
  localparam int LAGS       = WINDOW;

  // The flag of window j is held from phase 1 of crossing j+3 to phase 0 of
  // j+4. Two stages that shift at phase 2 hold it through crossing j+5,
  // where the picked samples of window j sit.
  logic [1:0] visit_line;
  logic       visit;

  always_ff @(posedge clk)
    if (rst_loss)
      visit_line <= '0;
    else if (phase == 2'd2)
      visit_line <= {visit_line[0], !ref_filled};

  assign visit = visit_line[1];

  // group of three channels, one engine
  logic [2:0] group;

  always_ff @(posedge clk)
    if (rst_loss)
      group <= '0;
    else if (phase == 2'd1 && visit)
      group <= group + 3'd1;

  // usable windows, every gain code high (00)
  logic [NUM_ENGINES-1:0] clean;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_clean
    assign clean[e] = sel_valid[e] && (sel_flags[e] == 2'b00) && (sel_gain[e] == '0);
  end

  logic [WINDOW-1:0][SAMPLE_W-1:0] pick_sample;
  logic                            pick_clean;

  always_ff @(posedge clk) begin
    pick_sample <= sel_sample[group];
    pick_clean  <= clean[group];
  end

  // The select stage gives slots 1, 2 and 0 in phases 0, 1 and 2 here. Slots
  // 1 and 2 are held so that the products follow in channel order 3g, 3g+1,
  // 3g+2, which decides the period in which each window is counted.
  logic [WINDOW-1:0][SAMPLE_W-1:0] hold_sample [1:2];
  logic                            hold_take [1:2];
  logic [WINDOW-1:0][SAMPLE_W-1:0] operand;
  logic                            operand_take;

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      hold_sample[1] <= pick_sample;
      hold_take[1]   <= pick_clean && visit;
    end
    if (phase == 2'd1) begin
      hold_sample[2] <= pick_sample;
      hold_take[2]   <= pick_clean && visit;
    end
  end

  always_comb
    case (phase)
      2'd2:    {operand, operand_take} = {pick_sample, pick_clean && visit};
      2'd0:    {operand, operand_take} = {hold_sample[1], hold_take[1]};
      default: {operand, operand_take} = {hold_sample[2], hold_take[2]};
    endcase

  // products y[5] * y[5-l], two cycles in the multiplier
  logic [1:0]         use_line;
  logic signed [35:0] product [LAGS];

  always_ff @(posedge clk)
    if (rst_loss)
      use_line <= '0;
    else
      use_line <= {use_line[0], operand_take};

  for (genvar l = 0; l < LAGS; l++) begin : g_lag
    engine_multiplier u_mult (
      .clk (clk),
      .a   (18'(signed'(operand[WINDOW-1]))),
      .b   (18'(signed'(operand[WINDOW-1-l]))),
      .p   (product[l])
    );
  end

  // accumulators and used-window count
  logic signed [ACC_W-1:0] sum [LAGS];
  logic [31:0]             count, last_count;
  logic                    period_end, period_done;
  logic [4:0]              period_used;

  // one copy of the end flag per lag, each clearing 48 flops
  (* keep *) logic [LAGS-1:0] restart;

  // Above 2^23 windows of full-scale products R_0 would pass 2^47, so
  // longer periods are cut to 23.
  assign period_used = (period < 5'(MIN_PERIOD)) ? 5'(MIN_PERIOD) :
                       (period > 5'(MAX_PERIOD)) ? 5'(MAX_PERIOD) : period;
  assign period_done = use_line[1] && ((period_end ? '0 : count) >= last_count);

  always_ff @(posedge clk)
    last_count <= (32'(1) << period_used) - 32'd1;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAGS; l++)
      sum[l] <= (restart[l] ? '0 : sum[l]) + (use_line[1] ? ACC_W'(product[l]) : '0);
    count      <= (period_end ? '0 : count) + 32'(use_line[1]);
    period_end <= period_done;
    restart    <= {LAGS{period_done}};
    if (rst_loss) begin
      for (int l = 0; l < LAGS; l++)
        sum[l] <= '0;
      count      <= '0;
      period_end <= 1'b0;
      restart    <= '0;
    end
  end

  // The statistic of a closed period is formed serially in P + 66 cycles
  // while the next period fills. Used windows come at most one per cycle,
  // so a period of at least 2^7 windows leaves the cycles this takes.
  typedef enum logic [1:0] {IDLE, SCALE, SHIFT, DECIDE} stage_t;

  stage_t                            stage;
  logic signed [ACC_W-1:0]           snap [LAGS];
  logic signed [TOTAL_W-1:0]         total, result;
  logic [11:0]                       snap_weight [1:5];
  logic [4:0]                        snap_period, shift_left;
  logic [3:0]                        bit_index;
  logic [2:0]                        lag;
  logic signed [ACC_W-1:0]           addend;
  logic                              weight_bit, first, double, adding;
  logic                              scaled, scaled_q, shift_on;

  // The weights shift left once per bit, so the bit in use is always bit 11.
  always_ff @(posedge clk) begin
    addend     <= snap[lag];
    weight_bit <= snap_weight[lag][11];
    first      <= (lag == 3'd1) && (bit_index == 4'd11);
    double     <= (lag == 3'd1);
    adding     <= (stage == SCALE);
    scaled     <= (stage == SCALE && lag == 3'd5 && bit_index == 4'd0);
    scaled_q   <= scaled;
  end

  always_ff @(posedge clk) begin
    case (stage)
      IDLE:
        if (period_end) begin
          for (int l = 0; l < LAGS; l++)
            snap[l] <= sum[l];
          for (int l = 1; l <= 5; l++)
            snap_weight[l] <= weight[l];
          snap_period <= period_used;
          bit_index   <= 4'd11;
          lag         <= 3'd1;
          stage       <= SCALE;
        end

      // Horner over the weight bits, MSB first, lags 1 to 5 within each bit
      SCALE:
        if (lag == 3'd5) begin
          lag <= 3'd1;
          for (int l = 1; l <= 5; l++)
            snap_weight[l] <= snap_weight[l] << 1;
          if (bit_index == 4'd0) begin
            shift_left <= snap_period;
            stage      <= SHIFT;
          end else
            bit_index <= bit_index - 4'd1;
        end else
          lag <= lag + 3'd1;

      // The fixed part of the shift by P + 8 is taken when STAT is latched.
      // The shift enable is a register of its own because it reaches 352 flops.
      SHIFT:
        if (scaled)
          ;
        else if (scaled_q)
          shift_on <= (shift_left != '0);
        else if (shift_on) begin
          shift_left <= shift_left - 5'd1;
          if (shift_left == 5'd1)
            shift_on <= 1'b0;
        end else
          stage <= DECIDE;

      DECIDE:
        stage <= IDLE;

      default:
        stage <= IDLE;
    endcase
    if (shift_on) begin
      result <= result >>> 1;
      for (int l = 0; l < LAGS; l++)
        snap[l] <= snap[l] >>> 1;
    end
    if (scaled_q)
      result <= total;
    if (adding)
      total <= (first ? '0 : double ? (total <<< 1) : total) + (weight_bit ? TOTAL_W'(addend) : '0);
    if (rst_loss) begin
      stage    <= IDLE;
      shift_on <= 1'b0;
    end
  end

  // Results. No saturation is built, because |y| <= 4095 bounds R_l by
  // 2^(P+24) and the wrapped 48 bits, so ACF_l and STAT always fit in 32 bits.
  logic decided;

  assign decided = (stage == DECIDE);

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      stat    <= '0;
      acf     <= '0;
      periods <= '0;
    end else if (decided) begin
      stat    <= result[39:8];
      periods <= periods + 32'd1;
      for (int l = 0; l < LAGS; l++)
        acf[l] <= snap[l][31:0];
    end
  end

  // Bin decision in three steps after the statistic: thresholds of the
  // chosen bin, the comparisons and the next dwell count, then the move.
  logic [2:0]  decide_line;
  logic [31:0] up_now, down_now;
  logic        go_up, go_down;
  logic [1:0]  target, last_target;
  logic [7:0]  agree, agree_next;

  always_ff @(posedge clk) begin
    if (rst_loss)
      decide_line <= '0;
    else
      decide_line <= {decide_line[1:0], decided};
    up_now   <= up[chosen];
    down_now <= down[(chosen == 2'd0) ? 2'd0 : chosen - 2'd1];
    go_up    <= (chosen != 2'd3) && ($signed({stat[31], stat}) >= $signed({1'b0, up_now}));
    go_down  <= (chosen != 2'd0) && ($signed({stat[31], stat}) < $signed({1'b0, down_now}));
    target   <= go_up ? chosen + 2'd1 : chosen - 2'd1;
    agree_next <= (agree != 8'd0 && (go_up ? chosen + 2'd1 : chosen - 2'd1) == last_target) ?
                  ((agree == 8'hFF) ? agree : agree + 8'd1) : 8'd1;
  end

  always_ff @(posedge clk) begin
    move     <= 1'b0;
    decision <= !rst_loss && decide_line[2];
    if (rst_loss) begin
      agree       <= '0;
      last_target <= '0;
    end else if (decide_line[2]) begin
      last_target <= target;
      if (!go_up && !go_down)
        agree <= '0;
      else if (agree_next >= dwell) begin
        agree <= '0;
        move  <= 1'b1;
      end else
        agree <= agree_next;
    end
    if (rst_cfg)
      chosen <= '0;
    else if (!rst_loss && decide_line[2] && (go_up || go_down) && agree_next >= dwell)
      chosen <= target;
  end

endmodule
