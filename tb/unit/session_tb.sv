`timescale 1ns/1ps

module session_tb;
  import board_pkg::*;

  localparam int          SECOND     = 2000;
  localparam logic [15:0] PORT       = 16'h4C41;
  localparam logic [31:0] HOST_IP    = 32'hC0A8_0110;
  localparam int          CORE_RAM   = 20'h01000;
  localparam int          CORE_POP   = 20'h02000;
  localparam int          CORE_ROM   = 20'h0A000;
  localparam int          LOCAL_RAM  = 20'h07000;
  localparam int          PAGE_RAM   = 20'h07400;
  localparam int          SESSIONS   = 20'h07100;

  logic eth_clk  = 1'b0;
  logic core_clk = 1'b0;
  logic eth_rst  = 1'b1;
  logic core_rst = 1'b1;
  logic core_run = 1'b1;

  always #4 eth_clk = ~eth_clk;

  // core_clk stops low when core_run drops
  initial forever begin
    #4.1667;
    if (core_run || core_clk)
      core_clk = ~core_clk;
  end

  int errors;
  int checked_words;
  int checked_operations;
  string case_name = "setup";

  // a planted-fault run ends at the first failed check
  bit stop_on_fail;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s: %s", case_name, message);
    if (stop_on_fail) begin
      $display("FAIL session_tb: stopped at the first failed check");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- DUT
  logic                  rx_valid = 1'b0;
  logic                  rx_ready;
  logic [31:0]           rx_data;
  logic                  rx_first = 1'b0;
  logic                  rx_last  = 1'b0;
  logic [47:0]           rx_src_mac;
  logic [31:0]           rx_src_ip;
  logic [15:0]           rx_src_port;
  logic [15:0]           rx_bytes;
  logic                  reply_request, status_request;
  logic                  reply_grant = 1'b0, status_grant = 1'b0;
  logic [47:0]           reply_dst_mac, status_dst_mac;
  logic [31:0]           reply_dst_ip, status_dst_ip;
  logic [15:0]           reply_dst_port, status_dst_port;
  logic [15:0]           reply_src_port, status_src_port;
  logic [15:0]           reply_bytes, status_bytes;
  logic                  reply_valid, status_valid;
  logic                  reply_ready = 1'b0, status_ready = 1'b0;
  logic [31:0]           reply_data, status_data;
  logic                  reply_last, status_last;
  logic                  clock_lost = 1'b0;
  logic [7:0]            board_status = 8'h17;
  logic                  eth_reg_valid, eth_reg_write;
  logic [REG_ADDR_W-1:0] eth_reg_addr;
  logic [31:0]           eth_reg_wdata;
  logic                  eth_reg_hit = 1'b0;
  logic [31:0]           eth_reg_rdata = '0;
  logic                  bus_valid, bus_write;
  logic [REG_ADDR_W-1:0] bus_addr;
  logic [31:0]           bus_wdata;
  logic                  bus_hit = 1'b0;
  logic [31:0]           bus_rdata = '0;

  session_unit #(
    .BUS_STAGES    (3),
    .SECOND_CYCLES (SECOND)
  ) dut (
    .eth_clk         (eth_clk),
    .eth_rst         (eth_rst),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_src_mac      (rx_src_mac),
    .rx_src_ip       (rx_src_ip),
    .rx_src_port     (rx_src_port),
    .rx_bytes        (rx_bytes),
    .reply_request   (reply_request),
    .reply_grant     (reply_grant),
    .reply_dst_mac   (reply_dst_mac),
    .reply_dst_ip    (reply_dst_ip),
    .reply_dst_port  (reply_dst_port),
    .reply_src_port  (reply_src_port),
    .reply_bytes     (reply_bytes),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_data      (reply_data),
    .reply_last      (reply_last),
    .status_request  (status_request),
    .status_grant    (status_grant),
    .status_dst_mac  (status_dst_mac),
    .status_dst_ip   (status_dst_ip),
    .status_dst_port (status_dst_port),
    .status_src_port (status_src_port),
    .status_bytes    (status_bytes),
    .status_valid    (status_valid),
    .status_ready    (status_ready),
    .status_data     (status_data),
    .status_last     (status_last),
    .clock_lost      (clock_lost),
    .board_status    (board_status),
    .eth_reg_valid   (eth_reg_valid),
    .eth_reg_write   (eth_reg_write),
    .eth_reg_addr    (eth_reg_addr),
    .eth_reg_wdata   (eth_reg_wdata),
    .eth_reg_hit     (eth_reg_hit),
    .eth_reg_rdata   (eth_reg_rdata),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_hit         (bus_hit),
    .bus_rdata       (bus_rdata)
  );

  // ------------------------------------------------ operation log
  // every write and pop that reaches a fake unit, in order
  logic [31:0] log_addr [$];
  logic [31:0] log_data [$];

  function automatic int log_count(input logic [31:0] addr, input logic [31:0] data);
    int count = 0;
    for (int i = 0; i < log_addr.size(); i++)
      if (log_addr[i] == addr && log_data[i] == data)
        count++;
    return count;
  endfunction

  // ------------------------------------------------ fake core bus
  // RAM answers 5 cycles after bus_valid, the pop register 4 and the
  // pattern 6, the first, middle and last cycle of the master's window
  logic [31:0] core_mem [0:4095];
  logic [31:0] pop_value = 32'h0000_1000;
  int          core_count;
  logic        core_answer;
  logic [31:0] core_answer_data;
  int          bus_valids;

  always @(posedge core_clk) begin
    bus_hit   <= 1'b0;
    bus_rdata <= '0;
    if (core_count == 1) begin
      bus_hit   <= core_answer;
      bus_rdata <= core_answer ? core_answer_data : '0;
      core_count <= 0;
    end else if (core_count > 1)
      core_count <= core_count - 1;

    if (bus_valid) begin
      bus_valids++;
      core_answer      <= 1'b1;
      core_answer_data <= '0;
      if (bus_addr >= CORE_RAM && bus_addr < CORE_RAM + 4096) begin
        core_count <= 4;
        if (bus_write) begin
          core_mem[bus_addr - CORE_RAM] <= bus_wdata;
          log_addr.push_back(32'(bus_addr));
          log_data.push_back(bus_wdata);
        end else
          core_answer_data <= core_mem[bus_addr - CORE_RAM];
      end else if (bus_addr == CORE_POP) begin
        core_count <= 3;
        if (!bus_write) begin
          core_answer_data <= pop_value;
          log_addr.push_back(32'(CORE_POP));
          log_data.push_back(pop_value);
          pop_value <= pop_value + 1;
        end
      end else if (bus_addr >= CORE_ROM && bus_addr < CORE_ROM + 1024) begin
        core_count       <= 5;
        core_answer_data <= {12'hA5A, bus_addr};
      end else begin
        core_count  <= 5;
        core_answer <= 1'b0;
      end
    end
  end

  // ------------------------------------------------ fake eth_clk unit
  logic [31:0]           local_mem [0:255];
  logic [31:0]           page_mem  [0:63];
  logic                  local_stage;
  logic                  local_stage_write;
  logic [REG_ADDR_W-1:0] local_stage_addr;
  logic [31:0]           local_stage_data;

  always @(posedge eth_clk) begin
    local_stage       <= eth_reg_valid && (eth_reg_addr[19:8] == 12'h070 || eth_reg_addr[19:6] == 14'h01D0);
    local_stage_write <= eth_reg_write;
    local_stage_addr  <= eth_reg_addr;
    local_stage_data  <= eth_reg_wdata;
    eth_reg_hit   <= 1'b0;
    eth_reg_rdata <= '0;
    if (local_stage) begin
      eth_reg_hit <= 1'b1;
      if (local_stage_write) begin
        if (local_stage_addr[19:8] == 12'h070)
          local_mem[local_stage_addr[7:0]] <= local_stage_data;
        else
          page_mem[local_stage_addr[5:0]] <= local_stage_data;
        log_addr.push_back(32'(local_stage_addr));
        log_data.push_back(local_stage_data);
      end else
        eth_reg_rdata <= (local_stage_addr[19:8] == 12'h070) ? local_mem[local_stage_addr[7:0]]
                                                               : page_mem[local_stage_addr[5:0]];
    end
  end

  // ------------------------------------------------ messages
  logic [31:0] store [$];
  int          message_start [$];
  int          message_words [$];
  logic [31:0] message_ip    [$];
  logic [15:0] message_port  [$];
  logic [47:0] message_mac   [$];
  logic [31:0] build [$];

  // a host's frames carry a MAC of its key and of the epoch of their sending
  logic [7:0] mac_epoch = 8'd0;

  function automatic logic [47:0] host_mac(input logic [31:0] ip, input logic [15:0] port,
                                           input logic [7:0] epoch);
    return {8'h02, epoch, port[7:0], ip[23:0]};
  endfunction

  function automatic int commit(input logic [31:0] ip, input logic [15:0] port);
    message_start.push_back(store.size());
    message_words.push_back(build.size());
    message_ip.push_back(ip);
    message_port.push_back(port);
    message_mac.push_back(host_mac(ip, port, mac_epoch));
    for (int i = 0; i < build.size(); i++)
      store.push_back(build[i]);
    build.delete();
    return message_start.size() - 1;
  endfunction

  function automatic logic [31:0] word_of(input int message, input int index);
    return store[message_start[message] + index];
  endfunction

  function automatic int open_message(input logic [31:0] ip, input logic [15:0] port,
                                      input logic [31:0] token, input logic [31:0] first);
    build.push_back(32'h0100_0002);
    build.push_back(token);
    build.push_back(first);
    return commit(ip, port);
  endfunction

  function automatic int close_message(input logic [31:0] ip, input logic [15:0] port, input logic [31:0] id);
    build.push_back(32'h0300_0001);
    build.push_back(id);
    return commit(ip, port);
  endfunction

  // a request and its expected reply are built side by side
  logic [31:0] expect_words [$];

  function automatic void request_begin(input logic [31:0] id, input logic [31:0] seq);
    build.delete();
    expect_words.delete();
    build.push_back(32'h0200_0000);
    build.push_back(id);
    build.push_back(seq);
    expect_words.push_back(32'h8200_0000);
    expect_words.push_back(id);
    expect_words.push_back(seq);
  endfunction

  function automatic logic [31:0] op_word(input logic [3:0] code, input int count, input int addr);
    return {code, 8'(count - 1), 20'(addr)};
  endfunction

  function automatic void write_op(input int addr, input logic [31:0] data, input logic [3:0] status);
    build.push_back(op_word(4'h1, 1, addr));
    build.push_back(data);
    expect_words.push_back({status, 8'd0, 20'(addr)});
  endfunction

  function automatic void read_op(input int addr, input logic [31:0] data, input logic [3:0] status);
    build.push_back(op_word(4'h2, 1, addr));
    expect_words.push_back({status, 8'd0, 20'(addr)});
    expect_words.push_back(status == 4'd0 ? data : 32'd0);
  endfunction

  function automatic void block_op(input int addr, input int count, input logic [3:0] status);
    build.push_back(op_word(4'h3, count, addr));
    expect_words.push_back({status, 8'(count - 1), 20'(addr)});
  endfunction

  function automatic int request_end(input logic [31:0] ip, input logic [15:0] port);
    build[0] = 32'h0200_0000 | 32'(build.size() - 1);
    expect_words[0] = 32'h8200_0000 | 32'(expect_words.size() - 1);
    return commit(ip, port);
  endfunction

  // ------------------------------------------------ stack, receive side
  int rx_queue [$];
  int rx_gap = 20;
  int rx_accepted_at_first_cycle;

  initial begin
    forever begin
      int message;
      bit aborted;
      while (rx_queue.size() == 0) begin
        @(posedge eth_clk);
        #1;
      end
      message = rx_queue.pop_front();
      aborted = 1'b0;
      for (int i = 0; i < message_words[message] && !aborted; i++) begin
        while ($urandom % 100 < rx_gap) begin
          rx_valid = 1'b0;
          @(posedge eth_clk);
          #1;
        end
        rx_valid    = 1'b1;
        rx_data     = word_of(message, i);
        rx_first    = (i == 0);
        rx_last     = (i == message_words[message] - 1);
        rx_src_mac  = message_mac[message];
        rx_src_ip   = message_ip[message];
        rx_src_port = message_port[message];
        rx_bytes    = 16'(4 * message_words[message]);
        forever begin
          @(negedge eth_clk);
          if (eth_rst && i > 0) begin
            aborted = 1'b1;
            break;
          end
          if (rx_ready) begin
            @(posedge eth_clk);
            #1;
            break;
          end
        end
      end
      rx_valid = 1'b0;
      rx_first = 1'b0;
      rx_last  = 1'b0;
    end
  end

  // ------------------------------------------------ stack, transmit side
  // client 0 is granted before client 1
  logic [31:0] sent [$];
  int          sent_start  [$];
  int          sent_words  [$];
  int          sent_client [$];
  logic [31:0] sent_ip     [$];
  logic [15:0] sent_port   [$];
  logic [47:0] sent_mac    [$];
  realtime     sent_time   [$];
  int          tx_stall = 30;

  initial begin
    forever begin
      int          client;
      int          words;
      int          count;
      logic [31:0] ip;
      logic [15:0] port;
      logic [47:0] mac;
      @(posedge eth_clk);
      #1;
      if (status_request)
        client = 0;
      else if (reply_request)
        client = 1;
      else
        continue;

      ip    = client == 0 ? status_dst_ip   : reply_dst_ip;
      port  = client == 0 ? status_dst_port : reply_dst_port;
      mac   = client == 0 ? status_dst_mac  : reply_dst_mac;
      words = ((client == 0 ? status_bytes : reply_bytes) + 3) / 4;
      if ((client == 0 ? status_src_port : reply_src_port) != PORT)
        fail("source port of a datagram is not the register port");
      if (words == 0 || words > 368)
        fail($sformatf("datagram of %0d words", words));
      if (client == 0) status_grant = 1'b1; else reply_grant = 1'b1;
      @(posedge eth_clk);
      #1;
      status_grant = 1'b0;
      reply_grant  = 1'b0;

      sent_start.push_back(sent.size());
      count = 0;
      while (count < words) begin
        logic ready;
        ready = ($urandom % 100) >= tx_stall;
        if (client == 0) status_ready = ready; else reply_ready = ready;
        @(negedge eth_clk);
        if (ready && (client == 0 ? status_valid : reply_valid)) begin
          sent.push_back(client == 0 ? status_data : reply_data);
          if ((client == 0 ? status_last : reply_last) != (count == words - 1))
            fail($sformatf("last flag wrong on word %0d of %0d", count, words));
          count++;
        end
        @(posedge eth_clk);
        #1;
        if (eth_rst)
          break;
      end
      status_ready = 1'b0;
      reply_ready  = 1'b0;
      sent_words.push_back(count);
      sent_client.push_back(client);
      sent_ip.push_back(ip);
      sent_port.push_back(port);
      sent_mac.push_back(mac);
      sent_time.push_back($realtime);
    end
  end

  function automatic logic [31:0] sent_word(input int datagram, input int index);
    return sent[sent_start[datagram] + index];
  endfunction

  // ------------------------------------------------ exchanges
  int replies_seen;

  task automatic wait_reply(output int datagram, input int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    datagram = -1;
    while ($realtime < limit) begin
      for (int i = replies_seen; i < sent_words.size(); i++)
        if (sent_client[i] == 1) begin
          datagram     = i;
          replies_seen = i + 1;
          return;
        end
      @(posedge eth_clk);
    end
  endtask

  task automatic exchange(input int message, output int datagram);
    replies_seen = sent_words.size();
    rx_queue.push_back(message);
    wait_reply(datagram, 400);
    if (datagram < 0)
      fail("no reply");
    else if (sent_ip[datagram] != message_ip[message] || sent_port[datagram] != message_port[message]
             || sent_mac[datagram] !== message_mac[message])
      fail("reply sent to another host");
  endtask

  task automatic check_words(input int datagram, input string what);
    int mismatches = 0;
    if (datagram < 0)
      return;
    if (sent_words[datagram] != expect_words.size()) begin
      fail($sformatf("%s: %0d words, expected %0d", what, sent_words[datagram], expect_words.size()));
      return;
    end
    for (int i = 0; i < expect_words.size(); i++) begin
      checked_words++;
      if (sent_word(datagram, i) !== expect_words[i]) begin
        if (mismatches < 4)
          fail($sformatf("%s: word %0d is %08h, expected %08h", what, i, sent_word(datagram, i), expect_words[i]));
        mismatches++;
      end
    end
  endtask

  task automatic expect_small(input int datagram, input string what,
                              input logic [31:0] w0, input logic [31:0] w1,
                              input logic [31:0] w2, input logic [31:0] w3, input int count);
    expect_words.delete();
    expect_words.push_back(w0);
    if (count > 1) expect_words.push_back(w1);
    if (count > 2) expect_words.push_back(w2);
    if (count > 3) expect_words.push_back(w3);
    check_words(datagram, what);
  endtask

  // opens a session and returns its ID
  task automatic open_session(input logic [31:0] ip, input logic [15:0] port,
                              input logic [31:0] token, input logic [31:0] first, output logic [31:0] id);
    int reply;
    exchange(open_message(ip, port, token, first), reply);
    id = reply < 0 ? 32'd0 : sent_word(reply, 2);
    expect_small(reply, "OPEN_REPLY", 32'h8100_0003, token, id, first, 4);
    if (id == 32'd0)
      fail("session ID zero");
  endtask

  // a request whose reply is checked word for word
  task automatic run_request(input logic [31:0] ip, input logic [15:0] port, input string what,
                             output int message, output int reply);
    message = request_end(ip, port);
    exchange(message, reply);
    check_words(reply, what);
  endtask

  task automatic reset_eth(input int cycles);
    @(posedge eth_clk);
    #0.5;
    eth_rst = 1'b1;
    repeat (cycles) @(posedge eth_clk);
    #0.5;
    eth_rst = 1'b0;
  endtask

  // --------------------------------------------- host with a faulty network
  // The network loses, copies and delays every message. Each host follows
  // the host rules and keeps one request outstanding.
  int          loss_percent = 10;
  int          copy_percent = 30;
  int          delay_max_ns = 20_000;
  int          inbox_host [$];
  int          inbox_message [$];
  logic [31:0] returned_pops [$];
  int          pop_operations;
  int          network_on;

  task automatic deliver_later(input int message, input int host, input int delay_ns);
    fork
      begin
        #(delay_ns);
        if (host < 0)
          rx_queue.push_back(message);
        else begin
          inbox_host.push_back(host);
          inbox_message.push_back(message);
        end
      end
    join_none
  endtask

  int network_sent;
  int network_repeats;
  int network_reopens;
  int network_lost;
  int network_copied;

  task automatic network_send(input int message, input int host);
    int copies;
    network_sent++;
    if ($urandom % 100 < loss_percent) begin
      network_lost++;
      return;
    end
    copies = ($urandom % 100 < copy_percent) ? 2 : 1;
    if (copies == 2)
      network_copied++;
    for (int i = 0; i < copies; i++)
      deliver_later(message, host, $urandom % delay_max_ns);
  endtask

  // board to host
  initial begin : board_to_host
    int next;
    next = 0;
    forever begin
      @(posedge eth_clk);
      if (network_on)
        while (next < sent_words.size()) begin
          if (sent_client[next] == 1 && sent_port[next] >= 16'd6000 && sent_port[next] < 16'd6002)
            network_send(next, sent_port[next] - 16'd6000);
          next++;
        end
      else
        next = sent_words.size();
    end
  end

  // the next datagram in the host's inbox, -1 after the time-out
  task automatic host_receive(input int host, input int timeout_us, output int datagram);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    datagram = -1;
    while ($realtime < limit) begin
      for (int i = 0; i < inbox_host.size(); i++)
        if (inbox_host[i] == host) begin
          datagram = inbox_message[i];
          inbox_host.delete(i);
          inbox_message.delete(i);
          return;
        end
      @(posedge eth_clk);
    end
  endtask

  // opens until an OPEN_REPLY carries the newest token
  task automatic host_open(input int host, input logic [31:0] first, inout logic [31:0] token,
                           output logic [31:0] id);
    int open;
    int datagram;
    bit opened;
    token++;
    open = open_message(HOST_IP + 32'(host), 16'(6000 + host), token, first);
    network_send(open, -1);
    opened = 1'b0;
    while (!opened) begin
      host_receive(host, 80, datagram);
      if (datagram < 0)
        network_send(open, -1);
      else if (sent_word(datagram, 0) == 32'h8100_0003 && sent_word(datagram, 1) == token) begin
        id     = sent_word(datagram, 2);
        opened = 1'b1;
      end
    end
  endtask

  task automatic host_request(input int host, input logic [31:0] id, input logic [31:0] seq,
                              input int request_number, input int slot, input logic [31:0] unique_value,
                              output int message);
    request_begin(id, seq);
    write_op(CORE_RAM + host * 64 + request_number % 64, unique_value, 4'd0);
    read_op(CORE_RAM + host * 64 + request_number % 64, unique_value, 4'd0);
    build.push_back(op_word(4'h2, 1, CORE_POP));
    expect_words.push_back({4'd0, 8'd0, 20'(CORE_POP)});
    expect_words.push_back(32'd0);
    write_op(LOCAL_RAM + host * 16 + slot % 16, ~unique_value, 4'd0);
    message = request_end(HOST_IP + 32'(host), 16'(6000 + host));
  endtask

  task automatic host_run(input int host, input int sessions_to_run, input int requests_per_session);
    logic [31:0] token;
    logic [31:0] id;
    logic [31:0] seq;
    logic [31:0] unique_value;
    logic [31:0] expected_reply [0:15];
    int          expected_count;
    int          request_number;
    int          message;
    int          datagram;
    bit          done;
    int          close;
    token = 32'(host) << 24;
    request_number = 0;

    for (int s = 0; s < sessions_to_run; s++) begin
      host_open(host, 32'd0, token, id);
      seq = 32'd0;

      for (int r = 0; r < requests_per_session; r++) begin
        unique_value = {8'(host + 1), 8'(s), 16'(request_number)};
        host_request(host, id, seq, request_number, r, unique_value, message);
        expected_count = expect_words.size();
        for (int i = 0; i < expected_count; i++)
          expected_reply[i] = expect_words[i];
        network_send(message, -1);

        done = 1'b0;
        while (!done) begin
          host_receive(host, 80, datagram);
          if (datagram < 0)
            network_send(message, -1);
          else if (sent_word(datagram, 1) == id && sent_word(datagram, 2) == seq) begin
            if (sent_word(datagram, 0) == (32'h8200_0000 | 32'(expected_count - 1))) begin
              for (int i = 0; i < expected_count; i++)
                if (i != 7) begin
                  checked_words++;
                  if (sent_word(datagram, i) !== expected_reply[i])
                    fail($sformatf("host %0d request %0d word %0d is %08h, expected %08h",
                                   host, request_number, i, sent_word(datagram, i), expected_reply[i]));
                end
              returned_pops.push_back(sent_word(datagram, 7));
              checked_operations += 4;
              done = 1'b1;
            end else if (sent_word(datagram, 0) == 32'h8400_0002) begin
              // never ran, so the same request goes again in a new session
              host_open(host, seq, token, id);
              host_request(host, id, seq, request_number, r, unique_value, message);
              expected_count = expect_words.size();
        for (int i = 0; i < expected_count; i++)
          expected_reply[i] = expect_words[i];
              network_send(message, -1);
            end else if (sent_word(datagram, 0) == 32'h8300_0003)
              fail($sformatf("host %0d: outstanding request answered out of sequence", host));
            else if (sent_word(datagram, 0) == 32'h8401_0002)
              fail($sformatf("host %0d: session lost without a board reset", host));
          end
        end
        pop_operations++;
        seq++;
        request_number++;
      end

      // close, and take either status as closed
      close = close_message(HOST_IP + 32'(host), 16'(6000 + host), id);
      network_send(close, -1);
      done = 1'b0;
      while (!done) begin
        host_receive(host, 80, datagram);
        if (datagram < 0)
          network_send(close, -1);
        else if ((sent_word(datagram, 0) & 32'hFFFE_FFFF) == 32'h8500_0001 && sent_word(datagram, 1) == id)
          done = 1'b1;
      end
    end
  endtask

  // ------------------------------------------------ cases
  logic [31:0] id_a, id_b, id_c, id_d;
  int          message, reply, held_open, held_request, first_reply;
  int          pops_before;

  task automatic wait_bridge;
    for (int i = 0; i < 20000 && !dut.u_bridge.request; i++)
      @(posedge eth_clk);
    if (!dut.u_bridge.request)
      fail("no core access started");
  endtask

  task automatic count_pops(output int pops);
    pops = 0;
    for (int i = 0; i < log_addr.size(); i++)
      if (log_addr[i] == CORE_POP)
        pops++;
  endtask

  task automatic expect_pops(input int expected);
    int pops;
    count_pops(pops);
    if (pops != expected)
      fail($sformatf("%0d pops executed, expected %0d", pops, expected));
  endtask

  task automatic same_words(input int first, input int second, input string what);
    if (first < 0 || second < 0)
      return;
    if (sent_words[first] != sent_words[second])
      fail($sformatf("%s: %0d words, the first copy had %0d", what, sent_words[second], sent_words[first]));
    else
      for (int i = 0; i < sent_words[first]; i++) begin
        checked_words++;
        if (sent_word(first, i) !== sent_word(second, i))
          fail($sformatf("%s: word %0d differs", what, i));
      end
  endtask

  initial begin
    int pops;
    logic [31:0] value;
    logic [31:0] lost_id;

    stop_on_fail = $test$plusargs("stop_on_fail");
    if (!$value$plusargs("seed=%d", pops))
      pops = 1;
    void'($urandom(pops));
    for (int i = 0; i < 4096; i++) core_mem[i] = 32'hC000_0000 | i;
    for (int i = 0; i < 256; i++)  local_mem[i] = 32'hE000_0000 | i;
    for (int i = 0; i < 64; i++)   page_mem[i] = 32'hF000_0000 | i;

    repeat (20) @(posedge eth_clk);
    core_rst = 1'b0;

    // an OPEN offered in the first cycle after eth_rst ends
    case_name = "first_cycle";
    rx_queue.push_back(open_message(HOST_IP, 16'd5000, 32'h11, 32'd0));
    wait (rx_valid);
    replies_seen = 0;
    @(posedge eth_clk);
    #0.5;
    eth_rst = 1'b0;
    @(negedge eth_clk);
    if (!(rx_valid && rx_ready && rx_first))
      fail("first word not taken in the first cycle after the reset");
    wait_reply(reply, 100);
    expect_small(reply, "OPEN_REPLY", 32'h8100_0003, 32'h11, 32'd1, 32'd0, 4);
    id_a = 32'd1;

    // one request of every operation on both ports
    case_name = "operations";
    request_begin(id_a, 32'd0);
    write_op(CORE_RAM + 5, 32'h1234_5678, 4'd0);
    read_op(CORE_RAM + 5, 32'h1234_5678, 4'd0);
    write_op(LOCAL_RAM + 3, 32'hCAFE_0003, 4'd0);
    read_op(LOCAL_RAM + 3, 32'hCAFE_0003, 4'd0);
    write_op(PAGE_RAM + 63, 32'hBEEF_003F, 4'd0);
    block_op(PAGE_RAM + 60, 4, 4'd0);
    for (int i = 60; i < 63; i++) expect_words.push_back(32'hF000_0000 | i);
    expect_words.push_back(32'hBEEF_003F);
    block_op(CORE_ROM + 16, 3, 4'd0);
    for (int i = 16; i < 19; i++) expect_words.push_back({12'hA5A, 20'(CORE_ROM + i)});
    read_op(SESSIONS + 8'h40, 32'h0000_0009, 4'd0);
    read_op(SESSIONS + 8'h41, HOST_IP, 4'd0);
    read_op(SESSIONS + 8'h43, id_a, 4'd0);
    read_op(SESSIONS + 8'h44, 32'd0, 4'd0);
    run_request(HOST_IP, 16'd5000, "REPLY", message, reply);
    checked_operations += 11;
    if (log_count(CORE_RAM + 5, 32'h1234_5678) != 1 || log_count(LOCAL_RAM + 3, 32'hCAFE_0003) != 1)
      fail("a write did not execute exactly once");

    // a failed operation stops the request and the rest is not executed
    case_name = "failed_operation";
    request_begin(id_a, 32'd1);
    write_op(CORE_RAM + 6, 32'h0000_0666, 4'd0);
    read_op(20'h00F00, 32'd0, 4'd1);
    write_op(CORE_RAM + 7, 32'h0000_0777, 4'd5);
    block_op(CORE_ROM, 3, 4'd5);
    repeat (3) expect_words.push_back(32'd0);
    read_op(LOCAL_RAM, 32'd0, 4'd5);
    run_request(HOST_IP, 16'd5000, "REPLY", message, reply);
    if (log_count(CORE_RAM + 7, 32'h0000_0777) != 0)
      fail("an operation after a failed one executed");
    checked_operations += 5;

    // a block read whose fifth word fails keeps its length
    request_begin(id_a, 32'd2);
    block_op(CORE_ROM + 1020, 8, 4'd1);
    for (int i = 1020; i < 1024; i++) expect_words.push_back({12'hA5A, 20'(CORE_ROM + i)});
    repeat (4) expect_words.push_back(32'd0);
    run_request(HOST_IP, 16'd5000, "REPLY", message, reply);

    // the largest block read, 256 words from core_clk
    case_name = "block_read";
    request_begin(id_a, 32'd3);
    block_op(CORE_ROM + 100, 256, 4'd0);
    for (int i = 100; i < 356; i++) expect_words.push_back({12'hA5A, 20'(CORE_ROM + i)});
    run_request(HOST_IP, 16'd5000, "REPLY", message, reply);
    checked_operations += 256;

    // a reply of 369 words is refused whole, 368 words fit
    case_name = "reply_limit";
    request_begin(id_a, 32'd4);
    block_op(CORE_ROM, 256, 4'd0);
    block_op(CORE_RAM + 200, 107, 4'd0);
    write_op(CORE_RAM + 8, 32'h0000_0888, 4'd0);
    build[0] = 32'h0200_0000 | 32'(build.size() - 1);
    message = commit(HOST_IP, 16'd5000);
    exchange(message, reply);
    expect_small(reply, "refused REPLY", 32'h8201_0002, id_a, 32'd4, 32'd0, 3);
    if (log_count(CORE_RAM + 8, 32'h0000_0888) != 0)
      fail("an operation of a refused request executed");
    request_begin(id_a, 32'd5);
    block_op(CORE_ROM, 256, 4'd0);
    for (int i = 0; i < 256; i++) expect_words.push_back({12'hA5A, 20'(CORE_ROM + i)});
    block_op(CORE_RAM + 200, 107, 4'd0);
    for (int i = 200; i < 307; i++) expect_words.push_back(core_mem[i]);
    run_request(HOST_IP, 16'd5000, "368-word REPLY", message, reply);

    // an unknown operation code refuses the request
    request_begin(id_a, 32'd6);
    build.push_back(32'h7000_0000);
    build[0] = 32'h0200_0003;
    message = commit(HOST_IP, 16'd5000);
    exchange(message, reply);
    expect_small(reply, "malformed REPLY", 32'h8202_0002, id_a, 32'd6, 32'd0, 3);

    // a datagram whose word count disagrees with its header is dropped
    build.push_back(32'h0100_0005);
    build.push_back(32'h99);
    build.push_back(32'h0);
    message = commit(HOST_IP, 16'd5000);
    replies_seen = sent_words.size();
    rx_queue.push_back(message);
    wait_reply(reply, 20);
    if (reply >= 0)
      fail("a malformed datagram was answered");

    // DR-20: a held copy of the OPEN and of request 0 after request 0 ran
    case_name = "held_open";
    held_open = open_message(HOST_IP, 16'd5001, 32'h21, 32'd0);
    exchange(held_open, reply);
    id_b = reply < 0 ? 32'd0 : sent_word(reply, 2);
    count_pops(pops_before);
    request_begin(id_b, 32'd0);
    read_op(CORE_POP, pop_value, 4'd0);
    held_request = request_end(HOST_IP, 16'd5001);
    exchange(held_request, first_reply);
    check_words(first_reply, "REPLY");
    exchange(held_open, reply);
    expect_small(reply, "OPEN_REPLY of the held copy", 32'h8100_0003, 32'h21, id_b + 1, 32'd0, 4);
    exchange(held_request, reply);
    same_words(first_reply, reply, "repeat of request 0");
    expect_pops(pops_before + 1);
    checked_operations += 1;
    message = close_message(HOST_IP, 16'd5001, id_b);
    exchange(message, reply);
    expect_small(reply, "CLOSE_REPLY", 32'h8500_0001, id_b, 32'd0, 32'd0, 2);

    // no session ID: a copy of request 0 of the old session after the new OPEN
    case_name = "no_session_id";
    open_session(HOST_IP, 16'd5002, 32'h31, 32'd0, id_c);
    count_pops(pops_before);
    request_begin(id_c, 32'd0);
    read_op(CORE_POP, pop_value, 4'd0);
    held_request = request_end(HOST_IP, 16'd5002);
    exchange(held_request, reply);
    check_words(reply, "REPLY 0");
    request_begin(id_c, 32'd1);
    read_op(CORE_POP, pop_value, 4'd0);
    run_request(HOST_IP, 16'd5002, "REPLY 1", message, reply);
    open_session(HOST_IP, 16'd5002, 32'h32, 32'd0, value);
    exchange(held_request, reply);
    expect_small(reply, "OUT_OF_SEQUENCE", 32'h8300_0003, id_c, 32'd0, 32'd2, 4);
    request_begin(value, 32'd0);
    read_op(CORE_POP, pop_value, 4'd0);
    run_request(HOST_IP, 16'd5002, "REPLY 0 of the new session", message, reply);
    exchange(held_request, reply);
    expect_small(reply, "NO_SESSION", 32'h8400_0002, id_c, 32'd0, 32'd0, 3);
    expect_pops(pops_before + 3);
    checked_operations += 3;
    message = close_message(HOST_IP, 16'd5002, value);
    exchange(message, reply);
    expect_small(reply, "CLOSE_REPLY", 32'h8500_0001, value, 32'd0, 32'd0, 2);

    // switch at open: a held OPEN arrives while the reply to request 1 is lost
    case_name = "switch_at_open";
    held_open = open_message(HOST_IP, 16'd5003, 32'h41, 32'd0);
    exchange(held_open, reply);
    id_c = reply < 0 ? 32'd0 : sent_word(reply, 2);
    count_pops(pops_before);
    request_begin(id_c, 32'd0);
    read_op(CORE_POP, pop_value, 4'd0);
    run_request(HOST_IP, 16'd5003, "REPLY 0", message, reply);
    request_begin(id_c, 32'd1);
    read_op(CORE_POP, pop_value, 4'd0);
    held_request = request_end(HOST_IP, 16'd5003);
    exchange(held_request, first_reply);
    check_words(first_reply, "REPLY 1");
    exchange(held_open, reply);
    exchange(held_request, reply);
    same_words(first_reply, reply, "REPLY 1 from the cache");
    expect_pops(pops_before + 2);
    checked_operations += 2;

    // shared session: two hosts from sequence number 0, one reply lost
    case_name = "shared_session";
    open_session(HOST_IP + 1, 16'd5000, 32'h51, 32'd0, id_c);
    count_pops(pops_before);
    request_begin(id_c, 32'd0);
    read_op(CORE_POP, pop_value, 4'd0);
    run_request(HOST_IP + 1, 16'd5000, "host 1 REPLY 0", message, reply);
    request_begin(id_c, 32'd1);
    read_op(CORE_POP, pop_value, 4'd0);
    held_request = request_end(HOST_IP + 1, 16'd5000);
    exchange(held_request, first_reply);
    open_session(HOST_IP, 16'd5003, 32'h42, 32'd0, value);
    request_begin(value, 32'd0);
    read_op(CORE_POP, pop_value, 4'd0);
    run_request(HOST_IP, 16'd5003, "host 0 REPLY 0", message, reply);
    exchange(held_request, reply);
    same_words(first_reply, reply, "host 1 REPLY 1 from its own cache");
    expect_pops(pops_before + 3);
    checked_operations += 3;

    // CLOSE needs the current ID, so a late CLOSE never ends a newer session
    case_name = "close";
    message = close_message(HOST_IP + 1, 16'd5000, id_c);
    exchange(message, reply);
    expect_small(reply, "CLOSE_REPLY", 32'h8500_0001, id_c, 32'd0, 32'd0, 2);
    open_session(HOST_IP + 1, 16'd5000, 32'h52, 32'd0, id_d);
    request_begin(id_d, 32'd0);
    read_op(CORE_RAM + 5, 32'h1234_5678, 4'd0);
    run_request(HOST_IP + 1, 16'd5000, "REPLY", held_request, first_reply);
    exchange(message, reply);
    expect_small(reply, "late CLOSE_REPLY", 32'h8501_0001, id_c, 32'd0, 32'd0, 2);
    exchange(held_request, reply);
    same_words(first_reply, reply, "REPLY from the cache after a late CLOSE");

    // two hosts at once on a network that loses, copies and reorders
    case_name = "network";
    reset_eth(3);
    count_pops(pops_before);
    network_on = 1;
    fork
      host_run(0, 3, 6);
      host_run(1, 3, 6);
    join
    #(delay_max_ns * 2);
    network_on = 0;
    for (int host = 0; host < 2; host++)
      for (int n = 0; n < 18; n++) begin
        logic [31:0] unique_value;
        int          base;
        base = host * 64 + n;
        unique_value = {8'(host + 1), 8'(n / 6), 16'(n)};
        if (log_count(CORE_RAM + base, unique_value) != 1)
          fail($sformatf("host %0d write %0d executed %0d times", host, n, log_count(CORE_RAM + base, unique_value)));
        if (log_count(LOCAL_RAM + host * 16 + (n % 6) % 16, ~unique_value) != 1)
          fail($sformatf("host %0d local write %0d executed %0d times", host, n,
                         log_count(LOCAL_RAM + host * 16 + (n % 6) % 16, ~unique_value)));
      end
    expect_pops(pops_before + pop_operations);
    for (int i = 0; i < returned_pops.size(); i++) begin
      if (log_count(CORE_POP, returned_pops[i]) != 1)
        fail($sformatf("pop value %08h returned but not executed once", returned_pops[i]));
      for (int j = 0; j < i; j++)
        if (returned_pops[j] == returned_pops[i])
          fail($sformatf("pop value %08h returned twice", returned_pops[i]));
    end
    network_repeats = dut.repeats;
    network_reopens = dut.no_session;
    if (returned_pops.size() != 36)
      fail($sformatf("%0d pop replies accepted, expected 36", returned_pops.size()));

    // a fifth key finds the table full until an idle session is evicted
    case_name = "table_full";
    reset_eth(4);
    repeat (4) @(posedge eth_clk);
    for (int i = 0; i < 4; i++) begin
      open_session(HOST_IP + 32'h40 + i, 16'd7000, 32'h61 + i, 32'd0, value);
      if (i == 0)
        id_d = value;
      request_begin(value, 32'd0);
      read_op(CORE_RAM + 1000, 32'hC000_03E8, 4'd0);
      run_request(HOST_IP + 32'h40 + i, 16'd7000, "REPLY", message, reply);
    end
    message = open_message(HOST_IP + 32'h50, 16'd7000, 32'h71, 32'd9);
    exchange(message, reply);
    expect_small(reply, "OPEN_REPLY of a full table", 32'h8101_0003, 32'h71, 32'd0, 32'd9, 4);

    // with an idle limit of 2 s, entry 0 stays busy and entry 1 is evicted
    request_begin(id_d, 32'd1);
    write_op(SESSIONS + 8'h0E, 32'd2, 4'd0);
    run_request(HOST_IP + 32'h40, 16'd7000, "write of SESSION_IDLE_LIMIT", message, reply);
    repeat (SECOND * 3) @(posedge eth_clk);
    request_begin(id_d, 32'd2);
    read_op(SESSIONS + 8'h0E, 32'd2, 4'd0);
    run_request(HOST_IP + 32'h40, 16'd7000, "REPLY", message, reply);
    message = open_message(HOST_IP + 32'h50, 16'd7000, 32'h72, 32'd9);
    exchange(message, reply);
    expect_small(reply, "OPEN_REPLY after an eviction", 32'h8100_0003, 32'h72, id_d + 4, 32'd9, 4);
    request_begin(id_d + 1, 32'd1);
    held_request = request_end(HOST_IP + 32'h41, 16'd7000);
    exchange(held_request, reply);
    expect_small(reply, "NO_SESSION of the evicted session", 32'h8401_0002, id_d + 1, 32'd1, 32'd0, 3);
    request_begin(id_d + 2, 32'd5);
    held_request = request_end(HOST_IP + 32'h42, 16'd7000);
    exchange(held_request, reply);
    expect_small(reply, "OUT_OF_SEQUENCE", 32'h8300_0003, id_d + 2, 32'd5, 32'd1, 4);

    // the counters
    case_name = "counters";

    // a new MAC from the first host, which its status datagram must follow
    mac_epoch = 8'd1;
    request_begin(id_d, 32'd3);
    read_op(SESSIONS + 8'h00, 32'd5, 4'd0);
    read_op(SESSIONS + 8'h01, 32'd6, 4'd0);
    read_op(SESSIONS + 8'h02, 32'd0, 4'd0);
    read_op(SESSIONS + 8'h03, 32'd1, 4'd0);
    read_op(SESSIONS + 8'h04, 32'd1, 4'd0);
    read_op(SESSIONS + 8'h05, 32'd1, 4'd0);
    read_op(SESSIONS + 8'h07, 32'd1, 4'd0);
    read_op(SESSIONS + 8'h0D, id_d + 2, 4'd0);
    read_op(SESSIONS + 8'h48, 32'h0000_000A, 4'd0);
    read_op(SESSIONS + 8'h20, 32'd0, 4'd1);
    run_request(HOST_IP + 32'h40, 16'd7000, "REPLY", message, reply);

    // status datagrams to every session on a clock loss
    case_name = "status";
    clock_lost = 1'b1;
    begin
      int status_seen;
      int seen_keys;
      status_seen = sent_words.size();
      seen_keys   = 0;
      repeat (2000) @(posedge eth_clk);
      for (int i = status_seen; i < sent_words.size(); i++)
        if (sent_client[i] == 0) begin
          seen_keys++;
          if (sent_words[i] != 4 || sent_word(i, 0) != 32'h8617_0003 || sent_word(i, 2) != 32'd1)
            fail($sformatf("STATUS datagram %08h %08h %08h", sent_word(i, 0), sent_word(i, 1), sent_word(i, 2)));
          if (!((sent_ip[i] == HOST_IP + 32'h40 && sent_word(i, 1) == id_d)
             || (sent_ip[i] == HOST_IP + 32'h42 && sent_word(i, 1) == id_d + 2)
             || (sent_ip[i] == HOST_IP + 32'h43 && sent_word(i, 1) == id_d + 3)
             || (sent_ip[i] == HOST_IP + 32'h50 && sent_word(i, 1) == id_d + 4)))
            fail($sformatf("STATUS to %08h with ID %0d", sent_ip[i], sent_word(i, 1)));
          if (sent_mac[i] !== host_mac(sent_ip[i], 16'd7000, 8'(sent_ip[i] == HOST_IP + 32'h40)))
            fail($sformatf("STATUS to %08h sent to MAC %012h", sent_ip[i], sent_mac[i]));
        end
      if (seen_keys != 4)
        fail($sformatf("%0d STATUS datagrams, expected 4", seen_keys));
    end
    clock_lost = 1'b0;

    // eth_rst in the middle of a block read from core_clk
    case_name = "eth_reset";
    request_begin(id_d, 32'd4);
    block_op(CORE_ROM, 200, 4'd0);
    message = request_end(HOST_IP + 32'h40, 16'd7000);
    replies_seen = sent_words.size();
    rx_queue.push_back(message);
    wait_bridge;
    repeat (300) @(posedge eth_clk);
    begin
      int valids_before;
      valids_before = bus_valids;
      reset_eth(5);
      repeat (100) @(posedge eth_clk);
      if (bus_valids - valids_before > 1)
        fail("the core side saw more than the access in flight after eth_rst");
      if (bus_valid === 1'bx)
        fail("bus_valid unknown after eth_rst");
    end
    wait_reply(reply, 20);
    if (reply >= 0)
      fail("a reply was sent for a request cut by eth_rst");
    exchange(message, reply);
    expect_small(reply, "NO_SESSION after eth_rst", 32'h8401_0002, id_d, 32'd4, 32'd0, 3);
    open_session(HOST_IP + 32'h40, 16'd7000, 32'h81, 32'd0, value);
    if (value != id_d + 5)
      fail($sformatf("ID after eth_rst is %0d, expected %0d", value, id_d + 5));
    id_d = value;

    // core in reset: refused at once, and the first access after it runs
    case_name = "core_reset";
    core_rst = 1'b1;
    repeat (10) @(posedge eth_clk);
    request_begin(id_d, 32'd0);
    read_op(LOCAL_RAM + 200, 32'hE000_00C8, 4'd0);
    write_op(CORE_RAM + 9, 32'h0000_0999, 4'd2);
    read_op(LOCAL_RAM + 200, 32'd0, 4'd5);
    run_request(HOST_IP + 32'h40, 16'd7000, "REPLY in core reset", message, reply);
    if (log_count(CORE_RAM + 9, 32'h0000_0999) != 0)
      fail("a write reached the core in reset");
    @(posedge core_clk);
    core_rst = 1'b0;
    request_begin(id_d, 32'd1);
    write_op(CORE_RAM + 9, 32'h0000_0999, 4'd0);
    run_request(HOST_IP + 32'h40, 16'd7000, "REPLY after core reset", message, reply);
    if (log_count(CORE_RAM + 9, 32'h0000_0999) != 1)
      fail("the first write after the core reset did not execute once");

    // stopped core_clk: time-out, then refused at once, then back
    case_name = "core_stop";
    request_begin(id_d, 32'd2);
    write_op(CORE_RAM + 10, 32'h0000_0AAA, 4'd3);
    read_op(LOCAL_RAM + 200, 32'd0, 4'd5);
    message = request_end(HOST_IP + 32'h40, 16'd7000);
    replies_seen = sent_words.size();
    rx_queue.push_back(message);
    wait_bridge;
    #3;
    core_run = 1'b0;
    wait_reply(reply, 50);
    check_words(reply, "REPLY with a time-out");
    begin
      realtime start;
      request_begin(id_d, 32'd3);
      read_op(LOCAL_RAM + 200, 32'hE000_00C8, 4'd0);
      read_op(CORE_RAM + 5, 32'd0, 4'd4);
      start = $realtime;
      run_request(HOST_IP + 32'h40, 16'd7000, "REPLY while core_clk is stopped", message, reply);
      if ($realtime - start > 3000.0)
        fail($sformatf("refused access took %0.0f ns", $realtime - start));
    end
    if (log_count(CORE_RAM + 10, 32'h0000_0AAA) != 0)
      fail("the timed-out write ran while core_clk was stopped");
    #2000;
    core_run = 1'b1;
    repeat (100) @(posedge eth_clk);
    if (log_count(CORE_RAM + 10, 32'h0000_0AAA) > 1)
      fail("the timed-out write ran twice");
    request_begin(id_d, 32'd4);
    read_op(CORE_RAM + 10, log_count(CORE_RAM + 10, 32'h0000_0AAA) ? 32'h0000_0AAA : 32'hC000_000A, 4'd0);
    read_op(SESSIONS + 8'h0A, 32'd1, 4'd0);
    run_request(HOST_IP + 32'h40, 16'd7000, "REPLY after core_clk returned", message, reply);

    if (errors == 0)
      $display("PASS session_tb: %0d words and %0d operations checked, %0d core accesses, network %0d sent, %0d lost, %0d copied, %0d repeats, %0d NO_SESSION",
               checked_words, checked_operations, bus_valids, network_sent, network_lost, network_copied,
               network_repeats, network_reopens);
    else
      $display("FAIL session_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL session_tb: simulation time limit in case %s", case_name);
    $finish;
  end

endmodule
