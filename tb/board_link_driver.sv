`timescale 1ps/1ps

module board_link_driver (
  input  logic              bunch_clk,
  input  logic              enable,
  input  int                period_ps,
  input  int                phase_ps,
  input  logic [8*14-1:0]   words,
  output logic              bit_clk,
  output logic              frame,
  output logic [7:0]        lane
);

  // lane skew against the frame lane, set by the testbench before the first edge
  int skew_ps [0:7];

  initial begin
    bit_clk = 1'b0;
    frame = 1'b0;
    lane = '0;
    for (int m = 0; m < 8; m++)
      skew_ps[m] = 0;
  end

  task automatic wait_until(input real target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  task automatic emit_frame(input real start, input real bit_ps);
    for (int k = 0; k < 14; k++) begin
      wait_until(start + k * bit_ps);
      frame = (k < 7);
      wait_until(start + (k + 0.5) * bit_ps);
      bit_clk = (k % 2 == 0);
    end
  endtask

  task automatic emit_lane(input int m, input real start, input real bit_ps,
                           input logic [13:0] word);
    for (int k = 0; k < 14; k++) begin
      wait_until(start + k * bit_ps + skew_ps[m]);
      lane[m] = word[13 - k];
    end
  endtask

  // The word whose last bit ends phase_ps after the next edge starts phase_ps
  // after this one, and its bits follow the bunch period of this crossing.
  always @(posedge bunch_clk)
    if (enable)
      fork
        emit_frame($realtime + phase_ps, period_ps / 14.0);
      join_none

  for (genvar m = 0; m < 8; m++) begin : g_lane
    always @(posedge bunch_clk)
      if (enable)
        fork
          emit_lane(m, $realtime + phase_ps, period_ps / 14.0, words[m*14 +: 14]);
        join_none
  end

endmodule
