`timescale 1ns / 1ps

module bin_core_tb;
  import board_pkg::*;

  `include "bin_core_params.svh"

  localparam int BLOCK_WORDS  = 13250;
  localparam int ENTRY_WORDS  = 10;
  localparam int BIN_STRIDE   = 'h10000;
  localparam int LIBRARY_BASE = 'h900000;
  localparam int MOVED_BASE   = 'hA00000;
  localparam int GUARD_POWER_UP = 1632;
  localparam int BRINGUP_CROSSINGS = 600;

  localparam int BIN_CTRL        = 'h01203;
  localparam int BIN_FORCE       = 'h01204;
  localparam int BIN_STATUS      = 'h01205;
  localparam int LOAD_COUNT      = 'h01206;
  localparam int LOAD_ERRORS     = 'h01207;
  localparam int LOAD_TIME       = 'h01208;
  localparam int LOAD_GUARD      = 'h01209;
  localparam int LOAD_BASE       = 'h0120A;
  localparam int TRACKER_PERIOD  = 'h01210;
  localparam int TRACKER_WEIGHT  = 'h01211;
  localparam int TRACKER_DWELL   = 'h01216;
  localparam int TRACKER_UP      = 'h01218;
  localparam int TRACKER_DOWN    = 'h0121C;
  localparam int TRACKER_STAT    = 'h01220;
  localparam int TRACKER_PERIODS = 'h01221;
  localparam int TRACKER_ACF     = 'h01228;

  // contents of a bank half besides a bin
  localparam int HALF_ZERO    = -1;
  localparam int HALF_LOADING = -2;
  localparam int HALF_CORRUPT = -3;

  logic core_clk = 1'b0;
  logic eclk = 1'b1;
  logic fit_clk = 1'b0;
  always #4.166 core_clk = ~core_clk;
  always #2.083 eclk = ~eclk;
  always #6.249 fit_clk = ~fit_clk;

  logic        rst_cfg = 1'b1, rst_loss = 1'b1;
  logic [1:0]  xphase = '0;
  logic        fit_phase = 1'b0;
  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word = '0;
  logic [NUM_TOWERS-1:0] ol_lane;
  logic        ol_frame, ol_clk;
  logic        bcr_pad = 1'b0;
  logic        bus_valid = 1'b0, bus_write = 1'b0;
  logic [REG_ADDR_W-1:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_hit;
  logic [31:0] bus_rdata;

  logic        load_req, load_word_ready;
  logic [23:0] load_addr;
  logic [15:0] load_count;
  logic        load_ack = 1'b0, load_word_valid = 1'b0;
  logic [15:0] load_word = '0;

  always @(posedge fit_clk) fit_phase <= ~fit_phase;

  calo_core dut (
    .core_clk, .rst_cfg, .rst_loss, .xphase, .clock_lost(1'b0),
    .fit_clk, .fit_rst(rst_loss), .fit_phase,
    .link_word, .link_gain_error('0), .link_frame_error('0), .link_aligned('1),
    .bcr_pad, .l1a_pad(1'b0), .eclk, .ol_lane, .ol_frame, .ol_clk,
    .load_req, .load_addr, .load_count, .load_ack, .load_word, .load_word_valid, .load_word_ready,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit, .bus_rdata
  );

  integer seed = 5;
  int n = 0;
  int base = 1 << 20;
  int fails = 0;
  bit bringup = 1'b0;

  function automatic int rand_range(int low, int high);
    return low + int'({$random(seed)} % (high - low + 1));
  endfunction

  function automatic int crossing();
    return n / 3 - base;
  endfunction

  bit stop_on_fail = 1'b0;

  function automatic void fail(string what);
    fails++;
    if (fails <= 20)
      $display("FAIL crossing %0d: %s", crossing(), what);
    if (stop_on_fail) begin
      $display("FAIL bin_core_tb: stopped at the first failure");
      $fatal(1);
    end
  endfunction

  // vectors from tb/unit/bin_vectors.py, settings are pedestals, shifts, UP, DOWN and the pattern
  localparam int SET_SHIFT_A = 3 * NUM_CHANNELS;
  localparam int SET_SHIFT_P = SET_SHIFT_A + 3;
  localparam int SET_UP      = SET_SHIFT_P + 3;
  localparam int SET_DOWN    = SET_UP + 3;
  localparam int SET_PATTERN = SET_DOWN + 3;

  logic [31:0] settings [SET_PATTERN + ORBIT];
  logic [15:0] input_word [CROSSINGS * NUM_CHANNELS];
  logic [31:0] period_row [PERIODS * 8];
  logic [15:0] lib [4 * BIN_STRIDE];

  function automatic logic [15:0] word_at(int j, int c);
    return input_word[((j < 0) ? 0 : j) * NUM_CHANNELS + c];
  endfunction

  function automatic int library_field(int bin, int c, int g, int o, int i, int field);
    int place;
    place = bin * BIN_STRIDE + ENTRY_WORDS * (((c * 3 + g) * 3 + o) * WINDOW + i) + 2 * field;
    return int'({lib[place + 1], lib[place]});
  endfunction

  // reference filter of window j, channel c with the weights of one bin
  int half_bin [2];

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(longint value, int bits);
    longint top, bottom;
    top    = (64'sd1 <<< (bits - 1)) - 1;
    bottom = -(64'sd1 <<< (bits - 1));
    return (value > top) ? top : (value < bottom) ? bottom : value;
  endfunction

  function automatic longint reference(int j, int c, int bin, int field);
    logic [15:0] w;
    int gain [WINDOW];
    longint y [WINDOW];
    int peak;
    longint sum;
    peak = 0;
    for (int i = 0; i < WINDOW; i++) begin
      w = word_at(j - 5 + i, c);
      if (w[13:12] == 2'd3) begin
        gain[i] = 0;
        y[i] = 0;
      end else begin
        gain[i] = int'(w[13:12]);
        y[i] = longint'(w[11:0]) - longint'(settings[c * 3 + gain[i]]);
      end
      if (gain[i] > peak) peak = gain[i];
    end
    sum = 0;
    if (bin >= 0)
      for (int i = 0; i < WINDOW; i++)
        sum += longint'(library_field(bin, c, peak, gain[i], i, field)) * y[i];
    if (field == 0)
      return clamp(round_shift(sum, int'(settings[SET_SHIFT_A + peak])), AMP_W);
    return clamp(round_shift(sum, int'(settings[SET_SHIFT_P + peak])), PED_W);
  endfunction

  // every A and P at the engine outputs against the weights of its half
  int a_checks = 0;
  bit probe_on = 1'b1;
  int swaps_seen = 0;
  int swap_window = -1;
  int swap_half = 0;
  int shadow_half = 1;
  int last_window_bank = 0;
  int last_window = -1;

  function automatic bit reference_filled(int j);
    return settings[SET_PATTERN + ((j - 3) % ORBIT + ORBIT) % ORBIT] != 0;
  endfunction

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_probe
    always @(negedge core_clk) begin
      int slot, j, ch, bin;
      longint amp, ped;
      if (probe_on && !rst_loss && dut.g_engine[e].u_engine.out_valid) begin
        slot = (n - 11) % 3;
        j  = (n - 11 - ((slot == 0) ? 3 : slot)) / 3 - base - 4;
        ch = SLOTS * e + slot;
        if (j >= WINDOW && j < CROSSINGS) begin
          bin = half_bin[dut.g_engine[e].u_engine.out_bank];
          if (bin == HALF_LOADING || bin == HALF_CORRUPT)
            fail($sformatf("window %0d channel %0d filtered with half %0d, which holds no checked bin",
                           j, ch, dut.g_engine[e].u_engine.out_bank));
          else begin
            amp = reference(j, ch, bin, 0);
            ped = reference(j, ch, bin, 1);
            a_checks++;
            if (dut.g_engine[e].u_engine.out_amp !== AMP_W'(amp) ||
                dut.g_engine[e].u_engine.out_ped !== PED_W'(ped))
              fail($sformatf("window %0d channel %0d half %0d (bin %0d): A %0d P %0d, expected %0d %0d", j, ch,
                             dut.g_engine[e].u_engine.out_bank, bin,
                             $signed(dut.g_engine[e].u_engine.out_amp),
                             $signed(dut.g_engine[e].u_engine.out_ped), amp, ped));
          end
          if (e == 0 && j != last_window) begin
            if (int'(dut.g_engine[e].u_engine.out_bank) != last_window_bank) begin
              swaps_seen++;
              swap_window = j;
              swap_half = int'(dut.g_engine[e].u_engine.out_bank);
              shadow_half = 1 - swap_half;
              if (!(reference_filled(j - 1) && !reference_filled(j)))
                fail($sformatf("bank changes at window %0d, not the first empty reference crossing", j));
            end
            last_window_bank = int'(dut.g_engine[e].u_engine.out_bank);
            last_window = j;
          end
        end
      end
    end
  end

  // load port, served from the library image with random stalls
  int expected_base = LIBRARY_BASE;
  int loads_started = 0, loads_done = 0;
  int load_bin [16];
  int load_start [16], load_end [16], load_request_cycle [16];
  bit load_corrupt [16];
  int corrupt_bin = -1;
  int repair_place = -1;

  initial begin : server
    int index, offset, wait_cycles, request_cycle;
    forever begin
      @(posedge core_clk);
      if (load_req === 1'b1) begin
        request_cycle = n;
        if (loads_started == 16)
          fail("more than 16 loads");
        offset = int'(load_addr) - expected_base;
        load_bin[loads_started] = offset / BIN_STRIDE;
        load_start[loads_started] = crossing();
        load_request_cycle[loads_started] = request_cycle;
        load_corrupt[loads_started] = (offset / BIN_STRIDE) == corrupt_bin;
        if (offset < 0 || offset % BIN_STRIDE != 0 || offset / BIN_STRIDE > 3)
          fail($sformatf("load address %h is not a bin of the library at %h", load_addr, expected_base));
        if (load_count !== 16'(BLOCK_WORDS))
          fail($sformatf("load count %0d, expected %0d", load_count, BLOCK_WORDS));
        loads_started++;
        half_bin[shadow_half] = HALF_LOADING;

        // acknowledge after a few cycles, the request must hold until then
        wait_cycles = rand_range(0, 6);
        repeat (wait_cycles) begin
          @(posedge core_clk);
          if (load_req !== 1'b1 || int'(load_addr) != expected_base + offset)
            fail("load request dropped or changed before its acknowledge");
        end
        #0.5;
        load_ack = 1'b1;
        @(posedge core_clk);
        #0.5;
        load_ack = 1'b0;
        repeat (rand_range(0, 12)) @(posedge core_clk);

        // a request that waits for this load is raised only after its last word
        index = 0;
        while (index < BLOCK_WORDS) begin
          #0.5;
          if (rand_range(0, 9) != 0) begin
            load_word_valid = 1'b1;
            load_word = lib[offset + index];
          end else
            load_word_valid = 1'b0;
          @(posedge core_clk);
          if (load_word_valid && load_word_ready === 1'b1)
            index++;
          if (load_req === 1'b1 && n - request_cycle > wait_cycles + 16)
            fail("load request asserted during a load");
        end
        #0.5;
        load_word_valid = 1'b0;
        load_end[loads_done] = n;
        half_bin[shadow_half] = load_corrupt[loads_done] ? HALF_CORRUPT : load_bin[loads_done];

        // the word is repaired once the first load has read it, so that only a retry can bring the bin
        if (load_corrupt[loads_done] && repair_place >= 0) begin
          lib[repair_place] = lib[repair_place] ^ 16'h0040;
          repair_place = -1;
          corrupt_bin = -1;
        end
        loads_done++;
        @(posedge core_clk);
      end
    end
  end

  // a scenario that outlasts its input has hung
  always @(posedge core_clk)
    if (crossing() > CROSSINGS + 2 * ORBIT) begin
      $display("FAIL bin_core_tb: still running after the input ended, %0d failures", fails);
      $fatal(1);
    end

  // one core_clk cycle with its link words
  logic [NUM_CHANNELS*WORD_W-1:0] word_flat;

  task automatic tick();
    int c, x;
    @(posedge core_clk);
    #0.5;
    n++;
    xphase = 2'(n % 3);
    c = crossing();
    x = c - 4;
    if (x < 0) x = 0;
    if (x >= CROSSINGS) x = CROSSINGS - 1;
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      word_flat[ch * WORD_W +: WORD_W] = input_word[x * NUM_CHANNELS + ch][WORD_W-1:0];
    link_word = word_flat;
    bcr_pad  = (c >= 0 && c < CROSSINGS && c % ORBIT == 0) || c == LOSS_TO + 1;
    rst_loss = rst_cfg || c < -1 || (c >= LOSS_FROM && c < LOSS_TO);
  endtask

  task automatic post(int addr, int data);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr  = REG_ADDR_W'(addr);
    bus_wdata = data;
    tick();
    bus_valid = 1'b0;
    bus_write = 1'b0;
  endtask

  task automatic access(bit write, int addr, int data, output logic hit, output logic [31:0] rdata);
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr  = REG_ADDR_W'(addr);
    bus_wdata = data;
    tick();
    bus_valid = 1'b0;
    bus_write = 1'b0;
    tick();
    hit   = bus_hit;
    rdata = bus_rdata;
    tick();
  endtask

  task automatic write_reg(int addr, int data);
    logic hit;
    logic [31:0] rdata;
    access(1'b1, addr, data, hit, rdata);
    if (hit !== 1'b1)
      fail($sformatf("write of %h to %05h: no hit", data, addr));
  endtask

  task automatic read_reg(int addr, output logic [31:0] data);
    logic hit;
    access(1'b0, addr, 0, hit, data);
    if (hit !== 1'b1)
      fail($sformatf("read of %05h: no hit", addr));
  endtask

  task automatic expect_reg(int addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %05h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // decision reference, fed with the checked statistic
  longint up [3], down [3];
  int dwell = DWELL;
  int chosen = 0, agree = 0, move = 0;
  bit automatic_mode = 1'b0;
  int moves = 0, last_move_crossing = -1;

  function automatic void decide(logic [31:0] stat);
    int proposed;
    proposed = 0;
    if (chosen < 3 && longint'($signed(stat)) >= up[chosen])
      proposed = 1;
    else if (chosen > 0 && longint'($signed(stat)) < down[chosen - 1])
      proposed = -1;
    if (proposed == 0)
      agree = 0;
    else begin
      agree = (proposed == move && agree > 0) ? agree + 1 : 1;
      move = proposed;
      if (agree >= dwell) begin
        chosen += proposed;
        agree = 0;
        moves++;
        last_move_crossing = crossing();
      end
    end
  endfunction

  longint next_up [3], next_down [3];

  task automatic set_thresholds();
    for (int b = 0; b < 3; b++) begin
      write_reg(TRACKER_UP + b, int'(next_up[b]));
      write_reg(TRACKER_DOWN + b, int'(next_down[b]));
      up[b] = next_up[b];
      down[b] = next_down[b];
    end
  endtask

  // a new period is read two crossings after it shows, so that STAT, ACF and the bin have settled
  int periods_checked = 0;
  int stat_checks = 0;
  logic [31:0] last_status;

  task automatic poll();
    logic [31:0] count, data;
    int row;
    read_reg(TRACKER_PERIODS, count);
    if (count == 32'(periods_checked))
      return;
    if (count != 32'(periods_checked + 1))
      fail($sformatf("TRACKER_PERIODS jumps from %0d to %0d", periods_checked, count));
    row = periods_checked;
    periods_checked = int'(count);
    if (row >= PERIODS) begin
      fail("more periods than the model has");
      return;
    end
    if (crossing() < int'(period_row[8 * row]) + 2 || crossing() > int'(period_row[8 * row]) + 64)
      fail($sformatf("period %0d ends at window %0d but shows in crossing %0d", row + 1, period_row[8 * row], crossing()));
    repeat (6) tick();

    read_reg(TRACKER_STAT, data);
    stat_checks++;
    if (data !== period_row[8 * row + 1])
      fail($sformatf("period %0d: TRACKER_STAT %0d, expected %0d", row + 1, $signed(data), $signed(period_row[8 * row + 1])));
    decide(data);
    for (int lag = 0; lag < 6; lag++) begin
      read_reg(TRACKER_ACF + lag, data);
      if (data !== period_row[8 * row + 2 + lag])
        fail($sformatf("period %0d: TRACKER_ACF %0d is %0d, expected %0d", row + 1, lag, $signed(data),
                       $signed(period_row[8 * row + 2 + lag])));
    end
    read_reg(BIN_STATUS, last_status);
    if (int'(last_status[11:10]) != chosen)
      fail($sformatf("period %0d: chosen bin %0d, expected %0d", row + 1, last_status[11:10], chosen));
    read_reg(TRACKER_PERIODS, count);
    if (count != 32'(periods_checked))
      fail("a period ended while the last one was read");
  endtask

  task automatic run_until_crossing(int last);
    while (crossing() < last) begin
      if (crossing() >= CROSSINGS - 8) begin
        fail("the input ends before the scenario");
        return;
      end
      poll();
    end
  endtask

  // checks of loads already started, made once the period behind an automatic move has been read
  int loads_checked = 0;
  int forced_bin = -1;

  task automatic check_loads();
    while (loads_checked < loads_started && crossing() - load_start[loads_checked] > 30) begin
      if (forced_bin >= 0) begin
        if (load_bin[loads_checked] != forced_bin)
          fail($sformatf("load %0d reads bin %0d, BIN_FORCE asked for %0d", loads_checked, load_bin[loads_checked], forced_bin));
        forced_bin = -1;
      end else if (!automatic_mode)
        fail($sformatf("load %0d of bin %0d without a request", loads_checked, load_bin[loads_checked]));
      else if (load_bin[loads_checked] != chosen)
        fail($sformatf("automatic load %0d reads bin %0d, the chosen bin is %0d", loads_checked, load_bin[loads_checked], chosen));
      loads_checked++;
    end
  endtask

  task automatic run_until_load_done(int loads, int limit);
    int start;
    start = crossing();
    while (loads_done < loads) begin
      if (crossing() - start > limit || crossing() >= CROSSINGS - 8) begin
        fail($sformatf("load %0d not done after %0d crossings", loads, crossing() - start));
        return;
      end
      poll();
      check_loads();
    end
    repeat (30) tick();
    check_loads();
  endtask

  task automatic run_until_swap(int swaps, int limit);
    int start;
    start = crossing();
    while (swaps_seen < swaps) begin
      if (crossing() - start > limit) begin
        fail($sformatf("no swap within %0d crossings", limit));
        return;
      end
      poll();
      check_loads();
    end
  endtask

  // A retried load starts at the end of the first or second period that ends
  // after the failed load. The end of a period is taken as its last window
  // plus 2 to 40 crossings, which spans the sums and the three-cycle decision
  // that follows STAT.
  localparam int RETRY_EARLIEST = 2;
  localparam int RETRY_LATEST   = 40;

  task automatic check_retry(int failed, int retry);
    int failed_end, window, periods_after, found;
    failed_end = load_end[failed] / 3 - base;
    if (loads_started <= retry) begin
      fail($sformatf("load of bin %0d failed in crossing %0d and was not retried", load_bin[failed], failed_end));
      return;
    end
    periods_after = 0;
    found = -1;
    for (int k = 0; k < PERIODS && found < 0; k++) begin
      window = int'(period_row[8 * k]);
      if (window + RETRY_LATEST < failed_end)
        continue;
      if (load_start[retry] < window + RETRY_EARLIEST)
        break;
      periods_after++;
      if (load_start[retry] <= window + RETRY_LATEST)
        found = k;
    end
    if (load_bin[retry] != load_bin[failed])
      fail($sformatf("retry reads bin %0d, the failed load read bin %0d", load_bin[retry], load_bin[failed]));
    if (found < 0 || periods_after > 2)
      fail($sformatf("load of bin %0d failed in crossing %0d, retry in crossing %0d is not at the end of one of the next two periods",
                     load_bin[failed], failed_end, load_start[retry]));
    else
      $display("crossing %0d: load failed in crossing %0d, retried %0d crossings after window %0d ended period %0d",
               crossing(), failed_end, load_start[retry] - int'(period_row[8 * found]), period_row[8 * found], found + 1);
  endtask

  // preload half 0 with bin 0 through COEF writes, one write per cycle
  task automatic preload();
    for (int e = 0; e < NUM_ENGINES; e++)
      for (int i = 0; i < WINDOW; i++)
        for (int s = 0; s < SLOTS; s++)
          for (int g = 0; g < 3; g++)
            for (int o = 0; o <= g; o++) begin
              post('h01110, library_field(0, SLOTS * e + s, g, o, i, 0) & 'h3ffff);
              post('h01111, library_field(0, SLOTS * e + s, g, o, i, 1) & 'h3ffff);
              post('h10000 + e * 'h1000 + i * 'h200 + (s << 4) + (g << 2) + o, 0);
            end
  endtask

  task automatic check_power_up(string when);
    expect_reg(TRACKER_PERIOD, 32'h1F, 14, {"TRACKER_PERIOD ", when});
    expect_reg(TRACKER_WEIGHT + 0, 32'hFFF, 584, {"TRACKER_WEIGHT 1 ", when});
    expect_reg(TRACKER_WEIGHT + 1, 32'hFFF, 454, {"TRACKER_WEIGHT 2 ", when});
    expect_reg(TRACKER_WEIGHT + 2, 32'hFFF, 299, {"TRACKER_WEIGHT 3 ", when});
    expect_reg(TRACKER_WEIGHT + 3, 32'hFFF, 161, {"TRACKER_WEIGHT 4 ", when});
    expect_reg(TRACKER_WEIGHT + 4, 32'hFFF, 56, {"TRACKER_WEIGHT 5 ", when});
    expect_reg(TRACKER_DWELL, 32'hFF, 4, {"TRACKER_DWELL ", when});
    expect_reg(TRACKER_UP + 2, '1, 32'hFFFFFFFF, {"TRACKER_UP 2 ", when});
    expect_reg(TRACKER_DOWN + 0, '1, 0, {"TRACKER_DOWN 0 ", when});
    expect_reg(LOAD_GUARD, '1, GUARD_POWER_UP, {"LOAD_GUARD ", when});
    expect_reg(LOAD_BASE, 32'hFFFFFF, LIBRARY_BASE, {"LOAD_BASE ", when});
    expect_reg(BIN_CTRL, 32'h1, 0, {"BIN_CTRL ", when});
    expect_reg(BIN_STATUS, 32'h1F40, 0, {"BIN_STATUS ", when});
    expect_reg(LOAD_COUNT, '1, 0, {"LOAD_COUNT ", when});
    expect_reg(LOAD_ERRORS, '1, 0, {"LOAD_ERRORS ", when});
    expect_reg(TRACKER_PERIODS, '1, 0, {"TRACKER_PERIODS ", when});
  endtask

  task automatic scenario();
    logic        hit;
    logic [31:0] data;
    int          start, guard_from, place;

    // the chosen bin climbs to the level of the input with automatic choice off
    start = crossing();
    while (chosen < 2 || periods_checked < 3 * DWELL) begin
      if (crossing() - start > 4000) begin
        fail("the chosen bin does not reach 2");
        break;
      end
      poll();
      check_loads();
    end
    $display("crossing %0d: chosen bin %0d after %0d periods, no load", crossing(), chosen, periods_checked);
    if (loads_started != 0)
      fail("a load started with automatic choice off");

    // Forced bin 2 into half 1, the swap follows the next train. Bin 2 is the
    // chosen one, so automatic mode later finds it active and asks for no retry.
    write_reg(BIN_CTRL, 1);
    automatic_mode = 1'b1;
    expect_reg(BIN_CTRL, 32'h1, 1, "BIN_CTRL read back");
    forced_bin = 2;
    write_reg(BIN_FORCE, 2);
    automatic_mode = 1'b0;
    expect_reg(BIN_CTRL, 32'h1, 0, "BIN_CTRL after BIN_FORCE");
    expect_reg(BIN_STATUS, 32'h100, 32'h100, "BIN_STATUS loading");
    run_until_load_done(1, 12000);
    expect_reg(LOAD_COUNT, '1, 1, "LOAD_COUNT after the first load");
    expect_reg(LOAD_ERRORS, '1, 0, "LOAD_ERRORS after the first load");
    read_reg(LOAD_TIME, data);
    if (data < BLOCK_WORDS || data > load_end[0] - load_request_cycle[0] + 64)
      fail($sformatf("LOAD_TIME %0d outside %0d to %0d", data, BLOCK_WORDS, load_end[0] - load_request_cycle[0] + 64));
    run_until_swap(1, 3 * ORBIT);
    if (swap_half != 1)
      fail("the first swap does not select half 1");
    $display("crossing %0d: bin 2 loaded in %0d cycles, swap at window %0d", crossing(), data, swap_window);

    // a forced bin right after the swap waits for the guard, then fails its checksum
    corrupt_bin = 0;
    place = ENTRY_WORDS * 777;
    lib[place] = lib[place] ^ 16'h0040;
    forced_bin = 0;
    write_reg(BIN_FORCE, 0);
    guard_from = swap_window + 3;
    expect_reg(BIN_STATUS, 32'h303, 32'h202, "BIN_STATUS waiting for the guard");
    start = crossing();
    while (loads_started < 2 && crossing() - start < GUARD + 100) begin
      poll();
      check_loads();
    end
    repeat (100) tick();
    access(1'b1, 'h10000, 0, hit, data);
    if (hit !== 1'b0)
      fail("a COEF write during a load hits");
    run_until_load_done(2, 12000 + GUARD);
    access(1'b1, 'h10000, 0, hit, data);
    if (hit !== 1'b1)
      fail("a COEF write after the load gives no hit");
    if (load_start[1] < guard_from + GUARD - 2 || load_start[1] > guard_from + GUARD + 8)
      fail($sformatf("load after the swap at window %0d starts in crossing %0d, guard %0d", swap_window, load_start[1], GUARD));
    expect_reg(LOAD_ERRORS, '1, 1, "LOAD_ERRORS after the bad load");
    expect_reg(LOAD_COUNT, '1, 1, "LOAD_COUNT after the bad load");
    expect_reg(BIN_STATUS, 32'h1143, 32'h1002, "BIN_STATUS after the bad load");
    run_until_crossing(crossing() + 3 * ORBIT);
    if (swaps_seen != 1)
      fail("a load with a bad checksum was swapped in");
    lib[place] = lib[place] ^ 16'h0040;
    corrupt_bin = -1;
    $display("crossing %0d: bad checksum counted, no swap", crossing());

    // Automatic move down from bin 2 to 1. The first load of bin 1 fails its
    // checksum and STAT stays between the thresholds, so only the retry at a
    // later period end can bring bin 1 into half 0.
    next_up[1] = 64'hFFFFFFFF;
    next_down[1] = 2 * longint'(LEVEL);
    set_thresholds();
    write_reg(LOAD_BASE, MOVED_BASE);
    expected_base = MOVED_BASE;
    place = BIN_STRIDE + ENTRY_WORDS * 1000;
    lib[place] = lib[place] ^ 16'h0040;
    corrupt_bin = 1;
    repair_place = place;
    write_reg(BIN_CTRL, 1);
    automatic_mode = 1'b1;
    start = crossing();
    while (chosen != 1) begin
      if (crossing() - start > 3000) begin
        fail("the chosen bin does not move to 1");
        break;
      end
      poll();
      check_loads();
    end
    while (loads_done < 3) begin
      if (crossing() - start > 3000 + 12000 || crossing() >= CROSSINGS - 8) begin
        fail("the first automatic load of bin 1 does not end");
        break;
      end
      poll();
      check_loads();
    end
    if (!load_corrupt[2])
      fail("the first automatic load did not meet the corrupted word");
    expect_reg(LOAD_ERRORS, '1, 2, "LOAD_ERRORS after the failed automatic load");
    expect_reg(LOAD_COUNT, '1, 1, "LOAD_COUNT after the failed automatic load");
    expect_reg(BIN_STATUS, 32'h1043, 32'h1002, "BIN_STATUS after the failed automatic load");
    if (swaps_seen != 1)
      fail("a failed automatic load was swapped in");
    start = crossing();
    while (loads_started < 4 && crossing() - start < 6 * ORBIT) begin
      poll();
      check_loads();
    end
    check_retry(2, 3);
    run_until_load_done(4, 12000);
    if (swaps_seen != 1)
      fail("a failed automatic load was swapped in");
    expect_reg(LOAD_COUNT, '1, 2, "LOAD_COUNT after the retried load");
    expect_reg(LOAD_ERRORS, '1, 2, "LOAD_ERRORS after the retried load");
    run_until_swap(2, 3 * ORBIT);
    if (swap_half != 0)
      fail("the second swap does not select half 0");
    expect_reg(BIN_STATUS, 32'h1173, 32'h0061, "BIN_STATUS after the automatic swap");
    $display("crossing %0d: automatic load of bin 1 failed, retried in crossing %0d, swapped at window %0d",
             crossing(), load_start[3], swap_window);
    run_until_crossing(crossing() + 4 * ORBIT);
    check_loads();
    if (loads_started != 4)
      fail($sformatf("%0d loads, expected 4", loads_started));

    // A loss reset in a train clears the sums, the count and the group. The
    // periods, the bins and the load counters are kept, and the first access
    // after it is made in its first free cycle.
    if (crossing() > LOSS_FROM - 12)
      fail("the loss reset comes before the scenario reaches it");
    run_until_crossing(LOSS_FROM - 12);
    while (!rst_loss && crossing() <= LOSS_FROM) tick();
    while (rst_loss) tick();
    expect_reg(TRACKER_PERIODS, '1, periods_checked, "TRACKER_PERIODS in the first cycle after a loss reset");
    expect_reg(BIN_STATUS, 32'h1F73, 32'h0461, "BIN_STATUS after a loss reset");
    expect_reg(LOAD_COUNT, '1, 2, "LOAD_COUNT after a loss reset");
    expect_reg(LOAD_ERRORS, '1, 2, "LOAD_ERRORS after a loss reset");
    start = periods_checked;
    run_until_crossing(LOSS_TO + 8 * ORBIT);
    if (periods_checked < start + 5)
      fail($sformatf("%0d periods after the loss reset", periods_checked - start));
    $display("crossing %0d: %0d periods after the loss reset at crossing %0d", crossing(), periods_checked - start, LOSS_FROM);

    // two requests during a load, the newer one is loaded next and the older is never loaded
    forced_bin = 3;
    write_reg(BIN_FORCE, 3);
    run_until_crossing(crossing() + 200);
    if (loads_started != 5)
      fail("the load of bin 3 has not started");
    check_loads();
    forced_bin = 2;
    write_reg(BIN_FORCE, 2);
    forced_bin = 0;
    write_reg(BIN_FORCE, 0);
    expect_reg(BIN_STATUS, 32'h100, 32'h100, "BIN_STATUS loading with a request waiting");
    run_until_load_done(6, 2 * 12000);
    expect_reg(LOAD_COUNT, '1, 4, "LOAD_COUNT after the newest request");
    run_until_swap(3, 3 * ORBIT);
    run_until_crossing(crossing() + 3 * ORBIT);
    check_loads();
    if (loads_started != 6)
      fail($sformatf("%0d loads, expected 6", loads_started));
    expect_reg(BIN_STATUS, 32'h1073, {25'd0, 1'b1, 2'(half_bin[1 - swap_half]), 2'b00, 2'(half_bin[swap_half])},
               "BIN_STATUS after the newest request");
    if (half_bin[swap_half] != 0)
      fail($sformatf("the active half holds bin %0d after the newest request, expected 0", half_bin[swap_half]));
    $display("crossing %0d: bin 0 requested during the load of bin 3 is loaded next, swap at window %0d",
             crossing(), swap_window);

    // A configuration reset in traffic gives no hit while it lasts and
    // power-up values from its first free cycle. The pedestals go back to
    // zero with it, so the engine results are no longer checked.
    probe_on = 1'b0;
    rst_cfg = 1'b1;
    tick();
    access(1'b0, TRACKER_PERIODS, 0, hit, data);
    if (hit !== 1'b0)
      fail("TRACKER_PERIODS hits during a configuration reset");
    repeat (6) tick();
    rst_cfg = 1'b0;
    check_power_up("after a configuration reset");
    $display("crossing %0d: configuration reset in traffic", crossing());

    if (fails == 0 && stat_checks >= 40 && a_checks > 100000)
      $display("PASS bin_core_tb: %0d periods checked, %0d A and P results, %0d loads, %0d swaps",
               stat_checks, a_checks, loads_done, swaps_seen);
    else begin
      $display("FAIL bin_core_tb: %0d failures, %0d periods checked, %0d A and P results",
               fails, stat_checks, a_checks);
      $fatal(1);
    end
    $finish;
  endtask

  initial begin
    string folder;

    if ($test$plusargs("bringup"))
      bringup = 1'b1;
    if ($test$plusargs("stop_on_fail"))
      stop_on_fail = 1'b1;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL bin_core_tb: no +vectors=FOLDER");
      $fatal(1);
    end
    $readmemh({folder, "/settings.memh"}, settings);
    $readmemh({folder, "/input.memh"}, input_word);
    $readmemh({folder, "/periods.memh"}, period_row);
    $readmemh({folder, "/library.memh"}, lib);
    if (settings[SET_PATTERN + ORBIT - 1] === 'x || input_word[CROSSINGS * NUM_CHANNELS - 1] === 'x ||
        period_row[PERIODS * 8 - 1] === 'x || lib[3 * BIN_STRIDE + BLOCK_WORDS - 1] === 'x) begin
      $display("FAIL bin_core_tb: vector files in %s incomplete", folder);
      $fatal(1);
    end
    half_bin[0] = 0;
    half_bin[1] = HALF_ZERO;
    for (int b = 0; b < 3; b++) begin
      up[b] = 64'hFFFFFFFF;
      down[b] = 0;
    end

    repeat (5) tick();
    rst_cfg = 1'b0;
    tick();

    if (!bringup)
      check_power_up("at power-up");

    // configuration
    post('h00004, ORBIT);
    post('h00005, 0);
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int g = 0; g < 3; g++)
        post('h01000 + 4 * c + g, settings[3 * c + g]);
    for (int g = 0; g < 3; g++) begin
      post('h01100 + g, settings[SET_SHIFT_A + g]);
      post('h01104 + g, settings[SET_SHIFT_P + g]);
    end
    for (int b = 0; b < ORBIT; b++)
      post('h02000 + b, settings[SET_PATTERN + b]);
    preload();
    if (!bringup) begin
      write_reg(TRACKER_PERIOD, PERIOD_BITS);
      write_reg(TRACKER_DWELL, DWELL);
      write_reg(LOAD_GUARD, GUARD);
      for (int b = 0; b < 3; b++) begin
        next_up[b] = settings[SET_UP + b];
        next_down[b] = settings[SET_DOWN + b];
      end
      set_thresholds();
    end

    // traffic
    base = n / 3 + 4;
    while (n % 3 != 2) tick();

    if (bringup) begin
      while (crossing() < BRINGUP_CROSSINGS) tick();
      if (fails == 0 && a_checks > 10000)
        $display("PASS bin_core_tb bring-up: %0d A and P results against bin 0", a_checks);
      else begin
        $display("FAIL bin_core_tb bring-up: %0d failures, %0d A and P results", fails, a_checks);
        $fatal(1);
      end
      $finish;
    end else
      scenario();

  end

endmodule
