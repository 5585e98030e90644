module raw_buffer
  import board_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_loss,
  input  logic [1:0]                                 xphase,

  input  logic [NUM_LINKS-1:0][LANES-1:0][WORD_W-1:0] link_word,
  input  logic                                       l1a_link,

  input  logic                                       ctrl_write,
  input  logic [1:0]                                 ctrl_data,
  output logic                                       armed,
  output logic                                       frozen,
  output logic [8:0]                                 accept_row,

  input  logic                                       read_en,
  input  logic [8:0]                                 read_row,
  input  logic [4:0]                                 read_channel,
  output logic [WORD_W-1:0]                          read_word
);

  localparam int ROWS   = 512;
  localparam int AFTER  = 8;
  localparam int ROW_W  = NUM_CHANNELS * WORD_W;

  // row capture at phase 0
  logic [8:0]       row, write_row;
  logic [ROW_W-1:0] write_data;
  logic             write_en, write_l1a;

  always_ff @(posedge clk) begin
    write_en <= 1'b0;
    if (xphase == 2'd0) begin
      write_data <= link_word;
      write_row  <= row;
      write_l1a  <= l1a_link;
      write_en   <= !frozen;
    end
    if (rst_loss)
      write_en <= 1'b0;
  end

  // arm, accept and freeze
  logic       accepted;
  logic [3:0] remaining;

  always_ff @(posedge clk) begin
    if (write_en) begin
      row <= row + 1'b1;
      if (accepted) begin
        remaining <= remaining - 1'b1;
        if (remaining == 4'd1) begin
          frozen   <= 1'b1;
          armed    <= 1'b0;
          accepted <= 1'b0;
        end
      end else if (armed && write_l1a) begin
        accepted   <= 1'b1;
        remaining  <= 4'(AFTER);
        accept_row <= write_row;
      end
    end

    if (ctrl_write) begin
      if (ctrl_data[1]) begin
        armed    <= 1'b0;
        frozen   <= 1'b0;
        accepted <= 1'b0;
      end else if (!frozen) begin
        armed    <= ctrl_data[0];
        accepted <= accepted && ctrl_data[0];
      end
    end

    if (rst_loss) begin
      row        <= '0;
      armed      <= 1'b0;
      frozen     <= 1'b0;
      accepted   <= 1'b0;
      remaining  <= '0;
      accept_row <= '0;
    end
  end

  // sample ram
  (* no_rw_check *) logic [ROW_W-1:0] rows [0:ROWS-1];

  always_ff @(posedge clk)
    if (write_en)
      rows[write_row] <= write_data;

  logic [NUM_CHANNELS-1:0][WORD_W-1:0] read_q;
  logic [4:0]                          channel_q;

  always_ff @(posedge clk) begin
    if (read_en)
      read_q <= rows[read_row];
    channel_q <= read_channel;
  end

  // The RAM output is registered before the channel select and the word
  // after it, because the block RAM's clock-to-output leaves no room for the
  // select in the same cycle. channels 24 to 31 never hit, so their select
  // needs no guard.
  logic [NUM_CHANNELS-1:0][WORD_W-1:0] row_q;
  logic [4:0]                          channel_qq;

  always_ff @(posedge clk) begin
    row_q      <= read_q;
    channel_qq <= channel_q;
    read_word  <= row_q[channel_qq];
  end

endmodule
