module udp_stack
  import eth_pkg::*;
#(
  parameter int STATUS_WAIT = 500,
  parameter int ARP_RETRY   = 125_000,
  parameter int ARP_TRIES   = 3,
  parameter int MDIO_HALF   = 25
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clock_lost,

  // frame buffer, read side
  input  logic                          read_reset,
  output logic                          receive_hold,
  input  logic [RX_COUNT_W-1:0]         commit_gray,
  output logic [RX_ADDR_W:0]            release_gray,
  output logic [RX_ADDR_W-1:0]          buffer_addr,
  input  logic [31:0]                   buffer_data,
  input  logic                          fcs_toggle,
  input  logic                          length_toggle,
  input  logic                          overflow_toggle,

  // transmit bytes to the pads
  output logic [7:0]                    mac_data,
  output logic                          mac_enable,

  // register port datagrams
  output logic                          rx_valid,
  input  logic                          rx_ready,
  output logic [31:0]                   rx_data,
  output logic                          rx_first,
  output logic                          rx_last,
  output logic [47:0]                   rx_src_mac,
  output logic [31:0]                   rx_src_ip,
  output logic [15:0]                   rx_src_port,
  output logic [15:0]                   rx_bytes,

  // transmit clients, 0 status, 1 register replies, 2 events
  input  logic [CLIENTS-1:0]            tx_request,
  input  logic [CLIENTS-1:0][31:0]      tx_dst_ip,
  input  logic [CLIENTS-1:0][15:0]      tx_dst_port,
  input  logic [CLIENTS-1:0][15:0]      tx_src_port,
  input  logic [CLIENTS-1:0][15:0]      tx_bytes,
  output logic [CLIENTS-1:0]            tx_grant,
  input  logic [CLIENTS-1:0]            tx_valid,
  output logic [CLIENTS-1:0]            tx_ready,
  input  logic [CLIENTS-1:0][31:0]      tx_data,
  input  logic [47:0]                   status_dst_mac,
  input  logic [47:0]                   reply_dst_mac,

  // eth_clk register port
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [19:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_hit,
  output logic [31:0]                   reg_rdata,

  output logic [31:0]                   event_ip,
  output logic [15:0]                   event_port,
  output logic                          phy_reset,

  output logic                          mdc,
  output logic                          mdio_out,
  output logic                          mdio_enable,
  input  logic                          mdio_in
);

  logic [31:0] board_ip;
  logic        hold_request;
  logic        parse_idle;
  logic        hold;
  logic        lost_sync;

  sync_level u_lost_sync (.clk(clk), .d(clock_lost), .q(lost_sync));

  // a receive hold waits for the frame in hand to be finished
  always_ff @(posedge clk)
    receive_hold <= !rst && hold_request && (parse_idle || receive_hold);

  // receive
  logic                 learn;
  logic [31:0]          learn_ip;
  logic [47:0]          learn_mac;
  logic                 arp_reply, arp_reply_taken;
  logic [31:0]          arp_reply_ip;
  logic [47:0]          arp_reply_mac;
  logic                 icmp_echo, icmp_copied;
  logic [31:0]          icmp_ip, icmp_id_seq;
  logic [47:0]          icmp_mac;
  logic [15:0]          icmp_checksum;
  logic [10:0]          icmp_bytes;
  logic [RX_ADDR_W-1:0] icmp_addr;
  logic [RX_ADDR_W-1:0] parse_addr, copy_addr;

  logic count_frame, count_address, count_type, count_header, count_fragment;
  logic count_port, count_arp_reply, count_udp;

  eth_rx_parse u_parse (
    .clk, .rst, .read_reset, .idle(parse_idle), .board_ip,
    .commit_gray, .release_gray, .ram_addr(parse_addr), .ram_data(buffer_data),
    .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_src_mac, .rx_src_ip, .rx_src_port,
    .rx_bytes, .learn, .learn_ip, .learn_mac,
    .arp_reply, .arp_reply_ip, .arp_reply_mac, .arp_reply_taken,
    .icmp_echo, .icmp_ip, .icmp_mac, .icmp_id_seq, .icmp_checksum, .icmp_bytes, .icmp_addr,
    .icmp_copied,
    .count_frame, .count_address, .count_type, .count_header, .count_fragment,
    .count_port, .count_arp_reply, .count_udp
  );

  // the transmit side reads the buffer while it copies an echo request
  assign buffer_addr = icmp_echo ? copy_addr : parse_addr;

  // transmit
  logic count_sent, count_cut, count_dropped, count_arp_request, count_arp_timeout;
  logic count_arp_answer, count_icmp;

  eth_tx #(
    .STATUS_WAIT (STATUS_WAIT),
    .ARP_RETRY   (ARP_RETRY),
    .ARP_TRIES   (ARP_TRIES)
  ) u_tx (
    .clk, .rst, .board_ip, .clock_lost,
    .tx_request, .tx_dst_ip, .tx_dst_port, .tx_src_port, .tx_bytes, .tx_grant,
    .tx_valid, .tx_ready, .tx_data, .status_dst_mac, .reply_dst_mac,
    .learn, .learn_ip, .learn_mac,
    .arp_reply, .arp_reply_ip, .arp_reply_mac, .arp_reply_taken,
    .icmp_echo, .icmp_ip, .icmp_mac, .icmp_id_seq, .icmp_checksum, .icmp_bytes, .icmp_addr,
    .icmp_copied, .buffer_addr(copy_addr), .buffer_data,
    .mac_data, .mac_enable, .hold,
    .count_sent, .count_cut, .count_dropped, .count_arp_request, .count_arp_timeout,
    .count_arp_answer, .count_icmp
  );

  // receive errors counted in the receive domain arrive as toggles
  logic [2:0] toggle_sync1, toggle_sync2, toggle_seen;
  logic [2:0] toggled;

  always_ff @(posedge clk) begin
    toggle_sync1 <= {overflow_toggle, length_toggle, fcs_toggle};
    toggle_sync2 <= toggle_sync1;
    toggle_seen  <= toggle_sync2;
    if (rst || read_reset)
      toggle_seen <= '0;
  end

  assign toggled = (rst || read_reset) ? 3'b000 : toggle_sync2 ^ toggle_seen;

  // management
  logic        mdio_start, mdio_read, mdio_busy;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;

  eth_mdio #(.HALF_PERIOD(MDIO_HALF)) u_mdio (
    .clk, .rst, .start(mdio_start), .read(mdio_read), .phy(mdio_phy), .register(mdio_register),
    .write_data(mdio_write_data), .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_enable, .mdio_in
  );

  eth_net_regs #(.COUNTERS(18)) u_regs (
    .clk, .rst, .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_hit, .reg_rdata,
    .board_ip, .event_ip, .event_port, .phy_reset, .receive_hold(hold_request),
    .status ({lost_sync, hold, mdio_busy, read_reset}),
    .count  ({count_dropped, count_cut, count_sent, count_icmp, count_arp_timeout,
              count_arp_request, count_arp_reply, count_arp_answer, count_udp, count_port,
              count_fragment, count_header, count_type, count_address, toggled, count_frame}),
    .mdio_start, .mdio_read, .mdio_phy, .mdio_register, .mdio_write_data, .mdio_busy,
    .mdio_read_data
  );

endmodule
