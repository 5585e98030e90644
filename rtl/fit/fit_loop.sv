module fit_loop (
  input  logic                    clk,
  input  logic                    rst,

  // launch, taken at the end of the launch cycle
  input  logic                    launch,
  input  logic [4:0][12:0]        launch_sample,
  input  logic [4:0][1:0]         launch_gain,
  input  logic [1:0]              launch_clean,
  input  logic [4:0]              launch_channel,
  input  logic [11:0]             launch_crossing,
  input  logic                    launch_late,
  input  logic                    launch_second,
  input  logic [7:0]              launch_row,

  // gain factors, one LUT RAM per gain
  input  logic                    kappa_we,
  input  logic [4:0]              kappa_channel,
  input  logic [1:0]              kappa_gain,
  input  logic [16:0]             kappa_data,

  // table ports, the address is registered inside the RAM
  output logic [9:0]              weights_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0]            weights_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              recip_addr,
  input  logic [16:0]             recip_data,

  // third amplitude, in the cycle of the fourth step
  output logic                    amp_valid,
  output logic                    amp_ok,
  output logic                    amp_late,
  output logic [19:0]             amp_value,
  output logic [4:0]              amp_channel,
  output logic [11:0]             amp_crossing,
  output logic [1:0]              amp_offset,

  // finished fit with its time, in the cycle of the seventh step
  output logic                    done_valid,
  output logic                    done_ok,
  output logic                    done_late,
  output logic                    done_second,
  output logic [4:0]              done_channel,
  output logic [11:0]             done_crossing,
  output logic [23:0]             done_energy,
  output logic [15:0]             done_time
);

  typedef struct packed {
    logic              valid;
    logic [1:0]        iteration;
    logic [1:0]        clean;
    logic [4:0]        channel;
    logic [11:0]       crossing;
    logic              late;
    logic              second;
    logic              ok;
    logic [7:0]        row;
    logic [4:0][17:0]  unit;
    logic [3:0]        shift_a;
    logic [3:0]        shift_b;
    logic [23:0]       amp;
    logic [28:0]       slope;
    logic              clamp;
    logic              clamp_high;
  } context_t;

  context_t stage0, stage1, stage2, stage3, stage4, stage5, stage6;

  // gain factors, one LUT RAM per gain read at the launch channel
  logic [16:0] kappa_high [32];
  logic [16:0] kappa_medium [32];
  logic [16:0] kappa_low [32];
  logic [2:0][16:0] kappa_row;

  initial
    for (int c = 0; c < 32; c++) begin
      kappa_high[c]   = '0;
      kappa_medium[c] = '0;
      kappa_low[c]    = '0;
    end

  always_ff @(posedge clk) begin
    if (kappa_we && kappa_gain == 2'd0)
      kappa_high[kappa_channel] <= kappa_data;
    if (kappa_we && kappa_gain == 2'd1)
      kappa_medium[kappa_channel] <= kappa_data;
    if (kappa_we && kappa_gain == 2'd2)
      kappa_low[kappa_channel] <= kappa_data;
  end

  assign kappa_row = {kappa_low[launch_channel], kappa_medium[launch_channel], kappa_high[launch_channel]};

  // rescale, samples aligned so that sample 0 is the oldest one used
  logic [4:0][17:0] scale_y, scale_kappa;
  logic [4:0][35:0] scale_product;

  always_comb
    for (int i = 0; i < 5; i++) begin
      logic [12:0] y;
      logic [1:0]  g;
      y = (launch_clean == 2'd2) ? launch_sample[i] :
          (launch_clean == 2'd1) ? ((i < 4) ? launch_sample[(i + 1) % 5] : '0) :
                                   ((i < 3) ? launch_sample[(i + 2) % 5] : '0);
      g = (launch_clean == 2'd2) ? launch_gain[i] :
          (launch_clean == 2'd1) ? ((i < 4) ? launch_gain[(i + 1) % 5] : '0) :
                                   ((i < 3) ? launch_gain[(i + 2) % 5] : '0);
      scale_y[i]     = 18'($signed(y));
      scale_kappa[i] = {1'b0, (g == 2'd3) ? 17'd0 : kappa_row[g]};
    end

  for (genvar i = 0; i < 5; i++) begin : g_scale
    fit_multiplier #(.INPUT_CLK("CLK0"), .OUTPUT_CLK("NONE")) u_mult (
      .clk, .a(scale_y[i]), .b(scale_kappa[i]), .p(scale_product[i])
    );
  end

  // Step 1: the rescale products rounded to u, and the weights row, both
  // registered in the fabric beside the product multipliers.
  logic [4:0][17:0] unit_now, unit_kept, unit_used;
  logic [9:0][35:0] product;
  logic [9:0][17:0] product_a, product_b;
  logic [179:0]     weights_q;

  assign unit_kept = stage0.unit;
  assign unit_used = stage1.unit;

  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar i = 0; i < 5; i++) begin : g_unit
    logic [35:0] scaled;
    assign scaled      = scale_product[i];
    assign unit_now[i] = (stage0.iteration == 2'd1) ? scaled[29:12] + 18'(scaled[11]) : unit_kept[i];
  end
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    weights_q <= weights_data[179:0];

  always_comb
    for (int i = 0; i < 5; i++) begin
      product_a[i]     = weights_q[18*i +: 18];
      product_a[i + 5] = weights_q[90 + 18*i +: 18];
      product_b[i]     = unit_used[i];
      product_b[i + 5] = unit_used[i];
    end

  // Step 2: the products and the first level of each adder tree, with the
  // rounding term. The multipliers have no registers, so that the shift by
  // the row exponent fits into step 3.
  for (genvar i = 0; i < 10; i++) begin : g_product
    fit_multiplier #(.INPUT_CLK("NONE"), .INPUTB_CLK("NONE"), .OUTPUT_CLK("NONE")) u_mult (
      .clk, .a(product_a[i]), .b(product_b[i]), .p(product[i])
    );
  end

  logic signed [2:0][37:0] part_a, part_b;

  always_ff @(posedge clk) begin
    logic signed [37:0] round_a, round_b;
    round_a = (stage1.shift_a == 0) ? 38'sd0 : 38'sd1 <<< (stage1.shift_a - 4'd1);
    round_b = (stage1.shift_b == 0) ? 38'sd0 : 38'sd1 <<< (stage1.shift_b - 4'd1);
    part_a[0] <= 38'($signed(product[0])) + 38'($signed(product[1]));
    part_a[1] <= 38'($signed(product[2])) + 38'($signed(product[3]));
    part_a[2] <= 38'($signed(product[4])) + round_a;
    part_b[0] <= 38'($signed(product[5])) + 38'($signed(product[6]));
    part_b[1] <= 38'($signed(product[7])) + 38'($signed(product[8]));
    part_b[2] <= 38'($signed(product[9])) + round_b;
  end

  // step 3: the rest of the trees and the shift by the row exponents
  logic signed [38:0] shifted_a, shifted_b;

  always_ff @(posedge clk) begin
    logic signed [38:0] sum_a, sum_b;
    sum_a = 39'($signed(part_a[0])) + 39'($signed(part_a[1])) + 39'($signed(part_a[2]));
    sum_b = 39'($signed(part_b[0])) + 39'($signed(part_b[1])) + 39'($signed(part_b[2]));
    shifted_a <= sum_a >>> stage2.shift_a;
    shifted_b <= sum_b >>> stage2.shift_b;
  end

  // Step 4: saturate, position e of the leading one of A and the 8 bits
  // below it, which address the reciprocal table. The leading one is found
  // on the unsaturated value beside the saturation.
  logic signed [23:0] amp;
  logic signed [27:0] slope;
  logic               positive, over;
  logic [4:0]         exponent;

  function automatic logic [4:0] leading_one(input logic [22:0] value);
    logic [31:0] word;
    logic [4:0]  position;
    word = {9'd0, value};
    position[4] = |word[31:16];
    word = position[4] ? {16'd0, word[31:16]} : word;
    position[3] = |word[15:8];
    word = position[3] ? {8'd0, word[31:8]} : word;
    position[2] = |word[7:4];
    word = position[2] ? {4'd0, word[31:4]} : word;
    position[1] = |word[3:2];
    word = position[1] ? {2'd0, word[31:2]} : word;
    position[0] = word[1];
    return position;
  endfunction

  // the bits below the leading one, picked by a one-hot mark of it
  function automatic logic [7:0] below_one(input logic [22:0] value);
    logic [30:0] padded;
    logic [7:0]  picked;
    logic        higher;
    padded = {value, 8'd0};
    picked = '0;
    higher = 1'b0;
    for (int b = 22; b >= 0; b--) begin
      if (value[b] && !higher)
        picked = picked | padded[b +: 8];
      higher = higher || value[b];
    end
    return picked;
  endfunction

  always_comb begin
    if (shifted_a[38:23] == '0 || shifted_a[38:23] == '1)
      amp = shifted_a[23:0];
    else
      amp = shifted_a[38] ? 24'sh800000 : 24'sh7FFFFF;
    if (shifted_b[38:27] == '0 || shifted_b[38:27] == '1)
      slope = shifted_b[27:0];
    else
      slope = shifted_b[38] ? 28'sh8000000 : 28'sh7FFFFFF;
    positive   = !shifted_a[38] && (shifted_a != '0);
    over       = positive && (shifted_a[37:23] != '0);
    exponent   = over ? 5'd22 : positive ? leading_one(shifted_a[22:0]) : 5'd0;
    recip_addr = over ? 8'd255 : positive ? below_one(shifted_a[22:0]) : 8'd0;
  end

  logic [4:0] exponent_q;

  always_ff @(posedge clk)
    exponent_q <= exponent;

  assign amp_valid    = stage3.valid && (stage3.iteration == 2'd3);
  assign amp_ok       = stage3.ok && positive;
  assign amp_late     = stage3.late;
  assign amp_value    = (amp[23:19] == '0) ? amp[19:0] : 20'd524287;
  assign amp_channel  = stage3.channel;
  assign amp_crossing = stage3.crossing;
  assign amp_offset   = (stage3.row >= 8'd160) ? 2'd3 : 2'((stage3.row + 8'd32) >> 6);

  // Step 5: B is shifted so that B times the reciprocal has its binary point
  // at bit 31 for every exponent. A B too large for 33 bits moves the time
  // past either end of the table, so only its sign is kept.
  logic signed [50:0] slope_aligned;
  logic               slope_fits;
  logic [1:0][35:0]   divide;

  always_comb begin
    slope_aligned = 51'($signed(stage4.slope)) <<< (5'd22 - exponent_q);
    slope_fits    = (slope_aligned[50:32] == '0) || (slope_aligned[50:32] == '1);
  end

  // Step 6: both products and their sum. The multipliers have no output
  // register, so that the sum of the next row and the time fits in this
  // step and step 7 keeps only the clamp before the weights address.
  fit_multiplier #(.INPUT_CLK("CLK0"), .OUTPUT_CLK("NONE")) u_divide_high (
    .clk, .a(18'($signed(slope_aligned[32:17]))), .b({1'b0, recip_data}), .p(divide[1])
  );

  fit_multiplier #(.INPUT_CLK("CLK0"), .OUTPUT_CLK("NONE")) u_divide_low (
    .clk, .a({1'b0, slope_aligned[16:0]}), .b({1'b0, recip_data}), .p(divide[0])
  );

  // The row and the time both come from one sum. The low product adds 2^13
  // for the rounding of the time step and 2^21 for the rounding of the row,
  // which sits below the current row at bit 22.
  logic signed [35:0] update;

  always_ff @(posedge clk) begin
    logic [20:0] low;
    low    = {3'd0, {1'b0, divide[0][33:30]} + 5'd1, divide[0][29:17]};
    update <= $signed(divide[1]) + $signed({6'd0, stage5.row, 1'b1, low});
  end


  // step 7: clamp, the next weights row
  logic signed [13:0] row_raw;
  logic signed [21:0] time_raw;
  logic [7:0]         row_next;
  logic [15:0]        time_next;

  always_comb begin
    row_raw   = 14'(update >>> 22);
    time_raw  = 22'(update >>> 14) - 22'sd128;
    if (stage6.clamp) begin
      row_next  = stage6.clamp_high ? 8'd255 : 8'd0;
      time_next = stage6.clamp_high ? 16'd65280 : 16'd0;
    end else begin
      row_next  = (row_raw < 0) ? 8'd0 : (row_raw > 14'sd255) ? 8'd255 : row_raw[7:0];
      time_next = (time_raw < 0) ? 16'd0 : (time_raw > 22'sd65280) ? 16'd65280 : time_raw[15:0];
    end
  end

  logic continuing;
  assign continuing = stage6.valid && (stage6.iteration != 2'd3);

  // context line, one register per step
  always_ff @(posedge clk) begin
    stage1         <= stage0;
    stage1.unit    <= unit_now;
    stage1.shift_a <= weights_data[183:180];
    stage1.shift_b <= weights_data[187:184];
    stage1.ok      <= stage0.ok && weights_data[188];
    stage2         <= stage1;
    stage3         <= stage2;
    stage4         <= stage3;
    stage4.amp     <= amp;
    stage4.slope   <= -29'($signed(slope));
    stage4.ok      <= stage3.ok && positive;
    stage5            <= stage4;
    stage5.clamp      <= !slope_fits;
    stage5.clamp_high <= !stage4.slope[28];
    stage6            <= stage5;

    if (launch) begin
      stage0           <= '0;
      stage0.valid     <= 1'b1;
      stage0.iteration <= 2'd1;
      stage0.clean     <= launch_clean;
      stage0.channel   <= launch_channel;
      stage0.crossing  <= launch_crossing;
      stage0.late      <= launch_late;
      stage0.second    <= launch_second;
      stage0.ok        <= 1'b1;
      stage0.row       <= launch_row;
    end else begin
      stage0           <= stage6;
      stage0.valid     <= continuing;
      stage0.iteration <= stage6.iteration + 2'd1;
      stage0.row       <= row_next;
    end

    if (rst) begin
      stage0.valid <= 1'b0;
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
      stage4.valid <= 1'b0;
      stage5.valid <= 1'b0;
      stage6.valid <= 1'b0;
    end
  end

  assign weights_addr = launch ? {launch_clean, launch_row} : {stage6.clean, row_next};

  assign done_valid    = stage6.valid && (stage6.iteration == 2'd3);
  assign done_ok       = stage6.ok;
  assign done_late     = stage6.late;
  assign done_second   = stage6.second;
  assign done_channel  = stage6.channel;
  assign done_crossing = stage6.crossing;
  assign done_energy   = stage6.amp;
  assign done_time     = time_next;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && launch && continuing)
      $error("fit_loop: launch into a busy context");
`endif

endmodule
