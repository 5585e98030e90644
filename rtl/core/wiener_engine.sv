module wiener_engine
  import board_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // window of one channel, one slot per cycle
  input  logic                              in_valid,
  input  logic [1:0]                        in_slot,
  input  logic                              in_bank,
  input  logic [1:0]                        in_peak_gain,
  input  logic [WINDOW-1:0][1:0]            in_gain,
  input  logic [WINDOW-1:0][SAMPLE_W-1:0]   in_sample,
  input  logic [1:0]                        in_flags,

  // shifts per peak gain
  input  logic [2:0][4:0]                   shift_a,
  input  logic [2:0][4:0]                   shift_p,

  // weight-loader port
  input  logic                              coef_we,
  input  logic [2:0]                        coef_pos,
  input  logic [COEF_ADDR_W-1:0]            coef_entry,
  input  logic [2*COEF_W-1:0]               coef_data,

  output logic                              out_valid,
  output logic [1:0]                        out_slot,
  output logic                              out_bank,
  output logic [1:0]                        out_peak_gain,
  output logic [1:0]                        out_flags,
  output logic signed [AMP_W-1:0]           out_amp,
  output logic signed [PED_W-1:0]           out_ped
);

  localparam int PROD_W = COEF_W + SAMPLE_W;
  localparam int SUM_W  = 35;
  localparam int DEPTH  = 10;

  // side information travels beside the arithmetic
  logic [DEPTH-1:0]      valid_pipe;
  logic [DEPTH-1:0][1:0] slot_pipe;
  logic [DEPTH-1:0]      bank_pipe;
  logic [DEPTH-1:0][1:0] gain_pipe;
  logic [DEPTH-1:0][1:0] flags_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      flags_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};
      flags_pipe <= {flags_pipe[DEPTH-2:0], in_flags};
    end
    slot_pipe <= {slot_pipe[DEPTH-2:0], in_slot};
    bank_pipe <= {bank_pipe[DEPTH-2:0], in_bank};
    gain_pipe <= {gain_pipe[DEPTH-2:0], in_peak_gain};
  end

  // coefficient address, one register per ram
  (* keep *) logic [WINDOW-1:0][COEF_ADDR_W-1:0] read_addr;
  logic [WINDOW-1:0][SAMPLE_W-1:0] sample_d1, sample_d2, sample_d3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++)
      read_addr[i] <= {in_bank, 2'b00, in_slot, in_peak_gain, in_gain[i]};
    sample_d1 <= in_sample;
    sample_d2 <= sample_d1;
    sample_d3 <= sample_d2;
  end

  // coefficient rams and multipliers
  logic signed [WINDOW-1:0][PROD_W-1:0] prod_a, prod_p;

  for (genvar i = 0; i < WINDOW; i++) begin : g_pos
    logic [2*COEF_W-1:0] ram [0:(1<<COEF_ADDR_W)-1];
    logic [2*COEF_W-1:0] ram_data, ram_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0]  full_a, full_p;
    /* verilator lint_on UNUSEDSIGNAL */

