module clock_reset
  import board_pkg::*;
#(
  parameter int RELOCK_WAIT   = 25_000,
  parameter int LOSS_GAP      = 160,
  parameter int WINDOW_MIN    = 366,
  parameter int WINDOW_MAX    = 404,
  parameter int LOCK_TIMEOUT  = 500_000,
  parameter int ALIGN_TIMEOUT = 2_500
) (
  input  logic        bunch_clk_pad,
  input  logic        ref_osc_pad,
  input  logic        links_aligned,

  // clocks
  output logic        eclk,
  output logic        core_clk,
  output logic        fit_clk,
  output logic        sdram_clk,
  output logic        eth_clk,
  output logic        eth_clk90,
  output logic        ref_clk,

  // core_clk domain
  output logic        rst_cfg,
  output logic        rst_loss,
  output logic [1:0]  xphase,
  output logic        clock_lost,
  output logic [5:0]  status,
  output logic [31:0] loss_count,

  // other domains
  output logic        fit_rst,
  output logic        fit_phase,
  output logic        sdram_rst,
  output logic        eth_rst,
  output logic        link_hold
);

  logic bunch_240;
  logic bunch_40;
  logic bunch_locked;
  logic local_240;
  logic local_locked;
  logic eth_locked;
  logic bridge_out;

  logic eclk_sel;
  logic eclk_stop;
  logic div_rst;
  logic alignwd;
  logic bunch_pll_rst;
  logic align_request;
  logic align_done;
  logic cfg_hold;
  logic loss_hold;
  logic lost;
  logic in_range;

  // oscillator onto the primary network
  DCCA u_ref_buffer (
    .CLKI (ref_osc_pad),
    .CE   (1'b1),
    .CLKO (ref_clk)
  );

  // bunch PLL, VCO 480 MHz. The 40 MHz output is the feedback, so its
  // rising edge meets the bunch clock at the PLL input. The other outputs
  // lag it by one VCO cycle (2.08 ns), which puts the 40 MHz edges midway
  // between the edge-clock edges.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (2),
    .CLKOS_DIV     (6),
    .CLKOS2_DIV    (12),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOS_CPHASE  (6),
    .CLKOS2_CPHASE (11),
    .FEEDBK_PATH   ("CLKOS2"),
    .PLLRST_ENA    ("ENABLED")
  ) u_bunch_pll (
    .CLKI         (bunch_clk_pad),
    .CLKFB        (bunch_40),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (bunch_pll_rst),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (bunch_240),
    .CLKOS        (fit_clk),
    .CLKOS2       (bunch_40),
    .CLKOS3       (),
    .LOCK         (bunch_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // local PLL, 25 MHz / 5 x 48 x 2, VCO 480 MHz
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (48),
    .CLKOP_DIV    (2),
    .CLKOS_DIV    (3),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (1),
    .CLKOS_CPHASE (2),
    .FEEDBK_PATH  ("CLKOP")
  ) u_local_pll (
    .CLKI         (ref_clk),
    .CLKFB        (local_240),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (local_240),
    .CLKOS        (sdram_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (local_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Ethernet PLL, VCO 500 MHz, so one VCO cycle is the 90 degree step
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (4),
    .CLKOS_DIV    (4),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (3),
    .CLKOS_CPHASE (4),
    .FEEDBK_PATH  ("CLKOP")
  ) u_eth_pll (
    .CLKI         (ref_osc_pad),
    .CLKFB        (eth_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eth_clk),
    .CLKOS        (eth_clk90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (eth_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // output-link edge clock and core_clk
  ECLKBRIDGECS u_bridge (
    .CLK0   (bunch_240),
    .CLK1   (local_240),
    .SEL    (eclk_sel),
    .ECSOUT (bridge_out)
  );

  ECLKSYNCB u_eclk_sync (
    .ECLKI (bridge_out),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_core_div (
    .CLKI    (eclk),
    .RST     (div_rst),
    .ALIGNWD (alignwd),
    .CDIVX   (core_clk)
  );

  // loss detection and relock
  clock_monitor #(
    .LOSS_GAP   (LOSS_GAP),
    .WINDOW_MIN (WINDOW_MIN),
    .WINDOW_MAX (WINDOW_MAX)
  ) u_monitor (
    .bunch_clk_pad (bunch_clk_pad),
    .sdram_clk     (sdram_clk),
    .sdram_rst     (sdram_rst),
    .in_range      (in_range)
  );

  clock_sequencer #(
    .RELOCK_WAIT   (RELOCK_WAIT),
    .LOCK_TIMEOUT  (LOCK_TIMEOUT),
    .ALIGN_TIMEOUT (ALIGN_TIMEOUT)
  ) u_sequencer (
    .ref_clk       (ref_clk),
    .local_locked  (local_locked),
    .bunch_locked  (bunch_locked),
    .in_range      (in_range),
    .align_done    (align_done),
    .eclk_sel      (eclk_sel),
    .eclk_stop     (eclk_stop),
    .div_rst       (div_rst),
    .bunch_pll_rst (bunch_pll_rst),
    .align_request (align_request),
    .cfg_hold      (cfg_hold),
    .loss_hold     (loss_hold),
    .lost          (lost)
  );

  assign link_hold = loss_hold;

  // crossing phases
  crossing_align u_align (
    .core_clk (core_clk),
    .rst      (rst_cfg),
    .clk40    (bunch_40),
    .request  (align_request),
    .done     (align_done),
    .alignwd  (alignwd),
    .xphase   (xphase)
  );

  fit_phase_align u_fit_align (
    .fit_clk   (fit_clk),
    .fit_rst   (fit_rst),
    .clk40     (bunch_40),
    .fit_phase (fit_phase)
  );

  // reset synchronizers
  logic cfg_sync;
  logic loss_sync;

  sync_level #(.STAGES(3)) u_cfg_sync   (.clk(core_clk),  .d(cfg_hold),      .q(cfg_sync));
  sync_level #(.STAGES(3)) u_loss_sync  (.clk(core_clk),  .d(loss_hold),     .q(loss_sync));
  sync_level #(.STAGES(3)) u_fit_sync   (.clk(fit_clk),   .d(loss_hold),     .q(fit_rst));
  sync_level #(.STAGES(3)) u_sdram_sync (.clk(sdram_clk), .d(!local_locked), .q(sdram_rst));
  sync_level #(.STAGES(3)) u_eth_sync   (.clk(eth_clk),   .d(!eth_locked),   .q(eth_rst));

  assign rst_cfg  = cfg_sync;
  assign rst_loss = cfg_sync || loss_sync;

  // status in core_clk
  logic local_status;
  logic bunch_status;
  logic eth_status;
  logic sel_status;

  sync_level u_local_status (.clk(core_clk), .d(local_locked), .q(local_status));
  sync_level u_bunch_status (.clk(core_clk), .d(bunch_locked), .q(bunch_status));
  sync_level u_eth_status   (.clk(core_clk), .d(eth_locked),   .q(eth_status));
  sync_level u_sel_status   (.clk(core_clk), .d(eclk_sel),     .q(sel_status));
  sync_level u_lost_sync    (.clk(core_clk), .d(lost),         .q(clock_lost));

  assign status = {sel_status, links_aligned, clock_lost, eth_status, bunch_status, local_status};

  // a loss is counted when the flag rises, not at power-up
  logic lost_before;

  always_ff @(posedge core_clk) begin
    lost_before <= clock_lost;
    if (rst_cfg) begin
      lost_before <= 1'b1;
      loss_count  <= '0;
    end else if (clock_lost && !lost_before) begin
      loss_count <= loss_count + 32'd1;
    end
  end

endmodule
