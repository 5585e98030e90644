`timescale 1ps/1ps

module hostlink_tb;

  localparam logic [19:0] BOARD_ID    = 20'h00000;
  localparam logic [19:0] SCRATCH     = 20'h00003;
  localparam logic [19:0] CORE_MEMORY = 20'h01000;
  localparam logic [19:0] CORE_POP    = 20'h04010;
  localparam logic [19:0] LATE_READ   = 20'h04020;
  localparam logic [19:0] EARLY_READ  = 20'h04021;
  localparam logic [19:0] SLOW_READ   = 20'h04022;
  localparam logic [19:0] MIDDLE_READ = 20'h04023;
  localparam logic [19:0] HOST_BUF    = 20'h06080;
  localparam logic [19:0] RAW_SAMPLE  = 20'h08000;
  localparam logic [19:0] ETH_CONTROL = 20'h07200;
  localparam logic [19:0] ETH_POP     = 20'h07201;
  localparam logic [19:0] PAGE_BUFFER = 20'h07400;
  localparam logic [19:0] BOOT_STATUS = 20'h07800;
  localparam logic [31:0] READ        = 32'h80000000;

  string case_name;
  string plant = "";
  int    failures = 0;
  int    start_ps = 0;

  task automatic fail(input string what);
    failures++;
    $display("FAIL %t %s: %s", $realtime, case_name, what);
    if ($test$plusargs("stop_on_fail")) begin
      $display("FAIL hostlink_tb %s: stopped at the first failure", case_name);
      $finish;
    end
  endtask

  // clocks
  logic eth_clk = 1'b0;
  logic eth_clk90 = 1'b0;
  logic core_clk = 1'b0;
  logic core_clk_run = 1'b1;

  initial begin
    #1234;
    forever begin
      eth_clk = 1'b1;
      #2000 eth_clk90 = 1'b1;
      #2000 eth_clk = 1'b0;
      #2000 eth_clk90 = 1'b0;
      #2000;
    end
  end

  initial begin
    #777;
    forever begin
      #4167 core_clk = core_clk_run ? ~core_clk : core_clk;
      #4166 core_clk = core_clk_run ? ~core_clk : core_clk;
    end
  end

  logic eth_rst = 1'b1;
  logic rx_hold = 1'b0;
  logic core_rst = 1'b1;
  logic clock_lost = 1'b0;

  // pins
  wire        rgmii_rx_clk;
  wire        rgmii_rx_ctl;
  wire  [3:0] rgmii_rxd;
  wire        rgmii_tx_clk;
  wire        rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;

  board_udp_host host (
    .rx_clk (rgmii_rx_clk),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .tx_clk (rgmii_tx_clk),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

  // units
  logic        bus_valid;
  logic        bus_write;
  logic [19:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_hit;
  logic [31:0] bus_rdata;
  logic        eth_reg_valid;
  logic        eth_reg_write;
  logic [19:0] eth_reg_addr;
  logic [31:0] eth_reg_wdata;
  logic        eth_reg_hit;
  logic [31:0] eth_reg_rdata;
  logic        unit_hit;
  logic [31:0] unit_rdata;
  logic        stack_hit;
  logic [31:0] stack_rdata;

  hostlink_core_unit u_core (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_hit   (bus_hit),
    .bus_rdata (bus_rdata)
  );

  hostlink_eth_unit u_eth (
    .eth_clk       (eth_clk),
    .eth_rst       (eth_rst),
    .eth_reg_valid (eth_reg_valid),
    .eth_reg_write (eth_reg_write),
    .eth_reg_addr  (eth_reg_addr),
    .eth_reg_wdata (eth_reg_wdata),
    .eth_reg_hit   (unit_hit),
    .eth_reg_rdata (unit_rdata)
  );

  // The testbench reaches the stack's register port itself only while the
  // session unit is idle, and its answer is kept from the session unit.
  logic        local_valid = 1'b0;
  logic        local_write = 1'b0;
  logic [19:0] local_addr = 20'h0;
  logic [31:0] local_wdata = 32'h0;
  logic [2:0]  local_answer = 3'b000;
  logic        local_hit;
  logic [31:0] local_rdata;
  logic        stack_valid;
  logic        stack_write;
  logic [19:0] stack_addr;
  logic [31:0] stack_wdata;

  assign stack_valid = eth_reg_valid | local_valid;
  assign stack_write = local_valid ? local_write : eth_reg_write;
  assign stack_addr = local_valid ? local_addr : eth_reg_addr;
  assign stack_wdata = local_valid ? local_wdata : eth_reg_wdata;
  assign eth_reg_hit = (unit_hit | stack_hit) & !local_answer[2];
  assign eth_reg_rdata = local_answer[2] ? 32'h0 : unit_rdata | stack_rdata;

  always @(posedge eth_clk)
    local_answer <= {local_answer[1:0], local_valid};

  task automatic local_access(input logic write, input logic [19:0] addr, input logic [31:0] data,
                              output logic hit, output logic [31:0] rdata);
    @(negedge eth_clk);
    while (eth_reg_valid)
      @(negedge eth_clk);
    local_valid = 1'b1;
    local_write = write;
    local_addr = addr;
    local_wdata = data;
    @(negedge eth_clk);
    local_valid = 1'b0;
    @(negedge eth_clk);
    hit = stack_hit;
    rdata = stack_rdata;
  endtask

  // stack and session unit
  localparam int CLIENTS = 3;

  logic                      rx_valid;
  logic                      rx_ready;
  logic [31:0]               rx_data;
  logic                      rx_first;
  logic                      rx_last;
  logic [47:0]               rx_src_mac;
  logic [47:0]               status_dst_mac;
  logic [47:0]               reply_dst_mac;
  logic [31:0]               rx_src_ip;
  logic [15:0]               rx_src_port;
  logic [15:0]               rx_bytes;
  logic [CLIENTS-1:0]        tx_request;
  logic [CLIENTS-1:0][31:0]  tx_dst_ip;
  logic [CLIENTS-1:0][15:0]  tx_dst_port;
  logic [CLIENTS-1:0][15:0]  tx_src_port;
  logic [CLIENTS-1:0][15:0]  tx_bytes;
  logic [CLIENTS-1:0]        tx_grant;
  logic [CLIENTS-1:0]        tx_valid;
  logic [CLIENTS-1:0]        tx_ready;
  logic [CLIENTS-1:0][31:0]  tx_data;
  logic                      reply_last;
  logic                      status_last;
  logic [31:0]               net_event_ip;
  logic [15:0]               net_event_port;
  wire                       phy_mdio;
  logic                      phy_mdc;
  logic                      phy_reset_n;
  logic                      core_access_reset;

  assign phy_mdio = 1'bz;

  eth_unit u_stack (
    .eth_clk      (eth_clk),
    .eth_clk90    (eth_clk90),
    .eth_rst      (eth_rst),
    .clock_lost   (clock_lost),
    .rgmii_rx_clk (rgmii_rx_clk),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_tx_clk (rgmii_tx_clk),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .phy_reset_n  (phy_reset_n),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .rx_first     (rx_first),
    .rx_last      (rx_last),
    .rx_src_mac   (rx_src_mac),
    .rx_src_ip    (rx_src_ip),
    .rx_src_port  (rx_src_port),
    .rx_bytes     (rx_bytes),
    .tx_request   (tx_request),
    .tx_dst_ip    (tx_dst_ip),
    .tx_dst_port  (tx_dst_port),
    .tx_src_port  (tx_src_port),
    .tx_bytes     (tx_bytes),
    .tx_grant     (tx_grant),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data),
    .status_dst_mac (status_dst_mac),
    .reply_dst_mac  (reply_dst_mac),
    .reg_valid    (stack_valid),
    .reg_write    (stack_write),
    .reg_addr     (stack_addr),
    .reg_wdata    (stack_wdata),
    .reg_hit      (stack_hit),
    .reg_rdata    (stack_rdata),
    .event_ip     (net_event_ip),
    .event_port   (net_event_port)
  );

  // The bus is registered once each way in board_top, hence three stages,
  // and a second lasts 10 us so that idle sessions age within a run.
  session_unit #(
    .BUS_STAGES    (3),
    .SECOND_CYCLES (1250)
  ) u_session (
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
    .reply_request   (tx_request[1]),
    .reply_grant     (tx_grant[1]),
    .reply_dst_mac   (reply_dst_mac),
    .reply_dst_ip    (tx_dst_ip[1]),
    .reply_dst_port  (tx_dst_port[1]),
    .reply_src_port  (tx_src_port[1]),
    .reply_bytes     (tx_bytes[1]),
    .reply_valid     (tx_valid[1]),
    .reply_ready     (tx_ready[1]),
    .reply_data      (tx_data[1]),
    .reply_last      (reply_last),
    .status_request  (tx_request[0]),
    .status_grant    (tx_grant[0]),
    .status_dst_mac  (status_dst_mac),
    .status_dst_ip   (tx_dst_ip[0]),
    .status_dst_port (tx_dst_port[0]),
    .status_src_port (tx_src_port[0]),
    .status_bytes    (tx_bytes[0]),
    .status_valid    (tx_valid[0]),
    .status_ready    (tx_ready[0]),
    .status_data     (tx_data[0]),
    .status_last     (status_last),
    .clock_lost      (clock_lost),
    .board_status    (8'h5A),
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

  // event client, one datagram of counting words per event_go
  logic [31:0] event_ip = 32'h0;
  logic [15:0] event_port = 16'h0;
  int          event_words = 0;
  logic        event_go = 1'b0;
  int          event_sent = 0;
  int          event_index;

  logic        event_request = 1'b0;
  logic        event_valid = 1'b0;
  logic [31:0] event_data = 32'h0;
  logic [31:0] event_dst_ip = 32'h0;
  logic [15:0] event_dst_port = 16'h0;
  logic [15:0] event_bytes = 16'h0;

  assign tx_request[2] = event_request;
  assign tx_valid[2] = event_valid;
  assign tx_data[2] = event_data;
  assign tx_dst_ip[2] = event_dst_ip;
  assign tx_dst_port[2] = event_dst_port;
  assign tx_src_port[2] = 16'h4C42;
  assign tx_bytes[2] = event_bytes;

  // The handshake runs in an always block, so that both simulators sample
  // grant and ready before the edge updates them.
  localparam int EVENT_IDLE = 0, EVENT_ASK = 1, EVENT_SEND = 2;
  int event_state = EVENT_IDLE;

  always @(posedge eth_clk)
    case (event_state)
      EVENT_IDLE:
        if (event_go) begin
          event_dst_ip <= event_ip;
          event_dst_port <= event_port;
          event_bytes <= 16'(4 * event_words);
          event_request <= 1'b1;
          event_state <= EVENT_ASK;
        end
      EVENT_ASK:
        if (tx_grant[2]) begin
          event_request <= 1'b0;
          event_valid <= 1'b1;
          event_index <= 0;
          event_data <= 32'hE0000000 + 32'(event_sent << 16);
          event_state <= EVENT_SEND;
        end
      default:
        if (event_valid && tx_ready[2]) begin
          event_index <= event_index + 1;
          event_data <= 32'hE0000000 + 32'(event_sent << 16) + 32'(event_index + 1);
          if (event_index + 1 == event_words) begin
            event_valid <= 1'b0;
            event_sent <= event_sent + 1;
            event_go <= 1'b0;
            event_state <= EVENT_IDLE;
            $display("%t event datagram %0d of %0d words taken", $realtime, event_sent + 1, event_words);
          end
        end
    endcase

  // ledger of operations the host saw executed

  logic [31:0] written_addr [$];
  logic [31:0] written_data [$];
  logic [31:0] popped_core [$];
  logic [31:0] popped_eth [$];
  logic [31:0] write_serial = 32'h5E000000;

  function automatic logic [31:0] next_data();
    write_serial++;
    return write_serial;
  endfunction

  // A request from identity id, the records already added. An outcome left
  // unknown by a lost session is settled from the units' own logs, which
  // stand for a read of the board's state, and the request is sent again
  // only if it did not run.
  int unknown_outcomes = 0;

  task automatic request(input int id, input string what, input logic failure_allowed = 1'b0);
    logic ok;
    logic settled;
    settled = 1'b0;
    while (!settled) begin
      host.failure_allowed = failure_allowed;
      host.use_identity(id);
      host.send();
      host.wait_identity(id, 1000.0, ok);
      host.failure_allowed = 1'b0;
      if (host.outcome_unknown[id]) begin
        unknown_outcomes++;
        if (request_ran(id)) begin
          $display("%t %s from host %0d ran before its session was lost", $realtime, what, id);
          note_lost_results(id);
          settled = 1'b1;
        end else begin
          $display("%t %s from host %0d did not run, sent again", $realtime, what, id);
          for (int r = 0; r < host.job_count[id]; r++)
            host.add(host.job_addr[id][r], host.job_data[id][r]);
        end
      end else begin
        settled = 1'b1;
        if (!ok)
          fail($sformatf("no reply to %s from host %0d", what, id));
        else
          note_results(id);
      end
    end
  endtask

  // writes carry unique data, so one found at its unit shows that the request ran
  function automatic logic request_ran(input int id);
    for (int r = 0; r < host.job_count[id]; r++)
      if (!host.job_addr[id][r][31]) begin
        for (int i = 0; i < u_core.write_log_data.size(); i++)
          if (u_core.write_log_data[i] == host.job_data[id][r])
            return 1'b1;
        for (int i = 0; i < u_eth.write_log_data.size(); i++)
          if (u_eth.write_log_data[i] == host.job_data[id][r])
            return 1'b1;
        return 1'b0;
      end
    return 1'b0;
  endfunction

  task automatic note_lost_results(input int id);
    for (int r = 0; r < host.job_count[id]; r++) begin
      logic [31:0] addr;
      addr = host.job_addr[id][r];
      if (!addr[31]) begin
        written_addr.push_back({12'h0, addr[19:0]});
        written_data.push_back(host.job_data[id][r]);
      end else if (addr[19:0] == CORE_POP) begin
        popped_core.push_back(32'(popped_core.size() + 1));
      end else if (addr[19:0] == ETH_POP) begin
        popped_eth.push_back(32'h50000000 + 32'(popped_eth.size() + 1));
      end
    end
  endtask

  task automatic note_results(input int id);
    for (int r = 0; r < host.job_count[id]; r++) begin
      logic [31:0] addr;
      addr = host.job_addr[id][r];
      if (host.result_addr[id][r][30])
        continue;
      if (!addr[31]) begin
        written_addr.push_back({12'h0, addr[19:0]});
        written_data.push_back(host.job_data[id][r]);
      end else if (addr[19:0] == CORE_POP) begin
        popped_core.push_back(host.result_data[id][r]);
      end else if (addr[19:0] == ETH_POP) begin
        popped_eth.push_back(host.result_data[id][r]);
      end
    end
  endtask

  task automatic write_read(input int id, input logic [19:0] addr, input string what);
    logic [31:0] data;
    data = next_data();
    host.add({12'h0, addr}, data);
    host.add(READ | addr, 32'h0);
    request(id, what);
    if (host.result_data[id][1] !== data)
      fail($sformatf("%s: read %h after writing %h", what, host.result_data[id][1], data));
  endtask

  task automatic expect_read(input int id, input int r, input logic [31:0] want, input string what);
    if (host.result_addr[id][r][30])
      fail($sformatf("%s: record %0d failed", what, r));
    else if (host.result_data[id][r] !== want)
      fail($sformatf("%s: record %0d read %h, expected %h", what, r, host.result_data[id][r], want));
  endtask

  task automatic expect_failed(input int id, input int r, input string what, input int status = -1);
    if (!host.result_addr[id][r][30])
      fail($sformatf("%s: record %0d did not fail, read %h", what, r, host.result_data[id][r]));
    else if (status >= 0 && host.result_status[id][r] != 4'(status))
      fail($sformatf("%s: record %0d failed with status %0d, %0d expected", what, r, host.result_status[id][r],
                     status));
  endtask

  // a read through the protocol, for the session and network registers
  task automatic read_register(input int id, input logic [19:0] addr, output logic [31:0] value);
    host.add(READ | addr, 32'h0);
    request(id, $sformatf("read of %h", addr));
    value = host.result_data[id][0];
  endtask

  // Every write must appear exactly once at its unit, and every pop value
  // exactly once at the host.
  logic [31:0] unit_addr [$];
  logic [31:0] unit_data [$];

  task automatic check_ledger();
    int found;
    for (int i = 0; i < u_core.write_log_addr.size(); i++) begin
      unit_addr.push_back(u_core.write_log_addr[i]);
      unit_data.push_back(u_core.write_log_data[i]);
    end
    for (int i = 0; i < u_eth.write_log_addr.size(); i++) begin
      unit_addr.push_back(u_eth.write_log_addr[i]);
      unit_data.push_back(u_eth.write_log_data[i]);
    end
    foreach (written_addr[i]) begin
      found = 0;
      foreach (unit_addr[j])
        if (unit_addr[j] == written_addr[i] && unit_data[j] == written_data[i])
          found++;
      if (found != 1)
        fail($sformatf("write of %h to %h executed %0d times", written_data[i], written_addr[i], found));
    end
    if (unit_addr.size() != written_addr.size())
      fail($sformatf("%0d writes at the units, %0d acknowledged to the hosts", unit_addr.size(),
                     written_addr.size()));
    if (u_core.pops != popped_core.size())
      fail($sformatf("%0d pops of the core FIFO, %0d acknowledged", u_core.pops, popped_core.size()));
    if (u_eth.pops != popped_eth.size())
      fail($sformatf("%0d pops of the eth_clk FIFO, %0d acknowledged", u_eth.pops, popped_eth.size()));
    foreach (popped_core[i])
      if (popped_core[i] != 32'(i + 1))
        fail($sformatf("core pop %0d returned %h", i, popped_core[i]));
    foreach (popped_eth[i])
      if (popped_eth[i] != 32'h50000000 + 32'(i + 1))
        fail($sformatf("eth_clk pop %0d returned %h", i, popped_eth[i]));
    if (u_core.overlaps != 0)
      fail($sformatf("%0d core accesses while one was in progress", u_core.overlaps));
    if (u_core.accesses_in_reset != 0)
      fail($sformatf("%0d core accesses during the core reset", u_core.accesses_in_reset));
    $display("%t ledger: %0d writes, %0d core pops, %0d eth_clk pops", $realtime, written_addr.size(),
             popped_core.size(), popped_eth.size());
  endtask

  // cases

  task automatic case_ping();
    logic ok;
    host.echo_corrupt = plant == "echo";
    host.ping(0, 32, 50.0, ok);
    if (!ok)
      fail("no echo reply to a 32-byte ping");
    host.ping(1, 1000, 50.0, ok);
    if (!ok)
      fail("no echo reply to a 1000-byte ping");
    if (host.echo_replies_seen != 2)
      fail($sformatf("%0d echo replies for 2 requests", host.echo_replies_seen));
  endtask

  task automatic case_arp();
    logic ok;
    int asked;
    host.arp_request(2, 50.0, ok);
    if (!ok)
      fail("no ARP reply with the board address");

    // the board asks for a host it has not heard from before its reply
    asked = host.arp_requests_seen;
    event_send(3, 64);
    wait_event(1, 200.0);
    if (host.arp_requests_seen == asked)
      fail("the board sent no ARP request for a new destination");
    if (host.event_datagram_bytes.size() == 1) begin
      if (host.event_datagram_bytes[0] != 256 || host.event_destination[0] != host.host_ip[3])
        fail($sformatf("event datagram of %0d bytes to %h", host.event_datagram_bytes[0], host.event_destination[0]));
      for (int i = 0; i < 64 && i < host.event_word.size(); i++)
        if (host.event_word[i] != 32'hE0000000 + 32'(i) + (plant == "event_word"))
          fail($sformatf("event word %0d is %h", i, host.event_word[i]));
    end
  endtask

  task automatic case_regs();
    write_read(0, SCRATCH, "SCRATCH");
    host.add(READ | BOARD_ID, 32'h0);
    host.add(READ | MIDDLE_READ, 32'h0);
    host.add(READ | SLOW_READ, 32'h0);
    request(0, "reads at 4, 5 and 6 cycles");
    expect_read(0, 0, 32'h4C410001, "BOARD_ID");
    expect_read(0, 1, 32'hA5000000 | MIDDLE_READ, "answer in cycle 5");
    expect_read(0, 2, 32'hA5000000 | SLOW_READ, "answer in cycle 6");

    for (int i = 0; i < 8; i++) begin
      host.add({12'h0, CORE_MEMORY + 20'(i)}, next_data());
      host.add(READ | CORE_POP, 32'h0);
    end
    request(0, "writes and pops");
    for (int i = 0; i < 8; i++)
      expect_read(0, 2 * i + 1, u_core.pop_value - 32'(7 - i), "pop");

    write_read(0, ETH_CONTROL, "eth_clk control");
    host.add(READ | BOOT_STATUS, 32'h0);
    host.add(READ | ETH_POP, 32'h0);
    request(0, "eth_clk reads");
    expect_read(0, 0, 32'hB0070001, "eth_clk status");

    // A late answer and an unmapped address fail, and the records behind
    // a failed one are not executed.
    host.add(READ | LATE_READ, 32'h0);
    host.add({12'h0, SCRATCH}, 32'hDEAD0001);
    request(0, "answer in cycle 7", 1'b1);
    expect_failed(0, 0, "answer in cycle 7", 1);
    expect_failed(0, 1, "write after a failed record", 5);
    host.add(READ | EARLY_READ, 32'h0);
    host.add({12'h0, SCRATCH}, 32'hDEAD0002);
    request(0, "answer in cycle 3", 1'b1);
    expect_failed(0, 0, "answer in cycle 3", 1);
    expect_failed(0, 1, "write after a failed record", 5);
    host.add(READ | 32'h000F0000, 32'h0);
    host.add(READ | ETH_POP, 32'h0);
    request(0, "unmapped core address", 1'b1);
    expect_failed(0, 0, "unmapped core address", 1);
    expect_failed(0, 1, "pop after a failed record", 5);
    host.add(READ | 32'h000070FF, 32'h0);
    host.add(READ | CORE_POP, 32'h0);
    request(0, "unmapped eth_clk address", 1'b1);
    expect_failed(0, 0, "unmapped eth_clk address", 1);
    expect_failed(0, 1, "pop after a failed record", 5);

    // requests refused whole execute nothing
    host.add({12'h0, SCRATCH}, 32'hDEAD0004);
    host.add_block(RAW_SAMPLE, 256);
    host.add_block(RAW_SAMPLE, 110);
    request(0, "reply beyond 1,472 bytes", 1'b1);
    if (host.reply_status[0] != 8'd1)
      fail($sformatf("REPLY status %0d for a reply beyond 1,472 bytes", host.reply_status[0]));
    host.add({12'h0, SCRATCH}, 32'hDEAD0005);
    host.add_operation(32'h40000003, 1'b0, 32'h0);
    request(0, "unknown operation code", 1'b1);
    if (host.reply_status[0] != 8'd2)
      fail($sformatf("REPLY status %0d for an unknown operation code", host.reply_status[0]));
    host.add({12'h0, SCRATCH}, 32'hDEAD0006);
    host.add_operation(32'h10000003, 1'b0, 32'h0);
    request(0, "write without its data word", 1'b1);
    if (host.reply_status[0] != 8'd2)
      fail($sformatf("REPLY status %0d for a write without its data word", host.reply_status[0]));
    host.add_block(RAW_SAMPLE, 256);
    host.add_block(RAW_SAMPLE, 106);
    request(0, "reply of exactly 1,472 bytes");
    if (host.reply_status[0] != 8'd0)
      fail($sformatf("REPLY status %0d for a reply of 1,472 bytes", host.reply_status[0]));
  endtask

  task automatic case_block();
    host.add_block(RAW_SAMPLE + 20'h123, 256);
    request(0, "block read of 256 raw samples");
    for (int i = 0; i < 256; i++)
      expect_read(0, i, u_core.raw_sample(RAW_SAMPLE + 20'h123 + 20'(i)), $sformatf("raw sample %0d", i));
    for (int i = 0; i < 64; i++)
      host.add({12'h0, PAGE_BUFFER + 20'(i)}, next_data());
    request(0, "page buffer writes");
    host.add_block(PAGE_BUFFER, 64);
    request(0, "block read of the page buffer");
    for (int i = 0; i < 64; i++)
      expect_read(0, i, u_eth.page[i], $sformatf("page word %0d", i));
    host.add_block(HOST_BUF, 128);
    host.add(READ | SCRATCH, 32'h0);
    request(0, "block read of HOST_BUF and a read");
    for (int i = 0; i < 128; i++)
      expect_read(0, i, u_core.buffer[i], $sformatf("HOST_BUF word %0d", i));
  endtask

  // Murphi counterexamples

  task automatic pop_request(input int id, input string what);
    host.add(READ | CORE_POP, 32'h0);
    request(id, what);
  endtask

  task automatic write_request(input int id, input string what);
    host.add({12'h0, SCRATCH}, next_data());
    request(id, what);
  endtask

  task automatic case_held_open();
    logic [31:0] repeats;
    host.next_sequence[0] = 0;
    host.hold_copy_next[8'h01] = 1;
    host.hold_copy_next[8'h02] = 1;
    pop_request(0, "request 0");
    host.release_held_type(8'h01);
    #5000000;
    if (plant == "late_reply")
      for (int k = 0; k < 16; k++)
        host.kept_sum[k] = ~host.kept_sum[k];
    host.release_held_type(8'h02);
    #5000000;
    if (host.late_copies[0] != 2)
      fail($sformatf("%0d late copies, the OPEN_REPLY and the cached REPLY expected", host.late_copies[0]));
    write_request(0, "request 1");
    read_register(0, 20'h07102, repeats);
    if (repeats != 1)
      fail($sformatf("SESSION_REPEATS %0d, one repeat answered from the cache", repeats));
  endtask

  // The next session opens at 0 without a CLOSE. One held copy of the old
  // request 0 arrives after the new OPEN, the other after the new request 0.
  task automatic case_no_session_id();
    int late;
    host.next_sequence[0] = 0;
    host.hold_copy_next[8'h02] = 2;
    pop_request(0, "request 0");
    write_request(0, "request 1");
    host.open_session(0, 0);
    late = host.late_copies[0];
    host.release_held_type(8'h02);
    #5000000;
    pop_request(0, "request 0 of the second session");
    host.release_held_type(8'h02);
    #5000000;
    write_request(0, "request 1 of the second session");
    if (host.late_copies[0] != late + 2)
      fail($sformatf("%0d of the two held requests answered", host.late_copies[0] - late));
  endtask

  task automatic case_switch_at_open();
    host.next_sequence[0] = 0;
    host.hold_copy_next[8'h01] = 1;
    pop_request(0, "request 0");
    host.lose_next[8'h82] = 1;
    host.timeout_us[0] = 30.0;
    host.add({12'h0, SCRATCH}, next_data());
    host.use_identity(0);
    host.send();
    #3000000;
    host.release_held_type(8'h01);
    begin
      logic ok;
      host.wait_identity(0, 500.0, ok);
      if (!ok)
        fail("no reply to request 1");
      else
        note_results(0);
    end
    host.timeout_us[0] = 100.0;
    pop_request(0, "request 2");
  endtask

  task automatic case_shared_session();
    host.next_sequence[0] = 0;
    host.next_sequence[1] = 0;
    host.host_ip[1] = host.host_ip[0];
    host.host_mac[1] = host.host_mac[0];
    pop_request(1, "host 1 request 0");
    host.lose_next[8'h82] = 1;
    host.timeout_us[1] = 40.0;
    host.add({12'h0, SCRATCH}, next_data());
    host.use_identity(1);
    host.send();
    pop_request(0, "host 0 request 0");
    begin
      logic ok;
      host.wait_identity(1, 500.0, ok);
      if (!ok)
        fail("no reply to host 1 request 1");
      else
        note_results(1);
    end
    if (host.resends[1] == 0)
      fail("host 1 did not repeat request 1");
  endtask

  task automatic case_two_hosts();
    logic ok;
    host.next_sequence[0] = 17;
    host.next_sequence[1] = 17;
    host.host_port[1] = host.host_port[0];
    for (int round = 0; round < 6; round++) begin
      for (int id = 0; id < 2; id++) begin
        host.add({12'h0, CORE_MEMORY + 20'(16 * id + round)}, next_data());
        host.add(READ | CORE_POP, 32'h0);
        host.add(READ | ETH_POP, 32'h0);
        host.use_identity(id);
        host.send();
      end
      for (int id = 0; id < 2; id++) begin
        host.wait_identity(id, 500.0, ok);
        if (!ok)
          fail($sformatf("host %0d round %0d without reply", id, round));
        else
          note_results(id);
      end
    end
  endtask

  // Four sessions fill the table. A fifth OPEN is refused, gets the entry
  // of a closed session, and later evicts a session idle beyond the limit,
  // whose next request then has an unknown outcome.
  task automatic case_table_full();
    logic        ok;
    logic [31:0] value;
    for (int id = 0; id < 4; id++)
      write_request(id, $sformatf("host %0d", id));
    host.add(READ | SCRATCH, 32'h0);
    host.use_identity(4);
    host.failure_allowed = 1'b1;
    host.send();
    host.wait_identity(4, 200.0, ok);
    host.failure_allowed = 1'b0;
    if (!host.open_refused[4])
      fail("a fifth session was opened with four in use");
    host.close_session(2, ok);
    if (!ok)
      fail("CLOSE of host 2 not answered with status 0");
    write_request(4, "host 4 after a CLOSE");

    // a second lasts 10 us here, so host 3 turns idle after 20 to 30 us
    host.add({12'h0, 20'h0710E}, 32'd2);
    request(0, "SESSION_IDLE_LIMIT write");
    for (int round = 0; round < 8; round++) begin
      for (int id = 0; id < 5; id++)
        if (id != 2 && id != 3)
          write_request(id, $sformatf("host %0d round %0d", id, round));
      #4000000;
    end
    write_request(5, "host 5 evicting host 3");
    if (host.open_refused[5])
      fail("host 5 found the table full with host 3 idle");
    host.close_session(5, ok);
    write_request(3, "host 3 after its eviction");
    if (host.no_sessions[3] != 1 || unknown_outcomes != 1)
      fail($sformatf("host 3 got %0d NO_SESSION and %0d unknown outcomes, one each expected", host.no_sessions[3],
                     unknown_outcomes));
    read_register(0, 20'h07107, value);
    if (value != 1)
      fail($sformatf("SESSION_EVICTIONS %0d, one eviction made", value));
    read_register(0, 20'h07105, value);
    if (value != 1)
      fail($sformatf("SESSION_TABLE_FULL %0d, one refusal made", value));
  endtask

  // An entry that holds only a pending ID is taken by the OPEN of another
  // key, and its host's request then gets NO_SESSION with status 0, opens
  // again and runs once. A CLOSE with a pending ID frees its entry.
  task automatic case_pending_taken();
    logic        ok;
    logic [31:0] value;
    for (int id = 0; id < 3; id++)
      write_request(id, $sformatf("host %0d", id));
    host.open_session(3, host.next_sequence[3]);
    write_request(4, "host 4 taking the pending entry");
    if (host.open_refused[4])
      fail("host 4 found the table full with an entry holding only a pending ID");
    host.close_session(2, ok);
    write_request(3, "host 3 after its pending entry was taken");
    if (host.no_sessions[3] != 1 || unknown_outcomes != 0)
      fail($sformatf("host 3 got %0d NO_SESSION and %0d unknown outcomes, one NO_SESSION with status 0 expected",
                     host.no_sessions[3], unknown_outcomes));
    host.close_session(3, ok);
    host.open_session(5, host.next_sequence[5]);
    if (host.open_refused[5])
      fail("host 5 found the table full after a CLOSE");
    host.close_session(5, ok);
    if (!ok)
      fail("CLOSE with a pending ID not answered with status 0");
    write_request(2, "host 2 in the entry that host 5 freed");
    read_register(0, 20'h07106, value);
    if (value != 3)
      fail($sformatf("SESSION_CLOSES %0d, three closes made", value));
  endtask

  task automatic case_core_reset();
    logic [31:0] bridge;
    write_request(0, "before the core reset");
    @(negedge core_clk);
    core_rst = 1'b1;
    host.add(READ | SCRATCH, 32'h0);
    host.add({12'h0, SCRATCH}, 32'hDEAD0003);
    request(0, "core read in reset", 1'b1);
    expect_failed(0, 0, "core read in reset", 2);
    expect_failed(0, 1, "write after a failed record", 5);
    host.add({12'h0, ETH_CONTROL}, next_data());
    host.add(READ | BOOT_STATUS, 32'h0);
    request(0, "eth_clk access with the core in reset");
    expect_read(0, 1, 32'hB0070001, "eth_clk status");
    read_register(0, 20'h0710F, bridge);
    if (!bridge[0])
      fail($sformatf("SESSION_BRIDGE %h with the core in reset", bridge));
    @(negedge core_clk);
    core_rst = 1'b0;
    #1000000;
    write_read(0, SCRATCH, "after the core reset");
  endtask

  // The write that times out still takes place when core_clk runs again,
  // and exactly once.
  task automatic case_core_stopped();
    logic [31:0] data;
    logic [31:0] bridge;
    int          found;
    write_request(0, "before core_clk stops");
    core_clk_run = 1'b0;
    data = next_data();
    host.add({12'h0, SCRATCH}, data);
    host.add(READ | CORE_POP, 32'h0);
    request(0, "core write with core_clk stopped", 1'b1);
    expect_failed(0, 0, "core write with core_clk stopped", 3);
    expect_failed(0, 1, "pop after a failed record", 5);
    host.add(READ | SCRATCH, 32'h0);
    request(0, "core read after the time-out", 1'b1);
    expect_failed(0, 0, "core read after the time-out", 4);
    host.add(READ | BOOT_STATUS, 32'h0);
    request(0, "eth_clk read with core_clk stopped");
    expect_read(0, 0, 32'hB0070001, "eth_clk status");
    read_register(0, 20'h0710F, bridge);
    if (!bridge[1])
      fail($sformatf("SESSION_BRIDGE %h with an access timed out", bridge));
    core_clk_run = 1'b1;
    #2000000;
    found = 0;
    for (int i = 0; i < u_core.write_log_data.size(); i++)
      found += u_core.write_log_data[i] == data;
    if (found != 1)
      fail($sformatf("the timed-out write took place %0d times after core_clk returned", found));
    written_addr.push_back({12'h0, SCRATCH});
    written_data.push_back(data);
    read_register(0, 20'h0710F, bridge);
    if (bridge[1])
      fail($sformatf("SESSION_BRIDGE %h after core_clk returned", bridge));
    read_register(0, 20'h0710A, bridge);
    if (bridge != 1)
      fail($sformatf("SESSION_TIMEOUTS %0d, one time-out made", bridge));
    write_read(0, SCRATCH, "after core_clk runs again");
  endtask

  // The first status SFD leaves 8 ns x (1 + r + max(31, n + 23)) + 2 ns
  // after the clock_lost edge at the latest, r being the cycles from the edge
  // to the session unit's status request and n the payload words, and each
  // further one follows 92 cycles later, because the status slot is loaded
  // again only after its frame has left (Ethernet manual, clock loss).
  localparam int STATUS_REQUEST_CYCLES = 4;
  localparam int STATUS_PAYLOAD_BYTES  = 16;
  localparam int STATUS_REPEAT_CYCLES  = 92;

  function automatic real status_bound_ns(input int k);
    int words;
    words = (STATUS_PAYLOAD_BYTES + 3) / 4;
    return 8.0 * (1 + STATUS_REQUEST_CYCLES + (words + 23 > 31 ? words + 23 : 31)) + 2.0 +
           8.0 * STATUS_REPEAT_CYCLES * k;
  endfunction

  // STATUS carries the board status, the session ID, the losses and the
  // time of the loss in microseconds since eth_rst
  real eth_release_time = 0.0;

  task automatic check_status(input int k, input int id, input int losses, input real edge_time);
    logic [31:0] word [0:3];
    int          first;
    real         loss_us;
    first = 0;
    for (int i = 0; i < k; i++)
      first += host.status_message_words[i];
    for (int w = 0; w < 4; w++)
      word[w] = host.status_word[first + w];
    loss_us = (edge_time - eth_release_time) / 1.0e6;
    if (word[0][23:16] != 8'h5A)
      fail($sformatf("STATUS board status %h", word[0][23:16]));
    if (word[1] != host.session_id[id])
      fail($sformatf("STATUS to host %0d with session %h, its session is %h", id, word[1], host.session_id[id]));
    if (word[2] != 32'(losses) + (plant == "status_count"))
      fail($sformatf("STATUS counts %0d losses, %0d made", word[2], losses));
    if (real'(word[3]) < loss_us - 1.0 || real'(word[3]) > loss_us + 1.0)
      fail($sformatf("STATUS time %0d us, the loss came %0.2f us after eth_rst", word[3], loss_us));
  endtask

  // The specification's 10 us count from the last bunch clock edge, and
  // clock_lost rises up to 2.8 us after it (clock plan, Clock loss).
  localparam real LOSS_DETECTION_NS = 2800.0;

  // The first loss comes 2 us into a long reply, in its payload, and the
  // second 100 ns into the next one, in its header.
  task automatic case_clock_lost(input logic bound_checked);
    logic ok;
    real  edge_time;
    int   statuses;
    int   frames;

    for (int id = 3; id >= 0; id--)
      write_request(id, $sformatf("host %0d opens", id));
    for (int loss = 1; loss <= 2; loss++) begin
      host.fcs_errors_allowed = loss;
      host.add_block(RAW_SAMPLE, 256);
      host.add_block(RAW_SAMPLE + 20'h400, 96);
      statuses = host.status_message_words.size();
      frames = host.frames_received;
      host.use_identity(0);
      host.send();

      while (!(host.frames_received == frames && host.in_frame && host.in_count > (loss == 1 ? 200 : 0)))
        @(posedge eth_clk);
      #((loss == 1 ? 2000 : 100) * 1000);
      edge_time = $realtime;
      clock_lost = 1'b1;
      if (plant == "cut_bytes") begin
        while (host.fcs_errors < loss)
          @(posedge eth_clk);
        host.cut_frame_byte[100] = ~host.cut_frame_byte[100];
      end
      host.wait_identity(0, 500.0, ok);
      if (!ok)
        fail($sformatf("no reply after cut %0d", loss));
      else
        note_results(0);
      for (int i = 0; i < 256; i++)
        expect_read(0, i, u_core.raw_sample(RAW_SAMPLE + 20'(i)), $sformatf("raw sample %0d", i));
      for (int i = 0; i < 96; i++)
        expect_read(0, 256 + i, u_core.raw_sample(RAW_SAMPLE + 20'h400 + 20'(i)),
                    $sformatf("raw sample %0d", 1024 + i));

      if (host.fcs_errors != loss)
        fail($sformatf("%0d frames with a bad FCS after %0d losses", host.fcs_errors, loss));
      if (host.cut_resent != loss)
        fail($sformatf("cut frame %0d was not sent again", loss));
      if (host.status_message_words.size() - statuses != 4)
        fail($sformatf("%0d status messages for four open sessions", host.status_message_words.size() - statuses));
      for (int k = statuses; k < host.status_sfd_time.size(); k++) begin
        real delay_ns;
        delay_ns = (host.status_sfd_time[k] - edge_time) / 1000.0;
        $display("%t loss %0d, status message %0d to host %0d, SFD %0.1f ns after the clock_lost edge, bound %0.1f ns",
                 $realtime, loss, k - statuses, host.status_identity[k], delay_ns, status_bound_ns(k - statuses));
        if (bound_checked && delay_ns > status_bound_ns(k - statuses))
          fail($sformatf("status SFD %0.1f ns after the edge, bound %0.1f ns", delay_ns,
                         status_bound_ns(k - statuses)));
        if (delay_ns > 10000.0 - LOSS_DETECTION_NS)
          fail($sformatf("status SFD %0.1f ns after the edge, beyond the specification's 10 us", delay_ns));
        if (host.status_sfd_time[k] > host.cut_resent_time)
          fail("a status message came after the cut frame was sent again");
        check_status(k, host.status_identity[k], loss, edge_time);
      end
      clock_lost = 1'b0;
      #5000000;
    end
    write_request(1, "host 1 after the losses");
  endtask

  // Hosts 0 to 2 run a request each and host 3 only opens, so the table
  // holds four keys and the ARP cache their four addresses. The ARP request
  // of host 4 then takes the oldest cache entry, that of host 0 (Ethernet
  // manual, ARP cache), before the clock loss.
  localparam real STATUS_TIMEOUT_US = 50.0;
  localparam real RELOCK_ANSWER_US = 200.0;

  task automatic case_status_arp();
    logic        ok;
    logic        echo_ok;
    logic        request_ok;
    logic [31:0] data;
    real         edge_time;
    real         started;
    int          statuses;
    int          frames;
    int          arp_requests;
    int          messages [0:3];

    for (int id = 0; id < 3; id++)
      write_request(id, $sformatf("host %0d opens", id));
    host.open_session(3, host.next_sequence[3]);
    if (host.open_refused[3])
      fail("host 3 found the table full");

    arp_requests = host.arp_request_target.size();
    host.arp_request(4, 50.0, ok);
    if (!ok)
      fail("no ARP reply to host 4");
    #2000000;

    // clock loss with the line idle
    statuses = host.status_message_words.size();
    frames = host.frames_received;
    edge_time = $realtime;
    clock_lost = 1'b1;
    while (host.status_message_words.size() - statuses < 4 && $realtime - edge_time < STATUS_TIMEOUT_US * 1.0e6)
      #100000;
    #5000000;
    if (host.frames_received == frames)
      fail($sformatf("no frame left the pins within %0.0f us of the clock_lost edge", STATUS_TIMEOUT_US + 5.0));
    if (host.status_message_words.size() - statuses != 4)
      fail($sformatf("%0d STATUS messages within %0.0f us of the clock_lost edge, one for each of four entries",
                     host.status_message_words.size() - statuses, STATUS_TIMEOUT_US + 5.0));
    for (int id = 0; id < 4; id++)
      messages[id] = 0;
    for (int k = statuses; k < host.status_sfd_time.size(); k++) begin
      real delay_ns;
      int  id;
      id = host.status_identity[k];
      delay_ns = (host.status_sfd_time[k] - edge_time) / 1000.0;
      $display("%t status message %0d to host %0d, SFD %0.1f ns after the clock_lost edge", $realtime, k - statuses,
               id, delay_ns);
      if (id > 3)
        fail($sformatf("STATUS to host %0d, which has no table entry", id));
      else
        messages[id]++;
      if (delay_ns > 10000.0 - LOSS_DETECTION_NS)
        fail($sformatf("STATUS to host %0d %0.1f ns after the edge, beyond the specification's 10 us", id, delay_ns));
      check_status(k, id, 1, edge_time);
    end
    for (int id = 0; id < 4; id++)
      if (messages[id] != 1)
        fail($sformatf("%0d STATUS messages to host %0d, one expected", messages[id], id));

    // relock, then an echo of host 4 and a request of host 1
    clock_lost = 1'b0;
    data = next_data();
    started = $realtime;
    fork
      host.ping(4, 64, RELOCK_ANSWER_US, echo_ok);
      begin
        host.add({12'h0, SCRATCH}, data);
        host.add(READ | SCRATCH, 32'h0);
        host.use_identity(1);
        host.send();
        host.wait_identity(1, RELOCK_ANSWER_US - ($realtime - started) / 1.0e6, request_ok);
      end
    join
    if (!echo_ok)
      fail($sformatf("echo request of host 4 not answered correctly within %0.0f us after the relock",
                     RELOCK_ANSWER_US));
    if (!request_ok) begin
      fail($sformatf("no reply to host 1 within %0.0f us after the relock", RELOCK_ANSWER_US));
    end else begin
      note_results(1);
      expect_read(1, 1, data, "host 1 after the relock");
    end

    // The board may ask only for the address of a table entry. The host
    // model answers for its own addresses and checks the format.
    for (int k = arp_requests; k < host.arp_request_target.size(); k++) begin
      int id;
      id = host.identity_of_ip(host.arp_request_target[k]);
      $display("%t ARP request %0d of the board for %h, SFD %0.1f ns after the clock_lost edge", $realtime,
               k - arp_requests, host.arp_request_target[k], (host.arp_request_time[k] - edge_time) / 1000.0);
      if (id < 0 || id > 3)
        fail($sformatf("ARP request for %h, which is not a table entry", host.arp_request_target[k]));
    end
  endtask

  // STATUS counts a clock_lost that is high when eth_rst ends as one loss
  // (Protocols, Status datagrams), so the first loss after it reports 2.
  // The table is still empty at the release, and no datagram goes out for it.
  task automatic case_lost_at_release();
    real edge_time;
    int  messages [0:3];

    // eth_rst ends with clock_lost high
    clock_lost = 1'b1;
    #1000000;
    @(negedge eth_clk);
    eth_rst = 1'b1;
    repeat (20) @(negedge eth_clk);
    eth_rst = 1'b0;
    eth_release_time = $realtime;
    #2000000;

    for (int id = 3; id >= 0; id--)
      write_request(id, $sformatf("host %0d opens", id));

    // relock
    clock_lost = 1'b0;
    #5000000;
    if (host.status_message_words.size() != 0)
      fail($sformatf("%0d STATUS messages before the first loss after eth_rst", host.status_message_words.size()));

    // one loss with the line idle
    edge_time = $realtime;
    clock_lost = 1'b1;
    while (host.status_message_words.size() < 4 && $realtime - edge_time < STATUS_TIMEOUT_US * 1.0e6)
      #100000;
    #5000000;
    if (host.status_message_words.size() != 4)
      fail($sformatf("%0d STATUS messages for four open sessions", host.status_message_words.size()));
    for (int id = 0; id < 4; id++)
      messages[id] = 0;
    for (int k = 0; k < host.status_sfd_time.size(); k++) begin
      int id;
      id = host.status_identity[k];
      $display("%t status message %0d to host %0d, SFD %0.1f ns after the clock_lost edge", $realtime, k, id,
               (host.status_sfd_time[k] - edge_time) / 1000.0);
      if (id < 0 || id > 3)
        fail($sformatf("STATUS to host %0d, which has no table entry", id));
      else
        messages[id]++;
      check_status(k, id, 2, edge_time);
    end
    for (int id = 0; id < 4; id++)
      if (messages[id] != 1)
        fail($sformatf("%0d STATUS messages to host %0d, one expected", messages[id], id));
    clock_lost = 1'b0;
  endtask

  // resets in mid-traffic

  logic traffic_on = 1'b0;
  int   traffic_requests = 0;

  // host 0 sends requests while traffic_on is set
  initial
    forever begin
      while (!traffic_on)
        @(posedge eth_clk);
      while (traffic_on) begin
        host.add({12'h0, CORE_MEMORY + 20'h80 + 20'(traffic_requests % 64)}, next_data());
        host.add(READ | CORE_POP, 32'h0);
        host.add(READ | ETH_POP, 32'h0);
        request(0, $sformatf("traffic request %0d", traffic_requests));
        traffic_requests++;
      end
    end

  // A request of host 0 that is 30 bytes onto the pins is lost in the
  // reset rather than executed.
  task automatic wait_request_on_wire();
    while (!(host.transmit_active && host.transmit_type == 8'h02 && host.transmit_byte > 30))
      @(posedge eth_clk);
  endtask

  // A frame already queued waits for the end of the receive reset, so that
  // its first nibble is sampled at the first rgmii_rx_clk edge after it.
  logic  receive_watch = 1'b0;
  logic  receive_ping_held = 1'b0;
  string receive_what;

  // no transfer while eth_rst has been high for a whole cycle
  logic eth_rst_seen = 1'b0;

  always @(posedge eth_clk) begin
    if (eth_rst && eth_rst_seen && (rx_valid || tx_grant != '0 || tx_ready != '0 || stack_hit || eth_reg_valid))
      fail($sformatf("transfer during eth_rst: rx_valid %b, tx_grant %b, tx_ready %b, reg_hit %b, eth_reg_valid %b",
                     rx_valid, tx_grant, tx_ready, stack_hit, eth_reg_valid));
    eth_rst_seen <= eth_rst;
  end

  initial
    forever begin
      logic ok;
      int   echoes;
      real  started;
      while (!receive_watch)
        @(posedge eth_clk);
      while (!u_stack.rx_rst)
        @(posedge eth_clk);

      // a ping that ends well inside the receive reset is not answered
      if (receive_ping_held) begin
        echoes = host.echo_replies_seen;
        host.ping(1, 40, 0.0, ok);
        host.wait_sent();
        #3000000;
        if (!u_stack.rx_rst)
          fail("the receive reset ended within 3 us of the ping during it");
        else if (host.echo_replies_seen != echoes)
          fail("a ping during the receive reset was answered");
      end
      echoes = host.echo_replies_seen;
      host.transmit_paused = 1'b1;
      host.ping(1, 40, 0.0, ok);
      @(negedge u_stack.rx_rst);
      host.transmit_paused = 1'b0;
      started = $realtime;
      while (host.echo_replies_seen == echoes && $realtime - started < 20.0e6)
        #100000;
      if (host.echo_replies_seen != echoes + 1)
        fail($sformatf("ping at the first edge after %s not answered", receive_what));
      else
        $display("%t ping at the first rgmii_rx_clk edge after %s answered", $realtime, receive_what);
      receive_watch = 1'b0;
    end

  task automatic case_eth_reset();
    host.timeout_us[0] = 30.0;
    traffic_on = 1'b1;
    #30000000;
    wait_request_on_wire();
    receive_what = "eth_rst";
    receive_watch = 1'b1;

    // Stimulus changes at the falling edge, so that both simulators see it
    // at the next rising edge. The NET_IP reads in the middle and in the
    // last cycle of the reset are not answered, the one in the first cycle
    // after it is.
    @(negedge eth_clk);
    eth_rst = 1'b1;
    repeat (20) @(negedge eth_clk);
    local_write = 1'b0;
    local_addr = 20'h07002;
    local_valid = 1'b1;
    @(negedge eth_clk);
    local_valid = 1'b0;
    repeat (18) @(negedge eth_clk);
    local_valid = 1'b1;
    @(negedge eth_clk);
    eth_rst = 1'b0;
    @(negedge eth_clk);
    local_valid = 1'b0;
    if (stack_hit)
      fail("NET_IP read in the last cycle of eth_rst was answered");
    @(negedge eth_clk);
    if (!stack_hit || stack_rdata !== 32'hC0A80164)
      fail($sformatf("NET_IP read in the first cycle after eth_rst: hit %b, %h", stack_hit, stack_rdata));
    #60000000;
    traffic_on = 1'b0;
    while (host.request_busy[0])
      @(posedge eth_clk);
    if (host.no_sessions[0] != 1 || unknown_outcomes != 1)
      fail($sformatf("%0d NO_SESSION and %0d unknown outcomes after eth_rst, one each expected", host.no_sessions[0],
                     unknown_outcomes));
  endtask

  task automatic case_rx_reset();
    logic        hit;
    logic [31:0] data;
    host.timeout_us[0] = 30.0;
    traffic_on = 1'b1;
    #30000000;
    wait_request_on_wire();
    local_access(1'b1, 20'h07003, 32'h2, hit, data);
    if (!hit)
      fail("NET_CTRL write not taken");
    receive_what = "the receive reset";
    receive_ping_held = 1'b1;
    receive_watch = 1'b1;
    #5000000;
    local_access(1'b0, 20'h07004, 32'h0, hit, data);
    if (!hit || !data[0])
      fail($sformatf("NET_STATUS %h during the receive reset", data));
    #30000000;
    local_access(1'b1, 20'h07003, 32'h0, hit, data);
    #60000000;
    traffic_on = 1'b0;
    while (host.request_busy[0])
      @(posedge eth_clk);
    if (host.resends[0] == 0)
      fail("the request lost in the receive reset was not sent again");
  endtask

  // event client stub

  task automatic event_send(input int id, input int words);
    event_ip = host.host_ip[id];
    event_port = host.host_port[id];
    event_words = words;
    event_go = 1'b1;
    while (event_go)
      @(posedge eth_clk);
  endtask

  task automatic wait_event(input int count, input real limit_us);
    real started;
    started = $realtime;
    while (host.event_datagram_bytes.size() < count && $realtime - started < limit_us * 1.0e6)
      #100000;
    if (host.event_datagram_bytes.size() < count)
      fail($sformatf("%0d event datagrams, %0d expected", host.event_datagram_bytes.size(), count));
  endtask

  // run

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL no +case= given");
      $finish;
    end
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("tamper_frame=%d", host.tamper_frame));
    void'($value$plusargs("tamper_byte=%d", host.tamper_byte));
    #100000;
    if ($value$plusargs("start_ps=%d", start_ps))
      #(start_ps);
    @(negedge eth_clk);
    eth_rst = 1'b0;
    eth_release_time = $realtime;
    core_rst = 1'b0;
    #2000000;

    if (0)
      ;
    else if (case_name == "ping")
      case_ping();
    else if (case_name == "arp")
      case_arp();
    else if (case_name == "regs")
      case_regs();
    else if (case_name == "block")
      case_block();
    else if (case_name == "held_open")
      case_held_open();
    else if (case_name == "no_session_id")
      case_no_session_id();
    else if (case_name == "switch_at_open")
      case_switch_at_open();
    else if (case_name == "shared_session")
      case_shared_session();
    else if (case_name == "two_hosts")
      case_two_hosts();
    else if (case_name == "table_full")
      case_table_full();
    else if (case_name == "pending_taken")
      case_pending_taken();
    else if (case_name == "core_reset")
      case_core_reset();
    else if (case_name == "core_stopped")
      case_core_stopped();
    else if (case_name == "clock_lost")
      case_clock_lost(1'b0);
    else if (case_name == "status_bound")
      case_clock_lost(1'b1);
    else if (case_name == "status_arp")
      case_status_arp();
    else if (case_name == "lost_at_release")
      case_lost_at_release();
    else if (case_name == "eth_reset")
      case_eth_reset();
    else if (case_name == "rx_reset")
      case_rx_reset();
    else
      fail("unknown case");

    #20000000;
    check_ledger();
    if (host.reply_errors != 0)
      fail($sformatf("%0d host errors", host.reply_errors));
    if (host.held_frames != 0)
      fail($sformatf("%0d held frames never released", host.held_frames));
    $display("%t frames sent %0d received %0d, resends %0d, NO_SESSION %0d, late copies %0d", $realtime,
             host.frames_sent, host.frames_received, host.resends[0] + host.resends[1],
             host.no_sessions[0] + host.no_sessions[1], host.late_copies[0] + host.late_copies[1]);
    if (failures == 0)
      $display("PASS hostlink_tb %s", case_name);
    else
      $display("FAIL hostlink_tb %s: %0d failures", case_name, failures);
    $finish;
  end

  initial begin
    #1000000000;
    fail("time-out");
    $display("FAIL hostlink_tb %s: time-out", case_name);
    $finish;
  end

endmodule
