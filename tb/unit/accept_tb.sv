`timescale 1ns / 1ps

module accept_tb;

  import board_pkg::*;

  localparam int MAX_CROSSINGS = 16384;
  localparam int MAX_EVENTS    = 1024;
  localparam int MAX_BYTES     = 65536;
  localparam int MAX_LOADER    = 16384;
  localparam int MAX_FITS      = 512;

  localparam int EVT_LATENCY    = 20'h04000;
  localparam int EVT_THRESHOLD  = 20'h04010;
  localparam int EVT_ACCEPTS    = 20'h04040;
  localparam int EVT_OVERFLOWS  = 20'h04041;
  localparam int EVT_WRITTEN    = 20'h04042;
  localparam int EVT_FILL       = 20'h04043;
  localparam int EVT_LOST       = 20'h04044;
  localparam int EVT_TRIGGER    = 20'h04045;
  localparam int EVT_TABLE_ADDR = 20'h04080;
  localparam int EVT_TABLE_DATA = 20'h04081;

  localparam logic [31:0] DEST_IP   = 32'hC0A8_0105;
  localparam logic [15:0] DEST_PORT = 16'd5000;
  localparam logic [15:0] SRC_PORT  = 16'h4C42;
  localparam int PAYLOAD_MAX = 1472;
  localparam int EVENTS_MAX  = 1464;

  // vectors
  logic [359:0] rows       [MAX_CROSSINGS];
  logic [576:0] results    [MAX_CROSSINGS];
  logic [7:0]   control    [MAX_CROSSINGS];
  logic [127:0] fits       [MAX_FITS];
  logic [7:0]   event_data [MAX_BYTES];
  logic [191:0] event_info [MAX_EVENTS];
  logic [39:0]  loader     [MAX_LOADER];
  logic [51:0]  host       [1024];
  logic [31:0]  meta       [32];

  int crossings, latency, first_l1a, swap_window, swap_back_window, rewrite_after;
  int stall_first, stall_last, eth_reset_first, eth_reset_last, loss_first, loss_last;
  int event_count, fit_count, loader_half0, loader_half1, loader_new, host_writes, flush_cycles;

  function automatic int event_offset(input int k);  return int'(event_info[k][191:160]); endfunction
  function automatic int event_length(input int k);  return int'(event_info[k][159:144]); endfunction
  function automatic int event_trigger(input int k); return int'(event_info[k][143:112]); endfunction
  function automatic int event_accept(input int k);  return int'(event_info[k][111:80]); endfunction
  function automatic int event_commit(input int k);  return int'(event_info[k][47:16]); endfunction
  function automatic int event_bank(input int k);    return int'(event_info[k][1]); endfunction
  function automatic bit event_full(input int k);    return event_info[k][0]; endfunction

  // clocks
  logic core_clk = 1'b0;
  logic eth_clk  = 1'b0;

  always #(25.0 / 6.0) core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #4.0 eth_clk = ~eth_clk;
  end

  // core side
  logic        rst_cfg = 1'b1, rst_loss = 1'b1;
  logic [1:0]  xphase = 2'd0;
  logic        row_valid = 1'b1;
  logic [NUM_CHANNELS-1:0][SAMPLE_W-1:0] row_sample = '0;
  logic [NUM_CHANNELS-1:0][1:0]          row_gain = '0;
  logic        l1a = 1'b0;
  logic        result_valid = 1'b0;
  logic [1:0]  result_slot = 2'd0;
  logic        result_bank = 1'b0;
  logic [NUM_ENGINES-1:0][AMP_W-1:0] result_amp = '0;
  logic [NUM_ENGINES-1:0][1:0]       result_peak_gain = '0;
  logic [NUM_ENGINES-1:0][1:0]       result_flags = '0;
  logic        fit_valid = 1'b0;
  logic [4:0]  fit_channel = '0;
  logic [11:0] fit_window = '0, fit_request = '0;
  logic [AMP_W-1:0] fit_amp = '0;
  logic [15:0] fit_time = '0;
  logic        load_busy = 1'b0, table_we = 1'b0, table_half = 1'b0;
  logic [2:0]  table_select = '0;
  logic [10:0] table_index = '0;
  logic [23:0] table_data = '0;
  logic        bus_valid = 1'b0, bus_write = 1'b0;
  logic [REG_ADDR_W-1:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_hit;
  logic [31:0] bus_rdata;
  logic        fifo_we;
  logic [9:0]  fifo_waddr;
  logic [31:0] fifo_wdata;
  logic [10:0] fifo_committed, fifo_released;
  logic        busy;
  logic [1:0]  derand_tags;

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
    .load_busy, .table_we, .table_select, .table_half, .table_index, .table_data,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit, .bus_rdata,
    .fifo_we, .fifo_waddr, .fifo_wdata, .fifo_committed, .fifo_released,
    .busy, .derand_tags
  );

  // Ethernet side
  logic        eth_rst = 1'b1, rst_power = 1'b1;
  logic [31:0] dest_ip = '0;
  logic [15:0] dest_port = '0;
  logic [23:0] flush_setting = '0;
  logic [9:0]  fifo_raddr;
  logic [31:0] fifo_rdata;
  logic [10:0] eth_committed, eth_released;
  logic        tx_request, tx_grant = 1'b0, tx_valid, tx_ready = 1'b0, tx_last;
  logic [31:0] tx_dst_ip, tx_data;
  logic [15:0] tx_dst_port, tx_src_port, tx_bytes;
  logic [31:0] datagrams_sent, events_sent;

  event_fifo fifo (
    .wr_clk(core_clk), .wr_rst(rst_cfg), .we(fifo_we), .waddr(fifo_waddr), .wdata(fifo_wdata),
    .committed(fifo_committed), .released_sync(fifo_released),
    .rd_clk(eth_clk), .raddr(fifo_raddr), .rdata(fifo_rdata), .released(eth_released),
    .committed_sync(eth_committed)
  );

  event_shipper shipper (
    .clk(eth_clk), .rst_power, .rst(eth_rst),
    .dest_ip, .dest_port, .flush_cycles(flush_setting),
    .fifo_raddr, .fifo_rdata, .fifo_committed(eth_committed), .fifo_released(eth_released),
    .tx_request, .tx_dst_ip, .tx_dst_port, .tx_src_port, .tx_bytes, .tx_grant,
    .tx_valid, .tx_ready, .tx_data, .tx_last,
    .datagrams_sent, .events_sent
  );

  // crossing and phase of the present core_clk cycle; crossing 0 is the first after rst_cfg
  int x = -12;
  int phase = 0;

  string plant = "";
  string vectors = "";
  int    failures = 0;
  int    checks = 0;
  bit    stop_at_failure = 1'b0;
  int    print_limit = 30;

  task automatic fail(input string text);
    failures++;
    if (failures <= print_limit)
      $display("ERROR accept_tb at %0.1f ns, crossing %0d: %s", $realtime, x, text);
    if (stop_at_failure)
      $fatal(1, "FAIL accept_tb %s: stopped at the first failure", plant);
  endtask

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok)
      fail(text);
  endtask

  int fit_next = 0;
  bit drive_on = 1'b0;

  function automatic logic [7:0] control_of(input int crossing);
    return (crossing >= 0 && crossing < crossings) ? control[crossing] : 8'h00;
  endfunction

  // x and phase move just after the edge, so monitors at the edge see the cycle that ends
  always @(posedge core_clk) begin
    #0.1;
    if (phase == 2) begin
      phase = 0;
      x++;
    end else
      phase++;
    #0.4;
    xphase  = 2'(phase);
    rst_cfg = x < 0;
    if (drive_on) begin
      logic [7:0] now;
      int window, slot;
      now      = control_of(x);
      rst_loss = x < 0 || now[1];
      l1a      = now[0];

      // the sample row is defined in phase 1 only
      if (phase == (plant == "row_phase" ? 2 : 1) && x >= 3 && x - 3 < crossings)
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          row_sample[c] = rows[x - 3][15 * c +: 13];
          row_gain[c]   = rows[x - 3][15 * c + 13 +: 2];
        end
      else
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          row_sample[c] = 13'($urandom);
          row_gain[c]   = 2'($urandom);
        end

      // engine results of window x-4, slots 1, 2, 0
      window = x - 4;
      slot   = (phase + 1) % 3;
      result_valid = !rst_loss && window >= 0 && window < crossings;
      result_slot  = 2'(slot);
      if (result_valid) begin
        result_bank = results[window][576];
        for (int e = 0; e < NUM_ENGINES; e++) begin
          logic [23:0] field;
          field = results[window][24 * (3 * e + slot) +: 24];
          result_amp[e]       = field[19:0];
          result_peak_gain[e] = field[21:20];
          result_flags[e]     = field[23:22];
        end
      end

      // fit results
      fit_valid = 1'b0;
      if (fit_next < fit_count && int'(fits[fit_next][127:96]) + (plant == "fit_late") == x &&
          int'(fits[fit_next][95:88]) == phase) begin
        fit_valid   = 1'b1;
        fit_channel = fits[fit_next][84:80];
        fit_window  = fits[fit_next][75:64];
        fit_request = fits[fit_next][59:48];
        fit_amp     = fits[fit_next][35:16];
        fit_time    = fits[fit_next][15:0];
        fit_next++;
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1.0;
  endtask

  task automatic wait_crossing(input int crossing, input int at_phase);
    while (!(x == crossing && phase == at_phase))
      @(posedge core_clk);
    #1.0;
  endtask

  // Register bus, the answer in the second cycle after the request. Requests
  // come eight cycles apart, as the handshake of the register master allows
  // them at most.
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
    cycles(6);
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

  // weight loader, writing a half only while no event of it waits
  int  loader_done = 0;
  bit  loader_go = 1'b0;
  bit  readback_done = 1'b0;
  bit  rewrite_go = 1'b0;
  int  rewrite_start = -1, rewrite_end = -1;
  int  half0_end = -1, half1_end = -1;

  task automatic load_entries(input int first, input int last);
    load_busy = 1'b1;
    for (int k = first; k < last; k++) begin
      @(posedge core_clk);
      #0.7;
      while (derand_tags[loader[k][35]] !== 1'b0 && plant != "no_guard") begin
        table_we = 1'b0;
        @(posedge core_clk);
        #0.7;
      end
      table_we     = 1'b1;
      table_select = loader[k][38:36];
      table_half   = loader[k][35];
      table_index  = loader[k][34:24];
      table_data   = loader[k][23:0];
    end
    @(posedge core_clk);
    #0.7;
    table_we  = 1'b0;
    load_busy = 1'b0;
    loader_done = last;
  endtask

  initial begin : loader_side
    wait (loader_go);
    load_entries(0, loader_half0);
    half0_end = x;
    wait (readback_done);
    load_entries(loader_half0, loader_half0 + loader_half1);
    half1_end = x;
    if (loader_new > 0) begin
      wait (x >= rewrite_after && (derand_tags[0] === 1'b0 || plant == "no_guard"));
      rewrite_start = x;
      load_entries(loader_half0 + loader_half1, loader_half0 + loader_half1 + loader_new);
      rewrite_end = x;
      $display("rewrite of half 0 from crossing %0d to %0d", rewrite_start, rewrite_end);
    end
  end

  // limits of half 0 from the host writes, which start at entry 0 of each table
  function automatic logic [23:0] host_value(input int select, input int index);
    int entry;
    entry = -1;
    for (int k = 0; k < host_writes; k++)
      if (int'(host[k][51:32]) == EVT_TABLE_ADDR)
        entry = (int'(host[k][15:13]) == select) ? 0 : -1;
      else if (int'(host[k][51:32]) == EVT_TABLE_DATA && entry >= 0) begin
        if (entry == index)
          return host[k][23:0];
        entry++;
      end
    return 24'hxxxxxx;
  endfunction

  function automatic logic [23:0] loader_value(input int select, input int half, input int index, input bit late);
    logic [23:0] value;
    bit found;
    found = 1'b0;
    for (int k = 0; k < loader_half0 + loader_half1 + (late ? loader_new : 0); k++)
      if (int'(loader[k][38:36]) == select && int'(loader[k][35]) == half && int'(loader[k][34:24]) == index) begin
        value = loader[k][23:0];
        found = 1'b1;
      end
    return found ? value : 24'hxxxxxx;
  endfunction

  // slots held, the busy output and the loader guard against the model's accepts and commits
  int busy_checked = 0;
  int tag_checked = 0;

  always @(posedge core_clk)
    if (drive_on && phase == 1 && x > 0 && x < crossings) begin
      int held;
      bit tag_needed [2];
      held = 0;
      tag_needed[0] = 1'b0;
      tag_needed[1] = 1'b0;
      for (int k = 0; k < event_count; k++)
        if (event_full(k) && event_accept(k) < x && event_commit(k) >= x) begin
          held++;
          tag_needed[event_bank(k)] = 1'b1;
        end
      if (!(x >= loss_first && x <= loss_last + 1)) begin
        busy_checked++;
        if (busy !== (held == 16))
          fail($sformatf("busy %b with %0d slots held", busy, held));
        for (int h = 0; h < 2; h++)
          if (tag_needed[h]) begin
            tag_checked++;
            if (derand_tags[h] !== 1'b1)
              fail($sformatf("derand_tags %b while an event of half %0d waits", derand_tags, h));
          end
      end
    end

  // commits: the pointer moves over exactly one event, in the model's crossing
  int commits = 0;
  realtime commit_time [MAX_EVENTS];
  int commit_offset = 99;
  logic [10:0] committed_before = '0;

  always @(posedge core_clk)
    if (!rst_cfg) begin
      if (fifo_committed !== committed_before) begin
        int words, cycle, expected_cycle;
        if (commits < MAX_EVENTS)
          commit_time[commits] = $realtime;
        if (commits >= event_count)
          fail($sformatf("commit %0d beyond the %0d events of the model", commits, event_count));
        else begin
          words = event_length(commits) / 4;
          check(11'(fifo_committed - committed_before) == 11'(words),
                $sformatf("commit of event %0d moves the pointer by %0d words, %0d expected", commits,
                          11'(fifo_committed - committed_before), words));
          cycle = 3 * x + phase;
          expected_cycle = 3 * event_commit(commits) + 2;
          if (commit_offset == 99) begin
            commit_offset = cycle - expected_cycle;
            $display("first commit seen %0d cycles after phase 2 of its crossing", commit_offset);
            check(commit_offset >= 0 && commit_offset <= 2,
                  $sformatf("first commit in crossing %0d phase %0d, expected crossing %0d", x, phase,
                            event_commit(commits)));
          end else
            check(cycle - expected_cycle == commit_offset,
                  $sformatf("event %0d (trigger %0d) committed in crossing %0d phase %0d, expected after phase 2 of crossing %0d",
                            commits, event_trigger(commits), x, phase, event_commit(commits)));
        end
        commits++;
      end
      committed_before = fifo_committed;
    end

  // UDP client 2: a grant after 0 to 7 cycles, ready three cycles in four
  int          grant_wait = -1;
  bit          sending = 1'b0;
  int          words_taken = 0;
  int          words_expected = 0;
  logic [31:0] held_ip;
  logic [15:0] held_port, held_bytes;
  logic [7:0]  payload [PAYLOAD_MAX + 4];
  realtime     request_time;

  // events as they arrive, against the model's list
  int      received = 0;
  int      received_since_reset = 0;
  int      next_event = 0;
  int      skipped = 0;
  int      datagrams = 0;
  int      sequence_next = 0;
  bit      restart_due = 1'b1;
  bit      reset_seen = 1'b0;
  int      dropped_first = -1;

  function automatic bit event_matches(input int k, input int offset, input int length);
    if (length != event_length(k))
      return 1'b0;
    for (int b = 0; b < length; b++)
      if (payload[offset + b] !== event_data[event_offset(k) + b])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_datagram();
    int number, count, offset, total;
    bit restarted;
    number    = {payload[0], payload[1], payload[2], payload[3]};
    count     = {payload[4], payload[5]};
    restarted = payload[7][0];
    datagrams++;
    check(payload[6] == 8'd1, $sformatf("datagram %0d: format %0d", number, payload[6]));
    check(number == sequence_next, $sformatf("datagram sequence %0d, expected %0d", number, sequence_next));
    check(restarted == restart_due, $sformatf("datagram %0d: restart bit %b, expected %b", number, restarted,
                                              restart_due));
    sequence_next = number + 1;
    restart_due   = 1'b0;
    offset = 8;
    for (int e = 0; e < count; e++) begin
      int length, mask;
      if (offset + 16 > held_bytes) begin
        fail($sformatf("datagram %0d: event %0d of %0d beyond its %0d bytes", number, e, count, held_bytes));
        break;
      end
      mask   = {payload[offset + 12], payload[offset + 13], payload[offset + 14]};
      length = 16 + 8 * $countones(mask);
      if (next_event < event_count && !event_matches(next_event, offset, length) && reset_seen && dropped_first < 0) begin
        // events committed before the end of eth_rst are dropped as a block
        dropped_first = next_event;
        while (next_event < event_count && event_commit(next_event) <= eth_reset_last)
          next_event++;
        skipped = next_event - dropped_first;
        $display("eth_rst dropped events %0d to %0d (commits up to crossing %0d)", dropped_first, next_event - 1,
                 eth_reset_last);
      end
      if (next_event >= event_count)
        fail($sformatf("datagram %0d: event with trigger %0d beyond the model's %0d events", number,
                       {payload[offset], payload[offset + 1], payload[offset + 2], payload[offset + 3]}, event_count));
      else if (!event_matches(next_event, offset, length)) begin
        int first_bad;
        first_bad = -1;
        for (int b = 0; b < length && b < event_length(next_event); b++)
          if (first_bad < 0 && payload[offset + b] !== event_data[event_offset(next_event) + b])
            first_bad = b;
        if (first_bad < 0)
          first_bad = 0;
        fail($sformatf("event %0d (trigger %0d): %0d bytes against %0d, first difference at byte %0d: %02h, expected %02h",
                       next_event, event_trigger(next_event), length, event_length(next_event), first_bad,
                       payload[offset + first_bad], event_data[event_offset(next_event) + first_bad]));
        if (failures <= print_limit) begin
          string text;
          text = "";
          for (int b = 0; b < length; b++)
            text = {text, $sformatf("%02h", payload[offset + b])};
          $display("received %s", text);
        end
        next_event++;
      end else
        next_event++;
      checks++;
      received++;
      received_since_reset++;
      offset += length;
    end
    check(offset == held_bytes, $sformatf("datagram %0d: %0d bytes of events in a payload of %0d", number,
                                          offset, held_bytes));
    total = offset - 8;
    check(total <= EVENTS_MAX, $sformatf("datagram %0d holds %0d bytes of events", number, total));

    // closed early: the next event was complete long before the request and would have fitted
    if (!reset_seen && next_event < commits && count > 0 && total + event_length(next_event) <= EVENTS_MAX &&
        commit_time[next_event] < request_time - 400.0 &&
        request_time - commit_time[next_event - count] < 8.0 * flush_cycles - 400.0)
      fail($sformatf("datagram %0d closed with %0d bytes although event %0d of %0d bytes was ready", number,
                     total, next_event, event_length(next_event)));
  endtask

  int reset_age = 0;
  int datagrams_seen = 0;

  // The outputs are taken at the edge, before they move, and the grant and
  // ready of the next cycle are driven just after it.
  always @(posedge eth_clk) begin
    bit grant_now;
    reset_age = eth_rst ? reset_age + 1 : 0;
    grant_now = 1'b0;
    if (eth_rst) begin
      grant_wait = -1;
      sending = 1'b0;
      if (!rst_power && reset_age > 2 && (tx_request !== 1'b0 || tx_valid !== 1'b0))
        fail($sformatf("tx_request %b or tx_valid %b in eth_rst", tx_request, tx_valid));
    end else begin
      // words of the granted datagram
      if (sending && tx_valid === 1'b1 && tx_ready) begin
        for (int b = 0; b < 4; b++)
          payload[4 * words_taken + b] = tx_data[31 - 8 * b -: 8];
        words_taken++;
        check(tx_last === (words_taken == words_expected),
              $sformatf("tx_last %b at word %0d of %0d", tx_last, words_taken, words_expected));
        if (words_taken == words_expected) begin
          sending = 1'b0;
          if (!(plant == "lose_datagram" && datagrams_seen == 1))
            take_datagram();
          datagrams_seen++;
        end
      end else if (!sending && !tx_grant && tx_valid === 1'b1)
        fail("tx_valid without a granted datagram");
      if (sending && !tx_grant)
        check(tx_request !== 1'b1, "tx_request during a datagram");

      if (!sending && tx_request === 1'b1) begin
        if (grant_wait < 0) begin
          grant_wait   = $urandom % 8;
          held_ip      = tx_dst_ip;
          held_port    = tx_dst_port;
          held_bytes   = tx_bytes;
          request_time = $realtime;
          check(tx_dst_ip === DEST_IP && tx_dst_port === DEST_PORT && tx_src_port === SRC_PORT,
                $sformatf("request to %h:%0d from port %h", tx_dst_ip, tx_dst_port, tx_src_port));
          check(tx_bytes >= 24 && tx_bytes <= PAYLOAD_MAX, $sformatf("request of %0d bytes", tx_bytes));
        end else
          check(tx_dst_ip === held_ip && tx_dst_port === held_port && tx_bytes === held_bytes,
                "request fields changed before the grant");
        if (grant_wait == 0) begin
          grant_now = 1'b1;
          sending = 1'b1;
          words_taken = 0;
          words_expected = (held_bytes + 3) / 4;
          grant_wait = -1;
        end else
          grant_wait--;
      end
    end
    #0.3;
    tx_grant = grant_now;
    tx_ready = !eth_rst && ($urandom % 4) != 0;
  end

  // network settings and resets of the Ethernet domain by crossing
  always @(posedge eth_clk) begin
    #0.2;
    rst_power = x < 0;
    if (drive_on) begin
      bit stalled, in_reset;
      stalled  = stall_last > 0 && x >= stall_first && x <= stall_last;
      in_reset = x < 0 || (eth_reset_last > 0 && x >= eth_reset_first && x <= eth_reset_last);
      if (in_reset && !eth_rst && x >= 0) begin
        reset_seen  = 1'b1;
        received_since_reset = 0;
        restart_due = 1'b1;
        sequence_next = 0;
      end
      eth_rst   = in_reset;
      dest_ip   = stalled ? 32'h0 : DEST_IP;
      dest_port = DEST_PORT;
      flush_setting = 24'(flush_cycles);
    end
  end

  initial begin
    #30_000_000.0;
    fail("time limit");
    $fatal(1, "FAIL accept_tb: time limit");
  end

  initial begin
    logic [31:0] value;
    logic        hit;
    int          expected_events;

    void'($value$plusargs("plant=%s", plant));
    stop_at_failure = $test$plusargs("stop_at_failure");
    void'($value$plusargs("print_limit=%d", print_limit));
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "FAIL accept_tb: no +vectors=");
    $readmemh({vectors, "/meta.memh"}, meta, 0, 26);
    if (meta[26] !== 32'hACCE97)
      $fatal(1, "FAIL accept_tb: %s/meta.memh unreadable", vectors);
    crossings = meta[0]; latency = meta[1]; first_l1a = meta[2]; swap_window = meta[3];
    swap_back_window = meta[4]; rewrite_after = meta[5]; stall_first = meta[6]; stall_last = meta[7];
    eth_reset_first = meta[8]; eth_reset_last = meta[9]; loss_first = meta[10]; loss_last = meta[11];
    event_count = meta[12]; fit_count = meta[13]; loader_half0 = meta[14]; loader_half1 = meta[15];
    loader_new = meta[16]; host_writes = meta[17]; flush_cycles = meta[24];
    $readmemh({vectors, "/rows.memh"}, rows, 0, crossings - 1);
    $readmemh({vectors, "/results.memh"}, results, 0, crossings - 1);
    $readmemh({vectors, "/control.memh"}, control, 0, crossings - 1);
    if (fit_count > 0)
      $readmemh({vectors, "/fits.memh"}, fits, 0, fit_count - 1);
    $readmemh({vectors, "/event_index.memh"}, event_info, 0, event_count - 1);
    $readmemh({vectors, "/events.memh"}, event_data, 0, event_offset(event_count - 1) + event_length(event_count - 1) - 1);
    $readmemh({vectors, "/loader.memh"}, loader, 0, loader_half0 + loader_half1 + loader_new - 1);
    $readmemh({vectors, "/host.memh"}, host, 0, host_writes - 1);
    if (plant == "timestamp")
      event_data[event_offset(0) + 11] ^= 8'h01;
    if (plant == "commit_shift")
      event_info[3] = event_info[3] + (192'd1 << 16);
    drive_on = 1'b1;

    // no register answers in rst_cfg
    wait_crossing(-6, 0);
    bus(1'b0, EVT_LATENCY, 0, hit, value);
    check(hit === 1'b0, "register answered in rst_cfg");
    wait_crossing(1, 0);
    reg_read(EVT_LATENCY, value);
    check(value[8:0] == 100, $sformatf("EVT_LATENCY %0d at power-up", value[8:0]));
    reg_read(EVT_THRESHOLD + 7, value);
    check(value[19:0] == 100, $sformatf("EVT_THRESHOLD %0d at power-up", value[19:0]));

    // registers through the host while the loader writes the weights of
    // half 0, then the limits of half 0 through the host
    loader_go = 1'b1;
    cycles(4);
    reg_write(EVT_TABLE_ADDR, (3 << 13) | 5);
    bus(1'b1, EVT_TABLE_DATA, 32'h00ABCD, hit, value);
    check(hit === 1'b0, "EVT_TABLE_DATA write taken while the loader runs");
    bus(1'b0, EVT_TABLE_DATA, 0, hit, value);
    check(hit === 1'b0, "EVT_TABLE_DATA read taken while the loader runs");
    for (int k = 0; k < host_writes; k++) begin
      if (int'(host[k][51:32]) == EVT_TABLE_ADDR && half0_end < 0)
        wait (half0_end >= 0);
      reg_write(int'(host[k][51:32]), host[k][31:0]);
    end
    reg_read(EVT_LATENCY, value);
    check(value[8:0] == latency, $sformatf("EVT_LATENCY reads %0d after writing %0d", value[8:0], latency));
    reg_write(EVT_ACCEPTS, 32'h55);
    reg_read(EVT_ACCEPTS, value);
    check(value == 0, $sformatf("EVT_ACCEPTS %0d after a write to it", value));
    reg_write(EVT_TABLE_ADDR, 32'h0000_0800);
    reg_read(EVT_TABLE_ADDR, value);
    check(value == 32'h0, $sformatf("EVT_TABLE_ADDR reads %h after a write of 00000800", value));
    reg_write(EVT_TABLE_ADDR, 32'hFFFF_FFFF);
    reg_read(EVT_TABLE_ADDR, value);
    check(value == 32'h0000_F7FF, $sformatf("EVT_TABLE_ADDR reads %h after a write of ffffffff", value));
    table_readback(1'b0, 1'b0);
    readback_done = 1'b1;
    check(x < first_l1a, $sformatf("half 0 loaded and read back only by crossing %0d", x));

    // a table read in the middle of a full event's build is refused
    wait (half1_end >= 0);
    begin
      int k;
      k = 0;
      while (k < event_count && !(event_full(k) && event_commit(k) - 60 > x))
        k++;
      check(k < event_count && event_commit(k) - 40 < loss_first, "no build left for the table read");
      if (k < event_count) begin
        wait_crossing(event_commit(k) - 40, 0);
        reg_write(EVT_TABLE_ADDR, 0);
        bus(1'b0, EVT_TABLE_DATA, 0, hit, value);
        check(hit === 1'b0, $sformatf("EVT_TABLE_DATA read answered during the build of event %0d", k));
      end
    end

    // a loss reset alone, and a read in the first cycle after it
    check(x <= loss_last, $sformatf("table read-back still running at the loss reset, crossing %0d", x));
    wait_crossing(loss_last + 1, 0);
    bus(1'b0, EVT_TRIGGER, 0, hit, value);
    check(hit === 1'b1 && value == meta[25],
          $sformatf("EVT_TRIGGER in the first cycle after rst_loss: hit %b, %0d, expected %0d", hit, value, meta[25]));
    reg_read(EVT_FILL, value);
    check(value[4:0] == 0, $sformatf("EVT_FILL %h after rst_loss", value));

    if (loader_new > 0) begin
      wait (rewrite_end >= 0);
      check(rewrite_end < swap_back_window + latency,
            $sformatf("rewrite of half 0 ended in crossing %0d, after the swap back", rewrite_end));
    end

    // every event out, then the counters
    expected_events = event_count;
    while (x < crossings + 4 * flush_cycles / 9 + 200 && received + skipped < expected_events)
      cycles(300);
    check(received + skipped == expected_events && next_event == event_count,
          $sformatf("%0d events received and %0d dropped by eth_rst, %0d expected", received, skipped, event_count));
    if (eth_reset_last > 0)
      check(dropped_first >= 0 && skipped > 0, "eth_rst dropped no event");
    check(commits == event_count, $sformatf("%0d commits, %0d expected", commits, event_count));
    table_readback(1'b1, loader_new > 0);
    reg_read(EVT_ACCEPTS, value);
    check(value == meta[18], $sformatf("EVT_ACCEPTS %0d, expected %0d", value, meta[18]));
    reg_read(EVT_OVERFLOWS, value);
    check(value == meta[19], $sformatf("EVT_OVERFLOWS %0d, expected %0d", value, meta[19]));
    reg_read(EVT_WRITTEN, value);
    check(value == meta[20], $sformatf("EVT_WRITTEN %0d, expected %0d", value, meta[20]));
    reg_read(EVT_LOST, value);
    check(value == meta[21], $sformatf("EVT_LOST %0d, expected %0d", value, meta[21]));
    reg_read(EVT_FILL, value);
    check(value[4:0] == 0 && value[12:8] == meta[22], $sformatf("EVT_FILL %h, expected most held %0d", value, meta[22]));
    reg_read(EVT_TRIGGER, value);
    check(value == meta[23], $sformatf("EVT_TRIGGER %0d, expected %0d", value, meta[23]));
    check(events_sent == received_since_reset, $sformatf("events_sent %0d, %0d received since the last reset",
                                                         events_sent, received_since_reset));
    check(datagrams_sent == sequence_next, $sformatf("datagrams_sent %0d, %0d since the last reset", datagrams_sent,
                                                     sequence_next));
    check(busy_checked > 1000 && tag_checked > 100, $sformatf("busy checked in %0d crossings, tags in %0d",
                                                              busy_checked, tag_checked));

    if (failures != 0)
      $fatal(1, "FAIL accept_tb %s: %0d failures in %0d checks", plant, failures, checks);
    $display("PASS accept_tb: L %0d, %0d events compared in %0d datagrams, %0d dropped by eth_rst, %0d checks",
             latency, received, datagrams, skipped, checks);
    $finish;
  end

  // table read-back through the host, a sample of every table and half
  task automatic table_readback(input bit both, input bit late);
    logic [31:0] value;
    int entries [6];
    entries = '{0, 1, 53, 700, 1294, 1295};
    for (int select = 0; select < 5; select++)
      for (int half = 0; half < (both ? 2 : 1); half++)
        for (int k = 0; k < 6; k++) begin
          int index;
          logic [23:0] expected;
          index = select < 3 ? entries[k] : entries[k] % 72;
          expected = (select >= 3 && half == 0 && !late) ? host_value(select, index) :
                     loader_value(select, half, index, late);
          reg_write(EVT_TABLE_ADDR, (select << 13) | (half << 12) | index);
          reg_read(EVT_TABLE_DATA, value);
          check(value[23:0] === expected, $sformatf("table %0d half %0d entry %0d reads %h, expected %h", select,
                                                    half, index, value[23:0], expected));
        end
  endtask

endmodule
