module calo_core
  import board_pkg::*;
#(
  parameter int OUT_TRIM_CYCLES = 14
) (
  input  logic                      core_clk,
  input  logic                      rst_cfg,
  input  logic                      rst_loss,
  input  logic [1:0]                xphase,
  input  logic                      clock_lost,

  // template-fit domain, same PLL as core_clk
  input  logic                      fit_clk,
  input  logic                      fit_rst,
  input  logic                      fit_phase,

  // links
  input  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word,
  input  logic [NUM_LINKS-1:0][LANES-1:0] link_gain_error,
  input  logic [NUM_LINKS-1:0]      link_frame_error,
  input  logic [NUM_LINKS-1:0]      link_aligned,

  // trigger pads, sampled in core_clk
  input  logic                      bcr_pad,
  input  logic                      l1a_pad,

  // output link
  input  logic                      eclk,
  output logic [NUM_TOWERS-1:0]     ol_lane,
  output logic                      ol_frame,
  output logic                      ol_clk,

  // weight loader, words read from the SDRAM library
  output logic                      load_req,
  output logic [23:0]               load_addr,
  output logic [15:0]               load_count,
  input  logic                      load_ack,
  input  logic [15:0]               load_word,
  input  logic                      load_word_valid,
  output logic                      load_word_ready,

  // event FIFO, write side
  output logic                      evt_fifo_we,
  output logic [9:0]                evt_fifo_waddr,
  output logic [31:0]               evt_fifo_wdata,
  output logic [10:0]               evt_fifo_committed,
  input  logic [10:0]               evt_fifo_released,

  // register bus
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [REG_ADDR_W-1:0]     bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic                      bus_hit,
  output logic [31:0]               bus_rdata,

  // crossing count, also for the SDRAM unit
  output logic [63:0]               crossing_count
);

  // Cycles from phase 0 of the crossing in which a window's newest words
  // are presented: engine results of slot 1, tower words, serializer load.
  localparam int SIDE_CYCLES   = 12;
  localparam int TOWER_CYCLES  = 19;
  localparam int LOAD_PHASE    = (TOWER_CYCLES + OUT_TRIM_CYCLES) % SLOTS;

  // registers
  logic [BCID_W-1:0]                        orbit_length, bcid_offset;
  logic [1:0]                               trigger_phase;
  logic [NUM_CHANNELS-1:0][2:0][CODE_W-1:0] pedestal;
  logic [2:0][4:0]                          shift_a, shift_p;
  logic                                     bank_request, bank_active;
  logic [3:0]                               tower_shift;
  logic [31:0]                              swap_count;
  logic                                     pattern_en, pattern_we;
  logic [BCID_W-1:0]                        pattern_addr;
  logic [2:0]                               pattern_wdata, pattern_rdata;
  logic                                     coef_we, regs_coef_we;
  logic [2:0]                               coef_engine, coef_pos, regs_coef_engine, regs_coef_pos;
  logic [COEF_ADDR_W-1:0]                   coef_entry, regs_coef_entry;
  logic [2*COEF_W-1:0]                      coef_data, regs_coef_data;
  logic                                     bin_hit, coef_refused;
  logic [31:0]                              bin_rdata;

  logic [NUM_CHANNELS-1:0][PED_W-1:0]       pedestal_mean;

  logic                                     raw_ctrl_write, raw_read_en;
  logic [1:0]                               raw_ctrl_data;
  logic                                     raw_armed, raw_frozen;
  logic [8:0]                               raw_accept_row, raw_read_row;
  logic [4:0]                               raw_read_channel;
  logic [WORD_W-1:0]                        raw_read_word;

  logic        regs_hit, fit_hit, event_hit;
  logic [31:0] regs_rdata, fit_rdata, event_rdata;
  logic        event_busy;
  logic [1:0]  derand_tags;

  core_regs u_regs (
    .clk(core_clk), .rst_cfg,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit(regs_hit), .bus_rdata(regs_rdata),
    .orbit_length, .bcid_offset, .trigger_phase, .pedestal, .shift_a, .shift_p,
    .bank_request(), .bank_request_now(bank_request), .tower_shift, .bank_active, .swap_count,
    .pedestal_mean,
    .pattern_en, .pattern_we, .pattern_addr, .pattern_wdata, .pattern_rdata,
    .coef_we(regs_coef_we), .coef_engine(regs_coef_engine), .coef_pos(regs_coef_pos),
    .coef_entry(regs_coef_entry), .coef_data(regs_coef_data),
    .raw_ctrl_write, .raw_ctrl_data, .raw_armed, .raw_frozen, .raw_accept_row,
    .raw_read_en, .raw_read_row, .raw_read_channel, .raw_read_word
  );

  // Local copies of the crossing phase, loaded during the loss reset and
  // free-running after it, for the bank selection and the output link.
  logic [1:0] bank_phase, out_phase;

  always_ff @(posedge core_clk) begin
    if (rst_loss) begin
      bank_phase <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
      out_phase  <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
    end else begin
      bank_phase <= (bank_phase == 2'd2) ? 2'd0 : bank_phase + 2'd1;
      out_phase  <= (out_phase == 2'd2) ? 2'd0 : out_phase + 2'd1;
    end
  end

  // The crossing count is the one label of the board. It steps at the edge
  // that ends phase 2, so the crossing that presents input crossing x holds x.
  always_ff @(posedge core_clk)
    if (rst_cfg)
      crossing_count <= '0;
    else if (xphase == 2'd2)
      crossing_count <= crossing_count + 64'd1;

  // bank selection
  logic                   bcr_link, l1a_link;
  logic [NUM_ENGINES-1:0] bank_tag;
  logic                   ref_filled;

  bank_select u_bank (
    .clk(core_clk), .rst_cfg, .rst_loss, .xphase(bank_phase), .bcr_pad, .l1a_pad,
    .trigger_phase, .orbit_length, .bcid_offset, .bank_request,
    .pattern_en, .pattern_we, .pattern_addr, .pattern_wdata, .pattern_rdata,
    .bcr_link, .l1a_link, .bank_tag, .bank_active, .swap_count, .ref_filled
  );

  // raw-sample buffer
  raw_buffer u_raw (
    .clk(core_clk), .rst_loss, .xphase, .link_word, .l1a_link,
    .ctrl_write(raw_ctrl_write), .ctrl_data(raw_ctrl_data),
    .armed(raw_armed), .frozen(raw_frozen), .accept_row(raw_accept_row),
    .read_en(raw_read_en), .read_row(raw_read_row), .read_channel(raw_read_channel),
    .read_word(raw_read_word)
  );

  // normalizer
  logic [NUM_ENGINES-1:0]                           sel_valid;
  logic [NUM_ENGINES-1:0][1:0]                      sel_slot, sel_peak_gain, sel_flags;
  logic [NUM_ENGINES-1:0][WINDOW-1:0][1:0]          sel_gain;
  logic [NUM_ENGINES-1:0][WINDOW-1:0][SAMPLE_W-1:0] sel_sample;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ENGINES-1:0][2:0]                      sel_peak_pos;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                             xing_bcr, xing_link_error, xing_unaligned;
  logic [NUM_CHANNELS-1:0][WINDOW-1:0][SAMPLE_W-1:0] win_sample;
  logic [NUM_CHANNELS-1:0][WINDOW-1:0][1:0]          win_gain;
  logic [NUM_CHANNELS-1:0][WINDOW-1:0]               win_clip, win_error;

  normalizer u_norm (
    .clk(core_clk), .rst(rst_loss), .xphase,
    .link_word, .link_gain_error, .link_frame_error, .link_aligned, .bcr(bcr_link),
    .pedestal,
    .sel_valid, .sel_slot, .sel_peak_gain, .sel_gain, .sel_sample, .sel_flags, .sel_peak_pos,
    .win_sample, .win_gain, .win_clip, .win_error,
    .xing_bcr, .xing_link_error, .xing_unaligned
  );

  // filter engines
  localparam int STREAM_W = AMP_W + 1;

  logic [NUM_ENGINES-1:0][STREAM_W-1:0] stream;
  logic [NUM_ENGINES-1:0][PED_W-1:0]    stream_ped;
  logic [NUM_ENGINES-1:0][AMP_W-1:0]    event_amp;
  logic [NUM_ENGINES-1:0][1:0]          event_peak_gain, event_flags;
  logic                                 stream_valid, stream_bank;
  logic [1:0]                           stream_slot;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic                   engine_we;
    logic [2:0]             engine_pos;
    logic [COEF_ADDR_W-1:0] engine_entry;
    logic [2*COEF_W-1:0]    engine_data;

    always_ff @(posedge core_clk) begin
      engine_we    <= coef_we && (coef_engine == 3'(e));
      engine_pos   <= coef_pos;
      engine_entry <= coef_entry;
      engine_data  <= coef_data;
    end

    logic [AMP_W-1:0]        amp;
    logic [PED_W-1:0]        ped;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                    amp_valid, amp_bank;
    logic [1:0]              amp_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]              amp_flags, amp_peak_gain;

    wiener_engine u_engine (
      .clk(core_clk), .rst(rst_loss),
      .in_valid(sel_valid[e]), .in_slot(sel_slot[e]), .in_bank(bank_tag[e]),
      .in_peak_gain(sel_peak_gain[e]), .in_gain(sel_gain[e]), .in_sample(sel_sample[e]),
      .in_flags(sel_flags[e]),
      .shift_a, .shift_p,
      .coef_we(engine_we), .coef_pos(engine_pos), .coef_entry(engine_entry),
      .coef_data(engine_data),
      .out_valid(amp_valid), .out_slot(amp_slot), .out_bank(amp_bank),
      .out_peak_gain(amp_peak_gain), .out_flags(amp_flags), .out_amp(amp), .out_ped(ped)
    );

    assign stream[e]     = {amp, amp_flags[0]};
    assign stream_ped[e] = ped;

    assign event_amp[e]       = amp;
    assign event_peak_gain[e] = amp_peak_gain;
    assign event_flags[e]     = amp_flags;

    // the engines run in lock step, engine 0 gives valid and slot
    if (e == 0) begin : g_lead
      assign stream_valid = amp_valid;
      assign stream_slot  = amp_slot;
      assign stream_bank  = amp_bank;
    end
  end

  // An unaligned link delivers zero codes, which pass the pedestal
  // subtraction as large clean high-gain samples. The tracker takes a
  // window only after every link has been aligned for seven crossings, and
  // the pedestal monitor, which sees the window four crossings later, after
  // ten.
  logic [3:0]                   aligned_run;
  logic [NUM_ENGINES-1:0][1:0]  tracker_flags;

  always_ff @(posedge core_clk) begin
    if (rst_cfg)
      aligned_run <= 4'd15;
    else if (!(&link_aligned))
      aligned_run <= '0;
    else if (bank_phase == 2'd0 && aligned_run != 4'd15)
      aligned_run <= aligned_run + 4'd1;
  end

  // pedestal monitor
  // The reference flag of window j is held from phase 1 of crossing j+3 to
  // phase 0 of j+4, and the window's P results leave in crossing j+8. The
  // flag is taken at phase 2 and delayed by four more crossings.
  localparam int MEAN_WINDOWS = 256;
  localparam int MEAN_SUM_W   = PED_W + $clog2(MEAN_WINDOWS);

  logic [4:0]                      filled_line;
  logic                            window_empty;
  logic [$clog2(MEAN_WINDOWS)-1:0] mean_count;
  logic                            mean_latch;

  always_ff @(posedge core_clk)
    if (bank_phase == 2'd2)
      filled_line <= {filled_line[3:0], ref_filled};

  // the gate is taken with the first slot so a window counts whole or not at all
  logic ped_aligned, ped_aligned_q;

  always_ff @(posedge core_clk)
    if (stream_slot == 2'd1)
      ped_aligned_q <= (aligned_run >= 4'd10);

  assign ped_aligned  = (stream_slot == 2'd1) ? (aligned_run >= 4'd10) : ped_aligned_q;
  assign window_empty = stream_valid && !filled_line[4] && ped_aligned;

  always_ff @(posedge core_clk) begin
    mean_latch <= 1'b0;
    if (window_empty && stream_slot == 2'd0) begin
      mean_count <= mean_count + 1'b1;
      mean_latch <= (mean_count == '1);
    end
    if (rst_loss) begin
      mean_count <= '0;
      mean_latch <= 1'b0;
    end
  end

  // A sum restarts in the cycle of the latch, which may already take the
  // slot-1 result of the next window.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_mean
    logic [MEAN_SUM_W-1:0] sum, kept;
    logic [PED_W-1:0]      mean;

    assign kept = mean_latch ? '0 : sum;

    always_ff @(posedge core_clk) begin
      if (window_empty && stream_slot == 2'(c % SLOTS))
        sum <= kept + MEAN_SUM_W'($signed(stream_ped[c / SLOTS]));
      else
        sum <= kept;
      if (mean_latch)
        mean <= sum[MEAN_SUM_W-1 -: PED_W];
      if (rst_loss) begin
        sum  <= '0;
        mean <= '0;
      end
    end

    assign pedestal_mean[c] = mean;
  end

  // template fit
  // fit_rst seen in core_clk, to hold the launches and the queue
  (* async_reg = "true" *)
  logic [2:0] fit_rst_sync;
  logic       fit_held;

  always_ff @(posedge core_clk)
    fit_rst_sync <= {fit_rst_sync[1:0], fit_rst};

  assign fit_held = fit_rst_sync[2];

  logic                                                         fit_enable, fit_idle;
  logic [fit_pkg::PIPELINES-1:0]       first_valid, first_late, first_second, mid_valid, mid_late;
  logic [fit_pkg::PIPELINES-1:0][4:0]  first_channel, mid_channel;
  logic [fit_pkg::PIPELINES-1:0][11:0] first_crossing, mid_crossing;
  logic [fit_pkg::PIPELINES-1:0][7:0]  first_row, mid_row;
  logic [fit_pkg::PIPELINES-1:0][NUM_CHANNELS-1:0] first_select, mid_select;
  fit_pkg::record_t [NUM_CHANNELS-1:0]                          fit_record;
  logic [1:0]                                                   fit_xphase;
  logic [NUM_TOWERS-1:0]                                        core_forced;
  logic                                                         count_step;
  logic [4:0]                 launched_step, deferred_step, dropped_step, unfitted_step;
  logic                       kappa_we, table_we, start_we;
  logic [4:0]                 kappa_channel;
  logic [1:0]                 kappa_gain, table_select;
  logic [16:0]                kappa_data;
  logic [9:0]                 table_addr;
  logic [10:0]                start_waddr;
  logic [7:0]                 start_wdata;
  logic [191:0]               table_data;

  fit_request u_fit_request (
    .clk(core_clk), .rst_loss, .fit_held, .xphase, .enable(fit_enable),
    .link_word, .win_sample, .win_gain, .win_clip, .win_error,
    .start_we, .start_waddr, .start_wdata,
    .first_valid, .first_channel, .first_crossing, .first_late, .first_second, .first_row,
    .mid_valid, .mid_channel, .mid_crossing, .mid_late, .mid_row, .first_select, .mid_select,
    .request(fit_record), .crossing(crossing_count[11:0]), .phase(fit_xphase), .forced(core_forced),
    .count_step, .launched_step, .deferred_step, .dropped_step, .unfitted_step, .idle(fit_idle)
  );

  logic [NUM_TOWERS-1:0][fit_pkg::FIT_SUM_W-1:0] window_total;
  logic [NUM_TOWERS-1:0]                         window_forced;
  logic [3:0]                 result_valid, result_ok, result_late;
  logic [3:0][4:0]            result_channel;
  logic [3:0][11:0]           result_crossing;
  logic [3:0][23:0]           result_energy;
  logic [3:0][15:0]           result_time;

  template_fit u_fit (
    .fit_clk, .fit_rst, .fit_phase,
    .first_valid, .first_channel, .first_crossing, .first_late, .first_second, .first_row,
    .mid_valid, .mid_channel, .mid_crossing, .mid_late, .mid_row, .first_select, .mid_select,
    .request(fit_record), .core_window(crossing_count[2:0]),
    .kappa_we, .kappa_channel, .kappa_gain, .kappa_data,
    .table_we, .table_select, .table_addr, .table_data,
    .window_total, .window_forced,
    .result_valid, .result_ok, .result_late, .result_channel, .result_crossing,
    .result_energy, .result_time
  );

  fit_regs u_fit_regs (
    .clk(core_clk), .rst_cfg, .rst_loss, .fit_held,
    .boundary(fit_xphase == 2'd2), .phase(fit_xphase),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit(fit_hit), .bus_rdata(fit_rdata),
    .enable(fit_enable),
    .count_step, .launched_step, .deferred_step, .dropped_step, .unfitted_step, .idle(fit_idle),
    .result_valid, .result_ok, .result_late, .result_channel, .result_crossing,
    .result_energy, .result_time,
    .kappa_we, .kappa_channel, .kappa_gain, .kappa_data,
    .table_we, .table_select, .table_addr, .table_data, .start_we, .start_waddr, .start_wdata
  );

  // a COEF write refused while the loader writes gives no hit
  assign bus_hit   = (regs_hit && !coef_refused) | fit_hit | bin_hit | event_hit;
  assign bus_rdata = regs_rdata | fit_rdata | bin_rdata | event_rdata;

  // fit totals of the window rounded in the next crossing, taken at the boundary
  logic [NUM_TOWERS-1:0][fit_pkg::FIT_SUM_W-1:0] fit_sum;
  logic [NUM_TOWERS-1:0]                         fit_forced;

  always_ff @(posedge core_clk)
    if (rst_loss) begin
      fit_sum    <= '0;
      fit_forced <= '0;
    end else if (fit_xphase == 2'd2) begin
      fit_sum    <= window_total;
      fit_forced <= window_forced;
    end

  // crossing status follows the slot-0 results
  logic [SIDE_CYCLES-1:0][2:0] side_pipe;

  always_ff @(posedge core_clk) begin
    if (rst_loss)
      side_pipe <= {SIDE_CYCLES{3'b011}};
    else
      side_pipe <= {side_pipe[SIDE_CYCLES-2:0], {xing_bcr, xing_link_error, xing_unaligned}};
  end

  // delay line, slack for the clipped-pulse merge
  logic [NUM_ENGINES-1:0][STREAM_W-1:0] stream_late;
  logic                                 valid_late;
  logic [1:0]                           slot_late;
  logic [2:0]                           side_late;

  core_delay #(
    .WIDTH(NUM_ENGINES * STREAM_W + 6),
    .CYCLES(OUT_TRIM_CYCLES)
  ) u_delay (
    .clk(core_clk), .rst(rst_loss),
    .din({stream, stream_valid, stream_slot, side_pipe[SIDE_CYCLES-1]}),
    .dout({stream_late, valid_late, slot_late, side_late})
  );

  // tower sums
  logic [NUM_ENGINES-1:0]               late_clipped;
  logic [NUM_ENGINES-1:0][AMP_W-1:0]    late_amp;

  always_comb
    for (int e = 0; e < NUM_ENGINES; e++)
      {late_amp[e], late_clipped[e]} = stream_late[e];

  logic [NUM_TOWERS-1:0][TOWER_W-1:0] tower;
  logic [NUM_TOWERS-1:0]              tower_flag;
  logic                               frame_bcr, frame_link_error;

  tower_sum u_tower (
    .clk(core_clk), .rst(rst_loss),
    .amp_valid(valid_late), .amp_slot(slot_late), .amp(late_amp), .amp_clipped(late_clipped),
    .xing_bcr(side_late[2]), .xing_link_error(side_late[1]), .xing_unaligned(side_late[0]),
    .tower_shift, .fit_sum, .fit_forced(fit_forced | core_forced),
    .tower, .tower_flag, .frame_bcr, .frame_link_error
  );

  // output link
  out_link #(
    .LOAD_PHASE(LOAD_PHASE)
  ) u_out (
    .clk(core_clk), .eclk, .xphase(out_phase), .clock_lost,
    .tower, .tower_flag, .frame_bcr, .frame_link_error, .busy(event_busy),
    .ol_lane, .ol_frame, .ol_clk
  );

  always_comb
    for (int e = 0; e < NUM_ENGINES; e++)
      tracker_flags[e] = sel_flags[e] | {aligned_run < 4'd7, 1'b0};

  // covariance tracker, bin choice and weight loader
  logic        load_busy, load_table_we, load_table_half;
  logic [2:0]  load_table_select;
  logic [10:0] load_table_index;
  logic [23:0] load_table_data;

  bin_control u_bins (
    .clk(core_clk), .rst_cfg, .rst_loss, .xphase,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit(bin_hit), .bus_rdata(bin_rdata),
    .coef_refused,
    .ref_filled, .bank_active, .derand_tags, .bank_request,
    .sel_valid, .sel_gain, .sel_sample, .sel_flags(tracker_flags),
    .regs_coef_we, .regs_coef_engine, .regs_coef_pos, .regs_coef_entry, .regs_coef_data,
    .coef_we, .coef_engine, .coef_pos, .coef_entry, .coef_data,
    .load_busy, .table_we(load_table_we), .table_select(load_table_select), .table_half(load_table_half),
    .table_index(load_table_index), .table_data(load_table_data),
    .load_req, .load_addr, .load_count, .load_ack, .load_word, .load_word_valid, .load_word_ready
  );

  // time, quality and event builder
  // The template fit gives no target window with its results, so the fit port is tied off and a
  // clipped window is recorded as not fitted.
  logic [NUM_CHANNELS-1:0][SAMPLE_W-1:0] event_row_sample;
  logic [NUM_CHANNELS-1:0][1:0]          event_row_gain;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_event_row
    assign event_row_sample[c] = win_sample[c][2];
    assign event_row_gain[c]   = win_gain[c][2];
  end

  // l1a_link moves on at the phase 0 edge, so in phase 1, where the event unit takes it, it would
  // already hold the next crossing. It is held for one more crossing.
  logic event_l1a;

  always_ff @(posedge core_clk)
    if (xphase == 2'd0)
      event_l1a <= l1a_link;

  event_core u_events (
    .clk(core_clk), .rst_cfg, .rst_loss, .xphase, .crossing(crossing_count),
    .row_valid(1'b1), .row_sample(event_row_sample), .row_gain(event_row_gain), .l1a(event_l1a),
    .result_valid(stream_valid), .result_slot(stream_slot), .result_bank(stream_bank),
    .result_amp(event_amp), .result_peak_gain(event_peak_gain), .result_flags(event_flags),
    .fit_valid(1'b0), .fit_channel(5'd0), .fit_window(12'd0), .fit_request(12'd0), .fit_amp('0),
    .fit_time(16'd0),
    .load_busy, .table_we(load_table_we), .table_select(load_table_select), .table_half(load_table_half),
    .table_index(load_table_index), .table_data(load_table_data),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit(event_hit), .bus_rdata(event_rdata),
    .fifo_we(evt_fifo_we), .fifo_waddr(evt_fifo_waddr), .fifo_wdata(evt_fifo_wdata),
    .fifo_committed(evt_fifo_committed), .fifo_released(evt_fifo_released),
    .busy(event_busy), .derand_tags
  );

endmodule
