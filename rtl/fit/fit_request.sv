module fit_request
  import board_pkg::*;
  import fit_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_loss,
  input  logic                                              fit_held,
  input  logic [1:0]                                        xphase,
  input  logic                                              enable,

  // crossing count of the board, c in the crossing that presents input crossing c
  input  logic [XING_W-1:0]                                 crossing,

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
  output logic [PIPELINES-1:0][NUM_CHANNELS-1:0]            first_select,
  output logic [PIPELINES-1:0][NUM_CHANNELS-1:0]            mid_select,
  output record_t [NUM_CHANNELS-1:0]                        request,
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
  logic [SLOT_COUNT-1:0]                  slot_valid, slot_late;
  logic [SLOT_COUNT-1:0][4:0]             slot_channel;
  logic [SLOT_COUNT-1:0][XING_W-1:0]      slot_crossing;
  logic [PIPELINES-1:0][NUM_CHANNELS-1:0] kept_select;

  // Local crossing phase, loaded during the loss reset. It trails xphase for
  // one cycle after the aligner loads xphase, which is done well before
  // rst_loss is released, so both agree whenever requests are taken.
  always_ff @(posedge clk)
    if (rst_loss)
      phase <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
    else
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  logic boundary;
  assign boundary = (phase == 2'd2);

  logic [2:0] fill;

  always_ff @(posedge clk)
    if (rst_loss)
      fill <= '0;
    else if (phase == 2'd0 && fill != 3'(WINDOW))
      fill <= fill + 3'd1;

  // Requests of crossing c, from its link word and the window before the
  // shift, which holds samples c-6 to c-1 from the phase 0 edge of the
  // crossing before. The window conditions are therefore registered at the
  // boundary, and phase 0 only adds the clip of sample c.
  logic [NUM_CHANNELS-1:0] staying, blocked, armed_q, ready_q, allowed_q;
  logic [NUM_CHANNELS-1:0] eligible_now, eligible_q, unfitted_q, blocked_q;
  logic [NUM_CHANNELS-1:0][1:0] clean_q;
  logic [XING_W-1:0]       crossing_q;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_detect
    logic [WORD_W-1:0] word;
    logic              clip, asked;
    logic [2:0]        clean;

    assign word  = link_word[c / LANES][c % LANES];
    assign clip  = (word[WORD_W-1:CODE_W] == GAIN_LOW) && (word[CODE_W-1:0] == '1);
    assign asked = clip && armed_q[c];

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

    assign eligible_now[c] = clip && allowed_q[c] && enable;

    always_ff @(posedge clk) begin
      if (boundary) begin
        armed_q[c]   <= (fill == 3'(WINDOW)) && !win_clip[c][WINDOW-1];
        ready_q[c]   <= (clean >= 3'd3);
        // a queue cleared at this edge blocks nothing
        allowed_q[c] <= (fill == 3'(WINDOW)) && !win_clip[c][WINDOW-1] && (clean >= 3'd3) &&
                        !(staying[c] && !fit_held);
      end
      if (phase == 2'd0) begin
        eligible_q[c] <= eligible_now[c];
        unfitted_q[c] <= asked && (!ready_q[c] || !enable);
        blocked_q[c]  <= asked && ready_q[c] && enable && blocked[c];
        clean_q[c]    <= 2'(clean - 3'd3);
      end
      if (rst_loss) begin
        armed_q[c]    <= 1'b0;
        allowed_q[c]  <= 1'b0;
        eligible_q[c] <= 1'b0;
        unfitted_q[c] <= 1'b0;
        blocked_q[c]  <= 1'b0;
      end
    end
  end

  // Free slots of the next capture crossing x from the launch history as it
  // will be after the boundary, where bit i holds a launch at fit cycle
  // 2x - i. They are registered at the boundary with their ranks.
  logic [PIPELINES-1:0][14:0] launches, history;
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

  // start address of each channel's newest request
  logic [NUM_CHANNELS-1:0][10:0] request_start;

  // Deferred queue, a ring of entries from the head, oldest first. The
  // operands and the start address stay with the channel.
  logic [QUEUE_ENTRIES-1:0][NUM_CHANNELS-1:0] queue_select;
  logic [QUEUE_ENTRIES-1:0][XING_W-1:0]       queue_crossing;
  logic [3:0]                                 queue_count;
  logic [2:0]                                 queue_head;

  // Phase 0: the number n of new requests, the requests below every group of
  // four channels and below each channel within its group, and the bounds
  // that phase 1 compares n and the ranks with. The bounds depend only on the
  // free slots and the queue, so no adder follows a count in phase 1 except
  // the rank itself.
  logic [5:0][4:0]                      below_q;
  logic [4:0]                           count_q;
  logic [NUM_CHANNELS-1:0][1:0]         ahead_q;
  logic [SLOT_COUNT-1:0]                free_q;
  logic [SLOT_COUNT-1:0][2:0]           free_rank_q;
  logic [SLOT_COUNT-1:0][4:0]           queue_low_q;
  logic [2:0]                           free_count_q;
  logic [4:0]                           pop_all_q, add_all_q;
  logic [3:0]                           length_q, room_q;
  logic [QUEUE_ENTRIES-1:0][4:0]        place_rank_q;
  logic [QUEUE_ENTRIES-1:0]             in_queue_q;
  logic [QUEUE_ENTRIES-1:0][2:0]        tail_offset_q;
  logic [SLOT_COUNT-1:0][2:0]           read_base_q;
  logic [QUEUE_ENTRIES-1:0][5:0]        pop_limit_q;
  logic [QUEUE_ENTRIES*PIPELINES-1:0][5:0] late_rank_q;

  // three-input sum with one carry chain
  function automatic logic [4:0] add3(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
    logic [4:0] carry;
    carry = {(a[3:0] & b[3:0]) | (a[3:0] & c[3:0]) | (b[3:0] & c[3:0]), 1'b0};
    return (a ^ b ^ c) + carry;
  endfunction

  always_ff @(posedge clk)
    if (boundary) begin
      logic [2:0] running;
      running = '0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        free_rank_q[s] <= running;
        running = running + 3'(free[s]);
      end
      free_count_q <= running;
      free_q       <= free;
    end

  always_ff @(posedge clk)
    if (phase == 2'd0) begin
      logic [5:0][2:0] quarter;
      logic [4:0]      pair, middle;
      logic [3:0]      length;
      logic [2:0]      head;
      crossing_q <= crossing;
      for (int q = 0; q < 6; q++)
        quarter[q] = 3'(eligible_now[4*q]) + 3'(eligible_now[4*q+1]) + 3'(eligible_now[4*q+2]) +
                     3'(eligible_now[4*q+3]);
      pair       = 5'(quarter[0]) + 5'(quarter[1]);
      middle     = 5'(quarter[2]) + 5'(quarter[3]);
      below_q[0] <= '0;
      below_q[1] <= 5'(quarter[0]);
      below_q[2] <= pair;
      below_q[3] <= pair + 5'(quarter[2]);
      below_q[4] <= pair + middle;
      below_q[5] <= add3(pair, middle, 5'(quarter[4]));
      count_q    <= add3(pair, middle, 5'(quarter[4]) + 5'(quarter[5]));
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic [1:0] ahead;
        ahead = '0;
        for (int i = 0; i < 3; i++)
          if (i < c % 4)
            ahead = ahead + 2'(eligible_now[4 * (c / 4) + i]);
        ahead_q[c] <= ahead;
      end

      // A queue cleared at this edge is seen empty by phase 1.
      length = (rst_loss || fit_held) ? 4'd0 : queue_count;
      head   = (rst_loss || fit_held) ? 3'd0 : queue_head;

      for (int s = 0; s < SLOT_COUNT; s++)
        queue_low_q[s] <= 5'(free_rank_q[s]) - 5'(length);

      // with n new requests and F free slots, the queue pops F - n entries
      // if n <= F - length, and all of them below, and takes n - F entries
      // up to its room
      length_q  <= length;
      room_q    <= 4'(QUEUE_ENTRIES) - length;
      pop_all_q <= 5'(free_count_q) - 5'(length);
      add_all_q <= 5'(free_count_q) + 5'(QUEUE_ENTRIES) - 5'(length);

      // With an entry at position j from the head, a request that finds no
      // slot and has rank r goes to position length + r - F. Position j is
      // popped if j < length and n < F - j, and it is read late if the free
      // offset 2 slot of rank k takes it, which is when n = k - j.
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        logic [2:0] position, offset;
        position = 3'(e) - head;
        offset   = position - 3'(length);
        place_rank_q[e]  <= 5'(offset) + 5'(free_count_q);
        tail_offset_q[e] <= offset;
        in_queue_q[e]    <= 4'(position) < length;
        pop_limit_q[e]   <= 6'(free_count_q) - 6'(position);
        for (int p = 0; p < PIPELINES; p++)
          late_rank_q[PIPELINES*e + p] <= free_q[2*PIPELINES + p] ?
                                          6'(free_rank_q[2*PIPELINES + p]) - 6'(position) : 6'h3F;
      end
      for (int s = 0; s < SLOT_COUNT; s++)
        read_base_q[s] <= free_rank_q[s] + head;
    end

  // Phase 1: the slot or queue entry of every new request, the slots that
  // take queue entries and the entry that each takes, and the pops and
  // additions of the queue.
  logic [SLOT_COUNT*NUM_CHANNELS-1:0]      pick_q;
  logic [QUEUE_ENTRIES*NUM_CHANNELS-1:0]   place_q;
  logic [NUM_CHANNELS-1:0]                 over_q;
  logic [SLOT_COUNT-1:0]                   take_new_q, take_queue_q;
  logic [SLOT_COUNT-1:0][NUM_CHANNELS-1:0] take_select_q;
  logic [SLOT_COUNT-1:0][XING_W-1:0]       take_crossing_q;
  logic [QUEUE_ENTRIES-1:0]                stays_q;
  logic [2:0]                              pops_q;
  logic [3:0]                              kept_q, added_q;
  logic [4:0]                              excess_q, unfitted_count_q, blocked_count_q;
  logic                                    live_q;

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      logic [2:0] spare;
      logic [4:0] short;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic [4:0] rank;
        rank      = below_q[c / 4] + 5'(ahead_q[c]);
        over_q[c] <= eligible_q[c] && rank >= 5'(free_count_q);
        for (int s = 0; s < SLOT_COUNT; s++)
          pick_q[NUM_CHANNELS*s + c] <= eligible_q[c] && free_q[s] && rank == 5'(free_rank_q[s]);
        for (int e = 0; e < QUEUE_ENTRIES; e++)
          place_q[NUM_CHANNELS*e + c] <= eligible_q[c] && rank == place_rank_q[e];
      end
      for (int s = 0; s < SLOT_COUNT; s++) begin
        logic [4:0] bound;
        bound              = queue_low_q[s];
        take_new_q[s]      <= free_q[s] && 5'(free_rank_q[s]) < count_q;
        take_queue_q[s]    <= free_q[s] && 5'(free_rank_q[s]) >= count_q &&
                              $signed({1'b0, count_q}) > $signed({bound[4], bound});
        take_select_q[s]   <= queue_select[read_base_q[s] - 3'(count_q)];
        take_crossing_q[s] <= queue_crossing[read_base_q[s] - 3'(count_q)];
      end
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        logic [5:0] limit;
        logic       late;
        limit = pop_limit_q[e];
        late  = 1'b0;
        for (int p = 0; p < PIPELINES; p++)
          late = late || ({1'b0, count_q} == late_rank_q[PIPELINES*e + p]);
        stays_q[e] <= !(in_queue_q[e] && $signed({1'b0, count_q}) < $signed(limit)) || late;
      end
      spare = free_count_q - 3'(count_q);
      short = count_q - 5'(free_count_q);
      if (count_q >= 5'(free_count_q)) begin
        pops_q   <= 3'd0;
        kept_q   <= length_q;
        added_q  <= (count_q >= add_all_q) ? room_q : 4'(short);
        excess_q <= short;
      end else begin
        pops_q   <= ($signed({1'b0, count_q}) <= $signed({pop_all_q[4], pop_all_q})) ? 3'(length_q) : spare;
        kept_q   <= ($signed({1'b0, count_q}) <= $signed({pop_all_q[4], pop_all_q})) ? 4'd0 : length_q - 4'(spare);
        added_q  <= 4'd0;
        excess_q <= 5'd0;
      end
      unfitted_count_q <= count_ones(unfitted_q);
      blocked_count_q  <= count_ones(blocked_q);
    end
    if (phase == 2'd0)
      live_q <= 1'b1;
    if (rst_loss) begin
      over_q           <= '0;
      unfitted_count_q <= '0;
      blocked_count_q  <= '0;
      live_q           <= 1'b0;
    end
  end

  function automatic logic [4:0] count_ones(input logic [NUM_CHANNELS-1:0] bits);
    logic [5:0][2:0] quarter;
    for (int q = 0; q < 6; q++)
      quarter[q] = 3'(bits[4*q]) + 3'(bits[4*q+1]) + 3'(bits[4*q+2]) + 3'(bits[4*q+3]);
    return (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3])) +
           (5'(quarter[4]) + 5'(quarter[5]));
  endfunction

  // Phase 2: slot contents from the one-hot picks and the queue. Each slot
  // also gets the one-hot channel that selects its start address.
  logic [SLOT_COUNT-1:0]                   assign_valid, assign_late;
  logic [SLOT_COUNT-1:0][4:0]              assign_channel;
  logic [SLOT_COUNT-1:0][XING_W-1:0]       assign_crossing;
  logic [SLOT_COUNT-1:0][NUM_CHANNELS-1:0] assign_select;

  always_comb
    for (int s = 0; s < SLOT_COUNT; s++) begin
      logic [NUM_CHANNELS-1:0] select;
      logic [4:0]              channel;
      assign_valid[s]    = take_new_q[s] || take_queue_q[s];
      assign_late[s]     = take_queue_q[s];
      assign_crossing[s] = crossing_q;
      select             = pick_q[NUM_CHANNELS*s +: NUM_CHANNELS];
      if (take_queue_q[s]) begin
        assign_crossing[s] = take_crossing_q[s];
        select             = take_select_q[s];
      end
      channel = '0;
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (select[c])
          channel = channel | 5'(c);
      assign_select[s]  = select;
      assign_channel[s] = channel;
    end

  // new requests that found no slot, after the tail
  always_ff @(posedge clk) begin
    if (boundary) begin
      for (int e = 0; e < QUEUE_ENTRIES; e++)
        if (4'(tail_offset_q[e]) < added_q) begin
          queue_select[e]   <= place_q[NUM_CHANNELS*e +: NUM_CHANNELS];
          queue_crossing[e] <= crossing_q;
        end
      queue_count <= kept_q + added_q;
      queue_head  <= queue_head + pops_q;
    end
    if (rst_loss || fit_held) begin
      queue_count <= '0;
      queue_head  <= '0;
    end
  end

  // A channel stays blocked while its record may still be read: while it is
  // queued, and for the crossing after a queued entry took an offset 2 slot,
  // whose record is read one crossing late. The mask for the next crossing
  // leaves out the requests queued now, because a channel that requested in
  // crossing c cannot make an eligible request before c+4. Entries keep
  // their channel one-hot, so that the boundary only has to select the
  // entries that stay.
  always_comb begin
    staying = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++)
      if (queue_count != 4'd0 && in_queue_q[e] && stays_q[e])
        staying = staying | queue_select[e];
  end

  always_ff @(posedge clk) begin
    if (boundary)
      blocked <= staying;
    if (rst_loss || fit_held)
      blocked <= '0;
  end

  // Start address of each request, taken in phase 0 while window position 5
  // still holds sample c-1. A channel that requests cannot be queued or kept
  // for an offset 2 launch in the same crossing, so no address in use is
  // overwritten.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_start
    always_ff @(posedge clk)
      if (phase == 2'd0 && eligible_now[c])
        request_start[c] <= start_address(win_sample[c][5], win_sample[c][4], win_gain[c][4]);
  end

  function automatic logic [10:0] start_of(input logic [NUM_CHANNELS-1:0] select);
    logic [10:0] start;
    start = '0;
    for (int c = 0; c < NUM_CHANNELS; c++)
      start = start | (request_start[c] & {11{select[c]}});
    return start;
  endfunction

  // Start rows of the launches, read at the boundary so that each row is on
  // a RAM output for the whole crossing. One copy serves the first launches
  // and one the middle launches, and a table write goes to both. The slot
  // (0, p) is never assigned while the offset 2 slot of the crossing before
  // holds pipeline p, so the two start addresses are simply merged.
  (* no_rw_check *) logic [7:0] first_ram [2048];
  (* no_rw_check *) logic [7:0] mid_ram [2048];
  logic [PIPELINES-1:0][10:0] row_addr, mid_addr;

  initial begin
    $readmemh("rtl/fit/fit_start.mem", first_ram);
    $readmemh("rtl/fit/fit_start.mem", mid_ram);
  end

  always_comb
    for (int p = 0; p < PIPELINES; p++) begin
      row_addr[p] = start_of(kept_select[p] | assign_select[p]);
      mid_addr[p] = start_of(assign_select[PIPELINES + p]);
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
        kept_select[p]  <= assign_valid[2*PIPELINES + p] ? assign_select[2*PIPELINES + p] : '0;
        first_select[p] <= slot_valid[2*PIPELINES + p] ? kept_select[p] : assign_select[p];
        mid_select[p]   <= assign_select[PIPELINES + p];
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
      slot_valid   <= '0;
      first_valid  <= '0;
      kept_select  <= '0;
    end
  end

  assign mid_valid    = slot_valid[PIPELINES +: PIPELINES];
  assign mid_channel  = slot_channel[PIPELINES +: PIPELINES];
  assign mid_crossing = slot_crossing[PIPELINES +: PIPELINES];
  assign mid_late     = slot_late[PIPELINES +: PIPELINES];

  for (genvar p = 0; p < PIPELINES; p++) begin : g_history
    assign history[p] = (rst_loss || fit_held) ? '0 :
                        {launches[p][12:0], 2'b00} |
                        {12'd0, assign_valid[p], assign_valid[PIPELINES + p], assign_valid[2*PIPELINES + p]};

    always_ff @(posedge clk)
      if (rst_loss || fit_held)
        launches[p] <= '0;
      else if (boundary)
        launches[p] <= history[p];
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
                   over_q[TOWER_CHANNELS*t +: TOWER_CHANNELS]);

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

  // Counter steps. The requests without a slot number excess, of which the
  // first added join the queue and the others are dropped.
  always_ff @(posedge clk) begin
    count_step    <= boundary && !rst_loss;
    launched_step <= 5'(take_new_q[0]) + 5'(take_new_q[1]) + 5'(take_new_q[2]) + 5'(take_new_q[3]) +
                     5'(take_new_q[4]) + 5'(take_new_q[5]);
    deferred_step <= live_q ? 5'(added_q) : 5'd0;
    dropped_step  <= (live_q ? excess_q - 5'(added_q) : 5'd0) + blocked_count_q;
    unfitted_step <= unfitted_count_q;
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
