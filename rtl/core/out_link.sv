module out_link
  import board_pkg::*;
#(
  parameter int LOAD_PHASE = 0
) (
  input  logic                               clk,
  input  logic                               eclk,
  input  logic [1:0]                         xphase,
  input  logic                               clock_lost,

  input  logic [NUM_TOWERS-1:0][TOWER_W-1:0] tower,
  input  logic [NUM_TOWERS-1:0]              tower_flag,
  input  logic                               frame_bcr,
  input  logic                               frame_link_error,
  input  logic                               busy,

  output logic [NUM_TOWERS-1:0]              ol_lane,
  output logic                               ol_frame,
  output logic                               ol_clk
);

  localparam int LANES_OUT = NUM_TOWERS + 1;

  // frame word, the clock-lost frame replaces everything during a loss
  logic               lost, busy_q;
  logic [TOWER_W-1:0] flags_field, frame;

  always_ff @(posedge clk) begin
    lost   <= clock_lost;
    busy_q <= busy;
  end

  assign flags_field = {FRAME_HEADER, !lost && frame_bcr, lost, !lost && busy_q,
                        !lost && frame_link_error, lost ? 4'b0 : tower_flag, 1'b0};
  assign frame = {flags_field[TOWER_W-1:1], ^flags_field};

  // The word boundary follows xphase, so a break in its sequence (a load or
  // hold during the crossing alignment, or its reset) would cut a word while
  // ol_clk runs. The link pauses instead, with ol_clk and the lanes low, until
  // PAUSE_CYCLES after the last break, and resumes with a whole word. The
  // alignment slips CLKDIVF only inside such a pause.
  localparam int PAUSE_CYCLES = 24;

  logic [1:0] phase_before;
  logic       phase_break;
  logic       quiet;
  logic [4:0] quiet_count;

  always_ff @(posedge clk)
    phase_before <= xphase;

  assign phase_break = xphase != ((phase_before == 2'd2) ? 2'd0 : phase_before + 2'd1);

  always_ff @(posedge clk) begin
    if (phase_break)
      quiet_count <= 5'(PAUSE_CYCLES - 1);
    else if (quiet_count > 5'd1)
      quiet_count <= quiet_count - 5'd1;
    else
      quiet_count <= '0;

    quiet <= phase_break || quiet_count != '0 || (quiet && xphase != 2'(LOAD_PHASE));
  end

  // four bits per core_clk cycle, most significant first
  logic [LANES_OUT-1:0][TOWER_W-1:0] word;
  logic [LANES_OUT-1:0][3:0]         quarter;

  for (genvar k = 0; k < LANES_OUT; k++) begin : g_shift
    logic [7:0] rest;

    if (k < NUM_TOWERS) begin : g_tower
      assign word[k] = lost ? '0 : tower[k];
    end else begin : g_frame
      assign word[k] = frame;
    end

    always_ff @(posedge clk) begin
      if (xphase == 2'(LOAD_PHASE)) begin
        quarter[k] <= word[k][11:8];
        rest       <= word[k][7:0];
      end else begin
        quarter[k] <= rest[7:4];
        rest       <= {rest[3:0], 4'b0};
      end
    end
  end

  // The serializers have no reset, so the link keeps running through a
  // loss reset and carries the clock-lost frame.
  logic [LANES_OUT-1:0] pin;

  for (genvar k = 0; k < LANES_OUT; k++) begin : g_lane
    logic [3:0] bits;

    assign bits = quiet ? 4'b0 : quarter[k];

    ODDRX2F u_oddr (
      .D0(bits[3]), .D1(bits[2]), .D2(bits[1]), .D3(bits[0]),
      .RST(1'b0), .SCLK(clk), .ECLK(eclk), .Q(pin[k])
    );
  end

  ODDRX2F u_oddr_clk (
    .D0(!quiet), .D1(1'b0), .D2(!quiet), .D3(1'b0),
    .RST(1'b0), .SCLK(clk), .ECLK(eclk), .Q(ol_clk)
  );

  assign ol_lane  = pin[NUM_TOWERS-1:0];
  assign ol_frame = pin[NUM_TOWERS];

endmodule
