module frame_receiver
  import board_pkg::*;
#(
  parameter int MAX_RECORDS = 64
) (
  input  logic                  rx_clk,
  input  logic                  rx_rst,

  // one byte per rx_clk cycle from the RGMII pads
  input  logic                  rx_valid,
  input  logic                  rx_error,
  input  logic [7:0]            rx_byte,

  // record buffer write port
  output logic                  record_write,
  output logic [5:0]            record_index,
  output logic [63:0]           record_data,

  // frame handover, four-phase
  output logic                  frame_ready,
  output logic [6:0]            frame_records,
  output logic [47:0]           frame_source,
  input  logic                  frame_done
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] PREAMBLE = 3'd1;
  localparam logic [2:0] BODY     = 3'd2;
  localparam logic [2:0] DISCARD  = 3'd3;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  logic frame_done_sync;

  sync_level u_done_sync (.clk(rx_clk), .d(frame_done), .q(frame_done_sync));

  logic [2:0]  state;
  logic [31:0] crc;
  logic [3:0]  delayed_count;
  logic [31:0] delayed;
  logic [10:0] position;
  logic [2:0]  field;
  logic [63:0] record;
  logic [47:0] source;
  logic [6:0]  count;
  logic        type_ok;
  logic        too_many;
  logic        bad;

  // Bytes pass a four-byte delay, so the FCS never reaches the parser. A
  // byte is parsed once four more have followed it.
  logic       payload_strobe;
  logic [7:0] payload_byte;

  assign payload_strobe = (state == BODY) && rx_valid && (delayed_count == 4'd4);
  assign payload_byte   = delayed[31:24];

  always_ff @(posedge rx_clk) begin
    record_write <= 1'b0;

    case (state)
      IDLE:
        if (rx_valid) begin
          if (frame_ready || rx_byte != 8'h55)
            state <= DISCARD;
          else
            state <= PREAMBLE;
        end

      PREAMBLE:
        if (!rx_valid)
          state <= IDLE;
        else if (rx_byte == 8'hD5) begin
          state         <= BODY;
          crc           <= 32'hFFFFFFFF;
          delayed_count <= '0;
          position      <= '0;
          field         <= '0;
          count         <= '0;
          type_ok       <= 1'b1;
          too_many      <= 1'b0;
          bad           <= 1'b0;
        end else if (rx_byte != 8'h55)
          state <= DISCARD;

      BODY:
        if (rx_valid) begin
          crc     <= crc_byte(crc, rx_byte);
          delayed <= {delayed[23:0], rx_byte};
          if (delayed_count != 4'd4)
            delayed_count <= delayed_count + 4'd1;
          if (rx_error)
            bad <= 1'b1;

          if (payload_strobe) begin
            if (position != 11'h7FF)
              position <= position + 11'd1;
            if (position >= 11'd6 && position < 11'd12)
              source <= {source[39:0], payload_byte};
            if (position == 11'd12 && payload_byte != 8'h88)
              type_ok <= 1'b0;
            if (position == 11'd13 && payload_byte != 8'hB5)
              type_ok <= 1'b0;
            if (position >= 11'd14) begin
              record <= {record[55:0], payload_byte};
              field  <= field + 3'd1;
              if (field == 3'd7) begin
                if (count == 7'(MAX_RECORDS))
                  too_many <= 1'b1;
                else begin
                  record_write <= 1'b1;
                  record_index <= count[5:0];
                  count        <= count + 7'd1;
                end
              end
            end
          end
        end else begin
          // end of frame, records run only after a good FCS
          state <= IDLE;
          if (crc == CRC_RESIDUE && type_ok && !too_many && !bad
              && position >= 11'd14 && count != '0) begin
            frame_ready   <= 1'b1;
            frame_records <= count;
            frame_source  <= source;
          end
        end

      default:
        if (!rx_valid)
          state <= IDLE;
    endcase

    if (frame_ready && frame_done_sync)
      frame_ready <= 1'b0;

    if (rx_rst) begin
      state        <= IDLE;
      record_write <= 1'b0;
      frame_ready  <= 1'b0;
    end
  end

  assign record_data = record;

endmodule
