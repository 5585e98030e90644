`timescale 1ns / 1ps

// behavioural model for simulation only
//
// The VCO runs CLKFB_DIV times the feedback output divider per PFD period,
// and each PFD period is measured from the input, so a drifting input is
// tracked. The rising edge of the feedback output meets every PFD reference
// edge. The output dividers are released together from a common state drawn
// with $urandom at each acquisition, and the input and feedback dividers
// start in random states too. Only the feedback loop therefore fixes the
// outputs against CLKI, as in the device.
//
// CPHASE = DIV - 1 is taken as 0 degrees, and every further step delays the
// output by one VCO cycle. FPHASE, dynamic phase shift and standby are not
// modelled.
//
// LOCK rises SIM_LOCK_US after the input is stable, which is an assumed
// figure. +pll_lock_us=<n> overrides it, and +pll_seed=<n> seeds the random
// states. The input must stay within 2% of its last period, and a missing
// edge drops LOCK while the outputs run on at the last frequency.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter real SIM_LOCK_US = 15000.0
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam integer FB_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FB_CPHASE =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE : CLKOP_CPHASE;
  localparam integer CYCLES = CLKFB_DIV * FB_DIV;
  localparam integer ODD    = (CLKOP_DIV % 2) | (CLKOS_DIV % 2) | (CLKOS2_DIV % 2) | (CLKOS3_DIV % 2);

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  integer seed;
  real    lock_us;
  integer common_state;
  integer fb_state;
  integer ref_state;
  integer ref_count;

  real    period         = 25.0;
  real    last_edge      = 0.0;
  real    target         = 0.0;
  real    acquire_start  = 0.0;
  real    prelock_offset = 0.0;
  integer edges          = 0;
  reg     running        = 1'b0;
  longint frame_cycle    = 0;

  initial begin : setup
    string  path;
    integer base;
    integer i;

    if (CLKOP_FPHASE != 0 || CLKOS_FPHASE != 0 || CLKOS2_FPHASE != 0 || CLKOS3_FPHASE != 0)
      $fatal(1, "EHXPLLL %m: FPHASE not modelled");
    base = 1;
    if (!$value$plusargs("pll_seed=%d", base))
      base = 1;
    path = $sformatf("%m");
    seed = base;
    for (i = 0; i < path.len(); i = i + 1)
      seed = seed * 31 + path[i];
    lock_us = SIM_LOCK_US;
    if ($value$plusargs("pll_lock_us=%f", lock_us))
      ;
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'b0;
    ref_count = 0;
  end

  wire reset = (PLLRST_ENA == "ENABLED") && (RST !== 1'b0);

  // output value at half step h of VCO cycle c
  function automatic reg level(input longint c, input integer h, input integer div,
                               input integer cphase, input reg enabled);
    longint position;
    integer offset;
    offset = ((cphase - (div - 1)) % div + div) % div;
    position = ((c - offset - common_state) % div + div) % div;
    level = enabled && (2 * position + h < div);
  endfunction

  task automatic drive(input longint c, input integer h);
    CLKOP  = level(c, h, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_ENABLE  == "ENABLED");
    CLKOS  = level(c, h, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_ENABLE  == "ENABLED");
    CLKOS2 = level(c, h, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_ENABLE == "ENABLED");
    CLKOS3 = level(c, h, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_ENABLE == "ENABLED");
  endtask

  task automatic acquire(input real now);
    LOCK           = 1'b0;
    acquire_start  = now;
    common_state   = $urandom(seed) % 5040;
    fb_state       = $urandom(seed) % CLKFB_DIV;
    ref_state      = $urandom(seed) % CLKI_DIV;
    prelock_offset = ($urandom(seed) % 400) / 1000.0;
    frame_cycle    = ((FB_CPHASE - (FB_DIV - 1)) % FB_DIV + FB_DIV) % FB_DIV
                     + common_state + FB_DIV * fb_state;
  endtask

  // reference edges, counted through the input divider
  always @(posedge CLKI or posedge reset) begin
    if (reset) begin
      running = 1'b0;
      edges   = 0;
      LOCK    = 1'b0;
    end else begin
      if (edges == 0) begin
        acquire($realtime);
        ref_count = ref_state;
        edges     = 1;
      end else begin
        ref_count = ref_count + 1;
      end
      if (ref_count % CLKI_DIV == 0) begin
        if (edges == 2) begin
          period  = $realtime - last_edge;
          running = 1'b1;
          edges   = 3;
        end else if (edges == 3 && ($realtime - last_edge > 1.02 * period
                                    || $realtime - last_edge < 0.98 * period)) begin
          acquire($realtime);
          edges = 2;
        end else if (edges == 3) begin
          period = $realtime - last_edge;
        end else begin
          edges = 2;
        end
        last_edge = $realtime;
        target    = $realtime + period;
        if (!LOCK && edges == 3 && $realtime - acquire_start >= 1000.0 * lock_us)
          LOCK = 1'b1;
      end
    end
  end

  // VCO, one PFD period per pass
  always begin : vco
    real    start;
    real    step;
    real    wait_ns;
    reg     locked;
    integer h;

    if (!running) begin
      {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0;
      @(posedge running);
    end

    // wait for a reference edge that is due shortly, otherwise start from the
    // last one, and before LOCK run at a random phase
    start = (target - $realtime < 0.5 * period) ? target : last_edge;
    if (!LOCK)
      start = start + prelock_offset * period;
    // a frame that starts late catches up within itself, and without
    // reference edges the VCO runs on from now
    if (start < $realtime - 0.5 * period)
      start = $realtime;
    if (start > $realtime)
      #(start - $realtime);

    locked = LOCK;
    step   = period / (2.0 * CYCLES);
    for (h = 0; h < 2 * CYCLES && running && LOCK == locked; h = h + 1) begin
      if (ODD || h % 2 == 0)
        drive(frame_cycle + h / 2, h % 2);
      wait_ns = start + (h + 1) * step - $realtime;
      if (wait_ns > 0.0)
        #(wait_ns);
    end
    frame_cycle = frame_cycle + CYCLES;

    if (running && $realtime - last_edge > 1.5 * period)
      LOCK = 1'b0;
  end

endmodule
