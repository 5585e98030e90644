`timescale 1ns / 1ps

module reg_board_tb;

  import board_pkg::*;

  logic                  core_clk = 1'b0;
  logic                  rst_cfg  = 1'b1;
  logic                  bus_valid = 1'b0;
  logic                  bus_write = 1'b0;
  logic [REG_ADDR_W-1:0] bus_addr  = '0;
  logic [31:0]           bus_wdata = '0;
  logic                  bus_hit;
  logic [31:0]           bus_rdata;

  always #(25.0 / 6.0) core_clk = ~core_clk;

  board_regs dut (
    .core_clk   (core_clk),
    .rst_cfg    (rst_cfg),
    .status     (6'b101101),
    .loss_count (32'd3),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_hit    (bus_hit),
    .bus_rdata  (bus_rdata)
  );

`ifdef BAD_RESET
  initial force dut.rst_cfg = 1'b0;
`endif

  int failures = 0;

  task automatic fail(input string what);
    $display("FAIL %0.0f ns: %s", $realtime, what);
    failures++;
  endtask

  // hit and data must be zero in every cycle that does not follow a request
  logic valid_before = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    if (!valid_before && (bus_hit !== 1'b0 || bus_rdata !== 32'h0))
      fail("hit or data outside the cycle after a request");
    valid_before = bus_valid;
  end

  task automatic access(input logic write, input logic [19:0] addr, input logic [31:0] data,
                        input logic expect_hit, input logic [31:0] expect_data);
    bus_valid <= 1'b1;
    bus_write <= write;
    bus_addr  <= addr;
    bus_wdata <= data;
    @(posedge core_clk);
    #0.1;
    bus_valid <= 1'b0;
    bus_write <= 1'b0;
    bus_addr  <= '0;
    bus_wdata <= '0;
    if (bus_hit !== expect_hit)
      fail($sformatf("%s %h: hit %b, expected %b", write ? "write" : "read", addr, bus_hit, expect_hit));
    if (!write && bus_rdata !== expect_data)
      fail($sformatf("read %h: %h, expected %h", addr, bus_rdata, expect_data));
  endtask

  initial begin
    repeat (4) @(posedge core_clk);

    // a request during reset is not taken
    access(1'b1, 20'h00003, 32'hDEADBEEF, 1'b0, 32'h0);

    // release, and access in the first cycle after the reset
    @(posedge core_clk);
    rst_cfg <= 1'b0;
    access(1'b1, 20'h00003, 32'h89ABCDEF, 1'b1, 32'h0);
    access(1'b0, 20'h00003, 32'h0, 1'b1, 32'h89ABCDEF);

    access(1'b0, 20'h00000, 32'h0, 1'b1, 32'h4C410001);
    access(1'b0, 20'h00001, 32'h0, 1'b1, 32'h0000002D);
    access(1'b0, 20'h00002, 32'h0, 1'b1, 32'h00000003);
    access(1'b1, 20'h00000, 32'h0, 1'b1, 32'h0);
    access(1'b0, 20'h00000, 32'h0, 1'b1, 32'h4C410001);
    access(1'b0, 20'h00004, 32'h0, 1'b0, 32'h0);
    access(1'b0, 20'h10003, 32'h0, 1'b0, 32'h0);

    // the reset clears SCRATCH, and the first read after it sees zero
    @(posedge core_clk);
    rst_cfg <= 1'b1;
    repeat (3) @(posedge core_clk);
    rst_cfg <= 1'b0;
    @(posedge core_clk);
    access(1'b0, 20'h00003, 32'h0, 1'b1, 32'h0);

    if (failures != 0)
      $fatal(1, "FAIL reg_board_tb: %0d failures", failures);
    $display("PASS reg_board_tb");
    $finish;
  end

endmodule
