module event_core
  import board_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_cfg,
  input  logic                                      rst_loss,
  input  logic [1:0]                                xphase,

  // crossing count of the board, x in the crossing that presents input crossing x
  input  logic [63:0]                               crossing,

  // normalized sample of every channel from crossing x-3 and the L1A sample of crossing x, in phase 1
  input  logic                                      row_valid,
  input  logic [NUM_CHANNELS-1:0][SAMPLE_W-1:0]     row_sample,
  input  logic [NUM_CHANNELS-1:0][1:0]              row_gain,
  input  logic                                      l1a,

  // engine results, slots in the order 1, 2, 0, window w in crossing w+4
  input  logic                                      result_valid,
  input  logic [1:0]                                result_slot,
  input  logic                                      result_bank,
  input  logic [NUM_ENGINES-1:0][AMP_W-1:0]         result_amp,
  input  logic [NUM_ENGINES-1:0][1:0]               result_peak_gain,
  input  logic [NUM_ENGINES-1:0][1:0]               result_flags,

  // newest successful fit in time of a channel
  input  logic                                      fit_valid,
  input  logic [4:0]                                fit_channel,
  input  logic [11:0]                               fit_window,
  input  logic [11:0]                               fit_request,
  input  logic [AMP_W-1:0]                          fit_amp,
  input  logic [15:0]                               fit_time,

  // table writes of the weight loader
  input  logic                                      load_busy,
  input  logic                                      table_we,
  input  logic [2:0]                                table_select,
  input  logic                                      table_half,
  input  logic [10:0]                               table_index,
  input  logic [23:0]                               table_data,

  // register bus
  input  logic                                      bus_valid,
  input  logic                                      bus_write,
  input  logic [REG_ADDR_W-1:0]                     bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                               bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                      bus_hit,
  output logic [31:0]                               bus_rdata,

  // event FIFO, write side
  output logic                                      fifo_we,
  output logic [9:0]                                fifo_waddr,
  output logic [31:0]                               fifo_wdata,
  output logic [10:0]                               fifo_committed,
  input  logic [10:0]                               fifo_released,

  output logic                                      busy,
  output logic [1:0]                                derand_tags
);

  localparam int ROWS        = 512;
  localparam int SLOTS_D     = 16;
  localparam int TOKENS      = 32;
  localparam int RESULT_LAG  = 4;
  localparam int ROW_W       = NUM_CHANNELS * (SAMPLE_W + 2);
  localparam int RESULT_W    = AMP_W + 4;
  localparam int SNAP_W      = AMP_W + 16 + 6;
  localparam int BUILD_LAST  = 224;
  localparam int EVENT_WORDS = 4 + 2 * NUM_CHANNELS;
  localparam logic [AMP_W-1:0] NOT_FITTED = {1'b0, {(AMP_W-1){1'b1}}};

  localparam logic [19:0] ADDR_LATENCY    = 20'h04000;
  localparam logic [19:0] ADDR_SHIFT_B    = 20'h04004;
  localparam logic [19:0] ADDR_THRESHOLD  = 20'h04010;
  localparam logic [19:0] ADDR_ACCEPTS    = 20'h04040;
  localparam logic [19:0] ADDR_OVERFLOWS  = 20'h04041;
  localparam logic [19:0] ADDR_WRITTEN    = 20'h04042;
  localparam logic [19:0] ADDR_FILL       = 20'h04043;
  localparam logic [19:0] ADDR_LOST       = 20'h04044;
  localparam logic [19:0] ADDR_TRIGGER    = 20'h04045;
  localparam logic [19:0] ADDR_TABLE_ADDR = 20'h04080;
  localparam logic [19:0] ADDR_TABLE_DATA = 20'h04081;

  typedef enum logic [1:0] {IDLE, FULL, HEADER} build_t;

  build_t     state;
  logic [2:0] idle_before, address_held;

  always_ff @(posedge clk) begin
    idle_before  <= {idle_before[1:0], state == IDLE};
    address_held <= {address_held[1:0],
                     !(bus_valid && bus_write && (bus_addr == ADDR_TABLE_ADDR || bus_addr == ADDR_TABLE_DATA))};
  end

  // registers
  logic [8:0]                        latency;
  logic [2:0][4:0]                   shift_b;
  logic [NUM_CHANNELS-1:0][AMP_W-1:0] threshold;
  logic [15:0]                       table_addr;
  logic [31:0]                       accepts, overflows, written, lost, trigger;
  logic [4:0]                        fill, worst_fill;
  logic [23:0]                       table_host_data;
  logic                              write, table_refused;

  assign write         = bus_valid && bus_write && !rst_cfg;
  // a table read needs the builder's port and an unchanged address in this cycle and the three before
  assign table_refused = bus_addr == ADDR_TABLE_DATA &&
                         (load_busy || (!bus_write && !(&idle_before && &address_held && state == IDLE)));

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      latency    <= 9'd100;
      shift_b    <= '0;
      threshold  <= {NUM_CHANNELS{20'd100}};
      table_addr <= '0;
    end else if (write) begin
      if (bus_addr == ADDR_LATENCY)
        latency <= bus_wdata[8:0];
      for (int g = 0; g < 3; g++)
        if (bus_addr == ADDR_SHIFT_B + 20'(g))
          shift_b[g] <= bus_wdata[4:0];
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (bus_addr == ADDR_THRESHOLD + 20'(c))
          threshold[c] <= bus_wdata[AMP_W-1:0];
      if (bus_addr == ADDR_TABLE_ADDR)
        table_addr <= {bus_wdata[15:12], 1'b0, bus_wdata[10:0]};
      else if (bus_addr == ADDR_TABLE_DATA && !load_busy)
        table_addr[10:0] <= table_addr[10:0] + 11'd1;
    end
  end

  logic        hit, hit_q;
  logic [31:0] read_data, data_q;

  always_comb begin
    hit       = 1'b1;
    read_data = '0;
    case (bus_addr)
      ADDR_LATENCY:    read_data = {23'd0, latency};
      ADDR_ACCEPTS:    read_data = accepts;
      ADDR_OVERFLOWS:  read_data = overflows;
      ADDR_WRITTEN:    read_data = written;
      ADDR_FILL:       read_data = {19'd0, worst_fill, 3'd0, fill};
      ADDR_LOST:       read_data = lost;
      ADDR_TRIGGER:    read_data = trigger;
      ADDR_TABLE_ADDR: read_data = {16'd0, table_addr};
      ADDR_TABLE_DATA: begin
        hit       = !table_refused;
        read_data = {8'd0, table_host_data};
      end
      default: begin
        hit = 1'b0;
        for (int g = 0; g < 3; g++)
          if (bus_addr == ADDR_SHIFT_B + 20'(g)) begin
            hit       = 1'b1;
            read_data = {27'd0, shift_b[g]};
          end
        for (int c = 0; c < NUM_CHANNELS; c++)
          if (bus_addr == ADDR_THRESHOLD + 20'(c)) begin
            hit       = 1'b1;
            read_data = {12'd0, threshold[c]};
          end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      hit_q     <= 1'b0;
      data_q    <= '0;
      bus_hit   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      hit_q     <= bus_valid && hit;
      data_q    <= (bus_valid && !bus_write && hit) ? read_data : '0;
      bus_hit   <= hit_q;
      bus_rdata <= data_q;
    end
  end

  // tables
  logic        table_write;
  logic [2:0]  table_write_select;
  logic        table_write_half;
  logic [10:0] table_write_index;
  logic [23:0] table_write_data;
  logic [11:0] weight_addr;
  logic [7:0]  limit_addr;
  logic [17:0] b_data, g_data, h_data, beta_data;
  logic [23:0] alpha_data;

  always_comb begin
    if (table_we) begin
      table_write        = !rst_cfg;
      table_write_select = table_select;
      table_write_half   = table_half;
      table_write_index  = table_index;
      table_write_data   = table_data;
    end else begin
      table_write        = write && bus_addr == ADDR_TABLE_DATA && !load_busy;
      table_write_select = table_addr[15:13];
      table_write_half   = table_addr[12];
      table_write_index  = table_addr[10:0];
      table_write_data   = bus_wdata[23:0];
    end
  end

  event_tables u_tables (
    .clk,
    .write_en(table_write), .write_table(table_write_select), .write_half(table_write_half),
    .write_index(table_write_index), .write_data(table_write_data),
    .weight_addr, .b_data, .g_data, .h_data, .limit_addr, .alpha_data, .beta_data
  );

  // host read-back through the builder's port, b, g and g' sign-extended, registered behind the RAM
  always_ff @(posedge clk)
    case (table_addr[15:13])
      3'd0:    table_host_data <= 24'($signed(b_data));
      3'd1:    table_host_data <= 24'($signed(g_data));
      3'd2:    table_host_data <= 24'($signed(h_data));
      3'd3:    table_host_data <= alpha_data;
      default: table_host_data <= {6'd0, beta_data};
    endcase

  // sample rows
  logic [ROW_W-1:0] row_ram [ROWS];
  logic [ROW_W-1:0] row_data, row_q;
  logic [8:0]       row_read;
  logic [9:0]       rows_since;

  always_comb
    for (int c = 0; c < NUM_CHANNELS; c++)
      row_data[c*(SAMPLE_W+2) +: SAMPLE_W+2] = {row_gain[c], row_sample[c]};

  // A row is written three crossings after its own, so it stays in the buffer for the copies of a
  // burst of 16 accepts at the longest latency.
  always_ff @(posedge clk) begin
    if (row_valid && xphase == 2'd1 && !rst_loss)
      row_ram[crossing[8:0] - 9'd3] <= row_data;
    row_q <= row_ram[row_read];
  end

  always_ff @(posedge clk)
    if (rst_loss)
      rows_since <= '0;
    else if (row_valid && xphase == 2'd1 && rows_since != '1)
      rows_since <= rows_since + 10'd1;

  // results rows, assembled over the three slots
  logic [NUM_CHANNELS*RESULT_W:0]   result_row, result_q;
  logic [NUM_CHANNELS*RESULT_W:0]   result_ram [ROWS];
  logic [8:0]                       result_read;

  always_ff @(posedge clk) begin
    if (result_valid)
      for (int e = 0; e < NUM_ENGINES; e++)
        case (result_slot)
          2'd0:    result_row[(3*e)*RESULT_W +: RESULT_W]     <= {result_amp[e], result_peak_gain[e], result_flags[e]};
          2'd1:    result_row[(3*e + 1)*RESULT_W +: RESULT_W] <= {result_amp[e], result_peak_gain[e], result_flags[e]};
          default: result_row[(3*e + 2)*RESULT_W +: RESULT_W] <= {result_amp[e], result_peak_gain[e], result_flags[e]};
        endcase
    result_row[NUM_CHANNELS*RESULT_W] <= result_bank;
  end

  logic                              result_write;
  logic [8:0]                        result_address;

  always_ff @(posedge clk) begin
    result_write   <= result_valid && result_slot == 2'd0 && !rst_loss;
    result_address <= 9'(crossing[8:0] - 9'(RESULT_LAG));
  end

  always_ff @(posedge clk) begin
    if (result_write)
      result_ram[result_address] <= result_row;
    result_q <= result_ram[result_read];
  end

  // the RAM output is registered once more before the fit resolution
  logic [NUM_CHANNELS*RESULT_W:0] result_q2;

  always_ff @(posedge clk)
    result_q2 <= result_q;

  // fits
  logic [NUM_CHANNELS-1:0]             fit_held;
  logic [NUM_CHANNELS-1:0][11:0]       fit_held_window, fit_held_request;
  logic [NUM_CHANNELS-1:0][AMP_W-1:0]  fit_held_amp;
  logic [NUM_CHANNELS-1:0][15:0]       fit_held_time;

  // a fit result is taken in phase 2 only, so a copy that resolves its fits in phases 1 and 2 of
  // crossing X sees exactly the results given before crossing X
  always_ff @(posedge clk) begin
    if (fit_valid && xphase == 2'd2)
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (fit_channel == 5'(c)) begin
          fit_held[c]         <= 1'b1;
          fit_held_window[c]  <= fit_window;
          fit_held_request[c] <= fit_request;
          fit_held_amp[c]     <= fit_amp;
          fit_held_time[c]    <= fit_time;
        end
    if (rst_loss)
      fit_held <= '0;
  end

  // accepts and the queue of tokens in trigger order
  logic [96:0] token_ram [TOKENS];
  logic [5:0]  token_head, token_tail;
  logic [4:0]  in_use;
  logic [11:0] copy_queue [SLOTS_D];
  logic [4:0]  copy_head, copy_tail;
  logic        accept_now, accept_token, accept_full, commit_full, commit_now;
  logic [63:0] accept_window;

  logic [8:0]  accept_latency;

  // The window's crossing is formed a cycle ahead, the count changes only
  // after phase 2. The latency of the row test is copied at the same edge, so
  // that a latency write never splits one accept between two values.
  always_ff @(posedge clk) begin
    accept_window  <= crossing - 64'(latency);
    accept_latency <= latency;
  end

  assign accept_now    = row_valid && l1a && xphase == 2'd1 && !rst_loss &&
                         rows_since >= 10'(accept_latency) + 10'd6;
  assign accept_token  = accept_now && token_tail - token_head != 6'(TOKENS);
  assign accept_full   = accept_token && in_use != 5'(SLOTS_D);

  always_ff @(posedge clk) begin
    if (accept_token)
      token_ram[token_tail[4:0]] <= {accept_full, trigger, accept_window};
    if (accept_full)
      copy_queue[copy_tail[3:0]] <= accept_window[11:0];
  end

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      trigger    <= '0;
      accepts    <= '0;
      overflows  <= '0;
      lost       <= '0;
      worst_fill <= '0;
    end else if (accept_now) begin
      trigger <= trigger + 32'd1;
      accepts <= accepts + 32'd1;
      if (!accept_token)
        lost <= lost + 32'd1;
      else if (!accept_full)
        overflows <= overflows + 32'd1;
      else if (in_use + 5'd1 > worst_fill)
        worst_fill <= in_use + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_loss) begin
      token_tail <= '0;
      copy_tail  <= '0;
      in_use     <= '0;
    end else begin
      if (accept_token)
        token_tail <= token_tail + 6'd1;
      if (accept_full) begin
        copy_tail <= copy_tail + 5'd1;
        in_use    <= in_use + 5'd1;
      end
      if (commit_full)
        in_use <= in_use - 5'd1;
    end
  end

  assign fill = in_use;
  assign busy = (in_use == 5'(SLOTS_D));

  // Copy of the window and the results row into a derandomizer slot, six cycles from phase 0. The
  // start is decided in phase 2, also in the last cycle of the copy before, so copies follow each
  // other every two crossings.
  logic                              copying, copy_start;
  logic [2:0]                        copy_cycle;
  logic [11:0]                       copy_label;
  logic [3:0]                        copy_slot;
  logic [4:0]                        copied;
  logic [ROW_W-1:0]                  raw_snap [SLOTS_D*8];
  logic [NUM_CHANNELS*SNAP_W:0]      result_snap [SLOTS_D];
  logic [NUM_CHANNELS*SNAP_W:0]      snap_data;
  logic [SLOTS_D-1:0]                slot_tagged, slot_bank;

  assign row_read    = copy_label[8:0] - 9'd5 + 9'(copy_cycle);
  assign result_read = copy_label[8:0];
  assign copy_start  = xphase == 2'd2 && (!copying || copy_cycle == 3'd5) && copy_head != copy_tail;

  always_ff @(posedge clk) begin
    if (rst_loss) begin
      copying   <= 1'b0;
      copy_head <= '0;
      copy_slot <= '0;
      copied    <= '0;
    end else begin
      if (copying) begin
        copy_cycle <= copy_cycle + 3'd1;
        if (copy_cycle == 3'd5) begin
          copying   <= 1'b0;
          copy_slot <= copy_slot + 4'd1;
          copied    <= copied + 5'd1;
        end
      end
      if (copy_start) begin
        copying    <= 1'b1;
        copy_cycle <= '0;
        copy_label <= copy_queue[copy_head[3:0]];
        copy_head  <= copy_head + 5'd1;
      end
    end
  end

  // A clipped window takes the channel's newest fit if it aimed at this window, zero if it came from a
  // clipped sample of this window and aimed at another one, and the not-fitted value otherwise. The
  // label compares are registered in copy cycle 1, and no fit result is taken between it and cycle 2.
  logic [NUM_CHANNELS-1:0] fit_mine, fit_nearby;

  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      fit_mine[c]   <= fit_held[c] && fit_held_window[c] == copy_label;
      fit_nearby[c] <= fit_held[c] && 12'(copy_label - fit_held_request[c]) <= 12'd5;
    end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [RESULT_W-1:0] entry;
      logic                mine, nearby;
      entry    = result_q2[c*RESULT_W +: RESULT_W];
      mine     = fit_mine[c];
      nearby   = fit_nearby[c];
      if (!entry[0])
        snap_data[c*SNAP_W +: SNAP_W] = {entry[RESULT_W-1:4], 16'd0, 2'b00, entry[3:0]};
      else if (mine)
        snap_data[c*SNAP_W +: SNAP_W] = {fit_held_amp[c], fit_held_time[c], 2'b10, entry[3:0]};
      else if (nearby)
        snap_data[c*SNAP_W +: SNAP_W] = {20'd0, 16'd0, 2'b00, entry[3:0]};
      else
        snap_data[c*SNAP_W +: SNAP_W] = {NOT_FITTED, 16'd0, 2'b01, entry[3:0]};
    end
    snap_data[NUM_CHANNELS*SNAP_W] = result_q2[NUM_CHANNELS*RESULT_W];
  end

  always_ff @(posedge clk)
    if (copying && copy_cycle == 3'd2)
      result_snap[copy_slot] <= snap_data;

  // each row is written in the cycle after its read, the last one after the copy has ended
  logic       raw_we;
  logic [6:0] raw_waddr;

  always_ff @(posedge clk) begin
    raw_we    <= copying && !rst_loss;
    raw_waddr <= {copy_slot, copy_cycle};
    if (raw_we)
      raw_snap[raw_waddr] <= row_q;
  end

  // Builder. The start is decided in phase 2, so an event runs from phase 0 and commits in phase 2
  // of its last crossing.
  logic [7:0]  count;
  logic [3:0]  build_slot;
  logic [4:0]  built;
  logic [96:0] token;
  logic [10:0] base;
  logic [5:0]  kept_count;
  logic        clock_lost_flag;
  logic        head_ready, fifo_room, build_start;

  assign token      = token_ram[token_head[4:0]];
  // FIFO room of the cycle before, which is enough because the builder decides three cycles after a
  // commit at the earliest
  always_ff @(posedge clk)
    fifo_room <= (11'd1024 - (base - fifo_released)) >= 11'(EVENT_WORDS);
  assign head_ready  = token_head != token_tail && (!token[96] || built != copied);
  assign build_start = state == IDLE && xphase == 2'd2 && head_ready && fifo_room;

  assign commit_now  = (state == FULL && count == 8'(BUILD_LAST)) || (state == HEADER && count == 8'd5);
  assign commit_full = commit_now && state == FULL;

  // The frame cycle is a register of its own, 7 outside a full event, because it selects the operands
  // of every multiplier and the fetch.
  logic [2:0] cycle;
  logic       fetching;

  always_ff @(posedge clk) begin
    if (rst_loss) begin
      state      <= IDLE;
      cycle      <= 3'd7;
      fetching   <= 1'b0;
      token_head <= '0;
      built      <= '0;
      build_slot <= '0;
    end else begin
      case (state)
        IDLE:
          if (build_start) begin
            if (token[96]) begin
              state    <= FULL;
              cycle    <= 3'd0;
              fetching <= 1'b1;
            end else
              state <= HEADER;
            count <= '0;
          end
        default: begin
          count <= count + 8'd1;
          if (state == FULL)
            cycle <= cycle + 3'd1;
          if (cycle == 3'd7)
            fetching <= fetching && count[7:3] < 5'(NUM_CHANNELS - 1);
          if (commit_now) begin
            cycle      <= 3'd7;
            state      <= IDLE;
            token_head <= token_head + 6'd1;
            if (state == FULL) begin
              built      <= built + 5'd1;
              build_slot <= build_slot + 4'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_cfg)
      written <= '0;
    else if (commit_now && !rst_loss)
      written <= written + 32'd1;
  end

  always_ff @(posedge clk)
    if (rst_cfg || rst_loss)
      clock_lost_flag <= 1'b1;
    else if (commit_now)
      clock_lost_flag <= 1'b0;

  // slot tags for the loader guard, and both halves while a copy is pending
  always_ff @(posedge clk) begin
    if (rst_loss)
      slot_tagged <= '0;
    else begin
      if (copying && copy_cycle == 3'd2) begin
        slot_tagged[copy_slot] <= 1'b1;
        slot_bank[copy_slot]   <= snap_data[NUM_CHANNELS*SNAP_W];
      end
      if (commit_full)
        slot_tagged[build_slot] <= 1'b0;
    end
  end

  always_comb begin
    derand_tags = {2{copy_head != copy_tail || copying}};
    for (int s = 0; s < SLOTS_D; s++)
      if (slot_tagged[s])
        derand_tags[slot_bank[s]] = 1'b1;
  end

  // Fetch of channel k in frame k, eight cycles. Row i of the channel is held in cycle i, its own gain
  // addresses the weight tables in that cycle, and their words arrive two cycles later.
  logic [4:0]                   frame, channel, next_channel;
  logic [NUM_CHANNELS*SNAP_W:0] snap;
  logic [NUM_CHANNELS-1:0][SNAP_W-1:0] snap_fields;
  logic [NUM_CHANNELS-1:0][SAMPLE_W+1:0] raw_fields;
  logic [SNAP_W-1:0]            channel_snap;
  logic [AMP_W-1:0]             fetch_amp;
  logic [1:0]                   fetch_peak;
  logic                         fetch_clipped, fetch_error, fetch_fitted, fetch_missing, event_bank;
  logic [15:0]                  fetch_time;
  logic [5:0][12:0]             fetch_sample;
  logic [5:0][17:0]             fetch_b, fetch_g, fetch_h;
  logic [23:0]                  fetch_alpha;
  logic [17:0]                  fetch_beta;
  logic [ROW_W-1:0]             raw_q;
  logic [2:0]                   raw_read;
  logic [12:0]                  picked_sample;
  logic [1:0]                   picked_gain;

  assign frame        = count[7:3];
  assign channel      = frame;

  // next channel of the frame (0 after the last one) and the channel whose row is picked in the next
  // cycle, both registered
  logic [4:0] pick_channel;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      next_channel <= {4'd0, build_start};
      pick_channel <= '0;
    end else begin
      if (cycle == 3'd7)
        next_channel <= (frame + 5'd1 >= 5'(NUM_CHANNELS - 1)) ? 5'd0 : frame + 5'd2;
      if (cycle == 3'd6)
        pick_channel <= next_channel;
      else if (cycle != 3'd7)
        pick_channel <= frame;
    end
  end
  assign snap         = result_snap[build_slot];
  // the next channel's fields are read a cycle ahead, next_channel holds for the whole frame
  assign snap_fields = snap[NUM_CHANNELS*SNAP_W-1:0];

  always_ff @(posedge clk)
    channel_snap <= snap_fields[next_channel];
  // Rows are read three cycles ahead, the RAM output is registered and the channel's word picked
  // from it is registered again, so row i of channel k is held in cycle i of its frame. While idle the
  // rows follow the crossing phase, so that rows 0 to 2 are under way when a start in phase 2 comes.
  logic [ROW_W-1:0] raw_q2;

  assign raw_read     = (state == IDLE) ? {1'b0, xphase} : cycle + 3'd3;

  always_ff @(posedge clk) begin
    raw_q  <= raw_snap[{build_slot, raw_read}];
    raw_q2 <= raw_q;
  end

  assign raw_fields = raw_q2;

  always_ff @(posedge clk)
    {picked_gain, picked_sample} <= raw_fields[(pick_channel < 5'(NUM_CHANNELS)) ? pick_channel : 5'd0];

  // Entry ((3c + peak gain) * 3 + own gain) * 6 + position, with 54c counted from frame to frame. The
  // entry of each own gain is kept in a register that follows the position, so the address is only
  // a selection by the picked gain.
  logic [10:0] channel_base, next_base, entry_base, entry_high, entry_medium, entry_low;

  always_ff @(posedge clk)
    next_base <= (next_channel == 5'd0) ? 11'd0 : channel_base + 11'd54;

  always_comb
    case (channel_snap[3:2])
      2'd0:    entry_base = next_base;
      2'd1:    entry_base = next_base + 11'd18;
      default: entry_base = next_base + 11'd36;
    endcase

  always_ff @(posedge clk)
    if (cycle == 3'd7) begin
      channel_base <= next_base;
      entry_high   <= entry_base;
      entry_medium <= entry_base + 11'd6;
      entry_low    <= entry_base + 11'd12;
    end else begin
      entry_high   <= entry_high + 11'd1;
      entry_medium <= entry_medium + 11'd1;
      entry_low    <= entry_low + 11'd1;
    end

  always_comb
    if (state == IDLE)
      weight_addr = {table_addr[12], table_addr[10:0]};
    else
      case (picked_gain)
        2'd0:    weight_addr = {event_bank, entry_high};
        2'd1:    weight_addr = {event_bank, entry_medium};
        default: weight_addr = {event_bank, entry_low};
      endcase
  assign limit_addr  = (state == IDLE) ? {table_addr[12], table_addr[6:0]} :
                                         {event_bank, {channel, 1'b0} + {2'd0, channel} + {5'd0, fetch_peak}};

  always_ff @(posedge clk) begin
    if (cycle == 3'd7)
      {fetch_amp, fetch_time, fetch_fitted, fetch_missing, fetch_peak, fetch_error, fetch_clipped} <= channel_snap;
    if (state == IDLE)
      event_bank <= snap[NUM_CHANNELS*SNAP_W];
    if (cycle <= 3'd5)
      fetch_sample[cycle] <= picked_sample;
    if (cycle >= 3'd2 && cycle <= 3'd6) begin
      fetch_b[cycle - 3'd2] <= b_data;
      fetch_g[cycle - 3'd2] <= g_data;
      fetch_h[cycle - 3'd2] <= h_data;
    end
    if (cycle == 3'd2) begin
      fetch_alpha <= alpha_data;
      fetch_beta  <= beta_data;
    end
  end

  // kept flag of the frame's channel, registered, and position 5 of the weights straight from the tables
  logic             fetch_kept;
  logic [5:0][17:0] stage_b, stage_g, stage_h;

  always_ff @(posedge clk)
    fetch_kept <= fetch_clipped || ($signed({fetch_amp[AMP_W-1], fetch_amp}) > $signed({1'b0, threshold[channel]}));

  always_comb begin
    stage_b    = fetch_b;
    stage_g    = fetch_g;
    stage_h    = fetch_h;
    stage_b[5] = b_data;
    stage_g[5] = g_data;
    stage_h[5] = h_data;
  end

  logic        record_valid, record_kept;
  logic [63:0] record;

  event_quality u_quality (
    .clk, .rst(rst_loss || state == IDLE), .cycle,
    .in_valid(fetching), .in_channel(channel), .in_sample(fetch_sample), .in_amp(fetch_amp),
    .in_peak_gain(fetch_peak), .in_clipped(fetch_clipped), .in_error(fetch_error), .in_kept(fetch_kept),
    .in_fitted(fetch_fitted), .in_fit_time(fetch_time),
    .in_b(stage_b), .in_g(stage_g), .in_h(stage_h), .in_alpha(fetch_alpha), .in_beta(fetch_beta),
    .shift_b,
    .out_valid(record_valid), .out_kept(record_kept), .out_record(record)
  );

  // event status over all channels
  logic [NUM_CHANNELS-1:0] mask;
  logic                    any_error, any_clipped, any_missing;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      mask        <= '0;
      any_error   <= 1'b0;
      any_clipped <= 1'b0;
      any_missing <= 1'b0;
    end else if (fetching && cycle == 3'd7) begin
      mask[channel] <= fetch_kept;
      any_error     <= any_error || fetch_error;
      any_clipped   <= any_clipped || fetch_clipped;
      any_missing   <= any_missing || (fetch_clipped && fetch_missing);
    end
  end

  // FIFO words: records as they leave, then the header, then the commit
  logic        record_second;
  logic [31:0] record_low;
  logic [7:0]  status;
  logic [63:0] timestamp;

  always_ff @(posedge clk)
    timestamp <= token[63:0] - 64'd3;
  assign status    = (state == HEADER) ? {2'b00, clock_lost_flag, 5'b00001}
                                       : {2'b00, clock_lost_flag, any_missing, any_clipped, any_error, event_bank, 1'b0};

  always_ff @(posedge clk) begin
    fifo_we       <= 1'b0;
    record_second <= 1'b0;
    if (state == IDLE)
      kept_count <= '0;
    if (record_valid && record_kept) begin
      fifo_we       <= 1'b1;
      fifo_waddr    <= 10'(base + 11'd4 + {kept_count, 1'b0});
      fifo_wdata    <= record[63:32];
      record_low    <= record[31:0];
      record_second <= 1'b1;
    end
    if (record_second) begin
      fifo_we    <= 1'b1;
      fifo_waddr <= 10'(base + 11'd5 + {kept_count, 1'b0});
      fifo_wdata <= record_low;
      kept_count <= kept_count + 6'd1;
    end
    if ((state == FULL && count >= 8'(BUILD_LAST - 4) && count < 8'(BUILD_LAST)) ||
        (state == HEADER && count < 8'd4)) begin
      fifo_we    <= 1'b1;
      fifo_waddr <= 10'(base + 11'(count[1:0]));
      case (count[1:0])
        2'd0: fifo_wdata <= token[95:64];
        2'd1: fifo_wdata <= timestamp[63:32];
        2'd2: fifo_wdata <= timestamp[31:0];
        default: fifo_wdata <= {(state == HEADER) ? 24'd0 : mask, status};
      endcase
    end
    if (rst_loss)
      fifo_we <= 1'b0;
  end

  always_ff @(posedge clk)
    if (rst_cfg)
      base <= '0;
    else if (commit_now && !rst_loss)
      base <= base + 11'd4 + ((state == FULL) ? {4'd0, kept_count, 1'b0} : 11'd0);

  assign fifo_committed = base;

endmodule
