`timescale 1ns / 1ps

module reg_frame_tb;

  import board_pkg::*;

  localparam logic [47:0] BOARD_MAC = 48'h02_4C_41_00_00_01;

`ifdef BAD_LIMIT
  defparam dut.u_receiver.MAX_RECORDS = 65;
`endif

  // clocks of three unrelated sources
  logic rx_clk   = 1'b0;
  logic eth_clk  = 1'b0;
  logic core_clk = 1'b0;

  always #(4.0 * (1.0 - 50e-6)) rx_clk = ~rx_clk;
  always #(4.0 * (1.0 + 40e-6)) eth_clk = ~eth_clk;
  always #(25.0 / 6.0) core_clk = ~core_clk;

  logic       rx_ctl = 1'b0;
  logic [3:0] rxd    = 4'h0;
  logic       tx_ctl;
  logic [3:0] txd;
  logic       eth_rst  = 1'b1;
  logic       core_rst = 1'b1;

  logic                  bus_valid;
  logic                  bus_write;
  logic [REG_ADDR_W-1:0] bus_addr;
  logic [31:0]           bus_wdata;
  logic                  board_hit;
  logic [31:0]           board_rdata;
  logic                  log_hit = 1'b0;

  reg_master dut (
    .rgmii_rx_clk (rx_clk),
    .rgmii_rx_ctl (rx_ctl),
    .rgmii_rxd    (rxd),
    .rgmii_tx_ctl (tx_ctl),
    .rgmii_txd    (txd),
    .eth_clk      (eth_clk),
    .eth_rst      (eth_rst),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_hit      (board_hit | log_hit),
    .bus_rdata    (board_rdata)
  );

  board_regs u_board_regs (
    .core_clk   (core_clk),
    .rst_cfg    (core_rst),
    .status     (6'h15),
    .loss_count (32'd7),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_hit    (board_hit),
    .bus_rdata  (board_rdata)
  );

  // a unit at 0x00100 to 0x001FF that logs every write it takes
  int          log_count = 0;
  logic [31:0] log_addr [0:1023];
  logic [31:0] log_data [0:1023];
  int          failures = 0;

  task automatic fail(input string what);
    $display("FAIL %0.0f ns: %s", $realtime, what);
    failures++;
  endtask

  always @(posedge core_clk) begin
    log_hit <= 1'b0;
    if (bus_valid && !core_rst && bus_addr[19:8] == 12'h001) begin
      log_hit <= 1'b1;
      log_addr[log_count] = {12'h0, bus_addr};
      log_data[log_count] = bus_wdata;
      log_count++;
    end
    if (bus_valid && core_rst)
      fail("bus request while the core is in reset");
  end

  // frame sender
  logic [7:0]  frame [0:2047];
  int          length;
  logic [31:0] record_addr [0:127];
  logic [31:0] record_data [0:127];

  function automatic logic [31:0] crc32(input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = first; i < last; i++) begin
      crc = crc ^ {24'h0, frame[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic build(input int records, input logic [15:0] ethertype, input bit corrupt);
    logic [31:0] fcs;
    int payload;
    length = 0;
    for (int i = 0; i < 7; i++) frame[length++] = 8'h55;
    frame[length++] = 8'hD5;
    for (int i = 0; i < 6; i++) frame[length++] = 8'hFF;
    for (int i = 0; i < 6; i++) frame[length++] = 8'h02 + i;
    frame[length++] = ethertype[15:8];
    frame[length++] = ethertype[7:0];
    for (int r = 0; r < records; r++) begin
      for (int i = 3; i >= 0; i--) frame[length++] = record_addr[r][8*i +: 8];
      for (int i = 3; i >= 0; i--) frame[length++] = record_data[r][8*i +: 8];
    end
    payload = records * 8;
    while (payload < 46) begin
      frame[length++] = 8'h00;
      payload++;
    end
    fcs = crc32(8, length);
    if (corrupt)
      fcs[0] = ~fcs[0];
    for (int i = 0; i < 4; i++) frame[length++] = fcs[8*i +: 8];
  endtask

  task automatic send();
    @(negedge rx_clk);
    for (int i = 0; i < length; i++) begin
      rx_ctl = 1'b1;
      rxd = frame[i][3:0];
      @(posedge rx_clk);
      rxd = frame[i][7:4];
      @(negedge rx_clk);
    end
    rx_ctl = 1'b0;
    rxd = 4'h0;
    repeat (12) @(posedge rx_clk);
  endtask

  task automatic fill(input int records, input int base);
    for (int r = 0; r < records; r++) begin
      record_addr[r] = 32'h00100 + ((base + r) % 256);
      record_data[r] = 32'hA5000000 + base + r;
    end
  endtask

  // waits until the bus and the transmitter have been quiet for 2 us
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 500) begin
      @(posedge core_clk);
      quiet = (bus_valid || tx_ctl) ? 0 : quiet + 1;
    end
  endtask

  // reply capture, the pads are sampled a quarter period after each edge
  logic [7:0] reply [0:255][0:1023];
  int         reply_length [0:255];
  int         replies = 0;
  int         capture = 0;
  logic [3:0] low_nibble;
  logic       ctl_high;

  always @(posedge eth_clk) begin
    #2;
    low_nibble = txd;
    ctl_high   = tx_ctl;
    if (!tx_ctl && capture != 0) begin
      reply_length[replies] = capture;
      if (replies < 255)
        replies++;
      capture = 0;
    end
  end

  always @(negedge eth_clk) begin
    #2;
    if (ctl_high) begin
      if (!tx_ctl)
        fail("RX_CTL of the reply differs between the two edges");
      if (capture < 1024)
        reply[replies][capture] = {txd, low_nibble};
      capture++;
    end
  end

  function automatic logic [31:0] reply_crc(input int r, input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = first; i < last; i++) begin
      crc = crc ^ {24'h0, reply[r][i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] reply_word(input int r, input int at);
    return {reply[r][at], reply[r][at+1], reply[r][at+2], reply[r][at+3]};
  endfunction

  // expected reply records
  logic [31:0] answer_addr [0:127];
  logic [31:0] answer_data [0:127];
  int          answers;
  int          fcs_checks = 0;
  int          record_checks = 0;

  // a request of n records executes the padding as records too
  task automatic answer_writes(input int n);
    answers = (n < 5) ? 5 : n;
    for (int i = 0; i < answers; i++) begin
      answer_addr[i] = (i < n) ? record_addr[i] : 32'h0;
      answer_data[i] = (i < n) ? record_data[i] : 32'h0;
    end
  endtask

  // header, padding and FCS of reply r
  task automatic check_frame(input string name, input int r, input int records);
    int length, payload;
    logic [31:0] fcs;
    length  = reply_length[r];
    payload = (records * 8 < 46) ? 46 : records * 8;
    for (int i = 0; i < 8 && i < length; i++)
      if (reply[r][i] !== ((i == 7) ? 8'hD5 : 8'h55))
        fail($sformatf("%s: preamble byte %0d is %h", name, i, reply[r][i]));
    for (int i = 0; i < 6 && 8 + 14 <= length; i++) begin
      if (reply[r][8 + i] !== 8'h02 + i)
        fail($sformatf("%s: destination byte %0d is %h", name, i, reply[r][8 + i]));
      if (reply[r][14 + i] !== BOARD_MAC[8*(5-i) +: 8])
        fail($sformatf("%s: source byte %0d is %h", name, i, reply[r][14 + i]));
    end
    if (reply[r][20] !== 8'h88 || reply[r][21] !== 8'hB5)
      fail($sformatf("%s: EtherType %h%h", name, reply[r][20], reply[r][21]));
    if (length != 8 + 14 + payload + 4)
      fail($sformatf("%s: reply padding, %0d bytes on the wire for %0d records", name, length, records));
    for (int i = 22 + records * 8; i < 22 + payload && i < length; i++)
      if (reply[r][i] !== 8'h00)
        fail($sformatf("%s: reply padding byte %0d is %h", name, i - 22, reply[r][i]));
    if (length >= 8 + 14 + 4) begin
      fcs = reply_crc(r, 8, length - 4);
      fcs_checks++;
      if ({reply[r][length-1], reply[r][length-2], reply[r][length-3], reply[r][length-4]} !== fcs)
        fail($sformatf("%s: reply FCS %h%h%h%h, expected %h", name, reply[r][length-4],
                       reply[r][length-3], reply[r][length-2], reply[r][length-1], fcs));
    end
  endtask

  int reply_mark = 0;

  // exactly one reply since the mark, and it carries the expected records
  task automatic expect_reply(input string name);
    if (replies - reply_mark != 1) begin
      fail($sformatf("%s: %0d replies, expected 1", name, replies - reply_mark));
    end else begin
      check_frame(name, reply_mark, answers);
      for (int i = 0; i < answers; i++) begin
        record_checks++;
        if (reply_word(reply_mark, 22 + 8 * i) !== answer_addr[i] ||
            reply_word(reply_mark, 26 + 8 * i) !== answer_data[i])
          fail($sformatf("%s: reply record %0d is %h %h, expected %h %h", name, i,
                         reply_word(reply_mark, 22 + 8 * i), reply_word(reply_mark, 26 + 8 * i),
                         answer_addr[i], answer_data[i]));
      end
    end
    reply_mark = replies;
  endtask

  task automatic expect_no_reply(input string name);
    if (replies != reply_mark)
      fail($sformatf("%s: %0d replies, expected none", name, replies - reply_mark));
    reply_mark = replies;
  endtask

  // after a reset, no reply or one whose executed records are followed only
  // by failed ones with zero data
  task automatic expect_cut_reply(input string name, input int n, input int logged,
                                  input bit required);
    int good;
    answer_writes(n);
    if (replies - reply_mark > 1 || (required && replies == reply_mark))
      fail($sformatf("%s: %0d replies", name, replies - reply_mark));
    if (replies - reply_mark == 1) begin
      check_frame(name, reply_mark, answers);
      good = 0;
      for (int i = 0; i < answers; i++) begin
        logic [31:0] addr, data;
        addr = reply_word(reply_mark, 22 + 8 * i);
        data = reply_word(reply_mark, 26 + 8 * i);
        record_checks++;
        if (addr[30] == 1'b0 && good == i) begin
          good++;
          if (addr !== answer_addr[i] || data !== answer_data[i])
            fail($sformatf("%s: reply record %0d is %h %h", name, i, addr, data));
        end else if (addr !== (answer_addr[i] | 32'h40000000) || data !== 32'h0)
          fail($sformatf("%s: failed record %0d is %h %h", name, i, addr, data));
      end
      $display("%s: %0d of %0d records answered as executed", name, good, answers);
      if ((good < n ? good : n) > logged || (good < n ? good : n) < logged - 1)
        fail($sformatf("%s: %0d records answered as executed, %0d logged", name, good, logged));
    end
    reply_mark = replies;
  endtask

  // the log since mark must hold records 0 to n-1 of the last fill, in order
  task automatic expect_log(input string name, input int mark, input int n);
    if (log_count - mark != n)
      fail($sformatf("%s: %0d writes, expected %0d", name, log_count - mark, n));
    for (int i = 0; i < n && i < log_count - mark; i++)
      if (log_addr[mark + i] != record_addr[i] || log_data[mark + i] != record_data[i])
        fail($sformatf("%s: write %0d is %h %h, expected %h %h", name, i,
                       log_addr[mark + i], log_data[mark + i], record_addr[i], record_data[i]));
  endtask

  // after a reset the log since mark must be a prefix of the frame
  task automatic expect_prefix(input string name, input int mark, input int n);
    $display("%s: %0d of %0d records executed", name, log_count - mark, n);
    if (log_count - mark > n)
      fail($sformatf("%s: %0d writes from a frame of %0d", name, log_count - mark, n));
    for (int i = 0; i < log_count - mark && i < n; i++)
      if (log_addr[mark + i] != record_addr[i] || log_data[mark + i] != record_data[i])
        fail($sformatf("%s: write %0d out of order or repeated", name, i));
  endtask

  int mark;

  task automatic good_frame(input string name, input int records, input int base);
    fill(records, base);
    build(records, 16'h88B5, 1'b0);
    mark = log_count;
    send();
    settle();
    expect_log(name, mark, records);
    answer_writes(records);
    expect_reply(name);
  endtask

  initial begin
    repeat (10) @(posedge eth_clk);
    eth_rst = 1'b0;
    repeat (10) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (20) @(posedge eth_clk);

    // ordinary frames
    good_frame("three records", 3, 0);
    good_frame("one record and padding", 1, 10);
    good_frame("64 records", 64, 20);

    // SCRATCH through the board registers
    record_addr[0] = 32'h00003;
    record_data[0] = 32'h12345678;
    build(1, 16'h88B5, 1'b0);
    send();
    settle();
    if (u_board_regs.scratch != 32'h12345678)
      fail("SCRATCH not written");
    answer_writes(1);
    expect_reply("SCRATCH write");

    // reads
    record_addr[0] = 32'h80000000;
    record_data[0] = 32'h0;
    build(1, 16'h88B5, 1'b0);
    send();
    settle();
    answer_writes(1);
    answer_data[0] = 32'h4C410001;
    expect_reply("read of BOARD_ID");

    record_addr[0] = 32'h00000003;
    record_data[0] = 32'hCAFEF00D;
    record_addr[1] = 32'h80000003;
    record_data[1] = 32'h0;
    record_addr[2] = 32'h80000001;
    record_data[2] = 32'h0;
    record_addr[3] = 32'h80000002;
    record_data[3] = 32'h0;
    for (int i = 4; i < 7; i++) begin
      record_addr[i] = 32'h80000000 + i - 4;
      record_data[i] = 32'hFFFFFFFF;
    end
    build(7, 16'h88B5, 1'b0);
    send();
    settle();
    answer_writes(7);
    answer_data[1] = 32'hCAFEF00D;
    answer_data[2] = 32'h15;
    answer_data[3] = 32'h7;
    answer_data[4] = 32'h4C410001;
    answer_data[5] = 32'h15;
    answer_data[6] = 32'h7;
    expect_reply("write then read of SCRATCH");

    // a read of an unmapped address fails, and SCRATCH is not written after it
    record_addr[0] = 32'h80000003;
    record_data[0] = 32'h0;
    record_addr[1] = 32'h80000F00;
    record_data[1] = 32'h0;
    record_addr[2] = 32'h00000003;
    record_data[2] = 32'h11111111;
    record_addr[3] = 32'h80000003;
    record_data[3] = 32'h0;
    record_addr[4] = 32'h80100000;
    record_data[4] = 32'h0;
    record_addr[5] = 32'h00000003;
    record_data[5] = 32'h22222222;
    build(6, 16'h88B5, 1'b0);
    send();
    settle();
    answer_writes(6);
    answer_data[0] = 32'hCAFEF00D;
    for (int i = 1; i < 6; i++) begin
      answer_addr[i] = record_addr[i] | 32'h40000000;
      answer_data[i] = 32'h0;
    end
    expect_reply("failed read");
    if (u_board_regs.scratch !== 32'hCAFEF00D)
      fail($sformatf("failed read: SCRATCH is %h after the failed record", u_board_regs.scratch));

    // an address word with bits above the register address fails
    record_addr[0] = 32'h80100000;
    record_data[0] = 32'h0;
    build(1, 16'h88B5, 1'b0);
    send();
    settle();
    answer_writes(1);
    for (int i = 0; i < 5; i++) begin
      answer_addr[i] = answer_addr[i] | 32'h40000000;
      answer_data[i] = 32'h0;
    end
    expect_reply("failed record above 20 bits");

    // a request that arrives while a reply of 64 records is sent is dropped
    for (int i = 0; i < 64; i++) begin
      record_addr[i] = 32'h80000000 + (i % 4);
      record_data[i] = 32'h0;
    end
    build(64, 16'h88B5, 1'b0);
    send();
    wait (tx_ctl);
    repeat (100) @(posedge eth_clk);
    fill(2, 950);
    record_addr[2] = 32'h00000003;
    record_data[2] = 32'h33333333;
    build(3, 16'h88B5, 1'b0);
    mark = log_count;
    if (!tx_ctl)
      fail("dropped request: the reply ended before the request was sent");
    send();
    if (!tx_ctl)
      fail("dropped request: the reply ended before the request was complete");
    settle();
    expect_log("dropped request", mark, 0);
    if (u_board_regs.scratch !== 32'hCAFEF00D)
      fail($sformatf("dropped request: SCRATCH is %h", u_board_regs.scratch));
    answers = 64;
    for (int i = 0; i < 64; i++) begin
      answer_addr[i] = 32'h80000000 + (i % 4);
      case (i % 4)
        0:       answer_data[i] = 32'h4C410001;
        1:       answer_data[i] = 32'h15;
        2:       answer_data[i] = 32'h7;
        default: answer_data[i] = 32'hCAFEF00D;
      endcase
    end
    expect_reply("dropped request");
    good_frame("frame after a dropped request", 3, 960);

    // frames that must not execute
    fill(5, 100);
    build(5, 16'h88B5, 1'b1);
    mark = log_count;
    send();
    settle();
    expect_log("bad FCS", mark, 0);
    expect_no_reply("bad FCS");

    fill(65, 110);
    build(65, 16'h88B5, 1'b0);
    mark = log_count;
    send();
    settle();
    expect_log("65 records", mark, 0);
    expect_no_reply("65 records");

    fill(5, 200);
    build(5, 16'h0800, 1'b0);
    mark = log_count;
    send();
    settle();
    expect_log("other EtherType", mark, 0);
    expect_no_reply("other EtherType");

    // an unmapped address ends the frame
    fill(6, 210);
    record_addr[3] = 32'h00F00;
    build(6, 16'h88B5, 1'b0);
    mark = log_count;
    send();
    settle();
    expect_log("unmapped address", mark, 3);
    answer_writes(6);
    for (int i = 3; i < 6; i++) begin
      answer_addr[i] = record_addr[i] | 32'h40000000;
      answer_data[i] = 32'h0;
    end
    expect_reply("unmapped address");

    // a core reset in the middle of a frame
    fill(64, 300);
    build(64, 16'h88B5, 1'b0);
    mark = log_count;
    fork
      send();
      begin
        wait (log_count - mark == 20);
        @(posedge core_clk);
        core_rst = 1'b1;
        repeat (8) @(posedge core_clk);
        core_rst = 1'b0;
      end
    join
    settle();
    expect_prefix("core reset during a transfer", mark, 64);
    if (log_count - mark >= 64)
      fail("core reset during a transfer: the frame was not cut");
    expect_cut_reply("core reset during a transfer", 64, log_count - mark, 1'b1);
    good_frame("frame after a core reset", 4, 400);

    // an Ethernet reset while a frame arrives and while it executes
    fill(40, 500);
    build(40, 16'h88B5, 1'b0);
    mark = log_count;
    fork
      send();
      begin
        repeat (200) @(posedge eth_clk);
        eth_rst = 1'b1;
        repeat (6) @(posedge eth_clk);
        eth_rst = 1'b0;
      end
    join
    settle();
    expect_log("Ethernet reset during reception", mark, 0);
    expect_no_reply("Ethernet reset during reception");
    good_frame("frame after an Ethernet reset", 4, 600);

    fill(64, 700);
    build(64, 16'h88B5, 1'b0);
    mark = log_count;
    fork
      send();
      begin
        wait (log_count - mark == 10);
        @(posedge eth_clk);
        eth_rst = 1'b1;
        repeat (6) @(posedge eth_clk);
        eth_rst = 1'b0;
      end
    join
    settle();
    expect_prefix("Ethernet reset during a transfer", mark, 64);
    expect_no_reply("Ethernet reset during a transfer");
    good_frame("frame after an Ethernet reset in a transfer", 4, 800);

    // the core reset ends at every cycle around the first request of a frame
    for (int offset = 0; offset < 24; offset++) begin
      fill(4, 900 + 8 * offset);
      build(4, 16'h88B5, 1'b0);
      mark = log_count;
      fork
        send();
        begin
          wait (rx_ctl);
          @(negedge rx_ctl);
          @(posedge core_clk);
          core_rst = 1'b1;
          repeat (offset) @(posedge core_clk);
          core_rst = 1'b0;
        end
      join
      settle();
      expect_prefix($sformatf("core reset ending %0d cycles after the frame", offset), mark, 4);
      expect_cut_reply($sformatf("core reset ending %0d cycles after the frame", offset), 4,
                       log_count - mark, 1'b1);
      good_frame($sformatf("frame after core reset offset %0d", offset), 2, 1200 + 4 * offset);
    end

    // the Ethernet reset ends just before, at and after the frame start
    for (int offset = 0; offset < 12; offset++) begin
      fill(3, 1400 + 4 * offset);
      build(3, 16'h88B5, 1'b0);
      mark = log_count;
      @(posedge eth_clk);
      eth_rst = 1'b1;
      repeat (4) @(posedge eth_clk);
      fork
        begin
          repeat (offset) @(posedge rx_clk);
          send();
        end
        begin
          repeat (4) @(posedge eth_clk);
          eth_rst = 1'b0;
        end
      join
      settle();
      expect_prefix($sformatf("Ethernet reset ending near the frame start, offset %0d", offset), mark, 3);
      expect_cut_reply($sformatf("Ethernet reset ending near the frame start, offset %0d", offset), 3,
                       log_count - mark, 1'b0);
      good_frame($sformatf("frame after Ethernet reset offset %0d", offset), 2, 1500 + 4 * offset);
    end

    if (failures != 0)
      $fatal(1, "FAIL reg_frame_tb: %0d failures", failures);
    $display("PASS reg_frame_tb: %0d writes logged, %0d replies, %0d reply records, %0d FCS checked",
             log_count, replies, record_checks, fcs_checks);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL reg_frame_tb: timeout");
  end

endmodule
