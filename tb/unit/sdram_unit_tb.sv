`timescale 1ns / 1ps

module sdram_unit_tb;

  import board_pkg::*;

  // READ_DELAY 7 with no board delays, 8 with the read round trip of the
  // interface budget (output register to pad, two flights, pad to input register)
  parameter int  READ_DELAY = 7;
  parameter real ROUND_TRIP = 0.0;
  // sdram_clk runs 100 ppm slow against the nominal 160 MHz
  parameter real SDRAM_PERIOD = 6.250625;
  // the power-up wait is shortened from 16,384 cycles to 1,700 (10.6 us),
  // and the model's from 100 us to 10 us
  parameter int  INIT_WAIT = 1700;
  parameter int  LOAD_WORDS = 3000;
  parameter real DEVICE_TRAS = 42.0;

  localparam int CAPTURE_CTRL   = 20'h06000;
  localparam int CAPTURE_STATUS = 20'h06001;
  localparam int FREEZE_ADDR    = 20'h06002;
  localparam int FREEZE_XING_LO = 20'h06003;
  localparam int FREEZE_XING_HI = 20'h06004;
  localparam int HOST_ADDR      = 20'h06008;
  localparam int HOST_CTRL      = 20'h06009;
  localparam int REFRESH_COUNT  = 20'h0600C;
  localparam int CAPTURE_WORDS  = 20'h0600D;
  localparam int HOST_BUF       = 20'h06080;

  localparam int LIBRARY   = 24'h900000;
  localparam int BIN_WORDS = 13250;
  localparam int STAMPS    = 24'h800000;
  localparam logic [15:0] STALE = 16'hDEAD;
  localparam int RING_CHECKED = 65536;

  // clocks
  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;

  always #(25.0 / 6.0) core_clk = ~core_clk;

  bit sdram_clock_stopped = 1'b0;

  initial begin
    #1.3;
    forever begin
      #(SDRAM_PERIOD / 2.0);
      if (!sdram_clock_stopped || sdram_clk)
        sdram_clk = ~sdram_clk;
    end
  end

  logic        rst_cfg = 1'b1, rst_loss = 1'b1, sdram_rst = 1'b1, clock_lost = 1'b0;
  logic [1:0]  xphase = 2'd0;
  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word = '0;

  logic        load_req = 1'b0;
  logic [23:0] load_addr = '0;
  logic [15:0] load_count = '0;
  logic        load_ack;
  logic [15:0] load_word;
  logic        load_word_valid;
  logic        load_word_ready = 1'b0;

  logic        bus_valid = 1'b0, bus_write = 1'b0;
  logic [REG_ADDR_W-1:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_hit;
  logic [31:0] bus_rdata;

  wire         sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba, sd_dqm;
  wire  [12:0] sd_a;
  wire  [15:0] sd_dq;

  // crossing count as calo_core keeps it
  logic [63:0] crossing_count = '0;

  always @(posedge core_clk)
    if (rst_cfg)
      crossing_count <= '0;
    else if (xphase == 2'd2)
      crossing_count <= crossing_count + 64'd1;

  sdram_unit #(.INIT_WAIT(INIT_WAIT), .READ_DELAY(READ_DELAY)) dut (
    .core_clk, .rst_cfg, .rst_loss, .xphase, .crossing(crossing_count[47:0]), .clock_lost, .link_word,
    .load_req, .load_addr, .load_count, .load_ack, .load_word, .load_word_valid, .load_word_ready,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit, .bus_rdata,
    .sdram_clk, .sdram_rst,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq
  );

  // The whole read round trip is put on the model's output, which keeps the
  // device's view of commands and write data exact. Its bus turn-around
  // checks would then be late by the round trip, so they run only without it.
  sdram_model #(.T_INIT(10000.0), .T_FLIGHT(ROUND_TRIP), .CHECK_BUS(ROUND_TRIP == 0.0), .T_RAS(DEVICE_TRAS)) memory (
    .clk(sd_clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq(sd_dq)
  );

  // sdram output driver under Verilator
`ifdef VERILATOR
  assign sd_dq[7:0]  = memory.driven_bytes[0] ? memory.dq_out[7:0] : 8'hzz;
  assign sd_dq[15:8] = memory.driven_bytes[1] ? memory.dq_out[15:8] : 8'hzz;
