`timescale 1ns / 1ps

module reg_pedestal_tb;
  import board_pkg::*;

  localparam int NX        = 2000;
  localparam int ORBIT     = 60;
  localparam int OFFSET    = 2;
  localparam int SHIFT_P0  = 6;
  localparam int RELEASE   = 12;
  localparam int LOSS_FROM = RELEASE + 18 * ORBIT - 25;
  localparam int LOSS_TO   = RELEASE + 18 * ORBIT;
  localparam int READ_EVERY = 40;

  // core_clk, eclk and fit_clk share their edges on a grid of twelve steps per crossing
  logic   core_clk = 1'b1, eclk = 1'b1, fit_clk = 1'b1;
  int     step = 0;
  longint steps = 0;

  initial
    forever begin
      steps++;
      #(steps * 25.0 / 12.0 - $realtime);
      step = int'(steps % 12);
      eclk = (step % 2 == 0);
      if (step % 2 == 0)
        core_clk = (step % 4 == 0);
      if (step % 3 == 0)
        fit_clk = (step % 6 == 0);
    end

  logic        rst_cfg = 1'b1, rst_loss = 1'b1;
  logic [1:0]  xphase = '0;
  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word = '0;
  logic [NUM_TOWERS-1:0] ol_lane;
  logic        ol_frame, ol_clk;
  logic        bcr_pad = 1'b0;
  logic        bus_valid = 1'b0, bus_write = 1'b0;
  logic [REG_ADDR_W-1:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_hit;
  logic [31:0] bus_rdata;

  // fit phase 0 in the cycle that starts a crossing, fit_rst follows the loss reset
  logic fit_phase = 1'b0, fit_rst = 1'b1;

  always @(posedge fit_clk) begin
    #0.5;
    fit_phase = (step == 6);
    fit_rst   = rst_loss;
  end

  calo_core dut (
    .core_clk, .rst_cfg, .rst_loss, .xphase, .clock_lost(1'b0),
    .fit_clk, .fit_rst, .fit_phase,
    .link_word, .link_gain_error('0), .link_frame_error('0), .link_aligned('1),
    .bcr_pad, .l1a_pad(1'b0), .eclk, .ol_lane, .ol_frame, .ol_clk,
    .load_req(), .load_addr(), .load_count(), .load_ack(1'b0), .load_word('0),
    .load_word_valid(1'b0), .load_word_ready(),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit, .bus_rdata
  );

  integer seed = 11;
  int n = 0;
  int base = 1 << 20;
  int fails = 0;
  int mean_checks = 0, skipped_reads = 0, ped_checks = 0;

  function automatic int rand_range(int low, int high);
    return low + int'({$random(seed)} % (high - low + 1));
  endfunction

  function automatic void fail(string what);
    fails++;
    if (fails <= 12)
      $display("FAIL cycle %0d: %s", n, what);
  endfunction

  // stimulus, high gain only, pedestals zero
  int  code [NX][NUM_CHANNELS];
  bit  bcr_in [NX];
  int  pattern [ORBIT];
  int  coef_p [NUM_ENGINES][WINDOW][SLOTS];

  function automatic int code_at(int j, int c);
    return code[(j < 0) ? 0 : j][c];
  endfunction

  function automatic longint reference_ped(int j, int c);
    longint sum, top, bottom;
    sum = 0;
    for (int i = 0; i < WINDOW; i++)
      sum += longint'(coef_p[c / SLOTS][i][c % SLOTS]) * code_at(j - 5 + i, c);
    sum = (sum + (64'sd1 <<< (SHIFT_P0 - 1))) >>> SHIFT_P0;
    top    = (64'sd1 <<< (PED_W - 1)) - 1;
    bottom = -(64'sd1 <<< (PED_W - 1));
    return (sum > top) ? top : (sum < bottom) ? bottom : sum;
  endfunction

  // Reference means. Window j is filtered in crossing j+8. A loss reset
  // over crossings [LOSS_FROM, LOSS_TO) clears the monitor and drops every
  // window up to LOSS_TO, which the normalizer refills. The reference flags
  // hold only from the first BCR after a release, and the pattern marks
  // the crossings just after it as filled.
  int     latch_window [16];
  longint latch_mean [16][NUM_CHANNELS];
  int     latches = 0;
  int     empty_windows = 0;

  function automatic bit window_empty(int j);
    int bcid, place, last;
    last = -1;
    for (int k = j; k >= 0 && last < 0; k--)
      if (bcr_in[k]) last = k;
    if (last < 0)
      return 0;
    bcid  = (j - last) % ORBIT;
    place = ((bcid - 3 - OFFSET) % ORBIT + ORBIT) % ORBIT;
    return (pattern[place] & 1) == 0;
  endfunction

  function automatic void reference_means();
    longint sum [NUM_CHANNELS];
    int count;
    count = 0;
    foreach (sum[c]) sum[c] = 0;
    for (int j = 0; j < NX; j++) begin
      if (j + 8 == LOSS_FROM) begin
        count = 0;
        foreach (sum[c]) sum[c] = 0;
      end
      if (j + 8 < RELEASE || (j + 8 >= LOSS_FROM && j <= LOSS_TO) || !window_empty(j))
        continue;
      empty_windows++;
      for (int c = 0; c < NUM_CHANNELS; c++)
        sum[c] += reference_ped(j, c);
      count++;
      if (count == 256) begin
        latch_window[latches] = j;
        for (int c = 0; c < NUM_CHANNELS; c++)
          latch_mean[latches][c] = sum[c] >>> 8;
        latches++;
        count = 0;
        foreach (sum[c]) sum[c] = 0;
      end
    end
  endfunction

  // The mean of window j's latch is visible from crossing j+9. A read
  // within a crossing of that edge, or of the loss reset, is not checked.
  bit sure;

  function automatic int expected_mean(int crossing, int c);
    int value;
    value = 0;
    sure  = 1'b1;
    for (int k = 0; k < latches; k++) begin
      if (latch_window[k] + 9 <= crossing)
        value = int'(latch_mean[k][c]);
      if (crossing >= latch_window[k] + 8 && crossing <= latch_window[k] + 10)
        sure = 1'b0;
    end
    if (crossing >= LOSS_FROM - 1 && crossing <= LOSS_FROM + 1)
      sure = 1'b0;
    if (crossing >= LOSS_FROM) begin
      value = 0;
      for (int k = 0; k < latches; k++)
        if (latch_window[k] + 8 >= LOSS_TO && latch_window[k] + 9 <= crossing)
          value = int'(latch_mean[k][c]);
    end
    return value & 32'hFFFF;
  endfunction

  // one core_clk cycle with its link words
  logic [NUM_CHANNELS*WORD_W-1:0] word_flat;

  task automatic tick();
    int c, x;
    @(posedge core_clk);
    #0.5;
    n++;
    xphase = 2'(n % 3);
    c = n / 3 - base;
    x = c - 4;
    if (x < 0) x = 0;
    if (x >= NX) x = NX - 1;
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      word_flat[ch * WORD_W +: WORD_W] = {2'b00, 12'(code[x][ch])};
    link_word = word_flat;
    bcr_pad  = (c >= 0 && c < NX) ? bcr_in[c] : 1'b0;
    rst_loss = rst_cfg || c < RELEASE || (c >= LOSS_FROM && c < LOSS_TO);
  endtask

  task automatic write_reg(int addr, int data);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr  = REG_ADDR_W'(addr);
    bus_wdata = data;
    tick();
    bus_valid = 1'b0;
    bus_write = 1'b0;
  endtask

  task automatic read_reg(int addr, output logic hit, output logic [31:0] data);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr  = REG_ADDR_W'(addr);
    tick();
    bus_valid = 1'b0;
    tick();
    hit  = bus_hit;
    data = bus_rdata;
    tick();
  endtask

  task automatic check_means();
    logic        hit;
    logic [31:0] data;
    int          expected;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int crossing;
      crossing = n / 3 - base;
      expected = expected_mean(crossing, c);
      read_reg(int'(REG_PED_MEAN_BASE) + c, hit, data);
      if (!hit)
        fail($sformatf("PEDESTAL_MEAN %0d: no hit", c));
      else if (!sure)
        skipped_reads++;
      else begin
        mean_checks++;
        if (data !== 32'(expected))
          fail($sformatf("PEDESTAL_MEAN %0d in crossing %0d: %h, expected %h",
                         c, crossing, data, expected));
      end
    end
  endtask

  // engine P against the reference, so that a mean mismatch points at the monitor
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_probe
    always @(negedge core_clk) begin
      int slot, j, ch;
      if (!rst_loss && dut.g_engine[e].u_engine.out_valid) begin
        slot = (n - 11) % 3;
        j  = (n - 11 - ((slot == 0) ? 3 : slot)) / 3 - base - 4;
        ch = SLOTS * e + slot;
        if (j >= 0 && j < NX) begin
          ped_checks++;
          if (dut.g_engine[e].u_engine.out_ped !== PED_W'(reference_ped(j, ch)))
            fail($sformatf("window %0d channel %0d: P %0d, expected %0d", j, ch,
                           $signed(dut.g_engine[e].u_engine.out_ped), reference_ped(j, ch)));
        end
      end
    end
  end

  initial begin
    logic        hit;
    logic [31:0] data;

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int level;
      level = rand_range(100, 700);
      for (int j = 0; j < NX; j++)
        code[j][c] = (rand_range(0, 19) == 0) ? rand_range(0, 4095) : level + rand_range(-40, 40);
    end
    for (int j = 0; j < NX; j++)
      bcr_in[j] = (j > RELEASE) && ((j - RELEASE - 1) % ORBIT == 0);

    // places 55 to 6 hold the reference crossings of the windows just
    // after each BCR
    for (int b = 0; b < ORBIT; b++)
      pattern[b] = (b >= ORBIT - 5 || b <= 6) ? 1 : (rand_range(0, 3) == 0);
    for (int e = 0; e < NUM_ENGINES; e++)
      for (int i = 0; i < WINDOW; i++)
        for (int s = 0; s < SLOTS; s++)
          coef_p[e][i][s] = rand_range(-600, 600);
    reference_means();

    repeat (5) tick();
    rst_cfg = 1'b0;
    tick();

    // configuration
    write_reg(20'h00004, ORBIT);
    write_reg(20'h00005, OFFSET);
    write_reg(20'h01104, SHIFT_P0);
    for (int b = 0; b < ORBIT; b++)
      write_reg(20'h02000 + b, pattern[b]);
    for (int e = 0; e < NUM_ENGINES; e++)
      for (int i = 0; i < WINDOW; i++)
        for (int s = 0; s < SLOTS; s++) begin
          write_reg(20'h01110, 0);
          write_reg(20'h01111, coef_p[e][i][s] & 32'h3ffff);
          write_reg(20'h10000 + e * 20'h1000 + i * 20'h200 + (s << 4), 0);
        end

    // decode
    read_reg(20'h01417, hit, data);
    if (hit !== 1'b1 || data !== 32'h0)
      fail($sformatf("PEDESTAL_MEAN 23 before traffic: hit %b data %h", hit, data));
    read_reg(20'h01418, hit, data);
    if (hit !== 1'b0)
      fail("0x01418 is unmapped but hit");
    write_reg(20'h01400, 32'h1234);

    // traffic
    base = n / 3 + 2;
    while (n % 3 != 2) tick();
    while (n / 3 - base < NX - 1) begin
      if ((n / 3 - base) % READ_EVERY == 0 && n % 3 == 2)
        check_means();
      else
        tick();
    end

    for (int k = 0; k < latches; k++)
      $display("latch after window %0d: channel 0 %0d, channel 13 %0d, channel 23 %0d",
               latch_window[k], latch_mean[k][0], latch_mean[k][13], latch_mean[k][23]);
    if (latches < 4 || latch_window[latches - 1] + 8 < LOSS_TO)
      fail($sformatf("the case gives %0d latches, none after the loss reset", latches));
    if (fails == 0 && mean_checks > 500 && ped_checks > 30000)
      $display("PASS reg_pedestal_tb: %0d mean reads, %0d skipped near a latch, %0d latches, %0d empty windows, %0d P results",
               mean_checks, skipped_reads, latches, empty_windows, ped_checks);
    else begin
      $display("FAIL reg_pedestal_tb: %0d failures, %0d mean reads, %0d P results",
               fails, mean_checks, ped_checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
