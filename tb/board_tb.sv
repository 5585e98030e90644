`timescale 1ps/1ps

module board_tb #(
  parameter int RELOCK_WAIT = 250
);

  localparam int MAX_LINES = 16384;
  localparam int MAX_REGS = 1 << 17;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_PIN = 1 << 18;
  localparam int LATENCY = 16;
  localparam logic [11:0] LOSS_FRAME = 12'hC81;

  // board pins
  logic        bunch_clk;
  logic        l1a;
  logic        bcr;
  logic [2:0]  fe_bit_clk;
  logic [2:0]  fe_frame;
  logic [23:0] fe_lane;
  wire  [3:0]  ol_lane;
  wire         ol_frame;
  wire         ol_clk;
  logic        ref_osc;
  wire         rgmii_rx_clk;
  wire         rgmii_rx_ctl;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_tx_clk;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  wire         sd_clk;
  wire         sd_cke;
  wire         sd_cs_n;
  wire         sd_ras_n;
  wire         sd_cas_n;
  wire         sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [12:0] sd_a;
  wire  [1:0]  sd_dqm;
  wire  [15:0] sd_dq;
  wire         flash_cs_n;
  wire         flash_mosi;
  logic        flash_miso;
  wire         reboot_n;
  wire  [3:0]  led;

`ifndef BOARD_DUT
  `define BOARD_DUT board_top
`endif

  `BOARD_DUT #(
    .RELOCK_WAIT (RELOCK_WAIT)
  ) dut (
    .bunch_clk    (bunch_clk),
    .l1a          (l1a),
    .bcr          (bcr),
    .fe_bit_clk   (fe_bit_clk),
    .fe_frame     (fe_frame),
    .fe_lane      (fe_lane),
    .ol_lane      (ol_lane),
    .ol_frame     (ol_frame),
    .ol_clk       (ol_clk),
    .ref_osc      (ref_osc),
    .rgmii_rx_clk (rgmii_rx_clk),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_tx_clk (rgmii_tx_clk),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .phy_reset_n  (phy_reset_n),
    .sd_clk       (sd_clk),
    .sd_cke       (sd_cke),
    .sd_cs_n      (sd_cs_n),
    .sd_ras_n     (sd_ras_n),
    .sd_cas_n     (sd_cas_n),
    .sd_we_n      (sd_we_n),
    .sd_ba        (sd_ba),
    .sd_a         (sd_a),
    .sd_dqm       (sd_dqm),
    .sd_dq        (sd_dq),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .reboot_n     (reboot_n),
    .led          (led)
  );

  assign phy_mdio = 1'bz;
  assign sd_dq = 16'hzzzz;
  initial flash_miso = 1'b1;

  // vectors
  string       case_name;
  string       vector_dir;
  int          line_count;
  int          orbit;
  logic [24*14-1:0] in_words [0:MAX_LINES-1];
  logic        in_bcr [0:MAX_LINES-1];
  logic        in_l1a [0:MAX_LINES-1];
  logic [59:0] expected [0:MAX_LINES-1];
  int          reg_count;
  logic [31:0] reg_addr [0:MAX_REGS-1];
  logic [31:0] reg_data [0:MAX_REGS-1];
  int          event_count;
  int          event_crossing [0:MAX_EVENTS-1];
  logic [31:0] event_addr [0:MAX_EVENTS-1];
  logic [31:0] event_data [0:MAX_EVENTS-1];

  // results
  logic        watchdog_tick;
  logic        led_dropped;
  int          failures;
  int          words_compared;
  int          words_skipped;
  int          mismatches;
  int          missing;
  int          duplicates;
  int          latency_min;
  int          latency_max;
  int          latency_words;
  real         offset_min;
  real         offset_max;

  task automatic fail(input string message);
    failures++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // file reading
  function automatic int open_vector(input string name);
    int fd;
    fd = $fopen({vector_dir, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "missing vector file %s/%s", vector_dir, name);
    return fd;
  endfunction

  function automatic int count_fields(input string text);
    int n;
    logic in_field;
    n = 0;
    in_field = 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        in_field = 1'b0;
      end else if (!in_field) begin
        in_field = 1'b1;
        n++;
      end
    return n;
  endfunction

  function automatic logic blank(input string text);
    return count_fields(text) == 0;
  endfunction

  logic [31:0] field [0:27];

  task automatic check_fields(input string name, input int line, input string text, input int got,
                              input int want);
    if (count_fields(text) != want || got != want)
      $fatal(1, "%s line %0d: %0d fields, expected %0d", name, line, count_fields(text), want);
    for (int i = 0; i < want; i++)
      if ($isunknown(field[i]))
        $fatal(1, "%s line %0d: field %0d is not a hex number", name, line, i);
  endtask

  task automatic load_vectors();
    int fd;
    int n;
    int towers_count;
    int meta_crossings;
    int value;
    string text;
    string extra;

    meta_crossings = -1;
    orbit = -1;
    fd = open_vector("meta.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      if ($sscanf(text, "crossings=%h", value) == 1)
        meta_crossings = value;
      else if ($sscanf(text, "orbit=%h", value) == 1)
        orbit = value;
      else if ($sscanf(text, "seed=%s", extra) != 1)
        $fatal(1, "meta.txt: cannot parse '%s'", text);
    end
    $fclose(fd);
    if (meta_crossings <= 0 || orbit <= 0)
      $fatal(1, "meta.txt: crossings or orbit missing");

    line_count = 0;
    fd = open_vector("input.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      n = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  field[0], field[1], field[2], field[3], field[4], field[5], field[6],
                  field[7], field[8], field[9], field[10], field[11], field[12], field[13],
                  field[14], field[15], field[16], field[17], field[18], field[19], field[20],
                  field[21], field[22], field[23], field[24], field[25]);
      check_fields("input.txt", line_count, text, n, 26);
      if (line_count >= MAX_LINES)
        $fatal(1, "input.txt: more than %0d lines", MAX_LINES);
      in_bcr[line_count] = field[0][0];
      in_l1a[line_count] = field[1][0];
      for (int c = 0; c < 24; c++) begin
        if (field[2 + c] > 32'h3FFF)
          $fatal(1, "input.txt line %0d: word %0d out of range", line_count, c);
        in_words[line_count][c*14 +: 14] = field[2 + c][13:0];
      end
      line_count++;
    end
    $fclose(fd);

    towers_count = 0;
    fd = open_vector("towers.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      n = $sscanf(text, "%h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]);
      check_fields("towers.txt", towers_count, text, n, 5);
      if (towers_count >= MAX_LINES)
        $fatal(1, "towers.txt: more than %0d lines", MAX_LINES);
      for (int k = 0; k < 5; k++) begin
        if (field[k] > 32'hFFF)
          $fatal(1, "towers.txt line %0d: word %0d out of range", towers_count, k);
        expected[towers_count][48 - 12*k +: 12] = field[k][11:0];
      end
      towers_count++;
    end
    $fclose(fd);

    if (line_count != meta_crossings || towers_count != meta_crossings)
      $fatal(1, "vector length: meta %0d, input %0d, towers %0d", meta_crossings, line_count,
             towers_count);

    reg_count = 0;
    fd = open_vector("regs.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      n = $sscanf(text, "%h %h", field[0], field[1]);
      check_fields("regs.txt", reg_count, text, n, 2);
      if (reg_count >= MAX_REGS)
        $fatal(1, "regs.txt: more than %0d lines", MAX_REGS);
      reg_addr[reg_count] = field[0];
      reg_data[reg_count] = field[1];
      reg_count++;
    end
    $fclose(fd);

    event_count = 0;
    fd = open_vector("events.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      n = $sscanf(text, "%h %h %h", field[0], field[1], field[2]);
      check_fields("events.txt", event_count, text, n, 3);
      if (event_count >= MAX_EVENTS)
        $fatal(1, "events.txt: more than %0d lines", MAX_EVENTS);
      event_crossing[event_count] = field[0];
      event_addr[event_count] = field[1];
      event_data[event_count] = field[2];
      if (event_count > 0 && event_crossing[event_count] < event_crossing[event_count - 1])
        $fatal(1, "events.txt: crossings out of order");
      event_count++;
    end
    $fclose(fd);

    $display("vectors %s: %0d crossings, orbit %0d, %0d register writes, %0d events",
             vector_dir, line_count, orbit, reg_count, event_count);
  endtask

  // clocks
  int          bunch_period_ps;
  logic        bunch_run;
  logic        bunch_parked;
  int          bunch_restart_delay_ps;
  real         drift_ppm;
  real         drift_period_us;
  real         last_bunch_edge;

  initial begin
    bunch_clk = 1'b0;
    bunch_parked = 1'b0;
    bunch_period_ps = 25000;
    bunch_restart_delay_ps = 0;
    last_bunch_edge = 0.0;
    wait (bunch_run);
    forever begin
      real period;
      int half;
      if (!bunch_run) begin
        bunch_parked = 1'b1;
        wait (bunch_run);
        bunch_parked = 1'b0;
        #(bunch_restart_delay_ps);
      end
      period = 25000.0 * (1.0 + drift_ppm * 1.0e-6 *
                          $sin(6.283185307 * $realtime / (drift_period_us * 1.0e6)));
      half = $rtoi(period / 2.0 + 0.5);
      bunch_period_ps = 2 * half;
      bunch_clk = 1'b1;
      last_bunch_edge = $realtime;
      #(half);
      bunch_clk = 1'b0;
      #(half);
    end
  end

  // the oscillator runs 50 ppm slow of 25 MHz
  initial begin
    ref_osc = 1'b0;
    #7300;
    forever #20001 ref_osc = ~ref_osc;
  end

  board_rgmii_host host (
    .rx_clk (rgmii_rx_clk),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .tx_clk (rgmii_tx_clk),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

  // front-end links
  int                link_phase_ps [0:2];
  logic [2:0]        link_enable;
  logic [24*14-1:0]  next_words;

  for (genvar n = 0; n < 3; n++) begin : g_front_end
    board_link_driver u_driver (
      .bunch_clk (bunch_clk),
      .enable    (link_enable[n]),
      .period_ps (bunch_period_ps),
      .phase_ps  (link_phase_ps[n]),
      .words     (next_words[n*8*14 +: 8*14]),
      .bit_clk   (fe_bit_clk[n]),
      .frame     (fe_frame[n]),
      .lane      (fe_lane[n*8 +: 8])
    );
  end

  // Lane skews lie within +/-400 ps of the frame lane and include both ends
  // on link 0. The last bit of every link lands at least 3 ns inside its crossing.
  initial begin
    link_enable = 3'b111;
    link_phase_ps[0] = 6100;
    link_phase_ps[1] = 13700;
    link_phase_ps[2] = 21300;
    for (int m = 0; m < 8; m++) begin
      g_front_end[0].u_driver.skew_ps[m] = (m == 0) ? 400 : (m == 7) ? -400 : (m * 131) % 801 - 400;
      g_front_end[1].u_driver.skew_ps[m] = ((m + 8) * 353) % 801 - 400;
      g_front_end[2].u_driver.skew_ps[m] = ((m + 16) * 577) % 801 - 400;
    end
  end

  // crossing sequencer
  int          pin_crossing;
  logic        running;
  logic        disturbed;
  int          pass_number;
  int          seq_line;
  logic        pass_end;
  event        line_driven;
  int          line_at_pin [0:MAX_PIN-1];
  int          pass_at_pin [0:MAX_PIN-1];
  logic        strict_at_pin [0:MAX_PIN-1];
  logic        bcr_at_pin [0:MAX_PIN-1];
  logic        l1a_at_pin [0:MAX_PIN-1];
  int          seen_at_pin [0:MAX_PIN-1];

  initial begin
    pin_crossing = -1;
    running = 1'b0;
    disturbed = 1'b0;
    pass_number = 0;
    seq_line = 0;
    pass_end = 1'b0;
    bcr = 1'b0;
    l1a = 1'b0;
    for (int i = 0; i < MAX_PIN; i++) begin
      line_at_pin[i] = -1;
      pass_at_pin[i] = -1;
      strict_at_pin[i] = 1'b0;
      bcr_at_pin[i] = 1'b0;
      l1a_at_pin[i] = 1'b0;
      seen_at_pin[i] = 0;
    end
  end

  always @(posedge bunch_clk) begin
    pin_crossing++;
    if (pin_crossing >= MAX_PIN - 4)
      $fatal(1, "run longer than %0d crossings", MAX_PIN);
    bcr <= #1000 bcr_at_pin[pin_crossing];
    l1a <= #1000 l1a_at_pin[pin_crossing];
  end

  // The words set here are read by the drivers at the next rising edge and
  // arrive with their last bit in the crossing after it.
  always @(negedge bunch_clk) begin
    int target;
    target = pin_crossing + 2;
    if (running) begin
      next_words = in_words[seq_line];
      line_at_pin[target] = seq_line;
      pass_at_pin[target] = pass_number;
      strict_at_pin[target] = !disturbed;
      bcr_at_pin[target] = in_bcr[seq_line];
      l1a_at_pin[target] = in_l1a[seq_line];
      seq_line++;
      if (seq_line == line_count) begin
        running = 1'b0;
        pass_end = 1'b1;
      end
    end else begin
      next_words = in_words[0];
    end
    -> line_driven;
  end

  task automatic wait_crossings(input int count);
    repeat (count) @(posedge bunch_clk);
  endtask

  task automatic start_pass();
    seq_line = 0;
    pass_end = 1'b0;
    disturbed = 1'b0;
    running = 1'b1;
    $display("%t pass %0d starts at pin crossing %0d", $realtime, pass_number, pin_crossing + 2);
  endtask

  task automatic finish_pass();
    wait (pass_end);
    $display("%t pass %0d ends", $realtime, pass_number);
    pass_number++;
  endtask

  // A disturbance also spoils the windows still inside the board.
  task automatic disturb(input string what);
    disturbed = 1'b1;
    led_dropped = 1'b0;
    for (int i = pin_crossing - LATENCY - 4; i <= pin_crossing + 2; i++)
      if (i >= 0)
        strict_at_pin[i] = 1'b0;
    $display("%t disturbance: %s at pin crossing %0d, line %0d", $realtime, what, pin_crossing,
             seq_line);
  endtask

  task automatic stop_traffic();
    running = 1'b0;
  endtask

  // register frames
  task automatic request(input string what);
    logic ok;
    int records;
    records = host.record_count;
    host.send();
    host.wait_reply(10.0 + 0.2 * records, ok);
    if (!ok)
      fail($sformatf("no reply to the register frame of %s", what));
  endtask

  task automatic write_regs();
    int frames;
    frames = 0;
    for (int i = 0; i < reg_count; i += 64) begin
      wait (!host.busy);
      for (int r = i; r < i + 64 && r < reg_count; r++)
        host.add(reg_addr[r], reg_data[r]);
      request($sformatf("regs.txt line %0d", i + 1));
      frames++;
    end
    $display("%t %0d register writes sent in %0d frames, %0d replies", $realtime, reg_count, frames,
             host.replies);
  endtask

  // read-back through the reply
  task automatic check_id(input string what);
    wait (!host.busy);
    host.add(32'h00000003, 32'h5A5AA5A5);
    host.add(32'h80000003, 32'h0);
    host.add(32'h80000000, 32'h0);
    request(what);
    if (host.reply_done && (host.read_data[1] !== 32'h5A5AA5A5 || host.read_data[2] !== 32'h4C410001))
      fail($sformatf("read-back %s: SCRATCH %h, BOARD_ID %h", what, host.read_data[1],
                     host.read_data[2]));
    else if (host.reply_done)
      $display("%t read-back %s: SCRATCH and BOARD_ID right", $realtime, what);
  endtask

  // Each group of events is started early enough that its FCS ends while
  // its own crossing is driven, since records execute only after the FCS.
  task automatic send_events();
    int i;
    i = 0;
    while (i < event_count) begin
      int group_end;
      int lead;
      group_end = i;
      while (group_end < event_count && group_end - i < 64 &&
             event_crossing[group_end] == event_crossing[i])
        group_end++;
      wait (!host.busy);
      for (int r = i; r < group_end; r++)
        host.add(event_addr[r], event_data[r]);
      lead = (host.wire_bytes() * 8000 + 24999) / 25000;
      while (seq_line < event_crossing[i] - lead && pass_number == 0)
        @(line_driven);
      fork
        request($sformatf("events.txt crossing %0d", event_crossing[i]));
      join_none
      wait (host.busy);
      wait (!host.busy);
      $display("%t event frame for crossing %0d ended while line %0d was driven",
               $realtime, event_crossing[i], seq_line - 2);
      wait (host.reply_done);
      i = group_end;
    end
  endtask

  always @(negedge led[2])
    led_dropped = 1'b1;

  always @(led)
    $display("%t led %b", $realtime, led);

  // alignment
  task automatic wait_aligned(input string what, input real timeout_us);
    int stable;
    real start;
    stable = 0;
    start = $realtime;
    while (stable < 100) begin
      @(posedge bunch_clk or posedge watchdog_tick);
      if (led[2] === 1'b1 && led[3] === 1'b0)
        stable++;
      else
        stable = 0;
      if ($realtime - start > timeout_us * 1.0e6) begin
        fail($sformatf("time-out waiting for %s (led %b)", what, led));
        finish_case();
      end
    end
    $display("%t links aligned (%s), led %b", $realtime, what, led);
  endtask

  // The bunch clock may be stopped, so waits also count a local tick.
  initial begin
    watchdog_tick = 1'b0;
    forever begin
      #25000;
      if (!bunch_run) begin
        watchdog_tick = 1'b1;
        #1 watchdog_tick = 1'b0;
      end
    end
  end

  // output comparison
  board_ol_monitor monitor (
    .ol_clk       (ol_clk),
    .ol_frame     (ol_frame),
    .ol_lane      (ol_lane),
    .bunch_clk    (bunch_clk),
    .pin_crossing (pin_crossing)
  );

  int          report_limit;
  logic        loss_watch;
  real         loss_edge_time;
  real         loss_frame_time;
  int          loss_frames;
  int          loss_frames_bad;

  function automatic logic [59:0] got_word();
    return {monitor.frame_word, monitor.tower[0], monitor.tower[1], monitor.tower[2],
            monitor.tower[3]};
  endfunction

  function automatic string show(input logic [59:0] word);
    return $sformatf("%h %h %h %h %h", word[59:48], word[47:36], word[35:24], word[23:12],
                     word[11:0]);
  endfunction

  always @(monitor.word_done) begin
    logic [59:0] got;
    int p;
    int window;
    int candidates;
    int found;

    got = got_word();
    p = monitor.word_crossing;
    window = (p - LATENCY >= 0) ? p - LATENCY : -1;

    // clock-lost frame
    if (loss_watch) begin
      if (got === {LOSS_FRAME, 48'h0}) begin
        if (loss_frames == 0)
          loss_frame_time = monitor.word_time;
        loss_frames++;
      end else if (loss_frames > 0) begin
        loss_frames_bad++;
      end
    end

    if (window >= 0 && line_at_pin[window] >= 0) begin
      if (strict_at_pin[window]) begin
        logic [59:0] want;
        want = expected[line_at_pin[window]];
        seen_at_pin[window]++;
        if (seen_at_pin[window] > 1)
          duplicates++;
        words_compared++;
        if (got !== want) begin
          mismatches++;
          if (report_limit > 0) begin
            report_limit--;
            $display("%t MISMATCH case %s pass %0d crossing %0d (pin %0d): expected %s got %s",
                     $realtime, case_name, pass_at_pin[window], line_at_pin[window], window,
                     show(want), show(got));
          end
        end
        if (monitor.word_offset < offset_min)
          offset_min = monitor.word_offset;
        if (monitor.word_offset > offset_max)
          offset_max = monitor.word_offset;

        // latency only where exactly one window matches this word
        candidates = 0;
        found = 0;
        for (int d = LATENCY - 6; d <= LATENCY + 6; d++)
          if (p - d >= 0 && line_at_pin[p - d] >= 0 && expected[line_at_pin[p - d]] === got) begin
            candidates++;
            found = d;
          end
        if (candidates == 1) begin
          latency_words++;
          if (found < latency_min)
            latency_min = found;
          if (found > latency_max)
            latency_max = found;
        end
      end else begin
        words_skipped++;
      end
    end
  end

  // run control
  int          timeout_us;

  // The clock plan lets core_clk, and so ol_clk, stop for up to 0.4 us while
  // the edge clock moves to the local PLL.
  localparam real OL_GAP_LIMIT_PS = 500000.0;
  real         align_timeout_us;
  real         loss_limit_us;

  initial begin
    if ($value$plusargs("timeout_us=%d", timeout_us) == 0)
      timeout_us = 4000;
    #(longint'(timeout_us) * 1000000);
    fail($sformatf("time-out after %0d us", timeout_us));
    finish_case();
  end

  task automatic finish_case();
    for (int j = 0; j < MAX_PIN && j <= pin_crossing - LATENCY - 4; j++)
      if (strict_at_pin[j] && line_at_pin[j] >= 0 && seen_at_pin[j] == 0) begin
        missing++;
        if (missing <= 10)
          $display("MISSING case %s pass %0d crossing %0d (pin %0d): no word at the pins",
                   case_name, pass_at_pin[j], line_at_pin[j], j);
      end

    if (words_compared == 0)
      fail("no word compared");
    if (host.reply_errors > 0)
      fail($sformatf("%0d errors in register replies", host.reply_errors));
    if (mismatches > 0)
      fail($sformatf("%0d mismatches", mismatches));
    if (missing > 0)
      fail($sformatf("%0d words missing", missing));
    if (duplicates > 0)
      fail($sformatf("%0d words seen twice", duplicates));
    if (latency_words == 0)
      fail("latency not measurable, no word matched a single window");
    else if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency %0d to %0d crossings", latency_min, latency_max));

    $display("");
    $display("case %s, vectors %s", case_name, vector_dir);
    $display("  passes completed      %0d", pass_number);
    $display("  words compared        %0d", words_compared);
    $display("  words not compared    %0d (disturbed)", words_skipped);
    $display("  mismatches            %0d", mismatches);
    $display("  missing, duplicated   %0d, %0d", missing, duplicates);
    $display("  latency min/max       %0d/%0d crossings over %0d unambiguous words", latency_min,
             latency_max, latency_words);
    $display("  word start after edge %0.3f to %0.3f ns", offset_min / 1000.0, offset_max / 1000.0);
    $display("  output frame errors   %0d, word boundary found %0d times", monitor.frame_errors,
             monitor.relocks);
    $display("  register frames       %0d (%0d records), %0d replies, %0d reply errors",
             host.frames_sent, host.records_sent, host.replies, host.reply_errors);
    $display("  simulated time        %0.1f us", $realtime / 1.0e6);
    if (failures == 0) begin
      $display("PASS %s", case_name);
      $finish;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, failures);
      $fatal(1, "case %s failed", case_name);
    end
  endtask

  // clock loss
  task automatic stop_bunch_clock(input real gap_us, input int restart_delay_ps);
    real lost_at;
    disturb("bunch clock stopped");
    stop_traffic();
    bunch_run = 1'b0;
    wait (bunch_parked);
    lost_at = last_bunch_edge;
    loss_edge_time = lost_at;
    loss_frames = 0;
    loss_frames_bad = 0;
    loss_watch = 1'b1;
    monitor.gap_armed = 1'b1;
    monitor.max_gap = 0.0;
    $display("%t bunch clock stopped, last rising edge at %0.3f us", $realtime, lost_at / 1.0e6);

    #(gap_us * 1.0e6 - ($realtime - lost_at));
    if (gap_us > loss_limit_us) begin
      if (loss_frames == 0)
        fail($sformatf("no clock-lost frame within %0.1f us of the last bunch edge", gap_us));
      if (led[3] !== 1'b1)
        fail($sformatf("led[3] not set %0.1f us after the last bunch edge", gap_us));
    end
    if ($realtime - monitor.last_edge_time > monitor.max_gap)
      monitor.max_gap = $realtime - monitor.last_edge_time;
    monitor.gap_armed = 1'b0;
    bunch_restart_delay_ps = restart_delay_ps;
    bunch_run = 1'b1;
    @(posedge bunch_clk);
    $display("%t bunch clock restarted, ol_clk longest gap %0.3f ns during the stop", $realtime,
             monitor.max_gap / 1000.0);
    if (monitor.max_gap > OL_GAP_LIMIT_PS)
      fail($sformatf("ol_clk stopped for %0.3f ns during the bunch clock loss",
                     monitor.max_gap / 1000.0));
  endtask

  task automatic check_loss_frame();
    real delay;
    if (loss_frames == 0) begin
      fail("clock-lost frame never seen at the output pins");
    end else begin
      delay = (loss_frame_time - loss_edge_time) / 1.0e6;
      $display("  clock-lost frame      %0.3f us after the last bunch edge, %0d loss frames, %0d others after it",
               delay, loss_frames, loss_frames_bad);
      if (delay > loss_limit_us)
        fail($sformatf("clock-lost frame %0.3f us after the last bunch edge", delay));
    end
    if (!led_dropped)
      fail("led[2] stayed high through the bunch clock loss");
    loss_watch = 1'b0;
  endtask

  // one clock domain held in reset
  task automatic wait_led_drop(input real limit_us, input string what);
    real start;
    start = $realtime;
    while (!led_dropped && led[2] === 1'b1 && $realtime - start < limit_us * 1.0e6)
      #1000;
    if (!led_dropped && led[2] === 1'b1)
      fail($sformatf("led[2] did not drop within %0.1f us after %s", limit_us, what));
    else
      $display("%t led[2] dropped %0.3f us after %s", $realtime, ($realtime - start) / 1.0e6, what);
  endtask

  // retrain of link 2 gives a register write that is seen at led[2]
  task automatic send_retrain();
    wait (!host.busy);
    host.add(32'h00000200, 32'h00000001);
    request("the retrain of link 2");
  endtask

  task automatic recover_and_rerun(input string what);
    stop_traffic();
    wait_aligned(what, align_timeout_us);
    start_pass();
    finish_pass();
    wait_crossings(LATENCY + 8);
  endtask

  initial begin
    int disturb_line;

    failures = 0;
    words_compared = 0;
    words_skipped = 0;
    mismatches = 0;
    missing = 0;
    duplicates = 0;
    latency_min = 1000;
    latency_max = -1000;
    latency_words = 0;
    offset_min = 1.0e9;
    offset_max = -1.0e9;
    report_limit = 20;
    loss_watch = 1'b0;
    loss_frames = 0;
    loss_limit_us = 10.0;
    bunch_run = 1'b0;

    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no +case= given");
    if (!$value$plusargs("vectors=%s", vector_dir))
      $fatal(1, "no +vectors= given");
    if (case_name != "smoke" && case_name != "dr1" && case_name != "dr7" && case_name != "dr10" &&
        case_name != "dr8" && case_name != "relock" && case_name != "link_stop" &&
        case_name != "rst_core" && case_name != "rst_link" && case_name != "rst_eth" &&
        case_name != "rst_fit" && case_name != "rst_sdram")
      $fatal(1, "unknown case %s", case_name);
    if (!$value$plusargs("align_timeout_us=%f", align_timeout_us))
      align_timeout_us = 500.0;
    if (!$value$plusargs("drift_ppm=%f", drift_ppm))
      drift_ppm = 300.0;
    if (!$value$plusargs("drift_period_us=%f", drift_period_us))
      drift_period_us = 20.0;
    load_vectors();

    // a deliberately wrong expectation, to see the check fail
    begin
      int corrupt_line;
      if ($value$plusargs("corrupt_line=%d", corrupt_line)) begin
        if (corrupt_line >= line_count)
          $fatal(1, "corrupt_line beyond the vectors");
        expected[corrupt_line][0] = ~expected[corrupt_line][0];
        $display("expected word of crossing %0d corrupted on purpose", corrupt_line);
      end
    end

    $display("case %s, relock wait %0d ref_osc cycles, drift %0.0f ppm over %0.1f us", case_name,
             RELOCK_WAIT, drift_ppm, drift_period_us);
    bunch_run = 1'b1;

    // configuration while the links train
    wait (led[1:0] === 2'b11);
    $display("%t local and bunch PLLs locked", $realtime);
    #5000000;
    write_regs();
    check_id("after configuration");
    wait_aligned("power-up", align_timeout_us);
    #2000000;

    disturb_line = line_count / 3;
    if (event_count > 0 && case_name != "smoke" && case_name != "dr1" && case_name != "dr7" &&
        case_name != "dr10")
      $fatal(1, "case %s repeats the vectors and needs them without events", case_name);

    if (case_name == "smoke" || case_name == "dr1" || case_name == "dr7" || case_name == "dr10") begin
      fork
        send_events();
      join_none
      start_pass();
      finish_pass();
      wait_crossings(LATENCY + 8);

    end else if (case_name == "dr8") begin
      start_pass();
      wait (seq_line >= disturb_line);
      stop_bunch_clock(20.0, 3333);
      check_loss_frame();
      recover_and_rerun("relock after 20 us stop");

    end else if (case_name == "relock") begin
      start_pass();
      wait (seq_line >= disturb_line);
      stop_bunch_clock(1.2, 11111);
      #(10.0e6 - ($realtime - loss_edge_time));
      check_loss_frame();
      recover_and_rerun("relock after 1.2 us gap");

    end else if (case_name == "rst_core") begin
      start_pass();
      wait (seq_line >= disturb_line);
      @(posedge dut.u_clocks.core_clk);
      #100;
      disturb("u_clocks.rst_loss forced");
      force dut.u_clocks.rst_loss = 1'b1;
      repeat (12) @(posedge dut.u_clocks.core_clk);
      #100;
      release dut.u_clocks.rst_loss;
      check_id("right after the core loss reset");
      wait_led_drop(5.0, "the core loss reset");
      recover_and_rerun("after core loss reset");

    end else if (case_name == "rst_link") begin
      start_pass();
      wait (seq_line >= disturb_line);
      disturb("u_clocks.link_hold forced");
      force dut.u_clocks.link_hold = 1'b1;
      #1000000;
      release dut.u_clocks.link_hold;
      wait_led_drop(5.0, "the link hold");
      recover_and_rerun("after link hold");

    end else if (case_name == "rst_eth") begin
      start_pass();
      wait (seq_line >= disturb_line);
      @(posedge dut.u_clocks.eth_clk);
      #100;
      force dut.u_clocks.eth_rst = 1'b1;
      $display("%t u_clocks.eth_rst forced, retrain frame sent during the reset", $realtime);
      begin
        logic replied;
        host.add(32'h00000200, 32'h00000001);
        host.send();
        host.wait_reply(3.0, replied);
        if (replied)
          fail("a frame sent while the Ethernet domain was in reset was answered");
      end
      if (led[2] !== 1'b1)
        fail("a frame sent while the Ethernet domain was in reset was executed");
      @(posedge dut.u_clocks.eth_clk);
      #100;
      release dut.u_clocks.eth_rst;
      disturb("retrain frame sent in the first cycle after u_clocks.eth_rst released");
      send_retrain();
      wait_led_drop(5.0, "the retrain frame");
      recover_and_rerun("after retrain");

    end else if (case_name == "link_stop") begin
      start_pass();
      wait (seq_line >= disturb_line);
      disturb("front end of link 1 stopped");
      link_enable[1] = 1'b0;
      #3000000;
      begin
        logic ok;
        wait (!host.busy);
        host.add(32'h80000181, 32'h0);
        host.add(32'h80000003, 32'h0);
        host.failure_allowed = 1'b1;
        host.send();
        host.wait_reply(20.0, ok);
        host.failure_allowed = 1'b0;
        if (!ok)
          fail("no reply to a read of LINK_STATUS of the stopped link");
        else if (!host.reply_addr[0][30] && host.read_data[0][0])
          fail($sformatf("LINK_STATUS of the stopped link reads %h, aligned", host.read_data[0]));
        else
          $display("%t LINK_STATUS of the stopped link: %s, %h", $realtime,
                   host.reply_addr[0][30] ? "failed" : "read", host.read_data[0]);
      end
      link_enable[1] = 1'b1;
      recover_and_rerun("after the link 1 restart");

    end else if (case_name == "rst_fit" || case_name == "rst_sdram") begin
      start_pass();
      wait (seq_line >= disturb_line);
      if (case_name == "rst_fit") begin
        force dut.u_clocks.fit_rst = 1'b1;
        $display("%t u_clocks.fit_rst forced", $realtime);
        #1000000;
        release dut.u_clocks.fit_rst;
      end else begin
        force dut.u_clocks.sdram_rst = 1'b1;
        $display("%t u_clocks.sdram_rst forced", $realtime);
        #1000000;
        release dut.u_clocks.sdram_rst;
      end
      finish_pass();
      recover_and_rerun("second pass after the reset");

    end else begin
      $fatal(1, "unknown case %s", case_name);
    end

    finish_case();
  end

endmodule
