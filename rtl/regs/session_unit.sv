module session_unit
  import board_pkg::*;
#(
  parameter int          BUS_STAGES    = 0,
  parameter int          CORE_TIMEOUT  = 128,
  parameter int          SECOND_CYCLES = 125_000_000,
  parameter int          US_CYCLES     = 125,
  parameter logic [15:0] IDLE_LIMIT    = 16'd60,
  parameter logic [15:0] REGISTER_PORT = 16'h4C41
) (
  input  logic                  eth_clk,
  input  logic                  eth_rst,

  // datagrams to the register port
  input  logic                  rx_valid,
  output logic                  rx_ready,
  input  logic [31:0]           rx_data,
  input  logic                  rx_first,
  input  logic                  rx_last,
  input  logic [47:0]           rx_src_mac,
  input  logic [31:0]           rx_src_ip,
  input  logic [15:0]           rx_src_port,
  input  logic [15:0]           rx_bytes,

  // replies, client 1 of the stack
  output logic                  reply_request,
  input  logic                  reply_grant,
  output logic [47:0]           reply_dst_mac,
  output logic [31:0]           reply_dst_ip,
  output logic [15:0]           reply_dst_port,
  output logic [15:0]           reply_src_port,
  output logic [15:0]           reply_bytes,
  output logic                  reply_valid,
  input  logic                  reply_ready,
  output logic [31:0]           reply_data,
  output logic                  reply_last,

  // status datagrams, client 0 of the stack
  output logic                  status_request,
  input  logic                  status_grant,
  output logic [47:0]           status_dst_mac,
  output logic [31:0]           status_dst_ip,
  output logic [15:0]           status_dst_port,
  output logic [15:0]           status_src_port,
  output logic [15:0]           status_bytes,
  output logic                  status_valid,
  input  logic                  status_ready,
  output logic [31:0]           status_data,
  output logic                  status_last,

  // levels from other domains
  input  logic                  clock_lost,
  input  logic [7:0]            board_status,

  // eth_clk register port, hit and read data of the other units ORed
  output logic                  eth_reg_valid,
  output logic                  eth_reg_write,
  output logic [REG_ADDR_W-1:0] eth_reg_addr,
  output logic [31:0]           eth_reg_wdata,
  input  logic                  eth_reg_hit,
  input  logic [31:0]           eth_reg_rdata,

  // register bus in the core_clk domain
  input  logic                  core_clk,
  input  logic                  core_rst,
  output logic                  bus_valid,
  output logic                  bus_write,
  output logic [REG_ADDR_W-1:0] bus_addr,
  output logic [31:0]           bus_wdata,
  input  logic                  bus_hit,
  input  logic [31:0]           bus_rdata
);

  localparam int ENTRIES     = 4;
  localparam int REPLY_LIMIT = 368;

  localparam logic [7:0] T_OPEN            = 8'h01;
  localparam logic [7:0] T_REQUEST         = 8'h02;
  localparam logic [7:0] T_CLOSE           = 8'h03;
  localparam logic [7:0] T_OPEN_REPLY      = 8'h81;
  localparam logic [7:0] T_REPLY           = 8'h82;
  localparam logic [7:0] T_OUT_OF_SEQUENCE = 8'h83;
  localparam logic [7:0] T_NO_SESSION      = 8'h84;
  localparam logic [7:0] T_CLOSE_REPLY     = 8'h85;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;
  localparam logic [3:0] OP_BLOCK = 4'h3;

  localparam logic [3:0] S_DONE         = 4'd0;
  localparam logic [3:0] S_TIMED_OUT    = 4'd3;
  localparam logic [3:0] S_NOT_EXECUTED = 4'd5;

  // session table
  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0] current;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] cached;
  logic [31:0]        key_ip        [ENTRIES];
  logic [15:0]        key_port      [ENTRIES];
  logic [31:0]        current_id    [ENTRIES];
  logic [31:0]        expected      [ENTRIES];
  logic [31:0]        cache_seq     [ENTRIES];
  logic [8:0]         cache_words   [ENTRIES];
  logic [31:0]        pending_id    [ENTRIES];
  logic [31:0]        pending_first [ENTRIES];
  logic [15:0]        idle          [ENTRIES];

  // The ID counter and the floor keep their power-up values through
  // eth_rst, so an ID is never issued twice between two configurations.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] next_id  = 32'd1;
  logic [31:0] id_floor = 32'd1;
  /* verilator lint_on PROCASSINIT */

  logic [31:0] opens;
  logic [31:0] requests;
  logic [31:0] repeats;
  logic [31:0] out_of_sequence;
  logic [31:0] no_session;
  logic [31:0] table_full;
  logic [31:0] closes;
  logic [31:0] evictions;
  logic [31:0] dropped;
  logic [31:0] refused;
  logic [31:0] timeouts;
  logic [31:0] status_sent;
  logic [15:0] idle_limit;

  // request buffer and reply caches
  logic [31:0] request_read;
  logic [31:0] request_word;
  logic [9:0]  read_pointer;
  logic        cache_we;
  logic [10:0] cache_waddr;
  logic [31:0] cache_wdata;
  logic [31:0] cache_data [ENTRIES];
  logic [31:0] cache_word;

  // message state
  localparam logic [4:0] M_IDLE     = 5'd0;
  localparam logic [4:0] M_RECEIVE  = 5'd1;
  localparam logic [4:0] M_CHECK    = 5'd2;
  localparam logic [4:0] M_DISPATCH = 5'd3;
  localparam logic [4:0] M_FETCH    = 5'd4;
  localparam logic [4:0] M_DECODE   = 5'd5;
  localparam logic [4:0] M_DATA     = 5'd6;
  localparam logic [4:0] M_ACCESS   = 5'd7;
  localparam logic [4:0] M_LOCAL    = 5'd8;
  localparam logic [4:0] M_CORE     = 5'd9;
  localparam logic [4:0] M_COMPLETE = 5'd10;
  localparam logic [4:0] M_FILL     = 5'd11;
  localparam logic [4:0] M_RESULT   = 5'd12;
  localparam logic [4:0] M_HEADER   = 5'd13;
  localparam logic [4:0] M_ID       = 5'd14;
  localparam logic [4:0] M_SEQUENCE = 5'd15;
  localparam logic [4:0] M_CACHED   = 5'd16;
  localparam logic [4:0] M_REQUEST  = 5'd17;
  localparam logic [4:0] M_SEND     = 5'd18;
  localparam logic [4:0] M_COMPARE  = 5'd19;
  localparam logic [4:0] M_READ     = 5'd20;
  localparam logic [4:0] M_DECIDE   = 5'd21;

  localparam int O_OPEN            = 0;
  localparam int O_FULL            = 1;
  localparam int O_CLOSE           = 2;
  localparam int O_PROMOTE         = 3;
  localparam int O_RUN             = 4;
  localparam int O_REPEAT          = 5;
  localparam int O_OUT_OF_SEQUENCE = 6;
  localparam int O_NO_SESSION      = 7;

  logic [4:0]  state;
  logic [9:0]  words;
  logic [7:0]  message_type;
  logic [16:0] message_words;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] source_bytes;
  logic        need_data;
  logic        bad_operation;
  logic        too_long;
  logic [9:0]  reply_room;
  logic [8:0]  result_words;
  logic        sizing;

  logic [ENTRIES-1:0] match_key;
  logic [ENTRIES-1:0] match_current;
  logic [ENTRIES-1:0] match_pending;
  logic [ENTRIES-1:0] match_expected;
  logic [ENTRIES-1:0] match_first;
  logic [ENTRIES-1:0] match_cache;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] stale;
  logic [ENTRIES-1:0] expired;
  logic               id_recent;
  logic [31:0]        recent_offset;
  logic [31:0]        issued_offset;
  logic               floor_check;
  logic [31:0]        floor_candidate;

  logic [1:0]  key_entry;
  logic [1:0]  open_entry;
  logic [2:0]  reply_status;
  logic        key_current;
  logic        key_pending;
  logic [1:0]  hit_entry;
  logic [1:0]  room_entry;
  logic        key_hit;
  logic        has_room;
  logic        evicting;
  logic        first_ok;
  logic        expected_ok;
  logic        cache_ok;
  logic        entry_current;
  logic [31:0] entry_first;
  logic [8:0]  entry_cache_words;
  logic [31:0] evicted_id;
  logic [31:0] entry_sequence;
  logic [7:0]  outcome;
  logic        type_open;
  logic        type_close;
  logic        well_formed;
  logic [9:0]  rx_index;
  logic        send_done;
  logic        idle_write;
  logic [15:0] idle_value;

  // replies that are not cached go out of four registers
  logic [31:0] small_reply [4];
  logic        from_cache;
  logic [8:0]  send_words;
  logic [1:0]  send_entry;

  // execution
  logic [31:0] operation;
  logic [REG_ADDR_W-1:0] access_addr;
  logic [31:0] access_wdata;
  logic [8:0]  remaining;
  logic [8:0]  fill;
  logic [8:0]  write_pointer;
  logic [8:0]  result_pointer;
  logic [3:0]  operation_status;
  logic        failed;
  logic [1:0]  local_wait;
  logic [31:0] access_rdata;
  logic [3:0]  access_status;

  logic        bridge_start;
  logic        bridge_done;
  logic [3:0]  bridge_status;
  logic [31:0] bridge_rdata;
  logic        core_in_reset;
  logic        bridge_lost;

  logic        port_hit;
  logic [31:0] port_rdata;
  logic        own_hit;
  logic [31:0] own_rdata;

  logic [8:0] request_span;
  logic       request_write;
  logic       request_end;

  session_ram u_request_ram (
    .clk        (eth_clk),
    .write_en   (rx_valid && rx_ready && !rx_index[9]),
    .write_addr (rx_index[8:0]),
    .write_data (rx_data),
    .read_addr  (read_pointer[8:0]),
    .read_data  (request_read)
  );

  // The block RAMs drive only a register. Their clock-to-output takes most
  // of a 6 ns cycle, even with the output register in use. The operation
  // fields are decoded a cycle later.
  always_ff @(posedge eth_clk) begin
    request_word  <= request_read;
    request_span  <= (request_word[31:28] == OP_BLOCK) ? 9'(request_word[27:20]) + 9'd1 : 9'd1;
    request_write <= request_word[31:28] == OP_WRITE;
    request_end   <= read_pointer == words;
  end

  // second tick for the idle counters
  localparam int SECOND_W = $clog2(SECOND_CYCLES);
  logic [SECOND_W-1:0] second_count;
  logic                second_tick;

  always_ff @(posedge eth_clk) begin
    second_tick  <= 1'b0;
    second_count <= second_count + 1'b1;
    if (second_count == SECOND_W'(SECOND_CYCLES - 1)) begin
      second_count <= '0;
      second_tick  <= 1'b1;
    end
    if (eth_rst) begin
      second_count <= '0;
      second_tick  <= 1'b0;
    end
  end

  // lowest set bit of a table vector
  function automatic logic [1:0] first_of(input logic [ENTRIES-1:0] vector);
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (vector[i])
        first_of = 2'(i);
    if (vector == '0)
      first_of = 2'd0;
  endfunction

  function automatic logic [31:0] next_of(input logic [31:0] id);
    return (id == 32'hFFFF_FFFF) ? 32'd1 : id + 32'd1;
  endfunction

  assign key_entry     = first_of(match_key);
  assign open_entry    = (match_key != '0) ? key_entry
                       : (free != '0) ? first_of(free)
                       : (stale != '0) ? first_of(stale) : first_of(expired);

  assign rx_ready = (state == M_IDLE || state == M_RECEIVE) && !eth_rst;
  assign rx_index = rx_first ? 10'd0 : words;

  assign well_formed = (source_bytes == {4'd0, words, 2'b00}) && (message_words == 17'(words))
                    && !words[9]
                    && ((message_type == T_OPEN    && words == 10'd3)
                     || (message_type == T_CLOSE   && words == 10'd2)
                     || (message_type == T_REQUEST && words >= 10'd3));

  always_ff @(posedge eth_clk) begin
    cache_we      <= 1'b0;
    eth_reg_valid <= 1'b0;
    bridge_start  <= 1'b0;
    floor_check   <= 1'b0;

    // each operation's result is sized a cycle after its word arrived
    sizing <= 1'b0;
    if (sizing) begin
      if (10'(result_words) > reply_room)
        too_long <= 1'b1;
      else
        reply_room <= reply_room - 10'(result_words);
    end

    if (second_tick)
      for (int i = 0; i < ENTRIES; i++)
        if (idle[i] != '1)
          idle[i] <= idle[i] + 16'd1;

    case (state)

      // receive, and size the reply while the words arrive, so a reply too
      // long for one payload is known before anything executes
      M_IDLE, M_RECEIVE:
        if (rx_valid) begin
          if (rx_first) begin
            words         <= 10'd1;
            message_type  <= rx_data[31:24];
            type_open     <= rx_data[31:24] == T_OPEN;
            type_close    <= rx_data[31:24] == T_CLOSE;
            message_words <= 17'(rx_data[15:0]) + 17'd1;
            source_mac    <= rx_src_mac;
            source_ip     <= rx_src_ip;
            source_port   <= rx_src_port;
            source_bytes  <= rx_bytes;
            need_data     <= 1'b0;
            bad_operation <= 1'b0;
            too_long      <= 1'b0;
            reply_room    <= 10'(REPLY_LIMIT - 3);
            state         <= rx_last ? M_CHECK : M_RECEIVE;
          end else if (state == M_RECEIVE) begin
            if (!words[9])
              words <= words + 10'd1;
            if (words == 10'd1)
              word1 <= rx_data;
            if (words == 10'd2)
              word2 <= rx_data;
            if (words >= 10'd3) begin
              if (need_data)
                need_data <= 1'b0;
              else if (rx_data[31:28] == OP_WRITE || rx_data[31:28] == OP_READ || rx_data[31:28] == OP_BLOCK) begin
                need_data <= (rx_data[31:28] == OP_WRITE);
                if (rx_data[31:28] != OP_BLOCK && rx_data[27:20] != '0)
                  bad_operation <= 1'b1;
                sizing       <= 1'b1;
                result_words <= (rx_data[31:28] == OP_WRITE) ? 9'd1 : 9'd2 + 9'(rx_data[31:28] == OP_BLOCK ? rx_data[27:20] : 8'd0);
              end else
                bad_operation <= 1'b1;
            end
            if (rx_last)
              state <= M_CHECK;
          end
        end

      // compare the message with every entry at once
      M_CHECK: begin
        for (int i = 0; i < ENTRIES; i++) begin
          match_key[i]      <= used[i] && key_ip[i] == source_ip && key_port[i] == source_port;
          match_current[i]  <= current[i] && current_id[i] == word1;
          match_pending[i]  <= pending[i] && pending_id[i] == word1;
          match_expected[i] <= expected[i] == word2;
          match_first[i]    <= pending_first[i] == word2;
          match_cache[i]    <= cached[i] && cache_seq[i] == word2;
          free[i]           <= !used[i];
          stale[i]          <= used[i] && !current[i];
          expired[i]        <= used[i] && current[i] && idle[i] >= idle_limit;
        end
        recent_offset <= word1 - id_floor;
        if (well_formed)
          state <= M_COMPARE;
        else begin
          dropped <= dropped + 32'd1;
          state   <= M_IDLE;
        end
      end

      // decisions of the dispatch from registers
      M_COMPARE: begin
        id_recent           <= recent_offset < issued_offset;
        hit_entry           <= key_entry;
        room_entry          <= open_entry;
        key_hit             <= match_key != '0;
        has_room            <= (match_key | free | stale | expired) != '0;
        evicting            <= match_key == '0 && free == '0 && stale == '0 && expired != '0;
        key_current         <= (match_key & match_current) != '0;
        key_pending         <= (match_key & match_pending) != '0;
        first_ok            <= (match_key & match_first) != '0;
        expected_ok         <= (match_key & match_expected) != '0;
        cache_ok            <= (match_key & match_cache) != '0;
        entry_current       <= current[key_entry];
        entry_first         <= pending_first[key_entry];
        entry_sequence      <= ((match_key & match_pending) != '0) ? pending_first[key_entry] : expected[key_entry];
        entry_cache_words   <= cache_words[key_entry];
        evicted_id          <= current_id[open_entry];
        state               <= M_DECIDE;
      end

      // the reply and the outcome first, then the table
      M_DECIDE: begin
        outcome        <= '0;
        from_cache     <= 1'b0;
        small_reply[1] <= word1;
        small_reply[2] <= word2;
        small_reply[3] <= type_open ? word2 : entry_sequence;
        state          <= M_DISPATCH;

        if (type_open) begin
          send_words <= 9'd4;
          if (has_room) begin
            outcome[O_OPEN] <= 1'b1;
            small_reply[0]  <= {T_OPEN_REPLY, 8'd0, 16'd3};
            small_reply[2]  <= next_id;
          end else begin
            outcome[O_FULL] <= 1'b1;
            small_reply[0]  <= {T_OPEN_REPLY, 8'd1, 16'd3};
            small_reply[2]  <= '0;
          end
        end else if (type_close) begin
          outcome[O_CLOSE] <= 1'b1;
          small_reply[0]   <= {T_CLOSE_REPLY, 7'd0, !(key_current || key_pending), 16'd1};
          send_words       <= 9'd2;
        end else if (key_pending && first_ok) begin
          outcome[O_PROMOTE] <= 1'b1;
          outcome[O_RUN]     <= 1'b1;
        end else if (key_current && expected_ok) begin
          outcome[O_RUN] <= 1'b1;
        end else if (key_current && cache_ok) begin
          outcome[O_REPEAT] <= 1'b1;
          from_cache        <= 1'b1;
          send_words        <= entry_cache_words;
        end else if (key_current || key_pending) begin
          outcome[O_PROMOTE]         <= key_pending;
          outcome[O_OUT_OF_SEQUENCE] <= 1'b1;
          small_reply[0]             <= {T_OUT_OF_SEQUENCE, 8'd0, 16'd3};
          send_words                 <= 9'd4;
        end else begin
          outcome[O_NO_SESSION] <= 1'b1;
          small_reply[0]        <= {T_NO_SESSION, 7'd0, !id_recent, 16'd2};
          send_words            <= 9'd3;
        end
      end

      M_DISPATCH: begin
        send_entry <= hit_entry;
        state      <= outcome[O_RUN] ? M_REQUEST : M_SEND;

        if (outcome[O_OPEN]) begin
          if (!key_hit) begin
            used[room_entry]     <= 1'b1;
            current[room_entry]  <= 1'b0;
            cached[room_entry]   <= 1'b0;
            key_ip[room_entry]   <= source_ip;
            key_port[room_entry] <= source_port;
          end

          // an evicted session may have lost a reply, so its ID and every
          // older one fall below the floor
          if (evicting) begin
            evictions       <= evictions + 32'd1;
            floor_check     <= 1'b1;
            floor_candidate <= evicted_id;
          end
          pending[room_entry]       <= 1'b1;
          pending_id[room_entry]    <= next_id;
          pending_first[room_entry] <= word2;
          idle[room_entry]          <= '0;
          next_id                   <= next_of(next_id);
          opens                     <= opens + 32'd1;
        end

        if (outcome[O_FULL])
          table_full <= table_full + 32'd1;

        if (outcome[O_CLOSE]) begin
          if (key_current) begin
            used[hit_entry]    <= 1'b0;
            current[hit_entry] <= 1'b0;
            pending[hit_entry] <= 1'b0;
            cached[hit_entry]  <= 1'b0;
          end else if (key_pending) begin
            pending[hit_entry] <= 1'b0;
            if (!entry_current)
              used[hit_entry] <= 1'b0;
          end
          if (key_current || key_pending)
            closes <= closes + 32'd1;
        end

        // the first request with the pending ID makes it current
        if (outcome[O_PROMOTE]) begin
          current[hit_entry]    <= 1'b1;
          current_id[hit_entry] <= word1;
          expected[hit_entry]   <= entry_first;
          cached[hit_entry]     <= 1'b0;
          pending[hit_entry]    <= 1'b0;
        end
        if (key_current || key_pending)
          idle[hit_entry] <= '0;

        if (outcome[O_REPEAT])
          repeats <= repeats + 32'd1;
        if (outcome[O_OUT_OF_SEQUENCE])
          out_of_sequence <= out_of_sequence + 32'd1;
        if (outcome[O_NO_SESSION])
          no_session <= no_session + 32'd1;
      end

      // a request at the expected number, refused whole or executed
      M_REQUEST: begin
        read_pointer  <= 10'd3;
        write_pointer <= 9'd3;
        failed        <= 1'b0;
        if (too_long || bad_operation || need_data) begin
          reply_status <= too_long ? 3'd1 : 3'd2;
          refused      <= refused + 32'd1;
          state        <= M_HEADER;
        end else begin
          reply_status <= 3'd0;
          state        <= M_FETCH;
        end
      end

      M_FETCH:
        state <= M_READ;

      M_READ:
        if (local_wait != 2'd2)
          local_wait <= local_wait + 2'd1;
        else begin
          local_wait <= 2'd0;
          state      <= M_DECODE;
        end

      M_DECODE:
        if (request_end)
          state <= M_HEADER;
        else begin
          operation        <= request_word;
          access_addr      <= request_word[REG_ADDR_W-1:0];
          result_pointer   <= write_pointer;
          write_pointer    <= write_pointer + 9'd1;
          operation_status <= failed ? S_NOT_EXECUTED : S_DONE;
          remaining        <= request_span;
          if (request_write) begin
            read_pointer <= read_pointer + 10'd1;
            state        <= M_DATA;
          end else if (failed) begin
            fill  <= request_span;
            state <= M_FILL;
          end else
            state <= M_ACCESS;
        end

      // the data word of a write arrives three cycles after its pointer moved
      M_DATA:
        if (local_wait != 2'd3)
          local_wait <= local_wait + 2'd1;
        else begin
          local_wait   <= 2'd0;
          access_wdata <= request_word;
          fill         <= '0;
          state        <= failed ? M_RESULT : M_ACCESS;
        end

      M_ACCESS:
        if (access_addr[REG_ADDR_W-1:12] == 8'h07) begin
          eth_reg_valid <= 1'b1;
          eth_reg_write <= operation[31:28] == OP_WRITE;
          eth_reg_addr  <= access_addr;
          eth_reg_wdata <= access_wdata;
          local_wait    <= 2'd0;
          state         <= M_LOCAL;
        end else begin
          bridge_start <= 1'b1;
          state        <= M_CORE;
        end

      // eth_clk units answer in the second cycle after the access
      M_LOCAL:
        if (local_wait == 2'd2) begin
          local_wait    <= 2'd0;
          access_status <= port_hit ? S_DONE : 4'd1;
          access_rdata  <= port_rdata;
          state         <= M_COMPLETE;
        end else
          local_wait <= local_wait + 2'd1;

      M_CORE:
        if (bridge_done) begin
          access_status <= bridge_status;
          access_rdata  <= bridge_rdata;
          if (bridge_status == S_TIMED_OUT)
            timeouts <= timeouts + 32'd1;
          state <= M_COMPLETE;
        end

      // A failed word ends the operation. A block read keeps its length,
      // and the words after the failed one read as zero.
      M_COMPLETE: begin
        if (operation[31:28] != OP_WRITE) begin
          cache_we      <= 1'b1;
          cache_waddr   <= {send_entry, write_pointer};
          cache_wdata   <= (access_status == S_DONE) ? access_rdata : '0;
          write_pointer <= write_pointer + 9'd1;
        end
        access_addr <= access_addr + 1'b1;
        remaining   <= remaining - 9'd1;
        if (access_status != S_DONE) begin
          operation_status <= access_status;
          failed           <= 1'b1;
          fill             <= remaining - 9'd1;
          state            <= M_FILL;
        end else if (remaining == 9'd1)
          state <= M_RESULT;
        else
          state <= M_ACCESS;
      end

      M_FILL:
        if (fill == '0 || operation[31:28] == OP_WRITE)
          state <= M_RESULT;
        else begin
          cache_we      <= 1'b1;
          cache_waddr   <= {send_entry, write_pointer};
          cache_wdata   <= '0;
          write_pointer <= write_pointer + 9'd1;
          fill          <= fill - 9'd1;
        end

      M_RESULT: begin
        cache_we     <= 1'b1;
        cache_waddr  <= {send_entry, result_pointer};
        cache_wdata  <= {operation_status, operation[27:0]};
        read_pointer <= read_pointer + 10'd1;
        state        <= M_FETCH;
      end

      M_HEADER: begin
        cache_we    <= 1'b1;
        cache_waddr <= {send_entry, 9'd0};
        cache_wdata <= {T_REPLY, 5'd0, reply_status, 16'(write_pointer - 9'd1)};
        if (reply_status != 3'd0)
          write_pointer <= 9'd3;
        state <= M_ID;
      end

      M_ID: begin
        cache_we    <= 1'b1;
        cache_waddr <= {send_entry, 9'd1};
        cache_wdata <= word1;
        state       <= M_SEQUENCE;
      end

      M_SEQUENCE: begin
        cache_we    <= 1'b1;
        cache_waddr <= {send_entry, 9'd2};
        cache_wdata <= word2;
        state       <= M_CACHED;
      end

      M_CACHED: begin
        cached[send_entry]      <= 1'b1;
        cache_seq[send_entry]   <= word2;
        cache_words[send_entry] <= write_pointer;
        expected[send_entry]    <= word2 + 32'd1;
        if (reply_status == 3'd0)
          requests <= requests + 32'd1;
        from_cache <= 1'b1;
        send_words <= write_pointer;
        state      <= M_SEND;
      end

      default:
        if (send_done)
          state <= M_IDLE;
    endcase

    if (eth_rst) begin
      state       <= M_IDLE;
      used        <= '0;
      current     <= '0;
      pending     <= '0;
      cached      <= '0;
      idle_limit  <= IDLE_LIMIT;
      opens           <= '0;
      requests        <= '0;
      repeats         <= '0;
      out_of_sequence <= '0;
      no_session      <= '0;
      table_full      <= '0;
      closes          <= '0;
      evictions       <= '0;
      dropped         <= '0;
      refused         <= '0;
      timeouts        <= '0;
      local_wait      <= '0;
      cache_we        <= 1'b0;
      eth_reg_valid   <= 1'b0;
      bridge_start    <= 1'b0;
    end

    if (idle_write)
      idle_limit <= idle_value;
  end

  // host MAC of each entry, in LUT RAM, read only for the status datagrams
  logic [47:0] host_mac [ENTRIES];
  logic [1:0]  mac_entry;

  always_ff @(posedge eth_clk)
    if (state == M_DISPATCH && (outcome[O_OPEN] || key_current || key_pending))
      host_mac[outcome[O_OPEN] ? room_entry : hit_entry] <= source_mac;

  // The floor rises to an evicted ID + 1 unless it is already above it,
  // and stays at most 2^31 IDs behind the counter. Both compares take a
  // registered difference, so the floor settles two cycles after an OPEN.
  logic [31:0] candidate_offset;
  logic [31:0] candidate_next;
  logic        floor_compare;
  logic        floor_stepped;

  always_ff @(posedge eth_clk) begin
    floor_compare    <= floor_check;
    candidate_offset <= floor_candidate - id_floor;
    candidate_next   <= floor_candidate + 32'd1;
    issued_offset    <= next_id - id_floor;
    floor_stepped    <= 1'b0;
    if (floor_compare) begin
      if (candidate_offset < issued_offset)
        id_floor <= candidate_next;
    end else if (issued_offset[31] && !floor_check && !floor_stepped) begin
      id_floor      <= id_floor + 32'd1;
      floor_stepped <= 1'b1;
    end
    if (eth_rst)
      id_floor <= next_id;
  end

  // reply transmit, through two words of prefetch from the caches or the
  // small reply registers
  logic        send_granted;
  logic [8:0]  fetch_index;
  logic [3:0]  pipe_valid;
  logic [3:0]  pipe_last;
  logic [1:0]  pipe_index [4];
  logic [31:0] cache_stage [ENTRIES];
  logic [32:0] prefetch [2];
  logic [1:0]  prefetch_count;
  logic        fetch;
  logic        pop;
  logic [32:0] arrived;

  for (genvar n = 0; n < ENTRIES; n++) begin : g_cache
    session_ram u_cache (
      .clk        (eth_clk),
      .write_en   (cache_we && cache_waddr[10:9] == 2'(n)),
      .write_addr (cache_waddr[8:0]),
      .write_data (cache_wdata),
      .read_addr  (fetch_index),
      .read_data  (cache_data[n])
    );
  end

  assign fetch = send_granted && fetch_index != send_words
              && (3'(pipe_valid[0]) + 3'(pipe_valid[1]) + 3'(pipe_valid[2]) + 3'(pipe_valid[3])
                  + 3'(prefetch_count)) < 3'd2;
  assign pop         = reply_valid && reply_ready;
  assign arrived     = {pipe_last[3], from_cache ? cache_word : small_reply[pipe_index[3]]};
  assign send_done   = pop && reply_last;

  // a cache word arrives four cycles after its fetch
  always_ff @(posedge eth_clk) begin
    for (int n = 0; n < ENTRIES; n++)
      cache_stage[n] <= cache_data[n];
    cache_word <= cache_stage[send_entry];
  end

  assign reply_dst_mac  = source_mac;
  assign reply_dst_ip   = source_ip;
  assign reply_dst_port = source_port;
  assign reply_src_port = REGISTER_PORT;
  assign reply_bytes    = {5'd0, send_words, 2'b00};
  assign reply_valid    = prefetch_count != 2'd0;
  assign reply_data     = prefetch[0][31:0];
  assign reply_last     = prefetch[0][32];

  always_ff @(posedge eth_clk) begin
    pipe_valid    <= {pipe_valid[2:0], fetch};
    pipe_last     <= {pipe_last[2:0], fetch_index == send_words - 9'd1};
    pipe_index[0] <= fetch_index[1:0];
    for (int i = 1; i < 4; i++)
      pipe_index[i] <= pipe_index[i-1];
    if (fetch)
      fetch_index <= fetch_index + 9'd1;

    if (state == M_SEND && !send_granted && !reply_request) begin
      reply_request <= 1'b1;
      fetch_index   <= '0;
    end
    if (reply_request && reply_grant) begin
      reply_request <= 1'b0;
      send_granted  <= 1'b1;
    end
    if (send_done)
      send_granted <= 1'b0;

    case ({pipe_valid[3], pop})
      2'b10: begin
        if (prefetch_count == 2'd0)
          prefetch[0] <= arrived;
        else
          prefetch[1] <= arrived;
        prefetch_count <= prefetch_count + 2'd1;
      end
      2'b01: begin
        prefetch[0]    <= prefetch[1];
        prefetch_count <= prefetch_count - 2'd1;
      end
      2'b11:
        if (prefetch_count == 2'd1)
          prefetch[0] <= arrived;
        else begin
          prefetch[0] <= prefetch[1];
          prefetch[1] <= arrived;
        end
      default: ;
    endcase

    if (eth_rst) begin
      reply_request  <= 1'b0;
      send_granted   <= 1'b0;
      pipe_valid     <= '0;
      prefetch_count <= '0;
      fetch_index    <= '0;
    end
  end

  // register port, own registers answer with the same timing as the others
  logic                  stage_valid;
  logic                  stage_write;
  logic [7:0]            stage_addr;
  logic [15:0]           stage_wdata;

  // The read multiplexer is split over the two cycles, with the first
  // level taken straight from the port's own address register.
  logic [31:0] counter_value;
  logic [31:0] entry_value;

  always_ff @(posedge eth_clk) begin
    stage_valid <= eth_reg_valid && eth_reg_addr[REG_ADDR_W-1:8] == 12'h071;
    stage_write <= eth_reg_write;
    stage_addr  <= eth_reg_addr[7:0];
    stage_wdata <= eth_reg_wdata[15:0];

    case (eth_reg_addr[3:0])
      4'h0:    counter_value <= opens;
      4'h1:    counter_value <= requests;
      4'h2:    counter_value <= repeats;
      4'h3:    counter_value <= out_of_sequence;
      4'h4:    counter_value <= no_session;
      4'h5:    counter_value <= table_full;
      4'h6:    counter_value <= closes;
      4'h7:    counter_value <= evictions;
      4'h8:    counter_value <= dropped;
      4'h9:    counter_value <= refused;
      4'hA:    counter_value <= timeouts;
      4'hB:    counter_value <= status_sent;
      4'hC:    counter_value <= next_id;
      4'hD:    counter_value <= id_floor;
      4'hE:    counter_value <= {16'd0, idle_limit};
      default: counter_value <= {30'd0, bridge_lost, core_in_reset};
    endcase

    case (eth_reg_addr[2:0])
      3'd0:    entry_value <= {28'd0, used[eth_reg_addr[4:3]], cached[eth_reg_addr[4:3]],
                                      pending[eth_reg_addr[4:3]], current[eth_reg_addr[4:3]]};
      3'd1:    entry_value <= key_ip[eth_reg_addr[4:3]];
      3'd2:    entry_value <= {16'd0, key_port[eth_reg_addr[4:3]]};
      3'd3:    entry_value <= current_id[eth_reg_addr[4:3]];
      3'd4:    entry_value <= expected[eth_reg_addr[4:3]];
      3'd5:    entry_value <= pending_id[eth_reg_addr[4:3]];
      3'd6:    entry_value <= pending_first[eth_reg_addr[4:3]];
      default: entry_value <= {16'd0, idle[eth_reg_addr[4:3]]};
    endcase

    if (eth_rst)
      stage_valid <= 1'b0;
  end

  assign idle_write = stage_valid && stage_write && stage_addr == 8'h0E;
  assign idle_value = stage_wdata;

  always_ff @(posedge eth_clk) begin
    own_hit   <= 1'b0;
    own_rdata <= '0;
    if (stage_valid && stage_addr[7:5] == 3'b010) begin
      own_hit   <= 1'b1;
      own_rdata <= entry_value;
    end else if (stage_valid && stage_addr[7:4] == 4'h0) begin
      own_hit   <= 1'b1;
      own_rdata <= counter_value;
    end
    if (eth_rst)
      own_hit <= 1'b0;
  end

  assign port_hit   = eth_reg_hit | own_hit;
  assign port_rdata = eth_reg_rdata | own_rdata;

  session_bridge #(
    .BUS_STAGES (BUS_STAGES),
    .TIMEOUT    (CORE_TIMEOUT)
  ) u_bridge (
    .eth_clk       (eth_clk),
    .eth_rst       (eth_rst),
    .access_start  (bridge_start),
    .access_write  (operation[31:28] == OP_WRITE),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (bridge_done),
    .access_status (bridge_status),
    .access_rdata  (bridge_rdata),
    .core_in_reset (core_in_reset),
    .lost          (bridge_lost),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_hit       (bus_hit),
    .bus_rdata     (bus_rdata)
  );

  session_status #(
    .US_CYCLES     (US_CYCLES),
    .REGISTER_PORT (REGISTER_PORT)
  ) u_status (
    .eth_clk         (eth_clk),
    .eth_rst         (eth_rst),
    .clock_lost      (clock_lost),
    .board_status    (board_status),
    .used            (used),
    .current         (current),
    .key_ip          (key_ip),
    .key_port        (key_port),
    .mac_entry       (mac_entry),
    .mac_data        (host_mac[mac_entry]),
    .current_id      (current_id),
    .pending_id      (pending_id),
    .status_sent     (status_sent),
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
    .status_last     (status_last)
  );

endmodule
