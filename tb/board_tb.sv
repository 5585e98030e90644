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
  `define BOARD_RTL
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
  initial flash_miso = 1'b1;

`ifdef BOARD_RTL
  // The read round trip of the interface budget (5.5 ns) is put on the
  // device's output, so its bus turn-around checks are left out. The
  // power-up wait is the data sheet's 100 us, inside the controller's own.
  sdram_model #(
    .T_FLIGHT  (5.5),
    .CHECK_BUS (1'b0)
  ) sdram (
    .clk   (sd_clk),
    .cke   (sd_cke),
    .cs_n  (sd_cs_n),
    .ras_n (sd_ras_n),
    .cas_n (sd_cas_n),
    .we_n  (sd_we_n),
    .ba    (sd_ba),
    .a     (sd_a),
    .dqm   (sd_dqm),
    .dq    (sd_dq)
  );

  // The local PLL model moves its outputs to their locked phase at LOCK,
  // which gives sd_clk a short pulse before sdram_rst ends. The data sheets
  // ask for a stable clock only from the start of the power-up wait, so the
  // clock violations between LOCK and the first release of sdram_rst are
  // excused. Every other violation fails the case.
  int          sdram_excused;
  int          sdram_clock_at_lock;
  real         sdram_start_time;

  initial begin
    sdram_excused = -1;
    wait (dut.u_clocks.sdram_rst === 1'b1);
    wait (dut.u_clocks.local_locked === 1'b1);
    sdram_clock_at_lock = sdram.clock_errors;
    wait (dut.u_clocks.sdram_rst === 1'b0);
    sdram_excused = sdram.clock_errors - sdram_clock_at_lock;
    sdram_start_time = $realtime;
  end

  // the model's driver resolves under Verilator only in the top module
`ifdef VERILATOR
  assign sd_dq[7:0]  = sdram.driven_bytes[0] ? sdram.dq_out[7:0] : 8'hzz;
  assign sd_dq[15:8] = sdram.driven_bytes[1] ? sdram.dq_out[15:8] : 8'hzz;
`endif
`else
  assign sd_dq = 16'hzzzz;
`endif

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
  int          model_bank [0:MAX_LINES-1];
  int          bank_only;
  int          load_first;
  int          load_last;
  int          load_bin;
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
  int          partial_words;
  int          partial_bad;
  int          partial_changed;
  logic        towers_expected;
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
    load_first = -1;
    fd = open_vector("meta.txt");
    while ($fgets(text, fd)) begin
      int last;
      int bin;
      if (blank(text))
        continue;
      if ($sscanf(text, "crossings=%h", value) == 1)
        meta_crossings = value;
      else if ($sscanf(text, "orbit=%h", value) == 1)
        orbit = value;
      else if ($sscanf(text, "load=%h,%h,%h", value, last, bin) == 3) begin
        if (load_first >= 0)
          $fatal(1, "meta.txt: more than one load");
        load_first = value;
        load_last = last;
        load_bin = bin;
      end else if ($sscanf(text, "seed=%s", extra) != 1)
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

  // the model's bank of each window, from channel 0 of channels.txt
  task automatic load_banks();
    int fd;
    int n;
    int rows;
    string text;

    rows = 0;
    fd = open_vector("channels.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      n = $sscanf(text, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4],
                  field[5], field[6]);
      check_fields("channels.txt", rows, text, n, 7);
      if (field[0] >= line_count || field[1] >= 24)
        $fatal(1, "channels.txt line %0d: crossing or channel out of range", rows);
      if (field[1] == 0)
        model_bank[field[0]] = field[5];
      rows++;
    end
    $fclose(fd);
    if (rows != 24 * line_count)
      $fatal(1, "channels.txt: %0d lines for %0d crossings", rows, line_count);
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

  // The self-test against board_ideal keeps the raw-frame host, because the
  // ideal board has no UDP stack.
`ifndef BOARD_HOST
  `define BOARD_HOST board_udp_host
`endif

  `BOARD_HOST host (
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
  // In dr17 the last bit of link 1 ends 14.2 ns after a bunch-clock edge at
  // the pins and that of link 2 1 ns before the next one. Link 0, which is
  // never calibrated, has its last bit centred 1.5 ns before an edge.
  initial begin
    string name;
    link_enable = 3'b111;
    link_phase_ps[0] = 6100;
    link_phase_ps[1] = 13700;
    link_phase_ps[2] = 21300;
    if ($value$plusargs("case=%s", name) && name == "dr17") begin
      link_phase_ps[0] = 24393;
      link_phase_ps[1] = 14200;
      link_phase_ps[2] = 24000;
    end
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
  logic        partial_at_pin [0:MAX_PIN-1];
  logic        towers_judged;
  logic        fit_disturbed;

  initial begin
    pin_crossing = -1;
    towers_judged = 1'b1;
    fit_disturbed = 1'b0;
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
      partial_at_pin[i] = 1'b0;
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
      strict_at_pin[target] = !disturbed && towers_judged &&
                              (bank_only < 0 || model_bank[seq_line] == bank_only);
      partial_at_pin[target] = disturbed && fit_disturbed;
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
      if (i >= 0) begin
        strict_at_pin[i] = 1'b0;
        partial_at_pin[i] = fit_disturbed && line_at_pin[i] >= 0;
      end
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
    host.wait_reply(10.0 + 0.6 * records, ok);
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

  // A write and a read of TOWER_SHIFT, with its configured value, then the
  // SCRATCH and BOARD_ID check.
  logic        core_access_done;

  task automatic check_core_access(input string what);
    logic [31:0] shift;
    shift = 32'h0;
    for (int r = 0; r < reg_count; r++)
      if (reg_addr[r][19:0] == 20'h01300)
        shift = reg_data[r];
    wait (!host.busy);
    host.add(32'h00001300, shift);
    host.add(32'h80001300, 32'h0);
    host.add(32'h00000003, 32'h5A5AA5A5);
    host.add(32'h80000003, 32'h0);
    host.add(32'h80000000, 32'h0);
    request(what);
    if (host.reply_done && (host.read_data[1] !== shift || host.read_data[3] !== 32'h5A5AA5A5 ||
                            host.read_data[4] !== 32'h4C410001))
      fail($sformatf("read-back %s: TOWER_SHIFT %h, SCRATCH %h, BOARD_ID %h", what, host.read_data[1],
                     host.read_data[3], host.read_data[4]));
    else if (host.reply_done)
      $display("%t read-back %s: TOWER_SHIFT, SCRATCH and BOARD_ID right", $realtime, what);
    core_access_done = 1'b1;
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

`ifdef BOARD_RTL
  // events: the model's events of the vectors, received from the shipper
  localparam logic [19:0] EVT_TABLE_ADDR  = 20'h04080;
  localparam logic [15:0] EVENT_HOST_PORT = 16'd50100;

  task automatic write_event_regs();
    int fd;
    int half;
    int sent;
    int skipped;
    string text;
    logic [31:0] address;
    logic [31:0] data;
    logic [1:0] used;

    // tables of a half that no window uses are left out to save register traffic
    used = 2'b00;
    for (int j = 0; j < line_count; j++)
      used[model_bank[j]] = 1'b1;
    half = 0;
    sent = 0;
    skipped = 0;
    fd = open_vector("events_regs.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      if ($sscanf(text, "%h %h", address, data) != 2)
        $fatal(1, "events_regs.txt: cannot parse '%s'", text);
      if (address[19:0] == EVT_TABLE_ADDR)
        half = data[12];
      if (address[19:0] >= EVT_TABLE_ADDR && !used[half]) begin
        skipped++;
        continue;
      end
      if (host.record_count == 0)
        wait (!host.busy);
      host.add(address, data);
      sent++;
      if (host.record_count == 64)
        request("events_regs.txt");
    end
    $fclose(fd);
    if (host.record_count > 0)
      request("events_regs.txt");

    wait (!host.busy);
    host.add(32'h00007005, host.host_ip[host.identity]);
    host.add(32'h00007006, 32'(EVENT_HOST_PORT));
    host.add(32'h80007005, 32'h0);
    host.add(32'h80007006, 32'h0);
    request("event destination");
    if (host.reply_done && (host.read_data[2] !== host.host_ip[host.identity] ||
                            host.read_data[3] !== 32'(EVENT_HOST_PORT)))
      fail($sformatf("event destination reads %h port %h", host.read_data[2], host.read_data[3]));
    $display("%t %0d event register writes sent, %0d table writes of an unused half left out", $realtime,
             sent, skipped);
  endtask

  function automatic int events_received();
    int position;
    int count;
    logic [31:0] word;
    position = 0;
    count = 0;
    for (int d = 0; d < host.event_datagram_bytes.size(); d++) begin
      word = host.event_word[position + 1];
      count += word[31:16];
      position += host.event_datagram_bytes[d] / 4;
    end
    return count;
  endfunction

  logic [31:0] want [$];
  int          want_start [$];
  int          want_words [$];

  task automatic events_case();
    int fd;
    int commit;
    int corrupt;
    int position;
    int event_index;
    int compared;
    int offset_known;
    int first_pin;
    real deadline;
    string text;
    string hex;
    logic [31:0] word;
    logic [63:0] offset;

    fd = open_vector("events_out.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      if ($sscanf(text, "%h %s", commit, hex) != 2 || hex.len() % 16 != 0)
        $fatal(1, "events_out.txt: cannot parse '%s'", text);
      want_start.push_back(want.size());
      want_words.push_back(hex.len() / 8);
      for (int i = 0; i < hex.len() / 8; i++) begin
        if ($sscanf(hex.substr(8 * i, 8 * i + 7), "%h", word) != 1)
          $fatal(1, "events_out.txt: bad hex in '%s'", text);
        want.push_back(word);
      end
    end
    $fclose(fd);
    if (want_start.size() == 0)
      $fatal(1, "events_out.txt holds no event");

    // a deliberately wrong expectation, to see the check fail
    if ($value$plusargs("corrupt_event=%d", corrupt)) begin
      if (corrupt >= want_start.size())
        $fatal(1, "corrupt_event beyond the expected events");
      want[want_start[corrupt] + want_words[corrupt] - 1] ^= 32'h1;
      $display("last word of expected event %0d corrupted on purpose", corrupt);
    end

    first_pin = pin_crossing + 2;
    start_pass();
    finish_pass();
    wait_crossings(LATENCY + 8);

    // the last event is built up to about 140 crossings after the pass and flushed 10 us later
    deadline = $realtime + 40.0e6;
    while (events_received() < want_start.size() && $realtime < deadline)
      #100000;
    #20000000;

    position = 0;
    event_index = 0;
    compared = 0;
    offset_known = 0;
    offset = '0;
    for (int d = 0; d < host.event_datagram_bytes.size(); d++) begin
      int last;
      int count;
      logic [31:0] header;
      last = position + host.event_datagram_bytes[d] / 4;
      header = host.event_word[position + 1];
      count = header[31:16];
      if (host.event_word[position] !== 32'(d) || header[15:8] !== 8'd1 ||
          header[7:0] !== ((d == 0) ? 8'd1 : 8'd0))
        fail($sformatf("datagram %0d header %h %h", d, host.event_word[position], header));
      if (host.event_destination[d] !== host.host_ip[host.identity])
        fail($sformatf("datagram %0d sent to %h", d, host.event_destination[d]));
      position += 2;
      for (int e = 0; e < count; e++) begin
        int size;
        logic [31:0] mask_word;
        mask_word = host.event_word[position + 3];
        size = 4 + 2 * $countones(mask_word[31:8]);
        if (position + size > last) begin
          fail($sformatf("datagram %0d: event %0d runs past its end", d, e));
          break;
        end
        if (event_index >= want_start.size()) begin
          fail($sformatf("event %0d received, the model has %0d", event_index, want_start.size()));
        end else if (size != want_words[event_index]) begin
          fail($sformatf("event %0d: %0d words, header %h %h %h %h, model %0d words, header %h %h %h %h", event_index,
                         size, host.event_word[position], host.event_word[position + 1],
                         host.event_word[position + 2], host.event_word[position + 3], want_words[event_index],
                         want[want_start[event_index]], want[want_start[event_index] + 1],
                         want[want_start[event_index] + 2], want[want_start[event_index] + 3]));
        end else begin
          // The board counts crossings from its power-up reset and the model from the first line, so the
          // timestamps must differ by one offset for every event.
          logic [63:0] stamp;
          stamp = {host.event_word[position + 1], host.event_word[position + 2]} -
                  {want[want_start[event_index] + 1], want[want_start[event_index] + 2]};
          if (!offset_known) begin
            offset = stamp;
            offset_known = 1;
          end else if (stamp !== offset) begin
            fail($sformatf("event %0d: timestamp offset %0d, first event %0d", event_index, stamp, offset));
          end
          for (int i = 0; i < size; i++)
            if (i != 1 && i != 2 && host.event_word[position + i] !== want[want_start[event_index] + i])
              fail($sformatf("event %0d word %0d: %h, model %h", event_index, i, host.event_word[position + i],
                             want[want_start[event_index] + i]));
          compared++;
        end
        position += size;
        event_index++;
      end
      if (position != last)
        fail($sformatf("datagram %0d: %0d words after its events", d, last - position));
      position = last;
    end
    if (event_index != want_start.size())
      fail($sformatf("%0d events received, the model has %0d", event_index, want_start.size()));

    // The count starts when rst_cfg ends, after the PLLs have locked, which takes well under 2,000 crossings.
    if (offset_known && (offset > 64'(first_pin) || offset + 64'd2000 < 64'(first_pin)))
      fail($sformatf("timestamp offset %0d crossings, the vectors start at pin crossing %0d", offset, first_pin));
    $display("%t %0d datagrams, %0d events compared with the model, timestamp offset %0d crossings", $realtime,
             host.event_datagram_bytes.size(), compared, offset);
  endtask
`endif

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
  real         loss_reacquired;
  int          loss_frames;
  int          loss_frames_bad;
  int          loss_boundary_losses;
  logic        link_error_watch;
  int          link_error_words;
  int          link_error_bad;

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

    // a held link gives zero towers with the link error bit
    if (link_error_watch) begin
      link_error_words++;
      if (got[53] !== 1'b1 || got[47:0] !== 48'h0) begin
        if (link_error_bad == 0)
          $display("%t word %s while a link is held", $realtime, show(got));
        link_error_bad++;
      end
    end

    // clock-lost frame, where the words between a pause of ol_clk and the
    // next clock-lost frame may be cut
    if (loss_watch) begin
      if (got === {LOSS_FRAME, 48'h0}) begin
        if (loss_frames == 0)
          loss_frame_time = monitor.word_time;
        if (loss_reacquired == 0.0 && monitor.pauses > 0 && monitor.word_time > monitor.pause_end)
          loss_reacquired = monitor.word_time;
        loss_frames++;
      end else if (loss_frames > 0 && led[1] !== 1'b1 &&
                   (monitor.pauses == 0 || loss_reacquired != 0.0)) begin
        if (loss_frames_bad == 0)
          $display("%t word %s after the clock-lost frame, before the relock", $realtime, show(got));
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
      end else if (partial_at_pin[window]) begin
        logic [59:0] want;
        logic        bad;
        want = expected[line_at_pin[window]];
        partial_words++;
        for (int k = 0; k < 4; k++)
          if (want[49 + k] && got[36 - 12*k +: 12] !== want[36 - 12*k +: 12])
            partial_changed++;
        bad = got[59:48] !== want[59:48];
        for (int k = 0; k < 4; k++)
          if (!want[49 + k] && got[36 - 12*k +: 12] !== want[36 - 12*k +: 12])
            bad = 1'b1;
        if (bad) begin
          partial_bad++;
          if (partial_bad <= 10)
            $display("%t MISMATCH case %s crossing %0d (pin %0d) during the fit reset: expected %s got %s",
                     $realtime, case_name, line_at_pin[window], window, show(want), show(got));
        end
        words_skipped++;
      end else begin
        words_skipped++;
      end
    end
  end

  // run control
  int          timeout_us;
  string       timeout_case;

  // The clock plan lets core_clk, and so ol_clk, stop for up to 0.4 us while
  // the edge clock moves to the local PLL.
  localparam real OL_GAP_LIMIT_PS = 500000.0;
  real         align_timeout_us;
  real         loss_limit_us;

  initial begin
    if ($value$plusargs("timeout_us=%d", timeout_us) == 0)
      timeout_us = ($value$plusargs("case=%s", timeout_case) &&
                    (timeout_case == "dr6" || timeout_case == "dr6_loaded")) ? 12000 :
                   (timeout_case == "bin_auto") ? 10000 : 8000;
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

    if (words_compared == 0 && towers_expected)
      fail("no word compared");
    if (host.reply_errors > 0)
      fail($sformatf("%0d errors in register replies", host.reply_errors));
    if (partial_bad > 0)
      fail($sformatf("%0d words differ in the frame word or an unflagged tower during the fit reset",
                     partial_bad));
`ifdef BOARD_RTL
    if (sdram_excused < 0)
      fail("sdram_rst never released");
    else if (sdram.errors > sdram_excused)
      fail($sformatf("%0d violations reported by the SDRAM model", sdram.errors - sdram_excused));
`endif
    if (mismatches > 0)
      fail($sformatf("%0d mismatches", mismatches));
    if (missing > 0)
      fail($sformatf("%0d words missing", missing));
    if (duplicates > 0)
      fail($sformatf("%0d words seen twice", duplicates));
    if (latency_words == 0 && towers_expected)
      fail("latency not measurable, no word matched a single window");
    else if (latency_words > 0 && (latency_min != LATENCY || latency_max != LATENCY))
      fail($sformatf("latency %0d to %0d crossings", latency_min, latency_max));

    $display("");
    $display("case %s, vectors %s", case_name, vector_dir);
    $display("  passes completed      %0d", pass_number);
    $display("  words compared        %0d", words_compared);
    $display("  words not compared    %0d (disturbed)", words_skipped);
    if (partial_words > 0)
      $display("  fit reset windows     %0d, frame word and unflagged towers compared, %0d wrong, %0d flagged towers differ",
               partial_words, partial_bad, partial_changed);
    $display("  mismatches            %0d", mismatches);
    $display("  missing, duplicated   %0d, %0d", missing, duplicates);
    $display("  latency min/max       %0d/%0d crossings over %0d unambiguous words", latency_min,
             latency_max, latency_words);
    $display("  word start after edge %0.3f to %0.3f ns", offset_min / 1000.0, offset_max / 1000.0);
    $display("  output frame errors   %0d, word boundary found %0d times", monitor.frame_errors,
             monitor.relocks);
    $display("  register frames       %0d (%0d records), %0d replies, %0d reply errors",
             host.frames_sent, host.records_sent, host.replies, host.reply_errors);
`ifdef BOARD_RTL
    $display("  SDRAM model           %0d violations, %0d clock violations excused at LOCK, sdram_rst ended at %0.3f us",
             sdram.errors - sdram_excused, sdram_excused, sdram_start_time / 1.0e6);
`endif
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
    loss_reacquired = 0.0;
    loss_watch = 1'b1;
    monitor.gap_armed = 1'b1;
    monitor.max_gap = 0.0;
    monitor.pauses = 0;
    monitor.pause_changes = 0;
    loss_boundary_losses = monitor.boundary_losses;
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

  // The clock-lost frame must be on the pins again after the pause of
  // ol_clk and stay there until the bunch PLL has locked again.
  task automatic check_loss_frame();
    real delay;
    real start;
    if (loss_frames == 0) begin
      fail("clock-lost frame never seen at the output pins");
    end else begin
      delay = (loss_frame_time - loss_edge_time) / 1.0e6;
      $display("  clock-lost frame      %0.3f us after the last bunch edge", delay);
      if (delay > loss_limit_us)
        fail($sformatf("clock-lost frame %0.3f us after the last bunch edge", delay));
    end
    if (!led_dropped)
      fail("led[2] stayed high through the bunch clock loss");

    if (monitor.pauses == 0) begin
      $display("  ol_clk pause          none");
      loss_reacquired = loss_frame_time;
    end else begin
      $display("  ol_clk pause          %0.3f to %0.3f us after the last bunch edge, lanes %b at its end, %0d lane changes in it",
               (monitor.pause_begin - loss_edge_time) / 1.0e6,
               (monitor.pause_end - loss_edge_time) / 1.0e6, monitor.pause_lanes,
               monitor.pause_changes);
      if (loss_reacquired == 0.0)
        fail("clock-lost frame not seen again after the pause of ol_clk");
    end
    if (loss_reacquired != 0.0) begin
      delay = (loss_reacquired - loss_edge_time) / 1.0e6;
      $display("  clock-lost frame      again %0.3f us after the last bunch edge, word boundary lost %0d times",
               delay, monitor.boundary_losses - loss_boundary_losses);
      if (delay > loss_limit_us)
        fail($sformatf("clock-lost frame seen again only %0.3f us after the last bunch edge", delay));
    end

    start = $realtime;
    while (led[1] !== 1'b1 && $realtime - start < align_timeout_us * 1.0e6)
      @(posedge bunch_clk or posedge watchdog_tick);
    $display("  until the relock      %0d loss frames, %0d other words, bunch PLL locked %0.3f us after the last bunch edge",
             loss_frames, loss_frames_bad, ($realtime - loss_edge_time) / 1.0e6);
    if (led[1] !== 1'b1)
      fail("bunch PLL not locked again");
    if (loss_frames_bad > 0)
      fail($sformatf("%0d words other than the clock-lost frame before the relock", loss_frames_bad));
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

  // Access timing at the register ports of the core and the links, in
  // core_clk cycles. Only the RTL has these names.
  longint      core_cycle;
  longint      core_free_cycle;
  longint      core_write_cycle;
  longint      link_free_cycle [0:2];
  longint      link_read_cycle [0:2];
  logic        link_request_last [0:2];

  initial begin
    core_cycle = 0;
    core_free_cycle = -1;
    core_write_cycle = -1;
    for (int n = 0; n < 3; n++) begin
      link_free_cycle[n] = -1;
      link_read_cycle[n] = -1;
    end
  end

`ifdef BOARD_RTL
  logic        core_reset_last;

  always @(posedge dut.core_clk) begin
    core_cycle++;
    if (core_reset_last === 1'b1 && dut.u_core.rst_loss === 1'b0)
      core_free_cycle = core_cycle;
    core_reset_last = dut.u_core.rst_loss;
    if (dut.u_core.bus_valid === 1'b1 && dut.u_core.bus_write === 1'b1)
      core_write_cycle = core_cycle;

    for (int n = 0; n < 3; n++) begin
      if (link_request_last[n] === 1'b1 && link_request(n) === 1'b0)
        link_free_cycle[n] = core_cycle;
      link_request_last[n] = link_request(n);
    end
    for (int n = 0; n < 3; n++)
      if (link_read(n))
        link_read_cycle[n] = core_cycle;
  end

  // Sampled just after each core_clk edge, so that a cycle is the one in
  // which the unit sees the level.
  longint      sdram_free_cycle;
  longint      sdram_access_cycle;
  longint      fit_free_cycle;
  longint      fit_access_cycle;
  longint      regs_access_cycle;
  int          bus_stages;
  logic        sdram_reset_seen;
  logic        fit_reset_seen;

  initial begin
    sdram_free_cycle = -1;
    sdram_access_cycle = -1;
    fit_free_cycle = -1;
    fit_access_cycle = -1;
    regs_access_cycle = -1;
  end

  always @(posedge dut.core_clk) begin
    #50;
    if (regs_access_cycle < 0 && dut.bus_valid === 1'b1)
      regs_access_cycle = core_cycle;
    if (sdram_reset_seen === 1'b1 && dut.u_sdram.sdram_rst === 1'b0)
      sdram_free_cycle = core_cycle;
    sdram_reset_seen = dut.u_sdram.sdram_rst;
    if (sdram_access_cycle < 0 && dut.u_sdram.bus_valid === 1'b1)
      sdram_access_cycle = core_cycle;
    if (fit_reset_seen === 1'b1 && dut.u_core.fit_rst === 1'b0)
      fit_free_cycle = core_cycle;
    fit_reset_seen = dut.u_core.fit_rst;
    if (fit_access_cycle < 0 && dut.u_core.bus_valid === 1'b1)
      fit_access_cycle = core_cycle;
  end

  function automatic logic link_request(input int n);
    case (n)
      0:       return dut.g_link[0].u_link.reset_request;
      1:       return dut.g_link[1].u_link.reset_request;
      default: return dut.g_link[2].u_link.reset_request;
    endcase
  endfunction

  function automatic logic link_read(input int n);
    case (n)
      0:       return dut.g_link[0].u_link.bus_valid === 1'b1 && dut.g_link[0].u_link.bus_write === 1'b0;
      1:       return dut.g_link[1].u_link.bus_valid === 1'b1 && dut.g_link[1].u_link.bus_write === 1'b0;
      default: return dut.g_link[2].u_link.bus_valid === 1'b1 && dut.g_link[2].u_link.bus_write === 1'b0;
    endcase
  endfunction
`endif

  function automatic logic [19:0] link_reg(input int n, input int offset);
    return 20'h00100 + 20'h00080 * 20'(n) + 20'(offset);
  endfunction

  // LINK_STATUS of every link in one request
  logic [31:0] link_status [0:2];

  task automatic read_link_status(input string what);
    wait (!host.busy);
    for (int k = 0; k < 3; k++)
      host.add(32'h80000000 | link_reg(k, 1), 32'h0);
    request(what);
    for (int k = 0; k < 3; k++)
      link_status[k] = host.read_data[k];
    $display("%t LINK_STATUS %s: %h %h %h", $realtime, what, link_status[0], link_status[1],
             link_status[2]);
  endtask

  // Link n is held through LINK_CTRL bit 3 for longer than a training.
  // The hold is then replaced by a timed one, followed in the same request
  // by a read of LINK_STATUS, and the time is corrected from the measured
  // landing until the read arrives in the first cycle after the reset.
  localparam int HOLD_ATTEMPTS = 16;

  task automatic hold_link(input int n);
    int          hold_cycles;
    int          landed;
    longint      delta;

    disturb($sformatf("LINK_CTRL hold of link %0d", n));
    wait (!host.busy);
    host.add(link_reg(n, 0), 32'h8);
    request($sformatf("the hold of link %0d", n));
    link_error_words = 0;
    link_error_bad = 0;
    link_error_watch = 1'b1;
    #50000000;

    read_link_status($sformatf("50 us into the hold of link %0d", n));
    for (int k = 0; k < 3; k++)
      if (k == n && (link_status[k][0] !== 1'b0 || link_status[k][3] !== 1'b1 ||
                     link_status[k][1] !== 1'b1))
        fail($sformatf("LINK_STATUS of held link %0d is %h", k, link_status[k]));
      else if (k != n && (link_status[k][0] !== 1'b1 || link_status[k][3] !== 1'b0))
        fail($sformatf("LINK_STATUS of link %0d is %h while link %0d is held", k, link_status[k],
                       n));

    link_error_watch = 1'b0;
    $display("%t link %0d held: %0d words at the pins, %0d without the link error bit or with a tower",
             $realtime, n, link_error_words, link_error_bad);
    if (link_error_words == 0 || link_error_bad > 0)
      fail($sformatf("output words while link %0d is held: %0d, %0d wrong", n, link_error_words,
                     link_error_bad));

    hold_cycles = 11;
    landed = 0;
    for (int attempt = 0; attempt < HOLD_ATTEMPTS && landed == 0; attempt++) begin
      wait (!host.busy);
      host.add(link_reg(n, 0), 32'h8 | (32'(hold_cycles) << 8));
      host.add(32'h80000000 | link_reg(n, 1), 32'h0);
      request($sformatf("the timed hold of link %0d", n));
      delta = link_read_cycle[n] - link_free_cycle[n];
      $display("%t timed hold of link %0d for %0d cycles, read of LINK_STATUS %0d cycles after the reset ended, %h",
               $realtime, n, hold_cycles, delta, host.read_data[1]);
      if (host.read_data[1][0] !== 1'b0 || host.read_data[1][1] !== 1'b1 ||
          host.read_data[1][3] !== (delta < 0))
        fail($sformatf("LINK_STATUS of link %0d read %0d cycles after its hold is %h", n, delta,
                       host.read_data[1]));
      if (delta == 0)
        landed = attempt + 1;
      else if (attempt == 0)
        hold_cycles = hold_cycles + int'(delta);
      else if (delta > 0)
        hold_cycles++;
      else
        hold_cycles--;
      if (hold_cycles < 1 || hold_cycles > 255)
        hold_cycles = 11;
    end
    if (landed == 0)
      fail($sformatf("no read of link %0d in the first cycle after its hold in %0d requests", n,
                     HOLD_ATTEMPTS));
    else
      $display("%t link %0d: read in the first cycle after the hold at request %0d", $realtime, n,
               landed);
  endtask

  // raw-sample buffer
  localparam int RAW_ACCEPT_LINE = 200;
  localparam int RAW_ROWS = 512;
  localparam int RAW_BEFORE = 503;
  localparam int RAW_AFTER = 8;
  localparam logic [31:0] RAW_SAMPLE_BASE = 32'h08000;

  int          raw_reads;
  int          raw_bad;
  int          raw_failed;

  function automatic logic [13:0] driven_word(input int pin, input int channel);
    int line;
    line = (pin >= 0) ? line_at_pin[pin] : -1;
    return in_words[(line >= 0) ? line : 0][channel*14 +: 14];
  endfunction

  task automatic read_raw_status(input string what, output logic [31:0] status);
    wait (!host.busy);
    host.add(32'h80003001, 32'h0);
    host.add(32'h80003000, 32'h0);
    request(what);
    status = host.read_data[0];
    $display("%t RAW_STATUS %s: %h, RAW_CTRL %h", $realtime, what, status, host.read_data[1]);
  endtask

  // Rows k crossings from the accepted one, all 24 channels, up to 60 reads
  // in one request.
  int          raw_offsets [0:63];
  int          raw_offset_count;

  task automatic check_raw_rows(input int accept_pin, input int accept_row);
    int total;
    int first;

    total = raw_offset_count * 24;
    first = 0;
    while (first < total) begin
      int count;
      count = (total - first < 60) ? total - first : 60;
      wait (!host.busy);
      for (int i = first; i < first + count; i++)
        host.add(32'h80000000 | (RAW_SAMPLE_BASE + 32'(raw_row(accept_row, i)) * 32 + 32'(i % 24)),
                 32'h0);
      host.failure_allowed = 1'b1;
      request("RAW_SAMPLE rows");
      host.failure_allowed = 1'b0;
      for (int i = 0; i < count; i++) begin
        int          pin;
        int          row;
        int          channel;
        logic [13:0] want;
        pin = accept_pin + raw_offsets[(first + i) / 24];
        row = raw_row(accept_row, first + i);
        channel = (first + i) % 24;
        want = driven_word(pin, channel);
        raw_reads++;
        if (host.reply_addr[i][30]) begin
          raw_failed++;
          if (raw_failed <= 4)
            $display("%t ERROR RAW_SAMPLE row %0d channel %0d at %h failed", $realtime, row, channel,
                     host.reply_addr[i][19:0]);
        end else if (host.read_data[i] !== {18'h0, want}) begin
          raw_bad++;
          if (raw_bad <= 10)
            $display("%t MISMATCH raw row %0d (accepted %0d) channel %0d (pin %0d): expected %h got %h",
                     $realtime, row, pin - accept_pin, channel, pin, want, host.read_data[i]);
        end
      end
      first += count;
    end
  endtask

  function automatic int raw_row(input int accept_row, input int read);
    return (accept_row + raw_offsets[read / 24] + RAW_ROWS) % RAW_ROWS;
  endfunction

  task automatic raw_case();
    logic [31:0] status;
    int          accept_pin;
    int          accept_row;
    raw_reads = 0;
    raw_bad = 0;
    raw_failed = 0;
    in_l1a[RAW_ACCEPT_LINE] = 1'b1;
    wait_crossings(RAW_ROWS);

    wait (!host.busy);
    host.add(32'h00003000, 32'h1);
    request("the arm of the raw-sample buffer");
    read_raw_status("after the arm", status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("RAW_STATUS after the arm is %h", status));

    start_pass();
    finish_pass();
    wait_crossings(LATENCY + 8);

    accept_pin = -1;
    for (int j = 0; j <= pin_crossing; j++)
      if (line_at_pin[j] == RAW_ACCEPT_LINE)
        accept_pin = j;
    read_raw_status("after the accept", status);
    if (status[1:0] !== 2'b10 || host.read_data[1] !== 32'h0)
      fail($sformatf("RAW_STATUS %h and RAW_CTRL %h after the accept", status, host.read_data[1]));
    accept_row = status[24:16];
    $display("%t accepted line %0d at pin crossing %0d, row %0d", $realtime, RAW_ACCEPT_LINE, accept_pin,
             accept_row);

    raw_offset_count = 0;
    for (int k = -RAW_AFTER; k <= RAW_AFTER; k++)
      raw_offsets[raw_offset_count++] = k;
    for (int k = -RAW_BEFORE; k < -RAW_AFTER; k += 32)
      raw_offsets[raw_offset_count++] = k;
    raw_offsets[raw_offset_count++] = -RAW_ACCEPT_LINE;
    raw_offsets[raw_offset_count++] = -RAW_ACCEPT_LINE - 1;
    check_raw_rows(accept_pin, accept_row);
    $display("%t raw-sample buffer: %0d words read in %0d rows, %0d wrong, %0d reads failed",
             $realtime, raw_reads, raw_offset_count, raw_bad, raw_failed);
    if (raw_bad > 0)
      fail($sformatf("%0d raw-sample words differ from the link words driven", raw_bad));
    if (raw_failed > 0)
      fail($sformatf("%0d RAW_SAMPLE reads failed", raw_failed));

    wait (!host.busy);
    host.add(32'h00003000, 32'h2);
    request("the release of the raw-sample buffer");
    read_raw_status("after the release", status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("RAW_STATUS after the release is %h", status));
  endtask

  // DR-17: links 1 and 2 are calibrated once the latency has been seen
  // right, link 0 is not, and every relock must keep the latency.
  task automatic dr17_case(input int disturb_line);
    int          relocks;
    int          calibrated [1:2];
    string       phases [0:2];

    if (!$value$plusargs("dr17_relocks=%d", relocks))
      relocks = 6;

    start_pass();
    finish_pass();
    wait_crossings(LATENCY + 8);
    read_link_status("at power-up");
    for (int n = 0; n <= 2; n++)
      phases[n] = $sformatf("%0d", link_status[n][20:16]);
    for (int n = 1; n <= 2; n++)
      calibrated[n] = link_status[n][20:16];
    if ($test$plusargs("dr17_no_calibration")) begin
      $display("%t links left without calibration", $realtime);
    end else begin
      wait (!host.busy);
      for (int n = 1; n <= 2; n++) begin
        host.add(link_reg(n, 2), 32'(calibrated[n]));
        host.add(link_reg(n, 0), 32'h2);
      end
      request("the calibration of links 1 and 2");
    end

    for (int r = 0; r < relocks; r++) begin
      // Each relock starts 3.3 us later in the 20 us drift period than the
      // one before, whatever time the configuration took, so the relocks
      // meet the drift at different points.
      #(longint'(r) * 3300000);
      start_pass();
      wait (seq_line >= disturb_line);
      stop_bunch_clock(1.2, 3000 + 4100 * r);
      #(10.0e6 - ($realtime - loss_edge_time));
      check_loss_frame();
      recover_and_rerun($sformatf("relock %0d", r + 1));
      read_link_status($sformatf("after relock %0d", r + 1));
      for (int n = 0; n <= 2; n++)
        phases[n] = {phases[n], $sformatf(" %0d", link_status[n][20:16])};
    end
    $display("%t arrival phase at power-up and after each relock: link 0 %s, link 1 %s, link 2 %s",
             $realtime, phases[0], phases[1], phases[2]);
  endtask

  task automatic read_bank(input string what, output logic [31:0] active, output logic [31:0] swaps);
    wait (!host.busy);
    host.add(32'h80001201, 32'h0);
    host.add(32'h80001202, 32'h0);
    request(what);
    active = host.read_data[0];
    swaps = host.read_data[1];
    $display("%t BANK_ACTIVE %s: %h, SWAP_COUNT %0d", $realtime, what, host.read_data[0],
             host.read_data[1]);
  endtask

  // DR-6: bank 1, loaded and requested in the configuration, stays active
  // through a 2 ms loss of the bunch clock. Only the windows that the model
  // filters with bank 1 are compared, since the model starts in bank 0.
  task automatic dr6_case(input int disturb_line);
    logic [31:0] active;
    logic [31:0] swaps;
    logic [31:0] swaps_before;
    int          excluded;

    load_banks();
    bank_only = 1;
    excluded = 0;
    for (int j = 0; j < line_count; j++)
      if (model_bank[j] != 1)
        excluded++;
    $display("%0d of %0d windows filtered with bank 0 by the model, not compared", excluded, line_count);

    read_bank("before the loss", active, swaps_before);
    if (active !== 32'h1)
      fail($sformatf("BANK_ACTIVE %h before the loss", active));
    start_pass();
    wait (seq_line >= disturb_line);

    // the register port stays open through the loss reset
    fork
      begin
        logic [31:0] active_lost;
        logic [31:0] swaps_lost;
        #1000000000;
        read_bank("1 ms into the loss", active_lost, swaps_lost);
        if (active_lost !== 32'h1 || swaps_lost !== swaps_before)
          fail($sformatf("BANK_ACTIVE %h and SWAP_COUNT %0d during the loss", active_lost,
                         swaps_lost));
      end
    join_none
    stop_bunch_clock(2000.0, 7777);
    check_loss_frame();
    recover_and_rerun("relock after a 2 ms stop");
    read_bank("after the relock", active, swaps);
    if (active !== 32'h1 || swaps !== swaps_before)
      fail($sformatf("BANK_ACTIVE %h and SWAP_COUNT %0d after the relock, the bank was not kept", active,
                     swaps));
  endtask

  // Icarus rejects a force inside a task, so the tasks hold these flags
  // and the forces stay in processes of their own.
  logic        sdram_reset_hold;
  logic        fit_reset_hold;

  initial begin
    sdram_reset_hold = 1'b0;
    forever begin
      wait (sdram_reset_hold);
      force dut.u_clocks.sdram_rst = 1'b1;
      wait (!sdram_reset_hold);
      release dut.u_clocks.sdram_rst;
    end
  end

  initial begin
    fit_reset_hold = 1'b0;
    forever begin
      wait (fit_reset_hold);
      force dut.u_clocks.fit_rst = 1'b1;
      wait (!fit_reset_hold);
      release dut.u_clocks.fit_rst;
    end
  end

  // register access by single records
  logic        access_done;
  logic        access_ok;

  task automatic write_reg(input logic [19:0] address, input logic [31:0] value, input string what);
    wait (!host.busy);
    host.add(32'(address), value);
    request(what);
  endtask

  task automatic read_reg(input logic [19:0] address, output logic [31:0] value, input string what);
    wait (!host.busy);
    host.add(32'h80000000 | 32'(address), 32'h0);
    request(what);
    value = host.read_data[0];
  endtask

  // fit registers after one pass, against the model's fit.txt. The labels
  // of the fit times count crossings since rst_cfg, so they are compared
  // modulo one offset taken from the first of them.
  localparam int MAX_FIT_READS = 128;

  task automatic check_fit_registers();
    int          fd;
    int          count;
    int          bad;
    int          offset;
    logic        offset_known;
    string       text;
    logic [31:0] address [0:MAX_FIT_READS-1];
    logic [31:0] want [0:MAX_FIT_READS-1];

    count = 0;
    fd = open_vector("fit.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      check_fields("fit.txt", count, text, $sscanf(text, "%h %h", field[0], field[1]), 2);
      if (count >= MAX_FIT_READS)
        $fatal(1, "fit.txt: more than %0d lines", MAX_FIT_READS);
      address[count] = field[0];
      want[count] = field[1];
      count++;
    end
    $fclose(fd);
    if (count == 0 || address[0] != 32'h05000)
      $fatal(1, "fit.txt does not start with FIT_CTRL");

    bad = 0;
    offset = 0;
    offset_known = 1'b0;
    for (int first = 0; first < count; first += 60) begin
      int last;
      last = (first + 60 < count) ? first + 60 : count;
      wait (!host.busy);
      for (int r = first; r < last; r++)
        host.add(32'h80000000 | address[r], 32'h0);
      request("the fit registers");
      for (int r = first; r < last; r++) begin
        logic [31:0] got;
        logic        labelled;
        got = host.read_data[r - first];
        labelled = want[r] != 0 && ((address[r] >= 32'h05220 && address[r] < 32'h05238) ||
                                    (address[r] >= 32'h05241 && address[r] < 32'h05250 && address[r][0]));
        if (labelled && !offset_known) begin
          offset = int'(got[27:16]) - int'(want[r][27:16]);
          offset_known = 1'b1;
        end
        if (labelled)
          want[r][27:16] = want[r][27:16] + 12'(offset);
        if (got !== want[r]) begin
          bad++;
          if (bad <= 10)
            $display("%t MISMATCH fit register %05h: expected %h got %h", $realtime, address[r][19:0],
                     want[r], got);
        end
      end
    end
    $display("%t fit registers: %0d read, %0d wrong, crossing labels %0d ahead of the vectors",
             $realtime, count, bad, offset);
    if (bad > 0)
      fail($sformatf("%0d fit registers differ from the model", bad));
  endtask

`ifdef BOARD_RTL
  // Cycles from the register bus to a unit's port, measured with one read,
  // so that a reset can be released one cycle before a record reaches it.
  task automatic measure_bus_stages(input logic [19:0] address, input bit to_sdram);
    logic [31:0] value;
    regs_access_cycle = -1;
    sdram_access_cycle = -1;
    fit_access_cycle = -1;
    read_reg(address, value, "the measure of the bus stages");
    bus_stages = int'((to_sdram ? sdram_access_cycle : fit_access_cycle) - regs_access_cycle);
    if (to_sdram)
      $display("%t %0d core_clk cycles from the register bus to u_sdram", $realtime, bus_stages);
    else
      $display("%t %0d core_clk cycles from the register bus to u_core", $realtime, bus_stages);
    if (bus_stages < 1 || bus_stages > 8)
      $fatal(1, "bus stages to the unit not measured (%0d)", bus_stages);
  endtask

  task automatic wait_record_at_unit();
    do begin
      @(posedge dut.u_clocks.core_clk);
      #100;
    end while (dut.bus_valid !== 1'b1);
    repeat (bus_stages - 1) begin
      @(posedge dut.u_clocks.core_clk);
      #100;
    end
  endtask

  // SDRAM back door, word address bits 23:22 bank, 21:9 row, 8:0 column
  localparam int LIBRARY = 24'h900000;
  localparam int LIBRARY_SPAN = 4 * 24'h10000;
  localparam int BIN_WORDS = 13250;
  localparam int STAMPS = 24'h800000;
  localparam logic [15:0] STALE = 16'hDEAD;
  localparam int STALE_WORDS = 1 << 17;

  function automatic logic [15:0] sdram_peek(input int address);
    return sdram.peek(address >> 22 & 3, address >> 9 & 8191, address & 511);
  endfunction

  task automatic sdram_poke(input int address, input logic [15:0] value);
    sdram.poke(address >> 22 & 3, address >> 9 & 8191, address & 511, value);
  endtask

  // weight library of model/calo/library.py, preloaded into the SDRAM
  logic [15:0] library_image [0:LIBRARY_SPAN-1];

  task automatic preload_library();
    string path;
    if (!$value$plusargs("library=%s", path))
      $fatal(1, "no +library= given");
    for (int i = 0; i < LIBRARY_SPAN; i++)
      library_image[i] = 16'h0;
    $readmemh(path, library_image);
    for (int bin = 0; bin < 4; bin++) begin
      logic [31:0] sum;
      sum = 0;
      for (int i = 0; i < BIN_WORDS - 2; i++)
        sum += 32'(library_image[bin * 24'h10000 + i]);
      if (sum != {library_image[bin * 24'h10000 + BIN_WORDS - 1], library_image[bin * 24'h10000 + BIN_WORDS - 2]})
        $fatal(1, "%s: checksum of bin %0d wrong, the image is not a library", path, bin);
      for (int i = 0; i < BIN_WORDS; i++)
        sdram_poke(LIBRARY + bin * 24'h10000 + i, library_image[bin * 24'h10000 + i]);
    end
    $display("library of %s preloaded into the SDRAM model", path);
  endtask

  task automatic fill_stale();
    for (int address = 0; address < STALE_WORDS; address++)
      sdram_poke(address, STALE);
    for (int address = STAMPS; address < STAMPS + STALE_WORDS / 128; address++)
      sdram_poke(address, STALE);
  endtask

  // capture of channels 3 (link 0) and 20 (link 2)
  localparam int CAPTURE_A = 3;
  localparam int CAPTURE_B = 20;
  localparam logic [31:0] CAPTURE_CHANNELS = (32'(CAPTURE_B) << 16) | (32'(CAPTURE_A) << 8);
  localparam logic [19:0] CAPTURE_CTRL = 20'h06000;
  localparam logic [19:0] CAPTURE_STATUS = 20'h06001;
  localparam logic [19:0] HOST_ADDR = 20'h06008;
  localparam logic [19:0] HOST_CTRL = 20'h06009;
  localparam logic [19:0] HOST_BUF = 20'h06080;
  localparam int TRAILING_PAIRS = 24;

  function automatic logic [15:0] sample_word(input int pin, input bit second);
    return {1'b0, second, driven_word(pin, second ? CAPTURE_B : CAPTURE_A)};
  endfunction

  task automatic wait_port_open(input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    do begin
      read_reg(CAPTURE_STATUS, status, what);
      if (!status[0])
        #5000000;
    end while (!status[0] && $realtime - start < 400.0e6);
    $display("%t CAPTURE_STATUS %s: %h", $realtime, what, status);
    if (!status[0])
      fail($sformatf("SDRAM port not open %s", what));
  endtask

  // host transfer from the SDRAM into host_words
  logic [15:0] host_words [0:127];
  int          host_transfers;

  task automatic host_read(input int address, input int words, input string what);
    logic [31:0] status;
    real start;
    wait (!host.busy);
    host.add(32'(HOST_ADDR), 32'(address));
    host.add(32'(HOST_CTRL), 32'(words - 1));
    request(what);
    start = $realtime;
    do begin
      #2000000;
      read_reg(HOST_CTRL, status, what);
    end while (status[0] === 1'b1 && $realtime - start < 200.0e6);
    if (status[2:0] !== 3'b000)
      fail($sformatf("%s: HOST_CTRL %h after the transfer", what, status));
    for (int first = 0; first < words; first += 64) begin
      wait (!host.busy);
      for (int i = first; i < first + 64 && i < words; i++)
        host.add(32'h80000000 | 32'(HOST_BUF + 20'(i)), 32'h0);
      request(what);
      for (int i = first; i < first + 64 && i < words; i++)
        host_words[i] = host.read_data[i - first][15:0];
    end
    host_transfers++;
  endtask

  task automatic host_check(input int address, input int words, input string what);
    int bad;
    host_read(address, words, what);
    bad = 0;
    for (int i = 0; i < words; i++) begin
      logic [15:0] want;
      want = (address + i >= LIBRARY && address + i < LIBRARY + LIBRARY_SPAN) ?
             library_image[address + i - LIBRARY] : sdram_peek(address + i);
      if (host_words[i] !== want) begin
        bad++;
        if (bad <= 4)
          $display("%t MISMATCH %s: word %06h expected %h got %h", $realtime, what, address + i,
                   want, host_words[i]);
      end
    end
    if (bad > 0)
      fail($sformatf("%s: %0d of %0d words wrong", what, bad, words));
    else
      $display("%t %s: %0d words from %06h right", $realtime, what, words, address);
  endtask

  // Ring words 0 to last against the words driven at the pins. The ring's
  // first pair is placed by the one pin crossing from which the whole ring
  // matches, and pairs later than last_pin are counted but not compared.
  int          ring_first_pin;
  longint      ring_count_offset;

  task automatic check_ring(input string what, input int last, input int last_pin, input bit stale_after);
    int pairs;
    int candidates;
    int unchecked;
    int bad;
    int longest;
    int longest_pin;

    pairs = last / 2 + 1;
    candidates = 0;
    ring_first_pin = -1;
    longest = 0;
    longest_pin = -1;
    for (int p = 0; p <= pin_crossing; p++) begin
      logic ok;
      int   k;
      ok = p + pairs - 1 - TRAILING_PAIRS <= last_pin;
      for (k = 0; k < pairs && ok && p + k <= last_pin; k++)
        ok = sdram_peek(2 * k) === sample_word(p + k, 1'b0) && sdram_peek(2 * k + 1) === sample_word(p + k, 1'b1);
      if (ok) begin
        candidates++;
        ring_first_pin = p;
      end else if (k > longest) begin
        longest = k;
        longest_pin = p;
      end
    end
    if (candidates != 1) begin
      fail($sformatf("%s: the ring of %0d words matches the driven words from %0d pin crossings", what,
                     last + 1, candidates));
      if (candidates == 0 && longest_pin >= 0)
        for (int k = longest - 1; k < longest + 3 && k < pairs; k++)
          $display("  from pin crossing %0d, ring pair %0d holds %h %h, driven %h %h", longest_pin, k,
                   sdram_peek(2 * k), sdram_peek(2 * k + 1), sample_word(longest_pin + k, 1'b0),
                   sample_word(longest_pin + k, 1'b1));
      return;
    end
    unchecked = ring_first_pin + pairs - 1 - last_pin;
    if (unchecked < 0)
      unchecked = 0;

    bad = 0;
    if (stale_after)
      for (int address = last + 1; address < last + 65; address++)
        if (sdram_peek(address) !== STALE) begin
          bad++;
          if (bad <= 4)
            $display("%t MISMATCH %s: ring word %06h written after the freeze, %h", $realtime, what,
                     address, sdram_peek(address));
        end

    for (int block = 0; 512 * block <= last; block++) begin
      logic [47:0] count;
      longint      offset;
      count = {sdram_peek(STAMPS + 4 * block + 2), sdram_peek(STAMPS + 4 * block + 1),
               sdram_peek(STAMPS + 4 * block)};
      offset = longint'(count) - longint'(ring_first_pin + 256 * block);
      if (block == 0)
        ring_count_offset = offset;
      if (offset != ring_count_offset || sdram_peek(STAMPS + 4 * block + 3) !==
          (16'hA000 | 16'(CAPTURE_B << 5) | 16'(CAPTURE_A))) begin
        bad++;
        if (bad <= 8)
          $display("%t MISMATCH %s: record %0d holds %h %h %h %h, crossing count %0d ahead of the pins, block 0 %0d",
                   $realtime, what, block, sdram_peek(STAMPS + 4 * block), sdram_peek(STAMPS + 4 * block + 1),
                   sdram_peek(STAMPS + 4 * block + 2), sdram_peek(STAMPS + 4 * block + 3), offset,
                   ring_count_offset);
      end
    end
    $display("%t %s: %0d ring words and %0d records checked from pin crossing %0d, %0d pairs after the last bunch edge not compared",
             $realtime, what, last + 1 - 2 * unchecked, last / 512 + 1, ring_first_pin, unchecked);
    if (unchecked > TRAILING_PAIRS)
      fail($sformatf("%s: %0d pairs captured after the last bunch edge", what, unchecked));
    if (bad > 0)
      fail($sformatf("%s: %0d ring words or records wrong", what, bad));
  endtask

  // status, freeze registers and the ring of a frozen capture. The newest
  // pair must have reached the pins between earliest_pin and last_pin.
  task automatic check_frozen(input string what, input bit by_loss, input int earliest_pin, input int last_pin,
                              input bit stale_after);
    logic [31:0] status;
    logic [31:0] address;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] words;
    int          newest_pin;

    wait (!host.busy);
    host.add(32'h80006001, 32'h0);
    host.add(32'h80006002, 32'h0);
    host.add(32'h80006003, 32'h0);
    host.add(32'h80006004, 32'h0);
    host.add(32'h8000600D, 32'h0);
    request(what);
    status = host.read_data[0];
    address = host.read_data[1];
    low = host.read_data[2];
    high = host.read_data[3];
    words = host.read_data[4];
    $display("%t %s: CAPTURE_STATUS %h, FREEZE_ADDR %h, FREEZE_XING %h %h, CAPTURE_WORDS %0d", $realtime,
             what, status, address, high, low, words);
    if (status[2] !== 1'b1 || status[1] !== 1'b0 || status[3] !== by_loss || status[4] !== 1'b0)
      fail($sformatf("%s: CAPTURE_STATUS %h", what, status));
    if (address[0] !== 1'b1 || words !== address + 1)
      fail($sformatf("%s: FREEZE_ADDR %h, CAPTURE_WORDS %0d", what, address, words));
    if ($test$plusargs("plant_ring"))
      sdram_poke(int'(address) / 2, ~sdram_peek(int'(address) / 2));
    if ($test$plusargs("plant_record"))
      sdram_poke(STAMPS + 1, sdram_peek(STAMPS + 1) ^ 16'h0001);
    check_ring(what, int'(address), last_pin, stale_after);
    if (ring_first_pin < 0)
      return;
    newest_pin = ring_first_pin + int'(address) / 2;
    if ({high[15:0], low} != 48'(longint'(newest_pin) + ring_count_offset))
      fail($sformatf("%s: FREEZE_XING %0d, the ring gives %0d", what, {high[15:0], low},
                     longint'(newest_pin) + ring_count_offset));
    if (earliest_pin >= 0 && (newest_pin < earliest_pin || newest_pin > last_pin))
      fail($sformatf("%s: newest pair from pin crossing %0d, the freeze was sent in %0d to %0d", what,
                     newest_pin, earliest_pin, last_pin));
  endtask

  // Traffic in passes for as long as traffic_on is set. The idle gaps
  // differ, so that the ring cannot match the driven words one pass away.
  logic        traffic_on;
  logic        traffic_idle;

  task automatic start_traffic();
    traffic_on = 1'b1;
    traffic_idle = 1'b0;
    fork
      begin
        while (traffic_on) begin
          start_pass();
          finish_pass();
          wait_crossings(8 + pass_number % 7);
        end
        traffic_idle = 1'b1;
      end
    join_none
  endtask

  task automatic end_traffic();
    traffic_on = 1'b0;
    wait (traffic_idle);
    wait_crossings(LATENCY + 8);
  endtask

  // DR-11: capture at full rate with traffic, host reads and a weight load
  localparam logic [19:0] BIN_FORCE = 20'h01204;
  localparam logic [19:0] BIN_STATUS = 20'h01205;
  localparam int LOAD_BIN = 2;

  task automatic dr11_case();
    logic [31:0] status;
    logic [31:0] loads;
    logic [31:0] errors;
    logic [31:0] value;
    int          send_pin;
    int          reply_pin;
    int          loss_pin;
    int          reads;
    real         start;

    wait_port_open("before the capture");
    start_traffic();
    wait (seq_line >= 16);
    write_reg(CAPTURE_CTRL, CAPTURE_CHANNELS | 32'h1, "the start of capture");
    host_check(LIBRARY + LOAD_BIN * 24'h10000 + 5000, 128, "host read of the library");
    host_check(0, 128, "host read of the ring");

    // weight load of one bin through the loader while capture and host reads go on
    read_reg(20'h01206, loads, "LOAD_COUNT");
    read_reg(20'h01207, errors, "LOAD_ERRORS");
    towers_judged = 1'b0;
    disturb("weight load of a library bin");
    write_reg(BIN_FORCE, 32'(LOAD_BIN), "BIN_FORCE");
    start = $realtime;
    reads = 0;
    do begin
      host_check(LIBRARY + 3 * 24'h10000 + 128 * (reads % 100), 128, "host read during the load");
      reads++;
      read_reg(BIN_STATUS, status, "BIN_STATUS");
    end while ((status[8] === 1'b1 || status[9] === 1'b1 || reads < 2) && $realtime - start < 3000.0e6);
    read_reg(20'h01208, value, "LOAD_TIME");
    $display("%t load of bin %0d ended after %0d host reads, BIN_STATUS %h, LOAD_TIME %0d cycles", $realtime,
             LOAD_BIN, reads, status, value);
    read_reg(20'h01206, value, "LOAD_COUNT");
    if (value !== loads + 1)
      fail($sformatf("LOAD_COUNT %0d after the load, %0d before", value, loads));
    read_reg(20'h01207, value, "LOAD_ERRORS");
    if (value !== errors || status[12] !== 1'b0 || status[8] !== 1'b0)
      fail($sformatf("load of bin %0d: LOAD_ERRORS %0d, BIN_STATUS %h", LOAD_BIN, value, status));
    if (!(status[1:0] == 2'(LOAD_BIN) || (status[5:4] == 2'(LOAD_BIN) && status[6])))
      fail($sformatf("BIN_STATUS %h after the load of bin %0d", status, LOAD_BIN));

    // freeze by the host
    send_pin = pin_crossing;
    write_reg(CAPTURE_CTRL, CAPTURE_CHANNELS | 32'h3, "the freeze");
    reply_pin = pin_crossing;
    wait_crossings(200);
    check_frozen("host freeze", 1'b0, send_pin - 16, reply_pin, 1'b1);
    end_traffic();

    // release, capture again, and freeze by a loss of the bunch clock
    fill_stale();
    write_reg(CAPTURE_CTRL, CAPTURE_CHANNELS | 32'h5, "the release");
    start_pass();
    wait (seq_line >= 200);
    stop_bunch_clock(1.2, 11111);
    loss_pin = pin_crossing;
    #(10.0e6 - ($realtime - loss_edge_time));
    check_loss_frame();
    recover_and_rerun("relock after the capture freeze");
    check_frozen("clock-loss freeze", 1'b1, -1, loss_pin - 3, 1'b1);
    $display("%t %0d host transfers checked", $realtime, host_transfers);
  endtask

  // SDRAM domain reset in mid-capture, with a host transfer cut by it and
  // a register access in the first cycle after it
  task automatic rst_sdram_case();
    logic [31:0] status;
    int          send_pin;
    int          reply_pin;
    int          reset_pin;

    wait_port_open("before the capture");
    measure_bus_stages(CAPTURE_STATUS, 1'b1);
    start_traffic();
    wait (seq_line >= 16);
    write_reg(CAPTURE_CTRL, CAPTURE_CHANNELS | 32'h1, "the start of capture");
    wait_crossings(600);
    wait (!host.busy);
    host.add(32'(HOST_ADDR), 32'(LIBRARY + 9000));
    host.add(32'(HOST_CTRL), 32'd127);
    request("a host read cut by the SDRAM reset");

    @(posedge dut.u_clocks.sdram_clk);
    #100;
    reset_pin = pin_crossing;
    sdram_reset_hold = 1'b1;
    $display("%t u_clocks.sdram_rst forced in mid-capture and mid-transfer", $realtime);
    #1000000;
    sdram_access_cycle = -1;
    wait (!host.busy);
    host.add(32'h80000000 | 32'(CAPTURE_STATUS), 32'h0);
    host.add(32'h80000000 | 32'(HOST_CTRL), 32'h0);
    host.add(32'h80000000 | 32'(CAPTURE_CTRL), 32'h0);
    host.add(32'(HOST_CTRL), 32'h0);
    access_done = 1'b0;
    fork
      begin
        host.failure_allowed = 1'b1;
        host.send();
        host.wait_reply(20.0, access_ok);
        host.failure_allowed = 1'b0;
        access_done = 1'b1;
      end
    join_none
    wait_record_at_unit();
    if ($test$plusargs("rst_sdram_late_release")) begin
      @(posedge dut.u_clocks.core_clk);
      #100;
    end
    sdram_reset_hold = 1'b0;
    wait (access_done);
    $display("%t first record at the SDRAM unit %0d cycles after its reset", $realtime,
             sdram_access_cycle - sdram_free_cycle);
    if (sdram_access_cycle != sdram_free_cycle)
      fail($sformatf("first record at the SDRAM unit %0d cycles after its reset",
                     sdram_access_cycle - sdram_free_cycle));
    if (!access_ok)
      fail("no reply to the access after the SDRAM reset");
    $display("%t after the SDRAM reset: CAPTURE_STATUS %h, HOST_CTRL %h, CAPTURE_CTRL %h, failed records %b",
             $realtime, host.read_data[0], host.read_data[1], host.read_data[2],
             {host.reply_addr[3][30], host.reply_addr[2][30], host.reply_addr[1][30], host.reply_addr[0][30]});
    if (host.reply_addr[0][30] || host.read_data[0][0] !== 1'b0)
      fail($sformatf("CAPTURE_STATUS in the first cycle after the SDRAM reset: %h", host.read_data[0]));
    if (host.reply_addr[1][30] || host.read_data[1][2:0] !== 3'b100)
      fail($sformatf("HOST_CTRL %h after the transfer cut by the SDRAM reset", host.read_data[1]));
    if (host.reply_addr[2][30] || host.read_data[2] !== (CAPTURE_CHANNELS | 32'h1))
      fail($sformatf("CAPTURE_CTRL %h after the SDRAM reset", host.read_data[2]));
    if (!host.reply_addr[3][30])
      fail("HOST_CTRL write taken in the first cycle after the SDRAM reset");

    wait_port_open("after the SDRAM reset");
    read_reg(20'h0600C, status, "SDRAM_REFRESHES");
    $display("%t SDRAM_REFRESHES %0d after the reset", $realtime, status);
    if (status > 8)
      fail($sformatf("SDRAM_REFRESHES %0d right after the SDRAM reset", status));
    host_check(LIBRARY + 9000, 128, "host read after the SDRAM reset");
    wait_crossings(600);
    send_pin = pin_crossing;
    write_reg(CAPTURE_CTRL, CAPTURE_CHANNELS | 32'h3, "the freeze");
    reply_pin = pin_crossing;
    wait_crossings(200);
    check_frozen("freeze after the SDRAM reset", 1'b0, send_pin - 16, reply_pin, 1'b0);
    if (ring_first_pin >= 0 && ring_first_pin <= reset_pin)
      fail($sformatf("ring word 0 from pin crossing %0d, before the SDRAM reset in %0d", ring_first_pin,
                     reset_pin));
    else
      $display("%t ring restarted at word 0 with pin crossing %0d, %0d crossings after the reset",
               $realtime, ring_first_pin, ring_first_pin - reset_pin);
    end_traffic();
  endtask

  // bin state in one request
  localparam logic [19:0] BANK_REQUEST = 20'h01200;
  localparam logic [19:0] LOAD_COUNT = 20'h01206;
  localparam logic [19:0] TRACKER_STAT = 20'h01220;

  // LOAD_TIME between one word per core_clk cycle and the budget's 31.4 M words/s
  localparam int LOAD_CYCLES_MIN = BIN_WORDS;
  localparam int LOAD_CYCLES_MAX = 50637;

  logic [31:0] bin_status;
  logic [31:0] bin_loads;
  logic [31:0] bin_errors;
  logic [31:0] bin_load_time;
  logic [31:0] bin_request;
  logic [31:0] bin_active;
  logic [31:0] bin_swaps;
  logic [31:0] bin_stat;
  logic [31:0] bin_periods;
  int          bin_read_line;
  logic        bin_read_armed;

  // the line being scheduled when the first record of the read is on the bus
  initial bin_read_armed = 1'b0;

  always @(posedge dut.core_clk)
    if (bin_read_armed && dut.bus_valid === 1'b1) begin
      bin_read_line = running ? seq_line : -1;
      bin_read_armed = 1'b0;
    end

  // BIN_STATUS alone, for a read that must land inside a short window,
  // because each register operation over UDP takes about 0.45 us
  task automatic read_bin_status(input string what);
    wait (!host.busy);
    bin_read_armed = 1'b1;
    host.add(32'h80000000 | 32'(BIN_STATUS), 32'h0);
    request(what);
    bin_status = host.read_data[0];
    $display("%t %s: BIN_STATUS %h%s", $realtime, what, bin_status,
             running ? $sformatf(", line %0d", bin_read_line) : "");
  endtask

  task automatic read_bins(input string what);
    wait (!host.busy);
    bin_read_armed = 1'b1;
    host.add(32'h80000000 | 32'(BIN_STATUS), 32'h0);
    host.add(32'h80000000 | 32'(LOAD_COUNT), 32'h0);
    host.add(32'h80000000 | 32'(LOAD_COUNT + 20'd1), 32'h0);
    host.add(32'h80000000 | 32'(LOAD_COUNT + 20'd2), 32'h0);
    host.add(32'h80000000 | 32'(BANK_REQUEST), 32'h0);
    host.add(32'h80000000 | 32'(BANK_REQUEST + 20'd1), 32'h0);
    host.add(32'h80000000 | 32'(BANK_REQUEST + 20'd2), 32'h0);
    host.add(32'h80000000 | 32'(TRACKER_STAT), 32'h0);
    host.add(32'h80000000 | 32'(TRACKER_STAT + 20'd1), 32'h0);
    request(what);
    {bin_status, bin_loads, bin_errors, bin_load_time} = {host.read_data[0], host.read_data[1], host.read_data[2],
                                                          host.read_data[3]};
    {bin_request, bin_active, bin_swaps} = {host.read_data[4], host.read_data[5], host.read_data[6]};
    {bin_stat, bin_periods} = {host.read_data[7], host.read_data[8]};
    $display("%t %s: BIN_STATUS %h, LOAD_COUNT %0d, LOAD_ERRORS %0d, LOAD_TIME %0d, BANK_REQUEST %0d, BANK_ACTIVE %0d, SWAP_COUNT %0d, TRACKER_STAT %0d, TRACKER_PERIODS %0d%s",
             $realtime, what, bin_status, bin_loads, bin_errors, bin_load_time, bin_request, bin_active, bin_swaps,
             $signed(bin_stat), bin_periods, running ? $sformatf(", line %0d", bin_read_line) : "");
  endtask

  // The load that ends the configuration fills half 1 and swaps it in at a
  // train gap of the idle crossings, before any pass.
  task automatic wait_configuration_load(input int bin);
    real start;
    start = $realtime;
    do begin
      #5000000;
      read_bins("while the configuration load runs");
    end while ((bin_status[8] !== 1'b0 || bin_swaps !== 32'd1) && $realtime - start < 1000.0e6);
    // the reads of one request are microseconds apart, so a swap can fall
    // between them, and one more request gives a settled picture
    read_bins("after the configuration load");
    if (bin_status[8] !== 1'b0 || bin_loads !== 32'd1 || bin_errors !== 32'd0 || bin_status[12] !== 1'b0)
      fail($sformatf("configuration load of bin %0d: BIN_STATUS %h, LOAD_COUNT %0d, LOAD_ERRORS %0d", bin,
                     bin_status, bin_loads, bin_errors));
    if (bin_swaps !== 32'd1 || bin_active !== 32'd1 || bin_status[1:0] !== 2'(bin))
      fail($sformatf("no swap to the loaded half 1 before traffic: BANK_ACTIVE %0d, SWAP_COUNT %0d, BIN_STATUS %h",
                     bin_active, bin_swaps, bin_status));
    if (bin_load_time < LOAD_CYCLES_MIN || bin_load_time > LOAD_CYCLES_MAX)
      fail($sformatf("LOAD_TIME %0d cycles, outside %0d to %0d", bin_load_time, LOAD_CYCLES_MIN, LOAD_CYCLES_MAX));
    $display("%t configuration load of bin %0d in half 1 and its swap seen %0.1f us after the configuration",
             $realtime, bin, ($realtime - start) / 1.0e6);
  endtask

  // The load of meta.txt must end between windows load_first and load_last,
  // and its half is swapped in at the model's swap point after them. A read
  // just before the range must find the load running, and one just after it
  // the loaded half waiting for the swap.
  task automatic bin_auto_case();
    int swap_line;

    if (load_first < 0)
      $fatal(1, "case bin_auto needs a load in meta.txt");
    load_banks();
    swap_line = -1;
    for (int j = load_first + 1; j < line_count && swap_line < 0; j++)
      if (model_bank[j] != model_bank[j - 1])
        swap_line = j;
    if (swap_line < 0)
      $fatal(1, "the model never swaps in the loaded bin");
    $display("model: bin %0d ends its load between windows %0d and %0d and is swapped in at window %0d",
             load_bin, load_first, load_last, swap_line);

    wait_configuration_load(0);
    if (bin_status[11:10] !== 2'd0 || bin_stat !== 32'd0)
      fail($sformatf("before traffic the chosen bin is %0d and TRACKER_STAT %0d, the line 0 windows must add nothing",
                     bin_status[11:10], $signed(bin_stat)));

    start_pass();
    wait (seq_line >= load_first - 150);
    read_bins("during the load");
    if (bin_read_line > load_first)
      fail($sformatf("the read during the load came at line %0d", bin_read_line));
    if (bin_status[8] !== 1'b1 || bin_status[11:10] !== 2'(load_bin) || bin_status[1:0] !== 2'd0 ||
        bin_active !== 32'd1)
      fail($sformatf("the tracker's bin %0d is not loading at line %0d: BIN_STATUS %h, BANK_ACTIVE %0d", load_bin,
                     bin_read_line, bin_status, bin_active));
    wait (seq_line >= load_last + 16);
    read_bin_status("after the load, before the swap");
    if (bin_read_line >= swap_line - 4)
      fail($sformatf("the read before the swap came at line %0d", bin_read_line));
    if (bin_status[8] !== 1'b0 || bin_status[6] !== 1'b1 || bin_status[5:4] !== 2'(load_bin) ||
        bin_status[1:0] !== 2'd0)
      fail($sformatf("the loaded half 0 does not wait for the swap at line %0d: BIN_STATUS %h",
                     bin_read_line, bin_status));
    finish_pass();
    wait_crossings(LATENCY + 8);

    read_bins("after the pass");
    if (bin_status[1:0] !== 2'(load_bin) || bin_status[11:10] !== 2'(load_bin) || bin_status[5:4] !== 2'd0 ||
        bin_status[6] !== 1'b1 || bin_status[12] !== 1'b0 || bin_active !== 32'd0 || bin_swaps !== 32'd2 ||
        bin_loads !== 32'd2 || bin_errors !== 32'd0)
      fail($sformatf("after the pass: BIN_STATUS %h, BANK_ACTIVE %0d, SWAP_COUNT %0d, LOAD_COUNT %0d, LOAD_ERRORS %0d",
                     bin_status, bin_active, bin_swaps, bin_loads, bin_errors));
    if (bin_load_time < LOAD_CYCLES_MIN || bin_load_time > LOAD_CYCLES_MAX)
      fail($sformatf("LOAD_TIME %0d cycles, outside %0d to %0d", bin_load_time, LOAD_CYCLES_MIN, LOAD_CYCLES_MAX));
  endtask

  // DR-6 with bank 1 written only by the weight loader, from BIN_FORCE
  task automatic dr6_loaded_case(input int disturb_line);
    int bin;
    bin = -1;
    for (int r = 0; r < reg_count; r++)
      if (reg_addr[r][19:0] == BIN_FORCE)
        bin = int'(reg_data[r][1:0]);
    if (bin < 0)
      $fatal(1, "case dr6_loaded needs a BIN_FORCE write in regs.txt");
    wait_configuration_load(bin);
    dr6_case(disturb_line);
    read_bins("after the relock");
    if (bin_status[1:0] !== 2'(bin) || bin_active !== 32'd1 || bin_loads !== 32'd1 || bin_swaps !== 32'd1)
      fail($sformatf("after the relock: BIN_STATUS %h, BANK_ACTIVE %0d, LOAD_COUNT %0d, SWAP_COUNT %0d", bin_status,
                     bin_active, bin_loads, bin_swaps));
  endtask
`endif

  // Fit domain reset while fits are in flight. The frame words and the
  // towers without a flag stay exact through it.
  task automatic rst_fit_case(input int disturb_line);
    logic [31:0] kappa;

    kappa = 32'h0;
    for (int r = 0; r < reg_count; r++)
      if (reg_addr[r][19:0] == 20'h05100)
        kappa = reg_data[r];
`ifdef BOARD_RTL
    measure_bus_stages(20'h05000, 1'b0);
`endif
    start_pass();
    wait (seq_line >= disturb_line);
    fit_disturbed = 1'b1;
    disturb("u_clocks.fit_rst forced with fits in flight");
    fit_reset_hold = 1'b1;
    #1000000;
`ifdef BOARD_RTL
    fit_access_cycle = -1;
`endif
    wait (!host.busy);
    host.add(32'h80005000, 32'h0);
    host.add(32'h80005100, 32'h0);
    host.add(32'h80005001, 32'h0);
    host.add(32'h80005002, 32'h0);
    host.add(32'h80005003, 32'h0);
    host.add(32'h80005004, 32'h0);
    access_done = 1'b0;
    fork
      begin
        host.send();
        host.wait_reply(20.0, access_ok);
        access_done = 1'b1;
      end
    join_none
`ifdef BOARD_RTL
    wait_record_at_unit();
    if ($test$plusargs("rst_fit_late_release")) begin
      @(posedge dut.u_clocks.core_clk);
      #100;
    end
`endif
    fit_reset_hold = 1'b0;
    wait (access_done);
    if (!access_ok)
      fail("no reply to the access after the fit reset");
`ifdef BOARD_RTL
    $display("%t first record at the core %0d cycles after the fit reset", $realtime,
             fit_access_cycle - fit_free_cycle);
    if (fit_access_cycle != fit_free_cycle)
      fail($sformatf("first record at the core %0d cycles after the fit reset",
                     fit_access_cycle - fit_free_cycle));
`endif
    $display("%t after the fit reset: FIT_CTRL %h, FIT_KAPPA(0,0) %h, launched %0d, deferred %0d, dropped %0d, unfitted %0d",
             $realtime, host.read_data[0], host.read_data[1], host.read_data[2], host.read_data[3],
             host.read_data[4], host.read_data[5]);
`ifdef BOARD_RTL
    if (host.read_data[0] !== 32'h1 || host.read_data[1] !== kappa)
      fail($sformatf("FIT_CTRL %h and FIT_KAPPA %h after the fit reset, %h configured", host.read_data[0],
                     host.read_data[1], kappa));
`endif
    finish_pass();
    fit_disturbed = 1'b0;
    recover_and_rerun("second pass after the fit reset");
  endtask

  // Relocks in which the bunch clock stops a second time inside the
  // in-range wait. The monitor's word boundary may move only across a pause
  // of ol_clk: two bits later across the pause of an edge-clock switch, and
  // by an even number of bits across the shorter pause of the crossing
  // alignment (interface manual, Output link). A word that passes header and
  // parity with the clock-lost bit set must be the clock-lost frame. A word
  // during which ol_clk paused counts as neither good nor wrong.
  localparam real SWITCH_PAUSE_PS = 300000.0;

  int          ol_pauses;
  int          align_pauses;
  int          align_pauses_at_good;
  real         ol_edge_time;
  int          word_phase;
  int          pauses_at_word;
  int          pauses_at_good;
  int          boundary_moves;
  int          boundary_moves_bad;
  int          lost_words_bad;
  logic        boundary_watch;

  initial begin
    ol_pauses = 0;
    align_pauses = 0;
    align_pauses_at_good = 0;
    ol_edge_time = 0.0;
    word_phase = -1;
    pauses_at_word = 0;
    pauses_at_good = 0;
    boundary_moves = 0;
    boundary_moves_bad = 0;
    lost_words_bad = 0;
    boundary_watch = 1'b0;
  end

  always @(ol_clk) begin
    if ($realtime - ol_edge_time > 20000.0) begin
      ol_pauses++;
      if ($realtime - ol_edge_time < SWITCH_PAUSE_PS)
        align_pauses++;
      if (boundary_watch)
        $display("%t ol_clk paused for %0.3f ns", $realtime, ($realtime - ol_edge_time) / 1000.0);
    end
    ol_edge_time = $realtime;
  end

  always @(monitor.word_done)
    if (boundary_watch) begin
      logic [59:0] got;
      logic        good;
      logic        straddle;
      got = got_word();
      good = got[59:57] == 3'b110 && ^got[59:48] == 1'b0;
      straddle = ol_pauses != pauses_at_word;
      if (word_phase >= 0 && monitor.phase != word_phase) begin
        boundary_moves++;
        if (ol_pauses == pauses_at_good ||
            (align_pauses == align_pauses_at_good && monitor.phase != (word_phase + 2) % 12) ||
            (monitor.phase - word_phase) % 2 != 0) begin
          boundary_moves_bad++;
          if (boundary_moves_bad <= 10)
            $display("%t word boundary moved from bit %0d to bit %0d, %0d pauses of ol_clk since the last good word",
                     $realtime, word_phase, monitor.phase, ol_pauses - pauses_at_good);
        end
      end
      if (!straddle && good && got[55] && got !== {LOSS_FRAME, 48'h0}) begin
        lost_words_bad++;
        if (lost_words_bad <= 10)
          $display("%t word %s has the clock-lost bit and is not the clock-lost frame", $realtime, show(got));
      end
      if (!straddle && good) begin
        pauses_at_good = ol_pauses;
        align_pauses_at_good = align_pauses;
      end
      pauses_at_word = ol_pauses;
      word_phase = monitor.phase;
    end

  task automatic bunch_gap(input real gap_ps, input int restart_delay_ps);
    real lost_at;
    bunch_run = 1'b0;
    wait (bunch_parked);
    lost_at = last_bunch_edge;
    #(gap_ps - ($realtime - lost_at));
    bunch_restart_delay_ps = restart_delay_ps;
    bunch_run = 1'b1;
    @(posedge bunch_clk);
  endtask

  // Each stop lasts 1.2 to 2.0 us. The in-range wait starts when the
  // window has refilled, 2.6 us after the return, and lasts RELOCK_WAIT
  // ref_osc cycles, so a second stop 4.0 to 10.3 us after the return falls
  // inside it.
  task automatic second_stop_case();
    int relocks;
    int pauses_before;
    int moves_before;
    int bad_before;
    real second_ps;

    if (!$value$plusargs("second_stop_relocks=%d", relocks))
      relocks = 8;
    pauses_before = ol_pauses;
    pauses_at_word = ol_pauses;
    pauses_at_good = ol_pauses;
    boundary_watch = 1'b1;
    for (int r = 0; r < relocks; r++) begin
      moves_before = boundary_moves;
      bad_before = boundary_moves_bad + lost_words_bad;
      bunch_gap(1.2e6 + 0.11e6 * (r % 8), 1000 + (r * 3109) % 24000);
      second_ps = 4.0e6 + 0.9e6 * ((r * 5) % 8);
      #(second_ps);
      if (led[1] === 1'b1)
        fail($sformatf("relock %0d: bunch PLL locked before the second stop", r + 1));
      bunch_gap(1.2e6 + 0.1e6 * ((r * 3) % 9), 500 + (r * 7919) % 24000);
      wait_aligned($sformatf("relock %0d", r + 1), align_timeout_us);
      $display("%t relock %0d, second stop %0.1f us after the return: %0d boundary moves, %0d faults", $realtime,
               r + 1, second_ps / 1.0e6, boundary_moves - moves_before,
               boundary_moves_bad + lost_words_bad - bad_before);
    end
    wait_crossings(100);
    boundary_watch = 1'b0;
    $display("%t %0d relocks: %0d pauses of ol_clk, %0d word boundary moves, %0d of them wrong, %0d words with the clock-lost bit that are not the clock-lost frame",
             $realtime, relocks, ol_pauses - pauses_before, boundary_moves, boundary_moves_bad, lost_words_bad);
    if (ol_pauses - pauses_before < 2 * relocks)
      fail($sformatf("%0d pauses of ol_clk in %0d relocks, the edge clock moves twice in each",
                     ol_pauses - pauses_before, relocks));
    if (boundary_moves_bad > 0)
      fail($sformatf("%0d word boundary moves without a pause of ol_clk or by a distance the manual does not allow",
                     boundary_moves_bad));
    if (lost_words_bad > 0)
      fail($sformatf("%0d words with the clock-lost bit other than the clock-lost frame", lost_words_bad));
  endtask

`ifdef BOARD_RTL
  // The event timestamp, the fit label and the capture crossing count of
  // one input crossing, each less the pin crossing of its words, must be
  // one number. L1As are added on four lines, which leaves the towers as
  // they are.
  localparam logic [19:0] EVT_LATENCY = 20'h04000;
  localparam int LABEL_LATENCY = 100;
  localparam int LABEL_L1AS = 4;

  task automatic crossing_labels_case();
    int          fd;
    int          pass;
    int          start_pin;
    int          first_pin;
    int          send_pin;
    int          reply_pin;
    int          l1a_line [0:LABEL_L1AS-1];
    logic        stamp_seen [0:LABEL_L1AS-1];
    longint      stamp_offset [0:LABEL_L1AS-1];
    int          fit_channel;
    logic [31:0] fit_want;
    logic [31:0] value;
    longint      fit_offset;
    int          position;
    real         deadline;
    string       text;
    string       stamps;

    l1a_line = '{120, 150, 190, 230};
    for (int i = 0; i < LABEL_L1AS; i++) begin
      in_l1a[l1a_line[i]] = 1'b1;
      stamp_seen[i] = 1'b0;
    end

    fit_channel = -1;
    fd = open_vector("fit.txt");
    while ($fgets(text, fd)) begin
      if (blank(text))
        continue;
      if ($sscanf(text, "%h %h", field[0], field[1]) != 2)
        $fatal(1, "fit.txt: cannot parse '%s'", text);
      if (fit_channel < 0 && field[0] >= 32'h05220 && field[0] < 32'h05238 && field[1] != 0) begin
        fit_channel = int'(field[0] - 32'h05220);
        fit_want = field[1];
      end
    end
    $fclose(fd);
    if (fit_channel < 0)
      $fatal(1, "fit.txt holds no fit in time");

    // The channels are written ahead of the run bit, so that the ring's
    // first pair does not depend on the crossing phase of the run write.
    wait_port_open("before the capture");
    wait (!host.busy);
    host.add(32'(EVT_LATENCY), 32'(LABEL_LATENCY));
    host.add(32'h00007005, host.host_ip[host.identity]);
    host.add(32'h00007006, 32'(EVENT_HOST_PORT));
    host.add(32'(CAPTURE_CTRL), CAPTURE_CHANNELS);
    host.add(32'(CAPTURE_CTRL), CAPTURE_CHANNELS | 32'h1);
    request("the event destination and the start of capture");

    // the pin crossing of the first line, from the sequencer's own record
    pass = pass_number;
    start_pin = pin_crossing;
    start_pass();
    finish_pass();
    wait_crossings(LATENCY + 8);
    first_pin = -1;
    for (int p = start_pin; p <= start_pin + 4; p++)
      if (line_at_pin[p] == 0 && pass_at_pin[p] == pass)
        first_pin = p;
    if (first_pin < 0)
      $fatal(1, "first line of the pass not found at the pins");
    check_fit_registers();

    send_pin = pin_crossing;
    write_reg(CAPTURE_CTRL, CAPTURE_CHANNELS | 32'h3, "the freeze");
    reply_pin = pin_crossing;
    wait_crossings(200);
    check_frozen("capture", 1'b0, send_pin - 16, reply_pin, 1'b0);

    // the label of the fit's first clipped sample, taken to lie within 2,048 of the capture count
    read_reg(20'h05220 + 20'(fit_channel), value, "FIT_LAST_TIME");
    fit_offset = longint'(value[27:16]) - longint'(first_pin + int'(fit_want[27:16])) - ring_count_offset;
    fit_offset = ring_count_offset + ((fit_offset % 4096 + 4096 + 2048) % 4096 - 2048);

    deadline = $realtime + 40.0e6;
    while (events_received() < LABEL_L1AS && $realtime < deadline)
      #100000;
    position = 0;
    for (int d = 0; d < host.event_datagram_bytes.size(); d++) begin
      int count;
      int last;
      logic [31:0] header;
      last = position + host.event_datagram_bytes[d] / 4;
      header = host.event_word[position + 1];
      count = header[31:16];
      position += 2;
      for (int e = 0; e < count && position + 4 <= last; e++) begin
        logic [31:0] trigger;
        logic [31:0] mask_word;
        trigger = host.event_word[position];
        mask_word = host.event_word[position + 3];
        if (trigger < LABEL_L1AS) begin
          stamp_seen[trigger] = 1'b1;
          stamp_offset[trigger] = longint'({host.event_word[position + 1], host.event_word[position + 2]}) -
                                  longint'(first_pin + l1a_line[trigger] - LABEL_LATENCY - 3);
        end
        position += 4 + 2 * $countones(mask_word[31:8]);
      end
      position = last;
    end

    stamps = "";
    for (int i = 0; i < LABEL_L1AS; i++)
      if (stamp_seen[i])
        stamps = {stamps, $sformatf(" %0d", stamp_offset[i])};
      else
        stamps = {stamps, " none"};
    $display("%t crossing numbers less the pin crossing: event timestamps%s, fit label %0d, capture count %0d",
             $realtime, stamps, fit_offset, ring_count_offset);
    if (ring_first_pin < 0)
      fail("no capture count, the ring was not placed");
    for (int i = 0; i < LABEL_L1AS; i++)
      if (!stamp_seen[i])
        fail($sformatf("no event for the L1A of line %0d", l1a_line[i]));
      else if (stamp_offset[i] != ring_count_offset)
        fail($sformatf("event %0d: timestamp %0d from its pin crossing, capture count %0d", i, stamp_offset[i],
                       ring_count_offset));
    if (fit_offset != ring_count_offset)
      fail($sformatf("fit label of channel %0d %0d from its pin crossing, capture count %0d", fit_channel,
                     fit_offset, ring_count_offset));
  endtask
`endif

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
    partial_words = 0;
    partial_bad = 0;
    partial_changed = 0;
    towers_expected = 1'b1;
    offset_min = 1.0e9;
    offset_max = -1.0e9;
    report_limit = 20;
    bank_only = -1;
    loss_watch = 1'b0;
    link_error_watch = 1'b0;
    loss_frames = 0;
    if (!$value$plusargs("loss_limit_us=%f", loss_limit_us))
      loss_limit_us = 10.0;
    bunch_run = 1'b0;

    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no +case= given");
    if (!$value$plusargs("vectors=%s", vector_dir))
      $fatal(1, "no +vectors= given");
    if (case_name != "smoke" && case_name != "dr1" && case_name != "dr7" && case_name != "dr10" &&
        case_name != "dr8" && case_name != "relock" && case_name != "link_stop" &&
        case_name != "rst_core" && case_name != "rst_link" && case_name != "rst_eth" &&
        case_name != "rst_fit" && case_name != "rst_sdram" && case_name != "link_hold" &&
        case_name != "raw" && case_name != "dr17" && case_name != "dr6" && case_name != "dr2" &&
        case_name != "dr18" && case_name != "dr11" && case_name != "bin_auto" &&
        case_name != "dr6_loaded" && case_name != "events" && case_name != "second_stop" &&
        case_name != "crossing_labels")
      $fatal(1, "unknown case %s", case_name);
    if (!$value$plusargs("align_timeout_us=%f", align_timeout_us))
      align_timeout_us = 500.0;
    if (!$value$plusargs("drift_ppm=%f", drift_ppm))
      drift_ppm = 300.0;
    if (!$value$plusargs("drift_period_us=%f", drift_period_us))
      drift_period_us = 20.0;
    load_vectors();
`ifdef BOARD_RTL
    if (case_name == "dr11" || case_name == "rst_sdram") begin
      preload_library();
      fill_stale();
    end
    if (case_name == "bin_auto" || case_name == "dr6_loaded")
      preload_library();
    host_transfers = 0;
`endif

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
    // second_stop watches the output link only, so it runs unconfigured
    towers_expected = case_name != "second_stop";
    if (towers_expected)
      write_regs();
`ifdef BOARD_RTL
    if (case_name == "events")
      write_event_regs();
`endif
    check_id("after configuration");
    wait_aligned("power-up", align_timeout_us);
    #2000000;

    disturb_line = line_count / 3;
    if (event_count > 0 && case_name != "smoke" && case_name != "dr1" && case_name != "dr7" &&
        case_name != "dr10" && case_name != "dr2" && case_name != "dr18")
      $fatal(1, "case %s repeats the vectors and needs them without events", case_name);

    if (case_name == "smoke" || case_name == "dr1" || case_name == "dr7" || case_name == "dr10" ||
        case_name == "dr2" || case_name == "dr18") begin
      fork
        send_events();
      join_none
      start_pass();
      finish_pass();
      wait_crossings(LATENCY + 8);
      if (case_name == "dr2" || case_name == "dr18")
        check_fit_registers();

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
`ifdef BOARD_RTL
      core_access_done = 1'b0;
      fork
        check_core_access("the first access after the core loss reset");
      join_none
      do begin
        @(posedge dut.u_clocks.core_clk);
        #100;
      end while (dut.bus_valid !== 1'b1);
      if ($test$plusargs("rst_core_late_release")) begin
        @(posedge dut.u_clocks.core_clk);
        #100;
      end
      release dut.u_clocks.rst_loss;
      wait (core_access_done);
      $display("%t first record at the core %0d cycles after its loss reset", $realtime,
               core_write_cycle - core_free_cycle);
      if (core_write_cycle != core_free_cycle)
        fail($sformatf("first record at the core %0d cycles after its loss reset",
                       core_write_cycle - core_free_cycle));
`else
      #100;
      release dut.u_clocks.rst_loss;
      check_id("right after the core loss reset");
`endif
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

    end else if (case_name == "dr6") begin
      dr6_case(disturb_line);

    end else if (case_name == "dr17") begin
      dr17_case(disturb_line);

    end else if (case_name == "raw") begin
      raw_case();

    end else if (case_name == "link_hold") begin
      for (int n = 0; n < 3; n++) begin
        start_pass();
        wait (seq_line >= disturb_line);
        hold_link(n);
        recover_and_rerun($sformatf("after the hold of link %0d", n));
      end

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

    end else if (case_name == "rst_fit") begin
      // the requests of crossings 140 and 141 are in flight from about line 150
      rst_fit_case((line_count > 200) ? 150 : disturb_line);

    end else if (case_name == "rst_sdram") begin
`ifdef BOARD_RTL
      rst_sdram_case();
`else
      start_pass();
      wait (seq_line >= disturb_line);
      force dut.u_clocks.sdram_rst = 1'b1;
      #1000000;
      release dut.u_clocks.sdram_rst;
      finish_pass();
      recover_and_rerun("second pass after the reset");
`endif

    end else if (case_name == "dr11") begin
`ifdef BOARD_RTL
      dr11_case();
`else
      $fatal(1, "case dr11 needs the SDRAM model and the RTL");
`endif

    end else if (case_name == "bin_auto") begin
`ifdef BOARD_RTL
      bin_auto_case();
`else
      $fatal(1, "case bin_auto needs the SDRAM model and the RTL");
`endif

    end else if (case_name == "dr6_loaded") begin
`ifdef BOARD_RTL
      dr6_loaded_case(disturb_line);
`else
      $fatal(1, "case dr6_loaded needs the SDRAM model and the RTL");
`endif

    end else if (case_name == "events") begin
`ifdef BOARD_RTL
      events_case();
`else
      $fatal(1, "case events needs the UDP host and the RTL");
`endif

    end else if (case_name == "second_stop") begin
      second_stop_case();

    end else if (case_name == "crossing_labels") begin
`ifdef BOARD_RTL
      crossing_labels_case();
`else
      $fatal(1, "case crossing_labels needs the SDRAM model and the RTL");
`endif

    end else begin
      $fatal(1, "unknown case %s", case_name);
    end

    finish_case();
  end

endmodule
