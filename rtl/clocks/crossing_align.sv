module crossing_align #(
  parameter int SETTLE = 16,
  parameter int VERIFY = 24,
  parameter int QUIET  = 4
) (
  input  logic       core_clk,
  input  logic       rst,
  input  logic       clk40,
  input  logic       request,
  output logic       done,
  output logic       alignwd,
  output logic [1:0] xphase
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] SETTLING = 3'd1;
  localparam logic [2:0] CHECK    = 3'd2;
  localparam logic [2:0] SLIP     = 3'd3;
  localparam logic [2:0] LOAD     = 3'd4;
  localparam logic [2:0] LOCKED   = 3'd5;
  localparam logic [2:0] MARK     = 3'd6;

  logic request_sync;

  sync_level u_request_sync (.clk(core_clk), .d(request), .q(request_sync));

  // 40 MHz sampled as data, its edges fall midway between the two possible
  // core_clk grids
  (* async_reg = "true" *)
  logic       sample_meta;
  logic [2:0] samples;

  always_ff @(posedge core_clk) begin
    sample_meta <= clk40;
    samples     <= {samples[1:0], sample_meta};
  end

  logic [1:0] ones;
  logic       grid_right;
  logic       grid_wrong;
  logic       start_seen;

  assign ones       = 2'(samples[0]) + 2'(samples[1]) + 2'(samples[2]);
  assign grid_right = (ones == 2'd2);
  assign grid_wrong = (ones == 2'd1);

  // samples[0] high after a low one marks the previous edge as phase 0, so
  // the next edge is phase 2
  assign start_seen = samples[0] && !samples[1];

  logic [2:0] state;
  logic [5:0] count;

  always_ff @(posedge core_clk) begin
    alignwd <= 1'b0;
    count   <= count + 6'd1;

    case (state)
      IDLE: begin
        count <= '0;
        if (request_sync)
          state <= SETTLING;
      end

      SETTLING:
        if (count == 6'(SETTLE)) begin
          count <= '0;
          state <= CHECK;
        end

      CHECK: begin
        count <= '0;
        if (grid_wrong)
          state <= MARK;
        else if (grid_right)
          state <= LOAD;
      end

      // The slip stretches one core_clk cycle while the edge clock runs, and
      // the serializers would send two bits twice. xphase is therefore held
      // for one cycle first, which pauses the output link (out_link), and
      // ALIGNWD rises QUIET + 1 cycles after the load at the mark.
      MARK:
        if (start_seen && count != '0) begin
          count <= '0;
          state <= SLIP;
        end

      // ALIGNWD is held for two core_clk cycles so that CLKDIVF sees it on an
      // edge-clock rising edge
      SLIP: begin
        alignwd <= (count == 6'(QUIET)) || (count == 6'(QUIET + 1));
        if (count == 6'(QUIET + 3)) begin
          count <= '0;
          state <= SETTLING;
        end
      end

      // xphase is loaded at the first phase-0 mark, checked from then on
      LOAD:
        if (!grid_right || (start_seen && xphase != 2'd1 && count > 6'd3)) begin
          count <= '0;
          state <= SETTLING;
        end else if (count == 6'(VERIFY)) begin
          state <= LOCKED;
        end

      default:
        count <= '0;
    endcase

    if (!request_sync)
      state <= IDLE;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      xphase <= 2'd0;
    else if (state == LOAD && start_seen)
      xphase <= 2'd2;
    else if (state == MARK && count == '0)
      xphase <= xphase;
    // On the wrong grid the mark falls one edge-clock cycle after the edge
    // that carries phase 2. The slip adds a second cycle, a whole core_clk
    // cycle in all, so counting from 0 at the mark is right after the slip.
    else if (state == MARK && start_seen)
      xphase <= 2'd0;
    else
      xphase <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
  end

  assign done = (state == LOCKED);

endmodule
