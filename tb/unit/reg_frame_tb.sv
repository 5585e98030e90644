`timescale 1ns / 1ps

module reg_frame_tb;

  import board_pkg::*;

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

  // waits until the bus has been quiet for 2 us
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 500) begin
      @(posedge core_clk);
      quiet = bus_valid ? 0 : quiet + 1;
    end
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

    // frames that must not execute
    fill(5, 100);
    build(5, 16'h88B5, 1'b1);
    mark = log_count;
    send();
    settle();
    expect_log("bad FCS", mark, 0);

    fill(65, 110);
    build(65, 16'h88B5, 1'b0);
    mark = log_count;
    send();
    settle();
    expect_log("65 records", mark, 0);

    fill(5, 200);
    build(5, 16'h0800, 1'b0);
    mark = log_count;
    send();
    settle();
    expect_log("other EtherType", mark, 0);

    // an unmapped address ends the frame
    fill(6, 210);
    record_addr[3] = 32'h00F00;
    build(6, 16'h88B5, 1'b0);
    mark = log_count;
    send();
    settle();
    expect_log("unmapped address", mark, 3);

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
      good_frame($sformatf("frame after Ethernet reset offset %0d", offset), 2, 1500 + 4 * offset);
    end

    if (failures != 0)
      $fatal(1, "FAIL reg_frame_tb: %0d failures", failures);
    $display("PASS reg_frame_tb: %0d writes logged", log_count);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL reg_frame_tb: timeout");
  end

endmodule
