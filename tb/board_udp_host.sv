`timescale 1ps/1ps

module board_udp_host #(
  parameter int PERIOD_PS  = 8000,
  parameter int IDENTITIES = 6
) (
  output logic       rx_clk,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       tx_clk,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  localparam logic [47:0] BOARD_MAC  = 48'h02_4C_41_00_00_01;
  localparam logic [15:0] REG_PORT   = 16'h4C41;
  localparam logic [15:0] EVENT_PORT = 16'h4C42;
  localparam int          MAX_FRAME  = 1600;
  localparam int          MAX_WORDS  = 400;
  localparam int          SLOTS      = 16;

  localparam logic [2:0] KIND_WRITE = 3'd0;
  localparam logic [2:0] KIND_READ  = 3'd1;
  localparam logic [2:0] KIND_BLOCK = 3'd2;
  localparam logic [2:0] KIND_RAW   = 3'd3;
  localparam logic [2:0] KIND_RAW_DATA = 3'd4;

  localparam logic [7:0] MSG_OPEN            = 8'h01;
  localparam logic [7:0] MSG_REQUEST         = 8'h02;
  localparam logic [7:0] MSG_CLOSE           = 8'h03;
  localparam logic [7:0] MSG_OPEN_REPLY      = 8'h81;
  localparam logic [7:0] MSG_REPLY           = 8'h82;
  localparam logic [7:0] MSG_OUT_OF_SEQUENCE = 8'h83;
  localparam logic [7:0] MSG_NO_SESSION      = 8'h84;
  localparam logic [7:0] MSG_CLOSE_REPLY     = 8'h85;
  localparam logic [7:0] MSG_STATUS          = 8'h86;

  // board identity, as set by register
  logic [31:0] board_ip;

  // host identities
  logic [47:0] host_mac  [0:IDENTITIES-1];
  logic [31:0] host_ip   [0:IDENTITIES-1];
  logic [15:0] host_port [0:IDENTITIES-1];
  int          identity;

  // register records, the task API of the raw-frame host
  logic [31:0] record_addr [0:511];
  logic [31:0] record_data [0:511];
  logic [2:0]  record_kind [0:511];
  int          record_count;
  int          frames_sent;
  int          records_sent;
  logic        busy;
  logic        corrupt_fcs;

  logic [31:0] read_data [0:511];
  logic [31:0] reply_addr [0:511];
  int          replies;
  int          reply_errors;
  int          records_failed;
  logic        reply_done;
  logic        failure_allowed;
  real         reply_end;

  // protocol state of each identity
  logic [31:0] session_id    [0:IDENTITIES-1];
  logic        session_open  [0:IDENTITIES-1];
  logic [31:0] next_sequence [0:IDENTITIES-1];
  logic [31:0] token         [0:IDENTITIES-1];
  logic        open_refused  [0:IDENTITIES-1];
  logic        outcome_unknown [0:IDENTITIES-1];
  logic        close_refused [0:IDENTITIES-1];
  logic        request_start [0:IDENTITIES-1];
  logic        request_busy  [0:IDENTITIES-1];
  logic        request_done  [0:IDENTITIES-1];
  logic        request_ok    [0:IDENTITIES-1];
  real         timeout_us    [0:IDENTITIES-1];
  int          opens_sent    [0:IDENTITIES-1];
  int          resends       [0:IDENTITIES-1];
  int          no_sessions   [0:IDENTITIES-1];
  int          late_copies   [0:IDENTITIES-1];
  logic [31:0] token_count;

  // outstanding message of each identity
  logic [31:0] out_word  [0:IDENTITIES-1][0:MAX_WORDS-1];
  int          out_words [0:IDENTITIES-1];
  logic [7:0]  out_type  [0:IDENTITIES-1];
  logic        out_valid [0:IDENTITIES-1];
  logic        got_answer     [0:IDENTITIES-1];
  logic        got_no_session [0:IDENTITIES-1];
  logic        got_out_of_sequence [0:IDENTITIES-1];
  logic [31:0] answer_word  [0:IDENTITIES-1][0:MAX_WORDS-1];
  int          answer_words [0:IDENTITIES-1];

  // records of the outstanding request of each identity
  logic [31:0] job_addr  [0:IDENTITIES-1][0:511];
  logic [31:0] job_data  [0:IDENTITIES-1][0:511];
  logic [2:0]  job_kind  [0:IDENTITIES-1][0:511];
  int          job_count [0:IDENTITIES-1];
  int          job_result [0:IDENTITIES-1][0:511];
  logic [31:0] result_addr [0:IDENTITIES-1][0:511];
  logic [31:0] result_data [0:IDENTITIES-1][0:511];
  logic [3:0]  result_status [0:IDENTITIES-1][0:511];
  int          result_count [0:IDENTITIES-1];
  logic [7:0]  reply_status [0:IDENTITIES-1];
  logic        job_failure_allowed [0:IDENTITIES-1];

  // accepted replies, to check that a late copy is the cached reply unchanged
  localparam int KEPT = 16;
  logic [31:0] kept_session [0:KEPT-1];
  logic [31:0] kept_sequence [0:KEPT-1];
  logic [31:0] kept_sum [0:KEPT-1];
  int          kept_identity [0:KEPT-1];
  int          kept_next;

  // fault controls on messages from the hosts, by message type
  int          drop_next [0:255];
  int          copy_next [0:255];
  int          hold_copy_next [0:255];
  int          delay_next [0:255];

  // fault controls on messages from the board, by message type
  int          lose_next [0:255];
  int          hold_in_next [0:255];
  logic [31:0] held_in_word [0:7][0:MAX_WORDS-1];
  int          held_in_words [0:7];
  int          held_in_identity [0:7];
  int          held_in_count;

  // counters of what the board sent
  int          frames_received;
  int          frame_errors;
  int          fcs_errors;
  int          fcs_errors_allowed;
  int          arp_requests_seen;
  int          arp_replies_seen;
  int          echo_replies_seen;
  int          messages_received;
  int          protocol_errors;
  int          open_replies_ignored;
  int          cut_frame_length;
  logic [7:0]  cut_frame_byte [0:MAX_FRAME-1];
  logic        cut_pending;
  int          cut_resent;
  real         cut_resent_time;

  // event datagrams and status messages, kept for the testbench
  logic [31:0] event_word [$];
  int          event_datagram_bytes [$];
  logic [31:0] event_destination [$];
  real         event_time [$];
  logic [31:0] status_word [$];
  int          status_message_words [$];
  int          status_identity [$];
  real         status_sfd_time [$];
  logic [31:0] arp_request_target [$];
  real         arp_request_time [$];

  // ARP and echo results
  logic [47:0] board_mac_seen;
  logic        arp_silent;
  logic        echo_corrupt;
  int          tamper_frame;
  int          tamper_byte;
  logic [15:0] echo_sequence;
  logic        echo_done;
  logic        echo_good;

  // frame slots of the transmitter
  localparam int SLOT_FREE  = 0;
  localparam int SLOT_READY = 1;
  localparam int SLOT_HELD  = 2;
  logic [7:0]  slot_byte [0:SLOTS-1][0:MAX_FRAME-1];
  int          slot_length [0:SLOTS-1];
  int          slot_state  [0:SLOTS-1];
  int          slot_order  [0:SLOTS-1];
  logic [7:0]  slot_type   [0:SLOTS-1];
  int          order_count;
  int          held_frames;
  int          transmit_type;
  logic        transmit_active;
  logic        transmit_paused;
  int          transmit_byte;

  logic [7:0]  frame_byte [0:MAX_FRAME-1];
  int          frame_length;
  logic [31:0] message_word [0:MAX_WORDS-1];
  logic [15:0] ip_identification;

  initial begin
    rx_clk = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    board_ip = 32'hC0A80164;
    identity = 0;
    for (int i = 0; i < IDENTITIES; i++) begin
      host_mac[i] = 48'h02_10_11_12_13_14 + 48'(i);
      host_ip[i] = 32'hC0A8010A + 32'(i);
      host_port[i] = 16'(50000 + i);
      session_id[i] = '0;
      session_open[i] = 1'b0;
      next_sequence[i] = 32'(1000 * i);
      token[i] = '0;
      open_refused[i] = 1'b0;
      outcome_unknown[i] = 1'b0;
      close_refused[i] = 1'b0;
      request_start[i] = 1'b0;
      request_busy[i] = 1'b0;
      request_done[i] = 1'b0;
      request_ok[i] = 1'b0;
      timeout_us[i] = 100.0;
      opens_sent[i] = 0;
      resends[i] = 0;
      no_sessions[i] = 0;
      late_copies[i] = 0;
      out_valid[i] = 1'b0;
      out_words[i] = 0;
      got_answer[i] = 1'b0;
      got_no_session[i] = 1'b0;
      got_out_of_sequence[i] = 1'b0;
      job_count[i] = 0;
      result_count[i] = 0;
      reply_status[i] = 8'h0;
    end
    token_count = 32'h7E570000;
    kept_next = 0;
    for (int k = 0; k < KEPT; k++)
      kept_identity[k] = -1;
    for (int t = 0; t < 256; t++) begin
      drop_next[t] = 0;
      copy_next[t] = 0;
      hold_copy_next[t] = 0;
      delay_next[t] = 0;
      lose_next[t] = 0;
      hold_in_next[t] = 0;
    end
    held_in_count = 0;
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
    frames_received = 0;
    frame_errors = 0;
    fcs_errors = 0;
    fcs_errors_allowed = 0;
    arp_requests_seen = 0;
    arp_replies_seen = 0;
    echo_replies_seen = 0;
    messages_received = 0;
    protocol_errors = 0;
    open_replies_ignored = 0;
    cut_frame_length = 0;
    cut_pending = 1'b0;
    cut_resent = 0;
    cut_resent_time = 0.0;
    board_mac_seen = '0;
    arp_silent = 1'b0;
    echo_corrupt = 1'b0;
    tamper_frame = 0;
    tamper_byte = 0;
    echo_sequence = '0;
    echo_done = 1'b0;
    echo_good = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      slot_state[s] = SLOT_FREE;
    order_count = 0;
    held_frames = 0;
    transmit_active = 1'b0;
    transmit_paused = 1'b0;
    transmit_type = 0;
    ip_identification = 16'h1000;
    #(PERIOD_PS / 3);
    forever #(PERIOD_PS / 2) rx_clk = ~rx_clk;
  end

  task automatic host_error(input string message);
    reply_errors++;
    if (reply_errors <= 20)
      $display("%t ERROR host: %s", $realtime, message);
  endtask

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // frame assembly in frame_byte, preamble first

  function automatic logic [15:0] sum_fold(input logic [31:0] sum);
    logic [31:0] value;
    value = sum;
    while (value[31:16] != 0)
      value = {16'h0, value[15:0]} + {16'h0, value[31:16]};
    return value[15:0];
  endfunction

  function automatic logic [31:0] sum_bytes(input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {frame_byte[first + i], (i + 1 < count) ? frame_byte[first + i + 1] : 8'h00};
    return sum;
  endfunction

  task automatic put16(inout int n, input logic [15:0] value);
    frame_byte[n++] = value[15:8];
    frame_byte[n++] = value[7:0];
  endtask

  task automatic put32(inout int n, input logic [31:0] value);
    put16(n, value[31:16]);
    put16(n, value[15:0]);
  endtask

  task automatic put_header(inout int n, input logic [47:0] destination, input logic [47:0] source,
                            input logic [15:0] ethertype);
    n = 0;
    for (int i = 0; i < 7; i++)
      frame_byte[n++] = 8'h55;
    frame_byte[n++] = 8'hD5;
    for (int i = 5; i >= 0; i--)
      frame_byte[n++] = destination[8*i +: 8];
    for (int i = 5; i >= 0; i--)
      frame_byte[n++] = source[8*i +: 8];
    put16(n, ethertype);
  endtask

  // IPv4 header at byte 22, with its checksum
  task automatic put_ip(inout int n, input int id, input logic [7:0] protocol, input int payload_bytes);
    put16(n, 16'h4500);
    put16(n, 16'(20 + payload_bytes));
    put16(n, ip_identification);
    ip_identification++;
    put16(n, 16'h4000);
    frame_byte[n++] = 8'd64;
    frame_byte[n++] = protocol;
    put16(n, 16'h0);
    put32(n, host_ip[id]);
    put32(n, board_ip);
    begin
      logic [15:0] checksum;
      checksum = ~sum_fold(sum_bytes(22, 20));
      frame_byte[32] = checksum[15:8];
      frame_byte[33] = checksum[7:0];
    end
  endtask

  task automatic finish_frame(inout int n);
    logic [31:0] crc;
    while (n < 8 + 60)
      frame_byte[n++] = 8'h00;
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < n; i++)
      crc = crc_step(crc, frame_byte[i]);
    crc = ~crc;
    if (corrupt_fcs)
      crc = crc ^ 32'h00000001;
    for (int i = 0; i < 4; i++)
      frame_byte[n++] = crc[8*i +: 8];
    frame_length = n;
  endtask

  // UDP datagram of payload words, with its checksum
  task automatic build_datagram(input int id, input logic [15:0] destination_port);
    int n;
    int udp_start;
    logic [31:0] sum;
    logic [15:0] checksum;
    int words;
    words = out_words[id];
    put_header(n, BOARD_MAC, host_mac[id], 16'h0800);
    put_ip(n, id, 8'd17, 8 + 4 * words);
    udp_start = n;
    put16(n, host_port[id]);
    put16(n, destination_port);
    put16(n, 16'(8 + 4 * words));
    put16(n, 16'h0);
    for (int w = 0; w < words; w++)
      put32(n, out_word[id][w]);
    sum = sum_bytes(udp_start, 8 + 4 * words) + {16'h0, host_ip[id][31:16]} + {16'h0, host_ip[id][15:0]} +
          {16'h0, board_ip[31:16]} + {16'h0, board_ip[15:0]} + 32'd17 + 32'(8 + 4 * words);
    checksum = ~sum_fold(sum);
    if (checksum == 16'h0)
      checksum = 16'hFFFF;
    frame_byte[udp_start + 6] = checksum[15:8];
    frame_byte[udp_start + 7] = checksum[7:0];
    finish_frame(n);
  endtask

  // transmitter

  task automatic place_frame(input int id, input logic [7:0] message_type, input int state);
    int s;
    s = -1;
    while (s < 0) begin
      for (int i = 0; i < SLOTS && s < 0; i++)
        if (slot_state[i] == SLOT_FREE)
          s = i;
      if (s < 0)
        @(posedge rx_clk);
    end
    for (int i = 0; i < frame_length; i++)
      slot_byte[s][i] = frame_byte[i];
    slot_length[s] = frame_length;
    slot_type[s] = message_type;
    slot_order[s] = order_count++;
    slot_state[s] = state;
    if (state == SLOT_HELD)
      held_frames++;
  endtask

  // A message leaves through the fault controls of its type: it can be
  // lost, copied, delayed until release_held, or leave with a copy held.
  task automatic queue_message(input int id, input logic [7:0] message_type);
    if (drop_next[message_type] > 0) begin
      drop_next[message_type]--;
      $display("%t host %0d: message %h dropped", $realtime, id, message_type);
      return;
    end
    if (delay_next[message_type] > 0) begin
      delay_next[message_type]--;
      $display("%t host %0d: message %h held back", $realtime, id, message_type);
      place_frame(id, message_type, SLOT_HELD);
      return;
    end
    place_frame(id, message_type, SLOT_READY);
    if (copy_next[message_type] > 0) begin
      copy_next[message_type]--;
      place_frame(id, message_type, SLOT_READY);
    end
    if (hold_copy_next[message_type] > 0) begin
      hold_copy_next[message_type]--;
      $display("%t host %0d: copy of message %h held back", $realtime, id, message_type);
      place_frame(id, message_type, SLOT_HELD);
    end
  endtask

  // held frames leave in the order they were held
  task automatic release_held();
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == SLOT_HELD) begin
        slot_order[s] = order_count++;
        slot_state[s] = SLOT_READY;
        held_frames--;
      end
  endtask

  task automatic release_held_type(input logic [7:0] message_type);
    int first;
    first = -1;
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == SLOT_HELD && slot_type[s] == message_type &&
          (first < 0 || slot_order[s] < slot_order[first]))
        first = s;
    if (first < 0) begin
      host_error($sformatf("no held message of type %h to release", message_type));
      return;
    end
    slot_order[first] = order_count++;
    slot_state[first] = SLOT_READY;
    held_frames--;
  endtask

  task automatic wait_sent();
    logic pending;
    pending = 1'b1;
    while (pending) begin
      pending = transmit_active;
      for (int s = 0; s < SLOTS; s++)
        if (slot_state[s] == SLOT_READY)
          pending = 1'b1;
      if (pending)
        @(posedge rx_clk);
    end
  endtask

  // Data changes a quarter period after each clock edge, which centres it
  // for a receiver with or without its own clock delay. RX_CTL is held high
  // over both edges of a byte, so RX_ER is never signalled.
  initial begin
    #1;
    forever begin
      int s;
      s = -1;
      wait (!transmit_paused);
      for (int i = 0; i < SLOTS; i++)
        if (slot_state[i] == SLOT_READY && (s < 0 || slot_order[i] < slot_order[s]))
          s = i;
      if (s < 0) begin
        @(posedge rx_clk or posedge transmit_paused or negedge transmit_paused);
      end else begin
        transmit_active = 1'b1;
        transmit_type = slot_type[s];
        @(negedge rx_clk);
        #(PERIOD_PS / 4);
        for (int i = 0; i < slot_length[s]; i++) begin
          transmit_byte = i;
          rx_ctl = 1'b1;
          rxd = slot_byte[s][i][3:0];
          @(posedge rx_clk);
          #(PERIOD_PS / 4);
          rxd = slot_byte[s][i][7:4];
          @(negedge rx_clk);
          #(PERIOD_PS / 4);
        end
        rx_ctl = 1'b0;
        rxd = 4'h0;
        slot_state[s] = SLOT_FREE;
        frames_sent++;
        repeat (12) @(posedge rx_clk);
        transmit_active = 1'b0;
      end
    end
  end

  // register protocol, host rules

  task automatic send_outstanding(input int id);
    build_datagram(id, REG_PORT);
    queue_message(id, out_type[id]);
  endtask

  task automatic wait_answer(input int id, output logic answered);
    real start;
    start = $realtime;
    while (!got_answer[id] && !got_no_session[id] && !got_out_of_sequence[id] &&
           $realtime - start < timeout_us[id] * 1.0e6)
      @(posedge rx_clk);
    answered = got_answer[id] || got_no_session[id] || got_out_of_sequence[id];
  endtask

  // The first OPEN_REPLY with the newest token is used, and every other one
  // is ignored. A refused OPEN (status 1) leaves the identity without a
  // session.
  task automatic open_session(input int id, input logic [31:0] first);
    logic answered;
    token_count++;
    token[id] = token_count;
    out_type[id] = MSG_OPEN;
    out_word[id][0] = {MSG_OPEN, 8'h00, 16'd2};
    out_word[id][1] = token[id];
    out_word[id][2] = first;
    out_words[id] = 3;
    got_answer[id] = 1'b0;
    got_no_session[id] = 1'b0;
    out_valid[id] = 1'b1;
    opens_sent[id]++;
    send_outstanding(id);
    wait_answer(id, answered);
    while (!answered) begin
      resends[id]++;
      send_outstanding(id);
      wait_answer(id, answered);
    end
    out_valid[id] = 1'b0;
    if (answer_word[id][0][23:16] == 8'd1) begin
      open_refused[id] = 1'b1;
      session_open[id] = 1'b0;
      $display("%t host %0d: OPEN refused, session table full", $realtime, id);
    end else begin
      open_refused[id] = 1'b0;
      session_open[id] = 1'b1;
      session_id[id] = answer_word[id][2];
      next_sequence[id] = first;
      $display("%t host %0d: session %h opened at %0d", $realtime, id, session_id[id], first);
    end
  endtask

  task automatic run_request(input int id);
    logic answered;
    logic [31:0] sequence_number;
    int words;

    request_ok[id] = 1'b0;
    outcome_unknown[id] = 1'b0;
    if (!session_open[id])
      open_session(id, next_sequence[id]);
    if (!session_open[id]) begin
      fail_job(id, "no session");
      return;
    end

    sequence_number = next_sequence[id];
    encode_job(id, sequence_number, words);
    out_type[id] = MSG_REQUEST;
    out_words[id] = words;
    got_answer[id] = 1'b0;
    got_no_session[id] = 1'b0;
    out_valid[id] = 1'b1;
    send_outstanding(id);
    wait_sent();
    if (id == identity)
      busy = 1'b0;

    forever begin
      wait_answer(id, answered);
      if (got_answer[id])
        break;
      if (got_out_of_sequence[id]) begin
        got_out_of_sequence[id] = 1'b0;
        out_valid[id] = 1'b0;
        fail_results(id);
        return;
      end
      if (got_no_session[id] && answer_word[id][0][23:16] != 8'd0) begin
        // The session was lost with its cache, so whether the request ran
        // is left to the testbench, which reads the board's state.
        no_sessions[id]++;
        out_valid[id] = 1'b0;
        session_open[id] = 1'b0;
        outcome_unknown[id] = 1'b1;
        $display("%t host %0d: NO_SESSION with status 1 for request %0d, outcome unknown", $realtime, id,
                 sequence_number);
        fail_results(id);
        return;
      end
      if (got_no_session[id]) begin
        // The request never ran, so it goes again under a new session that
        // starts at its own number.
        no_sessions[id]++;
        out_valid[id] = 1'b0;
        open_session(id, sequence_number);
        if (!session_open[id]) begin
          fail_job(id, "no session after NO_SESSION");
          return;
        end
        encode_job(id, sequence_number, words);
        out_type[id] = MSG_REQUEST;
        out_words[id] = words;
        got_answer[id] = 1'b0;
        got_no_session[id] = 1'b0;
        out_valid[id] = 1'b1;
      end else begin
        resends[id]++;
      end
      send_outstanding(id);
    end
    out_valid[id] = 1'b0;
    next_sequence[id] = sequence_number + 1;
    decode_results(id);
    request_ok[id] = 1'b1;
  endtask

  task automatic fail_job(input int id, input string why);
    fail_results(id);
    if (!job_failure_allowed[id])
      host_error($sformatf("host %0d: request not sent, %s", id, why));
  endtask

  // every expanded result of the job failed
  task automatic fail_results(input int id);
    int n;
    n = 0;
    for (int r = 0; r < job_count[id]; r++) begin
      job_result[id][r] = n;
      for (int i = 0; i < result_words(job_kind[id][r], job_data[id][r]); i++) begin
        result_addr[id][n] = (job_addr[id][r] + (job_kind[id][r] == KIND_BLOCK ? i : 0)) | 32'h40000000;
        result_data[id][n] = 32'h0;
        result_status[id][n] = 4'd5;
        n++;
      end
    end
    result_count[id] = n;
  endtask

  // CLOSE frees the identity's table entry
  task automatic close_session(input int id, output logic ok);
    logic answered;
    ok = 1'b0;
    if (!session_open[id])
      return;
    out_type[id] = MSG_CLOSE;
    out_word[id][0] = {MSG_CLOSE, 8'h00, 16'd1};
    out_word[id][1] = session_id[id];
    out_words[id] = 2;
    got_answer[id] = 1'b0;
    got_no_session[id] = 1'b0;
    out_valid[id] = 1'b1;
    send_outstanding(id);
    wait_answer(id, answered);
    while (!answered) begin
      resends[id]++;
      send_outstanding(id);
      wait_answer(id, answered);
    end
    out_valid[id] = 1'b0;
    session_open[id] = 1'b0;
    close_refused[id] = answer_word[id][0][23:16] != 8'd0;
    ok = got_answer[id] && !close_refused[id];
  endtask

  // one process per identity runs its requests
  for (genvar g = 0; g < IDENTITIES; g++) begin : agent
    initial begin
      forever begin
        wait (request_start[g]);
        request_start[g] = 1'b0;
        run_request(g);
        request_busy[g] = 1'b0;
        request_done[g] = 1'b1;
        finish_job(g);
      end
    end
  end

  // the identity's results become read_data and reply_addr, one entry per
  // word read, and the written data for a write
  task automatic finish_job(input int id);
    for (int n = 0; n < result_count[id]; n++) begin
      read_data[n] = result_data[id][n];
      reply_addr[n] = result_addr[id][n];
      if (result_addr[id][n][30] && !outcome_unknown[id]) begin
        records_failed++;
        if (!job_failure_allowed[id])
          host_error($sformatf("host %0d result %0d (%h) failed with status %0d", id, n, result_addr[id][n],
                               result_status[id][n]));
      end
    end
    replies++;
    reply_end = $realtime;
    if (id == identity) begin
      busy = 1'b0;
      reply_done = 1'b1;
    end
  endtask

  // task API

  // a record: address word with bit 31 set for a read, and the data word
  task automatic add(input logic [31:0] addr, input logic [31:0] data);
    record_addr[record_count] = addr;
    record_data[record_count] = data;
    record_kind[record_count] = addr[31] ? KIND_READ : KIND_WRITE;
    record_count++;
  endtask

  // a block read of count words from consecutive addresses
  task automatic add_block(input logic [19:0] addr, input int count);
    record_addr[record_count] = {12'h800, addr};
    record_data[record_count] = 32'(count);
    record_kind[record_count] = KIND_BLOCK;
    record_count++;
  endtask

  // an operation word sent as it is, with or without a data word
  task automatic add_operation(input logic [31:0] operation, input logic with_data, input logic [31:0] data);
    record_addr[record_count] = operation;
    record_data[record_count] = data;
    record_kind[record_count] = with_data ? KIND_RAW_DATA : KIND_RAW;
    record_count++;
  endtask

  task automatic use_identity(input int id);
    identity = id;
  endtask

  // bytes on the wire for the records queued now, preamble to FCS
  function automatic int wire_bytes();
    int words;
    words = 3;
    for (int r = 0; r < record_count; r++)
      words += (record_kind[r] == KIND_WRITE || record_kind[r] == KIND_RAW_DATA) ? 2 : 1;
    return 8 + 14 + 28 + (4 * words < 18 ? 18 : 4 * words) + 4;
  endfunction

  task automatic start(input int id);
    while (request_busy[id])
      @(posedge rx_clk);
    request_busy[id] = 1'b1;
    for (int r = 0; r < record_count; r++) begin
      job_addr[id][r] = record_addr[r];
      job_data[id][r] = record_data[r];
      job_kind[id][r] = record_kind[r];
    end
    job_count[id] = record_count;
    job_failure_allowed[id] = failure_allowed;
    records_sent += record_count;
    record_count = 0;
    request_done[id] = 1'b0;
    request_start[id] = 1'b1;
  endtask

  // send returns once the request is on the wire, wait_reply waits for its
  // reply, resends and new sessions included
  task automatic send();
    while (busy)
      @(posedge rx_clk);
    busy = 1'b1;
    reply_done = 1'b0;
    start(identity);
    while (busy && !request_done[identity])
      @(posedge rx_clk);
    busy = 1'b0;
  endtask

  task automatic wait_reply(input real limit_us, output logic ok);
    real started;
    started = $realtime;
    while (!reply_done && $realtime - started < limit_us * 1.0e6)
      #10000;
    ok = reply_done;
  endtask

  task automatic wait_identity(input int id, input real limit_us, output logic ok);
    real started;
    started = $realtime;
    while (!request_done[id] && $realtime - started < limit_us * 1.0e6)
      #10000;
    ok = request_done[id] && request_ok[id];
  endtask

  // the operation encoding of REQUEST and REPLY

  // words of data that a record's result carries
  function automatic int result_words(input logic [2:0] kind, input logic [31:0] data);
    case (kind)
      KIND_READ:  return 1;
      KIND_BLOCK: return int'(data);
      default:    return 0;
    endcase
  endfunction

  function automatic logic [31:0] operation_word(input logic [2:0] kind, input logic [31:0] addr,
                                                 input logic [31:0] data);
    case (kind)
      KIND_WRITE: return {4'd1, 8'd0, addr[19:0]};
      KIND_READ:  return {4'd2, 8'd0, addr[19:0]};
      KIND_BLOCK: return {4'd3, 8'(data - 1), addr[19:0]};
      default:    return addr;
    endcase
  endfunction

  task automatic encode_job(input int id, input logic [31:0] sequence_number, output int words);
    int n;
    n = 3;
    for (int r = 0; r < job_count[id]; r++) begin
      out_word[id][n++] = operation_word(job_kind[id][r], job_addr[id][r], job_data[id][r]);
      if (job_kind[id][r] == KIND_WRITE || job_kind[id][r] == KIND_RAW_DATA)
        out_word[id][n++] = job_data[id][r];
    end
    out_word[id][0] = {MSG_REQUEST, 8'h00, 16'(n - 1)};
    out_word[id][1] = session_id[id];
    out_word[id][2] = sequence_number;
    words = n;
  endtask

  // Each result must echo its operation word, and after the first failure
  // every result has status 5 and zero data. A refused request has no
  // results.
  task automatic decode_results(input int id);
    int   n;
    int   at;
    int   expected_words;
    logic failed;
    logic [3:0] status;

    reply_status[id] = answer_word[id][0][23:16];
    if (reply_status[id] != 8'd0) begin
      if (answer_words[id] != 3)
        protocol_error(id, $sformatf("refused REPLY of %0d words", answer_words[id]));
      fail_results(id);
      $display("%t host %0d: request refused whole, status %0d", $realtime, id, reply_status[id]);
      return;
    end

    expected_words = 3;
    for (int r = 0; r < job_count[id]; r++)
      expected_words += 1 + result_words(job_kind[id][r], job_data[id][r]);
    if (answer_words[id] != expected_words) begin
      protocol_error(id, $sformatf("REPLY of %0d words, %0d expected", answer_words[id], expected_words));
      fail_results(id);
      return;
    end

    at = 3;
    n = 0;
    failed = 1'b0;
    for (int r = 0; r < job_count[id]; r++) begin
      logic [31:0] operation;
      logic [31:0] result;
      operation = operation_word(job_kind[id][r], job_addr[id][r], job_data[id][r]);
      result = answer_word[id][at++];
      status = result[31:28];
      if (result[27:0] !== operation[27:0])
        protocol_error(id, $sformatf("result word %h for operation %h", result, operation));
      if (failed && status != 4'd5)
        protocol_error(id, $sformatf("result status %0d after a failed operation", status));
      if (!failed && status == 4'd5)
        protocol_error(id, "status 5 with no failed operation before it");
      job_result[id][r] = n;
      if (job_kind[id][r] == KIND_WRITE || job_kind[id][r] == KIND_RAW_DATA || job_kind[id][r] == KIND_RAW) begin
        result_addr[id][n] = job_addr[id][r] | (status != 0 ? 32'h40000000 : 32'h0);
        result_data[id][n] = job_data[id][r];
        result_status[id][n] = status;
        n++;
      end
      // a failed block read carries its words up to the failed one, which is not known here
      for (int i = 0; i < result_words(job_kind[id][r], job_data[id][r]); i++) begin
        logic [31:0] data;
        data = answer_word[id][at++];
        if ((failed || (status != 0 && job_kind[id][r] != KIND_BLOCK)) && data !== 32'h0)
          protocol_error(id, $sformatf("data %h after the failure of operation %h", data, operation));
        result_addr[id][n] = (job_addr[id][r] + (job_kind[id][r] == KIND_BLOCK ? i : 0)) |
                             (status != 0 ? 32'h40000000 : 32'h0);
        result_data[id][n] = data;
        result_status[id][n] = status;
        n++;
      end
      if (status != 0)
        failed = 1'b1;
    end
    result_count[id] = n;
  endtask

  // ARP and ICMP echo from identity id

  task automatic arp_request(input int id, input real limit_us, output logic ok);
    int n;
    int seen;
    real started;
    put_header(n, 48'hFFFF_FFFF_FFFF, host_mac[id], 16'h0806);
    put16(n, 16'h0001);
    put16(n, 16'h0800);
    put16(n, 16'h0604);
    put16(n, 16'h0001);
    for (int i = 5; i >= 0; i--)
      frame_byte[n++] = host_mac[id][8*i +: 8];
    put32(n, host_ip[id]);
    for (int i = 0; i < 6; i++)
      frame_byte[n++] = 8'h00;
    put32(n, board_ip);
    finish_frame(n);
    seen = arp_replies_seen;
    place_frame(id, 8'h00, SLOT_READY);
    started = $realtime;
    while (arp_replies_seen == seen && $realtime - started < limit_us * 1.0e6)
      @(posedge rx_clk);
    ok = arp_replies_seen != seen && board_mac_seen == BOARD_MAC;
  endtask

  task automatic arp_answer(input int id, input logic [47:0] asker_mac, input logic [31:0] asker_ip);
    int n;
    put_header(n, asker_mac, host_mac[id], 16'h0806);
    put16(n, 16'h0001);
    put16(n, 16'h0800);
    put16(n, 16'h0604);
    put16(n, 16'h0002);
    for (int i = 5; i >= 0; i--)
      frame_byte[n++] = host_mac[id][8*i +: 8];
    put32(n, host_ip[id]);
    for (int i = 5; i >= 0; i--)
      frame_byte[n++] = asker_mac[8*i +: 8];
    put32(n, asker_ip);
    finish_frame(n);
    place_frame(id, 8'h00, SLOT_READY);
  endtask

  logic [7:0] echo_payload [0:1471];
  int         echo_bytes;

  task automatic ping(input int id, input int bytes, input real limit_us, output logic ok);
    int n;
    int start_at;
    logic [15:0] checksum;
    real started;
    echo_sequence++;
    echo_bytes = bytes;
    echo_done = 1'b0;
    put_header(n, BOARD_MAC, host_mac[id], 16'h0800);
    put_ip(n, id, 8'd1, 8 + bytes);
    start_at = n;
    put16(n, 16'h0800);
    put16(n, 16'h0);
    put16(n, 16'hB0A7);
    put16(n, echo_sequence);
    for (int i = 0; i < bytes; i++) begin
      echo_payload[i] = 8'(i * 7 + 3);
      frame_byte[n++] = echo_payload[i];
    end
    if (echo_corrupt)
      echo_payload[bytes / 2] = ~echo_payload[bytes / 2];
    checksum = ~sum_fold(sum_bytes(start_at, 8 + bytes));
    frame_byte[start_at + 2] = checksum[15:8];
    frame_byte[start_at + 3] = checksum[7:0];
    finish_frame(n);
    place_frame(id, 8'h00, SLOT_READY);
    started = $realtime;
    while (!echo_done && $realtime - started < limit_us * 1.0e6)
      @(posedge rx_clk);
    ok = echo_done && echo_good;
  endtask

  // receiver, the low nibble on the rising edge of tx_clk

  logic [7:0] in_byte [0:2047];
  int         in_count;
  logic [3:0] in_low;
  logic       in_frame;
  logic       in_ctl_rise;
  int         idle_cycles;
  real        in_start;
  real        sfd_time;
  logic       pins_known;

  initial begin
    pins_known = 1'b0;
    in_count = 0;
    in_frame = 1'b0;
    idle_cycles = 100;
    sfd_time = 0.0;
  end

  // the SFD time is the rising tx_clk edge that takes its first nibble
  always @(posedge tx_clk) begin
    in_ctl_rise = tx_ctl;
    if (in_frame && tx_ctl === 1'b1 && in_count == 7)
      sfd_time = $realtime;
    if (tx_ctl === 1'b1) begin
      if (!in_frame) begin
        in_count = 0;
        in_start = $realtime;
        if (idle_cycles < 12)
          frame_error($sformatf("interframe gap of %0d cycles", idle_cycles));
      end
      in_frame = 1'b1;
      in_low = txd;
      idle_cycles = 0;
    end else begin
      if (tx_ctl === 1'b0)
        pins_known = 1'b1;
      else if (pins_known)
        frame_error("TX_CTL unknown");
      if (in_frame) begin
        in_frame = 1'b0;
        check_frame();
      end
      idle_cycles++;
    end
  end

  always @(negedge tx_clk)
    if (in_frame) begin
      if (tx_ctl !== in_ctl_rise)
        frame_error("TX_ER signalled");
      if (in_count < 2048)
        in_byte[in_count++] = {txd, in_low};
    end

  // the first malformed frames are printed whole, after the SFD
  task automatic frame_error(input string message);
    string text;
    frame_errors++;
    host_error($sformatf("frame %0d: %s", frames_received, message));
    if (frame_errors <= 3) begin
      text = "";
      for (int i = 8; i < in_count; i++)
        text = {text, $sformatf("%h%s", in_byte[i], (i - 7) % 32 == 0 ? "\n" : " ")};
      $display("%s", text);
    end
  endtask

  function automatic logic [15:0] in16(input int at);
    return {in_byte[at], in_byte[at + 1]};
  endfunction

  function automatic logic [31:0] in32(input int at);
    return {in_byte[at], in_byte[at + 1], in_byte[at + 2], in_byte[at + 3]};
  endfunction

  function automatic logic [31:0] in_sum(input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {in_byte[first + i], (i + 1 < count) ? in_byte[first + i + 1] : 8'h00};
    return sum;
  endfunction

  function automatic int identity_of(input logic [31:0] ip, input logic [15:0] port);
    for (int i = 0; i < IDENTITIES; i++)
      if (host_ip[i] == ip && host_port[i] == port)
        return i;
    return -1;
  endfunction

  function automatic int identity_of_ip(input logic [31:0] ip);
    for (int i = 0; i < IDENTITIES; i++)
      if (host_ip[i] == ip)
        return i;
    return -1;
  endfunction

  task automatic check_frame();
    logic [31:0] crc;
    logic [31:0] fcs;
    logic [47:0] destination;
    logic [47:0] source;
    logic [15:0] ethertype;
    int          length;

    frames_received++;
    length = in_count;
    if (length < 8 + 5 || length > 8 + 1518) begin
      frame_error($sformatf("%0d bytes from preamble to FCS", length));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (in_byte[i] !== 8'h55)
        frame_error("bad preamble");
    if (in_byte[7] !== 8'hD5)
      frame_error("bad SFD");

    // A planted fault flips one bit of a received frame behind the SFD and
    // mends its FCS, so that one header check must fail.
    if (frames_received == tamper_frame && 8 + tamper_byte < length - 4) begin
      in_byte[8 + tamper_byte] = in_byte[8 + tamper_byte] ^ 8'h01;
      crc = 32'hFFFFFFFF;
      for (int i = 8; i < length - 4; i++)
        crc = crc_step(crc, in_byte[i]);
      for (int i = 0; i < 4; i++)
        in_byte[length - 4 + i] = ~crc[8*i +: 8];
    end

    // a frame cut at a clock loss can be shorter than the minimum
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < length - 4; i++)
      crc = crc_step(crc, in_byte[i]);
    fcs = {in_byte[length - 1], in_byte[length - 2], in_byte[length - 3], in_byte[length - 4]};
    if (~crc !== fcs) begin
      fcs_errors++;
      cut_frame_length = length;
      for (int i = 0; i < length && i < MAX_FRAME; i++)
        cut_frame_byte[i] = in_byte[i];
      cut_pending = 1'b1;
      if (fcs_errors > fcs_errors_allowed)
        frame_error("bad FCS");
      else
        $display("%t host: frame of %0d bytes with a bad FCS, as allowed", $realtime, length);
      return;
    end
    if (length < 8 + 64) begin
      frame_error($sformatf("%0d bytes from preamble to FCS", length));
      return;
    end

    destination = {in_byte[8], in_byte[9], in_byte[10], in_byte[11], in_byte[12], in_byte[13]};
    source = {in_byte[14], in_byte[15], in_byte[16], in_byte[17], in_byte[18], in_byte[19]};
    ethertype = in16(20);
    if (source !== BOARD_MAC)
      frame_error($sformatf("source address %h", source));

    // A frame sent again after a cut repeats every byte that the cut frame
    // carried. It has the cut frame's identification, or where the cut came
    // before it, is the next datagram of the general loader (below 0x8000).
    if (cut_pending && ethertype == 16'h0800 &&
        (cut_frame_length >= 8 + 22 ? {cut_frame_byte[26], cut_frame_byte[27]} == in16(26) : !in_byte[26][7])) begin
      cut_pending = 1'b0;
      cut_resent++;
      cut_resent_time = in_start;
      for (int i = 8; i < cut_frame_length - 4 && i < length - 4; i++)
        if (cut_frame_byte[i] !== in_byte[i]) begin
          frame_error($sformatf("byte %0d of the frame sent again after the cut differs", i - 8));
          break;
        end
    end
    if (ethertype == 16'h0806)
      check_arp(destination, length);
    else if (ethertype == 16'h0800)
      check_ip(destination, length);
    else
      frame_error($sformatf("EtherType %h", ethertype));
  endtask

  task automatic check_arp(input logic [47:0] destination, input int length);
    logic [15:0] operation;
    logic [31:0] target_ip;
    int          id;
    if (in16(22) !== 16'h0001 || in16(24) !== 16'h0800 || in16(26) !== 16'h0604) begin
      frame_error("ARP header");
      return;
    end
    operation = in16(28);
    if ({in_byte[30], in_byte[31], in_byte[32], in_byte[33], in_byte[34], in_byte[35]} !== BOARD_MAC ||
        in32(36) !== board_ip)
      frame_error("ARP sender is not the board");
    target_ip = in32(46);
    if (operation == 16'h0001) begin
      arp_requests_seen++;
      arp_request_target.push_back(target_ip);
      arp_request_time.push_back(sfd_time);
      if (destination !== 48'hFFFF_FFFF_FFFF)
        frame_error("ARP request not broadcast");
      if ({in_byte[40], in_byte[41], in_byte[42], in_byte[43], in_byte[44], in_byte[45]} !== 48'h0)
        frame_error("ARP request with a target MAC other than zero");
      id = identity_of_ip(target_ip);
      if (id >= 0 && !arp_silent) begin
        $display("%t host %0d: ARP request of the board answered", $realtime, id);
        arp_answer(id, BOARD_MAC, board_ip);
      end
    end else if (operation == 16'h0002) begin
      id = identity_of_ip(target_ip);
      if (id < 0 || destination !== host_mac[id])
        frame_error("ARP reply to an unknown host");
      arp_replies_seen++;
      board_mac_seen = {in_byte[30], in_byte[31], in_byte[32], in_byte[33], in_byte[34], in_byte[35]};
    end else begin
      frame_error($sformatf("ARP operation %h", operation));
    end
  endtask

  task automatic check_ip(input logic [47:0] destination, input int length);
    int          total;
    logic [31:0] source_ip;
    logic [31:0] destination_ip;
    int          id;

    if (in16(22) !== 16'h4500) begin
      frame_error($sformatf("IPv4 version and header length %h", in16(22)));
      return;
    end
    total = in16(24);
    if (total < 28 || 22 + total > length - 4 || (total > 46 && 22 + total != length - 4)) begin
      frame_error($sformatf("IPv4 total length %0d in a frame of %0d bytes", total, length));
      return;
    end
    if (sum_fold(in_sum(22, 20)) !== 16'hFFFF)
      frame_error("IPv4 header checksum");
    if (in16(28) & 16'h3FFF)
      frame_error("IPv4 fragment");
    if (in_byte[30] == 8'h00)
      frame_error("IPv4 TTL zero");
    source_ip = in32(34);
    destination_ip = in32(38);
    if (source_ip !== board_ip)
      frame_error($sformatf("IPv4 source %h", source_ip));
    if (in_byte[31] == 8'd1)
      check_icmp(destination, destination_ip, total);
    else if (in_byte[31] == 8'd17)
      check_udp(destination, destination_ip, total);
    else
      frame_error($sformatf("IPv4 protocol %0d", in_byte[31]));
  endtask

  task automatic check_icmp(input logic [47:0] destination, input logic [31:0] destination_ip, input int total);
    int id;
    id = identity_of_ip(destination_ip);
    if (id < 0 || destination !== host_mac[id])
      frame_error("echo reply to an unknown host");
    if (sum_fold(in_sum(42, total - 20)) !== 16'hFFFF)
      frame_error("ICMP checksum");
    if (in16(42) !== 16'h0000) begin
      frame_error($sformatf("ICMP type and code %h", in16(42)));
      return;
    end
    echo_replies_seen++;
    echo_good = in16(46) == 16'hB0A7 && in16(48) == echo_sequence && total - 28 == echo_bytes;
    for (int i = 0; i < echo_bytes && i < total - 28; i++)
      if (in_byte[50 + i] !== echo_payload[i])
        echo_good = 1'b0;
    if (!echo_good)
      host_error("echo reply does not match the request");
    echo_done = 1'b1;
  endtask

  task automatic check_udp(input logic [47:0] destination, input logic [31:0] destination_ip, input int total);
    logic [15:0] source_port;
    logic [15:0] destination_port;
    int          udp_length;
    int          id;
    logic [31:0] sum;
    int          words;

    source_port = in16(42);
    destination_port = in16(44);
    udp_length = in16(46);
    if (udp_length != total - 20) begin
      frame_error($sformatf("UDP length %0d in an IPv4 datagram of %0d bytes", udp_length, total));
      return;
    end
    if (in16(48) != 16'h0) begin
      sum = in_sum(42, udp_length) + {16'h0, board_ip[31:16]} + {16'h0, board_ip[15:0]} +
            {16'h0, destination_ip[31:16]} + {16'h0, destination_ip[15:0]} + 32'd17 + 32'(udp_length);
      if (sum_fold(sum) !== 16'hFFFF)
        frame_error("UDP checksum");
    end
    words = (udp_length - 8) / 4;

    if (source_port == EVENT_PORT) begin
      for (int w = 0; w < words; w++)
        event_word.push_back(in32(50 + 4 * w));
      event_datagram_bytes.push_back(udp_length - 8);
      event_destination.push_back(destination_ip);
      event_time.push_back(sfd_time);
      return;
    end
    if (source_port != REG_PORT) begin
      frame_error($sformatf("UDP source port %h", source_port));
      return;
    end
    id = identity_of(destination_ip, destination_port);
    if (id < 0 || destination !== host_mac[id]) begin
      frame_error($sformatf("register message to %h port %0d", destination_ip, destination_port));
      return;
    end
    if ((udp_length - 8) % 4 != 0 || words < 1 || in16(52) != 16'(words - 1)) begin
      frame_error($sformatf("register message of %0d bytes, word 0 %h, words 1 to 3 %h %h %h", udp_length - 8,
                            in32(50), in32(54), in32(58), in32(62)));
      return;
    end
    for (int w = 0; w < words && w < MAX_WORDS; w++)
      message_word[w] = in32(50 + 4 * w);
    messages_received++;

    if (lose_next[message_word[0][31:24]] > 0) begin
      lose_next[message_word[0][31:24]]--;
      $display("%t host %0d: message %h from the board lost", $realtime, id, message_word[0][31:24]);
      return;
    end
    if (hold_in_next[message_word[0][31:24]] > 0 && held_in_count < 8) begin
      hold_in_next[message_word[0][31:24]]--;
      for (int w = 0; w < words; w++)
        held_in_word[held_in_count][w] = message_word[w];
      held_in_words[held_in_count] = words;
      held_in_identity[held_in_count] = id;
      held_in_count++;
      $display("%t host %0d: message %h from the board held back", $realtime, id, message_word[0][31:24]);
      return;
    end
    take_message(id, words);
  endtask

  task automatic release_held_in();
    for (int h = 0; h < held_in_count; h++) begin
      for (int w = 0; w < held_in_words[h]; w++)
        message_word[w] = held_in_word[h][w];
      take_message(held_in_identity[h], held_in_words[h]);
    end
    held_in_count = 0;
  endtask

  function automatic logic [31:0] message_sum(input int words);
    logic [31:0] sum;
    sum = 32'h0;
    for (int w = 0; w < words; w++)
      sum = {sum[30:0], sum[31]} ^ message_word[w];
    return sum;
  endfunction

  // A message that answers nothing outstanding is a late copy. A late
  // REPLY must equal the one accepted for its session and number.
  task automatic take_message(input int id, input int words);
    logic [7:0] message_type;
    message_type = message_word[0][31:24];
    case (message_type)
      MSG_OPEN_REPLY: begin
        if (words != 4)
          protocol_error(id, $sformatf("OPEN_REPLY of %0d words", words));
        else if (out_valid[id] && out_type[id] == MSG_OPEN && message_word[1] == token[id] &&
                 !got_answer[id]) begin
          if (message_word[3] !== out_word[id][2])
            protocol_error(id, $sformatf("OPEN_REPLY first number %0d, OPEN %0d", message_word[3], out_word[id][2]));
          if (message_word[0][23:16] == 8'd1 && message_word[2] !== 32'h0)
            protocol_error(id, "refused OPEN_REPLY with a session ID");
          keep_answer(id, words);
        end else begin
          open_replies_ignored++;
          late_copies[id]++;
        end
      end
      MSG_REPLY: begin
        if (out_valid[id] && out_type[id] == MSG_REQUEST && message_word[1] == out_word[id][1] &&
            message_word[2] == out_word[id][2] && !got_answer[id]) begin
          keep_answer(id, words);
          remember_reply(id, words);
        end else begin
          late_copies[id]++;
          check_late_reply(id, words);
        end
      end
      MSG_NO_SESSION: begin
        if (out_valid[id] && out_type[id] == MSG_REQUEST && message_word[1] == out_word[id][1] &&
            message_word[2] == out_word[id][2] && !got_answer[id])
        begin
          for (int w = 0; w < words; w++)
            answer_word[id][w] = message_word[w];
          answer_words[id] = words;
          got_no_session[id] = 1'b1;
        end else
          late_copies[id]++;
      end
      MSG_OUT_OF_SEQUENCE: begin
        if (out_valid[id] && out_type[id] == MSG_REQUEST && message_word[1] == out_word[id][1] &&
            message_word[2] == out_word[id][2])
        begin
          protocol_error(id, $sformatf("OUT_OF_SEQUENCE for the outstanding request %0d, expected %0d",
                                       message_word[2], message_word[3]));
          got_out_of_sequence[id] = 1'b1;
        end
        else
          late_copies[id]++;
      end
      MSG_CLOSE_REPLY: begin
        if (words != 2)
          protocol_error(id, $sformatf("CLOSE_REPLY of %0d words", words));
        else if (out_valid[id] && out_type[id] == MSG_CLOSE && message_word[1] == out_word[id][1] &&
                 !got_answer[id])
          keep_answer(id, words);
        else
          late_copies[id]++;
      end
      MSG_STATUS: begin
        if (words != 4)
          protocol_error(id, $sformatf("STATUS of %0d words", words));
        for (int w = 0; w < words; w++)
          status_word.push_back(message_word[w]);
        status_message_words.push_back(words);
        status_identity.push_back(id);
        status_sfd_time.push_back(sfd_time);
      end
      default:
        protocol_error(id, $sformatf("message type %h", message_type));
    endcase
  endtask

  task automatic keep_answer(input int id, input int words);
    for (int w = 0; w < words; w++)
      answer_word[id][w] = message_word[w];
    answer_words[id] = words;
    got_answer[id] = 1'b1;
  endtask

  task automatic remember_reply(input int id, input int words);
    kept_session[kept_next] = message_word[1];
    kept_sequence[kept_next] = message_word[2];
    kept_sum[kept_next] = message_sum(words);
    kept_identity[kept_next] = id;
    kept_next = (kept_next + 1) % KEPT;
  endtask

  task automatic check_late_reply(input int id, input int words);
    for (int k = 0; k < KEPT; k++)
      if (kept_identity[k] == id && kept_session[k] == message_word[1] && kept_sequence[k] == message_word[2] &&
          kept_sum[k] != message_sum(words))
        protocol_error(id, $sformatf("a copy of REPLY %0d differs from the accepted one", message_word[2]));
  endtask

  task automatic protocol_error(input int id, input string message);
    protocol_errors++;
    host_error($sformatf("host %0d: %s", id, message));
  endtask

endmodule
