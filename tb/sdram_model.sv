`timescale 1ns / 1ps

module sdram_model #(
  // figures of a 256 Mbit x16 part of the 166 MHz grade, in ns unless named in clocks
  parameter real T_CK_CL3   = 6.0,
  parameter real T_CK_CL2   = 7.5,
  parameter real T_CH       = 2.5,
  parameter real T_CL       = 2.5,
  parameter real T_AC_CL3   = 5.4,
  parameter real T_AC_CL2   = 6.0,
  parameter real T_OH       = 2.5,
  parameter real T_LZ       = 1.0,
  parameter real T_HZ       = 5.4,
  parameter real T_IS       = 1.5,
  parameter real T_IH       = 0.8,
  parameter real T_RCD      = 18.0,
  parameter real T_RP       = 18.0,
  parameter real T_RAS      = 42.0,
  parameter real T_RAS_MAX  = 120000.0,
  parameter real T_RC       = 60.0,
  parameter real T_RRD      = 12.0,
  parameter real T_RFC      = 60.0,
  parameter real T_WR       = 12.0,
  parameter int  T_MRD      = 2,
  parameter real T_REFI     = 7812.5,
  parameter int  POSTPONED  = 8,
  // the data sheets ask for 100 us, and testbenches shorten it
  parameter real T_INIT     = 100000.0,
  parameter int  INIT_REFRESHES = 2,
  // delay of the read data path, added to every output time
  parameter real T_FLIGHT   = 0.0,
  // bus turn-around checks, to be turned off when T_FLIGHT stands for a round trip
  parameter bit  CHECK_BUS  = 1'b1,
  parameter int  PRINT_LIMIT = 20
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [1:0]  dqm,
  inout  wire [15:0] dq
);

  localparam int BANKS   = 4;
  localparam int ROW_W   = 13;
  localparam int COL_W   = 9;
  localparam int DEPTH   = 1 << (2 + ROW_W + COL_W);
  localparam int PIPE    = 16;
  localparam real SLACK  = 0.001;

  // storage, indexed by {bank, row, column}
  logic [15:0] memory [0:DEPTH-1];

  int errors = 0;
  int clock_errors = 0;

  task automatic violation(input string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR sdram_model at %0.3f ns: %s", $realtime, text);
    if (errors == PRINT_LIMIT + 1)
      $display("ERROR sdram_model: further errors counted but not printed");
  endtask

  function automatic int index_of(input int bank, input int row, input int column);
    return (bank << (ROW_W + COL_W)) | (row << COL_W) | column;
  endfunction

  function automatic logic [15:0] peek(input int bank, input int row, input int column);
    return memory[index_of(bank, row, column)];
  endfunction

  task automatic poke(input int bank, input int row, input int column, input logic [15:0] value);
    memory[index_of(bank, row, column)] = value;
  endtask

  // mode register
  int  cas_latency = 0;
  int  burst_length = 1;
  bit  interleaved = 1'b0;
  bit  single_write = 1'b0;
  bit  mode_set = 1'b0;

  // bank table
  bit      bank_open [BANKS];
  int      open_row [BANKS];
  realtime act_time [BANKS];
  realtime pre_time [BANKS];
  realtime write_time [BANKS];
  bit      auto_pending [BANKS];
  realtime auto_time [BANKS];
  bit      ras_max_seen [BANKS];
  realtime last_act_any = -1.0e9;
  realtime ref_time = -1.0e9;
  longint  mrs_edge = -1000;

  // initialization
  realtime first_edge = -1.0;
  bit      pins_known = 1'b0;
  bit      precharged = 1'b0;
  int      init_refreshes = 0;
  bit      initialized = 1'b0;
  realtime init_time = -1.0;

  // refresh debt
  realtime next_refi = 0.0;
  int      owed = 0;

  // statistics
  longint edges = 0;
  longint read_beats = 0;
  longint write_beats = 0;
  longint activates = 0;
  longint precharges = 0;
  longint refreshes = 0;
  int     worst_owed = 0;

  initial
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b]    = 1'b0;
      open_row[b]     = 0;
      act_time[b]     = -1.0e9;
      pre_time[b]     = -1.0e9;
      write_time[b]   = -1.0e9;
      auto_pending[b] = 1'b0;
      auto_time[b]    = 0.0;
      ras_max_seen[b] = 1'b0;
    end

  // read pipeline, slot k launches its beat k edges from now
  bit          read_valid [PIPE];
  int          read_index [PIPE];

  initial
    for (int k = 0; k < PIPE; k++)
      read_valid[k] = 1'b0;
  bit          write_active = 1'b0;
  int          write_bank, write_row, write_start, write_beat;
  bit          write_auto = 1'b0;

  // Output driver. Contention shows only in four-state values, so the checks
  // are left out under Verilator.
`ifdef VERILATOR
  localparam bit BUS_CHECKS = 1'b0;
