module fit_request
  import board_pkg::*;
  import fit_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_cfg,
  input  logic                                              rst_loss,
  input  logic                                              fit_held,
  input  logic [1:0]                                        xphase,
  input  logic                                              enable,

  input  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0]       link_word,
  input  logic [NUM_CHANNELS-1:0][WINDOW-1:0][SAMPLE_W-1:0] win_sample,
  input  logic [NUM_CHANNELS-1:0][WINDOW-1:0][1:0]          win_gain,
  input  logic [NUM_CHANNELS-1:0][WINDOW-1:0]               win_clip,
  input  logic [NUM_CHANNELS-1:0][WINDOW-1:0]               win_error,

  // start table write from the register port
  input  logic                                              start_we,
  input  logic [10:0]                                       start_waddr,
  input  logic [7:0]                                        start_wdata,

  // Launches of a crossing, loaded at its boundary. The first launch of a
  // pipeline is its offset 0 slot, or the offset 2 slot of the crossing
  // before, which take the same fit cycle. The middle launch is the offset
  // 1 slot.
  output logic [PIPELINES-1:0]                              first_valid,
  output logic [PIPELINES-1:0][4:0]                         first_channel,
  output logic [PIPELINES-1:0][XING_W-1:0]                  first_crossing,
  output logic [PIPELINES-1:0]                              first_late,
  output logic [PIPELINES-1:0]                              first_second,
  output logic [PIPELINES-1:0][7:0]                         first_row,
  output logic [PIPELINES-1:0]                              mid_valid,
  output logic [PIPELINES-1:0][4:0]                         mid_channel,
  output logic [PIPELINES-1:0][XING_W-1:0]                  mid_crossing,
  output logic [PIPELINES-1:0]                              mid_late,
  output logic [PIPELINES-1:0][7:0]                         mid_row,
  output record_t [NUM_CHANNELS-1:0]                        request,
  output logic [XING_W-1:0]                                 crossing,
  output logic [1:0]                                        phase,

  // towers of the window being rounded that are forced to 4095
  output logic [NUM_TOWERS-1:0]                             forced,

  // counter steps, one cycle each crossing
  output logic                                              count_step,
  output logic [4:0]                                        launched_step,
  output logic [4:0]                                        deferred_step,
  output logic [4:0]                                        dropped_step,
  output logic [4:0]                                        unfitted_step,
  output logic                                              idle
);

  localparam int SLOT_COUNT = OFFSETS * PIPELINES;

  // assignment of the capture crossing, held for the crossing
  logic [SLOT_COUNT-1:0]              slot_valid, slot_late;
  logic [SLOT_COUNT-1:0][4:0]         slot_channel;
  logic [SLOT_COUNT-1:0][XING_W-1:0]  slot_crossing;

  // local crossing phase, loaded during the loss reset

  always_ff @(posedge clk)
    if (rst_loss)
      phase <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
    else
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  logic boundary;
  assign boundary = (phase == 2'd2);

  // input crossing of the words presented in phase 0
  always_ff @(posedge clk)
    if (rst_cfg)
      crossing <= '0;
    else if (boundary)
      crossing <= crossing + 1'b1;

  logic [2:0] fill;

  always_ff @(posedge clk)
    if (rst_loss)
      fill <= '0;
    else if (phase == 2'd0 && fill != 3'(WINDOW))
      fill <= fill + 3'd1;

  // requests of crossing c, from its link word and the window before the shift
  logic [NUM_CHANNELS-1:0] queued;
  logic [NUM_CHANNELS-1:0] eligible_now, eligible_q, unfitted_q, blocked_q;
  logic [NUM_CHANNELS-1:0][1:0] clean_q;
  logic [XING_W-1:0]       crossing_q;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_detect
    logic [WORD_W-1:0] word;
    logic              clip, asked;
    logic [2:0]        clean;

    assign word  = link_word[c / LANES][c % LANES];
    assign clip  = (word[WORD_W-1:CODE_W] == GAIN_LOW) && (word[CODE_W-1:0] == '1);
    assign asked = (fill == 3'(WINDOW)) && clip && !win_clip[c][WINDOW-1];

    always_comb begin
      logic run;
      clean = '0;
      run   = 1'b1;
      for (int i = WINDOW - 1; i >= 1; i--) begin
        run = run && !win_clip[c][i] && !win_error[c][i];
        if (run)
          clean = clean + 3'd1;
      end
    end

    assign eligible_now[c] = asked && (clean >= 3'd3) && enable && !queued[c];

    always_ff @(posedge clk) begin
      if (phase == 2'd0) begin
        eligible_q[c] <= eligible_now[c];
        unfitted_q[c] <= asked && ((clean < 3'd3) || !enable);
        blocked_q[c]  <= asked && (clean >= 3'd3) && enable && queued[c];
        clean_q[c]    <= 2'(clean - 3'd3);
      end
      if (rst_loss) begin
        eligible_q[c] <= 1'b0;
        unfitted_q[c] <= 1'b0;
        blocked_q[c]  <= 1'b0;
      end
    end
  end

  // free slots of the capture crossing from the launch history, bit i of
  // history holds a launch at fit cycle 2x - i
  logic [PIPELINES-1:0][14:0] history;
  logic [SLOT_COUNT-1:0]      free;

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_free
    localparam int D = s / PIPELINES;
    localparam int P = s % PIPELINES;
    if (D == 0) begin : g_first
      assign free[s] = !history[P][7] && !history[P][14] && !history[P][0];
    end else begin : g_later
      assign free[s] = !history[P][7 - D] && !history[P][14 - D];
    end
  end

  // Counts for the assignment, by groups of four channels in phase 0 and the
  // free slots from the history, which changes only at the boundary.
  logic [5:0][2:0]            quarter_q;
  logic [2:0][3:0]            octet_q;
  logic [SLOT_COUNT-1:0]      free_q;
  logic [SLOT_COUNT-1:0][2:0] free_rank_q;
  logic [2:0]                 free_count_q;

  always_ff @(posedge clk)
    if (phase == 2'd0) begin
      logic [2:0] running;
      crossing_q <= crossing;
      for (int q = 0; q < 6; q++)
        quarter_q[q] <= 3'(eligible_now[4*q]) + 3'(eligible_now[4*q+1]) + 3'(eligible_now[4*q+2]) +
                        3'(eligible_now[4*q+3]);
      for (int o = 0; o < 3; o++)
        octet_q[o] <= 4'(count_ones(NUM_CHANNELS'(eligible_now[8*o +: 8])));
      running = '0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        free_rank_q[s] <= running;
        running = running + 3'(free[s]);
      end
      free_count_q <= running;
      free_q       <= free;
    end

  // start addresses from the window and kept with each channel's record
  logic [NUM_CHANNELS-1:0][10:0] window_start, kept_start;

  // deferred queue, oldest first, operands stay in the channel's record
  logic [QUEUE_ENTRIES-1:0]             queue_valid;
  logic [QUEUE_ENTRIES-1:0][4:0]        queue_channel;
  logic [QUEUE_ENTRIES-1:0][XING_W-1:0] queue_crossing;
  logic [QUEUE_ENTRIES-1:0][10:0]       queue_start;
  logic [3:0]                           queue_count;

  // A channel stays blocked while its record may still be read: while it is
  // queued, and for the crossing after a queued entry took an offset 2 slot,
  // whose record is read one crossing late.
  always_comb begin
    queued = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++)
      if (queue_valid[e])
        queued[queue_channel[e]] = 1'b1;
    for (int p = 0; p < PIPELINES; p++)
      if (slot_valid[2*PIPELINES + p] && slot_late[2*PIPELINES + p])
        queued[slot_channel[2*PIPELINES + p]] = 1'b1;
  end

  // Assignment: candidate k takes the k-th free slot, the new requests in
  // channel order first, then the queue. The counts are formed in phase 1
  // and the choices in phase 2, and both take effect at the boundary.
  function automatic logic [4:0] count_ones(input logic [NUM_CHANNELS-1:0] bits);
    logic [5:0][2:0] quarter;
    for (int q = 0; q < 6; q++)
      quarter[q] = 3'(bits[4*q]) + 3'(bits[4*q+1]) + 3'(bits[4*q+2]) + 3'(bits[4*q+3]);
    return (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3])) +
           (5'(quarter[4]) + 5'(quarter[5]));
  endfunction

  // Phase 1: rank of every new request, and the pops and additions of the
  // queue from the difference d between free slots and new requests.
  logic [NUM_CHANNELS-1:0][4:0] rank_q;
  logic [3:0]                   pops_q, kept_q, added_q;
  logic [SLOT_COUNT*NUM_CHANNELS-1:0] pick_q;
  logic [QUEUE_ENTRIES*NUM_CHANNELS-1:0] place_q;
  logic [SLOT_COUNT-1:0]        take_new_q, take_queue_q;
  logic [SLOT_COUNT-1:0][2:0]   take_index_q;

  always_ff @(posedge clk)
    if (phase == 2'd1) begin
      logic [6:0][4:0] below;
      logic signed [5:0] d;
      logic [3:0] pops, kept, room;
      logic [NUM_CHANNELS-1:0][4:0] rank_now;
      below[0] = '0;
      for (int q = 0; q < 6; q++)
        below[q + 1] = below[q] + 5'(quarter_q[q]);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic [2:0] ahead;
        ahead = '0;
        for (int i = 0; i < 3; i++)
          if (i < c % 4)
            ahead = ahead + 3'(eligible_q[4 * (c / 4) + i]);
        rank_now[c] = below[c / 4] + 5'(ahead);
        rank_q[c]   <= rank_now[c];
        for (int s = 0; s < SLOT_COUNT; s++)
          pick_q[NUM_CHANNELS*s + c] <= eligible_q[c] && (below[c / 4] + 5'(ahead) == 5'(free_rank_q[s]));
      end
      for (int s = 0; s < SLOT_COUNT; s++) begin
        logic [4:0] count, queued_index;
        count           = 5'(octet_q[0]) + 5'(octet_q[1]) + 5'(octet_q[2]);
        queued_index    = 5'(free_rank_q[s]) - count;
        take_new_q[s]   <= free_q[s] && 5'(free_rank_q[s]) < count;
        take_queue_q[s] <= free_q[s] && 5'(free_rank_q[s]) >= count && queued_index < 5'(queue_count);
        take_index_q[s] <= 3'(queued_index);
      end
      d    = 6'(free_count_q) - (6'(octet_q[0]) + 6'(octet_q[1]) + 6'(octet_q[2]));
      pops = (d > 0) ? ((4'(d) < queue_count) ? 4'(d) : queue_count) : 4'd0;
      kept = (d > 0) ? ((4'(d) < queue_count) ? queue_count - 4'(d) : 4'd0) : queue_count;
      room = 4'(QUEUE_ENTRIES) - queue_count;
      pops_q      <= pops;
      kept_q      <= kept;
      added_q     <= (d < 0) ? ((4'(-d) < room) ? 4'(-d) : room) : 4'd0;

      // the new request of rank r goes to entry kept + r - free count
      for (int e = 0; e < QUEUE_ENTRIES; e++)
        for (int c = 0; c < NUM_CHANNELS; c++)
          place_q[NUM_CHANNELS*e + c] <= eligible_q[c] &&
            (rank_now[c] == 5'(e) - 5'(kept) + 5'(free_count_q));
    end

  // choices of phase 2
  logic [SLOT_COUNT-1:0]              assign_valid, assign_late;
  logic [SLOT_COUNT-1:0][4:0]         assign_channel;
  logic [SLOT_COUNT-1:0][XING_W-1:0]  assign_crossing;
  logic [SLOT_COUNT-1:0][10:0]        assign_start;
  logic [NUM_CHANNELS-1:0]            defer_accept, defer_drop;
  logic [4:0]                         launch_count;

  always_comb begin
    launch_count = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      assign_valid[s]    = take_new_q[s] || take_queue_q[s];
      assign_late[s]     = take_queue_q[s];
      assign_channel[s]  = '0;
      assign_crossing[s] = crossing_q;
      assign_start[s]    = '0;
      launch_count       = launch_count + 5'(take_new_q[s]);
      if (take_new_q[s]) begin
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (pick_q[NUM_CHANNELS*s + c]) begin
            assign_channel[s] = assign_channel[s] | 5'(c);
            assign_start[s]   = assign_start[s] | window_start[c];
          end
      end else if (take_queue_q[s]) begin
        assign_channel[s]  = queue_channel[take_index_q[s]];
        assign_crossing[s] = queue_crossing[take_index_q[s]];
        assign_start[s]    = queue_start[take_index_q[s]];
      end
    end

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic deferred;
      deferred        = eligible_q[c] && rank_q[c] >= 5'(free_count_q);
      defer_accept[c] = deferred && (rank_q[c] - 5'(free_count_q) < 5'(added_q));
      defer_drop[c]   = deferred && !(rank_q[c] - 5'(free_count_q) < 5'(added_q));
    end
  end

  // queue after the pops, then the new requests that found no slot, the
  // one of rank r at entry kept + r - free count
  always_ff @(posedge clk) begin
    if (boundary) begin
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        queue_valid[e]    <= 1'b0;
        queue_channel[e]  <= '0;
        queue_crossing[e] <= '0;
        queue_start[e]    <= '0;
        if (4'(e) < kept_q) begin
          queue_valid[e]    <= 1'b1;
          queue_channel[e]  <= queue_channel[3'(4'(e) + pops_q)];
          queue_crossing[e] <= queue_crossing[3'(4'(e) + pops_q)];
          queue_start[e]    <= queue_start[3'(4'(e) + pops_q)];
        end else if (4'(e) < kept_q + added_q) begin
          logic [4:0]  channel;
          logic [10:0] start;
          channel = '0;
          start   = '0;
          for (int c = 0; c < NUM_CHANNELS; c++)
            if (place_q[NUM_CHANNELS*e + c]) begin
              channel = channel | 5'(c);
              start   = start | window_start[c];
            end
          queue_valid[e]    <= 1'b1;
          queue_channel[e]  <= channel;
          queue_crossing[e] <= crossing_q;
          queue_start[e]    <= start;
        end
      end
      queue_count <= kept_q + added_q;
    end
    if (rst_loss || fit_held) begin
      queue_valid <= '0;
      queue_count <= '0;
    end
  end

  // window start addresses, after the shift position 4 holds sample c-1

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_start
    assign window_start[c] = start_address(win_sample[c][4], win_sample[c][3], win_gain[c][3]);
  end

  // Start rows of the launches, read at the boundary so that each row is on
  // a RAM output for the whole crossing. One copy serves the first launches
  // and one the middle launches, and a table write goes to both.
  logic [7:0]  first_ram [2048];
  logic [7:0]  mid_ram [2048];
  logic [PIPELINES-1:0][10:0] row_addr, mid_addr;

  initial begin
    $readmemh("rtl/fit/fit_start.mem", first_ram);
    $readmemh("rtl/fit/fit_start.mem", mid_ram);
  end

  always_comb
    for (int p = 0; p < PIPELINES; p++) begin
      row_addr[p] = slot_valid[2*PIPELINES + p] ? kept_start[slot_channel[2*PIPELINES + p]] : assign_start[p];
      mid_addr[p] = assign_start[PIPELINES + p];
    end

  logic [10:0] first_port, mid_port;
  assign first_port = start_we ? start_waddr : row_addr[0];
  assign mid_port   = start_we ? start_waddr : mid_addr[0];

  always_ff @(posedge clk) begin
    if (start_we)
      first_ram[first_port] <= start_wdata;
    else if (boundary)
      first_row[0] <= first_ram[first_port];
  end

  always_ff @(posedge clk)
    if (boundary)
      first_row[1] <= first_ram[row_addr[1]];

  always_ff @(posedge clk) begin
    if (start_we)
      mid_ram[mid_port] <= start_wdata;
    else if (boundary)
      mid_row[0] <= mid_ram[mid_port];
  end

  always_ff @(posedge clk)
    if (boundary)
      mid_row[1] <= mid_ram[mid_addr[1]];

  // records of new requests, kept until the channel's next one
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_record
    always_ff @(posedge clk)
      if (boundary && eligible_q[c]) begin
        request[c].sample <= {win_sample[c][4], win_sample[c][3], win_sample[c][2], win_sample[c][1],
                              win_sample[c][0]};
        request[c].gain   <= {win_gain[c][4], win_gain[c][3], win_gain[c][2], win_gain[c][1], win_gain[c][0]};
        request[c].clean  <= clean_q[c];
        kept_start[c]     <= window_start[c];
      end
  end

  // boundary: slots and history
  always_ff @(posedge clk) begin
    if (boundary) begin
      slot_valid    <= assign_valid;
      slot_channel  <= assign_channel;
      slot_crossing <= assign_crossing;
      slot_late     <= assign_late;
      for (int p = 0; p < PIPELINES; p++) begin
        first_second[p] <= slot_valid[2*PIPELINES + p];
        if (slot_valid[2*PIPELINES + p]) begin
          first_valid[p]    <= 1'b1;
          first_channel[p]  <= slot_channel[2*PIPELINES + p];
          first_crossing[p] <= slot_crossing[2*PIPELINES + p];
          first_late[p]     <= slot_late[2*PIPELINES + p];
        end else begin
          first_valid[p]    <= assign_valid[p];
          first_channel[p]  <= assign_channel[p];
          first_crossing[p] <= assign_crossing[p];
          first_late[p]     <= assign_late[p];
        end
      end
    end
    if (rst_loss || fit_held) begin
      slot_valid  <= '0;
      first_valid <= '0;
    end
  end

  assign mid_valid    = slot_valid[PIPELINES +: PIPELINES];
  assign mid_channel  = slot_channel[PIPELINES +: PIPELINES];
  assign mid_crossing = slot_crossing[PIPELINES +: PIPELINES];
  assign mid_late     = slot_late[PIPELINES +: PIPELINES];

  for (genvar p = 0; p < PIPELINES; p++) begin : g_history
    always_ff @(posedge clk)
      if (rst_loss || fit_held)
        history[p] <= '0;
      else if (boundary)
        history[p] <= {history[p][12:0], 2'b00} |
                      {12'd0, assign_valid[p], assign_valid[PIPELINES + p], assign_valid[2*PIPELINES + p]};
  end

  // Windows c+3 of requests that are not fitted in time, kept for the 13
  // crossings until their tower is rounded. Window w is rounded in the
  // crossing whose count is w + 10.
  logic [3:0] window, rounded;

  assign window  = 4'(crossing_q + 12'd3);
  assign rounded = 4'(crossing + 12'd7);

  for (genvar t = 0; t < NUM_TOWERS; t++) begin : g_forced
    logic [15:0] ring;
    logic        hit;

    assign hit = |(unfitted_q[TOWER_CHANNELS*t +: TOWER_CHANNELS] | blocked_q[TOWER_CHANNELS*t +: TOWER_CHANNELS] |
                   defer_accept[TOWER_CHANNELS*t +: TOWER_CHANNELS] | defer_drop[TOWER_CHANNELS*t +: TOWER_CHANNELS]);

    always_ff @(posedge clk) begin
      if (boundary) begin
        forced[t]     <= ring[rounded];
        ring[rounded] <= 1'b0;
        if (hit)
          ring[window] <= 1'b1;
      end
      if (rst_loss) begin
        forced[t] <= 1'b0;
        ring      <= '0;
      end
    end
  end

  // counter steps
  logic [4:0] unfitted_count, deferred_count, dropped_count;

  always_comb begin
    unfitted_count = '0;
    deferred_count = '0;
    dropped_count  = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      unfitted_count = unfitted_count + 5'(unfitted_q[c]);
      deferred_count = deferred_count + 5'(defer_accept[c]);
      dropped_count  = dropped_count + 5'(defer_drop[c] || blocked_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    count_step    <= boundary && !rst_loss;
    launched_step <= launch_count;
    deferred_step <= deferred_count;
    dropped_step  <= dropped_count;
    unfitted_step <= unfitted_count;
  end

  // no launch for 16 crossings, so no fit reads a table being written
  logic [4:0] quiet;

  always_ff @(posedge clk)
    if (rst_loss || (boundary && (|assign_valid)))
      quiet <= '0;
    else if (boundary && quiet != 5'd16)
      quiet <= quiet + 5'd1;

  assign idle = (quiet == 5'd16);

endmodule
