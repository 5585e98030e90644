module link_align
  import board_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // deserializer outputs, oldest bit in bit 3
  input  logic [3:0]                     frame_bits,
  input  logic [LANES-1:0][3:0]          lane_bits,

  // quasi-static configuration and core crossing count
  input  logic [LANES-1:0][6:0]          lane_offset,
  input  logic [2:0]                     crossing,

  // delay lines, index LANES is the frame lane
  output logic                           delay_loadn,
  output logic [LANES:0]                 delay_move,
  output logic [LANES:0]                 delay_direction,

  // link fifo write port
  output logic                           fifo_write,
  output logic [2:0]                     fifo_addr,
  output logic [LANES*WORD_W:0]          fifo_data,

  // alignment result, stable while aligned is high
  output logic                           aligned,
  output logic [2:0]                     meas_entry,
  output logic [2:0]                     meas_crossing,
  output logic [3:0]                     meas_phase,
  output logic [6:0]                     centre_tap
);

  localparam int TAPS        = 128;
  localparam int HALF_EYE    = 36;
  localparam int SETTLE      = 8;
  localparam int CHECKS      = 2;
  localparam int GOOD_WORDS  = 64;
  localparam int BAD_WORDS   = 4;
  localparam int MAX_SLIPS   = 2 * WORD_W;

  localparam logic [WORD_W-1:0] FRAME_WORD = 14'b11111110000000;

  typedef enum logic [2:0] {
    S_SWEEP_MOVE,
    S_SWEEP_WAIT,
    S_SWEEP_CHECK,
    S_SWEEP_EVAL,
    S_CENTRE,
    S_HUNT,
    S_ALIGNED
  } state_t;

  state_t state;

  // tap stepping
  logic [LANES:0][6:0] tap_now;
  logic [LANES:0][6:0] tap_goal;
  logic [1:0]          step_phase;
  logic [6:0]          frame_goal;
  logic                lanes_follow;
  logic                taps_settled;

  // goals and the settled flag are registered, so a new goal is seen three
  // cycles late and the states that wait on taps_settled restart their count
  for (genvar i = 0; i < LANES; i++) begin : g_goal
    logic signed [8:0] sum;

    assign sum = $signed({2'b00, frame_goal}) + $signed({{2{lane_offset[i][6]}}, lane_offset[i]});

    always_ff @(posedge clk)
      tap_goal[i] <= (!lanes_follow || sum[8]) ? 7'd0 :
                     sum[7]                    ? 7'd127 : sum[6:0];
  end

  always_ff @(posedge clk)
    tap_goal[LANES] <= frame_goal;

  logic [LANES:0] lane_settled;

  always_ff @(posedge clk) begin
    for (int i = 0; i <= LANES; i++)
      lane_settled[i] <= (tap_now[i] == tap_goal[i]);
    taps_settled <= &lane_settled;
  end

  // DIRECTION is set one cycle ahead of the MOVE pulse and held through it
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_loadn     <= 1'b0;
      delay_move      <= '0;
      delay_direction <= '0;
      step_phase      <= '0;
      for (int i = 0; i <= LANES; i++)
        tap_now[i] <= '0;
    end else begin
      delay_loadn <= 1'b1;
      step_phase  <= step_phase + 2'd1;
      case (step_phase)
        2'd0:
          for (int i = 0; i <= LANES; i++)
            delay_direction[i] <= (tap_goal[i] < tap_now[i]);
        2'd1:
          for (int i = 0; i <= LANES; i++)
            delay_move[i] <= (tap_goal[i] != tap_now[i]) &&
                             (delay_direction[i] == (tap_goal[i] < tap_now[i]));
        2'd2:
          for (int i = 0; i <= LANES; i++) begin
            delay_move[i] <= 1'b0;
            if (delay_move[i])
              tap_now[i] <= delay_direction[i] ? tap_now[i] - 7'd1 : tap_now[i] + 7'd1;
          end
        default: ;
      endcase
    end
  end

  // gearbox, 4 bits in and 14 bits out, shared word boundary

  // bit_count already holds this cycle's four bits, so the word select comes
  // straight from a register, and a slip lands one cycle after its request
  logic [4:0]                    bit_count;
  logic                          slip;
  logic [LANES:0][16:0]          history;
  logic [LANES:0][16:0]          history_next;
  logic [LANES:0][WORD_W-1:0]    gear_word;
  logic                          gear_valid;
  logic [1:0]                    gear_left;
  logic                          emit;
  logic [4:0]                    bit_rest;

  assign emit     = (bit_count >= 5'd14);
  assign bit_rest = emit ? bit_count - 5'd14 : bit_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_count  <= 5'd4;
      gear_valid <= 1'b0;
      gear_left  <= '0;
    end else begin
      bit_count  <= bit_rest + (slip ? 5'd3 : 5'd4);
      gear_valid <= emit;
      if (emit)
        gear_left <= bit_rest[1:0];
    end
  end

  for (genvar i = 0; i <= LANES; i++) begin : g_gear
    logic [3:0] bits;

    assign bits            = (i == LANES) ? frame_bits : lane_bits[i % LANES];
    assign history_next[i] = {history[i][12:0], bits};

    always_ff @(posedge clk) begin
      history[i] <= history_next[i];
      if (emit)
        case (bit_count)
          5'd15:   gear_word[i] <= history_next[i][14:1];
          5'd16:   gear_word[i] <= history_next[i][15:2];
          5'd17:   gear_word[i] <= history_next[i][16:3];
          default: gear_word[i] <= history_next[i][13:0];
        endcase
    end
  end

  // frame check and arrival phase are registered one stage behind the
  // gearbox, and the training and the fifo write work from that stage,
  // where gear_word still holds the same word
  logic word_valid;
  logic frame_ok;

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= gear_valid;
    frame_ok <= (gear_word[LANES] == FRAME_WORD);
  end

  // link fifo write, one entry per word
  logic [2:0] write_ptr;

  always_ff @(posedge clk)
    if (rst)
      write_ptr <= '0;
    else if (word_valid)
      write_ptr <= write_ptr + 3'd1;

  assign fifo_write = word_valid;
  assign fifo_addr  = write_ptr;
  assign fifo_data  = {~frame_ok, gear_word[LANES-1:0]};

  // arrival phase against the even core crossings
  logic [2:0] crossing_last;
  logic [2:0] mark_crossing;
  logic [2:0] since_mark;

  always_ff @(posedge clk) begin
    crossing_last <= crossing;
    if (crossing != crossing_last && !crossing[0]) begin
      since_mark    <= '0;
      mark_crossing <= crossing;
    end else if (since_mark != 3'd7) begin
      since_mark <= since_mark + 3'd1;
    end
  end

  // phase and crossing step for each {since_mark, gear_left}, as a table to
  // keep carry chains out of this path
  function automatic logic [5:0] arrival_entry(input int index);
    int bits;
    bits = 4 * (index / 4) - index % 4;
    if (bits < 0)
      return {2'b11, 4'(bits + 14)};
    else if (bits < 14)
      return {2'b00, 4'(bits)};
    return {2'b01, 4'(bits - 14)};
  endfunction

  logic [5:0] arrival_code;
  logic [3:0] arrival_phase;
  logic [2:0] arrival_crossing;

  always_comb begin
    arrival_code = '0;
    for (int i = 0; i < 32; i++)
      if ({since_mark, gear_left} == 5'(i))
        arrival_code = arrival_entry(i);
  end

  always_ff @(posedge clk) begin
    arrival_phase    <= arrival_code[3:0];
    arrival_crossing <= mark_crossing + {arrival_code[5], arrival_code[5:4]};
  end

  // training
  logic [27:0] frame_window;
  logic [2:0]  period;

  always_ff @(posedge clk) begin
    frame_window <= {frame_window[23:0], frame_bits};
    period       <= (period == 3'd6 || rst) ? 3'd0 : period + 3'd1;
  end

  logic [6:0]  sweep_tap;
  logic [4:0]  wait_count;
  logic [1:0]  check_count;
  logic [27:0] pattern;
  logic        unstable;

  logic        in_run;
  logic        run_bounded;
  logic [6:0]  run_low;
  logic [27:0] run_pattern;
  logic        edge_seen;
  logic [6:0]  edge_tap;

  logic [6:0]  good_count;
  logic        good_full;
  logic [5:0]  slip_count;
  logic [1:0]  skip_words;
  logic [63:0] error_history;
  logic [2:0]  error_count;

  // sweep decision for the tap just measured
  logic       run_ends;
  logic       run_starts;
  logic       eye_found;
  logic [6:0] eye_centre;
  logic [7:0] eye_sum;
  logic       unused_half;

  // The pattern compare is registered. Both operands change only in
  // S_SWEEP_WAIT and S_SWEEP_EVAL, and S_SWEEP_CHECK lies between them for at
  // least seven cycles, so the compare is current whenever it is used.
  logic same_pattern;

  always_ff @(posedge clk)
    same_pattern <= (pattern == run_pattern);

  always_comb begin
    run_ends   = 1'b0;
    run_starts = 1'b0;
    if (unstable) begin
      run_ends = in_run;
    end else if (!(in_run && same_pattern)) begin
      run_ends   = in_run;
      run_starts = 1'b1;
    end
    eye_found  = run_ends && run_bounded;
  end

  // both centres are registered, because their inputs only change in
  // S_SWEEP_EVAL, at least 20 cycles before the next use
  always_ff @(posedge clk) begin
    eye_sum <= {1'b0, run_low} + {1'b0, sweep_tap} - 8'd1;
  end

  assign {eye_centre, unused_half} = eye_sum;

  // fallback when the sweep range holds only one edge of the eye
  logic [6:0] open_centre;

  always_ff @(posedge clk) begin
    if (in_run && run_bounded)
      open_centre <= (run_low > 7'(TAPS - 1 - HALF_EYE)) ? 7'(TAPS - 1) : run_low + 7'(HALF_EYE);
    else if (edge_seen)
      open_centre <= (edge_tap < 7'(HALF_EYE)) ? 7'd0 : edge_tap - 7'(HALF_EYE);
    else
      open_centre <= 7'(TAPS / 2);
  end

  logic [2:0] error_next;

  // aligned follows the state a cycle later, after the result registers
  always_ff @(posedge clk)
    aligned <= !rst && state == S_ALIGNED;

  assign error_next = error_count + {2'b00, ~frame_ok} - {2'b00, error_history[63]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= S_SWEEP_MOVE;
      frame_goal    <= '0;
      lanes_follow  <= 1'b0;
      sweep_tap     <= '0;
      wait_count    <= '0;
      check_count   <= '0;
      unstable      <= 1'b0;
      in_run        <= 1'b0;
      run_bounded   <= 1'b0;
      edge_seen     <= 1'b0;
      slip          <= 1'b0;
      good_count    <= '0;
      slip_count    <= '0;
      skip_words    <= '0;
      error_history <= '0;
      error_count   <= '0;
      good_full     <= 1'b0;
      centre_tap    <= '0;
    end else begin
      slip <= 1'b0;

      case (state)
        S_SWEEP_MOVE: begin
          frame_goal   <= sweep_tap;
          lanes_follow <= 1'b0;
          wait_count   <= '0;
          state        <= S_SWEEP_WAIT;
        end

        S_SWEEP_WAIT: begin
          if (!taps_settled)
            wait_count <= '0;
          else if (wait_count != 5'(SETTLE))
            wait_count <= wait_count + 5'd1;
          else if (period == 3'd6) begin
            pattern     <= frame_window;
            unstable    <= 1'b0;
            check_count <= '0;
            state       <= S_SWEEP_CHECK;
          end
        end

        S_SWEEP_CHECK: begin
          if (period == 3'd6) begin
            if (frame_window != pattern)
              unstable <= 1'b1;
            check_count <= check_count + 2'd1;
            if (check_count == 2'(CHECKS - 1))
              state <= S_SWEEP_EVAL;
          end
        end

        S_SWEEP_EVAL: begin
          if (run_ends && !run_bounded && !edge_seen) begin
            edge_seen <= 1'b1;
            edge_tap  <= sweep_tap;
          end
          if (unstable)
            in_run <= 1'b0;
          if (run_starts) begin
            in_run      <= 1'b1;
            run_low     <= sweep_tap;
            run_pattern <= pattern;
            run_bounded <= (sweep_tap != 0);
          end

          if (eye_found) begin
            frame_goal <= eye_centre;
            state      <= S_CENTRE;
          end else if (sweep_tap == 7'(TAPS - 1)) begin
            frame_goal <= open_centre;
            state      <= S_CENTRE;
          end else begin
            sweep_tap <= sweep_tap + 7'd1;
            state     <= S_SWEEP_MOVE;
          end
          wait_count <= '0;
        end

        S_CENTRE: begin
          lanes_follow <= 1'b1;
          centre_tap   <= frame_goal;
          good_count   <= '0;
          good_full    <= 1'b0;
          slip_count   <= '0;
          skip_words   <= 2'd2;
          if (!taps_settled)
            wait_count <= '0;
          else if (wait_count != 5'(SETTLE))
            wait_count <= wait_count + 5'd1;
          else
            state <= S_HUNT;
        end

        S_HUNT: begin
          if (word_valid) begin
            if (skip_words != 0) begin
              skip_words <= skip_words - 2'd1;
            end else if (!frame_ok) begin
              good_count <= '0;
              good_full  <= 1'b0;
              slip       <= 1'b1;
              skip_words <= 2'd2;
              slip_count <= slip_count + 6'd1;
              if (slip_count == 6'(MAX_SLIPS)) begin
                sweep_tap <= '0;
                in_run    <= 1'b0;
                edge_seen <= 1'b0;
                state     <= S_SWEEP_MOVE;
              end
            end else if (good_full) begin
              meas_entry       <= write_ptr;
              meas_crossing    <= arrival_crossing;
              meas_phase       <= arrival_phase;
              error_history    <= '0;
              error_count      <= '0;
              state            <= S_ALIGNED;
            end else begin
              good_count <= good_count + 7'd1;
              good_full  <= (good_count == 7'(GOOD_WORDS - 2));
            end
          end
        end

        S_ALIGNED: begin
          if (word_valid) begin
            error_history <= {error_history[62:0], ~frame_ok};
            error_count   <= error_next;
          end
          if (error_count == 3'(BAD_WORDS)) begin
            sweep_tap <= '0;
            in_run    <= 1'b0;
            edge_seen <= 1'b0;
            state     <= S_SWEEP_MOVE;
          end
        end

        default: state <= S_SWEEP_MOVE;
      endcase
    end
  end

endmodule