`else
  localparam bit BUS_CHECKS = CHECK_BUS;
`endif

  bit          launch_valid = 1'b0;
  logic [15:0] launch_data;
  logic [1:0]  launch_bytes = 2'b00;
  logic [1:0]  driven_bytes = 2'b00;
  logic [15:0] dq_out = 'x;
  logic [1:0]  prev_bytes = 2'b00;
  logic [15:0] prev_data;
  logic [1:0]  last_dqm = 2'b00;

  // The bus resolves in Verilator only when this driver sits in the top
  // module, so a testbench built with Verilator drives dq from driven_bytes
  // and dq_out itself.
`ifndef VERILATOR
  assign dq[7:0]  = driven_bytes[0] ? dq_out[7:0] : 8'hzz;
  assign dq[15:8] = driven_bytes[1] ? dq_out[15:8] : 8'hzz;
`endif

  function automatic logic [15:0] byte_mask(input logic [1:0] bytes);
    return {{8{bytes[1]}}, {8{bytes[0]}}};
  endfunction

  function automatic bit bytes_free(input logic [1:0] bytes);
    for (int k = 0; k < 16; k++)
      if (bytes[k / 8] && dq[k] !== 1'bz)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int latency();
    return cas_latency == 0 ? 3 : cas_latency;
  endfunction

  function automatic int burst_column(input int start, input int beat);
    int low;
    low = interleaved ? ((start ^ beat) & (burst_length - 1)) : ((start + beat) & (burst_length - 1));
    return (start & ~(burst_length - 1)) | low;
  endfunction

  // input setup and hold
  realtime control_change = -1.0e9;
  realtime address_change = -1.0e9;
  realtime data_change = -1.0e9;
  realtime edge_time = -1.0e9;
  realtime edge_before = 0.0;
  bit      edge_used_address = 1'b0;
  bit      edge_took_data = 1'b0;

  always @(cke or cs_n or ras_n or cas_n or we_n) begin
    control_change = $realtime;
    if (pins_known && $realtime - edge_time < T_IH - SLACK)
      violation($sformatf("control input hold, change %0.3f ns after the edge", $realtime - edge_time));
  end

  always @(ba or a) begin
    address_change = $realtime;
    if (edge_used_address && $realtime - edge_time < T_IH - SLACK)
      violation($sformatf("address input hold, change %0.3f ns after the edge", $realtime - edge_time));
  end

  // own driver changes are not input changes
  realtime own_change = -1.0;

  always @(dq or dqm) begin
    if (driven_bytes == 2'b00 && $realtime != own_change) begin
      data_change = $realtime;
      if (edge_took_data && $realtime - edge_time < T_IH - SLACK)
        violation($sformatf("data input hold, change %0.3f ns after the edge", $realtime - edge_time));
    end
  end

  // Output events run in their own processes, each one edge after another
  // at the edge's time plus its delay, so a board flight that pushes them
  // past the next edge keeps them in order.
  localparam int SNAPS = 8;

  realtime     snap_time [SNAPS];
  logic        snap_valid [SNAPS];
  logic [1:0]  snap_bytes [SNAPS];
  logic [15:0] snap_data [SNAPS];
  logic [1:0]  snap_prev_bytes [SNAPS];
  logic [15:0] snap_prev_data [SNAPS];

  longint lz_done = 0, oh_done = 0, ac_done = 0, hz_done = 0;

  always begin : turn_on_events
    int slot;
    logic [1:0] turn_on;
    wait (lz_done < edges);
    lz_done++;
    slot = int'(lz_done % longint'(SNAPS));
    if (snap_time[slot] + T_LZ + T_FLIGHT > $realtime)
      #(snap_time[slot] + T_LZ + T_FLIGHT - $realtime);
    turn_on = snap_valid[slot] ? snap_bytes[slot] & ~driven_bytes : 2'b00;
    if (turn_on != 2'b00) begin
      if (BUS_CHECKS && !bytes_free(turn_on))
        violation("data bus contention, DQ driven when the read output turns on");
      for (int k = 0; k < 2; k++)
        if (turn_on[k])
          dq_out[8*k +: 8] = 'x;
      driven_bytes = driven_bytes | turn_on;
    end
  end

  // the previous beat must still be on the wire when its hold time ends
  always begin : hold_events
    int slot;
    wait (oh_done < edges);
    oh_done++;
    slot = int'(oh_done % longint'(SNAPS));
    if (snap_time[slot] + T_OH + T_FLIGHT > $realtime)
      #(snap_time[slot] + T_OH + T_FLIGHT - $realtime);
    if (snap_prev_bytes[slot] != 2'b00) begin
      if (BUS_CHECKS && (dq & byte_mask(snap_prev_bytes[slot])) !== (snap_prev_data[slot] & byte_mask(snap_prev_bytes[slot])))
        violation("data bus contention, DQ differs from the read output");
      for (int k = 0; k < 2; k++)
        if (snap_prev_bytes[slot][k])
          dq_out[8*k +: 8] = 'x;
    end
  end

  always begin : access_events
    int  slot;
    real access;
    wait (ac_done < edges);
    ac_done++;
    slot = int'(ac_done % longint'(SNAPS));
    access = (cas_latency == 2 ? T_AC_CL2 : T_AC_CL3) + T_FLIGHT;
    if (snap_time[slot] + access > $realtime)
      #(snap_time[slot] + access - $realtime);
    if (snap_valid[slot])
      for (int k = 0; k < 2; k++)
        if (snap_bytes[slot][k])
          dq_out[8*k +: 8] = snap_data[slot][8*k +: 8];
  end

  always begin : turn_off_events
    int slot;
    logic [1:0] release_bytes;
    wait (hz_done < edges);
    hz_done++;
    slot = int'(hz_done % longint'(SNAPS));
    if (snap_time[slot] + T_HZ + T_FLIGHT > $realtime)
      #(snap_time[slot] + T_HZ + T_FLIGHT - $realtime);
    release_bytes = driven_bytes & ~(snap_valid[slot] ? snap_bytes[slot] : 2'b00);
    if (release_bytes != 2'b00) begin
      own_change = $realtime;
      driven_bytes = driven_bytes & ~release_bytes;
      #0.001;
      if (BUS_CHECKS && !bytes_free(release_bytes))
        violation("data bus contention, DQ driven while the read output was on");
    end
  end

  // clock period and pulse widths
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;
  bit      commanded = 1'b0;

  // The power-up wait starts again at a clock violation before the first
  // command, because the clock must be stable for the whole wait.
  task automatic clock_violation(input string text);
    clock_errors++;
    violation(text);
    if (!commanded)
      first_edge = -1.0;
  endtask

  always @(negedge clk) begin
    fall_time = $realtime;
    if (rise_time >= 0.0 && fall_time - rise_time < T_CH - SLACK)
      clock_violation($sformatf("clock high for %0.3f ns", fall_time - rise_time));
  end

  // command decode
  typedef enum int { NOP, ACT, RD, WR, PRE, REF, MRS, BST, UNKNOWN } command_t;

  function automatic string bank_text(input int b);
    return $sformatf("bank %0d", b);
  endfunction

  task automatic settle_auto_precharge(input realtime now);
    for (int b = 0; b < BANKS; b++)
      if (auto_pending[b] && now >= auto_time[b] - SLACK) begin
        auto_pending[b] = 1'b0;
        bank_open[b]    = 1'b0;
        pre_time[b]     = auto_time[b];
      end
  endtask

  task automatic check_since(input realtime now, input realtime since, input real limit, input string what);
    if (now - since < limit - SLACK)
      violation($sformatf("%s, %0.3f ns against %0.3f", what, now - since, limit));
  endtask

  task automatic check_refresh_debt(input realtime now);
    if (!initialized)
      return;
    while (now >= next_refi) begin
      owed++;
      next_refi += T_REFI;
      if (owed > worst_owed)
        worst_owed = owed;
      if (owed > POSTPONED)
        violation($sformatf("refresh overdue, %0d refreshes owed", owed));
    end
  endtask

  function automatic bit reading();
    for (int k = 0; k < PIPE; k++)
      if (read_valid[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // a read or write to a bank stops any burst in progress
  task automatic stop_bursts(input int edge_offset);
    for (int k = edge_offset; k < PIPE; k++)
      read_valid[k] = 1'b0;
    write_active = 1'b0;
  endtask

  task automatic finish_write_burst(input realtime now);
    if (write_auto) begin
      auto_pending[write_bank] = 1'b1;
      auto_time[write_bank]    = now + T_WR;
      if (auto_time[write_bank] < act_time[write_bank] + T_RAS)
        auto_time[write_bank] = act_time[write_bank] + T_RAS;
    end
    write_active = 1'b0;
  endtask

  task automatic take_write_beat(input realtime now, input logic [15:0] data, input logic [1:0] mask);
    int index;
    index = index_of(write_bank, write_row, burst_column(write_start, write_beat));
    if (BUS_CHECKS && driven_bytes != 2'b00)
      violation("data bus contention, write data while the read output is on");
    check_since(now, data_change, T_IS, "data input setup");
    for (int k = 0; k < 2; k++)
      if (!mask[k]) begin
        if ((^data[8*k +: 8]) === 1'bx)
          violation($sformatf("unknown write data %h at %s row %0d column %0d", data, bank_text(write_bank),
                              write_row, burst_column(write_start, write_beat)));
        memory[index][8*k +: 8] = data[8*k +: 8];
      end
    if ($isunknown(mask))
      violation("unknown DQM during a write");
    write_time[write_bank] = now;
    write_beats++;
    edge_took_data = 1'b1;
    write_beat++;
    if (write_beat == (single_write ? 1 : burst_length))
      finish_write_burst(now);
  endtask

  always @(posedge clk) begin : edge_step
    realtime  now;
    command_t command;
    int       bank, row, column;
    bit       auto;
    int       slot;
    logic [15:0] data_in;
    real      period_min;

    now = $realtime;
    edges++;

    if (fall_time >= 0.0 && now - fall_time < T_CL - SLACK)
      clock_violation($sformatf("clock low for %0.3f ns", now - fall_time));
    period_min = cas_latency == 2 ? T_CK_CL2 : T_CK_CL3;
    if (rise_time >= 0.0 && now - rise_time < period_min - SLACK)
      clock_violation($sformatf("clock period, %0.3f ns against %0.3f", now - rise_time, period_min));
    rise_time = now;
    if (first_edge < 0.0)
      first_edge = now;

    data_in    = dq;
    prev_bytes = launch_valid ? launch_bytes : 2'b00;
    prev_data  = launch_data;

    edge_time = now;
    edge_used_address = 1'b0;
    edge_took_data = 1'b0;
    settle_auto_precharge(now);
    check_refresh_debt(now);

    for (int b = 0; b < BANKS; b++)
      if (bank_open[b] && !ras_max_seen[b] && now - act_time[b] > T_RAS_MAX) begin
        ras_max_seen[b] = 1'b1;
        violation($sformatf("%s open longer than tRAS max", bank_text(b)));
      end

    if (!$isunknown({cke, cs_n, ras_n, cas_n, we_n}))
      pins_known = 1'b1;

    // decode
    if ($isunknown(cke)) begin
      command = pins_known ? UNKNOWN : NOP;
    end else if (!cke) begin
      command = NOP;
      if (precharged)
        violation("CKE low after initialization, power-down and self refresh are not modelled");
    end else if ($isunknown(cs_n)) begin
      command = pins_known ? UNKNOWN : NOP;
    end else if (cs_n) begin
      command = NOP;
    end else begin
      case ({ras_n, cas_n, we_n})
        3'b111:  command = NOP;
        3'b011:  command = ACT;
        3'b101:  command = RD;
        3'b100:  command = WR;
        3'b010:  command = PRE;
        3'b001:  command = REF;
        3'b000:  command = MRS;
        3'b110:  command = BST;
        default: command = UNKNOWN;
      endcase
    end

    if (command == UNKNOWN)
      violation("unknown value on a command input");

    if (command != NOP && command != UNKNOWN) begin
      check_since(now, control_change, T_IS, "control input setup");
      if (command == ACT || command == RD || command == WR || command == PRE || command == MRS) begin
        edge_used_address = 1'b1;
        check_since(now, address_change, T_IS, "address input setup");
        if ($isunknown(ba) || (command != PRE && $isunknown(a)) || (command == PRE && $isunknown(a[10])))
          violation("unknown address with a command");
      end
      if (now - ref_time < T_RFC - SLACK)
        violation($sformatf("command inside tRFC, %0.3f ns after the refresh", now - ref_time));
      if (edges - mrs_edge < longint'(T_MRD))
        violation($sformatf("command inside tMRD, %0d clocks after the mode register", edges - mrs_edge));
      if (now - first_edge < T_INIT - SLACK)
        violation("command inside the power-up wait");
      commanded = 1'b1;
    end

    bank   = int'(ba);
    row    = int'(a);
    column = int'(a[COL_W-1:0]);
    auto   = a[10];

    launch_valid = 1'b0;
    launch_bytes = 2'b00;

    case (command)
      ACT: begin
        if (!initialized)
          violation("activate before initialization");
        if (auto_pending[bank])
          violation($sformatf("activate of %s during auto precharge", bank_text(bank)));
        else if (bank_open[bank])
          violation($sformatf("activate of an open bank, %s", bank_text(bank)));
        check_since(now, pre_time[bank], T_RP, $sformatf("activate inside tRP of %s", bank_text(bank)));
        check_since(now, act_time[bank], T_RC, $sformatf("activate inside tRC of %s", bank_text(bank)));
        check_since(now, last_act_any, T_RRD, "activate inside tRRD");
        bank_open[bank]    = 1'b1;
        open_row[bank]     = row;
        act_time[bank]     = now;
        ras_max_seen[bank] = 1'b0;
        last_act_any       = now;
        activates++;
      end

      RD, WR: begin
        if (!initialized)
          violation("column command before initialization");
        if (auto_pending[bank])
          violation($sformatf("column command to %s during auto precharge", bank_text(bank)));
        else if (!bank_open[bank])
          violation({(command == RD) ? "read" : "write", " of an idle bank, ", bank_text(bank)});
        check_since(now, act_time[bank], T_RCD, $sformatf("column command inside tRCD of %s", bank_text(bank)));
        if (a[12:11] != 2'b00 || a[COL_W])
          violation("column address bits above the column set");

        // a new column command ends the bursts in flight
        if (write_active)
          finish_write_burst(now);
        if (command == RD) begin
          stop_bursts(latency() - 1);
          for (int k = 0; k < burst_length; k++) begin
            read_valid[latency() - 1 + k] = 1'b1;
            read_index[latency() - 1 + k] = index_of(bank, open_row[bank], burst_column(column, k));
          end
          if (auto) begin
            auto_pending[bank] = 1'b1;
            auto_time[bank]    = now + burst_length * (now - edge_before);
            if (auto_time[bank] < act_time[bank] + T_RAS)
              auto_time[bank] = act_time[bank] + T_RAS;
          end
        end else begin
          stop_bursts(0);
          write_active = 1'b1;
          write_bank   = bank;
          write_row    = open_row[bank];
          write_start  = column;
          write_beat   = 0;
          write_auto   = auto;
        end
      end

      PRE: begin
        for (int b = 0; b < BANKS; b++)
          if (auto || b == bank) begin
            if (auto_pending[b])
              violation($sformatf("precharge of %s during auto precharge", bank_text(b)));
            else if (bank_open[b]) begin
              check_since(now, act_time[b], T_RAS, $sformatf("precharge inside tRAS of %s", bank_text(b)));
              check_since(now, write_time[b], T_WR, $sformatf("precharge inside tWR of %s", bank_text(b)));
              bank_open[b] = 1'b0;
              pre_time[b]  = now;
            end else if (!auto)
              violation($sformatf("precharge of an idle bank, %s", bank_text(b)));
            if (write_active && write_bank == b)
              write_active = 1'b0;
          end
        if (auto)
          precharged = 1'b1;
        else if (!precharged)
          violation("precharge of one bank before the first precharge all");
        precharges++;
      end

      REF: begin
        if (!precharged)
          violation("refresh before the first precharge all");
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[b] || auto_pending[b])
            violation($sformatf("refresh with %s open", bank_text(b)));
          check_since(now, pre_time[b], T_RP, $sformatf("refresh inside tRP of %s", bank_text(b)));
        end
        ref_time = now;
        refreshes++;
        if (!initialized) begin
          init_refreshes++;
        end else if (owed > -POSTPONED) begin
          owed--;
        end
      end

      MRS: begin
        if (!precharged)
          violation("mode register before the first precharge all");
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[b] || auto_pending[b])
            violation($sformatf("mode register with %s open", bank_text(b)));
          check_since(now, pre_time[b], T_RP, $sformatf("mode register inside tRP of %s", bank_text(b)));
        end
        if (write_active || reading())
          violation("mode register during a burst");
        if (ba != 2'b00 || a[12:10] != 3'b000 || a[8:7] != 2'b00)
          violation($sformatf("reserved mode register setting, BA %b A %b", ba, a));
        case (a[6:4])
          3'd2: cas_latency = 2;
          3'd3: cas_latency = 3;
          default: violation($sformatf("reserved CAS latency code %0d", a[6:4]));
        endcase
        case (a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          default: violation($sformatf("unsupported burst length code %0d", a[2:0]));
        endcase
        interleaved  = a[3];
        single_write = a[9];
        mode_set     = 1'b1;
        mrs_edge     = edges;
      end

      BST: begin
        stop_bursts(latency() - 1);
        if (write_active)
          finish_write_burst(now);
      end

      default: ;
    endcase

    // initialization ends with the mode register and the refreshes
    if (!initialized && mode_set && init_refreshes >= INIT_REFRESHES) begin
      initialized = 1'b1;
      init_time   = now;
      next_refi   = now + T_REFI;
      owed        = 0;
    end

    // write beat of this edge
    if (write_active)
      take_write_beat(now, data_in, dqm);

    // read beat launched at this edge, masked by the DQM of the edge before
    if (read_valid[0]) begin
      launch_valid = 1'b1;
      launch_bytes = ~last_dqm;
      launch_data  = memory[read_index[0]];
      read_beats++;
    end
    for (int k = 0; k < PIPE - 1; k++) begin
      read_valid[k] = read_valid[k + 1];
      read_index[k] = read_index[k + 1];
    end
    read_valid[PIPE - 1] = 1'b0;
    if (!launch_valid)
      launch_bytes = 2'b00;

    slot = int'(edges % longint'(SNAPS));
    snap_time[slot]       = now;
    snap_valid[slot]      = launch_valid;
    snap_bytes[slot]      = launch_bytes;
    snap_data[slot]       = launch_data;
    snap_prev_bytes[slot] = prev_bytes;
    snap_prev_data[slot]  = prev_data;

    last_dqm    = dqm;
    edge_before = now;
  end

  task automatic final_check();
    check_refresh_debt($realtime);
  endtask

endmodule
