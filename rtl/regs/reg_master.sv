module reg_master
  import board_pkg::*;
(
  // RGMII receive pads
  input  logic                  rgmii_rx_clk,
  input  logic                  rgmii_rx_ctl,
  input  logic [3:0]            rgmii_rxd,

  input  logic                  eth_clk,
  input  logic                  eth_rst,

  // register bus in the core_clk domain
  input  logic                  core_clk,
  input  logic                  core_rst,
  output logic                  bus_valid,
  output logic                  bus_write,
  output logic [REG_ADDR_W-1:0] bus_addr,
  output logic [31:0]           bus_wdata,
  input  logic                  bus_hit,
  // registers are not read back over Ethernet yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           bus_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // receive pads, low nibble on the rising edge
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic       ctl_rise;
  logic       ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_rxd (
      .D    (rgmii_rxd[i]),
      .SCLK (rgmii_rx_clk),
      .RST  (1'b0),
      .Q0   (rxd_rise[i]),
      .Q1   (rxd_fall[i])
    );
  end

  IDDRX1F u_rx_ctl (
    .D    (rgmii_rx_ctl),
    .SCLK (rgmii_rx_clk),
    .RST  (1'b0),
    .Q0   (ctl_rise),
    .Q1   (ctl_fall)
  );

  logic rx_rst;

  sync_level #(.STAGES(3)) u_rx_rst_sync (.clk(rgmii_rx_clk), .d(eth_rst), .q(rx_rst));

  // frames into the record buffer
  logic        record_write;
  logic [5:0]  record_index;
  logic [52:0] record_data;
  logic        frame_ready;
  logic [6:0]  frame_records;
  logic        frame_done;

  frame_receiver u_receiver (
    .rx_clk        (rgmii_rx_clk),
    .rx_rst        (rx_rst),
    .rx_valid      (ctl_rise),
    .rx_error      (ctl_rise ^ ctl_fall),
    .rx_byte       ({rxd_fall, rxd_rise}),
    .record_write  (record_write),
    .record_index  (record_index),
    .record_data   (record_data),
    .frame_ready   (frame_ready),
    .frame_records (frame_records),
    .frame_done    (frame_done)
  );

  // LUT RAM, written in rgmii_rx_clk and read in eth_clk while the frame is
  // handed over, so the read side never sees a write
  logic [52:0] records [0:63];
  logic [5:0]  read_index;
  logic [52:0] read_data;

  always_ff @(posedge rgmii_rx_clk)
    if (record_write)
      records[record_index] <= record_data;

  assign read_data = records[read_index];

  // record execution in eth_clk
  localparam logic [2:0] E_IDLE    = 3'd0;
  localparam logic [2:0] E_ISSUE   = 3'd1;
  localparam logic [2:0] E_ACK     = 3'd2;
  localparam logic [2:0] E_RELEASE = 3'd3;
  localparam logic [2:0] E_DONE    = 3'd4;

  logic                  ready_sync;
  logic                  core_rst_sync;
  logic                  ack_sync;
  logic                  ack;
  logic                  ack_ok;
  logic                  request;
  logic [REG_ADDR_W-1:0] request_addr;
  logic [31:0]           request_data;
  logic [2:0]            eth_state;
  logic [6:0]            executed;
  logic                  frame_armed;
  logic                  failed;
  logic [5:0]            waited;

  sync_level u_ready_sync    (.clk(eth_clk), .d(frame_ready), .q(ready_sync));
  sync_level u_core_rst_sync (.clk(eth_clk), .d(core_rst),    .q(core_rst_sync));
  sync_level u_ack_sync      (.clk(eth_clk), .d(ack),         .q(ack_sync));

  assign read_index = executed[5:0];

  // frame_records, the record buffer and ack_ok are stable whenever they
  // are read here, because the handshake levels that guard them have
  // already passed through their synchronizers
  always_ff @(posedge eth_clk) begin
    if (!ready_sync)
      frame_armed <= 1'b1;
    if (waited != '1)
      waited <= waited + 6'd1;

    case (eth_state)
      E_IDLE: begin
        executed <= '0;
        failed   <= 1'b0;
        if (frame_armed && ready_sync)
          eth_state <= E_ISSUE;
      end

      // a record is refused while the core is in reset or its address is
      // out of range, and the rest of the frame is dropped
      E_ISSUE:
        if (executed == frame_records || failed)
          eth_state <= E_DONE;
        else if (core_rst_sync || read_data[52]) begin
          failed    <= 1'b1;
          eth_state <= E_DONE;
        end else if (!ack_sync) begin
          waited       <= '0;
          request      <= 1'b1;
          request_addr <= read_data[51:32];
          request_data <= read_data[31:0];
          eth_state    <= E_ACK;
        end

      // a core reset too short to be seen here ends in the time-out
      E_ACK:
        if (ack_sync) begin
          request   <= 1'b0;
          failed    <= !ack_ok;
          executed  <= executed + 7'd1;
          eth_state <= E_RELEASE;
        end else if (core_rst_sync || waited == '1) begin
          request   <= 1'b0;
          failed    <= 1'b1;
          eth_state <= E_RELEASE;
        end

      E_RELEASE:
        if (!ack_sync)
          eth_state <= E_ISSUE;

      default:
        if (!ready_sync)
          eth_state <= E_IDLE;
    endcase

    if (eth_rst) begin
      eth_state   <= E_IDLE;
      request     <= 1'b0;
      frame_armed <= 1'b0;
      waited      <= '0;
    end
  end

  assign frame_done = (eth_state == E_DONE);

  // one bus request at a time in core_clk
  localparam logic [1:0] C_IDLE   = 2'd0;
  localparam logic [1:0] C_WAIT   = 2'd1;
  localparam logic [1:0] C_SAMPLE = 2'd2;
  localparam logic [1:0] C_ACK    = 2'd3;

  logic       request_sync;
  logic       core_armed;
  logic [1:0] core_state;

  sync_level u_request_sync (.clk(core_clk), .d(request), .q(request_sync));

  // A request that was raised before a core reset is never served. The
  // responder waits for the request to drop after the reset first.
  always_ff @(posedge core_clk) begin
    bus_valid <= 1'b0;
    if (!request_sync)
      core_armed <= 1'b1;

    case (core_state)
      C_IDLE:
        if (core_armed && request_sync) begin
          bus_valid  <= 1'b1;
          bus_write  <= 1'b1;
          bus_addr   <= request_addr;
          bus_wdata  <= request_data;
          core_state <= C_WAIT;
        end

      C_WAIT:
        core_state <= C_SAMPLE;

      C_SAMPLE: begin
        ack_ok     <= bus_hit;
        core_state <= C_ACK;
      end

      default: begin
        ack <= 1'b1;
        if (ack && !request_sync) begin
          ack        <= 1'b0;
          core_state <= C_IDLE;
        end
      end
    endcase

    if (core_rst) begin
      bus_valid  <= 1'b0;
      bus_write  <= 1'b0;
      bus_addr   <= '0;
      bus_wdata  <= '0;
      ack        <= 1'b0;
      core_armed <= 1'b0;
      core_state <= C_IDLE;
    end
  end

endmodule
