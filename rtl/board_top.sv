module board_top
  import board_pkg::*;
#(
  parameter int RELOCK_WAIT     = 25_000,
  parameter int ARRIVAL_OFFSET  = 20,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    flash_miso,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // for boot control, not built yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ref_clk;
  /* verilator lint_on UNUSEDSIGNAL */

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

  reg_master #(
    .BUS_STAGES (3)
  ) u_regs (
    .rgmii_rx_clk (rgmii_rx_clk),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .eth_clk      (eth_clk),
    .eth_rst      (eth_rst),
    .core_clk     (core_clk),
    .core_rst     (rst_cfg),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_hit      (bus_hit),
    .bus_rdata    (bus_rdata)
  );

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

  // filter, towers and output link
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
    .bus_valid        (unit_valid[CORE]),
    .bus_write        (unit_write[CORE]),
    .bus_addr         (unit_addr[CORE]),
    .bus_wdata        (unit_wdata[CORE]),
    .bus_hit          (core_hit),
    .bus_rdata        (core_rdata)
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
    .clock_lost      (clock_lost),
    .link_word       (link_word),
    .load_req        (load_req),
    .load_addr       (load_addr),
    .load_count      (load_count),
    .load_ack        (load_ack),
    .load_word       (load_word),
    .load_word_valid (load_word_valid),
    .load_word_ready (load_word_ready),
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

  // RGMII transmit clock, forwarded 90 degrees late
  ODDRX1F u_tx_clk (
    .SCLK (eth_clk90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_tx_clk)
  );

  always_ff @(posedge eth_clk)
    phy_reset_n <= !eth_rst;

  // A constant 'z on an inout is read as X by the synthesis front end, so the
  // idle bus is written as a tristate buffer with its enable tied low.
  logic phy_mdio_enable;

  assign phy_mdio_enable = 1'b0;

  assign phy_mdc  = 1'b0;
  assign phy_mdio = phy_mdio_enable ? 1'b0 : 1'bz;

  // flash reached later through the configuration clock pin
  USRMCLK u_flash_clk (
    .USRMCLKI  (1'b0),
    .USRMCLKTS (1'b1)
  );

  assign flash_cs_n = 1'b1;
  assign flash_mosi = 1'b0;
  assign reboot_n   = 1'b1;

  // status lamps, two registers so the long route to bank 4 starts from a flop
  logic [3:0] led_q;

  always_ff @(posedge core_clk) begin
    led_q <= {status[3], status[4], status[1], status[0]};
    led   <= led_q;
  end

endmodule
