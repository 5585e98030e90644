module boot_control #(
  parameter bit GOLDEN       = 1'b0,
  parameter int MAX_ATTEMPTS = 3,
  parameter int WATCHDOG     = 125_000_000,
  parameter int REBOOT_WAIT  = 75_000_000
) (
  input  logic        ref_clk,
  input  logic        ref_rst,

  // levels from other domains
  input  logic        local_locked,
  input  logic        eth_locked,
  input  logic        checks_ok,
  input  logic        flash_ready,
  input  logic        flash_ok,
  input  logic        flash_quiet,
  input  logic        reboot_toggle,

  // boot record operations, four-phase handshake with the updater
  output logic        boot_req,
  output logic [1:0]  boot_op,
  output logic [2:0]  boot_arg,
  input  logic        boot_ack,
  input  logic        boot_ok,
  input  logic [3:0]  boot_attempts,
  output logic        hold,

  // status snapshot, stable from a toggle until its acknowledge
  output logic [63:0] status_word,
  output logic        status_toggle,
  input  logic        status_ack,

  output logic        reboot_n
);

  localparam int WATCHDOG_W = $clog2(WATCHDOG + 1);
  localparam int QUIESCE_W  = $clog2(REBOOT_WAIT + 1);

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_COUNT = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  typedef enum logic [3:0] {
    START        = 4'd0,
    READ         = 4'd1,
    COUNT        = 4'd2,
    STAY         = 4'd3,
    WAIT_HEALTHY = 4'd4,
    CLEAR        = 4'd5,
    HEALTHY      = 4'd6,
    FAILED       = 4'd7,
    QUIESCE      = 4'd8,
    REBOOT       = 4'd9
  } state_t;

  // power-on reset from the configuration values
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_on = 4'hF;
  logic       reboot_q = 1'b1;
  logic       status_toggle_q = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       rst;

  always_ff @(posedge ref_clk)
    power_on <= ref_rst ? 4'hF : {power_on[2:0], 1'b0};

  assign rst = power_on[3];

  logic local_s, eth_s, checks_s, ready_s, ok_s, quiet_s, ack_s, reboot_s, status_ack_s;

  sync_level #(.STAGES(2)) u_local  (.clk(ref_clk), .d(local_locked),  .q(local_s));
  sync_level #(.STAGES(2)) u_eth    (.clk(ref_clk), .d(eth_locked),    .q(eth_s));
  sync_level #(.STAGES(2)) u_checks (.clk(ref_clk), .d(checks_ok),     .q(checks_s));
  sync_level #(.STAGES(2)) u_ready  (.clk(ref_clk), .d(flash_ready),   .q(ready_s));
  sync_level #(.STAGES(2)) u_ok     (.clk(ref_clk), .d(flash_ok),      .q(ok_s));
  sync_level #(.STAGES(2)) u_quiet  (.clk(ref_clk), .d(flash_quiet),   .q(quiet_s));
  sync_level #(.STAGES(2)) u_ack    (.clk(ref_clk), .d(boot_ack),      .q(ack_s));
  sync_level #(.STAGES(2)) u_reboot (.clk(ref_clk), .d(reboot_toggle), .q(reboot_s));
  sync_level #(.STAGES(2)) u_status (.clk(ref_clk), .d(status_ack),    .q(status_ack_s));

  state_t      state;
  logic        got;
  logic        result_ok;
  logic [3:0]  attempts;
  logic        fallback, error, expired;
  logic [WATCHDOG_W-1:0] watchdog_count;
  logic [QUIESCE_W-1:0]  quiesce_count;
  logic        reboot_seen, reboot_request;
  logic        healthy_inputs;
  logic        answered;

  assign reboot_request = reboot_s != reboot_seen;
  assign healthy_inputs = local_s && eth_s && checks_s && ready_s && ok_s;
  assign answered       = got && !ack_s;

  assign reboot_n = reboot_q;

  always_ff @(posedge ref_clk) begin
    reboot_seen <= reboot_s;

    // request and answer
    if ((state == READ || state == COUNT || state == CLEAR) && !boot_req && !got && !ack_s)
      boot_req <= 1'b1;
    if (boot_req && ack_s) begin
      boot_req  <= 1'b0;
      got       <= 1'b1;
      result_ok <= boot_ok;
      if (state == READ)
        attempts <= boot_attempts;
    end
    if (answered)
      got <= 1'b0;

    case (state)
      START:
        if (!GOLDEN)
          state <= WAIT_HEALTHY;
        else if (ready_s) begin
          if (ok_s)
            state <= READ;
          else
            state <= STAY;
          error <= !ok_s;
        end

      READ: begin
        boot_op  <= OP_READ;
        boot_arg <= '0;
        if (answered) begin
          fallback <= result_ok && attempts >= 4'(MAX_ATTEMPTS);
          error    <= !result_ok;
          if (result_ok && attempts < 4'(MAX_ATTEMPTS))
            state <= COUNT;
          else
            state <= STAY;
        end
      end

      // the attempt is in the record before the reboot
      COUNT: begin
        boot_op  <= OP_COUNT;
        boot_arg <= attempts[2:0];
        if (answered) begin
          error <= !result_ok;
          if (result_ok) begin
            attempts <= attempts + 1'b1;
            state    <= QUIESCE;
          end else
            state    <= STAY;
        end
      end

      STAY:
        if (reboot_request)
          state <= READ;

      // a failed identification shows in the status, and the watchdog ends the wait
      WAIT_HEALTHY: begin
        if (ready_s)
          error <= !ok_s;
        if (healthy_inputs)
          state <= CLEAR;
      end

      CLEAR: begin
        boot_op  <= OP_CLEAR;
        boot_arg <= '0;
        if (answered) begin
          error <= !result_ok;
          if (result_ok)
            state <= HEALTHY;
          else
            state <= FAILED;
        end
      end

      HEALTHY:
        if (reboot_request)
          state <= QUIESCE;

      FAILED: ;

      // no new flash command, and the last one finished, before the reboot
      QUIESCE: begin
        quiesce_count <= quiesce_count + 1'b1;
        if (quiet_s || quiesce_count >= QUIESCE_W'(REBOOT_WAIT))
          state <= REBOOT;
      end

      REBOOT:
        reboot_q <= 1'b0;

      default:
        state <= START;
    endcase

    // watchdog of the update image, stopped only by a healthy report
    if (!GOLDEN && state != HEALTHY && state != QUIESCE && state != REBOOT) begin
      watchdog_count <= watchdog_count + 1'b1;
      if (watchdog_count >= WATCHDOG_W'(WATCHDOG - 1)) begin
        expired  <= 1'b1;
        boot_req <= 1'b0;
        state    <= QUIESCE;
      end
    end

    if (rst) begin
      state          <= START;
      boot_req       <= 1'b0;
      boot_op        <= '0;
      boot_arg       <= '0;
      got            <= 1'b0;
      result_ok      <= 1'b0;
      attempts       <= '0;
      fallback       <= 1'b0;
      error          <= 1'b0;
      expired        <= 1'b0;
      watchdog_count <= '0;
      quiesce_count  <= '0;
      reboot_q       <= 1'b1;
    end
  end

  assign hold = state == QUIESCE || state == REBOOT;

  // status snapshot for the registers
  logic [31:0] status;

  assign status_toggle = status_toggle_q;

  assign status = {14'd0, hold, expired, ok_s, checks_s, eth_s, local_s, attempts, error, fallback,
                   state == HEALTHY, GOLDEN, state};

  always_ff @(posedge ref_clk)
    if (status_toggle_q == status_ack_s) begin
      status_word     <= {32'(watchdog_count), status};
      status_toggle_q <= !status_toggle_q;
    end

endmodule
