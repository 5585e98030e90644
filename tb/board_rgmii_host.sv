`timescale 1ps/1ps

module board_rgmii_host #(
  parameter int PERIOD_PS = 8000
) (
  output logic       rx_clk,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       tx_clk,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  logic [31:0] record_addr [0:255];
  logic [31:0] record_data [0:255];
  int          record_count;
  logic [7:0]  frame_byte [0:2047];
  int          frame_length;
  int          frames_sent;
  int          records_sent;
  logic        busy;
  logic        corrupt_fcs;

  // replies
  logic [31:0] sent_addr [0:63];
  logic [31:0] sent_data [0:63];
  int          sent_count;
  logic [31:0] read_data [0:63];
  logic [31:0] reply_addr [0:63];
  int          replies;
  int          reply_errors;
  int          records_failed;
  logic        reply_done;
  logic        failure_allowed;
  real         reply_end;

  initial begin
    rx_clk = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    record_count = 0;
    frames_sent = 0;
    records_sent = 0;
    busy = 1'b0;
    corrupt_fcs = 1'b0;
    replies = 0;
    reply_errors = 0;
    records_failed = 0;
    reply_done = 1'b0;
    failure_allowed = 1'b0;
    reply_end = 0.0;
    #(PERIOD_PS / 3);
    forever #(PERIOD_PS / 2) rx_clk = ~rx_clk;
  end

  function automatic logic [31:0] crc32(input int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < length; i++) begin
      crc = crc ^ {24'h0, frame_byte[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic add(input logic [31:0] addr, input logic [31:0] data);
    record_addr[record_count] = addr;
    record_data[record_count] = data;
    record_count++;
  endtask

  // bytes on the wire for the records queued now, preamble to FCS
  function automatic int wire_bytes();
    return 8 + 14 + 8 * (record_count < 6 ? 6 : record_count) + 4;
  endfunction

  task automatic build();
    int n;

    n = 0;
    for (int i = 0; i < 7; i++)
      frame_byte[n++] = 8'h55;
    frame_byte[n++] = 8'hD5;
    for (int i = 0; i < 6; i++)
      frame_byte[n++] = 8'hFF;
    frame_byte[n++] = 8'h02;
    for (int i = 0; i < 5; i++)
      frame_byte[n++] = 8'(8'h10 + i);
    frame_byte[n++] = 8'h88;
    frame_byte[n++] = 8'hB5;

    // Short frames are padded with zero records, which write BOARD_ID and
    // so have no effect.
    while (record_count < 6)
      add(32'h0, 32'h0);
    for (int r = 0; r < record_count; r++) begin
      for (int i = 3; i >= 0; i--)
        frame_byte[n++] = record_addr[r][8*i +: 8];
      for (int i = 3; i >= 0; i--)
        frame_byte[n++] = record_data[r][8*i +: 8];
      sent_addr[r] = record_addr[r];
      sent_data[r] = record_data[r];
    end
    sent_count = record_count;

    begin
      logic [31:0] fcs;
      fcs = crc32(n);
      if (corrupt_fcs)
        fcs = fcs ^ 32'h00000001;
      for (int i = 0; i < 4; i++)
        frame_byte[n++] = fcs[8*i +: 8];
    end
    frame_length = n;
  endtask

  // Data changes a quarter period after each clock edge, which centres it
  // for a receiver with or without its own clock delay.
  task automatic send();
    wait (!busy);
    busy = 1'b1;
    build();
    reply_done = 1'b0;

    @(negedge rx_clk);
    #(PERIOD_PS / 4);
    for (int i = 0; i < frame_length; i++) begin
      rx_ctl = 1'b1;
      rxd = frame_byte[i][3:0];
      @(posedge rx_clk);
      #(PERIOD_PS / 4);
      rxd = frame_byte[i][7:4];
      @(negedge rx_clk);
      #(PERIOD_PS / 4);
    end
    rx_ctl = 1'b0;
    rxd = 4'h0;

    // interframe gap
    repeat (12) @(posedge rx_clk);

    frames_sent++;
    records_sent += record_count;
    record_count = 0;
    busy = 1'b0;
  endtask

  // The board holds one request, so the next one waits for the reply and
  // 1 us more, which covers the 0.15 us the receiver needs to be released.
  task automatic wait_reply(input real limit_us, output logic ok);
    real start;
    start = $realtime;
    while (!reply_done && $realtime - start < limit_us * 1.0e6)
      #10000;
    ok = reply_done;
    if (ok)
      #1000000;
  endtask

  // reply receiver, the low nibble on the rising edge of tx_clk
  logic [7:0] reply_byte [0:2047];
  int         reply_count;
  logic [3:0] reply_low;
  logic       in_reply;

  initial begin
    reply_count = 0;
    in_reply = 1'b0;
  end

  always @(posedge tx_clk) begin
    if (tx_ctl === 1'b1) begin
      if (!in_reply)
        reply_count = 0;
      in_reply = 1'b1;
      reply_low = txd;
    end else if (in_reply) begin
      in_reply = 1'b0;
      check_reply();
    end
  end

  always @(negedge tx_clk)
    if (in_reply && tx_ctl === 1'b1 && reply_count < 2048)
      reply_byte[reply_count++] = {txd, reply_low};

  task automatic reply_error(input string message);
    reply_errors++;
    if (reply_errors <= 10)
      $display("%t ERROR register reply %0d: %s", $realtime, replies, message);
  endtask

  task automatic check_reply();
    logic [31:0] crc;
    logic [31:0] fcs;
    int          records;

    replies++;
    if (reply_count < 8 + 14 + 4 + 46) begin
      reply_error($sformatf("%0d bytes", reply_count));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (reply_byte[i] !== 8'h55)
        reply_error("bad preamble");
    if (reply_byte[7] !== 8'hD5)
      reply_error("bad SFD");
    if ({reply_byte[8], reply_byte[9], reply_byte[10], reply_byte[11], reply_byte[12],
         reply_byte[13]} !== 48'h02_10_11_12_13_14)
      reply_error("not sent to the request's source address");
    if ({reply_byte[14], reply_byte[15], reply_byte[16], reply_byte[17], reply_byte[18],
         reply_byte[19]} !== 48'h02_4C_41_00_00_01)
      reply_error("source address is not 02:4C:41:00:00:01");
    if ({reply_byte[20], reply_byte[21]} !== 16'h88B5)
      reply_error("EtherType is not 0x88B5");

    crc = 32'hFFFFFFFF;
    for (int i = 8; i < reply_count - 4; i++) begin
      crc = crc ^ {24'h0, reply_byte[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    fcs = {reply_byte[reply_count - 1], reply_byte[reply_count - 2],
           reply_byte[reply_count - 3], reply_byte[reply_count - 4]};
    if (~crc !== fcs)
      reply_error("bad FCS");

    records = (reply_count - 8 - 14 - 4) / 8;
    if (records < sent_count)
      reply_error($sformatf("%0d records for a request of %0d", records, sent_count));
    for (int r = 0; r < sent_count && r < records; r++) begin
      logic [31:0] addr;
      logic [31:0] data;
      addr = {reply_byte[22 + 8*r], reply_byte[23 + 8*r], reply_byte[24 + 8*r],
              reply_byte[25 + 8*r]};
      data = {reply_byte[26 + 8*r], reply_byte[27 + 8*r], reply_byte[28 + 8*r],
              reply_byte[29 + 8*r]};
      read_data[r] = data;
      reply_addr[r] = addr;
      if (addr[30]) begin
        records_failed++;
        if (!failure_allowed)
          reply_error($sformatf("record %0d (%h %h) failed", r, sent_addr[r], sent_data[r]));
      end else if ((addr | 32'h40000000) !== (sent_addr[r] | 32'h40000000)) begin
        reply_error($sformatf("record %0d address %h, request %h", r, addr, sent_addr[r]));
      end else if (!sent_addr[r][31] && data !== sent_data[r]) begin
        reply_error($sformatf("record %0d data %h, written %h", r, data, sent_data[r]));
      end
    end
    reply_end = $realtime;
    reply_done = 1'b1;
  endtask

endmodule
