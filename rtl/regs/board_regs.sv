module board_regs
  import board_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_cfg,

  input  logic [5:0]            status,
  input  logic [31:0]           loss_count,

  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [REG_ADDR_W-1:0] bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_hit,
  output logic [31:0]           bus_rdata
);

  localparam logic [31:0] BOARD_ID = 32'h4C410001;

  logic [31:0] scratch;
  logic        selected;

  assign selected = bus_valid && (bus_addr[REG_ADDR_W-1:2] == REG_BOARD_BASE[REG_ADDR_W-1:2]);

  always_ff @(posedge core_clk) begin
    bus_hit   <= 1'b0;
    bus_rdata <= '0;

    if (selected) begin
      bus_hit <= 1'b1;
      if (!bus_write) begin
        case (bus_addr[1:0])
          2'd0:    bus_rdata <= BOARD_ID;
          2'd1:    bus_rdata <= {26'h0, status};
          2'd2:    bus_rdata <= loss_count;
          default: bus_rdata <= scratch;
        endcase
      end else if (bus_addr[1:0] == 2'd3) begin
        scratch <= bus_wdata;
      end
    end

    if (rst_cfg) begin
      bus_hit   <= 1'b0;
      bus_rdata <= '0;
      scratch   <= '0;
    end
  end

endmodule