`ifndef SYNTHESIS
    initial for (int k = 0; k < (1 << COEF_ADDR_W); k++) ram[k] = '0;
`endif

    always_ff @(posedge clk) begin
      if (coef_we && coef_pos == 3'(i))
        ram[coef_entry] <= coef_data;
      ram_data <= ram[read_addr[i]];
    end

    always_ff @(posedge clk)
      ram_q <= ram_data;

    // operands registered at the block inputs, product at its output
    engine_multiplier u_mult_a (
      .clk (clk),
      .a   (ram_q[2*COEF_W-1:COEF_W]),
      .b   (18'(signed'(sample_d3[i]))),
      .p   (full_a)
    );

    engine_multiplier u_mult_p (
      .clk (clk),
      .a   (ram_q[COEF_W-1:0]),
      .b   (18'(signed'(sample_d3[i]))),
      .p   (full_p)
    );

    assign prod_a[i] = full_a[PROD_W-1:0];
    assign prod_p[i] = full_p[PROD_W-1:0];
  end

  // rounding constant, half of the last kept bit
  logic [4:0] shift_amt_a, shift_amt_p, shift_amt_a_d, shift_amt_p_d;
  logic signed [SUM_W-1:0] half_a, half_p;

  always_ff @(posedge clk) begin
    shift_amt_a <= shift_a[gain_pipe[2]];
    shift_amt_p <= shift_p[gain_pipe[2]];
    shift_amt_a_d <= shift_amt_a;
    shift_amt_p_d <= shift_amt_p;
    half_a <= (shift_amt_a == 0) ? '0 : SUM_W'(1) << (shift_amt_a - 5'd1);
    half_p <= (shift_amt_p == 0) ? '0 : SUM_W'(1) << (shift_amt_p - 5'd1);
  end

  // adder trees, the rounding constant enters as a seventh term
  logic signed [3:0][SUM_W-1:0] level1_a, level1_p;
  logic signed [1:0][SUM_W-1:0] level2_a, level2_p;
  logic signed [SUM_W-1:0]      sum_a, sum_p;
  logic [4:0]                   sum_shift_a, sum_shift_p, level1_shift_a, level1_shift_p;
  logic [4:0]                   level2_shift_a, level2_shift_p;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      level1_a[k] <= SUM_W'($signed(prod_a[2*k])) + SUM_W'($signed(prod_a[2*k+1]));
      level1_p[k] <= SUM_W'($signed(prod_p[2*k])) + SUM_W'($signed(prod_p[2*k+1]));
    end
    level1_a[3] <= half_a;
    level1_p[3] <= half_p;
    level1_shift_a <= shift_amt_a_d;
    level1_shift_p <= shift_amt_p_d;

    level2_a[0] <= level1_a[0] + level1_a[1];
    level2_a[1] <= level1_a[2] + level1_a[3];
    level2_p[0] <= level1_p[0] + level1_p[1];
    level2_p[1] <= level1_p[2] + level1_p[3];
    level2_shift_a <= level1_shift_a;
    level2_shift_p <= level1_shift_p;

    sum_a <= level2_a[0] + level2_a[1];
    sum_p <= level2_p[0] + level2_p[1];
    sum_shift_a <= level2_shift_a;
    sum_shift_p <= level2_shift_p;
  end

  // shift and saturate
  logic signed [SUM_W-1:0] scaled_a, scaled_p;

  always_ff @(posedge clk) begin
    scaled_a <= sum_a >>> sum_shift_a;
    scaled_p <= sum_p >>> sum_shift_p;
  end

  localparam logic signed [SUM_W-1:0] AMP_MAX = SUM_W'((1 <<< (AMP_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] AMP_MIN = -SUM_W'(1 <<< (AMP_W - 1));
  localparam logic signed [SUM_W-1:0] PED_MAX = SUM_W'((1 <<< (PED_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] PED_MIN = -SUM_W'(1 <<< (PED_W - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_amp <= '0;
      out_ped <= '0;
    end else begin
      if (scaled_a > AMP_MAX)      out_amp <= AMP_MAX[AMP_W-1:0];
      else if (scaled_a < AMP_MIN) out_amp <= AMP_MIN[AMP_W-1:0];
      else                         out_amp <= scaled_a[AMP_W-1:0];
      if (scaled_p > PED_MAX)      out_ped <= PED_MAX[PED_W-1:0];
      else if (scaled_p < PED_MIN) out_ped <= PED_MIN[PED_W-1:0];
      else                         out_ped <= scaled_p[PED_W-1:0];
    end
  end

  assign out_valid     = valid_pipe[DEPTH-1];
  assign out_slot      = slot_pipe[DEPTH-1];
  assign out_bank      = bank_pipe[DEPTH-1];
  assign out_peak_gain = gain_pipe[DEPTH-1];
  assign out_flags     = flags_pipe[DEPTH-1];

endmodule
