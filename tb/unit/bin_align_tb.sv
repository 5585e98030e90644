`timescale 1ns / 1ps

module bin_align_tb;
  import board_pkg::*;

  localparam int PEDESTAL_CODE = 1000;
  localparam int UNALIGNED     = 600;
  localparam int ALIGNED       = 600;

  // core_clk, eclk and fit_clk share their edges on a grid of twelve steps per crossing
  logic   core_clk = 1'b1, eclk = 1'b1, fit_clk = 1'b1;
  int     step = 0;
  longint steps = 0;

  initial
    forever begin
      steps++;
      #(steps * 25.0 / 12.0 - $realtime);
      step = int'(steps % 12);
      eclk = (step % 2 == 0);
      if (step % 2 == 0)
        core_clk = (step % 4 == 0);
      if (step % 3 == 0)
        fit_clk = (step % 6 == 0);
    end

  logic        rst_cfg = 1'b1, rst_loss = 1'b1;
  logic [1:0]  xphase = '0;
  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word = '0;
  logic [NUM_LINKS-1:0] link_aligned = '1;
  logic [NUM_TOWERS-1:0] ol_lane;
  logic        ol_frame, ol_clk;
  logic        bus_valid = 1'b0, bus_write = 1'b0;
  logic [REG_ADDR_W-1:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_hit;
  logic [31:0] bus_rdata;
  logic        fit_phase = 1'b0, fit_rst = 1'b1;

  always @(posedge fit_clk) begin
    #0.5;
    fit_phase = (step == 6);
    fit_rst   = rst_loss;
  end

  calo_core dut (
    .core_clk, .rst_cfg, .rst_loss, .xphase, .clock_lost(1'b0),
    .fit_clk, .fit_rst, .fit_phase,
    .link_word, .link_gain_error('0), .link_frame_error('0), .link_aligned,
    .bcr_pad(1'b0), .l1a_pad(1'b0), .eclk, .ol_lane, .ol_frame, .ol_clk,
    .load_req(), .load_addr(), .load_count(), .load_ack(1'b0), .load_word('0),
    .load_word_valid(1'b0), .load_word_ready(),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_hit, .bus_rdata
  );

  int n = 0;
  int fails = 0;

  // An unaligned link 0 sends zero codes, every other word sits at the pedestal.
  task automatic tick();
    @(posedge core_clk);
    #0.5;
    n++;
    xphase = 2'(n % 3);
    for (int l = 0; l < NUM_LINKS; l++)
      for (int m = 0; m < LANES; m++)
        link_word[l][m] = link_aligned[l] ? WORD_W'(PEDESTAL_CODE) : '0;
  endtask

  task automatic write_reg(int addr, int data);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr  = REG_ADDR_W'(addr);
    bus_wdata = data;
    tick();
    bus_valid = 1'b0;
    bus_write = 1'b0;
    tick();
    tick();
  endtask

  task automatic read_reg(int addr, output logic [31:0] data);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr  = REG_ADDR_W'(addr);
    tick();
    bus_valid = 1'b0;
    tick();
    if (!bus_hit) begin
      fails++;
      $display("FAIL no hit on register %05h", addr);
    end
    data = bus_rdata;
    tick();
  endtask

  task automatic crossings(int count);
    repeat (3 * count) tick();
  endtask

  logic [31:0] periods_unaligned, periods_aligned, stat, acf0, mean_unaligned, mean_aligned;

  initial begin
    repeat (12) tick();
    rst_cfg = 1'b0;
    repeat (36) tick();
    rst_loss = 1'b0;

    for (int c = 0; c < NUM_CHANNELS; c++)
      write_reg(32'(REG_PED_BASE) + 4 * c, PEDESTAL_CODE);
    write_reg(32'(REG_BANK_BASE) + 32'h10, 7);

    // P of channel 0 is its newest sample, so its pedestal mean shows what was counted
    write_reg(32'(REG_ENGINE_BASE) + 32'h11, 1);
    write_reg(32'(REG_COEF_BASE) + 5 * 32'h200, 0);

    // link 0 unaligned: its windows hold -1000 in high gain and must not be used
    link_aligned = 3'b110;
    crossings(UNALIGNED);
    read_reg(32'(REG_BANK_BASE) + 32'h21, periods_unaligned);
    read_reg(32'(REG_PED_MEAN_BASE), mean_unaligned);
    if (periods_unaligned != 0) begin
      fails++;
      $display("FAIL %0d tracker periods ended while link 0 was unaligned", periods_unaligned);
    end
    if (mean_unaligned != 0) begin
      fails++;
      $display("FAIL PEDESTAL_MEAN of channel 0 is %0d while link 0 was unaligned", $signed(mean_unaligned[15:0]));
    end

    // aligned again: every sample is zero after the pedestal
    link_aligned = 3'b111;
    crossings(ALIGNED);
    read_reg(32'(REG_BANK_BASE) + 32'h21, periods_aligned);
    read_reg(32'(REG_BANK_BASE) + 32'h20, stat);
    read_reg(32'(REG_BANK_BASE) + 32'h28, acf0);
    read_reg(32'(REG_PED_MEAN_BASE), mean_aligned);
    if (periods_aligned == periods_unaligned) begin
      fails++;
      $display("FAIL no tracker period ended after the link aligned");
    end
    if (stat != 0 || acf0 != 0) begin
      fails++;
      $display("FAIL STAT %0d and ACF_0 %0d after the link aligned, zero expected", $signed(stat), $signed(acf0));
    end

    if (mean_aligned != 0) begin
      fails++;
      $display("FAIL PEDESTAL_MEAN of channel 0 is %0d after the link aligned", $signed(mean_aligned[15:0]));
    end

    if (fails == 0)
      $display("PASS bin_align_tb: %0d periods while unaligned, %0d after, STAT %0d",
               periods_unaligned, periods_aligned - periods_unaligned, $signed(stat));
    else
      $display("FAIL bin_align_tb: %0d errors", fails);
    $finish;
  end

endmodule
