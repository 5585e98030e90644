module sdram_unit
  import board_pkg::*;
#(
  parameter int INIT_WAIT  = 16_384,
  parameter int READ_DELAY = 7
) (
  input  logic                                       core_clk,
  input  logic                                       rst_cfg,
  input  logic                                       rst_loss,
  input  logic [1:0]                                 xphase,
  input  logic [47:0]                                crossing,
  input  logic                                       clock_lost,
  input  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word,

  input  logic                                       load_req,
  input  logic [23:0]                                load_addr,
  input  logic [15:0]                                load_count,
  output logic                                       load_ack,
  output logic [15:0]                                load_word,
  output logic                                       load_word_valid,
  input  logic                                       load_word_ready,
  output logic                                       port_ready,

  input  logic                                       bus_valid,
  input  logic                                       bus_write,
  input  logic [REG_ADDR_W-1:0]                      bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                       bus_hit,
  output logic [31:0]                                bus_rdata,

  input  logic                                       sdram_clk,
  input  logic                                       sdram_rst,
  output logic                                       sd_clk,
  output logic                                       sd_cke,
  output logic                                       sd_cs_n,
  output logic                                       sd_ras_n,
  output logic                                       sd_cas_n,
  output logic                                       sd_we_n,
  output logic [1:0]                                 sd_ba,
  output logic [12:0]                                sd_a,
  output logic [1:0]                                 sd_dqm,
  inout  wire  [15:0]                                sd_dq
);

  localparam logic [19:0] ADDR_CAPTURE_CTRL   = 20'h06000;
  localparam logic [19:0] ADDR_CAPTURE_STATUS = 20'h06001;
  localparam logic [19:0] ADDR_FREEZE_ADDR    = 20'h06002;
  localparam logic [19:0] ADDR_FREEZE_XING_LO = 20'h06003;
  localparam logic [19:0] ADDR_FREEZE_XING_HI = 20'h06004;
  localparam logic [19:0] ADDR_HOST_ADDR      = 20'h06008;
  localparam logic [19:0] ADDR_HOST_CTRL      = 20'h06009;
  localparam logic [19:0] ADDR_REFRESHES      = 20'h0600C;
  localparam logic [19:0] ADDR_CAPTURE_WORDS  = 20'h0600D;

  localparam int CAPTURE_DEPTH_LOG2 = 9;
  localparam int LOADER_DEPTH_LOG2  = 9;

  // port state seen from core_clk
  logic core_up;
  logic port_open;
  logic ready;
  logic core_clear;

  always_ff @(posedge core_clk)
    core_up <= !rst_cfg;

  sync_level #(.STAGES(2)) u_ready (.clk(core_clk), .d(port_open), .q(ready));

  assign core_clear = !ready;
  assign port_ready = ready;

  // register decode
  logic reg_write, reg_read;
  logic hit_fixed, hit_buffer;

  assign hit_buffer = (bus_addr[REG_ADDR_W-1:7] == 13'(20'h06080 >> 7));

  always_comb begin
    case (bus_addr)
      ADDR_CAPTURE_CTRL, ADDR_CAPTURE_STATUS, ADDR_FREEZE_ADDR, ADDR_FREEZE_XING_LO,
      ADDR_FREEZE_XING_HI, ADDR_HOST_ADDR, ADDR_REFRESHES, ADDR_CAPTURE_WORDS:
        hit_fixed = 1'b1;
      ADDR_HOST_CTRL:
        hit_fixed = !bus_write || ready;
      default:
        hit_fixed = 1'b0;
    endcase
  end

  assign reg_write = bus_valid && bus_write && hit_fixed && !rst_cfg;
  assign reg_read  = bus_valid && !bus_write;

  // capture control
  logic       run, frozen, frozen_by_loss, overflow, ring_lost;
  logic [4:0] channel_a, channel_b;
  logic       capturing;
  logic       control_write, release_now;
  logic       ring_hold, release_waiting, run_waiting;

  // A release, or a write that sets the run bit, waits while a host transfer
  // writes ring words, so that the transfer never meets running capture.
  assign capturing     = run && !frozen;
  assign control_write = reg_write && bus_addr == ADDR_CAPTURE_CTRL;
  assign release_now   = !ring_hold && ((control_write && bus_wdata[2]) || release_waiting);

  always_ff @(posedge core_clk) begin
    if (control_write) begin
      run         <= bus_wdata[0] && (run || !ring_hold);
      run_waiting <= bus_wdata[0] && !run && ring_hold;
      channel_a   <= bus_wdata[12:8];
      channel_b   <= bus_wdata[20:16];
      if (bus_wdata[1])
        frozen <= 1'b1;
    end else if (run_waiting && !ring_hold) begin
      run         <= 1'b1;
      run_waiting <= 1'b0;
    end
    if (control_write && bus_wdata[2] && ring_hold)
      release_waiting <= 1'b1;
    else if (release_now)
      release_waiting <= 1'b0;
    if (capturing && clock_lost) begin
      frozen         <= 1'b1;
      frozen_by_loss <= 1'b1;
    end
    if (release_now) begin
      frozen         <= 1'b0;
      frozen_by_loss <= 1'b0;
    end
    if (rst_cfg) begin
      run             <= 1'b0;
      run_waiting     <= 1'b0;
      release_waiting <= 1'b0;
      channel_a       <= '0;
      channel_b       <= '0;
      frozen          <= 1'b0;
      frozen_by_loss  <= 1'b0;
    end
  end

  // The link words stay in place for the whole crossing, so channel A goes
  // through the lane and link multiplexers in phases 0 and 1, and channel B
  // one cycle behind it. Each multiplexer has a register stage of its own,
  // as the link words come from both sides of the die. The channels and the
  // run state are taken together at the edge that starts the crossing, so a
  // write that takes effect at that edge changes both from the next crossing.
  // The pair is pushed in phase 0 of the next one.
  logic [4:0]                          next_a, next_b, channel, sample_channel_a, sample_channel_b;
  logic                                next_run;
  logic [NUM_LINKS-1:0][WORD_W-1:0]    lane_word;
  logic [1:0]                          link;
  logic                                link_valid;
  logic [WORD_W-1:0]                   selected, sample_a, sample_b;
  logic [47:0]                         sample_crossing;
  logic                                sample_start, sample_valid;

  assign selected = link_valid ? lane_word[link] : '0;

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_lane
    logic [LANES-1:0][WORD_W-1:0] lanes;

    assign lanes = link_word[n];

    always_ff @(posedge core_clk)
      lane_word[n] <= lanes[channel[2:0]];
  end

  always_ff @(posedge core_clk) begin
    link       <= channel[4:3];
    link_valid <= (channel < 5'(NUM_CHANNELS));

    sample_valid <= 1'b0;
    case (xphase)
      2'd0: begin
        channel         <= next_b;
        sample_start    <= next_run && ready && !rst_loss;
        sample_crossing <= crossing;
      end
      2'd1:
        sample_a <= selected;
      default: begin
        sample_b         <= selected;
        sample_valid     <= sample_start;
        sample_channel_a <= next_a;
        sample_channel_b <= next_b;
        next_a           <= channel_a;
        next_b           <= channel_b;
        next_run         <= capturing;
        channel          <= channel_a;
      end
    endcase

    if (rst_cfg) begin
      next_run     <= 1'b0;
      sample_start <= 1'b0;
      sample_valid <= 1'b0;
    end
  end

  // capture FIFO and timestamp FIFO, write side
  logic        capture_full, stamp_full;
  logic [CAPTURE_DEPTH_LOG2:0] capture_fill;
  logic [3:0]  stamp_fill_unused;
  logic [21:0] pair, last_pair;
  logic [47:0] last_crossing;
  logic        restart_pending;
  logic        block_start, push, push_stamp;
  logic [15:0] worst_fill;
  logic        ready_q;

  assign push        = sample_valid && capturing && ready && !capture_full && !(block_start && stamp_full);
  assign push_stamp  = push && block_start;

  always_ff @(posedge core_clk) begin
    if (push) begin
      block_start     <= (pair[7:0] == 8'hFF);
      pair            <= pair + 1'b1;
      last_pair       <= pair;
      last_crossing   <= sample_crossing;
      restart_pending <= 1'b0;
    end
    if (sample_valid && capturing && ready && !push)
      overflow <= 1'b1;
    if (16'(capture_fill) > worst_fill)
      worst_fill <= 16'(capture_fill);
    if (release_now || !ready) begin
      pair            <= '0;
      block_start     <= 1'b1;
      restart_pending <= 1'b1;
    end
    // words still queued when the port closes never reach a frozen ring
    ready_q <= ready;
    if (ready_q && !ready && frozen && capture_fill != '0)
      ring_lost <= 1'b1;
    if (release_now) begin
      overflow   <= 1'b0;
      worst_fill <= '0;
      ring_lost  <= 1'b0;
    end
    if (rst_cfg) begin
      ring_lost       <= 1'b0;
      pair            <= '0;
      block_start     <= 1'b1;
      last_pair       <= '0;
      last_crossing   <= '0;
      restart_pending <= 1'b1;
      overflow        <= 1'b0;
      worst_fill      <= '0;
    end
  end

  logic [29:0] capture_entry;
  logic        capture_empty, capture_read;
  logic [CAPTURE_DEPTH_LOG2:0] capture_level;
  logic [57:0] stamp_entry;
  logic        stamp_empty, stamp_read;
  logic [3:0]  stamp_level_unused;
  logic        fifo_clear;

  sdram_fifo #(
    .WIDTH      (30),
    .DEPTH_LOG2 (CAPTURE_DEPTH_LOG2)
  ) u_capture_fifo (
    .write_clk   (core_clk),
    .write_clear (core_clear),
    .write_en    (push),
    .write_data  ({block_start, restart_pending, sample_b, sample_a}),
    .full        (capture_full),
    .write_level (capture_fill),
    .read_clk    (sdram_clk),
    .read_clear  (fifo_clear),
    .read_en     (capture_read),
    .read_data   (capture_entry),
    .empty       (capture_empty),
    .read_level  (capture_level)
  );

  sdram_fifo #(
    .WIDTH      (58),
    .DEPTH_LOG2 (3)
  ) u_stamp_fifo (
    .write_clk   (core_clk),
    .write_clear (core_clear),
    .write_en    (push_stamp),
    .write_data  ({sample_channel_b, sample_channel_a, sample_crossing}),
    .full        (stamp_full),
    .write_level (stamp_fill_unused),
    .read_clk    (sdram_clk),
    .read_clear  (fifo_clear),
    .read_en     (stamp_read),
    .read_data   (stamp_entry),
    .empty       (stamp_empty),
    .read_level  (stamp_level_unused)
  );

  // host transfers
  typedef enum logic [2:0] {
    TRANSFER_IDLE, TRANSFER_FETCH, TRANSFER_FETCHED, TRANSFER_REQUEST, TRANSFER_STORE, TRANSFER_RELEASE
  } transfer_t;

  transfer_t   transfer;
  logic [23:0] host_base;
  logic        host_busy, host_refused, host_aborted, host_is_write, host_ring;
  logic [6:0]  host_index, host_last;
  logic        host_req, host_ack, host_ack_sync;
  logic [23:0] host_req_addr;
  logic [15:0] host_ack_data, host_word;
  logic        host_start, start_q, start_write, start_ring, start_refuse;
  logic [6:0]  start_last;
  logic        host_wraps;

  // host buffer, the bus takes the port first
  logic        buffer_bus, buffer_engine, buffer_write;
  logic [6:0]  buffer_addr;
  logic [15:0] buffer_wdata, buffer_q;
  logic [15:0] buffer [0:127];

  assign buffer_bus    = bus_valid && hit_buffer && !rst_cfg;
  assign buffer_engine = !buffer_bus && (transfer == TRANSFER_FETCH || transfer == TRANSFER_STORE);
  assign buffer_addr   = buffer_bus ? bus_addr[6:0] : host_index;
  assign buffer_write  = buffer_bus ? bus_write : (transfer == TRANSFER_STORE);
  assign buffer_wdata  = buffer_bus ? bus_wdata[15:0] : host_word;

  always_ff @(posedge core_clk) begin
    if ((buffer_bus || buffer_engine) && buffer_write)
      buffer[buffer_addr] <= buffer_wdata;
    buffer_q <= buffer[buffer_addr];
  end

  sync_level #(.STAGES(2)) u_host_ack (.clk(core_clk), .d(host_ack), .q(host_ack_sync));

  assign host_wraps = (&host_base[23:7]) && ({1'b0, host_base[6:0]} + {1'b0, bus_wdata[6:0]}) > 8'd127;
  assign host_start = reg_write && bus_addr == ADDR_HOST_CTRL;

  // the hold also covers the cycle that starts a ring write
  assign start_refuse = host_busy || (start_write && capturing && start_ring);
  assign ring_hold    = (host_busy && host_is_write && host_ring) ||
                        (start_q && !start_refuse && start_write && start_ring);

  always_ff @(posedge core_clk) begin
    if (reg_write && bus_addr == ADDR_HOST_ADDR)
      host_base <= bus_wdata[23:0];

    case (transfer)
      TRANSFER_FETCH:
        if (buffer_engine)
          transfer <= TRANSFER_FETCHED;
      TRANSFER_FETCHED: begin
        host_word <= buffer_q;
        host_req  <= 1'b1;
        transfer  <= TRANSFER_REQUEST;
      end
      TRANSFER_REQUEST:
        if (host_ack_sync) begin
          host_req  <= 1'b0;
          host_word <= host_ack_data;
          if (host_is_write)
            transfer <= TRANSFER_RELEASE;
          else
            transfer <= TRANSFER_STORE;
        end
      TRANSFER_STORE:
        if (buffer_engine)
          transfer <= TRANSFER_RELEASE;
      TRANSFER_RELEASE:
        if (!host_ack_sync) begin
          if (host_index == host_last) begin
            transfer  <= TRANSFER_IDLE;
            host_busy <= 1'b0;
          end else begin
            host_index    <= host_index + 1'b1;
            host_req_addr <= host_req_addr + 1'b1;
            if (host_is_write) begin
              transfer <= TRANSFER_FETCH;
            end else begin
              host_req <= 1'b1;
              transfer <= TRANSFER_REQUEST;
            end
          end
        end
      default: ;
    endcase

    // a start is decided a cycle after its register write
    start_q     <= host_start;
    start_write <= bus_wdata[31];
    start_last  <= bus_wdata[6:0];
    start_ring  <= !host_base[23] || host_wraps;

    if (start_q) begin
      if (start_refuse) begin
        host_refused <= 1'b1;
      end else begin
        host_busy     <= 1'b1;
        host_refused  <= 1'b0;
        host_aborted  <= 1'b0;
        host_is_write <= start_write;
        host_ring     <= start_ring;
        host_last     <= start_last;
        host_index    <= '0;
        host_req_addr <= host_base;
        if (start_write) begin
          transfer <= TRANSFER_FETCH;
        end else begin
          host_req <= 1'b1;
          transfer <= TRANSFER_REQUEST;
        end
      end
    end

    // an SDRAM reset ends a transfer where it stands
    if (host_busy && !ready) begin
      transfer     <= TRANSFER_IDLE;
      host_busy    <= 1'b0;
      host_req     <= 1'b0;
      host_aborted <= 1'b1;
    end

    if (rst_cfg) begin
      transfer      <= TRANSFER_IDLE;
      start_q       <= 1'b0;
      host_base     <= '0;
      host_busy     <= 1'b0;
      host_refused  <= 1'b0;
      host_aborted  <= 1'b0;
      host_req      <= 1'b0;
      host_is_write <= 1'b0;
      host_ring     <= 1'b0;
      host_last     <= '0;
      host_index    <= '0;
    end
  end

  // loader port
  typedef enum logic [1:0] {LOAD_IDLE, LOAD_REQUEST, LOAD_RUN, LOAD_RESUME} load_t;

  load_t       load_state;
  logic [23:0] load_next;
  logic [15:0] load_left;
  logic        load_x_req, load_x_ack, load_x_ack_sync;
  logic [15:0] loader_data, loader_fifo_data;
  logic        loader_write, loader_empty, loader_read;
  logic [LOADER_DEPTH_LOG2:0] loader_level, loader_read_level_unused;
  logic        loader_full_unused;
  logic        word_taken;

  sync_level #(.STAGES(2)) u_load_ack (.clk(core_clk), .d(load_x_ack), .q(load_x_ack_sync));

  assign word_taken = load_word_valid && load_word_ready;

  always_ff @(posedge core_clk) begin
    load_ack <= 1'b0;
    case (load_state)
      LOAD_IDLE:
        if (load_req && ready && !load_x_ack_sync && !load_ack) begin
          load_ack   <= 1'b1;
          load_next  <= load_addr;
          load_left  <= load_count;
          if (load_count != '0) begin
            load_x_req <= 1'b1;
            load_state <= LOAD_REQUEST;
          end
        end
      LOAD_REQUEST:
        if (load_x_ack_sync) begin
          load_x_req <= 1'b0;
          load_state <= LOAD_RUN;
        end
      LOAD_RESUME:
        if (ready && !load_x_ack_sync) begin
          load_x_req <= 1'b1;
          load_state <= LOAD_REQUEST;
        end
      default: ;
    endcase

    if (word_taken) begin
      load_next <= load_next + 1'b1;
      load_left <= load_left - 1'b1;
      if (load_left == 16'd1 && load_state == LOAD_RUN)
        load_state <= LOAD_IDLE;
    end

    // after an SDRAM reset the words not yet delivered are asked for again
    if (!ready && (load_state == LOAD_REQUEST || load_state == LOAD_RUN)) begin
      load_x_req <= 1'b0;
      load_state <= LOAD_RESUME;
    end

    if (rst_cfg) begin
      load_state <= LOAD_IDLE;
      load_x_req <= 1'b0;
      load_left  <= '0;
    end
  end

  // Two output registers decouple the FIFO from load_word_ready, which may
  // come combinationally from the weight loader.
  logic        spare_valid;
  logic [15:0] spare_word;

  assign loader_read = ready && !rst_cfg && !loader_empty && !spare_valid;

  always_ff @(posedge core_clk) begin
    if (word_taken || !load_word_valid) begin
      load_word_valid <= spare_valid || loader_read;
      load_word       <= spare_valid ? spare_word : loader_fifo_data;
      spare_valid     <= 1'b0;
    end else if (loader_read) begin
      spare_valid <= 1'b1;
      spare_word  <= loader_fifo_data;
    end
    if (!ready || rst_cfg) begin
      load_word_valid <= 1'b0;
      spare_valid     <= 1'b0;
    end
  end

  sdram_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (LOADER_DEPTH_LOG2)
  ) u_loader_fifo (
    .write_clk   (sdram_clk),
    .write_clear (fifo_clear),
    .write_en    (loader_write),
    .write_data  (loader_data),
    .full        (loader_full_unused),
    .write_level (loader_level),
    .read_clk    (core_clk),
    .read_clear  (core_clear),
    .read_en     (loader_read),
    .read_data   (loader_fifo_data),
    .empty       (loader_empty),
    .read_level  (loader_read_level_unused)
  );

  // counters of the SDRAM side, copied over by a toggle handshake
  logic [31:0] refreshes, capture_words;
  logic [31:0] snap_refreshes, snap_words, seen_refreshes, seen_words;
  logic        snap_toggle, snap_seen, snap_toggle_sync, snap_seen_sync;

  sync_level #(.STAGES(2)) u_snap_toggle (.clk(core_clk), .d(snap_toggle), .q(snap_toggle_sync));
  sync_level #(.STAGES(2)) u_snap_seen (.clk(sdram_clk), .d(snap_seen), .q(snap_seen_sync));

  always_ff @(posedge sdram_clk) begin
    if (snap_seen_sync == snap_toggle) begin
      snap_refreshes <= refreshes;
      snap_words     <= capture_words;
      snap_toggle    <= !snap_toggle;
    end
    if (sdram_rst) begin
      snap_refreshes <= '0;
      snap_words     <= '0;
      snap_toggle    <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (snap_toggle_sync != snap_seen) begin
      seen_refreshes <= snap_refreshes;
      seen_words     <= snap_words;
      snap_seen      <= snap_toggle_sync;
    end
    if (rst_cfg) begin
      seen_refreshes <= '0;
      seen_words     <= '0;
      snap_seen      <= 1'b0;
    end
  end

  // register read, answered in the second cycle
  logic        hit_q, hit_qq, buffer_read_q;
  logic [31:0] rdata_q, rdata_qq;
  logic [31:0] fixed_data;

  always_comb begin
    case (bus_addr)
      ADDR_CAPTURE_CTRL:   fixed_data = {11'd0, channel_b, 3'd0, channel_a, 7'd0, run};
      ADDR_CAPTURE_STATUS: fixed_data = {worst_fill, 10'd0, ring_lost, overflow, frozen_by_loss, frozen,
                                         capturing && ready, ready};
      ADDR_FREEZE_ADDR:    fixed_data = {9'd0, last_pair, 1'b1};
      ADDR_FREEZE_XING_LO: fixed_data = last_crossing[31:0];
      ADDR_FREEZE_XING_HI: fixed_data = {16'd0, last_crossing[47:32]};
      ADDR_HOST_ADDR:      fixed_data = {8'd0, host_base};
      ADDR_HOST_CTRL:      fixed_data = {29'd0, host_aborted, host_refused, host_busy};
      ADDR_REFRESHES:      fixed_data = seen_refreshes;
      ADDR_CAPTURE_WORDS:  fixed_data = seen_words;
      default:             fixed_data = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    hit_q         <= bus_valid && (hit_fixed || hit_buffer);
    rdata_q       <= (reg_read && hit_fixed) ? fixed_data : '0;
    buffer_read_q <= reg_read && hit_buffer;
    hit_qq        <= hit_q;
    rdata_qq      <= rdata_q | (buffer_read_q ? {16'd0, buffer_q} : 32'd0);
    if (rst_cfg) begin
      hit_q         <= 1'b0;
      rdata_q       <= '0;
      buffer_read_q <= 1'b0;
      hit_qq        <= 1'b0;
      rdata_qq      <= '0;
    end
  end

  assign bus_hit   = hit_qq;
  assign bus_rdata = rdata_qq;

  // SDRAM side
  logic              initialized;
  logic [2:0]        request, ready_go, issue, read_valid, write;
  logic              capture_urgent;
  logic [2:0][1:0]   bank;
  logic [2:0][12:0]  row;
  logic [2:0][8:0]   column;
  logic [2:0][15:0]  write_data;
  logic [15:0]       read_data;

  sdram_ports u_ports (
    .clk            (sdram_clk),
    .rst            (sdram_rst),
    .initialized    (initialized),
    .core_up        (core_up),
    .port_open      (port_open),
    .fifo_clear     (fifo_clear),
    .capture_entry  (capture_entry),
    .capture_empty  (capture_empty),
    .capture_level  (capture_level),
    .capture_read   (capture_read),
    .stamp_entry    (stamp_entry),
    .stamp_empty    (stamp_empty),
    .stamp_read     (stamp_read),
    .host_req       (host_req),
    .host_req_write (host_is_write),
    .host_req_addr  (host_req_addr),
    .host_req_data  (host_word),
    .host_ack       (host_ack),
    .host_ack_data  (host_ack_data),
    .load_req       (load_x_req),
    .load_req_addr  (load_next),
    .load_req_count (load_left),
    .load_ack       (load_x_ack),
    .loader_write   (loader_write),
    .loader_data    (loader_data),
    .loader_level   (loader_level),
    .request        (request),
    .ready          (ready_go),
    .capture_urgent (capture_urgent),
    .write          (write),
    .bank           (bank),
    .row            (row),
    .column         (column),
    .write_data     (write_data),
    .issue          (issue),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .capture_words  (capture_words)
  );

  logic        cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_dq_oe;
  logic [1:0]  cmd_ba, cmd_dqm;
  logic [12:0] cmd_a;
  logic [15:0] cmd_dq, dq_in;

  sdram_ctrl #(
    .INIT_WAIT  (INIT_WAIT),
    .READ_DELAY (READ_DELAY)
  ) u_ctrl (
    .clk            (sdram_clk),
    .rst            (sdram_rst),
    .initialized    (initialized),
    .refreshes      (refreshes),
    .request        (request),
    .ready          (ready_go),
    .capture_urgent (capture_urgent),
    .write          (write),
    .bank           (bank),
    .row            (row),
    .column         (column),
    .write_data     (write_data),
    .issue          (issue),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .cmd_cke        (cmd_cke),
    .cmd_cs_n       (cmd_cs_n),
    .cmd_ras_n      (cmd_ras_n),
    .cmd_cas_n      (cmd_cas_n),
    .cmd_we_n       (cmd_we_n),
    .cmd_ba         (cmd_ba),
    .cmd_a          (cmd_a),
    .cmd_dqm        (cmd_dqm),
    .cmd_dq         (cmd_dq),
    .cmd_dq_oe      (cmd_dq_oe),
    .dq_in          (dq_in)
  );

  sdram_phy u_phy (
    .clk       (sdram_clk),
    .cmd_cke   (cmd_cke),
    .cmd_cs_n  (cmd_cs_n),
    .cmd_ras_n (cmd_ras_n),
    .cmd_cas_n (cmd_cas_n),
    .cmd_we_n  (cmd_we_n),
    .cmd_ba    (cmd_ba),
    .cmd_a     (cmd_a),
    .cmd_dqm   (cmd_dqm),
    .cmd_dq    (cmd_dq),
    .cmd_dq_oe (cmd_dq_oe),
    .dq_in     (dq_in),
    .sd_clk    (sd_clk),
    .sd_cke    (sd_cke),
    .sd_cs_n   (sd_cs_n),
    .sd_ras_n  (sd_ras_n),
    .sd_cas_n  (sd_cas_n),
    .sd_we_n   (sd_we_n),
    .sd_ba     (sd_ba),
    .sd_a      (sd_a),
    .sd_dqm    (sd_dqm),
    .sd_dq     (sd_dq)
  );

endmodule
