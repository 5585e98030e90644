`timescale 1ns / 1ps

// behavioural model for simulation only
//
// The start phase after each release of RST is random, drawn with $urandom
// from a seed taken from +clkdivf_seed=<n> and mixed with the instance path.
// Every rising edge of ALIGNWD (sampled on CLKI) slips CDIVX by one CLKI cycle.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  integer halves;
  integer high;
  integer seed;
  integer phase;
  integer slip;
  reg     running;
  reg     align_q;
  reg     out;

  initial begin : seed_init
    string  path;
    integer base;
    integer i;

    if (DIV != "2.0" && DIV != "3.5")
      $fatal(1, "CLKDIVF %m: DIV \"%s\" not modelled", DIV);

    // half cycles of CLKI per output cycle, and how many of them are high
    halves = (DIV == "3.5") ? 7 : 4;
    high   = (DIV == "3.5") ? 4 : 2;
    base = 1;
    if (!$value$plusargs("clkdivf_seed=%d", base))
      base = 1;
    path = $sformatf("%m");
    seed = base;
    for (i = 0; i < path.len(); i = i + 1)
      seed = seed * 31 + integer'(path[i]);
    running = 1'b0;
    align_q = 1'b0;
    out     = 1'b0;
    phase   = 0;
    slip    = 0;
  end

  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST) begin
      running <= 1'b0;
      out     <= 1'b0;
      slip    <= 0;
    end else if (!running) begin
      // start on a rising edge in a random phase
      if (CLKI) begin
        running <= 1'b1;
        if (halves == 4)
          phase = 2 * ($urandom(seed) % 2);
        else
          phase = $urandom(seed) % halves;
        out <= (phase < high);
      end
    end else begin
      if (CLKI) begin
        align_q <= ALIGNWD;
        if (ALIGNWD && !align_q)
          slip = slip + 2;
      end
      if (slip > 0)
        slip = slip - 1;
      else
        phase = (phase + 1) % halves;
      out <= (phase < high);
    end
  end

  assign CDIVX = out;

endmodule
