`timescale 1ps/1ps

// Behavioural stand-in for board_top, used only to check the testbench
// itself. It handles high-gain windows of bank 0 with zero shifts, which is
// what the hand-made vector folders use.
module board_ideal #(
  parameter int RELOCK_WAIT = 250,
  parameter int WORD_OFFSET_PS = 4000
) (
  input  logic        bunch_clk,
  input  logic        l1a,
  input  logic        bcr,
  input  logic [2:0]  fe_bit_clk,
  input  logic [2:0]  fe_frame,
  input  logic [23:0] fe_lane,
  output logic [3:0]  ol_lane,
  output logic        ol_frame,
  output logic        ol_clk,
  input  logic        ref_osc,
  input  logic        rgmii_rx_clk,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output wire         rgmii_tx_clk,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [1:0]  sd_dqm,
  inout  wire  [15:0] sd_dq,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reboot_n,
  output logic [3:0]  led
);

  localparam int RING = 64;

  // planted faults, each of which the testbench must catch
  int   extra_latency;
  logic dark_loss;
  logic deaf_after_reset;
  logic bad_reply;

  initial begin
    if (!$value$plusargs("ideal_extra_latency=%d", extra_latency))
      extra_latency = 0;
    dark_loss = $test$plusargs("ideal_dark_loss");
    deaf_after_reset = $test$plusargs("ideal_deaf_after_reset");
    bad_reply = $test$plusargs("ideal_bad_reply");
  end

  assign phy_mdc = 1'b0;
  assign phy_reset_n = 1'b1;
  assign {sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} = 6'b001111;
  assign sd_ba = '0;
  assign sd_a = '0;
  assign sd_dqm = '0;
  assign flash_cs_n = 1'b1;
  assign flash_mosi = 1'b0;
  assign reboot_n = 1'b1;

  // the same reset names as the real clock_reset, for the forcing cases
  if (1) begin : u_clocks
    logic core_clk = 1'b0;
    logic eth_clk = 1'b0;
    logic rst_loss = 1'b0;
    logic link_hold = 1'b0;
    logic eth_rst = 1'b0;
    logic fit_rst = 1'b0;
    logic sdram_rst = 1'b0;
    always #4167 core_clk = ~core_clk;
    always #4000 eth_clk = ~eth_clk;

    // real reset flops are reassigned every cycle, so a released force ends
    always @(posedge core_clk) begin
      rst_loss <= 1'b0;
      link_hold <= 1'b0;
      fit_rst <= 1'b0;
      sdram_rst <= 1'b0;
    end
    always @(posedge eth_clk)
      eth_rst <= 1'b0;
  end

  // register state
  logic [11:0] pedestal [0:23];
  logic signed [17:0] stage_a;
  logic signed [17:0] weight [0:7][0:5][0:2];

  initial begin
    for (int c = 0; c < 24; c++)
      pedestal[c] = '0;
    for (int e = 0; e < 8; e++)
      for (int i = 0; i < 6; i++)
        for (int s = 0; s < 3; s++)
          weight[e][i][s] = '0;
    stage_a = '0;
  end

  // crossing count and clock loss
  int   crossing;
  real  last_edge;
  logic lost;
  int   edges_since_loss;
  int   good_frames [0:2];
  logic aligned;

  initial begin
    crossing = -1;
    last_edge = 0.0;
    lost = 1'b0;
    edges_since_loss = 0;
    for (int n = 0; n < 3; n++)
      good_frames[n] = 0;
  end

  always @(posedge bunch_clk) begin
    last_edge = $realtime;
    if (lost) begin
      edges_since_loss++;
      if (edges_since_loss > RELOCK_WAIT * 8 / 5)
        lost = 1'b0;
    end
  end

  initial begin
    forever begin
      #100000;
      if ($realtime - last_edge > 1.0e6 && last_edge > 0.0 && !lost) begin
        lost = 1'b1;
        edges_since_loss = 0;
      end
    end
  end

  assign aligned = good_frames[0] >= 64 && good_frames[1] >= 64 && good_frames[2] >= 64;
  assign led = {lost, aligned, !lost, 1'b1};

  // link receivers
  logic [13:0] word_ring [0:2][0:RING-1][0:7];
  logic        valid_ring [0:2][0:RING-1];
  logic        bcr_ring [0:RING-1];

  always @(negedge bunch_clk)
    if (crossing >= 0)
      bcr_ring[crossing % RING] = bcr;

  for (genvar n = 0; n < 3; n++) begin : g_link
    logic [13:0] frame_shift = '0;
    logic [13:0] lane_shift [0:7];
    int          bits_since_frame = 0;

    always @(fe_bit_clk[n]) begin
      frame_shift = {frame_shift[12:0], fe_frame[n]};
      for (int m = 0; m < 8; m++)
        lane_shift[m] = {lane_shift[m][12:0], fe_lane[8*n + m]};
      bits_since_frame++;
      if (u_clocks.link_hold || u_clocks.rst_loss || lost) begin
        good_frames[n] = 0;
      end else if (frame_shift == 14'b11111110000000) begin
        bits_since_frame = 0;
        if (crossing >= 0) begin
          for (int m = 0; m < 8; m++)
            word_ring[n][crossing % RING][m] = lane_shift[m];
          valid_ring[n][crossing % RING] = good_frames[n] >= 64;
        end
        if (good_frames[n] < 1000)
          good_frames[n]++;
      end else if (bits_since_frame > 14) begin
        good_frames[n] = 0;
      end
    end

    always @(posedge u_clocks.link_hold or posedge u_clocks.rst_loss or posedge lost)
      good_frames[n] = 0;
  end

  // tower arithmetic of high-gain windows
  function automatic logic [59:0] tower_word(input int window);
    logic [11:0] frame;
    logic [11:0] tower [0:3];
    logic        valid;
    valid = window >= 5;
    for (int back = 0; back < 6; back++)
      for (int n = 0; n < 3; n++)
        if (window - back < 0 || !valid_ring[n][(window - back) % RING])
          valid = 1'b0;
    frame = {3'b110, valid ? bcr_ring[window % RING] : 1'b0, 1'b0, 1'b0, !valid, 5'b0};
    for (int k = 0; k < 4; k++) begin
      longint total;
      total = 0;
      for (int c = 6*k; c < 6*k + 6; c++)
        for (int i = 0; i < 6; i++) begin
          logic [13:0] sample;
          sample = valid ? word_ring[c / 8][(window - 5 + i) % RING][c % 8] : 14'h0;
          total += weight[c / 3][i][c % 3] * (longint'(sample[11:0]) - longint'(pedestal[c]));
        end
      if (!valid)
        total = 0;
      tower[k] = total < 0 ? 12'h0 : total > 4095 ? 12'hFFF : total[11:0];
      frame[k + 1] = valid && total > 4095;
    end
    frame[0] = ^frame;
    return {frame, tower[0], tower[1], tower[2], tower[3]};
  endfunction

  // output link
  real  last_emit;
  initial begin
    ol_clk = 1'b0;
    ol_frame = 1'b0;
    ol_lane = '0;
    last_emit = 0.0;
  end

  task automatic send_word(input logic [59:0] word, input real start, input real bit_ps);
    for (int b = 0; b < 12; b++) begin
      if (start + b * bit_ps > $realtime)
        #(start + b * bit_ps - $realtime);
      ol_clk = (b % 2 == 0);
      ol_frame = word[59 - b];
      for (int k = 0; k < 4; k++)
        ol_lane[k] = word[47 - 12*k - b];
    end
  endtask

  real period_seen = 25000.0;
  real previous_edge = 0.0;
  always @(posedge bunch_clk) begin
    if (previous_edge > 0.0 && $realtime - previous_edge < 30000.0)
      period_seen = $realtime - previous_edge;
    previous_edge = $realtime;
    crossing++;
    if (!lost) begin
      fork
        send_word(tower_word(crossing - 16 - extra_latency), $realtime + WORD_OFFSET_PS,
                  period_seen / 12.0);
      join_none
      last_emit = $realtime + WORD_OFFSET_PS;
    end
  end

  // Words continue from a free-running clock while the bunch clock is away.
  initial begin
    forever begin
      #1000;
      if ($realtime - last_emit >= 25000.0 && !(dark_loss && lost)) begin
        fork
          send_word(lost ? {12'hC81, 48'h0} : {12'hC21, 48'h0}, $realtime, 25000.0 / 12.0);
        join_none
        last_emit = $realtime;
      end
    end
  end

  // register frames
  logic [31:0] reply_addr [0:63];
  logic [31:0] reply_data [0:63];
  int          reply_records;
  logic [31:0] scratch = '0;
  logic [7:0] rx_byte [0:2047];
  int         rx_count;
  logic [3:0] low_nibble;
  logic       in_frame;
  logic       reset_seen;
  logic       deaf;

  initial begin
    deaf = 1'b0;
    rx_count = 0;
    in_frame = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge rgmii_rx_clk) begin
    if (rgmii_rx_ctl) begin
      if (!in_frame) begin
        rx_count = 0;
        reset_seen = 1'b0;
      end
      in_frame = 1'b1;
      low_nibble = rgmii_rxd;
    end else if (in_frame) begin
      in_frame = 1'b0;
      if (!reset_seen && !deaf)
        execute_frame();
    end
    if (u_clocks.eth_rst)
      reset_seen = 1'b1;
    if (u_clocks.eth_rst && deaf_after_reset)
      deaf = 1'b1;
  end

  always @(negedge rgmii_rx_clk)
    if (in_frame && rgmii_rx_ctl && rx_count < 2048)
      rx_byte[rx_count++] = {rgmii_rxd, low_nibble};

  task automatic execute_frame();
    logic [31:0] crc;
    logic [31:0] fcs;
    if (rx_count < 8 + 14 + 4 || rx_byte[7] != 8'hD5 || rx_byte[20] != 8'h88 ||
        rx_byte[21] != 8'hB5)
      return;
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < rx_count - 4; i++) begin
      crc = crc ^ {24'h0, rx_byte[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    fcs = {rx_byte[rx_count - 1], rx_byte[rx_count - 2], rx_byte[rx_count - 3],
           rx_byte[rx_count - 4]};
    if (~crc != fcs) begin
      $display("%t board_ideal: bad FCS", $realtime);
      return;
    end
    reply_records = 0;
    for (int r = 22; r + 8 <= rx_count - 4; r += 8) begin
      logic [31:0] addr;
      logic [31:0] data;
      addr = {rx_byte[r], rx_byte[r+1], rx_byte[r+2], rx_byte[r+3]};
      data = {rx_byte[r+4], rx_byte[r+5], rx_byte[r+6], rx_byte[r+7]};
      reply_addr[reply_records] = addr;
      reply_data[reply_records] = addr[31] ? (addr[19:0] == 20'h0 ? 32'h4C410001 :
                                              addr[19:0] == 20'h3 ? scratch : 32'h0) : data;
      reply_records++;
      if (addr[31])
        continue;
      if (addr[19:0] == 20'h3)
        scratch = data;
      if (addr >= 32'h01000 && addr < 32'h01060 && addr[1:0] == 2'b00)
        pedestal[(addr - 32'h01000) / 4] = data[11:0];
      else if (addr == 32'h01110)
        stage_a = data[17:0];
      else if (addr >= 32'h10000 && addr < 32'h18000 && addr[8:0] == {1'b0, 2'b00, addr[5:4], 4'b0000}
               && addr[5:4] != 2'b11)
        weight[addr[14:12]][addr[11:9]][addr[5:4]] = stage_a;
      else if (addr[19:0] == 20'h00100 || addr[19:0] == 20'h00180 || addr[19:0] == 20'h00200)
        if (data[0])
          good_frames[(addr[19:0] - 20'h00100) / 20'h80] = 0;
    end
    send_reply();
  endtask

  // reply, data changing with the rising edge of a 125 MHz clock and
  // rgmii_tx_clk 2 ns behind it
  logic [7:0]  tx_byte [0:1023];
  logic        tx_clk_early = 1'b0;

  always #4000 tx_clk_early = ~tx_clk_early;
  assign #2000 rgmii_tx_clk = tx_clk_early;

  initial begin
    rgmii_tx_ctl = 1'b0;
    rgmii_txd = '0;
  end

  task automatic send_reply();
    int n;
    logic [31:0] crc;
    n = 0;
    for (int i = 0; i < 7; i++)
      tx_byte[n++] = 8'h55;
    tx_byte[n++] = 8'hD5;
    for (int i = 14; i < 20; i++)
      tx_byte[n++] = rx_byte[i];
    {tx_byte[n], tx_byte[n+1], tx_byte[n+2], tx_byte[n+3], tx_byte[n+4], tx_byte[n+5]} =
      48'h02_4C_41_00_00_01;
    n += 6;
    tx_byte[n++] = 8'h88;
    tx_byte[n++] = 8'hB5;
    for (int r = 0; r < reply_records; r++) begin
      for (int i = 3; i >= 0; i--)
        tx_byte[n++] = reply_addr[r][8*i +: 8];
      for (int i = 3; i >= 0; i--)
        tx_byte[n++] = reply_data[r][8*i +: 8];
    end
    if (bad_reply)
      tx_byte[22 + 2*8 + 7] ^= 8'h01;
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < n; i++) begin
      crc = crc ^ {24'h0, tx_byte[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      tx_byte[n++] = crc[8*i +: 8];

    @(posedge tx_clk_early);
    for (int i = 0; i < n; i++) begin
      rgmii_tx_ctl = 1'b1;
      rgmii_txd = tx_byte[i][3:0];
      @(negedge tx_clk_early);
      rgmii_txd = tx_byte[i][7:4];
      @(posedge tx_clk_early);
    end
    rgmii_tx_ctl = 1'b0;
    rgmii_txd = '0;
  endtask

endmodule
