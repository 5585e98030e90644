`timescale 1ns/1ps

module events_tb;
  import board_pkg::*;

  localparam int MAX_LABELS  = 8192;
  localparam int MAX_EVENTS  = 256;
  localparam int MAX_FITS    = 64;
  localparam int MAX_WRITES  = 16384;
  localparam logic [31:0] DEST_IP   = 32'hC0A80101;
  localparam logic [15:0] DEST_PORT = 16'd5000;
  localparam int          FLUSH     = 2000;
  localparam int          ETH_RESET = 2300;

  // clocks: core_clk 120 MHz, eth_clk 125 MHz
  logic core_clk = 1'b0, eth_clk = 1'b0;

  always #4.1667 core_clk = !core_clk;
  always #4.0    eth_clk  = !eth_clk;

  logic rst_cfg = 1'b1, rst_loss = 1'b1, eth_power = 1'b1, eth_rst = 1'b1;
  logic [1:0] xphase = 2'd0;

  always @(posedge core_clk)
    xphase <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;

  // unit inputs
  logic                                  row_valid = 1'b0, l1a = 1'b0;
  logic [NUM_CHANNELS-1:0][SAMPLE_W-1:0] row_sample = '0;
  logic [NUM_CHANNELS-1:0][1:0]          row_gain = '0;
  logic                                  result_valid = 1'b0, result_bank = 1'b0;
  logic [1:0]                            result_slot = 2'd0;
  logic [NUM_ENGINES-1:0][AMP_W-1:0]     result_amp = '0;
  logic [NUM_ENGINES-1:0][1:0]           result_peak_gain = '0, result_flags = '0;
  logic                                  fit_valid = 1'b0;
  logic [4:0]                            fit_channel = '0;
  logic [11:0]                           fit_window = '0, fit_request = '0;
  logic [AMP_W-1:0]                      fit_amp = '0;
  logic [15:0]                           fit_time = '0;
  logic                                  bus_valid = 1'b0, bus_write = 1'b0;
  logic [REG_ADDR_W-1:0]                 bus_addr = '0;
  logic [31:0]                           bus_wdata = '0;
  logic                                  bus_hit;
  logic [31:0]                           bus_rdata;
  logic                                  fifo_we;
  logic [9:0]                            fifo_waddr, fifo_raddr;
  logic [31:0]                           fifo_wdata, fifo_rdata;
  logic [10:0]                           fifo_committed, fifo_released, released_sync, committed_sync;
  logic                                  busy;
  logic [1:0]                            derand_tags;

  // crossing count as calo_core keeps it
  logic [63:0] crossing_count = '0;

  always @(posedge core_clk)
    if (rst_cfg)
      crossing_count <= '0;
    else if (xphase == 2'd2)
      crossing_count <= crossing_count + 64'd1;

  event_core dut (
    .clk(core_clk), .rst_cfg, .rst_loss, .xphase, .crossing(crossing_count),
    .row_valid, .row_sample, .row_gain, .l1a,
    .result_valid, .result_slot, .result_bank, .result_amp, .result_peak_gain, .result_flags,
    .fit_valid, .fit_channel, .fit_window, .fit_request, .fit_amp, .fit_time,
    .load_busy(1'b0), .table_we(1'b0), .table_select(3'd0), .table_half(1'b0), .table_index(11'd0),
    .table_data(24'd0),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit, .bus_rdata,
    .fifo_we, .fifo_waddr, .fifo_wdata, .fifo_committed, .fifo_released(released_sync),
    .busy, .derand_tags
  );

  event_fifo u_fifo (
    .wr_clk(core_clk), .wr_rst(rst_cfg), .we(fifo_we), .waddr(fifo_waddr), .wdata(fifo_wdata),
    .committed(fifo_committed), .released_sync,
    .rd_clk(eth_clk), .raddr(fifo_raddr), .rdata(fifo_rdata), .released(fifo_released), .committed_sync
  );

  logic        tx_request, tx_grant = 1'b0, tx_valid, tx_ready = 1'b0, tx_last;
  logic [31:0] tx_dst_ip, tx_data, datagrams_sent, events_sent;
  logic [15:0] tx_dst_port, tx_src_port, tx_bytes;

  event_shipper u_ship (
    .clk(eth_clk), .rst_power(eth_power), .rst(eth_rst),
    .dest_ip(DEST_IP), .dest_port(DEST_PORT), .flush_cycles(24'(FLUSH)),
    .fifo_raddr, .fifo_rdata, .fifo_committed(committed_sync), .fifo_released,
    .tx_request, .tx_dst_ip, .tx_dst_port, .tx_src_port, .tx_bytes, .tx_grant,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .datagrams_sent, .events_sent
  );

  // vectors
  string folder;
  int    errors = 0;
  int    labels, loss_first, loss_last, expected_events, expected_accepts, expected_overflows;
  int    expected_written, expected_lost, expected_worst, fit_count;

  logic [7:0]  input_l1a [MAX_LABELS];
  logic        input_valid [MAX_LABELS];
  logic        input_bank [MAX_LABELS];
  logic [15:0] input_row [MAX_LABELS][NUM_CHANNELS];
  logic [27:0] input_result [MAX_LABELS][NUM_CHANNELS];
  int          fit_label [MAX_FITS], fit_phase [MAX_FITS];
  logic [4:0]  fit_ch [MAX_FITS];
  logic [11:0] fit_win [MAX_FITS], fit_req [MAX_FITS];
  logic [19:0] fit_a [MAX_FITS];
  logic [15:0] fit_t [MAX_FITS];
  int          event_commit [MAX_EVENTS];
  int          event_words [MAX_EVENTS];
  logic [31:0] event_data [MAX_EVENTS][52];
  logic [19:0] write_addr [MAX_WRITES];
  logic [31:0] write_data [MAX_WRITES];
  int          write_count;

  task automatic load_vectors();
    int     fd, code;
    logic [31:0] value;
    string  line, hex;
    fd = $fopen({folder, "/unit_meta.txt"}, "r");
    if (fd == 0) $fatal(1, "no %s/unit_meta.txt", folder);
    code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", labels, loss_first, loss_last, expected_events,
                   expected_accepts, expected_overflows, expected_written, expected_lost, expected_worst, fit_count);
    if (code != 10) $fatal(1, "unit_meta.txt: %0d fields", code);
    $fclose(fd);
    if (labels > MAX_LABELS || expected_events > MAX_EVENTS || fit_count > MAX_FITS)
      $fatal(1, "vectors larger than the testbench arrays");

    fd = $fopen({folder, "/unit_input.txt"}, "r");
    if (fd == 0) $fatal(1, "no unit_input.txt");
    for (int x = 0; x < labels; x++) begin
      code = $fscanf(fd, "%h %h %h", input_l1a[x], input_valid[x], input_bank[x]);
      if (code != 3) $fatal(1, "unit_input.txt line %0d", x + 1);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if ($fscanf(fd, "%h", value) != 1) $fatal(1, "unit_input.txt line %0d row", x + 1);
        input_row[x][c] = value[15:0];
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if ($fscanf(fd, "%h", value) != 1) $fatal(1, "unit_input.txt line %0d result", x + 1);
        input_result[x][c] = value[27:0];
      end
    end
    $fclose(fd);

    fd = $fopen({folder, "/unit_fits.txt"}, "r");
    if (fd == 0) $fatal(1, "no unit_fits.txt");
    for (int f = 0; f < fit_count; f++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h", fit_label[f], fit_phase[f], fit_ch[f], fit_win[f], fit_req[f],
                     fit_a[f], fit_t[f]);
      if (code != 7) $fatal(1, "unit_fits.txt line %0d", f + 1);
    end
    $fclose(fd);

    fd = $fopen({folder, "/events_out.txt"}, "r");
    if (fd == 0) $fatal(1, "no events_out.txt");
    for (int e = 0; e < expected_events; e++) begin
      code = $fscanf(fd, "%h %s", event_commit[e], line);
      if (code != 2 || line.len() % 8 != 0) $fatal(1, "events_out.txt line %0d", e + 1);
      event_words[e] = line.len() / 8;
      for (int w = 0; w < event_words[e]; w++) begin
        hex = line.substr(8 * w, 8 * w + 7);
        event_data[e][w] = hex.atohex();
      end
    end
    $fclose(fd);

    fd = $fopen({folder, "/events_regs.txt"}, "r");
    if (fd == 0) $fatal(1, "no events_regs.txt");
    write_count = 0;
    while ($fscanf(fd, "%h %h", write_addr[write_count], write_data[write_count]) == 2)
      write_count++;
    $fclose(fd);
  endtask

  // register bus, the answer comes in the second cycle after the request
  task automatic bus_access(input logic write, input logic [19:0] address, input logic [31:0] data,
                            output logic hit, output logic [31:0] read);
    @(posedge core_clk);
    bus_valid <= 1'b1;
    bus_write <= write;
    bus_addr  <= address;
    bus_wdata <= data;
    @(posedge core_clk);
    bus_valid <= 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    hit  = bus_hit;
    read = bus_rdata;
  endtask

  task automatic expect_register(input string name, input logic [19:0] address, input logic [31:0] value);
    logic hit;
    logic [31:0] read;
    bus_access(1'b0, address, '0, hit, read);
    if (hit !== 1'b1 || read !== value) begin
      $display("ERROR %s: hit %0b read %08h, expected %08h", name, hit, read, value);
      errors++;
    end
  endtask

  // traffic, one input line per crossing from phase 0
  int     label = -1;
  longint base;
  logic   traffic = 1'b0;
  logic   after_loss = 1'b0, during_loss = 1'b0;
  logic   eth_reset_request = 1'b0, eth_reset_done = 1'b0, eth_rst_q = 1'b0;
  int     eth_reset_end = -1, eth_reset_cycles = 0;

  always @(posedge core_clk) begin
    row_valid    <= 1'b0;
    result_valid <= 1'b0;
    fit_valid    <= 1'b0;
    if (traffic) begin
      // xphase below is the phase of the cycle now ending
      if (xphase == 2'd2) begin
        label = label + 1;
        if (label == 0)
          base = longint'(dut.crossing) + 1;
        if (label >= labels)
          traffic <= 1'b0;
      end
      if (label >= 0 && label < labels) begin
        logic [1:0] phase, slot;
        phase = (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
        slot  = (phase == 2'd0) ? 2'd1 : (phase == 2'd1) ? 2'd2 : 2'd0;
        rst_loss <= (label >= loss_first && label <= loss_last);

        if (label == ETH_RESET)
          eth_reset_request <= 1'b1;

        // register reads during the loss reset and in the first cycle after it
        if (phase == 2'd0 && label == loss_first + 2 && !during_loss) begin
          during_loss <= 1'b1;
          bus_valid   <= 1'b1;
          bus_write   <= 1'b0;
          bus_addr    <= 20'h04000;
        end else if (during_loss && !after_loss && bus_valid)
          bus_valid <= 1'b0;
        if (phase == 2'd0 && label == loss_last + 1 && !after_loss) begin
          after_loss <= 1'b1;
          bus_valid  <= 1'b1;
          bus_write  <= 1'b0;
          bus_addr   <= 20'h04000;
        end else if (after_loss && bus_valid)
          bus_valid <= 1'b0;

        if (phase == 2'd1) begin
          row_valid <= 1'b1;
          l1a       <= input_l1a[label][0];
          for (int c = 0; c < NUM_CHANNELS; c++) begin
            row_gain[c]   <= input_row[label][c][14:13];
            row_sample[c] <= input_row[label][c][12:0];
          end
        end

        result_valid <= input_valid[label];
        result_slot  <= slot;
        result_bank  <= input_bank[label];
        for (int e = 0; e < NUM_ENGINES; e++) begin
          logic [27:0] field;
          field = input_result[label][3 * e + slot];
          result_amp[e]       <= field[27:8];
          result_peak_gain[e] <= field[5:4];
          result_flags[e]     <= field[1:0];
        end

        for (int f = 0; f < fit_count; f++)
          if (fit_label[f] == label && fit_phase[f] == phase) begin
            fit_valid   <= 1'b1;
            fit_channel <= fit_ch[f];
            fit_window  <= fit_win[f] + 12'(base);
            fit_request <= fit_req[f] + 12'(base);
            fit_amp     <= fit_a[f];
            fit_time    <= fit_t[f];
          end
      end
    end
  end

  // commits against the model's crossings, and no wait for FIFO space
  int commits = 0;

  always @(posedge core_clk) begin
    if (traffic && !rst_loss && dut.commit_now) begin
      if (commits >= expected_events) begin
        $display("ERROR commit %0d beyond the %0d expected events", commits, expected_events);
        errors++;
      end else if (longint'(dut.crossing) - base != event_commit[commits]) begin
        $display("ERROR event %0d committed in crossing %0d, model %0d", commits,
                 longint'(dut.crossing) - base, event_commit[commits]);
        errors++;
      end
      commits++;
    end
    if (dut.state == 2'd0 && xphase == 2'd2 && dut.head_ready && !dut.fifo_room) begin
      $display("ERROR builder waits for FIFO space in crossing %0d", longint'(dut.crossing) - base);
      errors++;
    end
  end

  // eth_rst alone for 300 cycles from crossing ETH_RESET, mid-traffic

  always @(posedge eth_clk) begin
    eth_rst_q <= eth_rst;
    if (eth_reset_request && !eth_reset_done) begin
      eth_rst <= 1'b1;
      eth_reset_cycles = eth_reset_cycles + 1;
      if (eth_reset_cycles == 300) begin
        eth_rst        <= 1'b0;
        eth_reset_done <= 1'b1;
        eth_reset_end   = label;
      end
    end
    if (eth_rst && eth_rst_q && (tx_request || tx_valid)) begin
      $display("ERROR UDP client port active during eth_rst");
      errors++;
    end
  end

  // UDP client sink: grant after a random delay, ready three cycles in four
  int          received = 0, dropped = 0, datagrams = 0, sink_words = 0, sequence_expected = 0;
  int          sent_since_reset = 0, datagrams_since_reset = 0;
  logic [31:0] datagram [400];
  int          grant_wait = -1;

  always @(posedge eth_clk) begin
    tx_grant <= 1'b0;
    tx_ready <= ($urandom % 4) != 0;
    if (eth_rst) begin
      grant_wait            = -1;
      sink_words            = 0;
      sequence_expected     = 0;
      sent_since_reset      = 0;
      datagrams_since_reset = 0;
    end else if (tx_request && !tx_grant && grant_wait < 0)
      grant_wait = $urandom % 8;
    else if (grant_wait > 0)
      grant_wait = grant_wait - 1;
    else if (grant_wait == 0) begin
      tx_grant  <= 1'b1;
      grant_wait = -1;
      sink_words = 0;
      if (tx_dst_ip != DEST_IP || tx_dst_port != DEST_PORT || tx_src_port != 16'h4C42) begin
        $display("ERROR datagram addressed to %08h:%0d from port %04h", tx_dst_ip, tx_dst_port, tx_src_port);
        errors++;
      end
    end
    if (tx_valid && tx_ready && !eth_rst) begin
      datagram[sink_words] = tx_data;
      sink_words = sink_words + 1;
      if (tx_last) begin
        check_datagram(sink_words);
        sink_words = 0;
      end
    end
  end

  task automatic check_datagram(input int words);
    int offset, count;
    if (words != (int'(tx_bytes) + 3) / 4 || tx_bytes > 16'd1472) begin
      $display("ERROR datagram %0d: %0d words for %0d bytes", datagrams, words, tx_bytes);
      errors++;
    end
    if (datagram[0] !== 32'(sequence_expected) || datagram[1][15:8] !== 8'd1 ||
        datagram[1][0] !== (sequence_expected == 0)) begin
      $display("ERROR datagram %0d header %08h %08h", datagrams, datagram[0], datagram[1]);
      errors++;
    end
    count  = datagram[1][31:16];
    offset = 2;
    for (int n = 0; n < count; n++) begin
      int size;
      logic [63:0] stamp;
      logic [31:0] header_mask;
      header_mask = datagram[offset + 3];
      size = 4;
      for (int c = 8; c < 32; c++)
        size += 2 * header_mask[c];
      // events committed before the end of the Ethernet reset may have been dropped
      while (received < expected_events && datagram[offset] != event_data[received][0] && eth_reset_end >= 0 &&
             event_commit[received] <= eth_reset_end + 2) begin
        dropped++;
        received++;
      end
      if (received >= expected_events) begin
        $display("ERROR event beyond the %0d expected", expected_events);
        errors++;
      end else begin
        stamp = {datagram[offset + 1], datagram[offset + 2]} - 64'(base);
        if (size != event_words[received] || datagram[offset] !== event_data[received][0] ||
            stamp !== {event_data[received][1], event_data[received][2]}) begin
          $display("ERROR event %0d header %08h %016h, model %08h %08h%08h, %0d words against %0d", received,
                   datagram[offset], stamp, event_data[received][0], event_data[received][1],
                   event_data[received][2], size, event_words[received]);
          errors++;
        end else
          for (int w = 3; w < size; w++)
            if (datagram[offset + w] !== event_data[received][w]) begin
              $display("ERROR event %0d (trigger %0d) word %0d: %08h, model %08h", received,
                       event_data[received][0], w, datagram[offset + w], event_data[received][w]);
              errors++;
            end
      end
      received++;
      sent_since_reset++;
      offset += size;
    end
    if (offset != words) begin
      $display("ERROR datagram %0d: %0d events end at word %0d of %0d", datagrams, count, offset, words);
      errors++;
    end
    $display("datagram %0d (sequence %0d): %0d events, %0d bytes", datagrams, sequence_expected, count, tx_bytes);
    datagrams++;
    datagrams_since_reset++;
    sequence_expected++;
  endtask

  // the answers to the accesses made during the loss reset and in the first cycle after it
  logic [3:0] during_loss_wait = '0, after_loss_wait = '0;

  always @(posedge core_clk)
    if (during_loss && during_loss_wait != 4'hf) begin
      during_loss_wait <= during_loss_wait + 4'd1;
      if (during_loss_wait == 4'd2 && (bus_hit !== 1'b1 || bus_rdata !== 32'd493)) begin
        $display("ERROR access during the loss reset: hit %0b read %08h", bus_hit, bus_rdata);
        errors++;
      end
    end

  always @(posedge core_clk)
    if (after_loss && after_loss_wait != 4'hf) begin
      after_loss_wait <= after_loss_wait + 4'd1;
      if (after_loss_wait == 4'd2 && (bus_hit !== 1'b1 || bus_rdata !== 32'd493)) begin
        $display("ERROR access after the loss reset: hit %0b read %08h", bus_hit, bus_rdata);
        errors++;
      end
    end

  initial begin
    logic hit;
    logic [31:0] read;
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "+vectors=FOLDER is needed");
    load_vectors();

    repeat (20) @(posedge core_clk);

    // no answer while the configuration reset is asserted
    bus_access(1'b0, 20'h04000, '0, hit, read);
    if (hit) begin
      $display("ERROR EVT_LATENCY answers during rst_cfg");
      errors++;
    end
    rst_cfg  <= 1'b0;
    rst_loss <= 1'b0;
    @(posedge eth_clk);
    eth_power <= 1'b0;
    eth_rst   <= 1'b0;

    expect_register("EVT_LATENCY at power-up", 20'h04000, 32'd100);
    expect_register("EVT_THRESHOLD 5 at power-up", 20'h04015, 32'd100);
    for (int w = 0; w < write_count; w++) begin
      bus_access(1'b1, write_addr[w], write_data[w], hit, read);
      if (hit !== 1'b1) begin
        $display("ERROR write %05h gave no hit", write_addr[w]);
        errors++;
      end
    end
    expect_register("EVT_LATENCY", 20'h04000, 32'd493);
    expect_register("EVT_TABLE_ADDR", 20'h04080, 32'h00009048);
    bus_access(1'b1, 20'h04080, 32'h00001005, hit, read);
    bus_access(1'b0, 20'h04081, '0, hit, read);
    if (hit !== 1'b0) begin
      $display("ERROR table read right after its address answers");
      errors++;
    end
    repeat (4) @(posedge core_clk);
    expect_register("b of half 1, entry 5", 20'h04081, {8'd0, 24'($signed(write_data[28 + 4037 + 1 + 5][17:0]))});

    @(posedge core_clk);
    while (xphase != 2'd1) @(posedge core_clk);
    traffic <= 1'b1;
    @(posedge core_clk);
    while (traffic) @(posedge core_clk);
    repeat (6000) @(posedge core_clk);

    expect_register("EVT_ACCEPTS", 20'h04040, 32'(expected_accepts));
    expect_register("EVT_OVERFLOWS", 20'h04041, 32'(expected_overflows));
    expect_register("EVT_WRITTEN", 20'h04042, 32'(expected_written));
    expect_register("EVT_LOST", 20'h04044, 32'(expected_lost));
    expect_register("EVT_FILL", 20'h04043, {19'd0, 5'(expected_worst), 8'd0});
    expect_register("EVT_TRIGGER", 20'h04045, 32'(expected_accepts));
    if (commits != expected_events || received != expected_events || !eth_reset_done) begin
      $display("ERROR %0d events committed and %0d received, model %0d", commits, received, expected_events);
      errors++;
    end
    if (events_sent !== 32'(sent_since_reset) || datagrams_sent !== 32'(datagrams_since_reset)) begin
      $display("ERROR shipper counts %0d events in %0d datagrams", events_sent, datagrams_sent);
      errors++;
    end
    $display("%0d events in %0d datagrams, %0d dropped by eth_rst, %0d accepts, %0d overflows", received - dropped,
             datagrams, dropped, expected_accepts, expected_overflows);
    if (errors == 0)
      $display("PASS events_tb");
    else
      $display("FAIL events_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL events_tb: time-out");
    $finish;
  end

endmodule
