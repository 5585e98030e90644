module fit_regs
  import board_pkg::*;
  import fit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_cfg,
  input  logic                          rst_loss,
  input  logic                          fit_held,
  input  logic                          boundary,
  input  logic [1:0]                    phase,

  input  logic                          bus_valid,
  input  logic                          bus_write,
  input  logic [REG_ADDR_W-1:0]         bus_addr,
  input  logic [31:0]                   bus_wdata,
  output logic                          bus_hit,
  output logic [31:0]                   bus_rdata,

  output logic                          enable,

  // counter steps from the request side
  input  logic                          count_step,
  input  logic [4:0]                    launched_step,
  input  logic [4:0]                    deferred_step,
  input  logic [4:0]                    dropped_step,
  input  logic [4:0]                    unfitted_step,
  input  logic                          idle,

  // finished fits, fit registers sampled at the crossing boundary
  input  logic [3:0]                    result_valid,
  input  logic [3:0]                    result_ok,
  input  logic [3:0]                    result_late,
  input  logic [3:0][4:0]               result_channel,
  input  logic [3:0][XING_W-1:0]        result_crossing,
  input  logic [3:0][23:0]              result_energy,
  input  logic [3:0][15:0]              result_time,

  // gain factors and table writes for the fit domain, held for a crossing
  output logic                          kappa_we,
  output logic [4:0]                    kappa_channel,
  output logic [1:0]                    kappa_gain,
  output logic [16:0]                   kappa_data,
  output logic                          table_we,
  output logic [1:0]                    table_select,
  output logic [9:0]                    table_addr,
  output logic [191:0]                  table_data,
  output logic                          start_we,
  output logic [10:0]                   start_waddr,
  output logic [7:0]                    start_wdata
);

  localparam logic [REG_ADDR_W-1:0] ADDR_CTRL     = 20'h05000;
  localparam logic [REG_ADDR_W-1:0] ADDR_LAUNCHED = 20'h05001;
  localparam logic [REG_ADDR_W-1:0] ADDR_DEFERRED = 20'h05002;
  localparam logic [REG_ADDR_W-1:0] ADDR_DROPPED  = 20'h05003;
  localparam logic [REG_ADDR_W-1:0] ADDR_UNFITTED = 20'h05004;
  localparam logic [REG_ADDR_W-1:0] ADDR_LATE_NEXT = 20'h05005;
  localparam logic [REG_ADDR_W-1:0] ADDR_COMMIT   = 20'h05808;

  // decode
  logic       hit_kappa, hit_energy, hit_time, hit_late, hit_data, hit_fixed, hit_commit;
  logic [4:0] reg_channel;
  logic [1:0] reg_gain;

  assign reg_channel = bus_addr[6:2];
  assign reg_gain    = bus_addr[1:0];
  assign hit_kappa   = (bus_addr[REG_ADDR_W-1:7] == 13'h00A2) && (reg_channel < 5'(NUM_CHANNELS)) &&
                       (reg_gain != 2'd3);
  assign hit_energy  = (bus_addr[REG_ADDR_W-1:5] == 15'h0290) && (bus_addr[4:0] < 5'(NUM_CHANNELS));
  assign hit_time    = (bus_addr[REG_ADDR_W-1:5] == 15'h0291) && (bus_addr[4:0] < 5'(NUM_CHANNELS));
  assign hit_late    = (bus_addr[REG_ADDR_W-1:4] == 16'h0524);
  assign hit_data    = (bus_addr[REG_ADDR_W-1:3] == 17'h00B00) && (bus_addr[2:0] < 3'd6);
  assign hit_commit  = (bus_addr == ADDR_COMMIT);

  // counters and control
  logic [31:0] launched, deferred, dropped, unfitted;
  logic [2:0]  late_next;

  always_comb
    case (bus_addr)
      ADDR_CTRL, ADDR_LAUNCHED, ADDR_DEFERRED, ADDR_DROPPED, ADDR_UNFITTED, ADDR_LATE_NEXT: hit_fixed = 1'b1;
      default: hit_fixed = 1'b0;
    endcase

  // results taken two at a time in phases 0 and 1
  logic [3:0]                   taken_valid, taken_ok, taken_late;
  logic [3:0][4:0]              taken_channel;
  logic [3:0][XING_W-1:0]       taken_crossing;
  logic [3:0][23:0]             taken_energy;
  logic [3:0][15:0]             taken_time;

  always_ff @(posedge clk) begin
    if (boundary) begin
      taken_valid    <= result_valid;
      taken_ok       <= result_ok;
      taken_late     <= result_late;
      taken_channel  <= result_channel;
      taken_crossing <= result_crossing;
      taken_energy   <= result_energy;
      taken_time     <= result_time;
    end
    if (rst_loss)
      taken_valid <= '0;
  end

  logic [1:0] pair_valid, pair_ok, pair_late;
  logic [1:0][4:0] pair_channel;
  logic [1:0][XING_W-1:0] pair_crossing;
  logic [1:0][23:0] pair_energy;
  logic [1:0][15:0] pair_time;

  always_comb
    for (int k = 0; k < 2; k++) begin
      int r;
      r = (phase == 2'd1) ? 2 + k : k;
      pair_valid[k]    = taken_valid[r] && (phase != 2'd2);
      pair_ok[k]       = taken_ok[r];
      pair_late[k]     = taken_late[r];
      pair_channel[k]  = taken_channel[r];
      pair_crossing[k] = taken_crossing[r];
      pair_energy[k]   = taken_energy[r];
      pair_time[k]     = taken_time[r];
    end

  logic [1:0] ended_early;
  assign ended_early = pair_valid & ~pair_late & ~pair_ok;

  // The three increments of FIT_UNFITTED are summed into its low bits only,
  // and the carry steps the high bits. Synthesis otherwise builds one
  // four-operand adder of 32 bits from LUTs.
  logic [5:0]  unfitted_low;
  logic [25:0] unfitted_high;
  logic [6:0]  unfitted_next;

  assign unfitted      = {unfitted_high, unfitted_low};
  assign unfitted_next = 7'(unfitted_low) + (count_step ? 7'(unfitted_step) : 7'd0) +
                         7'(ended_early[0]) + 7'(ended_early[1]);

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      enable        <= 1'b1;
      launched      <= '0;
      deferred      <= '0;
      dropped       <= '0;
      unfitted_low  <= '0;
      unfitted_high <= '0;
    end else begin
      if (bus_valid && bus_write && bus_addr == ADDR_CTRL)
        enable <= bus_wdata[0];
      if (count_step) begin
        launched <= launched + 32'(launched_step);
        deferred <= deferred + 32'(deferred_step);
        dropped  <= dropped + 32'(dropped_step);
      end
      unfitted_low  <= unfitted_next[5:0];
      unfitted_high <= unfitted_high + 26'(unfitted_next[6]);
    end
  end

  // Newest in-time fit of each channel. The two results of a cycle go to
  // two LUT RAMs, and a bit per channel tells which of them holds the newer
  // one. The RAMs cannot be reset, so a channel reads zero until written.
  logic [1:0][51:0]        last_read;
  logic [NUM_CHANNELS-1:0] last_written, last_second;

  for (genvar k = 0; k < 2; k++) begin : g_last
    (* ram_style = "distributed" *) logic [51:0] ram [32];

    always_ff @(posedge clk)
      if (pair_valid[k] && pair_ok[k] && !pair_late[k])
        ram[pair_channel[k]] <= {pair_crossing[k], pair_time[k], pair_energy[k]};

    assign last_read[k] = ram[bus_addr[4:0]];
  end

  always_ff @(posedge clk)
    if (rst_cfg)
      last_written <= '0;
    else
      for (int k = 0; k < 2; k++)
        if (pair_valid[k] && pair_ok[k] && !pair_late[k]) begin
          last_written[pair_channel[k]] <= 1'b1;
          last_second[pair_channel[k]]  <= 1'(k);
        end

  // Late-fit table, a ring of eight entries in write order. Two results of
  // one cycle go to consecutive entries, so even and odd entries are kept in
  // two LUT RAMs with one write each.
  logic [1:0][59:0]        late_read;
  logic [LATE_ENTRIES-1:0] late_written;

  logic [1:0][2:0] late_place;

  always_comb begin
    late_place[0] = late_next;
    late_place[1] = late_next + 3'(pair_valid[0] && pair_late[0]);
  end

  for (genvar b = 0; b < 2; b++) begin : g_late
    (* ram_style = "distributed" *) logic [59:0] ram [4];
    logic        write;
    logic [1:0]  row;
    logic [59:0] data;

    always_comb begin
      write = 1'b0;
      row   = '0;
      data  = '0;
      for (int k = 0; k < 2; k++) begin
        logic [2:0] place;
        place = late_place[k];
        if (pair_valid[k] && pair_late[k] && place[0] == 1'(b)) begin
          write = 1'b1;
          row   = place[2:1];
          data  = {pair_crossing[k], pair_time[k], 1'b1, pair_ok[k], 1'b0, pair_channel[k], pair_energy[k]};
        end
      end
    end

    always_ff @(posedge clk)
      if (write)
        ram[row] <= data;

    assign late_read[b] = ram[bus_addr[3:2]];
  end

  always_ff @(posedge clk)
    if (rst_cfg)
      late_written <= '0;
    else
      for (int k = 0; k < 2; k++)
        if (pair_valid[k] && pair_late[k])
          late_written[late_place[k]] <= 1'b1;

  always_ff @(posedge clk)
    if (rst_cfg)
      late_next <= '0;
    else
      late_next <= late_next + 3'(pair_valid[0] && pair_late[0]) + 3'(pair_valid[1] && pair_late[1]);

  // Gain factors. The register copy answers reads, and a second copy is
  // swept into the fit domain one entry per crossing, so a write reaches the
  // fit within 96 crossings.
  (* ram_style = "distributed" *) logic [16:0] kappa_read [128];
  (* ram_style = "distributed" *) logic [16:0] kappa_sweep [128];
  logic [6:0]  sweep;

  initial
    for (int i = 0; i < 128; i++) begin
      kappa_read[i]  = '0;
      kappa_sweep[i] = '0;
    end

  always_ff @(posedge clk)
    if (bus_valid && bus_write && hit_kappa && !rst_cfg) begin
      kappa_read[bus_addr[6:0]]  <= bus_wdata[16:0];
      kappa_sweep[bus_addr[6:0]] <= bus_wdata[16:0];
    end

  always_ff @(posedge clk) begin
    if (boundary) begin
      kappa_we      <= (sweep[1:0] != 2'd3);
      kappa_channel <= sweep[6:2];
      kappa_gain    <= sweep[1:0];
      kappa_data    <= kappa_sweep[sweep];
      sweep         <= (sweep == 7'd95) ? 7'd0 : sweep + 7'd1;
    end
    if (rst_cfg) begin
      kappa_we <= 1'b0;
      sweep    <= '0;
    end
  end

  // table write port, accepted while the fit is disabled and idle
  logic [5:0][31:0] stage_data;
  logic [13:0]      commit_value;
  logic             pending, commit_ok;

  assign commit_ok   = !enable && idle && !pending && !fit_held;
  assign start_waddr = commit_value[10:0];
  assign start_wdata = stage_data[0][7:0];

  always_ff @(posedge clk) begin
    start_we <= 1'b0;
    if (bus_valid && bus_write && hit_data)
      stage_data[bus_addr[2:0]] <= bus_wdata;
    if (boundary) begin
      table_we     <= pending;
      table_select <= commit_value[13:12];
      table_addr   <= commit_value[9:0];
      table_data   <= stage_data;
      pending      <= 1'b0;
    end
    if (bus_valid && bus_write && hit_commit && commit_ok) begin
      commit_value <= {bus_wdata[13:12], 1'b0, bus_wdata[10:0]};
      pending      <= 1'b1;
      start_we     <= (bus_wdata[13:12] == 2'd1);
    end
    if (rst_cfg) begin
      stage_data   <= '0;
      commit_value <= '0;
      pending      <= 1'b0;
      table_we     <= 1'b0;
      start_we     <= 1'b0;
    end
  end

  // reads, groups selected in the first cycle and combined in the second
  logic [51:0] last_word;
  logic [59:0] late_word;

  assign last_word = last_read[last_second[bus_addr[4:0]]];
  assign late_word = late_read[bus_addr[1]];

  logic        hit_q, hit_qq;
  logic [31:0] fixed_q, kappa_q, channel_q, late_q, rdata_qq;

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      hit_q    <= 1'b0;
      hit_qq   <= 1'b0;
      fixed_q  <= '0;
      kappa_q  <= '0;
      channel_q <= '0;
      late_q   <= '0;
      rdata_qq <= '0;
    end else begin
      logic read;
      read = bus_valid && !bus_write;
      hit_q <= bus_valid && (hit_fixed || hit_kappa || hit_energy || hit_time || hit_late ||
                             hit_data || (hit_commit && (!bus_write || commit_ok)));
      fixed_q <= '0;
      if (read)
        case (bus_addr)
          ADDR_CTRL:      fixed_q <= 32'(enable);
          ADDR_LAUNCHED:  fixed_q <= launched;
          ADDR_DEFERRED:  fixed_q <= deferred;
          ADDR_DROPPED:   fixed_q <= dropped;
          ADDR_UNFITTED:  fixed_q <= unfitted;
          ADDR_LATE_NEXT: fixed_q <= 32'(late_next);
          ADDR_COMMIT:    fixed_q <= 32'(commit_value);
          default:        fixed_q <= hit_data ? stage_data[bus_addr[2:0]] : '0;
        endcase
      kappa_q   <= (read && hit_kappa) ? 32'(kappa_read[bus_addr[6:0]]) : '0;
      channel_q <= '0;
      if (read && (hit_energy || hit_time) && last_written[bus_addr[4:0]])
        channel_q <= hit_energy ? 32'($signed(last_word[23:0])) : {4'd0, last_word[51:24]};
      late_q <= '0;
      if (read && hit_late && late_written[bus_addr[3:1]])
        late_q <= bus_addr[0] ? {4'd0, late_word[59:32]} : late_word[31:0];
      hit_qq    <= hit_q;
      rdata_qq  <= fixed_q | kappa_q | channel_q | late_q;
    end
  end

  assign bus_hit   = hit_qq;
  assign bus_rdata = rdata_qq;

endmodule
