`timescale 1ns / 1ps

module core_engine_tb;
  import board_pkg::*;

  localparam int LATENCY = 10;
  localparam int ENTRIES = 1 << COEF_ADDR_W;
  localparam int MAXQ    = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4.1667 clk = ~clk;

  logic                            in_valid = 1'b0;
  logic [1:0]                      in_slot = '0, in_peak_gain = '0, in_flags = '0;
  logic                            in_bank = 1'b0;
  logic [WINDOW-1:0][1:0]          in_gain = '0;
  logic [WINDOW-1:0][SAMPLE_W-1:0] in_sample = '0;
  logic [2:0][4:0]                 shift_a = '0, shift_p = '0;
  logic                            coef_we = 1'b0;
  logic [2:0]                      coef_pos = '0;
  logic [COEF_ADDR_W-1:0]          coef_entry = '0;
  logic [2*COEF_W-1:0]             coef_data = '0;

  logic                            out_valid, out_bank;
  logic [1:0]                      out_slot, out_peak_gain, out_flags;
  logic signed [AMP_W-1:0]         out_amp;
  logic signed [PED_W-1:0]         out_ped;

  wiener_engine dut (
    .clk, .rst, .in_valid, .in_slot, .in_bank, .in_peak_gain, .in_gain, .in_sample,
    .in_flags, .shift_a, .shift_p, .coef_we, .coef_pos, .coef_entry, .coef_data,
    .out_valid, .out_slot, .out_bank, .out_peak_gain, .out_flags, .out_amp, .out_ped
  );

  // reference copy of the coefficient rams
  int coef_a [WINDOW][ENTRIES];
  int coef_p [WINDOW][ENTRIES];

  integer seed = 1;
  int     cycle = 0;
  int     checks = 0, fails = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // expected results in issue order
  longint exp_amp [MAXQ];
  longint exp_ped [MAXQ];
  int     exp_cycle [MAXQ];
  logic [7:0] exp_side [MAXQ];
  int     head = 0, tail = 0;

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top, bottom;
    top    = (64'sd1 <<< (bits - 1)) - 1;
    bottom = -(64'sd1 <<< (bits - 1));
    if (value > top)    return top;
    if (value < bottom) return bottom;
    return value;
  endfunction

  function automatic int rand_range(int low, int high);
    int span;
    span = high - low + 1;
    return low + int'({$random(seed)} % span);
  endfunction

  function automatic int rand_coef();
    int kind;
    kind = rand_range(0, 9);
    if (kind < 6) return rand_range(-4096, 4095);
    if (kind < 8) return rand_range(-(1 << 17), (1 << 17) - 1);
    if (kind == 8) return (1 << 17) - 1;
    return -(1 << 17);
  endfunction

  function automatic int rand_sample();
    int kind;
    kind = rand_range(0, 9);
    if (kind < 6) return rand_range(-4095, 4095);
    if (kind == 6) return 4095;
    if (kind == 7) return -4095;
    if (kind == 8) return 0;
    return rand_range(-8, 8);
  endfunction

  task automatic write_coef(int pos, int entry, int a, int p);
    @(posedge clk);
    #1;
    coef_we    = 1'b1;
    coef_pos   = 3'(pos);
    coef_entry = COEF_ADDR_W'(entry);
    coef_data  = {COEF_W'(a), COEF_W'(p)};
    coef_a[pos][entry] = a;
    coef_p[pos][entry] = p;
    @(posedge clk);
    #1;
    coef_we = 1'b0;
  endtask

  // issue one window in the current cycle and queue its expected result
  int samples [WINDOW];
  int gains [WINDOW];

  task automatic issue(int peak, int slot, int bank, int flags);
    longint sum_a, sum_p;
    int entry;
    sum_a = 0;
    sum_p = 0;
    for (int i = 0; i < WINDOW; i++) begin
      entry = (bank << 8) | (slot << 4) | (peak << 2) | gains[i];
      sum_a += longint'(coef_a[i][entry]) * samples[i];
      sum_p += longint'(coef_p[i][entry]) * samples[i];
      in_sample[i] = SAMPLE_W'(samples[i]);
      in_gain[i]   = 2'(gains[i]);
    end
    in_valid     = 1'b1;
    in_slot      = 2'(slot);
    in_bank      = 1'(bank);
    in_peak_gain = 2'(peak);
    in_flags     = 2'(flags);
    exp_amp[tail]   = saturate(round_shift(sum_a, int'(shift_a[peak])), AMP_W);
    exp_ped[tail]   = saturate(round_shift(sum_p, int'(shift_p[peak])), PED_W);
    exp_cycle[tail] = cycle + LATENCY;
    exp_side[tail]  = {1'(bank), 2'(slot), 2'(peak), 2'(flags), 1'b0};
    tail = (tail + 1) % MAXQ;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
    in_valid = 1'b0;
  endtask

  // compare at the falling edge, when the outputs of the cycle are stable
  always @(negedge clk) begin
    if (!rst && out_valid) begin
      checks++;
      if (head == tail) begin
        fails++;
        $display("FAIL cycle %0d: unexpected result", cycle);
      end else begin
        if (out_amp !== AMP_W'(exp_amp[head]) || out_ped !== PED_W'(exp_ped[head]) ||
            cycle != exp_cycle[head] ||
            {out_bank, out_slot, out_peak_gain, out_flags, 1'b0} !== exp_side[head]) begin
          fails++;
          if (fails <= 10)
            $display("FAIL cycle %0d (expected at %0d): A %0d/%0d P %0d/%0d side %h/%h",
                     cycle, exp_cycle[head], out_amp, exp_amp[head], out_ped, exp_ped[head],
                     {out_bank, out_slot, out_peak_gain, out_flags, 1'b0}, exp_side[head]);
        end
        head = (head + 1) % MAXQ;
      end
    end
  end

  task automatic drain();
    repeat (LATENCY + 4) next_cycle();
    if (head != tail) begin
      fails++;
      $display("FAIL: %0d results missing", (tail - head + MAXQ) % MAXQ);
      head = tail;
    end
  endtask

  task automatic random_windows(int count);
    for (int n = 0; n < count; n++) begin
      for (int i = 0; i < WINDOW; i++) begin
        samples[i] = rand_sample();
        gains[i]   = rand_range(0, 2);
      end
      if (rand_range(0, 7) != 0)
        issue(rand_range(0, 2), rand_range(0, 2), rand_range(0, 1),
              rand_range(0, 3));
      next_cycle();
    end
  endtask

  // Slot 3 is never used by the core, so its entries carry the corner
  // cases. Bank 0 holds a unit weight at position 0 for rounding, bank 1
  // full-scale weights for saturation in both directions.
  localparam int UNIT_BANK = 0;
  localparam int FULL_BANK = 1;

  task automatic corner_windows();
    int shift;
    for (int i = 0; i < WINDOW; i++) gains[i] = 0;

    // rounding at every shift of the unit-weight entries
    for (int s = 0; s < 3; s++) begin
      shift = int'(shift_a[s]);
      for (int d = -2; d <= 2; d++)
        for (int sign = -1; sign <= 1; sign += 2) begin
          for (int i = 0; i < WINDOW; i++) samples[i] = 0;
          samples[0] = (shift == 0) ? sign * (d + 3) : sign * ((1 << (shift - 1)) + d);
          if (samples[0] > 4095)  samples[0] = 4095;
          if (samples[0] < -4095) samples[0] = -4095;
          issue(s, 3, UNIT_BANK, 0);
          next_cycle();
        end
    end

    // saturation at every peak gain and in both directions
    for (int s = 0; s < 3; s++)
      for (int sign = -1; sign <= 1; sign += 2) begin
        for (int i = 0; i < WINDOW; i++) samples[i] = sign * 4095;
        issue(s, 3, FULL_BANK, 0);
        next_cycle();
      end
  endtask

  int shift_sets [8][2][3] = '{
    '{'{0, 0, 0},    '{0, 0, 0}},
    '{'{1, 1, 1},    '{1, 1, 1}},
    '{'{12, 7, 3},   '{9, 4, 0}},
    '{'{31, 30, 16}, '{31, 17, 2}},
    '{'{10, 10, 10}, '{14, 14, 14}},
    '{'{5, 15, 25},  '{6, 16, 26}},
    '{'{2, 9, 11},   '{12, 3, 8}},
    '{'{11, 12, 13}, '{13, 12, 11}}
  };

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // random weights everywhere, then the corner entries of slot 3
    for (int i = 0; i < WINDOW; i++)
      for (int entry = 0; entry < ENTRIES; entry++)
        write_coef(i, entry, rand_coef(), rand_coef());
    for (int bank = 0; bank < 2; bank++)
      for (int peak = 0; peak < 3; peak++)
        for (int i = 0; i < WINDOW; i++) begin
          int entry;
          entry = (bank << 8) | (3 << 4) | (peak << 2);
          if (bank == UNIT_BANK)
            write_coef(i, entry, (i == 0) ? 1 : 0, (i == 0) ? 1 : 0);
          else
            write_coef(i, entry, (1 << 17) - 1, -(1 << 17));
        end
    next_cycle();

    for (int set = 0; set < 8; set++) begin
      for (int g = 0; g < 3; g++) begin
        shift_a[g] = 5'(shift_sets[set][0][g]);
        shift_p[g] = 5'(shift_sets[set][1][g]);
      end
      next_cycle();
      corner_windows();
      random_windows(600);
      drain();
    end

    // a weight rewritten while windows read it takes effect for later windows
    write_coef(2, 5, 777, -555);
    next_cycle();
    random_windows(50);
    drain();

    if (fails == 0 && checks > 4000)
      $display("PASS core_engine_tb: %0d results checked", checks);
    else begin
      $display("FAIL core_engine_tb: %0d of %0d results wrong", fails, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
