module link_align
  import board_pkg::*;
#(
  parameter int ARRIVAL_OFFSET = 2083
) (
  input  logic                           clk,
  input  logic                           rst,

  // deserializer outputs, oldest bit in bit 3
  input  logic [3:0]                     frame_bits,
  input  logic [LANES-1:0][3:0]          lane_bits,

  // quasi-static configuration, core crossing count and grid state
  input  logic [LANES-1:0][6:0]          lane_offset,
  input  logic [2:0]                     crossing,
  input  logic [2:0]                     johnson,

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

  // bit_count already holds this cycle's four bits, and the emit flag and
  // word select are registered beside it, so the 126 word multiplexers are
  // driven straight from registers. A slip lands one cycle after its request.
  logic [4:0]                    bit_count;
  logic [4:0]                    count_next;
  logic                          slip;
  logic [LANES:0][16:0]          history;
  logic [LANES:0][16:0]          history_next;
  logic [LANES:0][WORD_W-1:0]    gear_word;
  logic                          gear_valid;
  logic [1:0]                    gear_left;
  logic                          emit;
  logic [1:0]                    word_select;
  logic [4:0]                    bit_rest;

  assign bit_rest   = emit ? bit_count - 5'd14 : bit_count;
  assign count_next = bit_rest + (slip ? 5'd3 : 5'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_count   <= 5'd4;
      emit        <= 1'b0;
      word_select <= '0;
      gear_valid  <= 1'b0;
      gear_left   <= '0;
    end else begin
      bit_count   <= count_next;
      emit        <= (count_next >= 5'd14);
      word_select <= count_next[1:0] + 2'd2;
      gear_valid  <= emit;
      if (emit)
        gear_left <= word_select;
    end
  end

  for (genvar i = 0; i <= LANES; i++) begin : g_gear
    logic [3:0] bits;

    assign bits            = (i == LANES) ? frame_bits : lane_bits[i % LANES];
    assign history_next[i] = {history[i][12:0], bits};

    always_ff @(posedge clk) begin
      history[i] <= history_next[i];
      if (emit)
        case (word_select)
          2'd1:    gear_word[i] <= history_next[i][14:1];
          2'd2:    gear_word[i] <= history_next[i][15:2];
          2'd3:    gear_word[i] <= history_next[i][16:3];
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

  // core grid vernier
  //
  // The six Johnson states of two core crossings change 14 thirds of a bit
  // apart and the link clock samples them every 12, so their six changes
  // land on six different offsets into a link cycle. The sum of the cycles
  // at which states 1 to 5 are first seen after state 0 then places the
  // start of the even crossing to two thirds of a bit, whatever the CLKDIVF
  // phase. The sum, its mark and its crossing are kept together, because a
  // metastable sample moves the mark and the sum at once.
  logic [2:0] johnson_last;
  logic [2:0] since;
  logic [3:0] since_sum;
  logic [2:0] even_crossing;
  logic [3:0] grid_age;
  logic [3:0] grid_sum;
  logic [2:0] grid_crossing;

  always_ff @(posedge clk) begin
    johnson_last <= johnson;
    if (since != 3'd7)
      since <= since + 3'd1;
    if (grid_age != 4'd15)
      grid_age <= grid_age + 4'd1;

    if (johnson != johnson_last)
      case (johnson)
        3'b000: begin
          since     <= '0;
          since_sum <= '0;
        end
        3'b011: begin
          even_crossing <= crossing;
          since_sum     <= since_sum + {1'b0, since};
        end
        3'b100: begin
          grid_sum      <= since_sum + {1'b0, since};
          grid_age      <= {1'b0, since} + 4'd1;
          grid_crossing <= even_crossing;
        end
        default:
          since_sum <= since_sum + {1'b0, since};
      endcase
  end

  // bits from the grid mark to the last bit of the word
  logic [5:0] arrival_bits;
  logic [3:0] arrival_sum;
  logic [2:0] arrival_crossing;

  always_ff @(posedge clk) begin
    arrival_bits     <= {grid_age, 2'b00} - {4'd0, gear_left};
    arrival_sum      <= grid_sum;
    arrival_crossing <= grid_crossing;
  end

  // Fine judgement, in 1/42 ps. The last bit is sampled the centre tap's
  // delay after its centre at the pins, so that delay is taken off before
  // the position is cut into crossings at the pins.
  localparam int THIRD    = 25_000;
  localparam int BIT      = 3 * THIRD;
  localparam int CROSSING = 14 * BIT;
  localparam int TAP      = 25 * 42;

  function automatic int floor_div(input int a, input int b);
    return (a < 0) ? -((-a + b - 1) / b) : a / b;
  endfunction

  localparam int OFFSET        = 42 * ARRIVAL_OFFSET;
  localparam int OFFSET_WHOLE  = floor_div(OFFSET, CROSSING);
  localparam int OFFSET_PART   = OFFSET - OFFSET_WHOLE * CROSSING;

  // Bits from the mark to the centre at the pins, plus 14, for each grid
  // sum. The 34 thirds hold the IDDRX2F and synchronizer latencies and take
  // the centre of the two-third step that the sum allows.
  function automatic logic [5:0] grid_bits(input logic [3:0] sum, input logic [6:0] tap);
    int position;
    int whole;
    int part;
    grid_bits = '0;
    for (int s = 10; s <= 15; s++)
      if (sum == 4'(s)) begin
        position  = (34 - 2 * s) * THIRD + OFFSET_PART;
        whole     = position / BIT;
        part      = position - whole * BIT;
        grid_bits = 6'(whole + 14 - ((int'(tap) > part / TAP) ? 1 : 0)
                                   - ((int'(tap) > (part + BIT) / TAP) ? 1 : 0));
      end
  endfunction

  logic [5:0] capture_bits;
  logic [3:0] capture_sum;
  logic [2:0] capture_crossing;
  logic [5:0] static_bits;
  logic [6:0] position;
  logic [2:0] whole_crossings;
  logic [3:0] aligned_age;

  // Every word is taken until the state is aligned, which leaves the word
  // that completed the alignment, and keeps the hunt decision off these
  // enables.
  always_ff @(posedge clk)
    if (word_valid && state != S_ALIGNED) begin
      meas_entry       <= write_ptr;
      capture_bits     <= arrival_bits;
      capture_sum      <= arrival_sum;
      capture_crossing <= arrival_crossing;
    end

  // Crossings are taken off the position one per cycle after the capture,
  // at most six of them, and aligned waits until they are done.
  always_ff @(posedge clk) begin
    static_bits <= grid_bits(capture_sum, centre_tap);
    if (aligned_age < 4'd2) begin
      position        <= {1'b0, capture_bits} + {1'b0, static_bits};
      whole_crossings <= '0;
    end else if (position >= 7'd14) begin
      position        <= position - 7'd14;
      whole_crossings <= whole_crossings + 3'd1;
    end
    meas_phase    <= position[3:0];
    meas_crossing <= capture_crossing + whole_crossings + 3'(OFFSET_WHOLE - 1);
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

  // aligned after the judged crossing has settled, low with the state
  always_ff @(posedge clk) begin
    if (rst || state != S_ALIGNED)
      aligned_age <= '0;
    else if (aligned_age != 4'd10)
      aligned_age <= aligned_age + 4'd1;
    aligned <= !rst && state == S_ALIGNED && aligned_age == 4'd10;
  end

  assign error_next = error_count + {2'b00, ~frame_ok} - {2'b00, error_history[63]};

  // the window counts only while aligned and is empty on entry
  always_ff @(posedge clk)
    if (state != S_ALIGNED) begin
      error_history <= '0;
      error_count   <= '0;
    end else if (word_valid) begin
      error_history <= {error_history[62:0], ~frame_ok};
      error_count   <= error_next;
    end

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
              state <= S_ALIGNED;
            end else begin
              good_count <= good_count + 7'd1;
              good_full  <= (good_count == 7'(GOOD_WORDS - 2));
            end
          end
        end

        S_ALIGNED: begin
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
