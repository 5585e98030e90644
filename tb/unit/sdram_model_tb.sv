`timescale 1ns / 1ps

module sdram_model_tb;

  parameter real PERIOD = 6.25;
  parameter real T_RC   = 60.0;

  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic        cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [1:0]  dqm = 2'b11;
  logic [15:0] dq_drive = 'z;
  wire  [15:0] dq;

  assign dq = dq_drive;

  real half = PERIOD / 2.0;
  always #(half) clk = ~clk;

  // the power-up wait is 1 us here instead of 100 us
  sdram_model #(.T_INIT(1000.0), .T_RC(T_RC)) memory (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq
  );

  string plant = "";
  int    failures = 0;
  int    checked = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("ERROR sdram_model_tb at %0.3f ns: %s", $realtime, text);
  endtask

  // Commands change at the falling edge, so the model sees half a period of
  // setup and hold. The hold plant moves them onto the rising edge instead.
  localparam logic [2:0] C_NOP = 3'b111, C_ACT = 3'b011, C_RD = 3'b101, C_WR = 3'b100,
                         C_PRE = 3'b010, C_REF = 3'b001, C_MRS = 3'b000;

  task automatic step(input logic [2:0] command, input logic [1:0] bank = 2'd0, input logic [12:0] address = '0,
                      input logic [15:0] data = 16'hzzzz, input logic [1:0] mask = 2'b00);
    if (plant == "hold" && command == C_ACT)
      @(posedge clk);
    else
      @(negedge clk);
    cs_n = (command == C_NOP);
    {ras_n, cas_n, we_n} = command;
    ba = bank;
    a = address;
    dq_drive = data;
    dqm = mask;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(C_NOP);
  endtask

  // expected read data by the edge that samples it, z for a masked byte
  logic [15:0] expect_data [1024];
  bit          expect_valid [1024];
  real         sample_delay = 0.0;

  always @(posedge clk) begin
    int slot;
    logic [15:0] value;
    cycle++;
    slot = int'(cycle % 1024);
    if (expect_valid[slot]) begin
      if (sample_delay > 0.0)
        #(sample_delay);
      value = dq;
      if (value !== expect_data[slot])
        fail($sformatf("read data %h, expected %h", value, expect_data[slot]));
      expect_valid[slot] = 1'b0;
      checked++;
    end
  end

  int      cas_latency = 3;
  realtime refresh_start;

  // a step called now is sampled at edge cycle + 2
  task automatic expect_at(input longint sample_edge, input logic [15:0] value);
    expect_data[int'(sample_edge % 1024)]  = value;
    expect_valid[int'(sample_edge % 1024)] = 1'b1;
  endtask

  task automatic read(input int bank, input int column, input logic [15:0] value, input bit auto = 1'b0);
    expect_at(cycle + 2 + cas_latency - (plant == "early" ? 1 : 0), value);
    step(C_RD, 2'(bank), {2'b00, auto, 1'b0, 9'(column)});
  endtask

  task automatic write(input int bank, input int column, input logic [15:0] value, input bit auto = 1'b0,
                       input logic [1:0] mask = 2'b00);
    step(C_WR, 2'(bank), {2'b00, auto, 1'b0, 9'(column)}, value, mask);
  endtask

  task automatic mode(input int latency, input int length_code, input bit interleave = 1'b0,
                      input bit single = 1'b0);
    step(C_MRS, 2'd0, {3'b000, single, 2'b00, 3'(latency), interleave, 3'(length_code)});
    cas_latency = latency;
  endtask

  function automatic logic [15:0] pattern(input int bank, input int row, input int column);
    return 16'(bank * 16'h4111 + row * 16'h0135 + column * 16'h0B07 + 16'h5A5A);
  endfunction

  // one violation after the legal sequence
  task automatic planted();
    if (plant == "trcd") begin
      step(C_ACT, 2'd0, 13'd5);
      idle(1);
      read(0, 1, 16'hxxxx);
    end else if (plant == "trp") begin
      step(C_ACT, 2'd0, 13'd5);
      idle(7);
      step(C_PRE);
      idle(1);
      step(C_ACT, 2'd0, 13'd5);
    end else if (plant == "tras") begin
      step(C_ACT, 2'd0, 13'd5);
      idle(4);
      step(C_PRE);
    end else if (plant == "trc") begin
      step(C_ACT, 2'd0, 13'd5);
      idle(6);
      step(C_PRE);
      idle(2);
      step(C_ACT, 2'd0, 13'd5);
    end else if (plant == "trrd") begin
      step(C_ACT, 2'd0, 13'd5);
      step(C_ACT, 2'd1, 13'd5);
    end else if (plant == "twr") begin
      step(C_ACT, 2'd0, 13'd5);
      idle(6);
      write(0, 1, 16'h1234);
      step(C_PRE);
    end else if (plant == "trfc") begin
      step(C_REF);
      idle(4);
      step(C_ACT, 2'd0, 13'd5);
    end else if (plant == "tmrd") begin
      mode(3, 0);
      step(C_ACT, 2'd0, 13'd5);
    end else if (plant == "act_open") begin
      step(C_ACT, 2'd0, 13'd5);
      idle(2);
      step(C_ACT, 2'd0, 13'd6);
    end else if (plant == "read_idle") begin
      read(1, 0, 16'hxxxx);
    end else if (plant == "refresh_open") begin
      step(C_ACT, 2'd3, 13'd5);
      idle(7);
      step(C_REF);
    end else if (plant == "contention") begin
      step(C_ACT, 2'd0, 13'd0);
      idle(2);
      read(0, 0, pattern(0, 0, 0));
      idle(2);
      write(0, 0, pattern(0, 0, 0));
    end else if (plant == "xwrite") begin
      step(C_ACT, 2'd0, 13'd5);
      idle(2);
      write(0, 1, 16'hzzzz);
    end else if (plant == "xcmd") begin
      @(negedge clk);
      cs_n  = 1'b0;
      ras_n = 1'bx;
    end else if (plant == "clock") begin
      @(negedge clk);
      half = 2.0;
      @(posedge clk);
      half = PERIOD / 2.0;
    end
    idle(20);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant == "late")
      sample_delay = memory.T_OH + 0.1;
    if (plant == "early")
      sample_delay = memory.T_AC_CL3 - 0.1;
    for (int k = 0; k < 1024; k++)
      expect_valid[k] = 1'b0;

    // power-up wait with NOP and CKE high
    repeat (5) @(negedge clk);
    cke = 1'b1;
    idle(plant == "init_wait" ? 10 : 170);

    // initialization
    step(C_PRE, 2'd0, 13'h0400);
    idle(2);
    if (plant == "init_order") begin
      step(C_ACT, 2'd0, 13'd0);
      idle(2);
    end
    step(C_REF);
    idle(9);
    step(C_REF);
    idle(9);
    if (plant == "mode")
      mode(5, 0);
    else
      mode(plant == "cl2" ? 2 : 3, 0);
    refresh_start = $realtime;
    idle(1);

    // single writes and reads in every bank, two rows each
    for (int row = 0; row < 2; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        step(C_ACT, 2'(bank), 13'(row * 4097 + bank));
        idle(1);
      end
      idle(1);
      for (int bank = 0; bank < 4; bank++)
        for (int column = 0; column < 8; column++)
          write(bank, column * 61, pattern(bank, row * 4097 + bank, column * 61));
      for (int bank = 0; bank < 4; bank++)
        for (int column = 0; column < 8; column++)
          read(bank, column * 61, pattern(bank, row * 4097 + bank, column * 61));

      // read to write takes CL + 2 cycles, write to read none
      idle(4);
      write(0, 500, 16'h1357);
      read(0, 500, 16'h1357);
      idle(4);
      step(C_PRE, 2'd0, 13'h0400);
      idle(2);
      step(C_REF);
      idle(9);
    end

    // the first rows kept their data through the row changes
    for (int bank = 0; bank < 4; bank++) begin
      step(C_ACT, 2'(bank), 13'(bank));
      idle(1);
    end
    idle(1);
    for (int bank = 0; bank < 4; bank++)
      read(bank, 122, pattern(bank, bank, 122));
    idle(4);

    // byte masks, on a write at once and on a read two edges later
    write(2, 7, 16'hAAAA);
    write(2, 7, 16'h55CC, 1'b0, 2'b10);
    read(2, 7, 16'hAACC);
    read(2, 7, 16'hAAzz);
    step(C_NOP, 2'd0, '0, 'z, 2'b01);
    idle(4);
    step(C_PRE, 2'd0, 13'h0400);
    idle(2);

    // burst of 4, sequential, wrapping inside its four columns
    mode(3, 2);
    idle(1);
    step(C_ACT, 2'd1, 13'd300);
    idle(2);
    write(1, 16, 16'h0100);
    for (int k = 1; k < 4; k++)
      step(C_NOP, 2'd0, '0, 16'(16'h0100 + k));
    begin
      longint start;
      start = cycle + 2 + 3;
      step(C_RD, 2'd1, 13'd18);
      for (int k = 0; k < 4; k++)
        expect_at(start + k, 16'(16'h0100 + ((2 + k) & 3)));
    end
    idle(8);
    step(C_PRE, 2'd1, 13'h0000);
    idle(2);

    // burst of 8, interleaved, after single-location writes
    mode(3, 3, 1'b1, 1'b1);
    idle(1);
    step(C_ACT, 2'd1, 13'd300);
    idle(2);
    for (int column = 32; column < 40; column++)
      write(1, column, 16'(column * 3));
    begin
      longint start;
      start = cycle + 2 + 3;
      step(C_RD, 2'd1, 13'd37);
      for (int k = 0; k < 8; k++)
        expect_at(start + k, 16'((((37 ^ k) & 7) | 32) * 3));
    end
    idle(12);
    step(C_PRE, 2'd1, 13'h0000);
    idle(2);

    // auto precharge after a read and after a write
    mode(3, 0);
    idle(1);
    step(C_ACT, 2'd0, 13'd4097);
    idle(2);
    read(0, 61, pattern(0, 4097, 61), 1'b1);
    idle(9);
    step(C_ACT, 2'd0, 13'd4097);
    idle(2);
    write(0, 62, 16'hF00D, 1'b1);
    idle(7);
    step(C_ACT, 2'd0, 13'd4097);
    idle(2);
    read(0, 62, 16'hF00D);
    idle(6);
    step(C_PRE, 2'd0, 13'h0400);
    idle(2);

    // eight refreshes postponed, then caught up
    begin
      realtime wait_end;
      wait_end = refresh_start + (plant == "overdue" ? 11.5 : 10.5) * memory.T_REFI;
      while ($realtime < wait_end)
        idle(1);
    end
    repeat (9) begin
      step(C_REF);
      idle(9);
    end

    planted();
    memory.final_check();

    if (checked < 80)
      fail($sformatf("only %0d reads checked", checked));
    if (memory.errors != 0)
      fail($sformatf("%0d violations reported by the model", memory.errors));
    if (failures != 0)
      $fatal(1, "FAIL sdram_model_tb %s: %0d failures", plant, failures);
    $display("PASS sdram_model_tb, %0d reads checked, %0d refreshes, worst debt %0d", checked, memory.refreshes,
             memory.worst_owed);
    $finish;
  end

endmodule
