module tower_sum
  import board_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic                                   amp_valid,
  input  logic [1:0]                             amp_slot,
  input  logic [NUM_ENGINES-1:0][AMP_W-1:0]      amp,
  input  logic [NUM_ENGINES-1:0]                 amp_clipped,
  input  logic                                   xing_bcr,
  input  logic                                   xing_link_error,
  input  logic                                   xing_unaligned,

  input  logic [3:0]                             tower_shift,

  // template fit, held for the crossing in which the window is rounded
  input  logic [NUM_TOWERS-1:0][22:0]            fit_sum,
  input  logic [NUM_TOWERS-1:0]                  fit_forced,

  output logic [NUM_TOWERS-1:0][TOWER_W-1:0]     tower,
  output logic [NUM_TOWERS-1:0]                  tower_flag,
  output logic                                   frame_bcr,
  output logic                                   frame_link_error
);

  localparam int SUM_W = AMP_W + 4;

  // two engines per tower, the three slots arrive in the order 1, 2, 0
  logic [NUM_TOWERS-1:0][SUM_W-1:0] pair, total;
  logic [NUM_TOWERS-1:0]            pair_clip, total_clip;
  logic                             pair_valid, pair_last;
  logic [1:0]                       pair_slot;
  logic                             pair_bcr, pair_link_error, pair_unaligned;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TOWERS; k++) begin
      logic [SUM_W-1:0] left, right;
      left  = (amp_valid && !amp_clipped[2*k])   ? SUM_W'($signed(amp[2*k]))   : '0;
      right = (amp_valid && !amp_clipped[2*k+1]) ? SUM_W'($signed(amp[2*k+1])) : '0;
      pair[k]      <= left + right;
      pair_clip[k] <= amp_valid && (amp_clipped[2*k] || amp_clipped[2*k+1]);
    end
    pair_slot       <= amp_slot;
    pair_bcr        <= xing_bcr;
    pair_link_error <= xing_link_error;
    pair_unaligned  <= xing_unaligned;
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= amp_valid;
  end

  assign pair_last = pair_valid && (pair_slot == 2'd0);

  logic [NUM_TOWERS-1:0][SUM_W-1:0] acc;
  logic [NUM_TOWERS-1:0]            acc_clip;
  logic                             total_valid, total_bcr, total_link_error, total_unaligned;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TOWERS; k++) begin
      if (pair_slot == 2'd1) begin
        acc[k]      <= pair[k];
        acc_clip[k] <= pair_clip[k];
      end else begin
        acc[k]      <= acc[k] + pair[k];
        acc_clip[k] <= acc_clip[k] || pair_clip[k];
      end
      if (pair_last) begin
        total[k]      <= acc[k] + pair[k];
        total_clip[k] <= acc_clip[k] || pair_clip[k];
      end
    end
    if (pair_last) begin
      total_bcr        <= pair_bcr;
      total_link_error <= pair_link_error;
      total_unaligned  <= pair_unaligned;
    end
    if (rst)
      total_valid <= 1'b0;
    else
      total_valid <= pair_last;
  end

  // fit amplitudes join at the rounding step, then shift and clamp
  logic [NUM_TOWERS-1:0][SUM_W-1:0] rounded, scaled;
  logic [NUM_TOWERS-1:0]            rounded_clip, scaled_clip;
  logic [NUM_TOWERS-1:0]            rounded_forced, scaled_forced;
  logic                             rounded_valid, scaled_valid;
  logic [2:0]                       rounded_side, scaled_side;
  logic [3:0]                       rounded_shift;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TOWERS; k++) begin
      rounded[k] <= total[k] + SUM_W'(fit_sum[k]) +
                    ((tower_shift == 0) ? '0 : SUM_W'(1) << (tower_shift - 4'd1));
      scaled[k]  <= $signed(rounded[k]) >>> rounded_shift;
    end
    rounded_shift <= tower_shift;
    rounded_clip  <= total_clip;
    scaled_clip   <= rounded_clip;
    rounded_forced <= fit_forced;
    scaled_forced  <= rounded_forced;
    rounded_side  <= {total_bcr, total_link_error, total_unaligned};
    scaled_side   <= rounded_side;
    if (rst) begin
      rounded_valid <= 1'b0;
      scaled_valid  <= 1'b0;
    end else begin
      rounded_valid <= total_valid;
      scaled_valid  <= rounded_valid;
    end
  end

  // Words hold from one crossing to the next. Towers and flags read zero
  // while any link is unaligned, and the link error bit stays set until the
  // first window after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      tower            <= '0;
      tower_flag       <= '0;
      frame_bcr        <= 1'b0;
      frame_link_error <= 1'b1;
    end else if (scaled_valid) begin
      for (int k = 0; k < NUM_TOWERS; k++) begin
        logic signed [SUM_W-1:0] value;
        logic over;
        value = $signed(scaled[k]);
        over  = value > $signed(SUM_W'((1 << TOWER_W) - 1));
        if (scaled_side[0]) begin
          tower[k]      <= '0;
          tower_flag[k] <= 1'b0;
        end else begin
          tower[k]      <= (over || scaled_forced[k]) ? {TOWER_W{1'b1}} : (value < 0) ? '0 :
                           value[TOWER_W-1:0];
          tower_flag[k] <= over || scaled_clip[k] || scaled_forced[k];
        end
      end
      frame_bcr        <= scaled_side[2];
      frame_link_error <= scaled_side[1];
    end
  end

endmodule
