module sdram_fifo #(
  parameter int WIDTH      = 16,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  write_clk,
  input  logic                  write_clear,
  input  logic                  write_en,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  full,
  output logic [DEPTH_LOG2:0]   write_level,

  // the head entry is shown before it is taken
  input  logic                  read_clk,
  input  logic                  read_clear,
  input  logic                  read_en,
  output logic [WIDTH-1:0]      read_data,
  output logic                  empty,
  output logic [DEPTH_LOG2:0]   read_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Gray to binary for bits low to high - 1, the bits above them being
  // binary already. The conversion takes two register stages, the upper half
  // first, because the XOR ripple over all bits does not fit a 213 MHz cycle.
  localparam int HALF = PTR_W / 2;

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value, input int low, input int high);
    logic [PTR_W-1:0] result;
    result = value;
    for (int i = PTR_W - 2; i >= 0; i--)
      if (i >= low && i < high)
        result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [PTR_W-1:0] write_ptr, write_gray, write_ptr_seen, write_ptr_half;
  logic [PTR_W-1:0] read_ptr, read_gray, read_ptr_seen, read_ptr_half, taken;
  (* async_reg = "true" *) logic [PTR_W-1:0] read_gray_meta, read_gray_sync;
  (* async_reg = "true" *) logic [PTR_W-1:0] write_gray_meta, write_gray_sync;

  // write side
  always_ff @(posedge write_clk) begin
    read_gray_meta <= read_gray;
    read_gray_sync <= read_gray_meta;
    read_ptr_half  <= from_gray(read_gray_sync, HALF, PTR_W - 1);
    read_ptr_seen  <= from_gray(read_ptr_half, 0, HALF);
    if (write_en && !full) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
    if (write_clear) begin
      read_gray_meta <= '0;
      read_gray_sync <= '0;
      read_ptr_half  <= '0;
      read_ptr_seen  <= '0;
      write_ptr      <= '0;
      write_gray     <= '0;
    end
  end

  // Full is registered and so comes one entry early, which keeps the
  // write enable of the user off the pointer arithmetic.
  assign write_level = write_ptr - read_ptr_seen;

  always_ff @(posedge write_clk)
    full <= !write_clear && write_level >= (DEPTH_LOG2 + 1)'(DEPTH - 1);

  // Read side. A read goes through two registers, the RAM's own and the
  // head, and the RAM is read only into an empty stage. That gives one entry
  // every two cycles, enough for entries of two words or more.
  logic             stored, ram_read;
  logic             stage_valid, head_valid, head_load;
  logic [PTR_W-1:0] read_ptr_next;

  assign head_load = stage_valid && (!head_valid || read_en);
  assign ram_read  = stored && !stage_valid;

  if (DEPTH_LOG2 == 9) begin : g_block
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] ram_out;
    /* verilator lint_on UNUSEDSIGNAL */

    sdram_ram u_ram (
      .write_clk  (write_clk),
      .write_en   (write_en && !full),
      .write_addr (write_ptr[8:0]),
      .write_data (36'(write_data)),
      .read_clk   (read_clk),
      .read_en    (ram_read),
      .hold_en    (head_load),
      .read_addr  (read_ptr[8:0]),
      .read_data  (ram_out)
    );

    assign read_data = ram_out[WIDTH-1:0];
  end else begin : g_lut
    (* no_rw_check *) logic [WIDTH-1:0] words [0:DEPTH-1];
    logic [WIDTH-1:0] stage_data, head_data;

    always_ff @(posedge write_clk)
      if (write_en && !full)
        words[write_ptr[DEPTH_LOG2-1:0]] <= write_data;

    always_ff @(posedge read_clk) begin
      if (ram_read)
        stage_data <= words[read_ptr[DEPTH_LOG2-1:0]];
      if (head_load)
        head_data <= stage_data;
    end

    assign read_data = head_data;
  end

  always_ff @(posedge read_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
    write_ptr_half  <= from_gray(write_gray_sync, HALF, PTR_W - 1);
    write_ptr_seen  <= from_gray(write_ptr_half, 0, HALF);
    if (ram_read) begin
      read_ptr      <= read_ptr_next;
      read_ptr_next <= read_ptr_next + 1'b1;
      read_gray     <= to_gray(read_ptr_next);
    end
    stored <= ram_read ? (write_ptr_seen != read_ptr_next) : (write_ptr_seen != read_ptr);
    stage_valid <= ram_read || (stage_valid && !head_load);
    if (head_load)
      head_valid <= 1'b1;
    else if (read_en)
      head_valid <= 1'b0;
    if (read_en && !empty)
      taken <= taken + 1'b1;
    if (read_clear) begin
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      write_ptr_half  <= '0;
      write_ptr_seen  <= '0;
      read_ptr        <= '0;
      read_ptr_next   <= PTR_W'(1);
      read_gray       <= '0;
      stored          <= 1'b0;
      stage_valid     <= 1'b0;
      head_valid      <= 1'b0;
      taken           <= '0;
    end
  end

  assign empty      = !head_valid;
  assign read_level = write_ptr_seen - taken;

endmodule
