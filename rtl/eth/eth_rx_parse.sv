module eth_rx_parse
  import eth_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  read_reset,
  output logic                  idle,

  input  logic [31:0]           board_ip,

  // frame buffer read side
  input  logic [RX_COUNT_W-1:0] commit_gray,
  output logic [RX_ADDR_W:0]    release_gray,
  output logic [RX_ADDR_W-1:0]  ram_addr,
  input  logic [31:0]           ram_data,

  // register port datagrams
  output logic                  rx_valid,
  input  logic                  rx_ready,
  output logic [31:0]           rx_data,
  output logic                  rx_first,
  output logic                  rx_last,
  output logic [47:0]           rx_src_mac,
  output logic [31:0]           rx_src_ip,
  output logic [15:0]           rx_src_port,
  output logic [15:0]           rx_bytes,

  // ARP cache updates
  output logic                  learn,
  output logic [31:0]           learn_ip,
  output logic [47:0]           learn_mac,

  // ARP reply job, taken by the transmit side
  output logic                  arp_reply,
  output logic [31:0]           arp_reply_ip,
  output logic [47:0]           arp_reply_mac,
  input  logic                  arp_reply_taken,

  // ICMP echo job, the transmit side copies the data and reads the buffer meanwhile
  output logic                  icmp_echo,
  output logic [31:0]           icmp_ip,
  output logic [47:0]           icmp_mac,
  output logic [31:0]           icmp_id_seq,
  output logic [15:0]           icmp_checksum,
  output logic [10:0]           icmp_bytes,
  output logic [RX_ADDR_W-1:0]  icmp_addr,
  input  logic                  icmp_copied,

  // counter events
  output logic                  count_frame,
  output logic                  count_address,
  output logic                  count_type,
  output logic                  count_header,
  output logic                  count_fragment,
  output logic                  count_port,
  output logic                  count_arp_reply,
  output logic                  count_udp
);

  localparam logic [2:0] S_IDLE    = 3'd0;
  localparam logic [2:0] S_READ    = 3'd1;
  localparam logic [2:0] S_DECIDE  = 3'd2;
  localparam logic [2:0] S_ARP     = 3'd3;
  localparam logic [2:0] S_ICMP    = 3'd4;
  localparam logic [2:0] S_DELIVER = 3'd5;
  localparam logic [2:0] S_RELEASE = 3'd6;

  logic reset;
  assign reset = rst || read_reset;

  // committed frame count from the receive domain
  logic [RX_COUNT_W-1:0] commit_sync1, commit_sync2, committed;
  logic [RX_COUNT_W-1:0] frames_read;
  logic                  frame_waiting;

  always_ff @(posedge clk) begin
    commit_sync1 <= commit_gray;
    commit_sync2 <= commit_sync1;
    committed    <= from_gray7(commit_sync2);
    if (reset)
      committed <= '0;
  end

  logic [2:0]           state;
  logic [RX_ADDR_W:0]   base;
  logic [RX_ADDR_W:0]   next_base;
  logic [RX_ADDR_W:0]   read_ptr;
  logic [8:0]           issue_index;
  logic [8:0]           last_index;
  logic                 length_known;
  logic                 descriptor_seen;
  logic                 length_seen;
  logic [10:0]          frame_bytes;

  // read pipeline, data two cycles after the address
  logic       issue;
  logic [1:0] arrive_valid;
  logic [8:0] arrive_index;

  logic [31:0] header [0:10];
  logic [8:0]  end_word;
  logic [1:0]  end_rest;

  // checksum sums, halves of each word added first
  logic        half_valid;
  logic        half_ip;
  logic [16:0] half_sum;
  logic [19:0] ip_sum;
  logic [26:0] l4_sum;

  logic [31:0] word_masked;
  logic        masked_valid, masked_ip;
  logic [31:0] masked_word;
  logic        past_end, at_end;

  // word compares are made a cycle ahead, off the checksum adder
  logic        arrive_descriptor, arrive_header, arrive_length, arrive_ip, arrive_summed;
  logic [3:0]  arrive_slot;

  always_ff @(posedge clk) begin
    past_end          <= arrive_index > end_word;
    at_end            <= arrive_index == end_word;
    arrive_descriptor <= (arrive_index == 9'd0);
    arrive_header     <= (arrive_index != 9'd0) && (arrive_index <= 9'd11);
    arrive_length     <= (arrive_index == 9'd5);
    arrive_ip         <= (arrive_index <= 9'd9);
    arrive_summed     <= (arrive_index >= 9'd5);
    arrive_slot       <= 4'(arrive_index - 9'd1);
  end

  always_comb begin
    word_masked = ram_data;
    if (past_end)
      word_masked = '0;
    else if (at_end)
      case (end_rest)
        2'd0:    word_masked = '0;
        2'd1:    word_masked = {ram_data[31:24], 24'h0};
        2'd2:    word_masked = {ram_data[31:16], 16'h0};
        default: word_masked = {ram_data[31:8], 8'h0};
      endcase
  end

  // decision fields
  logic [47:0] dst_mac, src_mac, arp_sha;
  logic [15:0] ether_type, ip_length, udp_length;
  logic [31:0] src_ip, dst_ip, arp_spa, arp_tpa;
  logic [7:0]  protocol;

  assign dst_mac    = {header[0][15:0], header[1]};
  assign src_mac    = {header[2], header[3][31:16]};
  assign ether_type = header[3][15:0];
  assign ip_length  = header[4][15:0];
  assign protocol   = header[6][23:16];
  assign src_ip     = header[7];
  assign dst_ip     = header[8];
  assign udp_length = header[10][31:16];
  assign arp_sha    = {header[6], header[7][31:16]};
  assign arp_spa    = {header[7][15:0], header[8][31:16]};
  assign arp_tpa    = header[10];

  logic [3:0]  step;
  logic        udp_frame;

  task automatic pseudo(input logic [15:0] value);
    half_valid <= udp_frame;
    half_ip    <= 1'b0;
    half_sum   <= {1'b0, value};
  endtask
  logic [16:0] fold;
  logic [15:0] ip_check, l4_check;

  // verdict flags, registered one step before the action
  logic is_arp, is_ipv4, is_udp, is_icmp;
  logic mac_ok, arp_form_ok, arp_for_us, ip_form_ok, ip_for_us, fragment;
  logic udp_form_ok, udp_port_ok, icmp_type_ok;

  logic ip_ok, l4_ok, udp_unchecked, arp_request_op;
  logic [16:0] icmp_sum;

  // verdict, taken from registered flags in the order of the checks
  localparam logic [3:0] V_ADDRESS   = 4'd0;
  localparam logic [3:0] V_TYPE      = 4'd1;
  localparam logic [3:0] V_HEADER    = 4'd2;
  localparam logic [3:0] V_FRAGMENT  = 4'd3;
  localparam logic [3:0] V_PORT      = 4'd4;
  localparam logic [3:0] V_ARP       = 4'd5;
  localparam logic [3:0] V_ARP_REPLY = 4'd6;
  localparam logic [3:0] V_UDP       = 4'd7;
  localparam logic [3:0] V_ICMP      = 4'd8;

  localparam logic [1:0] LEARN_NONE = 2'd0;
  localparam logic [1:0] LEARN_ARP  = 2'd1;
  localparam logic [1:0] LEARN_IP   = 2'd2;

  logic [3:0] verdict, verdict_next;
  logic [1:0] learn_from, learn_next;

  always_comb begin
    verdict_next = V_TYPE;
    learn_next   = LEARN_NONE;
    if (!mac_ok)
      verdict_next = V_ADDRESS;
    else if (is_arp) begin
      if (!arp_form_ok)
        verdict_next = V_HEADER;
      else if (!arp_for_us)
        verdict_next = V_ADDRESS;
      else begin
        learn_next   = LEARN_ARP;
        verdict_next = arp_request_op ? V_ARP : V_ARP_REPLY;
      end
    end else if (is_ipv4) begin
      if (!ip_form_ok || !ip_ok)
        verdict_next = V_HEADER;
      else if (!ip_for_us)
        verdict_next = V_ADDRESS;
      else if (fragment)
        verdict_next = V_FRAGMENT;
      else begin
        learn_next = LEARN_IP;
        if (is_udp) begin
          if (!udp_form_ok || (!udp_unchecked && !l4_ok))
            verdict_next = V_HEADER;
          else if (!udp_port_ok)
            verdict_next = V_PORT;
          else
            verdict_next = V_UDP;
        end else if (is_icmp) begin
          if (!icmp_type_ok)
            verdict_next = V_TYPE;
          else if (!l4_ok)
            verdict_next = V_HEADER;
          else
            verdict_next = V_ICMP;
        end
      end
    end
  end

  logic [10:0] payload_bytes;
  logic [8:0]  deliver_final;
  logic        deliver_last;
  logic [8:0]  deliver_index;
  logic [2:0]  deliver_phase;

  assign idle = (state == S_IDLE);

  // a frame waits once the count differs in an idle cycle, so a release is seen first
  always_ff @(posedge clk)
    frame_waiting <= (committed != frames_read) && (state == S_IDLE) && !reset;

  always_ff @(posedge clk) begin
    learn           <= 1'b0;
    count_frame     <= 1'b0;
    count_address   <= 1'b0;
    count_type      <= 1'b0;
    count_header    <= 1'b0;
    count_fragment  <= 1'b0;
    count_port      <= 1'b0;
    count_arp_reply <= 1'b0;
    count_udp       <= 1'b0;
    if (arp_reply_taken)
      arp_reply <= 1'b0;

    // read pipeline
    arrive_valid    <= {arrive_valid[0], issue};
    arrive_index    <= issue_index;

    half_valid <= 1'b0;
    // sums of captured fields are formed a cycle after the capture
    descriptor_seen <= arrive_valid[1] && arrive_descriptor;
    if (arrive_valid[1] && arrive_descriptor)
      frame_bytes <= ram_data[10:0];
    if (descriptor_seen) begin
      last_index   <= 9'((frame_bytes + 11'd9) >> 2);
      length_known <= 1'b1;
    end
    length_seen <= arrive_valid[1] && arrive_length;
    if (length_seen)
      end_word <= 9'((header[4][15:0] + 16'd20) >> 2);
    if (arrive_valid[1] && !arrive_descriptor) begin
      if (arrive_header)
        header[arrive_slot] <= ram_data;
      if (arrive_length)
        end_rest <= ram_data[1:0];
    end

    // the masked word is registered before its halves are added
    masked_valid <= arrive_valid[1] && !arrive_descriptor && arrive_summed;
    masked_ip    <= arrive_ip;
    masked_word  <= arrive_ip ? ram_data : word_masked;
    if (masked_valid) begin
      half_valid <= 1'b1;
      half_ip    <= masked_ip;
      half_sum   <= {1'b0, masked_word[31:16]} + {1'b0, masked_word[15:0]};
    end
    if (half_valid) begin
      if (half_ip)
        ip_sum <= ip_sum + 20'(half_sum);
      else
        l4_sum <= l4_sum + 27'(half_sum);
    end

    case (state)
      S_IDLE: begin
        deliver_index <= '0;
        if (frame_waiting) begin
          state        <= S_READ;
          issue        <= 1'b1;
          issue_index  <= '0;
          read_ptr     <= base;
          length_known <= 1'b0;
          end_word     <= '1;
          end_rest     <= 2'd0;
          ip_sum       <= '0;
          l4_sum       <= '0;
        end
      end

      S_READ: begin
        if (issue) begin
          issue_index <= issue_index + 9'd1;
          read_ptr    <= read_ptr + 1'b1;
          if (length_known && issue_index == last_index)
            issue <= 1'b0;
        end
        if (length_known && !issue && arrive_valid == 2'b00 && !masked_valid && !half_valid) begin
          state <= S_DECIDE;
          step  <= '0;
          next_base <= base + 1'b1 + (RX_ADDR_W+1)'(last_index);
        end
      end

      S_DECIDE: begin
        step <= step + 4'd1;
        case (step)
          // pseudo header of UDP, through the same adder as the words
          4'd0: udp_frame <= (protocol == PROTO_UDP);
          4'd1: pseudo(src_ip[31:16]);
          4'd2: pseudo(src_ip[15:0]);
          4'd3: pseudo(dst_ip[31:16]);
          4'd4: pseudo(dst_ip[15:0]);
          4'd5: pseudo(udp_length);
          4'd6: pseudo(16'(PROTO_UDP));
          4'd7: fold <= {1'b0, ip_sum[15:0]} + 17'(ip_sum[19:16]);
          4'd8: begin
            ip_check <= fold[15:0] + 16'(fold[16]);
            fold     <= {1'b0, l4_sum[15:0]} + 17'(l4_sum[26:16]);
          end
          4'd9: begin
            l4_check <= fold[15:0] + 16'(fold[16]);

            is_arp       <= (ether_type == TYPE_ARP);
            is_ipv4      <= (ether_type == TYPE_IPV4);
            mac_ok       <= (dst_mac == BOARD_MAC)
                         || (ether_type == TYPE_ARP && dst_mac == BROADCAST_MAC);
            arp_form_ok  <= (header[4] == 32'h0001_0800) && (header[5][31:16] == 16'h0604)
                         && (header[5][15:0] == 16'd1 || header[5][15:0] == 16'd2);
            arp_for_us   <= (arp_tpa == board_ip) && (arp_spa != '0);
            ip_form_ok   <= (header[4][31:24] == 8'h45) && (ip_length >= 16'd20)
                         && (ip_length <= 16'(frame_bytes) - 16'd14);
            ip_for_us    <= (dst_ip == board_ip);
            fragment     <= (header[5][13:0] != '0);
            is_udp       <= (protocol == PROTO_UDP);
            is_icmp      <= (protocol == PROTO_ICMP);
            udp_form_ok  <= (ip_length >= 16'd29) && (udp_length == ip_length - 16'd20);
            udp_port_ok  <= (header[9][15:0] == REG_PORT);
            icmp_type_ok <= (header[9][31:16] == 16'h0800) && (ip_length >= 16'd28);
            payload_bytes <= 11'(udp_length - 16'd8);
            deliver_final <= 9'((udp_length - 16'd5) >> 2) - 9'd1;
          end
          default: ;
        endcase

        if (step == 4'd10) begin
          icmp_sum       <= {1'b0, ~header[9][15:0]} + 17'h0F7FF;
          ip_ok          <= (ip_check == 16'hFFFF);
          l4_ok          <= (l4_check == 16'hFFFF);
          udp_unchecked  <= (header[10][15:0] == '0);
          arp_request_op <= (header[5][15:0] == 16'd1);
        end

        if (step == 4'd11) begin
          verdict     <= verdict_next;
          learn_from  <= learn_next;
        end

        if (step == 4'd12) begin
          count_frame <= 1'b1;
          state       <= S_RELEASE;
          learn       <= (learn_from != LEARN_NONE);
          learn_ip    <= (learn_from == LEARN_ARP) ? arp_spa : src_ip;
          learn_mac   <= (learn_from == LEARN_ARP) ? arp_sha : src_mac;
          case (verdict)
            V_ADDRESS:   count_address   <= 1'b1;
            V_TYPE:      count_type      <= 1'b1;
            V_HEADER:    count_header    <= 1'b1;
            V_FRAGMENT:  count_fragment  <= 1'b1;
            V_PORT:      count_port      <= 1'b1;
            V_ARP_REPLY: count_arp_reply <= 1'b1;
            V_ARP:       state           <= S_ARP;
            V_ICMP:      state           <= S_ICMP;
            V_UDP: begin
              state         <= S_DELIVER;
              deliver_phase <= '0;
              read_ptr      <= base + (RX_ADDR_W+1)'(12);
            end
            default: ;
          endcase
        end
      end

      S_ARP:
        if (!arp_reply) begin
          arp_reply     <= 1'b1;
          arp_reply_ip  <= arp_spa;
          arp_reply_mac <= arp_sha;
          state         <= S_RELEASE;
        end

      // the reply checksum differs from the request's by the type field only
      S_ICMP:
        if (!icmp_echo) begin
          icmp_echo     <= 1'b1;
          icmp_ip       <= src_ip;
          icmp_mac      <= src_mac;
          icmp_id_seq   <= header[10];
          icmp_checksum <= ~(icmp_sum[15:0] + 16'(icmp_sum[16]));
          icmp_bytes    <= 11'(ip_length - 16'd28);
          icmp_addr     <= RX_ADDR_W'(base + (RX_ADDR_W+1)'(12));
        end else if (icmp_copied) begin
          icmp_echo <= 1'b0;
          state     <= S_RELEASE;
        end

      S_DELIVER: begin
        deliver_last <= (deliver_index == deliver_final);
        if (!rx_valid) begin
          deliver_phase <= deliver_phase + 3'd1;
          if (deliver_phase == 3'd3) begin
            deliver_phase <= '0;
            rx_valid      <= 1'b1;
            rx_first      <= (deliver_index == '0);
            rx_last       <= deliver_last;
            rx_data       <= ram_data;
            if (deliver_last)
              case (payload_bytes[1:0])
                2'd1:    rx_data <= {ram_data[31:24], 24'h0};
                2'd2:    rx_data <= {ram_data[31:16], 16'h0};
                2'd3:    rx_data <= {ram_data[31:8], 8'h0};
                default: ;
              endcase
          end
        end else if (rx_ready) begin
          rx_valid      <= 1'b0;
          deliver_index <= deliver_index + 9'd1;
          read_ptr      <= read_ptr + 1'b1;
          if (rx_last) begin
            count_udp <= 1'b1;
            state     <= S_RELEASE;
          end
        end
      end

      default: begin
        base        <= next_base;
        frames_read <= frames_read + 1'b1;
        state       <= S_IDLE;
      end
    endcase

    if (reset) begin
      state        <= S_IDLE;
      base         <= '0;
      frames_read  <= '0;
      arrive_valid <= '0;
      issue        <= 1'b0;
      descriptor_seen <= 1'b0;
      length_seen     <= 1'b0;
      half_valid   <= 1'b0;
      masked_valid <= 1'b0;
      rx_valid     <= 1'b0;
      arp_reply    <= 1'b0;
      icmp_echo    <= 1'b0;
      learn        <= 1'b0;
    end
  end


  // the read address is a register, for the block RAM's address setup
  assign ram_addr = read_ptr[RX_ADDR_W-1:0];

  assign rx_src_mac  = src_mac;
  assign rx_src_ip   = src_ip;
  assign rx_src_port = header[9][31:16];
  assign rx_bytes    = 16'(payload_bytes);

  // the writer sees the space come free one word per cycle, as Gray code allows
  logic [RX_ADDR_W:0] release_ptr;

  always_ff @(posedge clk) begin
    if (release_ptr != base)
      release_ptr <= release_ptr + 1'b1;
    release_gray <= to_gray11(release_ptr);
    if (reset) begin
      release_ptr  <= '0;
      release_gray <= '0;
    end
  end

endmodule
