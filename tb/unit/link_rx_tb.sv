`timescale 1ns / 1ps

module link_rx_tb;
  import board_pkg::*;

  parameter int  ARRIVAL_OFFSET = 3000;
  parameter real CORE_OFFSET    = 3.0;

  localparam real XING    = 25.0;
  localparam real BIT     = XING / 14.0;
  localparam real CORE    = XING / 3.0;
  localparam real T0      = 2000.0;
  localparam int  JBASE   = 1000;
  localparam int  JMAX    = 65535;
  localparam logic [19:0] BASE = REG_LINK_BASE;

  // front-end timing, changed only while the front end is off
  real arrival;
  real clock_skew;
  real lane_skew [LANES+1];
  int  clock_parity;
  bit  fe_on;
  int  epoch;

  // injected errors per pin crossing, lanes in bits 7:0 and frame in bit 8
  logic [LANES:0] inject [0:JMAX];

  // pins
  logic             bit_clk_pad;
  logic             frame_pad;
  logic [LANES-1:0] lane_pad;
  logic             link_hold;

  // core side
  logic             core_clk;
  logic             rst_cfg;
  logic             rst_loss;
  logic [1:0]       xphase;
  logic [LANES-1:0][WORD_W-1:0] word;
  logic [LANES-1:0] gain_error;
  logic             frame_error;
  logic             aligned;

  logic                  bus_valid;
  logic                  bus_write;
  logic [REG_ADDR_W-1:0] bus_addr;
  logic [31:0]           bus_wdata;
  logic                  bus_hit;
  logic [31:0]           bus_rdata;

  // no calibration from flash, the cases write LINK_CAL_PHASE
  logic                  cal_load       = 1'b0;
  logic [4:0]            cal_init_phase = '0;
  logic                  cal_init_valid = 1'b0;

  link_rx #(
    .LINK           (0),
    .ARRIVAL_OFFSET (ARRIVAL_OFFSET)
  ) dut (.*);

  int errors;
  int checked;

  int mismatches;
  int checking;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR %s", $time, text);
    if (errors == 200) begin
      $display("FAIL link_rx_tb: stopped after %0d errors", errors);
      $fatal(1);
    end
  endtask

  // the mode is passed in because a task call can let the main thread run first
  task automatic mismatch(input bit quiet, input string text);
    if (quiet)
      mismatches++;
    else
      fail(text);
  endtask

  // words of the front end
  function automatic logic [WORD_W-1:0] lane_word(input int j, input int m);
    logic [1:0]  gain;
    logic [11:0] code;
    gain = 2'((j * 7 + m * 5 + 3000) % 3);
    code = 12'((j * 131 + m * 977 + 37) & 12'hfff);
    if (j + JBASE >= 0 && j + JBASE <= JMAX && inject[j + JBASE][m] === 1'b1)
      gain = GAIN_ILLEGAL;
    return {gain, code};
  endfunction

  function automatic logic [WORD_W-1:0] frame_word(input int j);
    if (j + JBASE >= 0 && j + JBASE <= JMAX && inject[j + JBASE][LANES] === 1'b1)
      return 14'b11111110010000;
    return 14'b11111110000000;
  endfunction

  // bit n of the stream starts at T0 + arrival - 13 * BIT + n * BIT
  function automatic real bit_start(input int n);
    return T0 + arrival - 13.0 * BIT + n * BIT;
  endfunction

  function automatic logic stream_bit(input int n, input int lane);
    int j;
    int b;
    logic [WORD_W-1:0] w;
    j = (n >= 0) ? n / 14 : -((-n + 13) / 14);
    b = n - 14 * j;
    w = (lane == LANES) ? frame_word(j) : lane_word(j, lane);
    return w[13 - b];
  endfunction

  function automatic int first_bit(input real t, input real skew);
    real x;
    x = (t - (T0 + arrival - 13.0 * BIT + skew)) / BIT;
    return $rtoi(x + 1000000.0) - 1000000 + 1;
  endfunction

  // serial lanes
  for (genvar m = 0; m <= LANES; m++) begin : g_lane
    initial begin : drive
      int  n;
      int  seen;
      real t;
      real skew;
      #1;
      forever begin
        seen = epoch;
        skew = lane_skew[m];
        n = first_bit($realtime, skew);
        while (seen == epoch) begin
          t = bit_start(n) + skew;
          if (t > $realtime)
            #(t - $realtime);
          if (seen != epoch)
            break;
          if (m == LANES)
            frame_pad = fe_on ? stream_bit(n, m) : 1'b0;
          else
            lane_pad[m] = fe_on ? stream_bit(n, m) : 1'b0;
          n++;
        end
      end
    end
  end

  // bit clock, edges in the middle of the bits
  initial begin : bit_clock
    int  n;
    int  seen;
    real t;
    bit_clk_pad = 1'b0;
    #1;
    forever begin
      seen = epoch;
      n = first_bit($realtime, clock_skew + BIT / 2.0);
      while (seen == epoch) begin
        t = bit_start(n) + BIT / 2.0 + clock_skew;
        if (t > $realtime)
          #(t - $realtime);
        if (seen != epoch)
          break;
        bit_clk_pad = fe_on ? ((n + clock_parity) % 2 == 0) : 1'b0;
        n++;
      end
    end
  end

  // core clock and crossing phase on the crossing grid
  int  core_cycle;
  int  core_crossing;

  initial begin : core_clock
    real t;
    core_clk   = 1'b0;
    xphase     = 2'd0;
    core_cycle = -600;
    forever begin
      t = T0 + CORE_OFFSET + core_cycle * CORE;
      if (t > $realtime)
        #(t - $realtime);
      core_clk = 1'b1;
      xphase        <= 2'((core_cycle + 600) % 3);
      core_crossing <= (core_cycle + 600) / 3 - 200;
      #(CORE / 2.0);
      core_clk = 1'b0;
      core_cycle++;
    end
  end

  // register bus
  task automatic bus_access(input logic write, input logic [19:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(posedge core_clk);
    bus_valid <= 1'b1;
    bus_write <= write;
    bus_addr  <= addr;
    bus_wdata <= data;
    @(posedge core_clk);
    bus_valid <= 1'b0;
    #0.1;
    if (bus_hit !== 1'b1)
      fail($sformatf("no bus_hit at %05h", addr));
    rdata = bus_rdata;
    @(posedge core_clk);
    #0.1;
    if (bus_hit !== 1'b0 || bus_rdata !== 32'd0)
      fail($sformatf("bus response not cleared at %05h", addr));
  endtask

  task automatic reg_write(input logic [19:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [19:0] addr, output logic [31:0] data);
    bus_access(1'b0, addr, 32'd0, data);
  endtask

  // expected presentation, checked in each cycle of every core crossing
  int          seen_gain [LANES];
  int          seen_frame;
  int          last_good;
  logic [31:0] status;

  int check_mode;

  // crossings presented at each shift from the right one, index shift + 2,
  // and crossings that match no shift within two
  int shift_count [5];
  int shift_none;

  function automatic bit words_of(input int j);
    for (int m = 0; m < LANES; m++)
      if (word[m] !== lane_word(j, m))
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    check_mode = checking;
    if (check_mode != 0 && aligned === 1'b1) begin : check
      bit quiet;
      int j;
      logic expect_frame;
      logic [WORD_W-1:0] expect_word;
      quiet = (check_mode == 2);
      j = core_crossing - LINK_XINGS;
      expect_frame = frame_word(j) !== 14'b11111110000000;
      for (int m = 0; m < LANES; m++) begin
        expect_word = lane_word(j, m);
        if (word[m] !== expect_word)
          mismatch(quiet, $sformatf("crossing %0d phase %0d lane %0d word %04h, expected %04h (crossing %0d)",
                         core_crossing, xphase, m, word[m], expect_word, j));
        if (gain_error[m] !== (expect_word[13:12] == GAIN_ILLEGAL))
          mismatch(quiet, $sformatf("crossing %0d lane %0d gain_error %b", core_crossing, m, gain_error[m]));
        if (xphase == 2'd0 && gain_error[m] === 1'b1)
          seen_gain[m]++;
      end
      if (frame_error !== expect_frame)
        mismatch(quiet, $sformatf("crossing %0d frame_error %b, expected %b", core_crossing, frame_error, expect_frame));
      if (quiet && xphase == 2'd0) begin : presented
        int found;
        found = -99;
        for (int d = -2; d <= 2; d++)
          if (words_of(j - d))
            found = d;
        if (found == -99)
          shift_none++;
        else
          shift_count[found + 2]++;
      end
      if (xphase == 2'd0) begin
        checked++;
        last_good = core_crossing;
        if (frame_error === 1'b1)
          seen_frame++;
      end
    end
  end

  // an x on the outputs after reset is an error at any time
  always @(posedge core_clk)
    if (!rst_loss && ($isunknown(aligned) || (aligned === 1'b1 &&
        ($isunknown(word) || $isunknown(gain_error) || $isunknown(frame_error)))))
      fail("unknown value on an output");

  task automatic wait_aligned(input real limit_us, input string what);
    real start;
    start = $realtime;
    while (aligned !== 1'b1 && $realtime - start < limit_us * 1000.0)
      @(posedge core_clk);
    if (aligned !== 1'b1)
      fail($sformatf("%s: not aligned after %0.0f us", what, limit_us));
    else begin
      reg_read(BASE + 20'h1, status);
      $display("%0t %s: aligned after %0.1f us, tap %0d, phase %0d, read delay %0d",
               $time, what, ($realtime - start) / 1000.0, status[14:8], status[20:16], status[26:24]);
    end
  endtask

  task automatic run_crossings(input int count);
    repeat (count * 3) @(posedge core_clk);
  endtask

  task automatic front_end(input bit on);
    fe_on = on;
    epoch++;
  endtask

  task automatic set_timing(input real new_arrival);
    arrival = new_arrival;
    epoch++;
  endtask

  function automatic int pin_crossing(input real t);
    return $rtoi((t - T0 + 1000.0 * XING) / XING) - 1000;
  endfunction

  task automatic inject_errors(input int first, input int mask, input int count, input int spacing);
    int j;
    j = pin_crossing($realtime) + first;
    for (int k = 0; k < count; k++)
      inject[j + k * spacing + JBASE] |= 9'(mask);
  endtask

  task automatic relock(input string what);
    link_hold = 1'b1;
    #(500.0);
    link_hold = 1'b0;
    wait_aligned(200.0, what);
  endtask

  // both resets and the hold as at power-up, with the front end moved meanwhile
  task automatic power_cycle(input real new_arrival);
    checking = 0;
    front_end(0);
    link_hold = 1'b1;
    rst_cfg   = 1'b1;
    rst_loss  = 1'b1;
    #(1000.0);
    set_timing(new_arrival);
    front_end(1);
    #(500.0);
    rst_cfg = 1'b0;
    @(posedge core_clk);
    rst_loss  = 1'b0;
    link_hold = 1'b0;
  endtask

  // arrival that centres the last bit of each word at a signed distance from
  // the bunch-clock edge at the pins, within the crossing of its first bits
  function automatic real arrival_of(input real centre);
    real a;
    a = centre - BIT / 2.0;
    while (a < 0.0)
      a += XING;
    while (a >= XING)
      a -= XING;
    return a;
  endfunction

  function automatic string shift_text(input int shift);
    case (shift)
      0:       return "right crossing";
      1:       return "one crossing late";
      -1:      return "one crossing early";
      2:       return "two crossings late";
      -2:      return "two crossings early";
      98:      return "right crossing with wrong error flags";
      97:      return "alignment lost";
      default: return "no steady crossing";
    endcase
  endfunction

  // Rising link_clk edges in bit periods after bit 0, modulo 4. The bit clock
  // parity sets bit 0, and bit 1 tells the two CLKDIVF start phases apart.
  real link_edge;

  always @(posedge dut.link_clk)
    link_edge = $realtime;

  function automatic int link_clock_phase();
    int n;
    n = $rtoi((link_edge - bit_start(0) - BIT / 2.0 - clock_skew) / BIT + 1000000.5) - 1000000;
    return ((n % 4) + 4) % 4;
  endfunction

  // the shift of the presented crossing over the next 20 crossings
  task automatic judge(output int shift);
    int total;
    for (int d = 0; d < 5; d++)
      shift_count[d] = 0;
    shift_none = 0;
    mismatches = 0;
    checking = 2;
    run_crossings(20);
    checking = 0;
    total = shift_none;
    for (int d = 0; d < 5; d++)
      total += shift_count[d];
    shift = 99;
    for (int d = -2; d <= 2; d++)
      if (total > 0 && shift_count[d + 2] == total)
        shift = d;
    if (total < 19)
      shift = 97;
    else if (shift == 0 && mismatches != 0)
      shift = 98;
  endtask

  // Alignments of a calibrated link, the first one already made. After a
  // move the phase must lie more than 7 from the calibrated one, or the
  // unwrap is not needed and the case proves nothing.
  task automatic calibrated_alignments(input int count, input int calibration, input int move);
    int shift;
    int phase;
    for (int k = 0; k < count; k++) begin
      if (k > 0)
        relock("calibrated relock");
      judge(shift);
      phase = status[20:16];
      if (move == 0 && phase != calibration)
        fail($sformatf("calibrated alignment %0d, phase %0d moved from the calibrated %0d", k, phase,
                       calibration));
      if (move != 0 && phase - calibration <= 7 && calibration - phase <= 7)
        fail($sformatf("move of %0d bit periods, phase %0d against the calibrated %0d: the phase wrap is not crossed",
                       move, phase, calibration));
      if (shift != 0 && move != 0)
        fail($sformatf("calibrated crossing not kept across the phase wrap, move of %0d bit periods, alignment %0d, phase %0d, calibrated %0d: %s",
                       move, k, phase, calibration, shift_text(shift)));
      else if (shift != 0)
        fail($sformatf("calibrated alignment %0d, phase %0d, link clock %0d: %s", k, phase, link_clock_phase(),
                       shift_text(shift)));
      $display("%0t phase %0d, calibrated %0d, link clock %0d, %s", $time, phase, calibration,
               link_clock_phase(), shift_text(shift));
    end
  endtask

  // Lanes and bit clock moved by whole bit periods with the front end off,
  // so the words keep their index and the checks their crossing.
  task automatic move_lanes(input int bits);
    checking = 0;
    front_end(0);
    #(1000.0);
    set_timing(arrival + bits * BIT);
    front_end(1);
    $display("%0t lanes moved by %0d bit periods, arrival %0.3f ns", $time, bits, arrival);
    wait_aligned(200.0, "after the move");
  endtask

  int          seed;
  int          mode;
  logic [31:0] value;
  int          counted;

  // sweep points, signed distance of the last bit's centre from the bunch edge
  real   centres [$];
  string centre_list;
  int    sweep_relocks;

  task automatic read_centres();
    int  start;
    real centre;
    if (!$value$plusargs("centres=%s", centre_list))
      centre_list = "-1.6";
    start = 0;
    for (int k = 0; k <= centre_list.len(); k++)
      if (k == centre_list.len() || centre_list[k] == ",") begin
        if ($sscanf(centre_list.substr(start, k - 1), "%f", centre) != 1) begin
          $display("FAIL link_rx_tb: bad centre list %s", centre_list);
          $fatal(1);
        end
        centres.push_back(centre);
        start = k + 1;
      end
  endtask

  initial begin : main
    int  good_phase;
    int  wrong;
    int  start_checked;
    int  shift;
    real centre;

    errors    = 0;
    checked   = 0;
    checking  = 0;
    epoch     = 0;
    fe_on     = 1'b1;
    link_hold = 1'b1;
    rst_cfg   = 1'b1;
    rst_loss  = 1'b1;
    bus_valid = 1'b0;
    bus_write = 1'b0;
    bus_addr  = '0;
    bus_wdata = '0;
    for (int k = 0; k <= JMAX; k++)
      inject[k] = '0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed = seed * 69069 + 12345;
    repeat (3)
      void'($urandom(seed));
    if (!$value$plusargs("mode=%d", mode))
      mode = 0;

    // random front-end timing, arrival kept clear of the judging boundary
    arrival      = 4.0 + ($urandom(seed) % 1000) / 1000.0 * 17.0;
    clock_skew   = (($urandom(seed) % 1000) / 1000.0 - 0.5) * 0.6;
    clock_parity = $urandom(seed) % 2;
    for (int m = 0; m < LANES; m++)
      lane_skew[m] = (($urandom(seed) % 1000) / 1000.0 - 0.5) * 1.7;
    lane_skew[LANES] = 0.0;
    if (mode == 1) begin
      if (!$value$plusargs("arrival=%f", arrival))
        arrival = 20.0;
      clock_skew   = 0.0;
      clock_parity = 0;
    end

    // the sweep places all nine lanes alike, so the frame lane decides for all
    if (mode == 3) begin
      read_centres();
      if (!$value$plusargs("relocks=%d", sweep_relocks))
        sweep_relocks = 3;
      void'($value$plusargs("parity=%d", clock_parity));
      arrival = arrival_of(centres[0]);
      for (int m = 0; m < LANES; m++)
        lane_skew[m] = 0.0;
    end
    $display("seed %0d arrival %0.3f ns, clock skew %0.3f ns, parity %0d", seed, arrival, clock_skew, clock_parity);

    #(T0 - 500.0);
    rst_cfg = 1'b0;
    @(posedge core_clk);
    rst_loss = 1'b0;
    link_hold = 1'b0;

    // access in the first cycle after reset, and an unmapped address
    reg_read(BASE + 20'h2, value);
    if (value !== 32'd0)
      fail($sformatf("LINK_CAL_PHASE %08h after reset", value));
    @(posedge core_clk);
    bus_valid <= 1'b1;
    bus_write <= 1'b0;
    bus_addr  <= BASE + 20'h3;
    @(posedge core_clk);
    bus_valid <= 1'b0;
    #0.1;
    if (bus_hit !== 1'b0)
      fail("bus_hit on an unmapped address");

    for (int m = 0; m < LANES; m++)
      reg_write(BASE + 20'h8 + m, 32'($rtoi(-lane_skew[m] / 0.025 + (lane_skew[m] > 0 ? -0.5 : 0.5))) & 32'h7f);

    wait_aligned(200.0, "power-up");
    checking = (mode == 3) ? 0 : 1;

    if (mode == 3) begin
      // Every alignment at every point presents the right crossing. A point
      // gets up to twice the relocks until the link clock has started in both
      // phases that the bit clock parity allows, because the start phase also
      // depends on where the hold ends against the bit clock.
      wrong = 0;
      counted = 0;
      for (int p = 0; p < centres.size(); p++) begin
        string phases;
        int    point_wrong;
        int    started;
        int    k;
        if (p > 0) begin
          power_cycle(arrival_of(centres[p]));
          wait_aligned(200.0, "power-up");
        end
        phases = "";
        point_wrong = 0;
        started = 0;
        k = 0;
        while (k <= sweep_relocks || (k <= 2 * sweep_relocks && $countones(started) < 2)) begin
          if (k > 0)
            relock("relock");
          judge(shift);
          started |= 1 << link_clock_phase();
          phases = {phases, $sformatf(" %0d/%0d", status[20:16], link_clock_phase())};
          if (shift != 0) begin
            point_wrong++;
            fail($sformatf("last bit centred %0.2f ns from the bunch edge, alignment %0d, phase %0d, link clock %0d: %s",
                           centres[p], k, status[20:16], link_clock_phase(), shift_text(shift)));
          end
          k++;
        end
        wrong += point_wrong;
        counted += k;
        if ($countones(started) < 2)
          phases = {phases, ", one link clock phase only"};
        $display("%0t point %0.2f ns (arrival %0.3f ns): arrival phase/link clock%s, %0d of %0d alignments wrong",
                 $time, centres[p], arrival, phases, point_wrong, k);
      end
      $display("sweep: %0d points, %0d alignments, %0d wrong", centres.size(), counted, wrong);
    end else if (mode == 1) begin
      // arrival phase study
      run_crossings(40);
      for (int k = 0; k < 4; k++) begin
        relock("relock");
        run_crossings(40);
      end
    end else begin
      // mode 2 runs only the boundary cases
      if (mode == 0) begin
        // traffic with a few gain and frame errors
        for (int m = 0; m < LANES; m++)
          seen_gain[m] = 0;
        seen_frame = 0;
        reg_write(BASE + 20'h0, 32'h4);
        inject_errors(20, 9'h001, 3, 5);
        inject_errors(40, 9'h080, 2, 9);
        inject_errors(60, 9'h100, 3, 20);
        inject_errors(80, 9'h024, 1, 1);
        run_crossings(200);
        if (aligned !== 1'b1)
          fail("alignment lost on 3 frame errors in 64 crossings");
        reg_read(BASE + 20'h10, value);
        if (value != seen_frame || seen_frame != 3)
          fail($sformatf("FRAME_ERRORS %0d, presented %0d, injected 3", value, seen_frame));
        for (int m = 0; m < LANES; m++) begin
          reg_read(BASE + 20'h18 + m, value);
          counted = (m == 0) ? 3 : (m == 7) ? 2 : (m == 2 || m == 5) ? 1 : 0;
          if (value != seen_gain[m] || value != counted)
            fail($sformatf("LANE_ERRORS[%0d] %0d, presented %0d, injected %0d", m, value, seen_gain[m], counted));
        end
        $display("%0t error counters checked", $time);

        reg_write(BASE + 20'h0, 32'h4);
        reg_read(BASE + 20'h10, value);
        if (value != 0)
          fail("FRAME_ERRORS not cleared");

        // four frame errors within 64 crossings drop the link, which retrains
        inject_errors(10, 9'h100, 4, 10);
        run_crossings(80);
        if (aligned !== 1'b0)
          fail("still aligned after 4 frame errors in 64 crossings");
        wait_aligned(200.0, "after frame errors");
        run_crossings(50);

        // loss reset alone in mid-traffic keeps configuration and clears counters
        inject_errors(5, 9'h002, 1, 1);
        run_crossings(20);
        @(posedge core_clk);
        rst_loss <= 1'b1;
        repeat (5) @(posedge core_clk);
        rst_loss <= 1'b0;
        reg_read(BASE + 20'h18 + 1, value);
        if (value !== 32'd0)
          fail("LANE_ERRORS not cleared by the loss reset");
        reg_read(BASE + 20'h8 + 3, value);
        if (value[6:0] !== 7'($rtoi(-lane_skew[3] / 0.025 + (lane_skew[3] > 0 ? -0.5 : 0.5))))
          fail("LANE_OFFSET lost in the loss reset");
        if (aligned !== 1'b0)
          fail("aligned during the loss reset");
        wait_aligned(200.0, "after loss reset");
        run_crossings(50);

        // retrain from LINK_CTRL
        reg_write(BASE + 20'h0, 32'h1);
        repeat (20) @(posedge core_clk);
        if (aligned !== 1'b0)
          fail("aligned after a retrain request");
        wait_aligned(200.0, "after retrain");
        run_crossings(50);

        // front end off with the bunch clock running
        front_end(0);
        start_checked = checked;
        #(1000.0);
        if (aligned !== 1'b0)
          fail("still aligned 1 us after the bit clock stopped");
        reg_read(BASE + 20'h1, status);
        if (status[1] !== 1'b0)
          fail("link clock still reported running");
        #(2000.0);
        front_end(1);
        wait_aligned(200.0, "bit clock back");
        run_crossings(100);

        // relock with the hold from the reset sequencer
        relock("relock");
        run_crossings(100);
      end

      // last bit near the pin boundary but wholly inside its crossing
      if (!$value$plusargs("boundary_centre=%f", centre))
        centre = -1.0;
      checking = 0;
      front_end(0);
      #(1000.0);
      clock_skew   = 0.0;
      clock_parity = 0;
      set_timing(arrival_of(centre));
      front_end(1);
      $display("%0t last bit centred %0.2f ns from the bunch edge, arrival %0.3f ns", $time, centre, arrival);
      wait_aligned(200.0, "near boundary");

      // without calibration every relock presents the right crossing
      good_phase = -1;
      for (int k = 0; k <= 6; k++) begin
        if (k > 0)
          relock("uncalibrated relock");
        judge(shift);
        if (shift == 0 && good_phase < 0)
          good_phase = status[20:16];
        if (shift != 0)
          fail($sformatf("uncalibrated alignment %0d, phase %0d, link clock %0d: %s", k, status[20:16],
                         link_clock_phase(), shift_text(shift)));
        $display("%0t phase %0d, link clock %0d, %s", $time, status[20:16], link_clock_phase(), shift_text(shift));
      end

      // with the calibrated phase every relock gives that phase and crossing
      if (good_phase < 0) begin
        fail("no uncalibrated alignment presented the right crossing, calibration not tried");
      end else begin
        checking = 0;
        reg_write(BASE + 20'h2, good_phase);
        reg_write(BASE + 20'h0, 32'h2);
        relock("calibrated relock");
        calibrated_alignments(6, good_phase, 0);

        // unwrap with the last bit moved into the next pin crossing
        move_lanes(2);
        calibrated_alignments(4, good_phase, 2);

        // and from the start of a crossing into the one before
        reg_write(BASE + 20'h0, 32'h0);
        centre = 1.0;
        front_end(0);
        #(1000.0);
        set_timing(arrival_of(centre));
        front_end(1);
        $display("%0t last bit centred %0.2f ns from the bunch edge, arrival %0.3f ns", $time, centre, arrival);
        wait_aligned(200.0, "near the crossing start");
        judge(shift);
        if (shift != 0)
          fail($sformatf("uncalibrated alignment, phase %0d, link clock %0d: %s", status[20:16],
                         link_clock_phase(), shift_text(shift)));
        $display("%0t phase %0d, link clock %0d, %s", $time, status[20:16], link_clock_phase(), shift_text(shift));
        good_phase = status[20:16];
        reg_write(BASE + 20'h2, good_phase);
        reg_write(BASE + 20'h0, 32'h2);
        relock("calibrated relock");
        calibrated_alignments(2, good_phase, 0);
        move_lanes(-2);
        calibrated_alignments(4, good_phase, -2);
      end
    end

    checking = 0;
    $display("%0d crossings checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0)
      $display("PASS link_rx_tb");
    else begin
      $display("FAIL link_rx_tb");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(3000000.0);
    $display("FAIL link_rx_tb: time-out");
    $fatal(1);
  end

endmodule
