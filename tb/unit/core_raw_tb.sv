`timescale 1ns / 1ps

module core_raw_tb;
  import board_pkg::*;

  localparam int ROWS  = 512;
  localparam int AFTER = 8;
  localparam int RAW_CTRL   = 20'h03000;
  localparam int RAW_STATUS = 20'h03001;
  localparam int RAW_SAMPLE = 20'h08000;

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

  logic        rst_cfg = 1'b1, rst_loss = 1'b1, clock_lost = 1'b0;
  logic [1:0]  xphase = '0;
  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word = '0;
  logic [NUM_LINKS-1:0][LANES-1:0] link_gain_error = '0;
  logic [NUM_LINKS-1:0] link_frame_error = '0, link_aligned = '1;
  logic        bcr_pad = 1'b0, l1a_pad = 1'b0;
  logic [NUM_TOWERS-1:0] ol_lane;
  logic        ol_frame, ol_clk;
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
    .core_clk, .rst_cfg, .rst_loss, .xphase, .clock_lost,
    .fit_clk, .fit_rst, .fit_phase,
    .link_word, .link_gain_error, .link_frame_error, .link_aligned,
    .bcr_pad, .l1a_pad, .eclk, .ol_lane, .ol_frame, .ol_clk,
    .load_req(), .load_addr(), .load_count(), .load_ack(1'b0), .load_word('0),
    .load_word_valid(1'b0), .load_word_ready(),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit, .bus_rdata
  );

  int n = 0;
  int checks = 0, fails = 0, sample_checks = 0;
  int first_row_crossing;
  bit row_zero_seen = 1'b0;
  int written_from;
  bit loss = 1'b0;
  bit l1a_at [8192];
  logic [NUM_CHANNELS*WORD_W-1:0] word_flat;

  task automatic fail(string text);
    fails++;
    if (fails <= 20)
      $display("ERROR at cycle %0d: %s", n, text);
  endtask

  // word of channel ch in input crossing j, distinct per channel and per crossing
  function automatic logic [WORD_W-1:0] word_of(int j, int ch);
    return WORD_W'(j * 37 + ch * 1021 + 5);
  endfunction

  // crossing near a guess whose channel-0 word is w
  function automatic int crossing_of(logic [WORD_W-1:0] w, int guess);
    for (int j = guess - 20; j <= guess + 20; j++)
      if (word_of(j, 0) == w)
        return j;
    return -1000;
  endfunction

  function automatic int crossing_now();
    return n / 3;
  endfunction

  function automatic int row_of(int j);
    return (j - first_row_crossing) % ROWS;
  endfunction

  typedef struct packed {
    bit valid;
    int row;
    int channel;
    int crossing;
  } sample_request;

  sample_request request = '0;
  sample_request pending = '0;
  sample_request pending_late = '0;
  sample_request pending_last = '0;

  task automatic check_reply();
    sample_request r;
    r = pending_last;
    pending_last = pending_late;
    pending_late = pending;
    pending = request;
    if (r.valid) begin
      sample_checks++;
      if (bus_hit !== 1'b1 || bus_rdata !== 32'(word_of(r.crossing, r.channel)))
        fail($sformatf("row %0d channel %0d: hit %b data %h, expected %h of crossing %0d",
                       r.row, r.channel, bus_hit, bus_rdata, word_of(r.crossing, r.channel),
                       r.crossing));
    end
  endtask

  // one core_clk cycle, the words of input crossing c-4 are presented in core crossing c
  task automatic tick();
    int c;
    @(posedge core_clk);
    #0.5;
    n++;
    xphase = 2'(n % 3);
    c = crossing_now();
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      word_flat[ch * WORD_W +: WORD_W] = (c >= 4) ? word_of(c - 4, ch) : '0;
    link_word = word_flat;
    l1a_pad  = l1a_at[c];
    rst_loss = rst_cfg || loss;
    // the first crossing captured after a loss reset goes to row 0
    if (rst_loss)
      row_zero_seen = 1'b0;
    else if (xphase == 2'd0 && !row_zero_seen) begin
      first_row_crossing = c - 4;
      written_from = c - 4;
      row_zero_seen = 1'b1;
    end
    check_reply();
  endtask

  task automatic run(int crossings);
    repeat (3 * crossings) tick();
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

  task automatic read_raw(int addr, output logic hit, output logic [31:0] data);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr  = REG_ADDR_W'(addr);
    tick();
    bus_valid = 1'b0;
    tick();
    if (addr >= RAW_SAMPLE)
      repeat (2) tick();
    hit  = bus_hit;
    data = bus_rdata;
    tick();
  endtask

  task automatic read_reg(int addr, int expected, bit hit);
    logic        got_hit;
    logic [31:0] got;
    read_raw(addr, got_hit, got);
    checks++;
    if (got_hit !== hit || (hit && got !== expected))
      fail($sformatf("read %05h: hit %b data %h, expected hit %b data %h",
                     addr, got_hit, got, hit, expected));
  endtask

  // sample reads go out once per cycle, each reply is checked four cycles later
  task automatic check_sample(int row, int ch, int j);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr  = REG_ADDR_W'(RAW_SAMPLE + 32 * row + ch);
    request   = {1'b1, row, ch, j};
    tick();
    bus_valid = 1'b0;
    request   = '0;
  endtask

  task automatic flush();
    repeat (4) tick();
  endtask

  function automatic int status_of(bit armed, bit frozen, int row);
    return (row << 16) | (int'(frozen) << 1) | int'(armed);
  endfunction

  // rows of a frozen buffer, 503 crossings before the accepted one and 8 after
  task automatic check_frozen(int accepted, int channel_step);
    for (int k = -(ROWS - AFTER - 1); k <= AFTER; k++)
      for (int ch = (k + ROWS) % channel_step; ch < NUM_CHANNELS; ch += channel_step)
        check_sample(row_of(accepted + k), ch, accepted + k);
    flush();
  endtask

  // rows of a running buffer written since written_from, skipping those that a
  // write may touch during the read
  task automatic check_running(int rows);
    for (int i = 0; i < rows; i++) begin
      int c, newest, span, j;
      c = crossing_now();
      newest = c - 6;
      span = newest - written_from + 1;
      if (span > ROWS - 2)
        span = ROWS - 2;
      j = newest - (7 * i) % span;
      check_sample(row_of(j), i % NUM_CHANNELS, j);
    end
    flush();
  endtask

  // bus replies only in the second cycle after a request, RAW_SAMPLE in the fourth
  logic [3:0] valid_before = 4'b0000;
  always @(posedge core_clk) begin
    if (!rst_cfg && bus_hit && !valid_before[1] && !valid_before[3])
      fail("bus_hit without a request");
    if (!rst_cfg && !bus_hit && bus_rdata != 0)
      fail("bus_rdata not zero without bus_hit");
    valid_before <= {valid_before[2:0], bus_valid};
  end

  initial begin
    int accepted, second, row, released, resumed;
    logic        hit;
    logic [31:0] data;

    repeat (5) tick();
    rst_cfg = 1'b0;
    tick();

    // idle buffer ignores l1a
    for (int c = 20; c < 700; c += 37)
      l1a_at[c] = 1'b1;
    run(700);
    read_reg(RAW_CTRL, 0, 1);
    read_reg(RAW_STATUS, 0, 1);
    check_running(80);

    // arm and accept
    write_reg(RAW_CTRL, 1);
    read_reg(RAW_CTRL, 1, 1);
    read_reg(RAW_STATUS, status_of(1, 0, 0), 1);
    accepted = crossing_now() + 12;
    l1a_at[accepted] = 1'b1;
    l1a_at[accepted + 3] = 1'b1;
    l1a_at[accepted + 30] = 1'b1;
    run(accepted + 3 - crossing_now());
    read_reg(RAW_STATUS, status_of(1, 0, 0), 1);
    run(AFTER + 4);
    read_reg(RAW_CTRL, 0, 1);
    read_reg(RAW_STATUS, status_of(0, 1, row_of(accepted)), 1);
    check_frozen(accepted, 1);

    // still frozen later, arm is ignored and unmapped channels give no hit
    run(200);
    write_reg(RAW_CTRL, 1);
    read_reg(RAW_STATUS, status_of(0, 1, row_of(accepted)), 1);
    write_reg(RAW_SAMPLE + 32 * 3, 16'h1234);
    read_reg(RAW_SAMPLE + 32 * 3 + 24, 0, 0);
    read_reg(RAW_SAMPLE + 32 * 511 + 31, 0, 0);
    read_reg(RAW_SAMPLE - 1, 0, 0);
    read_reg(RAW_STATUS + 1, 0, 0);
    check_frozen(accepted, 5);

    // release, writes go on from the row after the last one
    write_reg(RAW_CTRL, 2);
    released = crossing_now();
    read_reg(RAW_STATUS, status_of(0, 0, row_of(accepted)), 1);
    run(40);
    row = (row_of(accepted + AFTER) + 1) % ROWS;
    read_raw(RAW_SAMPLE + 32 * row, hit, data);
    resumed = crossing_of(data[WORD_W-1:0], released);
    if (hit !== 1'b1 || resumed < released - 5 || resumed > released - 2)
      fail($sformatf("first row after the release holds %h, crossing %0d, released in %0d",
                     data, resumed, released));
    first_row_crossing = resumed - row;
    written_from = resumed;
    check_running(40);

    // second accept with the rows wrapping after it
    row = row_of(crossing_now() + ROWS + 10);
    second = crossing_now() + ROWS + 10 + ((507 - row + ROWS) % ROWS);
    run(second - 40 - crossing_now());
    write_reg(RAW_CTRL, 1);
    l1a_at[second] = 1'b1;
    run(second + 4 + AFTER + 3 - crossing_now());
    read_reg(RAW_STATUS, status_of(0, 1, 507), 1);
    check_frozen(second, 3);

    // loss reset clears the frozen and armed state, writes restart at row 0
    loss = 1'b1;
    run(3);
    loss = 1'b0;
    tick();
    read_reg(RAW_STATUS, 0, 1);
    write_reg(RAW_CTRL, 1);
    read_reg(RAW_STATUS, status_of(1, 0, 0), 1);
    run(20);
    check_running(10);
    loss = 1'b1;
    run(2);
    loss = 1'b0;
    tick();
    read_reg(RAW_STATUS, 0, 1);
    read_reg(RAW_CTRL, 0, 1);

    if (fails == 0 && sample_checks > 14000)
      $display("PASS core_raw_tb: %0d sample reads, %0d register reads", sample_checks, checks);
    else begin
      $display("FAIL core_raw_tb: %0d failures, %0d sample reads, %0d register reads",
               fails, sample_checks, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
