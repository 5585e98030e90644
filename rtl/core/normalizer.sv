module normalizer
  import board_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic [1:0]                                    xphase,

  input  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0]   link_word,
  input  logic [NUM_LINKS-1:0][LANES-1:0]               link_gain_error,
  input  logic [NUM_LINKS-1:0]                          link_frame_error,
  input  logic [NUM_LINKS-1:0]                          link_aligned,
  input  logic                                          bcr,

  input  logic [NUM_CHANNELS-1:0][2:0][CODE_W-1:0]      pedestal,

  // one window per engine and cycle, slot = xphase of the select cycle
  output logic [NUM_ENGINES-1:0]                        sel_valid,
  output logic [NUM_ENGINES-1:0][1:0]                   sel_slot,
  output logic [NUM_ENGINES-1:0][1:0]                   sel_peak_gain,
  output logic [NUM_ENGINES-1:0][WINDOW-1:0][1:0]       sel_gain,
  output logic [NUM_ENGINES-1:0][WINDOW-1:0][SAMPLE_W-1:0] sel_sample,
  output logic [NUM_ENGINES-1:0][1:0]                   sel_flags,
  output logic [NUM_ENGINES-1:0][2:0]                   sel_peak_pos,

  // every channel's window after the shift, for the template fit
  output logic [NUM_CHANNELS-1:0][WINDOW-1:0][SAMPLE_W-1:0] win_sample,
  output logic [NUM_CHANNELS-1:0][WINDOW-1:0][1:0]      win_gain,
  output logic [NUM_CHANNELS-1:0][WINDOW-1:0]           win_clip,
  output logic [NUM_CHANNELS-1:0][WINDOW-1:0]           win_error,

  // per crossing, held from phase 1 to phase 0
  output logic                                          xing_bcr,
  output logic                                          xing_link_error,
  output logic                                          xing_unaligned
);

  // Each engine's channels follow a copy of the crossing phase of their own.
  // A copy is loaded while the loss reset is asserted, which covers every
  // alignment of xphase, and then counts from its own state, so synthesis
  // cannot merge the copies and none drives logic across the die.
  logic [NUM_ENGINES-1:0][1:0] phase;
  logic [NUM_ENGINES-1:0]      engine_step;
  logic                        step;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_phase
    always_ff @(posedge clk)
      if (rst)
        phase[e] <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
      else
        phase[e] <= (phase[e] == 2'd2) ? 2'd0 : phase[e] + 2'd1;

    assign engine_step[e] = (phase[e] == 2'd0);
  end

  assign step = engine_step[0];

  // normalize and shift into the six-sample windows, position 5 newest
  logic [NUM_LINKS-1:0][WINDOW-1:0]                  win_frame_error;
  logic [NUM_CHANNELS-1:0]                           new_error;
  logic [2:0]                                        fill;

  function automatic logic [1:0] gain_max(logic [WINDOW-1:0][1:0] gains);
    gain_max = '0;
    for (int i = 0; i < WINDOW; i++)
      if (gains[i] > gain_max)
        gain_max = gains[i];
  endfunction

  // The peak gain and the window flags are kept in registers of their own,
  // updated with the shift, so that the select stage below reduces nothing
  // over the window.
  logic [NUM_CHANNELS-1:0][1:0] win_peak;
  logic [NUM_CHANNELS-1:0]      win_any_clip, win_any_error;
  logic [NUM_LINKS-1:0]         frame_seen;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic [WORD_W-1:0]   word;
    logic [1:0]          gain, new_gain;
    logic                clip;
    logic [SAMPLE_W-1:0] sample;
    assign word = link_word[c / LANES][c % LANES];
    assign gain = word[WORD_W-1:CODE_W];
    assign clip = (gain == GAIN_LOW) && (word[CODE_W-1:0] == {CODE_W{1'b1}});
    assign new_error[c] = (gain == GAIN_ILLEGAL) || link_gain_error[c / LANES][c % LANES];
    assign new_gain = new_error[c] ? GAIN_HIGH : gain;

    logic [CODE_W-1:0]   ped;

    assign ped    = (gain == GAIN_HIGH) ? pedestal[c][0] :
                    (gain == GAIN_MEDIUM) ? pedestal[c][1] : pedestal[c][2];
    assign sample = {1'b0, word[CODE_W-1:0]} - {1'b0, ped};

    always_ff @(posedge clk) begin
      if (rst) begin
        win_sample[c]    <= '0;
        win_gain[c]      <= '0;
        win_clip[c]      <= '0;
        win_error[c]     <= '0;
        win_peak[c]      <= '0;
        win_any_clip[c]  <= 1'b0;
        win_any_error[c] <= 1'b0;
      end else if (engine_step[c / SLOTS]) begin
        win_sample[c]    <= {new_error[c] ? SAMPLE_W'(0) : sample, win_sample[c][WINDOW-1:1]};
        win_gain[c]      <= {new_gain,     win_gain[c][WINDOW-1:1]};
        win_clip[c]      <= {clip,         win_clip[c][WINDOW-1:1]};
        win_error[c]     <= {new_error[c], win_error[c][WINDOW-1:1]};
        win_peak[c]      <= gain_max({new_gain, win_gain[c][WINDOW-1:1]});
        win_any_clip[c]  <= clip || (|win_clip[c][WINDOW-1:1]);
        win_any_error[c] <= new_error[c] || (|win_error[c][WINDOW-1:1]) || frame_seen[c / LANES];
      end
    end
  end

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_link
    assign frame_seen[n] = link_frame_error[n] || (|win_frame_error[n][WINDOW-1:1]);

    always_ff @(posedge clk)
      if (rst)
        win_frame_error[n] <= '0;
      else if (step)
        win_frame_error[n] <= {link_frame_error[n], win_frame_error[n][WINDOW-1:1]};
  end

  always_ff @(posedge clk)
    if (rst)
      fill <= '0;
    else if (step && fill != 3'(WINDOW))
      fill <= fill + 3'd1;

  // crossing status
  always_ff @(posedge clk) begin
    if (rst) begin
      xing_bcr        <= 1'b0;
      xing_link_error <= 1'b1;
      xing_unaligned  <= 1'b1;
    end else if (step) begin
      xing_bcr        <= bcr;
      xing_link_error <= !(&link_aligned) || (|link_frame_error) || (|new_error);
      xing_unaligned  <= !(&link_aligned);
    end
  end

  // select one channel per engine, peak gain is the lowest legal gain
  localparam int KEY_W = 3 + SAMPLE_W;

  function automatic logic [KEY_W-1:0] peak_key(logic legal, logic [1:0] gain,
                                                 logic [SAMPLE_W-1:0] sample);
    return {legal, gain, ~sample[SAMPLE_W-1], sample[SAMPLE_W-2:0]};
  endfunction

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic [WINDOW-1:0][SAMPLE_W-1:0] hold_sample, pick_sample;
    logic [WINDOW-1:0][1:0]          hold_gain, pick_gain;
    logic [WINDOW-1:0]               hold_error, pick_error;
    logic [1:0]                      hold_peak, pick_peak;
    logic                            hold_clip, pick_clip;
    logic                            hold_bad, pick_bad;
    logic                            second;
    logic [WINDOW-1:0]               sel_legal;

    localparam int C0 = SLOTS * e;
    localparam int C1 = C0 + 1;
    localparam int C2 = C0 + 2;

    // Slots 2 and 0 are picked a cycle after their window last changed, so
    // they wait in a hold register and only slot 1 comes straight from the
    // window. The hold register clears with the window to stay exact
    // through a reset.
    assign second = (phase[e] == 2'd1);

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_sample <= '0;
        hold_gain   <= '0;
        hold_error  <= '0;
        hold_peak   <= '0;
        hold_clip   <= 1'b0;
        hold_bad    <= 1'b0;
      end else if (second) begin
        hold_sample <= win_sample[C2];
        hold_gain   <= win_gain[C2];
        hold_error  <= win_error[C2];
        hold_peak   <= win_peak[C2];
        hold_clip   <= win_any_clip[C2];
        hold_bad    <= win_any_error[C2];
      end else begin
        hold_sample <= win_sample[C0];
        hold_gain   <= win_gain[C0];
        hold_error  <= win_error[C0];
        hold_peak   <= win_peak[C0];
        hold_clip   <= win_any_clip[C0];
        hold_bad    <= win_any_error[C0];
      end
    end

    assign pick_sample = second ? win_sample[C1]    : hold_sample;
    assign pick_gain   = second ? win_gain[C1]      : hold_gain;
    assign pick_error  = second ? win_error[C1]     : hold_error;
    assign pick_peak   = second ? win_peak[C1]      : hold_peak;
    assign pick_clip   = second ? win_any_clip[C1]  : hold_clip;
    assign pick_bad    = second ? win_any_error[C1]  : hold_bad;

    always_ff @(posedge clk) begin
      sel_slot[e]      <= phase[e];
      sel_peak_gain[e] <= pick_peak;
      sel_gain[e]      <= pick_gain;
      sel_sample[e]    <= pick_sample;
      sel_legal        <= ~pick_error;
      if (rst) begin
        sel_valid[e] <= 1'b0;
        sel_flags[e] <= '0;
      end else begin
        sel_valid[e] <= (fill == 3'(WINDOW)) && (phase[e] != 2'd3);
        sel_flags[e] <= {pick_bad, pick_clip};
      end
    end

    // peak position: lowest gain, then largest code, then lowest position
    logic [2:0][KEY_W-1:0] pair_key;
    logic [2:0][2:0]       pair_pos;

    for (genvar k = 0; k < 3; k++) begin : g_pair
      logic [KEY_W-1:0] left, right;

      assign left  = peak_key(sel_legal[2*k],   sel_gain[e][2*k],   sel_sample[e][2*k]);
      assign right = peak_key(sel_legal[2*k+1], sel_gain[e][2*k+1], sel_sample[e][2*k+1]);

      always_ff @(posedge clk) begin
        if (right > left) begin
          pair_key[k] <= right;
          pair_pos[k] <= 3'(2*k+1);
        end else begin
          pair_key[k] <= left;
          pair_pos[k] <= 3'(2*k);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pair_key[1] > pair_key[0]) begin
        sel_peak_pos[e] <= (pair_key[2] > pair_key[1]) ? pair_pos[2] : pair_pos[1];
      end else begin
        sel_peak_pos[e] <= (pair_key[2] > pair_key[0]) ? pair_pos[2] : pair_pos[0];
      end
    end
  end

endmodule
