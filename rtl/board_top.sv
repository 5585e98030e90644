module board_top
  import board_pkg::*;
#(
  parameter int RELOCK_WAIT     = 25_000,
  parameter int ARRIVAL_OFFSET  = 2083,
  parameter int OUT_TRIM_CYCLES = 14
) (
  // bunch clock and trigger
  input  logic                    bunch_clk,
  input  logic                    l1a,
  input  logic                    bcr,

  // front-end links
  input  logic [NUM_LINKS-1:0]    fe_bit_clk,
  input  logic [NUM_LINKS-1:0]    fe_frame,
  input  logic [NUM_CHANNELS-1:0] fe_lane,

  // output link
  output logic [NUM_TOWERS-1:0]   ol_lane,
  output logic                    ol_frame,
  output logic                    ol_clk,

  input  logic                    ref_osc,

  // Ethernet PHY
  input  logic                    rgmii_rx_clk,
  input  logic                    rgmii_rx_ctl,
  input  logic [3:0]              rgmii_rxd,
  output logic                    rgmii_tx_clk,
  output logic                    rgmii_tx_ctl,
  output logic [3:0]              rgmii_txd,
  output logic                    phy_mdc,
  inout  wire                     phy_mdio,
  output logic                    phy_reset_n,

  // SDRAM
  output logic                    sd_clk,
  output logic                    sd_cke,
  output logic                    sd_cs_n,
  output logic                    sd_ras_n,
  output logic                    sd_cas_n,
  output logic                    sd_we_n,
  output logic [1:0]              sd_ba,
  output logic [12:0]             sd_a,
  output logic [1:0]              sd_dqm,
  inout  wire  [15:0]             sd_dq,

  // configuration flash and boot
  output logic                    flash_cs_n,
  output logic                    flash_mosi,
  input  logic                    flash_miso,
  output logic                    reboot_n,

  output logic [3:0]              led
);

  // clocks and resets
  logic        eclk;
  logic        core_clk;
  logic        eth_clk;
  logic        eth_clk90;
  logic        rst_cfg;
  logic        rst_loss;
  logic [1:0]  xphase;
  logic        clock_lost;
  logic [5:0]  status;
  logic [31:0] loss_count;
  logic        eth_rst;
  logic        link_hold;
  logic        links_aligned;

  logic        fit_clk;
  logic        fit_rst;
  logic        fit_phase;

  logic        sdram_clk;
  logic        sdram_rst;

  logic        ref_clk;

  clock_reset #(
    .RELOCK_WAIT (RELOCK_WAIT)
  ) u_clocks (
    .bunch_clk_pad (bunch_clk),
    .ref_osc_pad   (ref_osc),
    .links_aligned (links_aligned),
    .eclk          (eclk),
    .core_clk      (core_clk),
    .fit_clk       (fit_clk),
    .sdram_clk     (sdram_clk),
    .eth_clk       (eth_clk),
    .eth_clk90     (eth_clk90),
    .ref_clk       (ref_clk),
    .rst_cfg       (rst_cfg),
    .rst_loss      (rst_loss),
    .xphase        (xphase),
    .clock_lost    (clock_lost),
    .status        (status),
    .loss_count    (loss_count),
    .fit_rst       (fit_rst),
    .fit_phase     (fit_phase),
    .sdram_rst     (sdram_rst),
    .eth_rst       (eth_rst),
    .link_hold     (link_hold)
  );

  // register bus
  logic                  bus_valid;
  logic                  bus_write;
  logic [REG_ADDR_W-1:0] bus_addr;
  logic [31:0]           bus_wdata;
  logic                  bus_hit;
  logic [31:0]           bus_rdata;
  logic [NUM_LINKS-1:0]  link_hit;
  logic [NUM_LINKS-1:0][31:0] link_rdata;
  logic                  core_hit;
  logic [31:0]           core_rdata;
  logic                  board_hit;
  logic [31:0]           board_rdata;
  logic                  sdram_hit;
  logic [31:0]           sdram_rdata;

  // Ethernet, register sessions and flash, all in eth_clk
  localparam int CLIENTS = eth_pkg::CLIENTS;

  logic                     udp_rx_valid, udp_rx_ready, udp_rx_first, udp_rx_last;
  logic [31:0]              udp_rx_data, udp_rx_src_ip;
  logic [47:0]              udp_rx_src_mac, udp_status_mac, udp_reply_mac;
  logic [15:0]              udp_rx_src_port, udp_rx_bytes;
  logic [CLIENTS-1:0]       udp_tx_request, udp_tx_grant, udp_tx_valid, udp_tx_ready;
  logic [CLIENTS-1:0][31:0] udp_tx_dst_ip, udp_tx_data;
  logic [CLIENTS-1:0][15:0] udp_tx_dst_port, udp_tx_src_port, udp_tx_bytes;

  // the stack counts the words of a datagram itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     reply_last, status_last, event_last;
  logic [31:0]              events_sent, datagrams_sent;
  /* verilator lint_on UNUSEDSIGNAL */

  // event FIFO and shipper, UDP client 2
  logic [31:0] event_ip;
  logic [15:0] event_port;
  logic        evt_fifo_we;
  logic [9:0]  evt_fifo_waddr, evt_fifo_raddr;
  logic [31:0] evt_fifo_wdata, evt_fifo_rdata;
  logic [10:0] evt_fifo_committed, evt_fifo_released, evt_eth_committed, evt_eth_released;
  logic        evt_rst_power;

  logic                  eth_reg_valid, eth_reg_write;
  logic [REG_ADDR_W-1:0] eth_reg_addr;
  logic [31:0]           eth_reg_wdata;
  logic                  net_hit, flash_hit;
  logic [31:0]           net_rdata, flash_rdata;

  eth_unit u_eth (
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
    .rx_valid     (udp_rx_valid),
    .rx_ready     (udp_rx_ready),
    .rx_data      (udp_rx_data),
    .rx_first     (udp_rx_first),
    .rx_last      (udp_rx_last),
    .rx_src_mac   (udp_rx_src_mac),
    .rx_src_ip    (udp_rx_src_ip),
    .rx_src_port  (udp_rx_src_port),
    .rx_bytes     (udp_rx_bytes),
    .tx_request   (udp_tx_request),
    .tx_dst_ip    (udp_tx_dst_ip),
    .tx_dst_port  (udp_tx_dst_port),
    .tx_src_port  (udp_tx_src_port),
    .tx_bytes     (udp_tx_bytes),
    .tx_grant     (udp_tx_grant),
    .tx_valid     (udp_tx_valid),
    .tx_ready     (udp_tx_ready),
    .tx_data      (udp_tx_data),
    .status_dst_mac (udp_status_mac),
    .reply_dst_mac  (udp_reply_mac),
    .reg_valid    (eth_reg_valid),
    .reg_write    (eth_reg_write),
    .reg_addr     (eth_reg_addr),
    .reg_wdata    (eth_reg_wdata),
    .reg_hit      (net_hit),
    .reg_rdata    (net_rdata),
    .event_ip     (event_ip),
    .event_port   (event_port)
  );

  session_unit #(
    .BUS_STAGES (3)
  ) u_session (
    .eth_clk         (eth_clk),
    .eth_rst         (eth_rst),
    .rx_valid        (udp_rx_valid),
    .rx_ready        (udp_rx_ready),
    .rx_data         (udp_rx_data),
    .rx_first        (udp_rx_first),
    .rx_last         (udp_rx_last),
    .rx_src_mac      (udp_rx_src_mac),
    .rx_src_ip       (udp_rx_src_ip),
    .rx_src_port     (udp_rx_src_port),
    .rx_bytes        (udp_rx_bytes),
    .reply_request   (udp_tx_request[1]),
    .reply_grant     (udp_tx_grant[1]),
    .reply_dst_mac   (udp_reply_mac),
    .reply_dst_ip    (udp_tx_dst_ip[1]),
    .reply_dst_port  (udp_tx_dst_port[1]),
    .reply_src_port  (udp_tx_src_port[1]),
    .reply_bytes     (udp_tx_bytes[1]),
    .reply_valid     (udp_tx_valid[1]),
    .reply_ready     (udp_tx_ready[1]),
    .reply_data      (udp_tx_data[1]),
    .reply_last      (reply_last),
    .status_request  (udp_tx_request[0]),
    .status_grant    (udp_tx_grant[0]),
    .status_dst_mac  (udp_status_mac),
    .status_dst_ip   (udp_tx_dst_ip[0]),
    .status_dst_port (udp_tx_dst_port[0]),
    .status_src_port (udp_tx_src_port[0]),
    .status_bytes    (udp_tx_bytes[0]),
    .status_valid    (udp_tx_valid[0]),
    .status_ready    (udp_tx_ready[0]),
    .status_data     (udp_tx_data[0]),
    .status_last     (status_last),
    .clock_lost      (clock_lost),
    .board_status    ({2'b00, status}),
    .eth_reg_valid   (eth_reg_valid),
    .eth_reg_write   (eth_reg_write),
    .eth_reg_addr    (eth_reg_addr),
    .eth_reg_wdata   (eth_reg_wdata),
    .eth_reg_hit     (net_hit | flash_hit),
    .eth_reg_rdata   (net_rdata | flash_rdata),
    .core_clk        (core_clk),
    .core_rst        (rst_cfg),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_hit         (bus_hit),
    .bus_rdata       (bus_rdata)
  );

  // flash updater and boot control
  logic                       flash_sck;
  logic [NUM_LINKS-1:0][4:0]  cal_phase;
  logic [NUM_LINKS-1:0]       cal_valid;
  logic                       cal_done;
  logic                       sdram_port_ready;

  flash_unit u_flash (
    .eth_clk       (eth_clk),
    .eth_rst       (eth_rst),
    .ref_clk       (ref_clk),
    .ref_rst       (1'b0),
    .local_locked  (!sdram_rst),
    .eth_locked    (!eth_rst),
    .checks_ok     (sdram_port_ready),
    .eth_reg_valid (eth_reg_valid),
    .eth_reg_write (eth_reg_write),
    .eth_reg_addr  (eth_reg_addr),
    .eth_reg_wdata (eth_reg_wdata),
    .eth_reg_hit   (flash_hit),
    .eth_reg_rdata (flash_rdata),
    .cal_phase     (cal_phase),
    .cal_valid     (cal_valid),
    .cal_done      (cal_done),
    .flash_sck     (flash_sck),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .reboot_n      (reboot_n)
  );

  USRMCLK u_flash_clk (
    .USRMCLKI  (flash_sck),
    .USRMCLKTS (1'b0)
  );

  // The calibration stays put while cal_done is high, so only cal_done
  // crosses, and the links take it once after each power-up.
  logic cal_done_core, cal_taken, cal_load;

  sync_level #(.STAGES(2)) u_cal_done (.clk(core_clk), .d(cal_done), .q(cal_done_core));

  always_ff @(posedge core_clk)
    if (rst_cfg)
      cal_taken <= 1'b0;
    else if (cal_done_core)
      cal_taken <= 1'b1;

  assign cal_load = cal_done_core && !cal_taken && !rst_cfg;

  // The bus and the resets reach every unit through registers of their
  // own, so each address decode stays beside its unit. The request and the
  // resets take the same cycle, so an access in the first cycle after a
  // reset still finds its unit out of reset.
  localparam int UNITS = NUM_LINKS + 3;
  localparam int BOARD = 0;
  localparam int CORE  = 1;
  localparam int SDRAM = NUM_LINKS + 2;

  localparam logic [REG_ADDR_W-1:0] SDRAM_BASE = 20'h06000;

  logic [UNITS-1:0]                 unit_valid, unit_write;
  logic [UNITS-1:0][REG_ADDR_W-1:0] unit_addr;
  logic [UNITS-1:0][31:0]           unit_wdata;
  logic [UNITS-1:0]                 unit_rst_cfg, unit_rst_loss;

  // Each copy carries only its own unit's requests, so no two copies are
  // alike and synthesis cannot share one decode between units. The core
  // takes every address that no other unit owns.
  logic [UNITS-1:0] unit_select;

  always_comb begin
    unit_select[BOARD] = (bus_addr < REG_ADDR_W'(4));
    for (int n = 0; n < NUM_LINKS; n++)
      unit_select[CORE+1+n] = (bus_addr[REG_ADDR_W-1:7] == 13'((32'(REG_LINK_BASE) + 32'(REG_LINK_STRIDE) * n) >> 7));
    unit_select[SDRAM] = (bus_addr[REG_ADDR_W-1:8] == 12'(SDRAM_BASE >> 8));
    unit_select[CORE]  = !unit_select[BOARD] && (unit_select[UNITS-1:CORE+1] == '0);
  end

  always_ff @(posedge core_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      unit_valid[u] <= bus_valid && unit_select[u];
      unit_write[u] <= bus_write && unit_select[u];
      unit_addr[u]  <= unit_select[u] ? bus_addr : '0;
      unit_wdata[u] <= unit_select[u] ? bus_wdata : '0;
    end
  end

  // The reset copies are primitive flip-flops because synthesis merges
  // identical inferred registers back into one.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit_reset
    FD1S3AX #(.GSR("DISABLED")) u_rst_cfg  (.D(rst_cfg),  .CK(core_clk), .Q(unit_rst_cfg[u]));
    FD1S3AX #(.GSR("DISABLED")) u_rst_loss (.D(rst_loss), .CK(core_clk), .Q(unit_rst_loss[u]));
  end

  board_regs u_board_regs (
    .core_clk   (core_clk),
    .rst_cfg    (unit_rst_cfg[BOARD]),
    .status     (status),
    .loss_count (loss_count),
    .bus_valid  (unit_valid[BOARD]),
    .bus_write  (unit_write[BOARD]),
    .bus_addr   (unit_addr[BOARD]),
    .bus_wdata  (unit_wdata[BOARD]),
    .bus_hit    (board_hit),
    .bus_rdata  (board_rdata)
  );

  // the core and the SDRAM unit answer a cycle after the other units, which
  // are delayed to match
  logic                       board_hit_q;
  logic [31:0]                board_rdata_q;
  logic [NUM_LINKS-1:0]       link_hit_q;
  logic [NUM_LINKS-1:0][31:0] link_rdata_q;

  always_ff @(posedge core_clk) begin
    board_hit_q   <= board_hit;
    board_rdata_q <= board_rdata;
    link_hit_q    <= link_hit;
    link_rdata_q  <= link_rdata;
  end

  logic        any_hit;
  logic [31:0] any_rdata;

  always_comb begin
    any_hit   = board_hit_q | core_hit | sdram_hit;
    any_rdata = board_rdata_q | core_rdata | sdram_rdata;
    for (int n = 0; n < NUM_LINKS; n++) begin
      any_hit   = any_hit | link_hit_q[n];
      any_rdata = any_rdata | link_rdata_q[n];
    end
  end

  always_ff @(posedge core_clk) begin
    bus_hit   <= any_hit;
    bus_rdata <= any_rdata;
  end


  // front-end links
  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word;
  logic [NUM_LINKS-1:0][LANES-1:0]             link_gain_error;
  logic [NUM_LINKS-1:0]                        link_frame_error;
  logic [NUM_LINKS-1:0]                        link_aligned;

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_link
    link_rx #(
      .LINK           (n),
      .ARRIVAL_OFFSET (ARRIVAL_OFFSET)
    ) u_link (
      .bit_clk_pad (fe_bit_clk[n]),
      .frame_pad   (fe_frame[n]),
      .lane_pad    (fe_lane[LANES*n +: LANES]),
      .link_hold   (link_hold),
      .cal_load       (cal_load),
      .cal_init_phase (cal_phase[n]),
      .cal_init_valid (cal_valid[n]),
      .core_clk    (core_clk),
      .rst_cfg     (unit_rst_cfg[CORE+1+n]),
      .rst_loss    (unit_rst_loss[CORE+1+n]),
      .xphase      (xphase),
      .word        (link_word[n]),
      .gain_error  (link_gain_error[n]),
      .frame_error (link_frame_error[n]),
      .aligned     (link_aligned[n]),
      .bus_valid   (unit_valid[CORE+1+n]),
      .bus_write   (unit_write[CORE+1+n]),
      .bus_addr    (unit_addr[CORE+1+n]),
      .bus_wdata   (unit_wdata[CORE+1+n]),
      .bus_hit     (link_hit[n]),
      .bus_rdata   (link_rdata[n])
    );
  end

  assign links_aligned = &link_aligned;

  // weight loader port between the core and the SDRAM unit
  logic        load_req;
  logic [23:0] load_addr;
  logic [15:0] load_count;
  logic        load_word_ready;
  logic        load_ack;
  logic [15:0] load_word;
  logic        load_word_valid;

  // filter, towers and output link, and the crossing count of every label
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] crossing_count;
  /* verilator lint_on UNUSEDSIGNAL */

  calo_core #(
    .OUT_TRIM_CYCLES (OUT_TRIM_CYCLES)
  ) u_core (
    .core_clk         (core_clk),
    .rst_cfg          (unit_rst_cfg[CORE]),
    .rst_loss         (unit_rst_loss[CORE]),
    .xphase           (xphase),
    .clock_lost       (clock_lost),
    .fit_clk          (fit_clk),
    .fit_rst          (fit_rst),
    .fit_phase        (fit_phase),
    .link_word        (link_word),
    .link_gain_error  (link_gain_error),
    .link_frame_error (link_frame_error),
    .link_aligned     (link_aligned),
    .bcr_pad          (bcr),
    .l1a_pad          (l1a),
    .eclk             (eclk),
    .ol_lane          (ol_lane),
    .ol_frame         (ol_frame),
    .ol_clk           (ol_clk),
    .load_req         (load_req),
    .load_addr        (load_addr),
    .load_count       (load_count),
    .load_ack         (load_ack),
    .load_word        (load_word),
    .load_word_valid  (load_word_valid),
    .load_word_ready  (load_word_ready),
    .evt_fifo_we        (evt_fifo_we),
    .evt_fifo_waddr     (evt_fifo_waddr),
    .evt_fifo_wdata     (evt_fifo_wdata),
    .evt_fifo_committed (evt_fifo_committed),
    .evt_fifo_released  (evt_fifo_released),
    .bus_valid        (unit_valid[CORE]),
    .bus_write        (unit_write[CORE]),
    .bus_addr         (unit_addr[CORE]),
    .bus_wdata        (unit_wdata[CORE]),
    .bus_hit          (core_hit),
    .bus_rdata        (core_rdata),
    .crossing_count   (crossing_count)
  );

  event_fifo u_event_fifo (
    .wr_clk         (core_clk),
    .wr_rst         (unit_rst_cfg[CORE]),
    .we             (evt_fifo_we),
    .waddr          (evt_fifo_waddr),
    .wdata          (evt_fifo_wdata),
    .committed      (evt_fifo_committed),
    .released_sync  (evt_fifo_released),
    .rd_clk         (eth_clk),
    .raddr          (evt_fifo_raddr),
    .rdata          (evt_fifo_rdata),
    .released       (evt_eth_released),
    .committed_sync (evt_eth_committed)
  );

  // The shipper's read pointer must be cleared together with the core's
  // write pointer, so its power-up reset is rst_cfg brought into eth_clk.
  sync_level #(.STAGES(3)) u_evt_rst (.clk(eth_clk), .d(rst_cfg), .q(evt_rst_power));

  // a datagram leaves at the latest 10 us (400 crossings) after its first event
  event_shipper u_event_shipper (
    .clk            (eth_clk),
    .rst_power      (evt_rst_power),
    .rst            (eth_rst),
    .dest_ip        (event_ip),
    .dest_port      (event_port),
    .flush_cycles   (24'd1250),
    .fifo_raddr     (evt_fifo_raddr),
    .fifo_rdata     (evt_fifo_rdata),
    .fifo_committed (evt_eth_committed),
    .fifo_released  (evt_eth_released),
    .tx_request     (udp_tx_request[2]),
    .tx_dst_ip      (udp_tx_dst_ip[2]),
    .tx_dst_port    (udp_tx_dst_port[2]),
    .tx_src_port    (udp_tx_src_port[2]),
    .tx_bytes       (udp_tx_bytes[2]),
    .tx_grant       (udp_tx_grant[2]),
    .tx_valid       (udp_tx_valid[2]),
    .tx_ready       (udp_tx_ready[2]),
    .tx_data        (udp_tx_data[2]),
    .tx_last        (event_last),
    .datagrams_sent (datagrams_sent),
    .events_sent    (events_sent)
  );

  // SDRAM controller, capture ring and host access. Read data come back one
  // cycle later than in a simulation without board delays, because the clock
  // and data round trip moves them past the next falling edge.
  sdram_unit #(
    .READ_DELAY (8)
  ) u_sdram (
    .core_clk        (core_clk),
    .rst_cfg         (unit_rst_cfg[SDRAM]),
    .rst_loss        (unit_rst_loss[SDRAM]),
    .xphase          (xphase),
    .crossing        (crossing_count[47:0]),
    .clock_lost      (clock_lost),
    .link_word       (link_word),
    .load_req        (load_req),
    .load_addr       (load_addr),
    .load_count      (load_count),
    .load_ack        (load_ack),
    .load_word       (load_word),
    .load_word_valid (load_word_valid),
    .load_word_ready (load_word_ready),
    .port_ready      (sdram_port_ready),
    .bus_valid       (unit_valid[SDRAM]),
    .bus_write       (unit_write[SDRAM]),
    .bus_addr        (unit_addr[SDRAM]),
    .bus_wdata       (unit_wdata[SDRAM]),
    .bus_hit         (sdram_hit),
    .bus_rdata       (sdram_rdata),
    .sdram_clk       (sdram_clk),
    .sdram_rst       (sdram_rst),
    .sd_clk          (sd_clk),
    .sd_cke          (sd_cke),
    .sd_cs_n         (sd_cs_n),
    .sd_ras_n        (sd_ras_n),
    .sd_cas_n        (sd_cas_n),
    .sd_we_n         (sd_we_n),
    .sd_ba           (sd_ba),
    .sd_a            (sd_a),
    .sd_dqm          (sd_dqm),
    .sd_dq           (sd_dq)
  );

  // status lamps, two registers so the long route to bank 4 starts from a flop
  logic [3:0] led_q;

  always_ff @(posedge core_clk) begin
    led_q <= {status[3], status[4], status[1], status[0]};
    led   <= led_q;
  end

endmodule
