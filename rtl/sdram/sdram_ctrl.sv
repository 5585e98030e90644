module sdram_ctrl #(
  parameter int INIT_WAIT      = 16_384,
  parameter int INIT_REFRESHES = 8,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RAS          = 7,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 10,
  parameter int T_MRD          = 2,
  parameter int CL             = 3,
  parameter int RD_TO_WR       = CL + 2,
  parameter int T_REFI         = 1248,
  parameter int READ_DELAY     = CL + 4
) (
  input  logic              clk,
  input  logic              rst,
  output logic              initialized,
  output logic [31:0]       refreshes,

  // requesters: capture, host, loader
  input  logic [2:0]        request,
  input  logic [2:0]        ready,
  input  logic              capture_urgent,
  input  logic [2:0]        write,
  input  logic [2:0][1:0]   bank,
  input  logic [2:0][12:0]  row,
  input  logic [2:0][8:0]   column,
  input  logic [2:0][15:0]  write_data,
  output logic [2:0]        issue,
  output logic [15:0]       read_data,
  output logic [2:0]        read_valid,

  // stage B, a NOP from configuration on so that the first clock edges at
  // the pins carry no command
  /* verilator lint_off PROCASSINIT */
  output logic              cmd_cke,
  output logic              cmd_cs_n = 1'b1,
  output logic              cmd_ras_n = 1'b1,
  output logic              cmd_cas_n = 1'b1,
  output logic              cmd_we_n = 1'b1,
  output logic [1:0]        cmd_ba,
  output logic [12:0]       cmd_a,
  output logic [1:0]        cmd_dqm = 2'b11,
  output logic [15:0]       cmd_dq,
  output logic              cmd_dq_oe = 1'b0,
  /* verilator lint_on PROCASSINIT */
  input  logic [15:0]       dq_in
);

  localparam int CAPTURE = 0;
  localparam int HOST    = 1;
  localparam int LOADER  = 2;
  localparam int REFRESH = 3;

  // CL 3, burst length 1, sequential
  localparam logic [12:0] MODE = 13'h030;

  // command encodings {ras_n, cas_n, we_n}
  localparam logic [2:0] NOP = 3'b111;
  localparam logic [2:0] ACT = 3'b011;
  localparam logic [2:0] RD  = 3'b101;
  localparam logic [2:0] WR  = 3'b100;
  localparam logic [2:0] PRE = 3'b010;
  localparam logic [2:0] REF = 3'b001;
  localparam logic [2:0] MRS = 3'b000;

  // The bank table is written a cycle after stage B and read through two
  // register stages, so it lags a decision by up to four cycles. The four
  // cycles after an ACT, PRE or REF are therefore kept free of commands, and
  // the timers are loaded three counts short to make up for the lag.
  initial begin
    if (T_RP < 3 || T_RCD < 3 || T_RFC < 3 || T_WR > 2 || RD_TO_WR < 3)
      $fatal(1, "sdram_ctrl: the timers assume tRP, tRCD, tRFC and read to write of 3 or more, tWR of 2 or less");
  end

  // initialization
  localparam int INIT_W = $clog2(INIT_WAIT + T_RFC + 2);

  typedef enum logic [2:0] {
    INIT_POWER, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, INIT_DONE
  } init_t;

  // A reset after the first initialization skips the power-up wait, so
  // that the refreshes stay within the interval the device allows. The flag
  // keeps its power-up value until then, and no reset clears it.
  /* verilator lint_off PROCASSINIT */
  logic              powered = 1'b0;
  /* verilator lint_on PROCASSINIT */

  init_t             init_state;
  logic [INIT_W-1:0] init_timer;
  logic [3:0]        init_count;
  logic              init_issue;
  logic [2:0]        init_command;
  logic              init_all;
  logic              init_expired;

  // every wait loaded below is at least one cycle
  always_ff @(posedge clk) begin
    init_issue <= 1'b0;
    if (!init_expired) begin
      init_timer   <= init_timer - 1'b1;
      init_expired <= (init_timer == INIT_W'(1));
    end else begin
      init_expired <= (init_state == INIT_DONE);
      case (init_state)
        INIT_POWER: begin
          init_state   <= INIT_PRECHARGE;
          init_issue   <= 1'b1;
          init_command <= PRE;
          init_all     <= 1'b1;
          init_timer   <= INIT_W'(T_RP - 1);
        end
        INIT_PRECHARGE, INIT_REFRESH: begin
          init_issue <= 1'b1;
          init_all   <= 1'b0;
          if (init_count == 4'(INIT_REFRESHES)) begin
            init_state   <= INIT_MODE;
            init_command <= MRS;
            init_timer   <= INIT_W'(T_MRD - 1);
          end else begin
            init_state   <= INIT_REFRESH;
            init_command <= REF;
            init_count   <= init_count + 1'b1;
            init_timer   <= INIT_W'(T_RFC - 1);
          end
        end
        INIT_MODE: begin
          init_state <= INIT_SETTLE;
          init_timer <= INIT_W'(3);
        end
        INIT_SETTLE: begin
          init_state <= INIT_DONE;
          powered    <= 1'b1;
        end
        default: ;
      endcase
    end
    if (rst) begin
      init_state   <= INIT_POWER;
      init_timer   <= powered ? INIT_W'(T_RP) : INIT_W'(INIT_WAIT);
      init_expired <= 1'b0;
      init_count   <= '0;
      init_command <= NOP;
      init_all     <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    initialized <= !rst && (init_state == INIT_DONE);

  // stage B decoded for the bank table, one bank at a time
  logic       b_read, b_read_q, b_ref_q;
  logic [3:0] b_open, b_close;
  logic [12:0] b_row;

  assign b_read = initialized && !cmd_cs_n && {cmd_ras_n, cmd_cas_n, cmd_we_n} == RD;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      b_open[k]  <= initialized && !cmd_cs_n && {cmd_ras_n, cmd_cas_n, cmd_we_n} == ACT && cmd_ba == 2'(k);
      b_close[k] <= initialized && !cmd_cs_n && {cmd_ras_n, cmd_cas_n, cmd_we_n} == PRE &&
                    (cmd_a[10] || cmd_ba == 2'(k));
    end
    b_ref_q  <= initialized && !cmd_cs_n && {cmd_ras_n, cmd_cas_n, cmd_we_n} == REF;
    b_read_q <= b_read;
    b_row    <= cmd_a;
  end

  // bank table, written a cycle after stage B
  logic [3:0]       open;
  logic [3:0][12:0] open_row;
  logic [3:0][2:0]  act_wait, col_wait, pre_wait;
  logic [2:0]       wr_wait;
  logic [3:0]       ref_wait;

  function automatic logic [2:0] count_down(input logic [2:0] value);
    return (value == 3'd0) ? 3'd0 : value - 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      act_wait[k] <= count_down(act_wait[k]);
      col_wait[k] <= count_down(col_wait[k]);
      pre_wait[k] <= count_down(pre_wait[k]);
      if (b_open[k]) begin
        open[k]     <= 1'b1;
        open_row[k] <= b_row;
        col_wait[k] <= 3'(T_RCD - 3);
        pre_wait[k] <= 3'(T_RAS - 3);
      end
      if (b_close[k]) begin
        open[k]     <= 1'b0;
        act_wait[k] <= 3'(T_RP - 3);
      end
    end
    wr_wait  <= b_read_q ? 3'(RD_TO_WR - 3) : count_down(wr_wait);
    ref_wait <= b_ref_q ? 4'(T_RFC - 3) : (ref_wait == 4'd0) ? 4'd0 : ref_wait - 1'b1;
    if (rst) begin
      open     <= '0;
      act_wait <= '0;
      col_wait <= '0;
      pre_wait <= '0;
      wr_wait  <= '0;
      ref_wait <= '0;
    end
  end

  // row comparison against all four banks in one register stage
  logic [3:0] row_equal [0:2];

  always_ff @(posedge clk)
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 4; k++)
        row_equal[r][k] <= (open_row[k] == row[r]);

  // Slow path: what each requester could issue next cycle, assuming no
  // command this cycle. The fast path below corrects for this cycle's one.
  logic [2:0] quiet_line;
  logic       last_read, last_write;
  logic [2:0] ready_read, ready_write, ready_open, ready_close;
  logic [2:0] kind_column;
  logic [2:0][2:0]  kind_command;
  logic [2:0][12:0] kind_address;
  logic       ready_refresh, refresh_all;
  logic       quiet_slow, ref_free;

  assign quiet_slow = |quiet_line;
  assign ref_free   = (ref_wait <= 4'd1);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      logic is_open, is_match, free;
      is_open  = open[bank[r]];
      is_match = row_equal[r][bank[r]];
      free     = initialized && !quiet_slow && ref_free;

      ready_read[r]  <= free && is_open && is_match && (col_wait[bank[r]] <= 3'd1) && !write[r];
      ready_write[r] <= free && is_open && is_match && (col_wait[bank[r]] <= 3'd1) && write[r] &&
                        (wr_wait <= 3'd1) && !b_read && !b_read_q;
      ready_close[r] <= free && is_open && !is_match && (pre_wait[bank[r]] <= 3'd1);
      ready_open[r]  <= free && !is_open && (act_wait[bank[r]] <= 3'd1);

      kind_column[r] <= is_open && is_match;
      if (!is_open) begin
        kind_command[r] <= ACT;
        kind_address[r] <= row[r];
      end else if (!is_match) begin
        kind_command[r] <= PRE;
        kind_address[r] <= '0;
      end else begin
        kind_command[r] <= write[r] ? WR : RD;
        kind_address[r] <= '0;
      end
    end

    refresh_all   <= |open;
    ready_refresh <= initialized && !quiet_slow && ref_free &&
                     ((|open) ? &(~open | {pre_wait[3] <= 3'd1, pre_wait[2] <= 3'd1,
                                           pre_wait[1] <= 3'd1, pre_wait[0] <= 3'd1})
                              : &{act_wait[3] <= 3'd1, act_wait[2] <= 3'd1,
                                  act_wait[1] <= 3'd1, act_wait[0] <= 3'd1});
  end

  // fast path: priority and the go of the chosen requester
  logic       held;
  logic [3:0] held_who;
  logic       refresh_due;
  logic [3:0] order, chosen, go, fire;

  // The priority order is taken from the request flags of the cycle before,
  // so that the choice costs one LUT level. A request that has just been
  // served can then be chosen once more and waits a cycle with no command.
  always_ff @(posedge clk) begin
    order[REFRESH] <= refresh_due;
    order[CAPTURE] <= !refresh_due && (capture_urgent || (!request[HOST] && !request[LOADER]));
    order[HOST]    <= !refresh_due && !capture_urgent && request[HOST];
    order[LOADER]  <= !refresh_due && !capture_urgent && !request[HOST] && request[LOADER];
  end

  // kept as nets, as synthesis folded them into the choice on a longer path
  (* keep *) logic [2:0] go_column, go_change;
  (* keep *) logic       go_refresh;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      go_column[r] = ready[r] && !quiet_line[0] &&
                     (ready_read[r] || (ready_write[r] && !last_read));
      go_change[r] = ready[r] && !quiet_line[0] &&
                     ((ready_close[r] && !last_write) || ready_open[r]);
    end
    go_refresh = refresh_due && ready_refresh && !quiet_line[0] && !(refresh_all && last_write);
    go         = {go_refresh, go_column | go_change};

    chosen = held ? held_who : order;
    fire   = chosen & go;
    issue  = chosen[2:0] & go_column;
  end

  // The hold starts when a requester that is not held fires PRE or ACT, and
  // ends when the holder fires its column command or REF. Both are spelt out
  // per requester to keep the hold flag two levels behind the go.
  logic fire_any, fire_change, fire_read, fire_write;
  logic held_start, held_end, held_still;

  always_comb begin
    fire_any    = |fire;
    fire_change = |(chosen[2:0] & go_change) || fire[REFRESH];
    fire_read   = |(issue & ~write);
    fire_write  = |(issue & write);
    held_start  = |(order[2:0] & go_change) || (order[REFRESH] && go_refresh && refresh_all);
    held_end    = |(held_who[2:0] & go_column) || (held_who[REFRESH] && go_refresh && !refresh_all);
    held_still  = |(held_who & {refresh_due, request});
  end

  // grant hold and refresh timer
  localparam int REFI_W = $clog2(T_REFI + 1);

  logic [REFI_W-1:0] refresh_timer;

  always_ff @(posedge clk) begin
    quiet_line <= {quiet_line[1:0], fire_change};
    last_read  <= fire_read;
    last_write <= fire_write;
    held       <= held ? (!held_end && held_still) : held_start;
    held_who   <= held ? held_who : order;

    if (refresh_timer == '0) begin
      refresh_due   <= 1'b1;
      refresh_timer <= REFI_W'(T_REFI - 1);
    end else begin
      refresh_timer <= refresh_timer - 1'b1;
    end
    if (fire[REFRESH] && !refresh_all)
      refresh_due <= 1'b0;
    if (b_ref_q)
      refreshes <= refreshes + 1'b1;

    if (!initialized) begin
      quiet_line    <= '0;
      last_read     <= 1'b0;
      last_write    <= 1'b0;
      held          <= 1'b0;
      held_who      <= '0;
      refresh_due   <= 1'b0;
      refresh_timer <= REFI_W'(T_REFI - 1);
    end
    if (rst)
      refreshes <= '0;
  end

  // stage B
  logic [2:0]  command;
  logic [1:0]  fire_bank;
  logic [12:0] address;
  logic [15:0] data_out;

  // Everything but the chip select follows the chosen requester, which is
  // known before its go. Without a go the chip select keeps the rest unseen.
  always_comb begin
    command   = chosen[REFRESH] ? (refresh_all ? PRE : REF) : NOP;
    address   = {2'b00, chosen[REFRESH] && refresh_all, 10'd0};
    fire_bank = '0;
    data_out  = '0;
    for (int r = 0; r < 3; r++) begin
      command   = command & (chosen[r] ? kind_command[r] : 3'b111);
      address   = address | (chosen[r] ? (kind_column[r] ? {4'd0, column[r]} : kind_address[r]) : 13'd0);
      fire_bank = fire_bank | (chosen[r] ? bank[r] : 2'b00);
      data_out  = data_out | (chosen[r] ? write_data[r] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!initialized) begin
      cmd_cs_n                         <= !init_issue;
      {cmd_ras_n, cmd_cas_n, cmd_we_n} <= init_issue ? init_command : NOP;
      cmd_ba                           <= '0;
      cmd_a                            <= (init_command == MRS) ? MODE : {2'b00, init_all, 10'd0};
      cmd_dqm                          <= 2'b11;
      cmd_dq_oe                        <= 1'b0;
    end else begin
      cmd_cs_n                         <= !fire_any;
      {cmd_ras_n, cmd_cas_n, cmd_we_n} <= command;
      cmd_ba                           <= fire_bank;
      cmd_a                            <= address;
      cmd_dqm                          <= 2'b00;
      cmd_dq_oe                        <= fire_write;
    end
    cmd_dq  <= data_out;
    if (rst) begin
      cmd_cs_n  <= 1'b1;
      cmd_dq_oe <= 1'b0;
    end
  end

  // never in power-down
  assign cmd_cke = 1'b1;

`ifndef SYNTHESIS
  // Simulation check of the lagging lookups: an exact bank table, written
  // at every decision, must agree with each command that stage A issues.
  logic [3:0]       exact_open;
  logic [3:0][12:0] exact_row;

  always @(posedge clk) begin
    if (!initialized) begin
      exact_open <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (issue[r] && !(exact_open[bank[r]] && exact_row[bank[r]] == row[r]))
          $error("sdram_ctrl: column command of requester %0d to bank %0d row %0d, which is not open", r, bank[r], row[r]);
        if (fire[r] && !go_column[r] && kind_command[r] == ACT && exact_open[bank[r]])
          $error("sdram_ctrl: ACT of requester %0d to open bank %0d", r, bank[r]);
        if (fire[r] && !go_column[r] && kind_command[r] == PRE &&
            !(exact_open[bank[r]] && exact_row[bank[r]] != row[r]))
          $error("sdram_ctrl: PRE of requester %0d to bank %0d, which is closed or open on its row", r, bank[r]);
        if (fire[r] && !go_column[r] && kind_command[r] == ACT) begin
          exact_open[bank[r]] <= 1'b1;
          exact_row[bank[r]]  <= row[r];
        end
        if (fire[r] && !go_column[r] && kind_command[r] == PRE)
          exact_open[bank[r]] <= 1'b0;
      end
      if (fire[REFRESH] && refresh_all)
        exact_open <= '0;
      if (fire[REFRESH] && !refresh_all && exact_open != '0)
        $error("sdram_ctrl: REF with a bank open");
    end
  end

  // Simulation check of the grant hold: after a PRE or ACT no other
  // requester fires before the column command or REF that it opened for,
  // unless the holder has withdrawn its request.
  logic       change_open;
  logic [3:0] change_who;

  always @(posedge clk) begin
    if (!initialized) begin
      change_open <= 1'b0;
    end else begin
      if (change_open && (fire & ~change_who) != '0) begin
        $error("sdram_ctrl: grant moved from requester %b to %b before its column command", change_who, fire);
        $fatal(1, "FAIL sdram_ctrl: grant hold broken");
      end
      if (change_open && (change_who & {refresh_due, request}) == '0)
        change_open <= 1'b0;
      if ((fire[2:0] & go_change) != '0 || (fire[REFRESH] && refresh_all)) begin
        change_open <= 1'b1;
        change_who  <= fire;
      end else if (issue != '0 || (fire[REFRESH] && !refresh_all)) begin
        change_open <= 1'b0;
      end
    end
  end
`endif

  // read return: one tag per RD, moved along with the data
  logic [READ_DELAY:1][2:0] tag;

  always_ff @(posedge clk) begin
    tag[1] <= issue & ~write;
    for (int i = 2; i <= READ_DELAY; i++)
      tag[i] <= tag[i-1];
    read_data <= dq_in;
    if (rst)
      tag <= '0;
  end

  assign read_valid = tag[READ_DELAY];

endmodule
