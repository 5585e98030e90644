module core_delay #(
  parameter int WIDTH  = 8,
  parameter int CYCLES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  if (CYCLES == 0) begin : g_wire
    assign dout = din;
  end else if (CYCLES == 1) begin : g_reg
    always_ff @(posedge clk)
      dout <= rst ? '0 : din;
  end else begin : g_ram
    localparam int AW = (CYCLES <= 16) ? 4 : $clog2(CYCLES);

    (* ram_style = "distributed" *) logic [WIDTH-1:0] line [0:(1<<AW)-1];
    logic [AW-1:0] wr_ptr;
    logic [AW:0]   primed;

    // The ram is not cleared by reset, so the output is held at zero until
    // every entry read has been written since the reset.
    always_ff @(posedge clk) begin
      line[wr_ptr] <= din;
      if (rst) begin
        wr_ptr <= '0;
        primed <= '0;
        dout   <= '0;
      end else begin
        wr_ptr <= wr_ptr + 1'b1;
        if (primed != (AW+1)'(CYCLES))
          primed <= primed + 1'b1;
        dout <= (primed == (AW+1)'(CYCLES)) ? line[wr_ptr - AW'(CYCLES - 1)] : '0;
      end
    end
  end

endmodule