`endif

  string scenario = "ci";
  string plant = "";
  int    failures = 0;
  int    checks = 0;

  // a run with a planted fault may stop at its first failure
  bit stop_at_failure = 1'b0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 30)
      $display("ERROR sdram_unit_tb at %0.1f ns: %s", $realtime, text);
    if (stop_at_failure)
      $fatal(1, "FAIL sdram_unit_tb %s %s: stopped at the first failure", scenario, plant);
  endtask

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok)
      fail(text);
  endtask

  // back door, word address bits 23:22 bank, 21:9 row, 8:0 column
  function automatic logic [15:0] peek(input int address);
    return memory.peek(address >> 22 & 3, address >> 9 & 8191, address & 511);
  endfunction

  task automatic poke(input int address, input logic [15:0] value);
    memory.poke(address >> 22 & 3, address >> 9 & 8191, address & 511, value);
  endtask

  // link words, distinct per channel and crossing
  function automatic logic [WORD_W-1:0] word_of(input int crossing, input int channel);
    return {5'(channel), 9'(crossing)};
  endfunction

  // core crossings since power-up, and the count of the unit's crossing counter
  int     xing = 0;
  int     xing_at_release = 0;
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    xphase <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
    if (xphase == 2'd2) begin
      logic [NUM_CHANNELS*WORD_W-1:0] words;
      for (int channel = 0; channel < NUM_CHANNELS; channel++)
        words[channel * WORD_W +: WORD_W] = (xing + 1 >= 4) ? word_of(xing + 1 - 4, channel) : '0;
      xing <= xing + 1;
      link_word <= words;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.5;
  endtask

  task automatic crossings(input int count);
    cycles(3 * count);
  endtask

  // register bus, the answer comes in the second cycle after the request
  task automatic bus(input bit write, input int address, input logic [31:0] data, output logic hit,
                     output logic [31:0] value);
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr  = REG_ADDR_W'(address);
    bus_wdata = data;
    cycles(1);
    bus_valid = 1'b0;
    bus_write = 1'b0;
    cycles(1);
    hit   = bus_hit;
    value = bus_rdata;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic hit;
    logic [31:0] value;
    bus(1'b1, address, data, hit, value);
    check(hit === 1'b1, $sformatf("write of %05h not taken", address));
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    logic hit;
    bus(1'b0, address, 32'h0, hit, value);
    check(hit === 1'b1, $sformatf("read of %05h not taken", address));
  endtask

  // library image, with the checksum of its position block
  function automatic logic [15:0] library_word(input int bin, input int index);
    return 16'((bin * 7919 + index) * 40503 >> 3);
  endfunction

  logic [15:0] image [4][BIN_WORDS];

  task automatic build_library();
    for (int bin = 0; bin < 4; bin++) begin
      logic [31:0] sum;
      sum = 0;
      for (int index = 0; index < BIN_WORDS - 2; index++) begin
        image[bin][index] = library_word(bin, index);
        sum += image[bin][index];
      end
      image[bin][BIN_WORDS - 2] = sum[15:0];
      image[bin][BIN_WORDS - 1] = sum[31:16];
      for (int index = 0; index < BIN_WORDS; index++)
        poke(LIBRARY + bin * 24'h10000 + index, image[bin][index]);
    end
  endtask

  // host transfers
  logic [15:0] host_data [128];

  task automatic host_start(input bit write, input int address, input int words, output logic hit);
    logic [31:0] value;
    reg_write(HOST_ADDR, 32'(address));
    bus(1'b1, HOST_CTRL, {write, 24'h0, 7'(words - 1)}, hit, value);
  endtask

  // A transfer that hangs ends the run, as nothing after it can be checked.
  bit overflow_seen = 1'b0;

  task automatic host_wait(output logic [31:0] status);
    logic [31:0] capture;
    longint start, polls;
    start = core_cycles;
    polls = 0;
    do begin
      reg_read(HOST_CTRL, status);
      polls++;
      if (polls % 16 == 0 && plant != "stall") begin
        reg_read(CAPTURE_STATUS, capture);
        if (capture[4] && !overflow_seen) begin
          fail("capture FIFO overflow during a host transfer");
          overflow_seen = 1'b1;
        end
      end
      if (core_cycles - start > 36000) begin
        fail("host transfer did not end within 300 us");
        $fatal(1, "FAIL sdram_unit_tb %s %s: %0d failures in %0d checks", scenario, plant, failures, checks);
      end
    end while (status[0]);
  endtask

  longint host_words = 0;
  real    host_worst_us = 0.0;

  task automatic host_transfer(input bit write, input int address, input int words, output logic [31:0] status);
    logic hit;
    logic [31:0] value;
    realtime start;
    if (write)
      for (int k = 0; k < words; k++)
        reg_write(HOST_BUF + k, 32'(host_data[k]));
    start = $realtime;
    host_start(write, address, words, hit);
    check(hit === 1'b1, $sformatf("HOST_CTRL write for %06h not taken", address));
    host_wait(status);
    if (($realtime - start) / 1000.0 > host_worst_us)
      host_worst_us = ($realtime - start) / 1000.0;
    host_words += words;
    if (!write)
      for (int k = 0; k < words; k++) begin
        reg_read(HOST_BUF + k, value);
        host_data[k] = value[15:0];
      end
  endtask

  // loader consumer, checks every word against the image
  int     load_bin = 0;
  int     load_base = 0;
  int     load_expected = 0;
  int     load_received = 0;
  bit     load_busy = 1'b0;
  int     ready_percent = 75;
  realtime load_start, load_end;
  realtime ack_time = -1.0;

  always @(posedge core_clk) begin
    if (load_ack === 1'b1) begin
      if (!load_req || !load_busy)
        fail("load_ack without a request");
      ack_time <= $realtime;
      load_req <= 1'b0;
    end
    if (load_word_valid === 1'b1 && load_word_ready) begin
      if (!load_busy || load_received >= load_expected)
        fail($sformatf("loader word %h beyond the %0d words asked for", load_word, load_expected));
      else if (load_word !== image[load_bin][load_base + load_received])
        fail($sformatf("loader word %0d is %h, expected %h", load_received, load_word,
                       image[load_bin][load_base + load_received]));
      load_received <= load_received + 1;
      if (load_received + 1 == load_expected)
        load_end <= $realtime;
    end
    load_word_ready <= ($urandom % 100) < ready_percent;
  end

  task automatic load_begin(input int bin, input int first, input int words);
    load_bin      = bin;
    load_base     = first;
    load_expected = words;
    load_received = 0;
    load_busy     = 1'b1;
    load_addr     = 24'(LIBRARY + bin * 24'h10000 + first);
    load_count    = 16'(words);
    load_req      = 1'b1;
    load_start    = $realtime;
  endtask

  task automatic load_finish(input int limit_us);
    realtime start;
    start = $realtime;
    while (load_received < load_expected && $realtime - start < limit_us * 1000.0)
      cycles(16);
    check(load_received == load_expected,
          $sformatf("loader delivered %0d of %0d words", load_received, load_expected));
    cycles(200);
    check(load_received == load_expected,
          $sformatf("loader delivered %0d words, %0d asked for", load_received, load_expected));
    load_busy = 1'b0;
  endtask

  // refreshes and capture bank activates while the host reads other rows of that bank
  bit host_in_ring = 1'b0;
  int refreshes_in_host_read = 0;
  int activates_in_host_read = 0;

  always @(posedge sd_clk)
    if (host_in_ring && sd_cke === 1'b1 && sd_cs_n === 1'b0) begin
      if ({sd_ras_n, sd_cas_n, sd_we_n} === 3'b001)
        refreshes_in_host_read++;
      if ({sd_ras_n, sd_cas_n, sd_we_n} === 3'b011 && sd_ba === 2'd0)
        activates_in_host_read++;
    end

  // Ring writes on the SDRAM bus while a host ring write meets a release or the
  // run bit. Host words carry bit 15, which no sample word has, and banks 0 and
  // 1 hold the ring.
  localparam logic [15:0] HOST_MARK = 16'h8000;

  bit ring_watch = 1'b0;
  bit capture_restarted = 1'b0;
  int ring_host_words = 0;

  always @(posedge sd_clk)
    if (ring_watch && sd_cke === 1'b1 && sd_cs_n === 1'b0 && {sd_ras_n, sd_cas_n, sd_we_n} === 3'b100 &&
        sd_ba[1] === 1'b0) begin
      if (sd_dq[15] === 1'b1) begin
        ring_host_words++;
        if (capture_restarted)
          fail($sformatf("host word %h written to ring column %0d of bank %0d after capture restarted", sd_dq,
                         sd_a[8:0], sd_ba));
      end else
        capture_restarted = 1'b1;
    end

  // capture
  int channel_a = 5;
  int channel_b = 18;
  int count_offset;
  int worst_fill = 0;
  bit count_offset_known = 1'b0;

  task automatic fill_stale(input int words);
    for (int address = 0; address < words; address++)
      poke(address, STALE);
  endtask

  function automatic logic [15:0] sample_word(input int crossing, input bit channel_b_word);
    return {1'b0, channel_b_word, word_of(crossing, channel_b_word ? channel_b : channel_a)};
  endfunction

  // Input crossing of the ring's first pair, from its channel A word. The
  // word holds the crossing modulo 512, so the search stays inside 512
  // crossings from the start of capture.
  int capture_guess = 0;

  function automatic int first_crossing();
    logic [15:0] word;
    word = peek(0);
    for (int crossing = capture_guess - 16; crossing < capture_guess + 480; crossing++)
      if (crossing >= 0 && word == sample_word(crossing, 1'b0))
        return crossing;
    return -1;
  endfunction

  // ring words 0 .. last against the link words, and every block's record
  task automatic check_ring(input int last, input int first, input string what);
    int bad;
    bad = 0;
    for (int address = 0; address <= last; address++)
      if (peek(address) !== sample_word(first + address / 2, address[0])) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("%s: ring word %06h is %h, expected %h", what, address, peek(address),
                         sample_word(first + address / 2, address[0])));
      end
    checks++;
    for (int address = last + 1; address < last + 64; address++)
      check(peek(address) === STALE, $sformatf("%s: ring word %06h written after the freeze", what, address));

    for (int block = 0; 512 * block <= last; block++) begin
      logic [47:0] count;
      int          crossing;
      crossing = first + 256 * block;
      count = {peek(STAMPS + 4 * block + 2), peek(STAMPS + 4 * block + 1), peek(STAMPS + 4 * block)};
      if (!count_offset_known) begin
        count_offset = int'(count) - crossing;
        count_offset_known = 1'b1;
        $display("crossing count of input crossing j is j + %0d, the phases 0 since rst_cfg give j + %0d",
                 count_offset, 4 - xing_at_release);
        check(count_offset >= 3 - xing_at_release && count_offset <= 5 - xing_at_release,
              "crossing count does not follow the phases 0 since rst_cfg");
      end
      check(count == 48'(crossing + count_offset),
            $sformatf("%s: record %0d holds crossing count %0d, expected %0d", what, block, count,
                      crossing + count_offset));
      check(peek(STAMPS + 4 * block + 3) === (16'hA000 | 16'(channel_b << 5) | 16'(channel_a)),
            $sformatf("%s: record %0d word 3 is %h", what, block, peek(STAMPS + 4 * block + 3)));
    end
  endtask

  // freeze, wait for the FIFO to drain, then check the ring up to FREEZE_ADDR
  task automatic check_freeze(input string what, input bit by_loss);
    logic [31:0] status, address, low, high, words;
    int first;
    crossings(200);
    reg_read(CAPTURE_STATUS, status);
    check(status[2] === 1'b1 && status[1] === 1'b0, $sformatf("%s: status %h, not frozen", what, status));
    check(status[3] === by_loss, $sformatf("%s: status %h, loss bit wrong", what, status));
    check(status[4] === 1'b0, $sformatf("%s: capture FIFO overflow", what));
    reg_read(FREEZE_ADDR, address);
    reg_read(FREEZE_XING_LO, low);
    reg_read(FREEZE_XING_HI, high);
    reg_read(CAPTURE_WORDS, words);
    check(address[0] === 1'b1, $sformatf("%s: FREEZE_ADDR %h is not a channel B word", what, address));
    check(words == address + 1, $sformatf("%s: CAPTURE_WORDS %0d after FREEZE_ADDR %h", what, words, address));
    if (plant == "ring")
      poke(300, ~peek(300));
    if (plant == "stamp")
      poke(STAMPS + 4, ~peek(STAMPS + 4));
    if (plant == "channels")
      poke(STAMPS + 11, peek(STAMPS + 11) ^ 16'h0001);
    first = first_crossing();
    check(first >= 0, $sformatf("%s: ring word 0 holds %h, not a sample", what, peek(0)));
    check_ring(int'(address), first, what);
    check({high[15:0], low} == 48'(first + int'(address / 2) + count_offset),
          $sformatf("%s: FREEZE_XING %0d, expected %0d", what, {high[15:0], low},
                    first + int'(address / 2) + count_offset));
    $display("%s: %0d ring words and %0d records checked, worst capture FIFO fill %0d", what,
             address + 1, address / 512 + 1, status[31:16]);
    worst_fill = (status[31:16] > worst_fill) ? int'(status[31:16]) : worst_fill;
  endtask

  // watchdog
  initial begin
    #(scenario_limit_us() * 1000.0);
    fail("time limit");
    $fatal(1, "FAIL sdram_unit_tb: time limit");
  end

  function automatic real scenario_limit_us();
    string name;
    name = "ci";
    void'($value$plusargs("scenario=%s", name));
    return (name == "rate") ? 3000.0 : 2000.0;
  endfunction

  initial begin
    logic [31:0] value, status;
    logic        hit;
    int          first;

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("plant=%s", plant));
    stop_at_failure = $test$plusargs("stop_at_failure");
    build_library();
    fill_stale(RING_CHECKED);
    if (plant == "library")
      poke(LIBRARY + 24'h10000 + 700, ~image[1][700]);

    // power-up, with a load request waiting for the initialization
    cycles(10);
    rst_cfg = 1'b0;
    xing_at_release = xing;
    load_begin(0, 0, 64);
    repeat (20) @(posedge sdram_clk);
    #0.5 sdram_rst = 1'b0;
    crossings(8);
    rst_loss = 1'b0;
    do
      reg_read(CAPTURE_STATUS, status);
    while (!status[0] && $realtime < 40000.0);
    check(status[0] === 1'b1, "SDRAM port not open after the initialization");
    check(memory.initialized, "model not initialized");
    load_finish(100);
    check(ack_time > memory.init_time, $sformatf("load_ack at %0.1f ns, before the initialization at %0.1f ns",
                                                  ack_time, memory.init_time));

    // host writes and reads of the library, checked at the back door and read back
    for (int k = 0; k < 128; k++)
      host_data[k] = 16'(k * 257 + 3);
    host_transfer(1'b1, LIBRARY + 3 * 24'h10000 + 24'h3000 - 40, 128, status);
    check(status[1:0] == 2'b00, $sformatf("library write: HOST_CTRL %h", status));
    for (int k = 0; k < 128; k++) begin
      check(peek(LIBRARY + 3 * 24'h10000 + 24'h3000 - 40 + k) === 16'(k * 257 + 3),
            $sformatf("library word %0d after the host write is %h", k, peek(LIBRARY + 3 * 24'h10000 + 24'h3000 - 40 + k)));
      image[3][24'h3000 - 40 + k] = 16'(k * 257 + 3);
    end
    host_transfer(1'b0, LIBRARY + 3 * 24'h10000 + 24'h3000 - 40, 128, status);
    for (int k = 0; k < 128; k++)
      check(host_data[k] === 16'(k * 257 + 3), $sformatf("library read word %0d is %h", k, host_data[k]));
    host_transfer(1'b0, LIBRARY + 2 * 24'h10000 + 5, 100, status);
    for (int k = 0; k < 100; k++)
      check(host_data[k] === image[2][5 + k], $sformatf("library read of bin 2 word %0d is %h, expected %h", 5 + k,
                                                        host_data[k], image[2][5 + k]));

    if (scenario == "rate")
      rate_run();
    else if (scenario == "first_pair")
      first_pair_run();
    else
      unit_run();

    memory.final_check();
    check(memory.errors == 0, $sformatf("%0d violations reported by the SDRAM model", memory.errors));
    if (failures != 0)
      $fatal(1, "FAIL sdram_unit_tb %s %s: %0d failures in %0d checks", scenario, plant, failures, checks);
    $display("PASS sdram_unit_tb %s, %0d checks, worst capture FIFO fill %0d entries, %0d refreshes", scenario,
             checks, worst_fill, memory.refreshes);
    $finish;
  end

  // A host write of ring words 0-127 while capture is stopped or frozen, with a
  // CAPTURE_CTRL write that starts capture in the next register access. Capture
  // may start only after the last host word, and then overwrites words 0-127.
  task automatic ring_write_meets(input logic [31:0] control, input logic [1:0] held_status, input string what);
    logic [31:0] value, status;
    logic        hit;

    fill_stale(RING_CHECKED);
    for (int k = 0; k < 128; k++) begin
      host_data[k] = HOST_MARK | 16'(k);
      reg_write(HOST_BUF + k, 32'(host_data[k]));
    end
    ring_host_words = 0;
    capture_restarted = 1'b0;
    ring_watch = 1'b1;
    host_start(1'b1, 0, 128, hit);
    reg_write(CAPTURE_CTRL, control);
    check(hit === 1'b1, $sformatf("%s: ring write not taken", what));
    if (plant == "early_restart")
      capture_restarted = 1'b1;
    reg_read(HOST_CTRL, value);
    reg_read(CAPTURE_STATUS, status);
    check(value[1:0] === 2'b01, $sformatf("%s: HOST_CTRL %h, expected busy", what, value));
    check(status[2:1] === held_status, $sformatf("%s: status %h during the ring write, expected bits 2:1 at %b",
                                                 what, status, held_status));
    host_wait(value);
    capture_guess = xing - 4;
    check(value[1] === 1'b0, $sformatf("%s: ring write refused, HOST_CTRL %h", what, value));

    crossings(300);
    reg_read(CAPTURE_STATUS, status);
    check(status[2:1] === 2'b01, $sformatf("%s: status %h after the ring write, expected capturing", what, status));
    reg_write(CAPTURE_CTRL, 32'h3 | (channel_a << 8) | (channel_b << 16));
    check_freeze(what, 1'b0);
    ring_watch = 1'b0;
    check(ring_host_words == 128, $sformatf("%s: %0d host words written to the ring, 128 expected", what, ring_host_words));
    check(capture_restarted, $sformatf("%s: capture did not start after the ring write", what));
    $display("%s: %0d host words reached the ring", what, ring_host_words);
  endtask

  // capture at full rate with the loader and the host on the capture bank
  task automatic unit_run();
    logic [31:0] value, status;
    logic        hit;
    int          first;

    capture_guess = xing - 4;
    reg_write(CAPTURE_CTRL, 32'h1 | (channel_a << 8) | (channel_b << 16));
    crossings(20);
    load_begin(1, 100, LOAD_WORDS);

    // host reads of other rows of the capture bank, the fence at the write pointer
    for (int round = 0; round < 4; round++) begin
      int ahead;
      reg_read(FREEZE_ADDR, value);
      ahead = (int'(value) | 511) + 1 + 512 * (8 + round);
      host_in_ring = plant != "coverage";
      host_transfer(1'b0, ahead, 128, status);
      host_in_ring = 1'b0;
      first = first_crossing();
      for (int k = 0; k < 128; k++)
        check(host_data[k] === STALE || host_data[k] === sample_word(first + (ahead + k) / 2, 1'(ahead + k)),
              $sformatf("ring word %06h ahead of capture read as %h", ahead + k, host_data[k]));

      reg_read(FREEZE_ADDR, value);
      if (plant == "fence")
        value += 200;
      host_transfer(1'b0, int'(value) - 1, 2, status);
      first = first_crossing();
      check(host_data[0] === sample_word(first + int'(value) / 2, 1'b0) &&
            host_data[1] === sample_word(first + int'(value) / 2, 1'b1),
            $sformatf("newest pair %06h read as %h %h, fence broken", value - 1, host_data[0], host_data[1]));

      // another bin on other rows of the loader's bank
      host_transfer(1'b0, LIBRARY + 3 * 24'h10000 + 1000 * round, 64, status);
      for (int k = 0; k < 64; k++)
        check(host_data[k] === image[3][1000 * round + k], $sformatf("library read of bin 3 word %0d is %h, expected %h",
                                                                     1000 * round + k, host_data[k],
                                                                     image[3][1000 * round + k]));
    end

    check(refreshes_in_host_read > 0 && activates_in_host_read > 128,
          $sformatf("host reads of the capture bank met %0d refreshes and %0d activates", refreshes_in_host_read,
                    activates_in_host_read));
    $display("host reads of the capture bank met %0d refreshes and %0d activates in bank 0", refreshes_in_host_read,
             activates_in_host_read);

    // a ring write while capture runs is refused, also one that wraps into the ring
    host_data[0] = 16'h1234;
    if (plant == "refused")
      reg_write(CAPTURE_CTRL, (channel_a << 8) | (channel_b << 16));
    host_transfer(1'b1, 24'h000010, 1, status);
    check(status[1] === 1'b1, $sformatf("ring write while capturing not refused, HOST_CTRL %h", status));
    check(peek(24'h000010) !== 16'h1234, "refused ring write reached the SDRAM");
    host_transfer(1'b1, 24'hFFFFF0, 32, status);
    check(status[1] === 1'b1, $sformatf("write wrapping into the ring not refused, HOST_CTRL %h", status));

    if (plant == "stall") begin
      sdram_clock_stopped = 1'b1;
      #20000.0;
      sdram_clock_stopped = 1'b0;
    end
    load_finish(2000);
    reg_write(CAPTURE_CTRL, 32'h3 | (channel_a << 8) | (channel_b << 16));
    check_freeze("host freeze", 1'b0);

    ring_write_meets(32'h5 | (channel_a << 8) | (channel_b << 16), 2'b10, "release behind a ring write");
    reg_write(CAPTURE_CTRL, 32'h4 | (channel_a << 8) | (channel_b << 16));
    ring_write_meets(32'h1 | (channel_a << 8) | (channel_b << 16), 2'b00, "run bit behind a ring write");

    // release, capture again and freeze by clock loss
    fill_stale(RING_CHECKED);
    capture_guess = xing - 4;
    reg_write(CAPTURE_CTRL, 32'h5 | (channel_a << 8) | (channel_b << 16));
    crossings(700);
    clock_lost = 1'b1;
    check_freeze("clock loss freeze", 1'b1);
    clock_lost = 1'b0;

    // SDRAM domain reset alone, in mid-capture, mid-load and mid-transfer
    fill_stale(RING_CHECKED);
    reg_write(CAPTURE_CTRL, 32'h5 | (channel_a << 8) | (channel_b << 16));
    crossings(100);
    load_begin(2, 0, 1500);
    cycles(400);
    host_start(1'b0, LIBRARY + 2 * 24'h10000 + 9000, 128, hit);
    cycles(60);
    @(posedge sdram_clk);
    #0.5 sdram_rst = 1'b1;
    repeat (24) @(posedge sdram_clk);
    #0.5 sdram_rst = 1'b0;
    @(posedge core_clk);
    #0.5;
    if (plant == "reset_access")
      cycles(2000);
    bus(1'b0, CAPTURE_STATUS, 32'h0, hit, status);
    check(hit === 1'b1, "CAPTURE_STATUS read in the first cycle after the SDRAM reset not taken");
    check(status[0] === 1'b0, $sformatf("port open in the first cycle after the SDRAM reset, status %h", status));
    bus(1'b1, HOST_CTRL, 32'h0000_0000, hit, value);
    check(hit === 1'b0, "HOST_CTRL write taken while the SDRAM port is closed");
    reg_read(HOST_CTRL, status);
    check(status[2] === 1'b1 && status[0] === 1'b0,
          $sformatf("transfer cut by the SDRAM reset: HOST_CTRL %h, expected aborted and idle", status));
    do
      reg_read(CAPTURE_STATUS, status);
    while (!status[0]);
    capture_guess = xing - 4;
    reg_read(REFRESH_COUNT, value);
    check(value < 4, $sformatf("SDRAM_REFRESHES %0d just after the SDRAM reset", value));
    load_finish(1000);
    crossings(600);
    reg_write(CAPTURE_CTRL, 32'h3 | (channel_a << 8) | (channel_b << 16));
    check_freeze("SDRAM reset", 1'b0);
    reg_read(REFRESH_COUNT, value);
    check(value > 0, "no refresh counted after the SDRAM reset");

    frozen_ring_lost();
  endtask

  // Frozen ring incomplete. The stopped sdram_clk holds about twelve pairs
  // in the capture FIFO, so the sdram_rst that follows the freeze by 0.1 us
  // is sure to meet them.
  task automatic frozen_ring_lost();
    logic [31:0] status, address;
    int missing;

    reg_read(CAPTURE_STATUS, status);
    check(status[2] === 1'b1 && status[5] === 1'b0,
          $sformatf("status %h after a drained freeze without an SDRAM reset, bit 5 set", status));

    fill_stale(RING_CHECKED);
    capture_guess = xing - 4;
    reg_write(CAPTURE_CTRL, 32'h5 | (channel_a << 8) | (channel_b << 16));
    crossings(300);
    sdram_clock_stopped = 1'b1;
    crossings(12);
    reg_write(CAPTURE_CTRL, 32'h3 | (channel_a << 8) | (channel_b << 16));
    cycles(12);
    sdram_rst = 1'b1;
    sdram_clock_stopped = 1'b0;
    repeat (24) @(posedge sdram_clk);
    #0.5 sdram_rst = 1'b0;
    do
      reg_read(CAPTURE_STATUS, status);
    while (!status[0]);

    reg_read(FREEZE_ADDR, address);
    missing = 0;
    for (int word = 0; word <= int'(address); word++)
      missing += (peek(word) === STALE);
    check(missing > 0, $sformatf("freeze before the SDRAM reset: ring complete up to %06h, no entries were queued",
                                 address));
    check(status[2] === 1'b1 && status[5] === 1'b1,
          $sformatf("ring frozen with %0d words queued at the SDRAM reset: status %h, bit 5 clear", missing, status));
    crossings(100);
    reg_read(CAPTURE_STATUS, status);
    check(status[5] === 1'b1, $sformatf("ring incomplete bit cleared before the release, status %h", status));
    $display("frozen ring incomplete: %0d of %0d words lost at the SDRAM reset, status %h", missing, address + 1,
             status);

    // a release clears it
    reg_write(CAPTURE_CTRL, 32'h4 | (channel_a << 8) | (channel_b << 16));
    reg_read(CAPTURE_STATUS, status);
    check(status[2] === 1'b0 && status[5] === 1'b0, $sformatf("status %h after the release, bit 5 still set", status));

    // a freeze that has drained before the reset leaves it clear
    fill_stale(RING_CHECKED);
    capture_guess = xing - 4;
    reg_write(CAPTURE_CTRL, 32'h5 | (channel_a << 8) | (channel_b << 16));
    crossings(300);
    reg_write(CAPTURE_CTRL, 32'h3 | (channel_a << 8) | (channel_b << 16));
    crossings(80);
    reg_read(FREEZE_ADDR, address);
    missing = 0;
    for (int word = 0; word <= int'(address); word++)
      missing += (peek(word) === STALE);
    check(missing == 0, $sformatf("drained freeze: %0d ring words up to %06h not written", missing, address));
    @(posedge sdram_clk);
    #0.5 sdram_rst = 1'b1;
    repeat (24) @(posedge sdram_clk);
    #0.5 sdram_rst = 1'b0;
    do
      reg_read(CAPTURE_STATUS, status);
    while (!status[0]);
    check(status[2] === 1'b1 && status[5] === 1'b0,
          $sformatf("freeze drained before the SDRAM reset: status %h, bit 5 set", status));
    reg_write(CAPTURE_CTRL, 32'h4 | (channel_a << 8) | (channel_b << 16));
  endtask

  // one orbit and more with capture, a full bin load and back-to-back host block reads
  task automatic rate_run();
    logic [31:0] status;
    longint edges0, reads0, writes0;
    longint load_edges, load_reads, load_writes;
    realtime start;
    bit loading;
    int offset;

    ready_percent = 100;
    capture_guess = xing - 4;
    reg_write(CAPTURE_CTRL, 32'h1 | (channel_a << 8) | (channel_b << 16));
    crossings(20);
    edges0  = memory.edges;
    reads0  = memory.read_beats;
    writes0 = memory.write_beats;
    start   = $realtime;
    load_begin(1, 0, BIN_WORDS);
    loading = 1'b1;
    while ($realtime - start < 3564 * 25.0 || loading) begin
      offset = int'(host_words) % 12800;
      host_transfer(1'b0, LIBRARY + 2 * 24'h10000 + offset, 128, status);
      for (int k = 0; k < 128; k++)
        check(host_data[k] === image[2][offset + k],
              $sformatf("host read of bin 2 word %0d is %h, expected %h", offset + k, host_data[k], image[2][offset + k]));
      if (loading && load_received == load_expected) begin
        loading     = 1'b0;
        load_edges  = memory.edges - edges0;
        load_reads  = memory.read_beats - reads0;
        load_writes = memory.write_beats - writes0;
      end
    end
    load_finish(10);

    reg_read(CAPTURE_STATUS, status);
    check(status[4] === 1'b0, "capture FIFO overflow");
    worst_fill = int'(status[31:16]);
    $display("RATE orbit window %0.1f us, %0d sdram_clk cycles, %0d writes, %0d reads, %0.4f words per cycle",
             ($realtime - start) / 1000.0, memory.edges - edges0, memory.write_beats - writes0,
             memory.read_beats - reads0,
             real'(memory.read_beats - reads0 + memory.write_beats - writes0) / real'(memory.edges - edges0));
    $display("RATE load window %0d sdram_clk cycles, %0d writes, %0d reads, %0.4f words per cycle", load_edges,
             load_writes, load_reads, real'(load_reads + load_writes) / real'(load_edges));
    $display("RATE bin load of %0d words in %0.1f us", BIN_WORDS, (load_end - load_start) / 1000.0);
    $display("RATE host words read %0d, slowest 128-word transfer %0.1f us", host_words, host_worst_us);
    $display("RATE worst capture FIFO fill %0d entries", worst_fill);

    reg_write(CAPTURE_CTRL, 32'h3 | (channel_a << 8) | (channel_b << 16));
    check_freeze("rate run", 1'b0);
  endtask

  // first pair and record of a capture started by one write
  int write_phase = 0;

  function automatic int crossing_at(input int address);
    for (int crossing = capture_guess - 16; crossing < capture_guess + 480; crossing++)
      if (crossing >= 0 && peek(address) == sample_word(crossing, 1'b0))
        return crossing;
    return -1;
  endfunction

  // The write reaches the port at the core_clk edge that sees xphase at
  // write_phase. Pair 1 is taken to be right and fixes the crossing of pair 0.
  task automatic start_in_phase(input logic [31:0] control, input int a, input int b, input string what);
    logic [31:0] status, address;
    int first, earlier;
    string label;
    earlier = failures;
    label = $sformatf("%s, write in phase %0d", what, write_phase);
    fill_stale(4096);
    channel_a = a;
    channel_b = b;
    capture_guess = xing - 4;
    while (xphase != 2'(write_phase))
      cycles(1);
    reg_write(CAPTURE_CTRL, control | 32'h1 | (a << 8) | (b << 16));
    crossings(300);
    reg_write(CAPTURE_CTRL, 32'h3 | (a << 8) | (b << 16));
    crossings(200);
    reg_read(CAPTURE_STATUS, status);
    reg_read(FREEZE_ADDR, address);
    check(status[2:1] === 2'b10 && status[4] === 1'b0, $sformatf("%s: status %h, not frozen", label, status));

    first = crossing_at(2) - 1;
    check(first >= 0, $sformatf("%s: ring word 2 holds %h, not a word of channel %0d", label, peek(2), a));
    if (first < 0)
      return;
    check(peek(0) === sample_word(first, 1'b0) && peek(1) === sample_word(first, 1'b1),
          $sformatf("%s: ring words 0 and 1 are %h %h, expected %h %h (channels %0d and %0d)", label, peek(0),
                    peek(1), sample_word(first, 1'b0), sample_word(first, 1'b1), a, b));
    check(peek(STAMPS + 3) === (16'hA000 | 16'(b << 5) | 16'(a)),
          $sformatf("%s: record 0 word 3 is %h, expected %h", label, peek(STAMPS + 3),
                    16'hA000 | 16'(b << 5) | 16'(a)));
    if (failures == earlier)
      check_ring(int'(address), first, label);
    $display("%s: ring words 0 and 1 %h %h, record 0 word 3 %h", label, peek(0), peek(1), peek(STAMPS + 3));
  endtask

  // after power-up with channels 0 and 0, after a release that keeps the old
  // channels, and a release in the same write
  task automatic first_pair_run();
    void'($value$plusargs("phase=%d", write_phase));
    start_in_phase(32'h0, 4, 19, "after power-up");
    reg_write(CAPTURE_CTRL, 32'h4 | (4 << 8) | (19 << 16));
    start_in_phase(32'h0, 11, 2, "after a release");
    start_in_phase(32'h4, 23, 8, "release in the same write");
  endtask

endmodule
