module flash_updater
  import board_pkg::*;
#(
  parameter int          HALF        = 2,
  parameter int          GAP         = 8,
  parameter int          BUSY_LIMIT  = 375_000_000,
  parameter logic [23:0] UPDATE_BASE = 24'h400000,
  parameter logic [23:0] RECORD_BASE = 24'h800000,
  parameter logic [23:0] CAL_BASE    = 24'h810000,
  parameter logic [7:0]  ID_CAPACITY = 8'h18
) (
  input  logic                           eth_clk,
  input  logic                           eth_rst,

  input  logic                           eth_reg_valid,
  input  logic                           eth_reg_write,
  input  logic [REG_ADDR_W-1:0]          eth_reg_addr,
  input  logic [31:0]                    eth_reg_wdata,
  output logic                           eth_reg_hit,
  output logic [31:0]                    eth_reg_rdata,

  // boot control, through the crossings of flash_unit
  input  logic                           boot_req,
  input  logic [1:0]                     boot_op,
  input  logic [2:0]                     boot_arg,
  output logic                           boot_ack,
  output logic                           boot_ok,
  output logic [3:0]                     boot_attempts,
  input  logic                           hold,
  output logic                           flash_ready,
  output logic                           flash_ok,
  output logic                           flash_quiet,
  input  logic [31:0]                    boot_status,
  input  logic [31:0]                    boot_watchdog,
  output logic                           reboot_toggle,

  output logic [NUM_LINKS-1:0][4:0]      cal_phase,
  output logic [NUM_LINKS-1:0]           cal_valid,
  output logic                           cal_done,

  output logic                           flash_sck,
  output logic                           flash_cs_n,
  output logic                           flash_mosi,
  input  logic                           flash_miso
);

  localparam logic [19:0] ADDR_COMMAND  = 20'h07200;
  localparam logic [19:0] ADDR_ADDRESS  = 20'h07201;
  localparam logic [19:0] ADDR_STATUS   = 20'h07202;
  localparam logic [19:0] ADDR_ID       = 20'h07203;
  localparam logic [19:0] ADDR_COUNTS   = 20'h07204;
  localparam logic [19:0] ADDR_CAL      = 20'h07208;
  localparam logic [19:0] ADDR_BUFFER   = 20'h07400;
  localparam logic [19:0] ADDR_BOOT     = 20'h07800;
  localparam logic [19:0] ADDR_WATCHDOG = 20'h07801;
  localparam logic [19:0] ADDR_REBOOT   = 20'h07802;

  localparam logic [31:0] REBOOT_KEY    = 32'hB007_0001;

  localparam logic [2:0] CMD_READ_ID   = 3'd1;
  localparam logic [2:0] CMD_STATUS    = 3'd2;
  localparam logic [2:0] CMD_WREN      = 3'd3;
  localparam logic [2:0] CMD_ERASE     = 3'd4;
  localparam logic [2:0] CMD_PROGRAM   = 3'd5;
  localparam logic [2:0] CMD_READ      = 3'd6;

  localparam logic [1:0] BOOT_COUNT    = 2'd2;
  localparam logic [1:0] BOOT_CLEAR    = 2'd3;

  localparam logic [7:0] OP_WREN = 8'h06;
  localparam logic [7:0] OP_RDSR = 8'h05;
  localparam logic [7:0] OP_RDID = 8'h9F;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_PP   = 8'h02;
  localparam logic [7:0] OP_SE   = 8'hD8;

  localparam int CAL_BYTES = 4 * NUM_LINKS;
  localparam int POLL_W    = $clog2(BUSY_LIMIT + 1);

  typedef enum logic [2:0] {IDLE, WREN, MAIN, POLL, FINISH} step_t;
  typedef enum logic [2:0] {START_POLL, START_ID, START_CAL, HOST, BOOT} kind_t;

  // crossings from ref_clk
  logic boot_req_s, hold_s;

  sync_level #(.STAGES(2)) u_boot_req (.clk(eth_clk), .d(boot_req), .q(boot_req_s));
  sync_level #(.STAGES(2)) u_hold     (.clk(eth_clk), .d(hold),     .q(hold_s));

  // job
  step_t       step;
  kind_t       kind;
  logic        issued;
  logic        job_main, job_poll;
  logic [7:0]  main_opcode;
  logic        main_with_address;
  logic [23:0] main_address;
  logic [8:0]  main_count;
  logic        main_in;
  logic [2:0]  host_code;
  logic        start_done;
  logic        timeout;
  logic [POLL_W-1:0] poll_cycles;

  // transaction engine
  logic        spi_start, spi_ready, spi_done;
  logic [7:0]  spi_opcode;
  logic        spi_with_address;
  logic [23:0] spi_address;
  logic [8:0]  spi_count;
  logic        spi_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  out_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  in_index;
  logic [7:0]  out_byte, in_byte;
  logic        in_valid;

  always_comb begin
    spi_opcode       = main_opcode;
    spi_with_address = main_with_address;
    spi_address      = main_address;
    spi_count        = main_count;
    spi_in           = main_in;
    case (step)
      WREN: begin
        spi_opcode       = OP_WREN;
        spi_with_address = 1'b0;
        spi_count        = 9'd0;
        spi_in           = 1'b0;
      end
      POLL: begin
        spi_opcode       = OP_RDSR;
        spi_with_address = 1'b0;
        spi_count        = 9'd1;
        spi_in           = 1'b1;
      end
      default: ;
    endcase
  end

  assign spi_start = (step == WREN || step == MAIN || step == POLL) && !issued && spi_ready;

  flash_spi #(
    .HALF (HALF),
    .GAP  (GAP)
  ) u_spi (
    .clk          (eth_clk),
    .rst          (eth_rst),
    .start        (spi_start),
    .opcode       (spi_opcode),
    .with_address (spi_with_address),
    .address      (spi_address),
    .data_count   (spi_count),
    .data_in      (spi_in),
    .ready        (spi_ready),
    .done         (spi_done),
    .out_index    (out_index),
    .out_byte     (out_byte),
    .in_valid     (in_valid),
    .in_index     (in_index),
    .in_byte      (in_byte),
    .sck          (flash_sck),
    .cs_n         (flash_cs_n),
    .mosi         (flash_mosi),
    .miso         (flash_miso)
  );

  // register request, one stage
  logic                  valid_q, write_q;
  logic [REG_ADDR_W-1:0] addr_q;
  logic [31:0]           wdata_q;

  always_ff @(posedge eth_clk) begin
    valid_q <= eth_reg_valid && !eth_rst;
    write_q <= eth_reg_write;
    addr_q  <= eth_reg_addr;
    wdata_q <= eth_reg_wdata;
  end

  // page buffer, big-endian words
  logic [31:0] buffer [0:63];
  logic [31:0] buffer_q;
  logic [5:0]  buffer_read_address;
  logic        buffer_write;
  logic [5:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic [23:0] assembled;
  logic        buffer_locked, buffer_locked_q;
  logic        host_buffer_write;

  assign buffer_locked = step != IDLE && kind == HOST && (host_code == CMD_PROGRAM || host_code == CMD_READ);
  assign buffer_read_address = buffer_locked ? out_index[7:2] : eth_reg_addr[5:0];

  always_comb begin
    buffer_write         = host_buffer_write;
    buffer_write_address = addr_q[5:0];
    buffer_write_data    = wdata_q;
    if (buffer_locked) begin
      buffer_write         = in_valid && in_index[1:0] == 2'd3 && main_in;
      buffer_write_address = in_index[7:2];
      buffer_write_data    = {assembled, in_byte};
    end
  end

  always_ff @(posedge eth_clk) begin
    if (buffer_write)
      buffer[buffer_write_address] <= buffer_write_data;
    buffer_q <= buffer[buffer_read_address];
    buffer_locked_q <= buffer_locked;
    if (in_valid)
      assembled <= {assembled[15:0], in_byte};
  end

  // a boot record mark is a single zero byte
  always_comb
    case (out_index[1:0])
      2'd0:    out_byte = kind == HOST ? buffer_q[31:24] : 8'h00;
      2'd1:    out_byte = kind == HOST ? buffer_q[23:16] : 8'h00;
      2'd2:    out_byte = kind == HOST ? buffer_q[15:8] : 8'h00;
      default: out_byte = kind == HOST ? buffer_q[7:0] : 8'h00;
    endcase

  // decode
  logic in_flash_regs, in_buffer, in_boot_regs;
  logic command_write, host_accept, host_refuse, host_start;
  logic boot_start;
  logic engine_free;
  logic [2:0] requested;
  logic region_ok;
  logic [23:0] flash_address;

  assign in_flash_regs = addr_q[19:8] == ADDR_COMMAND[19:8];
  assign in_buffer     = addr_q[19:6] == ADDR_BUFFER[19:6];
  assign in_boot_regs  = addr_q[19:8] == ADDR_BOOT[19:8];

  assign engine_free   = step == IDLE && start_done && !issued;
  assign boot_start    = engine_free && boot_req_s && !boot_ack;
  assign command_write = valid_q && write_q && addr_q == ADDR_COMMAND;
  assign host_accept   = command_write && engine_free && !(boot_req_s && !boot_ack) && !hold_s;
  assign requested     = wdata_q[2:0];

  // The golden region is refused here, before any byte reaches the flash,
  // for every command that can change the array.
  always_comb
    case (requested)
      CMD_ERASE:   region_ok = flash_address >= UPDATE_BASE;
      CMD_PROGRAM: region_ok = {flash_address[23:8], 8'h00} >= UPDATE_BASE;
      CMD_READ_ID, CMD_STATUS, CMD_WREN, CMD_READ:
                   region_ok = 1'b1;
      default:     region_ok = 1'b0;
    endcase

  assign host_refuse = host_accept && !region_ok;
  assign host_start  = host_accept && region_ok;
  assign host_buffer_write = valid_q && write_q && in_buffer && !buffer_locked && !buffer_locked_q;

  // registers and answers
  logic [23:0] flash_id;
  logic [7:0]  flash_status;
  logic        done, refused, id_ok;
  logic [15:0] commands_done, commands_refused;
  logic [NUM_LINKS-1:0][4:0] cal_read;
  logic [2:0]  last_command;
  logic        next_hit, answer;
  logic [31:0] next_rdata;
  // The toggle has no reset, because a reset that returned it to zero would
  // read as a reboot request in ref_clk.
  /* verilator lint_off PROCASSINIT */
  logic        reboot_toggle_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign reboot_toggle = reboot_toggle_q;

  always_comb begin
    next_hit   = 1'b0;
    next_rdata = '0;
    if (valid_q) begin
      if (in_flash_regs) begin
        case (addr_q)
          ADDR_COMMAND: begin
            next_hit   = !write_q || host_accept;
            next_rdata = {29'd0, last_command};
          end
          ADDR_ADDRESS: begin
            next_hit   = 1'b1;
            next_rdata = {8'd0, flash_address};
          end
          ADDR_STATUS: begin
            next_hit   = !write_q;
            next_rdata = {13'd0, last_command, flash_status, 1'b0, hold_s, id_ok, start_done, timeout, refused,
                          done, !engine_free};
          end
          ADDR_ID: begin
            next_hit   = !write_q;
            next_rdata = {8'd0, flash_id};
          end
          ADDR_COUNTS: begin
            next_hit   = !write_q;
            next_rdata = {commands_refused, commands_done};
          end
          default:
            for (int n = 0; n < NUM_LINKS; n++)
              if (addr_q == ADDR_CAL + 20'(n)) begin
                next_hit   = !write_q;
                next_rdata = {26'd0, cal_valid[n], cal_read[n]};
              end
        endcase
      end else if (in_buffer) begin
        // the word was read a cycle earlier, so the lock of that cycle counts too
        next_hit   = !buffer_locked && !buffer_locked_q;
        next_rdata = buffer_q;
      end else if (in_boot_regs) begin
        case (addr_q)
          ADDR_BOOT: begin
            next_hit   = !write_q;
            next_rdata = boot_status;
          end
          ADDR_WATCHDOG: begin
            next_hit   = !write_q;
            next_rdata = boot_watchdog;
          end
          ADDR_REBOOT:
            next_hit   = 1'b1;
          default: ;
        endcase
      end
    end
  end

  // the data are zero without a hit, because the answers of all units are ORed
  assign answer = next_hit && !eth_rst;

  always_ff @(posedge eth_clk) begin
    eth_reg_hit   <= answer;
    eth_reg_rdata <= answer ? next_rdata : '0;

    if (valid_q && write_q && addr_q == ADDR_ADDRESS)
      flash_address <= wdata_q[23:0];
    if (valid_q && write_q && addr_q == ADDR_REBOOT && wdata_q == REBOOT_KEY)
      reboot_toggle_q <= !reboot_toggle_q;

    if (eth_rst)
      flash_address <= '0;
  end

  // sequencer
  task automatic begin_job(input kind_t job_kind, input logic wren, input logic main, input logic poll,
                           input logic [7:0] opcode, input logic with_address, input logic [23:0] address,
                           input logic [8:0] count, input logic receive);
    kind              <= job_kind;
    job_main          <= main;
    job_poll          <= poll;
    main_opcode       <= opcode;
    main_with_address <= with_address;
    main_address      <= address;
    main_count        <= count;
    main_in           <= receive;
    timeout           <= 1'b0;
    poll_cycles       <= '0;
    if (wren)
      step <= WREN;
    else if (main)
      step <= MAIN;
    else
      step <= POLL;
  endtask

  logic [7:0] cal_bytes [CAL_BYTES];
  logic       record_run;
  logic [3:0] record_count;

  always_ff @(posedge eth_clk) begin
    if (spi_start)
      issued <= 1'b1;
    if (spi_done)
      issued <= 1'b0;

    // incoming bytes
    if (in_valid) begin
      case (main_opcode)
        OP_RDID: flash_id <= {flash_id[15:0], in_byte};
        OP_READ:
          if (kind == START_CAL && in_index < 9'(CAL_BYTES))
            cal_bytes[in_index[3:0]] <= in_byte;
          else if (kind == BOOT && in_byte != 8'hFF && record_run)
            record_count <= record_count + 1'b1;
          else if (kind == BOOT)
            record_run <= 1'b0;
        default: ;
      endcase
      if (step == POLL || main_opcode == OP_RDSR)
        flash_status <= in_byte;
    end

    case (step)
      IDLE:
        if (!start_done && !issued) begin
          begin_job(START_POLL, 1'b0, 1'b0, 1'b1, OP_RDSR, 1'b0, 24'd0, 9'd0, 1'b0);
        end else if (boot_start) begin
          record_run   <= 1'b1;
          record_count <= '0;
          case (boot_op)
            BOOT_COUNT: begin_job(BOOT, 1'b1, 1'b1, 1'b1, OP_PP, 1'b1, RECORD_BASE + 24'(boot_arg), 9'd1, 1'b0);
            BOOT_CLEAR: begin_job(BOOT, 1'b1, 1'b1, 1'b1, OP_SE, 1'b1, RECORD_BASE, 9'd0, 1'b0);
            default:    begin_job(BOOT, 1'b0, 1'b1, 1'b0, OP_READ, 1'b1, RECORD_BASE, 9'd8, 1'b1);
          endcase
        end else if (host_start) begin
          host_code <= requested;
          case (requested)
            CMD_READ_ID: begin_job(HOST, 1'b0, 1'b1, 1'b0, OP_RDID, 1'b0, 24'd0, 9'd3, 1'b1);
            CMD_STATUS:  begin_job(HOST, 1'b0, 1'b1, 1'b0, OP_RDSR, 1'b0, 24'd0, 9'd1, 1'b1);
            CMD_WREN:    begin_job(HOST, 1'b1, 1'b0, 1'b0, OP_WREN, 1'b0, 24'd0, 9'd0, 1'b0);
            CMD_ERASE:   begin_job(HOST, 1'b1, 1'b1, 1'b1, OP_SE, 1'b1, flash_address, 9'd0, 1'b0);
            CMD_PROGRAM: begin_job(HOST, 1'b1, 1'b1, 1'b1, OP_PP, 1'b1, {flash_address[23:8], 8'h00}, 9'd256,
                                   1'b0);
            default:     begin_job(HOST, 1'b0, 1'b1, 1'b0, OP_READ, 1'b1, {flash_address[23:8], 8'h00}, 9'd256,
                                   1'b1);
          endcase
        end

      WREN:
        if (spi_done) begin
          if (job_main)
            step <= MAIN;
          else if (job_poll)
            step <= POLL;
          else
            step <= FINISH;
        end

      MAIN:
        if (spi_done) begin
          if (job_poll)
            step <= POLL;
          else
            step <= FINISH;
        end

      // status read again until the device is ready, at most BUSY_LIMIT cycles
      POLL: begin
        poll_cycles <= poll_cycles + 1'b1;
        if (spi_done) begin
          if (!flash_status[0])
            step <= FINISH;
          else if (poll_cycles >= POLL_W'(BUSY_LIMIT)) begin
            timeout <= 1'b1;
            step    <= FINISH;
          end
        end
      end

      FINISH: begin
        step <= IDLE;
        case (kind)
          START_POLL:
            if (timeout)
              start_done <= 1'b1;
            else
              begin_job(START_ID, 1'b0, 1'b1, 1'b0, OP_RDID, 1'b0, 24'd0, 9'd3, 1'b1);
          START_ID:
            if (flash_id != 24'h000000 && flash_id != 24'hFFFFFF && flash_id[7:0] == ID_CAPACITY) begin
              id_ok <= 1'b1;
              begin_job(START_CAL, 1'b0, 1'b1, 1'b0, OP_READ, 1'b1, CAL_BASE, 9'(CAL_BYTES), 1'b1);
            end else
              start_done <= 1'b1;
          START_CAL:
            start_done <= 1'b1;
          BOOT: begin
            boot_ack      <= 1'b1;
            boot_ok       <= !timeout;
            boot_attempts <= record_count;
          end
          default: begin
            done          <= 1'b1;
            commands_done <= commands_done + 1'b1;
          end
        endcase
      end

      default:
        step <= IDLE;
    endcase

    if (host_start) begin
      done         <= 1'b0;
      refused      <= 1'b0;
      last_command <= requested;
    end
    if (host_refuse) begin
      done             <= 1'b1;
      refused          <= 1'b1;
      last_command     <= requested;
      commands_refused <= commands_refused + 1'b1;
    end

    if (!boot_req_s)
      boot_ack <= 1'b0;

    if (eth_rst) begin
      step             <= IDLE;
      kind             <= START_POLL;
      issued           <= 1'b0;
      start_done       <= 1'b0;
      timeout          <= 1'b0;
      id_ok            <= 1'b0;
      done             <= 1'b0;
      refused          <= 1'b0;
      last_command     <= '0;
      host_code        <= '0;
      commands_done    <= '0;
      commands_refused <= '0;
      boot_ack         <= 1'b0;
      flash_id         <= '0;
      flash_status     <= '0;
    end
  end

  // Calibration words, marker 0xCA, link number, phase, complement of the
  // phase. FLASH_CAL shows the phase byte as read, but only a valid word
  // gives the links a phase other than 0.
  logic [NUM_LINKS-1:0] word_valid;

  always_comb
    for (int n = 0; n < NUM_LINKS; n++)
      word_valid[n] = id_ok && cal_bytes[4*n] == 8'hCA && cal_bytes[4*n+1] == 8'(n) &&
                      cal_bytes[4*n+3] == ~cal_bytes[4*n+2] && cal_bytes[4*n+2] <= 8'd13;

  always_ff @(posedge eth_clk) begin
    cal_done <= start_done;
    if (!cal_done && start_done)
      for (int n = 0; n < NUM_LINKS; n++) begin
        cal_valid[n] <= word_valid[n];
        cal_read[n]  <= id_ok ? cal_bytes[4*n+2][4:0] : 5'd0;
        cal_phase[n] <= word_valid[n] ? cal_bytes[4*n+2][4:0] : 5'd0;
      end
    if (eth_rst) begin
      cal_done  <= 1'b0;
      cal_valid <= '0;
      cal_read  <= '0;
      cal_phase <= '0;
    end
  end

  assign flash_ready = start_done;
  assign flash_ok    = id_ok;
  assign flash_quiet = hold_s && engine_free;

endmodule
