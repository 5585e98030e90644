module reg_master
  import board_pkg::*;
#(
  parameter int BUS_STAGES = 0
) (
  // RGMII receive pads
  input  logic                  rgmii_rx_clk,
  input  logic                  rgmii_rx_ctl,
  input  logic [3:0]            rgmii_rxd,

  // RGMII transmit pads, the clock is forwarded at the top level
  output logic                  rgmii_tx_ctl,
  output logic [3:0]            rgmii_txd,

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
  input  logic [31:0]           bus_rdata
);

  localparam logic [47:0] BOARD_MAC = 48'h02_4C_41_00_00_01;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;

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

  // one register beside the pads, so the parser's decode starts from a flop
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] rx_byte;

  always_ff @(posedge rgmii_rx_clk) begin
    rx_valid <= ctl_rise;
    rx_error <= ctl_rise ^ ctl_fall;
    rx_byte  <= {rxd_fall, rxd_rise};
  end

  // frames into the record buffer
  logic        record_write;
  logic [5:0]  record_index;
  logic [63:0] record_data;
  logic        frame_ready;
  logic [6:0]  frame_records;
  logic [47:0] frame_source;
  logic        frame_done;

  frame_receiver u_receiver (
    .rx_clk        (rgmii_rx_clk),
    .rx_rst        (rx_rst),
    .rx_valid      (rx_valid),
    .rx_error      (rx_error),
    .rx_byte       (rx_byte),
    .record_write  (record_write),
    .record_index  (record_index),
    .record_data   (record_data),
    .frame_ready   (frame_ready),
    .frame_records (frame_records),
    .frame_source  (frame_source),
    .frame_done    (frame_done)
  );

  // LUT RAM, written in rgmii_rx_clk and read in eth_clk while the frame is
  // handed over, so the read side never sees a write
  logic [63:0] records [0:63];
  logic [63:32] read_data;

  always_ff @(posedge rgmii_rx_clk)
    if (record_write)
      records[record_index] <= record_data;


  // reply buffer, the failed flag and the data word of each answered record
  logic [32:0] replies [0:63];
  logic        reply_write;
  logic [32:0] reply_data;
  logic [5:0]  reply_index;

  always_ff @(posedge eth_clk)
    if (reply_write)
      replies[reply_index] <= reply_data;

  // record execution in eth_clk
  localparam logic [2:0] E_IDLE    = 3'd0;
  localparam logic [2:0] E_ISSUE   = 3'd1;
  localparam logic [2:0] E_ACK     = 3'd2;
  localparam logic [2:0] E_RELEASE = 3'd3;
  localparam logic [2:0] E_SEND    = 3'd4;
  localparam logic [2:0] E_DONE    = 3'd5;

  logic                  ready_sync;
  logic                  core_rst_sync;
  logic                  ack_sync;
  logic                  ack;
  logic                  ack_ok;
  logic [31:0]           ack_data;
  logic                  request;
  logic                  request_read;
  logic [REG_ADDR_W-1:0] request_addr;
  logic [31:0]           request_data;
  logic [2:0]            eth_state;
  logic [6:0]            executed;
  logic                  frame_armed;
  logic                  failed;
  logic [5:0]            waited;
  logic                  send_start;
  logic                  send_busy;
  logic [5:0]            send_index;

  sync_level u_ready_sync    (.clk(eth_clk), .d(frame_ready), .q(ready_sync));
  sync_level u_core_rst_sync (.clk(eth_clk), .d(core_rst),    .q(core_rst_sync));
  sync_level u_ack_sync      (.clk(eth_clk), .d(ack),         .q(ack_sync));

  // registered copy of the record under execution, used once its index has
  // caught up, so the issue decision starts from flops
  logic [63:0] issue_data;
  logic [5:0]  issue_index;

  always_ff @(posedge eth_clk) begin
    issue_data  <= records[executed[5:0]];
    issue_index <= executed[5:0];
  end

  // frame_records, frame_source, the record buffer, ack_ok and ack_data are
  // stable whenever they are read here, because the handshake levels that
  // guard them have already passed through their synchronizers
  always_ff @(posedge eth_clk) begin
    reply_write <= 1'b0;
    send_start  <= 1'b0;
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

      // A record is refused while the core is in reset or when bits 30:20
      // of its address word are set. The records after it are answered as
      // not executed.
      E_ISSUE:
        if (executed == frame_records || failed) begin
          send_start <= 1'b1;
          eth_state  <= E_SEND;
        end else if (issue_index != executed[5:0]) begin
          eth_state <= E_ISSUE;
        end else if (core_rst_sync || issue_data[62:52] != '0) begin
          failed      <= 1'b1;
          reply_write <= 1'b1;
          reply_index <= executed[5:0];
          reply_data  <= {1'b1, 32'h0};
          executed    <= executed + 7'd1;
        end else if (!ack_sync) begin
          waited       <= '0;
          request      <= 1'b1;
          request_read <= issue_data[63];
          request_addr <= issue_data[51:32];
          request_data <= issue_data[31:0];
          eth_state    <= E_ACK;
        end

      // a core reset too short to be seen here ends in the time-out
      E_ACK:
        if (ack_sync || core_rst_sync || waited == '1) begin
          request     <= 1'b0;
          failed      <= !(ack_sync && ack_ok);
          reply_write <= 1'b1;
          reply_index <= executed[5:0];
          executed    <= executed + 7'd1;
          if (!(ack_sync && ack_ok))
            reply_data <= {1'b1, 32'h0};
          else if (request_read)
            reply_data <= {1'b0, ack_data};
          else
            reply_data <= {1'b0, request_data};
          eth_state <= E_RELEASE;
        end

      E_RELEASE:
        if (!ack_sync)
          eth_state <= E_ISSUE;

      E_SEND:
        if (!send_start && !send_busy)
          eth_state <= E_DONE;

      default:
        if (!ready_sync)
          eth_state <= E_IDLE;
    endcase

    if (eth_rst) begin
      eth_state   <= E_IDLE;
      request     <= 1'b0;
      frame_armed <= 1'b0;
      waited      <= '0;
      reply_write <= 1'b0;
      send_start  <= 1'b0;
    end
  end

  assign frame_done = (eth_state == E_DONE);

  // reply frame, one byte per eth_clk cycle
  localparam logic [2:0] T_IDLE     = 3'd0;
  localparam logic [2:0] T_PREAMBLE = 3'd1;
  localparam logic [2:0] T_HEADER   = 3'd2;
  localparam logic [2:0] T_PAYLOAD  = 3'd3;
  localparam logic [2:0] T_FCS      = 3'd4;
  localparam logic [2:0] T_GAP      = 3'd5;

  localparam int MIN_PAYLOAD = 46;
  localparam int GAP_BYTES   = 12;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  logic [2:0]   tx_state;
  logic [9:0]   tx_count;
  logic [9:0]   payload_last;
  logic [9:0]   record_bytes;
  logic [111:0] header;
  logic [63:0]  record_shift;
  logic [63:0]  record_next;
  logic [31:0]  crc;
  logic [7:0]   tx_byte;
  logic [7:0]   tx_data;
  logic         tx_enable;
  logic         in_records;
  logic [32:0]  reply_word;
  logic         answered;
  logic [7:0]   header_byte;
  logic [7:0]   record_byte;
  logic [7:0]   fcs_byte;

  assign header_byte = header[111:104];
  assign record_byte = record_shift[63:56];
  assign fcs_byte    = ~crc[7:0];

  // not-executed records go out failed with a zero data word
  assign reply_word  = replies[send_index];
  assign read_data   = records[send_index][63:32];
  assign answered    = {1'b0, send_index} < executed;
  assign record_next = answered
                     ? {read_data[63], read_data[62] | reply_word[32], read_data[61:32], reply_word[31:0]}
                     : {read_data[63], 1'b1, read_data[61:32], 32'h0};

  always_comb
    case (tx_state)
      T_PREAMBLE: tx_byte = (tx_count == 10'd7) ? 8'hD5 : 8'h55;
      T_HEADER:   tx_byte = header_byte;
      T_PAYLOAD:  tx_byte = in_records ? record_byte : 8'h00;
      T_FCS:      tx_byte = fcs_byte;
      default:    tx_byte = 8'h00;
    endcase

  always_ff @(posedge eth_clk) begin
    tx_data   <= tx_byte;
    tx_enable <= (tx_state != T_IDLE) && (tx_state != T_GAP);
    tx_count  <= tx_count + 10'd1;

    if (tx_state == T_HEADER || tx_state == T_PAYLOAD)
      crc <= crc_byte(crc, tx_byte);
    else if (tx_state == T_FCS)
      crc <= {8'h00, crc[31:8]};

    case (tx_state)
      T_IDLE: begin
        tx_count <= '0;
        if (send_start) begin
          header       <= {frame_source, BOARD_MAC, ETHERTYPE};
          record_bytes <= {frame_records, 3'b000};
          payload_last <= (frame_records > 7'(MIN_PAYLOAD / 8))
                        ? {frame_records, 3'b000} - 10'd1 : 10'(MIN_PAYLOAD - 1);
          send_index   <= '0;
          crc          <= '1;
          tx_state     <= T_PREAMBLE;
        end
      end

      T_PREAMBLE:
        if (tx_count == 10'd7) begin
          tx_count <= '0;
          tx_state <= T_HEADER;
        end

      T_HEADER: begin
        header <= {header[103:0], 8'h00};
        in_records <= (record_bytes != '0);
        if (tx_count == 10'd13) begin
          record_shift <= record_next;
          send_index   <= send_index + 6'd1;
          tx_count     <= '0;
          tx_state     <= T_PAYLOAD;
        end
      end

      // the record bytes end flag is kept in a register, off the CRC path
      T_PAYLOAD: begin
        if (tx_count + 10'd1 == record_bytes)
          in_records <= 1'b0;
        if (tx_count[2:0] == 3'd7) begin
          record_shift <= record_next;
          send_index   <= send_index + 6'd1;
        end else
          record_shift <= {record_shift[55:0], 8'h00};
        if (tx_count == payload_last) begin
          tx_count <= '0;
          tx_state <= T_FCS;
        end
      end

      T_FCS:
        if (tx_count == 10'd3) begin
          tx_count <= '0;
          tx_state <= T_GAP;
        end

      default:
        if (tx_count == 10'(GAP_BYTES))
          tx_state <= T_IDLE;
    endcase

    if (eth_rst) begin
      tx_state  <= T_IDLE;
      tx_enable <= 1'b0;
    end
  end

  assign send_busy = (tx_state != T_IDLE);

  // Transmit pads, low nibble while eth_clk is high. The gap state lasts one
  // cycle longer than the gap because tx_enable is registered.
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (
      .SCLK (eth_clk),
      .RST  (1'b0),
      .D0   (tx_data[i]),
      .D1   (tx_data[i+4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F u_tx_ctl (
    .SCLK (eth_clk),
    .RST  (1'b0),
    .D0   (tx_enable),
    .D1   (tx_enable),
    .Q    (rgmii_tx_ctl)
  );

  // one bus request at a time in core_clk
  localparam logic [1:0] C_IDLE   = 2'd0;
  localparam logic [1:0] C_WAIT   = 2'd1;
  localparam logic [1:0] C_ACK    = 2'd3;

  logic       request_sync;
  logic       core_armed;
  logic [1:0] core_state;

  localparam int WAIT_W = $clog2(BUS_STAGES + 5);
  logic [WAIT_W-1:0] bus_wait;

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
          bus_write  <= !request_read;
          bus_addr   <= request_addr;
          bus_wdata  <= request_data;
          bus_wait   <= '0;
          core_state <= C_WAIT;
        end

      // a unit answers from BUS_STAGES + 1 to BUS_STAGES + 3 cycles after
      // the request
      C_WAIT: begin
        bus_wait <= bus_wait + 1'b1;
        if (bus_wait >= WAIT_W'(BUS_STAGES + 1) &&
            (bus_hit || bus_wait == WAIT_W'(BUS_STAGES + 3))) begin
          ack_ok     <= bus_hit;
          ack_data   <= bus_rdata;
          core_state <= C_ACK;
        end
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
