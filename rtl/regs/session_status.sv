module session_status #(
  parameter int          ENTRIES       = 4,
  parameter int          US_CYCLES     = 125,
  parameter logic [15:0] REGISTER_PORT = 16'h4C41
) (
  input  logic               eth_clk,
  input  logic               eth_rst,

  input  logic               clock_lost,
  input  logic [7:0]         board_status,

  // session table
  input  logic [ENTRIES-1:0] used,
  input  logic [ENTRIES-1:0] current,
  input  logic [31:0]        key_ip     [ENTRIES],
  input  logic [15:0]        key_port   [ENTRIES],
  output logic [1:0]         mac_entry,
  input  logic [47:0]        mac_data,
  input  logic [31:0]        current_id [ENTRIES],
  input  logic [31:0]        pending_id [ENTRIES],
  output logic [31:0]        status_sent,

  // client 0 of the stack
  output logic               status_request,
  input  logic               status_grant,
  output logic [47:0]        status_dst_mac,
  output logic [31:0]        status_dst_ip,
  output logic [15:0]        status_dst_port,
  output logic [15:0]        status_src_port,
  output logic [15:0]        status_bytes,
  output logic               status_valid,
  input  logic               status_ready,
  output logic [31:0]        status_data,
  output logic               status_last
);

  localparam logic [7:0] T_STATUS = 8'h86;

  logic       lost_sync;
  logic       lost_seen;
  logic [7:0] status_sync;

  sync_level u_lost_sync (.clk(eth_clk), .d(clock_lost), .q(lost_sync));

  for (genvar i = 0; i < 8; i++) begin : g_status_sync
    sync_level u_sync (.clk(eth_clk), .d(board_status[i]), .q(status_sync[i]));
  end

  // microseconds since eth_rst
  localparam int US_W = $clog2(US_CYCLES);
  logic [US_W-1:0] us_prescale;
  logic [31:0]     microseconds;

  always_ff @(posedge eth_clk) begin
    us_prescale <= us_prescale + 1'b1;
    if (us_prescale == US_W'(US_CYCLES - 1)) begin
      us_prescale  <= '0;
      microseconds <= microseconds + 32'd1;
    end
    if (eth_rst) begin
      us_prescale  <= '0;
      microseconds <= '0;
    end
  end

  // every entry in the table is owed one status datagram per loss
  logic [ENTRIES-1:0] owed;
  logic [31:0]        loss_count;
  logic [31:0]        loss_time;
  logic [31:0]        session_id;
  logic [1:0]         word;
  logic               sending;
  logic [1:0]         pick;

  always_comb begin
    pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (owed[i])
        pick = 2'(i);
  end

  assign mac_entry       = pick;
  assign status_src_port = REGISTER_PORT;
  assign status_bytes    = 16'd16;
  assign status_valid    = sending;
  assign status_last     = word == 2'd3;

  always_comb
    case (word)
      2'd0:    status_data = {T_STATUS, status_sync, 16'd3};
      2'd1:    status_data = session_id;
      2'd2:    status_data = loss_count;
      default: status_data = loss_time;
    endcase

  always_ff @(posedge eth_clk) begin
    lost_seen <= lost_sync;

    if (!status_request && !sending && owed != '0) begin
      owed[pick] <= 1'b0;
      if (used[pick]) begin
        status_dst_mac  <= mac_data;
        status_dst_ip   <= key_ip[pick];
        status_dst_port <= key_port[pick];
        session_id      <= current[pick] ? current_id[pick] : pending_id[pick];
        status_request  <= 1'b1;
      end
    end

    if (status_request && status_grant) begin
      status_request <= 1'b0;
      sending        <= 1'b1;
      word           <= '0;
    end

    if (sending && status_ready) begin
      word <= word + 2'd1;
      if (status_last) begin
        sending     <= 1'b0;
        status_sent <= status_sent + 32'd1;
      end
    end

    // a loss during the datagrams of the last one restarts the round
    if (lost_sync && !lost_seen) begin
      owed       <= used;
      loss_count <= loss_count + 32'd1;
      loss_time  <= microseconds;
    end

    // a level still high when eth_rst ends counts as one loss
    if (eth_rst) begin
      lost_seen      <= 1'b0;
      owed           <= '0;
      loss_count     <= '0;
      loss_time      <= '0;
      status_sent    <= '0;
      status_request <= 1'b0;
      sending        <= 1'b0;
      word           <= '0;
    end
  end

endmodule
