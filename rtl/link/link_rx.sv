module link_rx
  import board_pkg::*;
#(
  parameter int LINK = 0,
  // core crossing start after the bunch-clock edge at the pins, in ps, as
  // seen by the link clock, set at the top level so that the board latency
  // is exactly 16 crossings
  parameter int ARRIVAL_OFFSET = 2083
) (
  // pads
  input  logic                      bit_clk_pad,
  input  logic                      frame_pad,
  input  logic [LANES-1:0]          lane_pad,

  // asynchronous hold from the reset sequencer (clock loss, relock)
  input  logic                      link_hold,

  // calibrated arrival phase kept in flash, taken once after power-up
  input  logic                      cal_load,
  input  logic [4:0]                cal_init_phase,
  input  logic                      cal_init_valid,

  // core side
  input  logic                      core_clk,
  input  logic                      rst_cfg,
  input  logic                      rst_loss,
  input  logic [1:0]                xphase,
  output logic [LANES-1:0][WORD_W-1:0] word,
  output logic [LANES-1:0]          gain_error,
  output logic                      frame_error,
  output logic                      aligned,

  // register bus
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [REG_ADDR_W-1:0]     bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic                      bus_hit,
  output logic [31:0]               bus_rdata
);

  localparam int FIFO_W = LANES * WORD_W + 1;

  localparam logic [19:0] BASE = REG_LINK_BASE + REG_LINK_STRIDE * 20'(LINK);

  function automatic logic [2:0] to_gray(input logic [2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] g);
    return {g[2], g[2] ^ g[1], g[2] ^ g[1] ^ g[0]};
  endfunction

  // edge clock and link clock
  logic eclk;
  logic link_clk;

  ECLKSYNCB u_eclksync (
    .ECLKI (bit_clk_pad),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_clkdiv (
    .CLKI    (eclk),
    .RST     (link_hold),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clk)
  );

  // delay and deserializer per lane, frame lane last
  logic [LANES:0]      pad_in;
  logic [LANES:0]      pad_delayed;
  logic [LANES:0][3:0] deser;
  logic                delay_loadn;
  logic [LANES:0]      delay_move;
  logic [LANES:0]      delay_direction;

  assign pad_in = {frame_pad, lane_pad};

  for (genvar i = 0; i <= LANES; i++) begin : g_deser
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (pad_in[i]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[i]),
      .DIRECTION (delay_direction[i]),
      .Z         (pad_delayed[i]),
      .CFLAG     ()
    );

    IDDRX2F u_iddr (
      .D       (pad_delayed[i]),
      .SCLK    (link_clk),
      .ECLK    (eclk),
      .RST     (link_hold),
      .ALIGNWD (1'b0),
      .Q0      (deser[i][3]),
      .Q1      (deser[i][2]),
      .Q2      (deser[i][1]),
      .Q3      (deser[i][0])
    );
  end

  // core crossing count, from a local copy of the crossing phase that is
  // loaded during the loss reset and free-running after it
  logic [1:0] phase;
  logic [2:0] crossing;
  logic [2:0] crossing_gray;
  logic [2:0] johnson;

  always_ff @(posedge core_clk) begin
    if (rst_loss)
      phase <= (xphase == 2'd2) ? 2'd0 : xphase + 2'd1;
    else
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
  end

  always_ff @(posedge core_clk) begin
    if (rst_loss)
      crossing <= '0;
    else if (phase == 2'd2)
      crossing <= crossing + 3'd1;
    crossing_gray <= to_gray(crossing);
  end

  // Johnson count of the six cycles of two crossings, 000 in phase 0 of an
  // even crossing. One bit changes per edge, so each bit is synchronized on
  // its own.
  always_ff @(posedge core_clk)
    if (rst_loss)
      case (xphase)
        2'd0:    johnson <= 3'b001;
        2'd1:    johnson <= 3'b011;
        default: johnson <= 3'b000;
      endcase
    else
      johnson <= {johnson[1:0], ~johnson[2]};

  // link clock monitor
  logic [1:0] beat;
  logic       beat_sync;
  logic       beat_last;
  logic [3:0] quiet;
  logic [7:0] running;
  logic       clock_ok;

  // the beat must run through every link reset, so it has no reset and
  // starts from its power-up value
  initial beat = 2'd0;

  always_ff @(posedge link_clk)
    beat <= beat + 2'd1;

  link_sync u_beat_sync (.clk(core_clk), .d(beat[1]), .q(beat_sync));

  // the beat changes every 14.3 ns, so 12 quiet cycles of 8.3 ns mean a stop
  always_ff @(posedge core_clk) begin
    beat_last <= beat_sync;
    if (rst_loss) begin
      quiet    <= '1;
      running  <= '0;
      clock_ok <= 1'b0;
    end else begin
      if (beat_sync != beat_last)
        quiet <= '0;
      else if (quiet != 4'hf)
        quiet <= quiet + 4'd1;

      if (quiet >= 4'd12) begin
        running  <= '0;
        clock_ok <= 1'b0;
      end else if (running != 8'hff) begin
        running <= running + 8'd1;
      end else begin
        clock_ok <= 1'b1;
      end
    end
  end

  // link domain reset request
  logic       hold_sync;
  logic       host_hold;
  logic       retrain;
  logic [3:0] reset_stretch;
  logic       reset_request;

  link_sync u_hold_sync (.clk(core_clk), .d(link_hold), .q(hold_sync));

  // A host hold skips the stretch, so the link domain leaves reset in the
  // cycle after the hold ends and an access can be timed against it.
  always_ff @(posedge core_clk) begin
    if (rst_loss || hold_sync || !clock_ok || retrain) begin
      reset_stretch <= '1;
      reset_request <= 1'b1;
    end else if (reset_stretch != 0) begin
      reset_stretch <= reset_stretch - 4'd1;
    end else begin
      reset_request <= host_hold;
    end
  end

  logic rst_link;

  link_sync u_reset_sync (.clk(link_clk), .d(reset_request), .q(rst_link));

  // configuration into the link domain
  logic [LANES-1:0][6:0] lane_offset;
  logic                  offset_toggle;
  logic                  offset_toggle_sync;
  logic                  offset_toggle_seen;
  logic [LANES-1:0][6:0] lane_offset_link;
  logic [2:0]            crossing_sync;
  logic [2:0]            johnson_sync;

  link_sync u_offset_sync (.clk(link_clk), .d(offset_toggle), .q(offset_toggle_sync));
  link_sync #(.WIDTH(3)) u_crossing_sync (.clk(link_clk), .d(crossing_gray), .q(crossing_sync));
  link_sync #(.WIDTH(3)) u_johnson_sync (.clk(link_clk), .d(johnson), .q(johnson_sync));

  always_ff @(posedge link_clk) begin
    if (rst_link || offset_toggle_sync != offset_toggle_seen)
      lane_offset_link <= lane_offset;
    offset_toggle_seen <= offset_toggle_sync;
  end

  // link domain
  logic                  fifo_write;
  logic [2:0]            fifo_addr;
  logic [FIFO_W-1:0]     fifo_data;
  logic                  link_aligned;
  logic [2:0]            meas_entry;
  logic [2:0]            meas_crossing;
  logic [3:0]            meas_phase;
  logic [6:0]            centre_tap;

  link_align #(
    .ARRIVAL_OFFSET  (ARRIVAL_OFFSET)
  ) u_align (
    .clk             (link_clk),
    .rst             (rst_link),
    .frame_bits      (deser[LANES]),
    .lane_bits       (deser[LANES-1:0]),
    .lane_offset     (lane_offset_link),
    .crossing        (from_gray(crossing_sync)),
    .johnson         (johnson_sync),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .fifo_write      (fifo_write),
    .fifo_addr       (fifo_addr),
    .fifo_data       (fifo_data),
    .aligned         (link_aligned),
    .meas_entry      (meas_entry),
    .meas_crossing   (meas_crossing),
    .meas_phase      (meas_phase),
    .centre_tap      (centre_tap)
  );

  // link fifo, written in link_clk and read without a clock in core_clk
  logic [FIFO_W-1:0] fifo_mem [8];
  logic [2:0]        write_gray;

  always_ff @(posedge link_clk)
    if (fifo_write)
      fifo_mem[fifo_addr] <= fifo_data;

  // the pointer is kept in Gray code and moves at the edge that writes the
  // entry, to give the read check the shortest delay
  always_ff @(posedge link_clk)
    if (rst_link)
      write_gray <= '0;
    else if (fifo_write)
      write_gray <= to_gray(fifo_addr + 3'd1);

  // alignment result into the core domain
  logic [2:0] write_sync;
  logic       aligned_sync;
  logic       aligned_seen;
  logic       result_new;
  logic       result_valid;
  logic [2:0] result_entry;
  logic [2:0] result_crossing;
  logic [3:0] result_phase;
  logic [6:0] result_tap;

  link_sync #(.WIDTH(3)) u_write_sync (.clk(core_clk), .d(write_gray), .q(write_sync));
  link_sync u_aligned_sync (.clk(core_clk), .d(link_aligned), .q(aligned_sync));

  // a link that stayed aligned through the reset request must drop before
  // its result is taken again, so the edge detector is held high meanwhile
  always_ff @(posedge core_clk) begin
    result_new <= 1'b0;
    if (reset_request) begin
      aligned_seen <= 1'b1;
      result_valid <= 1'b0;
    end else begin
      aligned_seen <= aligned_sync;
      if (aligned_sync && !aligned_seen) begin
        result_entry    <= meas_entry;
        result_crossing <= meas_crossing;
        result_phase    <= meas_phase;
        result_tap      <= centre_tap;
        result_new      <= 1'b1;
      end
      if (!aligned_sync)
        result_valid <= 1'b0;
      else if (result_new)
        result_valid <= 1'b1;
    end
  end

  // read offset from the judged crossing, two register stages
  logic [4:0]        cal_phase;
  logic              cal_valid;
  logic signed [5:0] phase_diff;
  logic [2:0]        unwrap;
  logic              offset_new;
  logic [2:0]        present_crossing;
  logic [2:0]        read_offset;
  logic [2:0]        read_delay;

  assign phase_diff = $signed({2'b00, result_phase}) - $signed({1'b0, cal_phase});

  // The judged crossing changes where the phase wraps, so a calibrated
  // phase moves that boundary to half a crossing from itself.
  always_ff @(posedge core_clk) begin
    offset_new <= result_new;
    if (result_new) begin
      if (cal_valid && phase_diff > 6'sd7)
        unwrap <= 3'd7;
      else if (cal_valid && phase_diff < -6'sd7)
        unwrap <= 3'd1;
      else
        unwrap <= 3'd0;
    end
  end

  assign present_crossing = result_crossing - unwrap + 3'(LINK_XINGS);

  always_ff @(posedge core_clk)
    if (offset_new) begin
      read_offset <= present_crossing - result_entry;
      read_delay  <= present_crossing - result_crossing;
    end

  logic       result_ready;
  logic [1:0] ready_count;

  always_ff @(posedge core_clk)
    if (result_new || offset_new || !result_valid) begin
      ready_count  <= '0;
      result_ready <= 1'b0;
    end else if (ready_count != 2'd3) begin
      ready_count <= ready_count + 2'd1;
    end else begin
      result_ready <= 1'b1;
    end

  // presentation, loaded at the end of phase 2 for the next crossing
  logic              retrain_request;
  logic [2:0]        read_addr;
  logic [FIFO_W-1:0] read_data;
  logic [2:0]        occupancy;
  logic              read_ok;
  logic              read_error;
  logic              present;
  logic              clear_counters;

  always_ff @(posedge core_clk)
    read_addr <= crossing + 3'd1 - read_offset;

  // the read address of phase 2 is already in place in phase 1, so the
  // occupancy check is taken there and registered
  assign read_data = fifo_mem[read_addr];
  assign occupancy = from_gray(write_sync) - read_addr;

  always_ff @(posedge core_clk) begin
    read_ok <= (occupancy != 3'd0) && (occupancy != 3'd7);
    present <= result_ready && (occupancy != 3'd0) && (occupancy != 3'd7) && phase == 2'd1;
  end

  always_ff @(posedge core_clk) begin
    retrain <= retrain_request;
    if (rst_loss || reset_request || !aligned_sync) begin
      word        <= '0;
      gain_error  <= '0;
      frame_error <= 1'b0;
      aligned     <= 1'b0;
    end else if (phase == 2'd2) begin
      if (present) begin
        word        <= read_data[FIFO_W-2:0];
        frame_error <= read_data[FIFO_W-1];
        for (int m = 0; m < LANES; m++)
          gain_error[m] <= (read_data[m*WORD_W+12 +: 2] == GAIN_ILLEGAL);
        aligned <= 1'b1;
      end else begin
        word        <= '0;
        gain_error  <= '0;
        frame_error <= 1'b0;
        aligned     <= 1'b0;
        if (result_ready && !read_ok)
          retrain <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk)
    if (rst_loss || clear_counters)
      read_error <= 1'b0;
    else if (phase == 2'd2 && result_ready && !read_ok)
      read_error <= 1'b1;

  // error counters
  logic [15:0]             frame_errors;
  logic [LANES-1:0][15:0]  lane_errors;

  always_ff @(posedge core_clk) begin
    if (rst_loss || clear_counters) begin
      frame_errors <= '0;
      lane_errors  <= '0;
    end else if (aligned && phase == 2'd0) begin
      if (frame_error && frame_errors != 16'hffff)
        frame_errors <= frame_errors + 16'd1;
      for (int m = 0; m < LANES; m++)
        if (gain_error[m] && lane_errors[m] != 16'hffff)
          lane_errors[m] <= lane_errors[m] + 16'd1;
    end
  end

  // registers
  logic       base_match;
  logic [6:0] offset;
  logic       mapped;
  logic       write_strobe;

  assign base_match   = (bus_addr[19:7] == BASE[19:7]);
  assign offset       = bus_addr[6:0];
  assign mapped       = base_match &&
                        (offset <= 7'h02 || offset[6:3] == 4'h1 ||
                         offset == 7'h10 || offset[6:3] == 4'h3);
  // Writes take effect a cycle after the bus edge, so the decode that
  // reaches the registers beside the link starts from local flops.
  logic       write_q;
  logic [6:0] offset_q;
  logic [6:0] wdata_q;
  logic [7:0] hold_q;

  always_ff @(posedge core_clk) begin
    write_q  <= bus_valid && bus_write && mapped && !rst_cfg;
    offset_q <= offset;
    wdata_q  <= bus_wdata[6:0];
    hold_q   <= bus_wdata[15:8];
  end

  assign write_strobe = write_q;

  assign retrain_request = write_strobe && offset_q == 7'h00 && wdata_q[0];

  logic unused_wdata;

  assign unused_wdata = ^{bus_wdata[31:16], bus_wdata[7]};

  // host hold, a level or a count of core_clk cycles
  logic [7:0] hold_cycles;

  always_ff @(posedge core_clk) begin
    if (rst_cfg) begin
      host_hold   <= 1'b0;
      hold_cycles <= '0;
    end else if (write_strobe && offset_q == 7'h00) begin
      host_hold   <= wdata_q[3];
      hold_cycles <= wdata_q[3] ? hold_q : 8'd0;
    end else if (hold_cycles != 0) begin
      hold_cycles <= hold_cycles - 8'd1;
      if (hold_cycles == 8'd1)
        host_hold <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    clear_counters <= 1'b0;
    if (rst_cfg) begin
      cal_phase     <= '0;
      cal_valid     <= 1'b0;
      lane_offset   <= '0;
      offset_toggle <= 1'b0;
    end else if (write_strobe) begin
      case (offset_q[6:3])
        4'h0:
          case (offset_q[2:0])
            3'd0: begin
              cal_valid      <= wdata_q[1];
              clear_counters <= wdata_q[2];
            end
            3'd2: cal_phase <= wdata_q[4:0];
            default: ;
          endcase
        4'h1: begin
          lane_offset[offset_q[2:0]] <= wdata_q[6:0];
          offset_toggle              <= ~offset_toggle;
        end
        default: ;
      endcase
    end else if (cal_load) begin
      cal_phase <= cal_init_phase;
      cal_valid <= cal_init_valid;
    end
  end

  logic [31:0] status;

  always_comb begin
    status        = '0;
    status[0]     = aligned;
    status[1]     = clock_ok;
    status[2]     = read_error;
    status[3]     = reset_request;
    status[14:8]  = result_tap;
    status[20:16] = {1'b0, result_phase};
    status[26:24] = read_delay;
  end

  always_ff @(posedge core_clk) begin
    bus_hit   <= 1'b0;
    bus_rdata <= '0;
    if (bus_valid && mapped) begin
      bus_hit <= 1'b1;
      if (!bus_write)
        case (offset[6:3])
          4'h0:
            case (offset[2:0])
              3'd0: bus_rdata <= {16'd0, hold_cycles, 4'd0, host_hold, 1'b0, cal_valid, 1'b0};
              3'd1: bus_rdata <= status;
              3'd2: bus_rdata <= {27'd0, cal_phase};
              default: ;
            endcase
          4'h1: bus_rdata <= {25'd0, lane_offset[offset[2:0]]};
          4'h2: bus_rdata <= {16'd0, frame_errors};
          4'h3: bus_rdata <= {16'd0, lane_errors[offset[2:0]]};
          default: ;
        endcase
    end
  end

endmodule
