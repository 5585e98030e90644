`timescale 1ps/1ps

module board_ol_monitor #(
  parameter int SAMPLE_DELAY_PS = 1042,
  parameter int LOCK_WORDS = 4
) (
  input  logic       ol_clk,
  input  logic       ol_frame,
  input  logic [3:0] ol_lane,
  input  logic       bunch_clk,
  input  int         pin_crossing
);

  // last word found
  event        word_done;
  logic [11:0] frame_word;
  logic [11:0] tower [0:3];
  int          word_crossing;
  real         word_time;
  real         word_offset;

  // status
  logic        locked;
  int          words_seen;
  int          frame_errors;
  int          relocks;
  real         last_edge_time;
  real         max_gap;
  logic        gap_armed;

  // first pause of ol_clk while armed
  int          pauses;
  real         pause_begin;
  real         pause_end;
  logic [4:0]  pause_lanes;
  int          pause_changes;
  int          boundary_losses;

  logic        clk_late;
  logic [11:0] shift [0:4];
  int          bit_crossing [0:11];
  real         bit_time [0:11];
  real         bit_offset [0:11];
  real         last_bunch_edge;
  int          rise_crossing;
  real         rise_time;
  real         rise_offset;
  longint      bit_count;
  int          phase;
  int          good_run [0:11];
  int          bad_run;

  function automatic logic frame_ok(input logic [11:0] w);
    return w[11:9] == 3'b110 && ^w == 1'b0;
  endfunction

  // sample in the middle of each bit, one quarter clock after the edge
  assign #(SAMPLE_DELAY_PS) clk_late = ol_clk;

  initial begin
    locked = 1'b0;
    words_seen = 0;
    frame_errors = 0;
    relocks = 0;
    bit_count = 0;
    bad_run = 0;
    max_gap = 0.0;
    last_edge_time = 0.0;
    gap_armed = 1'b0;
    pauses = 0;
    pause_begin = 0.0;
    pause_end = 0.0;
    boundary_losses = 0;
    pause_changes = 0;
    last_bunch_edge = 0.0;
    for (int i = 0; i < 12; i++)
      good_run[i] = 0;
    for (int i = 0; i < 5; i++)
      shift[i] = '0;
  end

  always @(posedge bunch_clk)
    last_bunch_edge = $realtime;

  always @(posedge ol_clk) begin
    rise_crossing = pin_crossing;
    rise_time = $realtime;
    rise_offset = $realtime - last_bunch_edge;
  end

  // clock gap and the first pause
  always @(ol_clk) begin
    if (gap_armed && $realtime - last_edge_time > max_gap)
      max_gap = $realtime - last_edge_time;
    if (gap_armed && $realtime - last_edge_time > 20000.0) begin
      if (pauses == 0) begin
        pause_begin = last_edge_time;
        pause_end = $realtime;
        pause_lanes = {ol_frame, ol_lane};
      end
      pauses++;
    end
    last_edge_time = $realtime;
  end

  always @(ol_frame, ol_lane)
    if (gap_armed && pauses == 0 && $realtime - last_edge_time > 5000.0)
      pause_changes++;

  always @(clk_late) begin
    shift[0] = {shift[0][10:0], ol_frame};
    for (int k = 0; k < 4; k++)
      shift[k+1] = {shift[k+1][10:0], ol_lane[k]};
    for (int i = 0; i < 11; i++) begin
      bit_crossing[i] = bit_crossing[i+1];
      bit_time[i] = bit_time[i+1];
      bit_offset[i] = bit_offset[i+1];
    end
    bit_crossing[11] = rise_crossing;
    bit_time[11] = rise_time;
    bit_offset[11] = rise_offset;
    bit_count++;

    // a word starts on a rising edge, so it ends on a falling-edge sample
    if (clk_late == 1'b0) begin
      phase = bit_count % 12;
      if (!locked) begin
        if (frame_ok(shift[0]))
          good_run[phase]++;
        else
          good_run[phase] = 0;
        if (good_run[phase] >= LOCK_WORDS) begin
          locked = 1'b1;
          bad_run = 0;
          relocks++;
          for (int i = 0; i < 12; i++)
            good_run[i] = (i == phase) ? LOCK_WORDS : 0;
          $display("%t ol_monitor: word boundary found at bit %0d of 12, frame %h", $realtime, phase,
                   shift[0]);
        end
      end else if (good_run[phase] > 0) begin
        if (!frame_ok(shift[0])) begin
          frame_errors++;
          bad_run++;
          if (bad_run >= 2) begin
            locked = 1'b0;
            good_run[phase] = 0;
            boundary_losses++;
            $display("%t ol_monitor: word boundary lost", $realtime);
          end
        end else begin
          bad_run = 0;
        end
        frame_word = shift[0];
        for (int k = 0; k < 4; k++)
          tower[k] = shift[k+1];
        word_crossing = bit_crossing[0];
        word_time = bit_time[0];
        word_offset = bit_offset[0];
        words_seen++;
        -> word_done;
      end
    end
  end

endmodule
