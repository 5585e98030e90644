`timescale 1ns / 1ps

module flashboot_tb;

  import board_pkg::*;

  // the watchdog is shortened from 5 s to 200 us and the reboot wait from 3 s
  // to 60 us, so the wait still outlasts the model's 30 us sector erase
  parameter int WATCHDOG    = 5000;
  parameter int REBOOT_WAIT = 1500;
  parameter int BUSY_LIMIT  = 12500;
  // reboot_n may fall this many ref_clk cycles after the watchdog count ends
  parameter int REBOOT_SLACK = 16;

  localparam real REF_PERIOD = 40.0;
  localparam real LOAD_TIME  = 4000.0;
  localparam real LOCK_TIME  = 2000.0;

  localparam int FLASH_COMMAND = 20'h07200;
  localparam int FLASH_ADDRESS = 20'h07201;
  localparam int FLASH_STATUS  = 20'h07202;
  localparam int FLASH_ID      = 20'h07203;
  localparam int FLASH_COUNTS  = 20'h07204;
  localparam int FLASH_CAL     = 20'h07208;
  localparam int FLASH_BUFFER  = 20'h07400;
  localparam int BOOT_STATUS   = 20'h07800;
  localparam int BOOT_WATCHDOG = 20'h07801;
  localparam int BOOT_REBOOT   = 20'h07802;

  localparam logic [31:0] REBOOT_KEY = 32'hB0070001;

  localparam int CMD_ID = 1, CMD_STATUS = 2, CMD_ENABLE = 3, CMD_ERASE = 4, CMD_PROGRAM = 5, CMD_READ = 6;

  localparam int STATE_START = 0, STATE_STAY = 3, STATE_WAIT_HEALTHY = 4, STATE_CLEAR = 5, STATE_HEALTHY = 6;

  localparam int UPDATE_BASE = 24'h400000;
  localparam int RECORD_BASE = 24'h800000;
  localparam int CAL_BASE    = 24'h810000;

  localparam int GOLDEN = 0, UPDATE = 1, NONE = -1;

  // clocks, with no common edge
  logic eth_clk = 1'b0;
  logic ref_clk = 1'b0;

  always #4.0 eth_clk = ~eth_clk;

  initial begin
    #3.1;
    forever #(REF_PERIOD / 2.0 + 0.0013) ref_clk = ~ref_clk;
  end

  // two images on one flash, the golden one loaded at power-up
  logic [1:0] eth_rst   = 2'b11;
  logic [1:0] ref_rst   = 2'b10;
  logic [1:0] checks_ok = 2'b11;
  logic [1:0] local_locked = 2'b00;

  logic                  bus_valid = 1'b0, bus_write = 1'b0;
  logic [REG_ADDR_W-1:0] bus_addr = '0;
  logic [31:0]           bus_wdata = '0;

  logic [1:0]                      hit;
  logic [31:0]                     rdata [2];
  logic [NUM_LINKS-1:0][4:0]       cal_phase [2];
  logic [NUM_LINKS-1:0]            cal_valid [2];
  logic [1:0]                      cal_done;
  logic [1:0]                      sck, cs_n, mosi, reboot_n;

  wire  flash_sck, flash_cs_n, flash_mosi, flash_miso;
  int   loaded = GOLDEN;

  for (genvar image = 0; image < 2; image++) begin : images
    flash_unit #(
      .GOLDEN(image == GOLDEN), .WATCHDOG(WATCHDOG), .REBOOT_WAIT(REBOOT_WAIT), .BUSY_LIMIT(BUSY_LIMIT)
    ) unit (
      .eth_clk, .eth_rst(eth_rst[image]), .ref_clk, .ref_rst(ref_rst[image]),
      .local_locked(local_locked[image]), .eth_locked(!eth_rst[image]), .checks_ok(checks_ok[image]),
      .eth_reg_valid(bus_valid), .eth_reg_write(bus_write), .eth_reg_addr(bus_addr), .eth_reg_wdata(bus_wdata),
      .eth_reg_hit(hit[image]), .eth_reg_rdata(rdata[image]),
      .cal_phase(cal_phase[image]), .cal_valid(cal_valid[image]), .cal_done(cal_done[image]),
      .flash_sck(sck[image]), .flash_cs_n(cs_n[image]), .flash_mosi(mosi[image]), .flash_miso,
      .reboot_n(reboot_n[image])
    );
  end

  assign flash_sck  = (loaded == GOLDEN) ? sck[0]  : (loaded == UPDATE) ? sck[1]  : 1'b0;
  assign flash_cs_n = (loaded == GOLDEN) ? cs_n[0] : (loaded == UPDATE) ? cs_n[1] : 1'b1;
  assign flash_mosi = (loaded == GOLDEN) ? mosi[0] : (loaded == UPDATE) ? mosi[1] : 1'b0;

  // program and erase shortened to 8 us and 30 us, power-up to 1 us
  flash_model #(.T_PP(8000.0), .T_SE(30000.0), .T_POWER_UP(1000.0)) flash (
    .sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  string plant = "";
  int    failures = 0;
  int    checks = 0;
  bit    stop_at_failure = 1'b0;
  int    print_limit = 30;

  task automatic fail(input string text);
    failures++;
    if (failures <= print_limit)
      $display("ERROR flashboot_tb at %0.1f ns: %s", $realtime, text);
    if (stop_at_failure)
      $fatal(1, "FAIL flashboot_tb %s: stopped at the first failure", plant);
  endtask

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok)
      fail(text);
  endtask

  // flash contents
  function automatic logic [7:0] golden_byte(input int address);
    return 8'(address ^ (address >> 8) ^ 8'h3C) & 8'hF7;
  endfunction

  function automatic logic [7:0] signature(input int index);
    return 8'(index * 29 + 8'h5A);
  endfunction

  function automatic logic [7:0] pattern(input int index);
    return 8'(index * 113 + 8'h21);
  endfunction

  function automatic bit update_present();
    for (int k = 0; k < 256; k++)
      if (flash.peek(UPDATE_BASE + k) !== signature(k))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int marks();
    int count;
    count = 0;
    while (count < 8 && flash.peek(RECORD_BASE + count) !== 8'hFF)
      count++;
    return count;
  endfunction

  function automatic logic [31:0] cal_word(input int link, input int phase);
    return {8'hCA, 8'(link), 8'(phase), ~8'(phase)};
  endfunction

  task automatic poke_word(input int address, input logic [31:0] word);
    for (int k = 0; k < 4; k++)
      flash.poke(address + k, word[31 - 8 * k -: 8]);
  endtask

  // calibration that every start-up must deliver, bit 5 valid and bits 4:0 phase
  logic [5:0] expected_cal [NUM_LINKS];
  int         cal_loads = 0;
  bit         phase_reported [NUM_LINKS];
  int         phase_repeats = 0;

  // configuration: an image that pulls reboot_n low is unloaded, and the
  // device reads the image at its boot address, or the golden one again when
  // the update is absent
  int      boots = 0;
  int      fallbacks = 0;
  int      reboots = 0;
  realtime configured = 0.0;
  realtime reboot_time = 0.0;
  int      rebooted_from = NONE;
  bit      eth_lock_held = 1'b0;

  wire reboot_line = (loaded == GOLDEN) ? reboot_n[0] : (loaded == UPDATE) ? reboot_n[1] : 1'b1;

  always @(negedge reboot_line) begin
    int from;
    from = loaded;
    reboots++;
    reboot_time   = $realtime;
    rebooted_from = from;
    check(!flash.busy() && flash_cs_n === 1'b1,
          $sformatf("reboot from the %s image while the flash is %s", from == GOLDEN ? "golden" : "update",
                    flash.busy() ? "busy" : "selected"));
    check(reboot_line === 1'b0, "reboot_n unknown");
    loaded = NONE;
    ref_rst[from] = 1'b1;
    eth_rst[from] = 1'b1;
    local_locked[from] = 1'b0;
    #(LOAD_TIME);
    if (from == GOLDEN && update_present())
      configure(UPDATE);
    else begin
      if (from == GOLDEN)
        fallbacks++;
      configure(GOLDEN);
    end
  end

  task automatic configure(input int image);
    @(negedge ref_clk);
    loaded     = image;
    configured = $realtime;
    boots++;
    ref_rst[image] = 1'b0;
    fork
      begin
        #(LOCK_TIME);
        local_locked[image] = 1'b1;
        if (!(image == UPDATE && eth_lock_held)) begin
          @(posedge eth_clk);
          #1.0 eth_rst[image] = 1'b0;
        end
      end
    join_none
  endtask

  // Bus rules of the local port: an answer with its data only, never from the
  // image in reset, and reboot_n known.
  always @(posedge eth_clk) begin
    // outputs are known from the first edge in reset on
    if ($realtime < 10.0)
      ;
    else for (int image = 0; image < 2; image++) begin
      if (hit[image] !== 1'b1 && rdata[image] !== 32'h0)
        fail($sformatf("image %0d drives data %h without a hit", image, rdata[image]));
      if (image != loaded && hit[image] !== 1'b0)
        fail($sformatf("image %0d answers while it is not loaded", image));
    end
    if (loaded != NONE && $isunknown(reboot_n[loaded]))
      fail("reboot_n unknown");
  end

  // every start-up delivers the calibration sector
  always @(posedge cal_done[0] or posedge cal_done[1]) begin
    #0.1;
    if (loaded != NONE && cal_done[loaded] === 1'b1) begin
      cal_loads++;
      for (int link = 0; link < NUM_LINKS; link++) begin
        check(cal_valid[loaded][link] === expected_cal[link][5],
              $sformatf("start-up %0d: calibration valid of link %0d is %b, expected %b", cal_loads, link,
                        cal_valid[loaded][link], expected_cal[link][5]));
        if (expected_cal[link][5])
          check(cal_phase[loaded][link] === expected_cal[link][4:0],
                $sformatf("start-up %0d: calibration phase of link %0d is %0d, expected %0d", cal_loads, link,
                          cal_phase[loaded][link], expected_cal[link][4:0]));
        else begin
          // reported once per link, counted at every start-up
          checks++;
          if (cal_phase[loaded][link] !== 5'd0 && phase_reported[link])
            phase_repeats++;
          else if (cal_phase[loaded][link] !== 5'd0) begin
            phase_reported[link] = 1'b1;
            fail($sformatf("start-up %0d: calibration phase of link %0d is %0d without a valid word, expected 0",
                           cal_loads, link, cal_phase[loaded][link]));
          end
        end
      end
    end
  end

  // register port, the answer exactly in the second cycle after the request
  task automatic access(input bit write, input int address, input logic [31:0] data, output logic answered,
                        output logic [31:0] value);
    int   image;
    logic early;
    image = loaded;
    check(image != NONE, $sformatf("access to %05h with no image loaded", address));
    if (image == NONE)
      image = GOLDEN;
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr  = REG_ADDR_W'(address);
    bus_wdata = data;
    @(posedge eth_clk);
    #1.0;
    bus_valid = 1'b0;
    bus_write = 1'b0;
    early = hit[image];
    @(posedge eth_clk);
    #1.0;
    if (plant == "late_sample") begin
      @(posedge eth_clk);
      #1.0;
    end
    answered = hit[image];
    value    = rdata[image];
    @(posedge eth_clk);
    #1.0;
    check(early === 1'b0 && hit[image] === 1'b0,
          $sformatf("access to %05h answered outside the second cycle after it", address));
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic answered;
    logic [31:0] value;
    access(1'b1, address, data, answered, value);
    check(answered === 1'b1, $sformatf("write of %05h not taken", address));
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    logic answered;
    access(1'b0, address, 32'h0, answered, value);
    check(answered === 1'b1, $sformatf("read of %05h not taken", address));
  endtask

  task automatic eth_cycles(input int count);
    repeat (count) @(posedge eth_clk);
    #1.0;
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
    @(posedge eth_clk);
    #1.0;
  endtask

  // page buffer
  logic [7:0] page [256];

  task automatic write_buffer();
    for (int k = 0; k < 64; k++)
      reg_write(FLASH_BUFFER + k, {page[4 * k], page[4 * k + 1], page[4 * k + 2], page[4 * k + 3]});
  endtask

  task automatic check_buffer(input string what, input int base);
    logic [31:0] value;
    int bad;
    bad = 0;
    for (int k = 0; k < 64; k++) begin
      reg_read(FLASH_BUFFER + k, value);
      for (int b = 0; b < 4; b++)
        if (value[31 - 8 * b -: 8] !== flash.peek(base + 4 * k + b)) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: buffer byte %0d is %02h, flash %06h holds %02h", what, 4 * k + b,
                           value[31 - 8 * b -: 8], base + 4 * k + b, flash.peek(base + 4 * k + b)));
        end
    end
    checks++;
  endtask

  // commands
  task automatic wait_idle(input string what, output logic [31:0] status);
    realtime start;
    start = $realtime;
    do
      reg_read(FLASH_STATUS, status);
    while (status[0] === 1'b1 && $realtime - start < 200_000.0);
    check(status[0] === 1'b0, $sformatf("%s: updater still busy after 200 us", what));
  endtask

  task automatic command(input int code, input int address, input string what, output logic [31:0] status);
    reg_write(FLASH_ADDRESS, 32'(address));
    reg_write(FLASH_COMMAND, 32'(code));
    wait_idle(what, status);
    check(status[1] === 1'b1 && status[3] === 1'b0 && status[18:16] === 3'(code),
          $sformatf("%s: status %h at the end, expected done without time-out", what, status));
  endtask

  task automatic accepted(input int code, input int address, input string what);
    logic [31:0] status;
    command(code, address, what, status);
    check(status[2] === 1'b0, $sformatf("%s: refused, status %h", what, status));
  endtask

  // a refused command is done at once and sends nothing to the flash
  task automatic refused(input int code, input int address, input string what);
    logic [31:0] status, counts_before, counts_after;
    int commands_before, erases_before, programs_before;
    reg_read(FLASH_COUNTS, counts_before);
    commands_before = flash.commands;
    erases_before   = flash.erases;
    programs_before = flash.programs;
    reg_write(FLASH_ADDRESS, 32'(address));
    reg_write(FLASH_COMMAND, 32'(code));
    reg_read(FLASH_STATUS, status);
    check(status[2:0] === 3'b110, $sformatf("%s: status %h right after the command, expected done and refused",
                                            what, status));
    eth_cycles(400);
    reg_read(FLASH_COUNTS, counts_after);
    check(flash.commands == commands_before && flash.erases == erases_before && flash.programs == programs_before,
          $sformatf("%s: %0d flash commands sent", what, flash.commands - commands_before));
    check(counts_after[31:16] == counts_before[31:16] + 1 && counts_after[15:0] == counts_before[15:0],
          $sformatf("%s: FLASH_COUNTS %h after %h, expected one more refused", what, counts_after, counts_before));
  endtask

  // boot status
  task automatic boot_state(input int state, input string what, output logic [31:0] status);
    realtime start;
    start = $realtime;
    do begin
      reg_read(BOOT_STATUS, status);
      if (status[3:0] != state[3:0])
        eth_cycles(100);
    end while (status[3:0] != state[3:0] && $realtime - start < 100_000.0);
    check(status[3:0] == state[3:0], $sformatf("%s: BOOT_STATUS %h, expected state %0d", what, status, state));
  endtask

  task automatic wait_loaded(input int image, input int boot_count, input real limit_us, input string what);
    realtime start;
    start = $realtime;
    while (!(loaded == image && boots >= boot_count && (eth_rst[image] === 1'b0 || eth_lock_held)) &&
           $realtime - start < limit_us * 1000.0)
      eth_cycles(50);
    check(loaded == image && boots >= boot_count,
          $sformatf("%s: the %s image is not loaded after %0.0f us (boot %0d, %0d reboots)", what,
                    image == GOLDEN ? "golden" : "update", limit_us, boots, reboots));
    eth_cycles(2);
  endtask

  task automatic wait_startup(input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do
      reg_read(FLASH_STATUS, status);
    while (!status[4] && $realtime - start < 100_000.0);
    check(status[4] === 1'b1 && status[5] === 1'b1,
          $sformatf("%s: start-up not done or identification failed, FLASH_STATUS %h", what, status));
  endtask

  // no reboot for a while
  task automatic stays(input real us, input string what);
    int previous;
    previous = reboots;
    wait_us(us);
    check(reboots == previous, $sformatf("%s: %0d reboots", what, reboots - previous));
  endtask

  // watchdog timing of a failing update, from its configuration to reboot_n
  task automatic hung_boot(input int cycles_expected, input string what);
    realtime start, limit;
    int previous;
    wait_loaded(UPDATE, boots, 2000.0, what);
    start  = configured;
    previous = reboots;
    limit  = start + (cycles_expected + REBOOT_SLACK + 20) * REF_PERIOD;
    while (reboots == previous && $realtime < limit)
      eth_cycles(25);
    check(reboots > previous && rebooted_from == UPDATE, $sformatf("%s: no reboot by %0.1f us", what,
                                                                  (limit - start) / 1000.0));
    if (reboots > previous) begin
      real cycles;
      cycles = (reboot_time - start) / REF_PERIOD;
      $display("%s: reboot %0.1f ref_clk cycles after configuration, %0d expected", what, cycles, cycles_expected);
      check(cycles >= cycles_expected && cycles <= cycles_expected + REBOOT_SLACK,
            $sformatf("%s: reboot after %0.1f ref_clk cycles, expected %0d to %0d", what, cycles,
                      cycles_expected, cycles_expected + REBOOT_SLACK));
    end
  endtask

  // watchdog
  initial begin
    #20_000_000.0;
    fail("time limit");
    $fatal(1, "FAIL flashboot_tb: time limit");
  end

  initial begin
    logic [31:0] status, value, watchdog;
    logic        answered;
    realtime     start;
    int          count;

    void'($value$plusargs("plant=%s", plant));
    stop_at_failure = $test$plusargs("stop_at_failure");
    void'($value$plusargs("print_limit=%d", print_limit));

    // flash at power-up: golden pages, no update, an empty record and the
    // calibration of links 0 and 1, link 2 with a bad complement
    for (int k = 0; k < 256; k++) begin
      flash.poke(k, golden_byte(k));
      flash.poke(24'h3FFF00 + k, golden_byte(24'h3FFF00 + k));
      flash.poke(UPDATE_BASE + k, 8'(k));
    end
    flash.poke(24'h40FFFF, 8'h00);
    poke_word(CAL_BASE, cal_word(0, 5));
    poke_word(CAL_BASE + 4, cal_word(1, 13));
    poke_word(CAL_BASE + 8, cal_word(2, 7) ^ 32'h1);
    expected_cal[0] = 6'h20 | 6'd5;
    expected_cal[1] = 6'h20 | 6'd13;
    expected_cal[2] = 6'h00;
    if (plant == "calibration")
      expected_cal[2] = 6'h20 | 6'd7;

    // power-up of the golden image without ref_rst, its own configuration
    // values only, then the Ethernet PLL locks
    configured = 0.0;
    boots = 1;
    fork
      begin
        #(LOCK_TIME);
        local_locked[GOLDEN] = 1'b1;
        @(posedge eth_clk);
        #1.0 eth_rst[GOLDEN] = 1'b0;
      end
    join_none

    // too many failed attempts: three marks, three fallbacks, golden stays
    wait_loaded(GOLDEN, 4, 2000.0, "absent update");
    boot_state(STATE_STAY, "absent update", status);
    check(reboots == 3 && fallbacks == 3, $sformatf("absent update: %0d reboots and %0d fallbacks, expected 3",
                                                   reboots, fallbacks));
    check(marks() == 3, $sformatf("absent update: %0d attempt marks, expected 3", marks()));
    check(status[4] === 1'b1 && status[6] === 1'b1 && status[11:8] == 3 && status[7] === 1'b0,
          $sformatf("absent update: BOOT_STATUS %h, expected golden, fallback and three attempts", status));
    check(cal_loads == 4, $sformatf("absent update: %0d calibration loads in four starts", cal_loads));
    stays(100.0, "golden after three attempts");
    for (int link = 0; link < NUM_LINKS; link++) begin
      reg_read(FLASH_CAL + link, value);
      check(value[5:0] === expected_cal[link] || (!expected_cal[link][5] && value[5] === 1'b0),
            $sformatf("FLASH_CAL of link %0d is %h, expected %h", link, value, expected_cal[link]));
    end
    $display("absent update: %0d reboots, golden stays with %0d marks", reboots, marks());

    // identification, status and the write enable latch
    wait_startup("golden");
    accepted(CMD_ID, 0, "read ID");
    reg_read(FLASH_ID, value);
    check(value[23:0] === 24'hEF4018, $sformatf("FLASH_ID %h", value));
    accepted(CMD_STATUS, 0, "read status");
    reg_read(FLASH_STATUS, status);
    check(status[15:8] === 8'h00, $sformatf("flash status %02h, expected 00", status[15:8]));
    accepted(CMD_ENABLE, 0, "write enable");
    check(flash.wel, "write enable latch not set");
    accepted(CMD_STATUS, 0, "read status after write enable");
    reg_read(FLASH_STATUS, status);
    check(status[15:8] === 8'h02, $sformatf("flash status %02h after write enable, expected 02", status[15:8]));

    // golden region: first, last and beyond 24 bits, each refused
    for (int k = 0; k < 256; k++)
      page[k] = 8'h00;
    write_buffer();
    refused(CMD_ERASE, 24'h000000, "erase of the first golden byte");
    refused(CMD_ERASE, 24'h3FFFFF, "erase of the last golden byte");
    refused(CMD_PROGRAM, 24'h000000, "program of the first golden byte");
    refused(CMD_PROGRAM, 24'h3FFFFF, "program of the last golden byte");
    refused(CMD_ERASE, 32'h0100_0000, "erase of an address above 24 bits");
    refused(CMD_PROGRAM, 32'h0140_0000 - 1, "program of an address above 24 bits");
    refused(0, UPDATE_BASE, "command 0");
    refused(7, UPDATE_BASE, "command 7");
    if (plant == "golden_byte")
      flash.poke(24'h3FFF80, 8'h00);
    for (int k = 0; k < 256; k++)
      if (flash.peek(k) !== golden_byte(k) || flash.peek(24'h3FFF00 + k) !== golden_byte(24'h3FFF00 + k)) begin
        fail($sformatf("golden byte %0d changed", k));
        break;
      end
    checks++;

    // one past the golden region: erase, program and read back
    accepted(CMD_ERASE, UPDATE_BASE, "erase of the first update byte");
    check(flash.peek(UPDATE_BASE) === 8'hFF && flash.peek(24'h40FFFF) === 8'hFF && flash.erases == 1,
          "erase of the first update sector did not reach the flash");
    for (int k = 0; k < 256; k++)
      page[k] = signature(k);
    write_buffer();
    reg_write(FLASH_ADDRESS, UPDATE_BASE);
    reg_write(FLASH_COMMAND, CMD_PROGRAM);
    access(1'b1, FLASH_COMMAND, CMD_STATUS, answered, value);
    check(answered === 1'b0, "FLASH_COMMAND write taken during a program");
    access(1'b0, FLASH_BUFFER + 3, 0, answered, value);
    check(answered === 1'b0, "FLASH_BUFFER read taken during a program");
    wait_idle("program of the first update page", status);
    check(status[2:1] === 2'b01, $sformatf("program of the first update page: status %h", status));
    check(update_present(), "first update page not programmed");

    // a program address inside a page takes the whole page from its start
    for (int k = 0; k < 256; k++)
      page[k] = pattern(k);
    write_buffer();
    accepted(CMD_PROGRAM, UPDATE_BASE + 24'h1F0, "program at 0x4001F0");
    count = 0;
    for (int k = 0; k < 256; k++)
      count += (flash.peek(UPDATE_BASE + 24'h100 + k) !== pattern(k));
    check(count == 0, $sformatf("program at 0x4001F0: %0d bytes of page 0x400100 wrong, first %02h", count,
                                flash.peek(UPDATE_BASE + 24'h100)));
    check(flash.peek(UPDATE_BASE + 24'h200) === 8'hFF && update_present(),
          "program at 0x4001F0 reached a neighbouring page");
    accepted(CMD_READ, UPDATE_BASE + 24'h1F0, "read at 0x4001F0");
    check_buffer("read at 0x4001F0", UPDATE_BASE + 24'h100);
    accepted(CMD_READ, UPDATE_BASE, "read of the first update page");
    check_buffer("read of the first update page", UPDATE_BASE);
    reg_read(FLASH_COUNTS, value);
    $display("updater: FLASH_COUNTS %h, %0d flash commands", value, flash.commands);

    // eth_rst alone during an erase poll: writes in the cycle before it and in
    // its first cycle, a read in its last cycle and one in the first cycle after
    reg_write(FLASH_ADDRESS, 24'h410000);
    reg_write(FLASH_COMMAND, CMD_ERASE);
    wait_us(5.0);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr  = FLASH_BUFFER;
    bus_wdata = 32'h1234_5678;
    eth_cycles(1);
    eth_rst[GOLDEN] = 1'b1;
    bus_addr = FLASH_BUFFER + 1;
    eth_cycles(1);
    bus_valid = 1'b0;
    bus_write = 1'b0;
    check(hit[GOLDEN] === 1'b0, "write in the cycle before eth_rst answered");
    eth_cycles(1);
    check(hit[GOLDEN] === 1'b0, "write in the first cycle of eth_rst answered");
    eth_cycles(20);
    bus_valid = 1'b1;
    bus_addr  = FLASH_STATUS;
    eth_cycles(1);
    bus_valid = 1'b0;
    eth_rst[GOLDEN] = 1'b0;
    access(1'b0, FLASH_BUFFER, 0, answered, value);
    check(answered === 1'b1, "FLASH_BUFFER read in the first cycle after eth_rst not taken");
    check(value === {signature(0), signature(1), signature(2), signature(3)} || value === 32'h1234_5678,
          $sformatf("FLASH_BUFFER word 0 after eth_rst is %h", value));
    if (value === 32'h1234_5678)
      $display("write in the cycle before eth_rst: no hit, and buffer word 0 written");
    else
      $display("write in the cycle before eth_rst: no hit, and buffer word 0 unchanged");
    reg_read(FLASH_BUFFER + 1, value);
    check(value === {signature(4), signature(5), signature(6), signature(7)},
          $sformatf("FLASH_BUFFER word 1 after eth_rst is %h", value));
    check(cal_done[GOLDEN] === 1'b0, "cal_done still high after eth_rst");
    reg_read(FLASH_STATUS, status);
    check(status[4] === 1'b0 && status[1] === 1'b0, $sformatf("FLASH_STATUS %h right after eth_rst", status));
    reg_read(FLASH_COUNTS, value);
    check(value === 32'h0, $sformatf("FLASH_COUNTS %h right after eth_rst", value));
    reg_read(FLASH_ADDRESS, value);
    check(value[23:0] === 24'h0, $sformatf("FLASH_ADDRESS %h right after eth_rst", value));
    start = $realtime;
    wait_startup("start-up after eth_rst in an erase");
    check(flash.busy_until <= $realtime, "start-up ended while the flash was busy");
    check(cal_done[GOLDEN] === 1'b1, "cal_done low after the start-up");
    $display("eth_rst in an erase poll: start-up done %0.1f us after the reset, flash ready at %0.1f us",
             ($realtime - start) / 1000.0, (flash.busy_until - start) / 1000.0);

    // blank calibration sector at start-up
    accepted(CMD_ERASE, CAL_BASE, "erase of the calibration sector");
    for (int link = 0; link < NUM_LINKS; link++)
      expected_cal[link] = 6'h00;
    count = cal_loads;
    @(posedge eth_clk);
    #1.0 eth_rst[GOLDEN] = 1'b1;
    eth_cycles(10);
    eth_rst[GOLDEN] = 1'b0;
    wait_startup("start-up with a blank calibration sector");
    check(cal_loads == count + 1, "blank calibration sector: no cal_done");
    for (int link = 0; link < NUM_LINKS; link++) begin
      reg_read(FLASH_CAL + link, value);
      check(value[5] === 1'b0, $sformatf("blank calibration sector: FLASH_CAL of link %0d is %h", link, value));
    end

    // new calibration, written like any page: a wrong marker, a wrong link number, a valid phase 0
    for (int k = 0; k < 256; k++)
      page[k] = 8'hFF;
    {page[0], page[1], page[2], page[3]}   = cal_word(0, 4) ^ 32'h0100_0000;
    {page[4], page[5], page[6], page[7]}   = cal_word(1, 9) ^ 32'h0003_0000;
    {page[8], page[9], page[10], page[11]} = cal_word(2, 0);
    write_buffer();
    accepted(CMD_PROGRAM, CAL_BASE, "program of the calibration page");
    expected_cal[2] = 6'h20;
    @(posedge eth_clk);
    #1.0 eth_rst[GOLDEN] = 1'b1;
    eth_cycles(10);
    eth_rst[GOLDEN] = 1'b0;
    wait_startup("start-up with the new calibration");

    // good update: the host clears the record and reboots, the update comes up
    // healthy with no host access and erases the record itself
    accepted(CMD_ERASE, RECORD_BASE, "erase of the boot record");
    check(marks() == 0, "boot record not erased");
    boot_state(STATE_STAY, "golden before the reboot", status);
    reg_write(BOOT_REBOOT, REBOOT_KEY ^ 32'h1);
    stays(20.0, "wrong reboot key");
    count = boots;
    reg_write(BOOT_REBOOT, REBOOT_KEY);
    wait_loaded(UPDATE, count + 1, 200.0, "good update");
    start = configured;
    while (marks() != 0 && $realtime - start < 2.0 * WATCHDOG * REF_PERIOD)
      eth_cycles(100);
    check(marks() == 0, "good update: boot record not erased by the update");
    $display("good update: record erased %0.1f us after configuration", ($realtime - start) / 1000.0);
    stays((start + 2.0 * WATCHDOG * REF_PERIOD - $realtime) / 1000.0, "good update");
    boot_state(STATE_HEALTHY, "good update", status);
    check(status[4] === 1'b0 && status[5] === 1'b1 && status[16] === 1'b0 && status[17] === 1'b0,
          $sformatf("good update: BOOT_STATUS %h", status));
    reg_read(BOOT_WATCHDOG, watchdog);
    wait_us(10.0);
    reg_read(BOOT_WATCHDOG, value);
    check(value == watchdog && watchdog < WATCHDOG && watchdog > 0,
          $sformatf("good update: BOOT_WATCHDOG %0d, then %0d", watchdog, value));

    // a reboot asked during an erase waits for its end, and the updater takes
    // no command meanwhile
    checks_ok[UPDATE] = 1'b0;
    reg_write(FLASH_ADDRESS, 24'h420000);
    reg_write(FLASH_COMMAND, CMD_ERASE);
    count = boots;
    reg_write(BOOT_REBOOT, REBOOT_KEY);
    wait_us(2.0);
    access(1'b1, FLASH_COMMAND, CMD_STATUS, answered, value);
    check(answered === 1'b0, "FLASH_COMMAND write taken while a reboot is pending");
    reg_read(FLASH_STATUS, status);
    check(status[6] === 1'b1 && status[0] === 1'b1, $sformatf("FLASH_STATUS %h with a reboot pending", status));
    start = $realtime;
    while (loaded == UPDATE && $realtime - start < 200_000.0)
      eth_cycles(20);
    check(loaded != UPDATE, "reboot during an erase never came");
    check(reboot_time >= flash.busy_until, "reboot before the end of the erase");
    $display("reboot asked during an erase: reboot_n low %0.2f us after the erase ended",
             (reboot_time - flash.busy_until) / 1000.0);

    // hung updates: the golden image marks an attempt before each, the second
    // one also lacks its Ethernet PLL, so the updater stays in reset
    wait_loaded(GOLDEN, count + 1, 100.0, "golden after the reboot");
    hung_boot(plant == "watchdog_window" ? WATCHDOG + 20 : WATCHDOG, "hung update, attempt 1");
    eth_lock_held = 1'b1;
    checks_ok[UPDATE] = 1'b1;
    hung_boot(WATCHDOG + REBOOT_WAIT, "hung update without Ethernet PLL, attempt 2");
    eth_lock_held = 1'b0;
    checks_ok[UPDATE] = 1'b0;
    hung_boot(WATCHDOG, "hung update, attempt 3");
    wait_loaded(GOLDEN, boots, 100.0, "golden after three hung updates");
    boot_state(STATE_STAY, "golden after three hung updates", status);
    check(marks() == 3 && status[6] === 1'b1 && status[11:8] == 3,
          $sformatf("golden after three hung updates: %0d marks, BOOT_STATUS %h", marks(), status));
    stays(2.0 * WATCHDOG * REF_PERIOD / 1000.0, "golden after three hung updates");

    // ref_rst alone in the golden image, a reboot request in the first cycle
    // after it is dropped, and the record is read again without a new mark
    count = flash.programs;
    @(posedge ref_clk);
    #1.0 ref_rst[GOLDEN] = 1'b1;
    repeat (10) @(posedge ref_clk);
    #1.0 ref_rst[GOLDEN] = 1'b0;
    @(posedge eth_clk);
    #1.0;
    access(1'b0, BOOT_STATUS, 0, answered, value);
    check(answered === 1'b1, "BOOT_STATUS read in the first cycle after ref_rst not taken");
    reg_write(BOOT_REBOOT, REBOOT_KEY);
    stays(100.0, "ref_rst in the golden image");
    boot_state(STATE_STAY, "golden after ref_rst", status);
    check(flash.programs == count && marks() == 3 && status[11:8] == 3,
          $sformatf("golden after ref_rst: %0d programs, %0d marks, BOOT_STATUS %h", flash.programs - count, marks(),
                    status));

    // power cycle with an empty record and a blank calibration sector, no host
    // access at all: one mark, the update healthy, the record erased
    accepted(CMD_ERASE, RECORD_BASE, "erase of the boot record");
    accepted(CMD_ERASE, CAL_BASE, "erase of the calibration sector");
    for (int link = 0; link < NUM_LINKS; link++)
      expected_cal[link] = 6'h00;
    checks_ok[UPDATE] = 1'b1;
    loaded = NONE;
    eth_rst = 2'b11;
    ref_rst = 2'b11;
    local_locked = 2'b00;
    wait_us(10.0);
    count = boots;
    configure(GOLDEN);
    start = $realtime;
    while (!(loaded == UPDATE && marks() == 0) && $realtime - start < 500_000.0)
      #1000.0;
    check(loaded == UPDATE && marks() == 0, "power cycle: the update did not erase the record");
    stays(2.0 * WATCHDOG * REF_PERIOD / 1000.0, "power cycle, update without host");
    check(boots == count + 2, $sformatf("power cycle: %0d boots, expected 2", boots - count));
    boot_state(STATE_HEALTHY, "power cycle", status);

    // ref_rst alone in the healthy update: the record is erased again and the
    // watchdog restarts
    reg_read(BOOT_WATCHDOG, watchdog);
    count = flash.erases;
    @(posedge ref_clk);
    #1.0 ref_rst[UPDATE] = 1'b1;
    repeat (10) @(posedge ref_clk);
    #1.0 ref_rst[UPDATE] = 1'b0;
    @(posedge eth_clk);
    #1.0;
    access(1'b0, BOOT_STATUS, 0, answered, value);
    check(answered === 1'b1, "BOOT_STATUS read in the first cycle after ref_rst of the update not taken");
    stays(2.0 * WATCHDOG * REF_PERIOD / 1000.0, "ref_rst in the healthy update");
    boot_state(STATE_HEALTHY, "update after ref_rst", status);
    reg_read(BOOT_WATCHDOG, value);
    check(flash.erases == count + 1, $sformatf("update after ref_rst: %0d erases, expected 1", flash.erases - count));
    check(value < WATCHDOG && value > 0, $sformatf("update after ref_rst: BOOT_WATCHDOG %0d", value));

    // eth_rst alone in the healthy update, a read in the first cycle after it
    @(posedge eth_clk);
    #1.0 eth_rst[UPDATE] = 1'b1;
    eth_cycles(20);
    eth_rst[UPDATE] = 1'b0;
    access(1'b0, BOOT_STATUS, 0, answered, value);
    check(answered === 1'b1, "BOOT_STATUS read in the first cycle after eth_rst of the update not taken");
    stays(50.0, "eth_rst in the healthy update");
    boot_state(STATE_HEALTHY, "update after eth_rst", status);
    wait_startup("update after eth_rst");

    // The update loaded on a flash whose identification reads zeros, MISO held
    // low from its configuration to its reboot. It must flag the failed
    // identification and reboot by its watchdog.
    count = boots;
    reg_write(BOOT_REBOOT, REBOOT_KEY);
    start = $realtime;
    while (!(loaded == UPDATE && boots >= count + 2) && $realtime - start < 500_000.0)
      #100.0;
    check(loaded == UPDATE && eth_rst[UPDATE] === 1'b1,
          $sformatf("identification of zeros: the update is not loaded in time (%0d boots)", boots - count));
    force flash_miso = 1'b0;
    start = $realtime;
    while (eth_rst[UPDATE] === 1'b1 && $realtime - start < 10_000.0)
      #100.0;
    eth_cycles(2);
    do
      reg_read(FLASH_STATUS, status);
    while (!status[4] && $realtime - start < 100_000.0);
    check(status[4] === 1'b1 && status[5] === 1'b0,
          $sformatf("identification of zeros: FLASH_STATUS %h, expected start-up done and identification failed",
                    status));
    wait_us(2.0);
    reg_read(BOOT_STATUS, status);
    check(status[7] === 1'b1,
          $sformatf("identification of zeros in the update: BOOT_STATUS %h, bit 7 clear", status));
    check(status[5] === 1'b0 && status[15] === 1'b0,
          $sformatf("identification of zeros in the update: BOOT_STATUS %h, healthy or identification set", status));
    hung_boot(WATCHDOG, "update with an identification of zeros");
    release flash_miso;
    wait_loaded(UPDATE, count + 4, 500.0, "update after the identification of zeros");
    boot_state(STATE_HEALTHY, "update after the identification of zeros", status);
    check(status[7] === 1'b0 && marks() == 0,
          $sformatf("update after the identification of zeros: BOOT_STATUS %h, %0d marks", status, marks()));

    flash.final_check();
    check(flash.errors == 0, $sformatf("%0d violations reported by the flash model", flash.errors));
    failures += phase_repeats;
    if (failures != 0)
      $fatal(1, "FAIL flashboot_tb %s: %0d failures in %0d checks", plant, failures, checks);
    $display("PASS flashboot_tb: %0d checks, %0d boots, %0d reboots, %0d flash commands", checks, boots, reboots,
             flash.commands);
    $finish;
  end

endmodule
