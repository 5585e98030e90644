module core_regs
  import board_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_cfg,

  input  logic                                       bus_valid,
  input  logic                                       bus_write,
  input  logic [REG_ADDR_W-1:0]                      bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                       bus_hit,
  output logic [31:0]                                bus_rdata,

  output logic [BCID_W-1:0]                          orbit_length,
  output logic [BCID_W-1:0]                          bcid_offset,
  output logic [1:0]                                 trigger_phase,
  output logic [NUM_CHANNELS-1:0][2:0][CODE_W-1:0]   pedestal,
  output logic [2:0][4:0]                            shift_a,
  output logic [2:0][4:0]                            shift_p,
  output logic                                       bank_request,
  output logic [3:0]                                 tower_shift,

  input  logic                                       bank_request_now,
  input  logic                                       bank_active,
  input  logic [31:0]                                swap_count,
  input  logic [NUM_CHANNELS-1:0][PED_W-1:0]         pedestal_mean,

  output logic                                       pattern_en,
  output logic                                       pattern_we,
  output logic [BCID_W-1:0]                          pattern_addr,
  output logic [2:0]                                 pattern_wdata,
  input  logic [2:0]                                 pattern_rdata,

  // raw-sample buffer
  output logic                                       raw_ctrl_write,
  output logic [1:0]                                 raw_ctrl_data,
  input  logic                                       raw_armed,
  input  logic                                       raw_frozen,
  input  logic [8:0]                                 raw_accept_row,
  output logic                                       raw_read_en,
  output logic [8:0]                                 raw_read_row,
  output logic [4:0]                                 raw_read_channel,
  input  logic [WORD_W-1:0]                          raw_read_word,

  // weight-loader port
  output logic                                       coef_we,
  output logic [2:0]                                 coef_engine,
  output logic [2:0]                                 coef_pos,
  output logic [COEF_ADDR_W-1:0]                     coef_entry,
  output logic [2*COEF_W-1:0]                        coef_data
);

  localparam logic [REG_ADDR_W-1:0] ADDR_ORBIT_LENGTH  = 20'h00004;
  localparam logic [REG_ADDR_W-1:0] ADDR_BCID_OFFSET   = 20'h00005;
  localparam logic [REG_ADDR_W-1:0] ADDR_TRIGGER_PHASE = 20'h00006;
  localparam logic [REG_ADDR_W-1:0] ADDR_COEF_STAGE_A  = REG_ENGINE_BASE + 20'h10;
  localparam logic [REG_ADDR_W-1:0] ADDR_COEF_STAGE_P  = REG_ENGINE_BASE + 20'h11;
  localparam logic [REG_ADDR_W-1:0] ADDR_BANK_REQUEST  = REG_BANK_BASE;
  localparam logic [REG_ADDR_W-1:0] ADDR_BANK_ACTIVE   = REG_BANK_BASE + 20'h1;
  localparam logic [REG_ADDR_W-1:0] ADDR_SWAP_COUNT    = REG_BANK_BASE + 20'h2;
  localparam logic [REG_ADDR_W-1:0] ADDR_TOWER_SHIFT   = REG_TOWER_BASE;
  localparam logic [REG_ADDR_W-1:0] ADDR_RAW_CTRL      = REG_RAW_BASE;
  localparam logic [REG_ADDR_W-1:0] ADDR_RAW_STATUS    = REG_RAW_BASE + 20'h1;

  logic [COEF_W-1:0] stage_a, stage_p;

  // decode
  logic [4:0] ped_channel, mean_channel;
  logic [1:0] ped_gain, shift_gain;
  logic       hit_ped, hit_shift_a, hit_shift_p, hit_mean, hit_pattern, hit_coef, hit_fixed;
  logic       hit_raw;

  assign ped_channel = bus_addr[6:2];
  assign ped_gain    = bus_addr[1:0];
  assign shift_gain  = bus_addr[1:0];
  assign hit_ped     = (bus_addr[REG_ADDR_W-1:7] == REG_PED_BASE[REG_ADDR_W-1:7]) &&
                       (ped_channel < 5'(NUM_CHANNELS)) && (ped_gain != 2'd3);
  assign hit_shift_a = (bus_addr[REG_ADDR_W-1:2] == REG_ENGINE_BASE[REG_ADDR_W-1:2]) &&
                       (shift_gain != 2'd3);
  assign hit_shift_p = (bus_addr[REG_ADDR_W-1:2] == (REG_ENGINE_BASE[REG_ADDR_W-1:2] + 1'b1)) &&
                       (shift_gain != 2'd3);
  assign mean_channel = bus_addr[4:0];
  assign hit_mean    = (bus_addr[REG_ADDR_W-1:5] == REG_PED_MEAN_BASE[REG_ADDR_W-1:5]) &&
                       (mean_channel < 5'(NUM_CHANNELS));
  assign hit_pattern = (bus_addr[REG_ADDR_W-1:BCID_W] == REG_PATTERN_BASE[REG_ADDR_W-1:BCID_W]);
  assign hit_coef    = (bus_addr[REG_ADDR_W-1:15] == REG_COEF_BASE[REG_ADDR_W-1:15]) &&
                       (bus_addr[11:9] < 3'(WINDOW));
  assign hit_raw     = (bus_addr[REG_ADDR_W-1:14] == REG_RAW_SAMPLE_BASE[REG_ADDR_W-1:14]) &&
                       (bus_addr[4:0] < 5'(NUM_CHANNELS));

  localparam int NUM_FIXED = 11;

  logic [NUM_FIXED-1:0] fixed_match;

  assign fixed_match = {
    bus_addr == ADDR_RAW_STATUS,   bus_addr == ADDR_RAW_CTRL,      bus_addr == ADDR_TOWER_SHIFT,
    bus_addr == ADDR_SWAP_COUNT,   bus_addr == ADDR_BANK_ACTIVE,   bus_addr == ADDR_BANK_REQUEST,
    bus_addr == ADDR_COEF_STAGE_P, bus_addr == ADDR_COEF_STAGE_A,  bus_addr == ADDR_TRIGGER_PHASE,
    bus_addr == ADDR_BCID_OFFSET,  bus_addr == ADDR_ORBIT_LENGTH
  };

  assign hit_fixed = |fixed_match;

  // writes
  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      orbit_length  <= BCID_W'(3564);
      bcid_offset   <= '0;
      trigger_phase <= 2'd1;
      shift_a       <= '0;
      shift_p       <= '0;
      stage_a       <= '0;
      stage_p       <= '0;
      bank_request  <= 1'b0;
      tower_shift   <= '0;
    end else if (bus_valid && bus_write) begin
      case (bus_addr)
        ADDR_ORBIT_LENGTH:  orbit_length  <= bus_wdata[BCID_W-1:0];
        ADDR_BCID_OFFSET:   bcid_offset   <= bus_wdata[BCID_W-1:0];
        ADDR_TRIGGER_PHASE: trigger_phase <= bus_wdata[1:0];
        ADDR_COEF_STAGE_A:  stage_a       <= bus_wdata[COEF_W-1:0];
        ADDR_COEF_STAGE_P:  stage_p       <= bus_wdata[COEF_W-1:0];
        ADDR_BANK_REQUEST:  bank_request  <= bus_wdata[0];
        ADDR_TOWER_SHIFT:   tower_shift   <= bus_wdata[3:0];
        default: ;
      endcase
      for (int g = 0; g < 3; g++) begin
        if (hit_shift_a && shift_gain == 2'(g))
          shift_a[g] <= bus_wdata[4:0];
        if (hit_shift_p && shift_gain == 2'(g))
          shift_p[g] <= bus_wdata[4:0];
      end
    end
  end

  // Pedestal writes take effect a cycle after the bus edge, so the decode
  // that reaches the registers beside their channels starts from flops.
  logic              ped_write_q;
  logic [6:0]        ped_index_q;
  logic [CODE_W-1:0] ped_data_q;

  always_ff @(posedge clk) begin
    ped_write_q <= bus_valid && bus_write && hit_ped && !rst_cfg;
    ped_index_q <= {ped_channel, ped_gain};
    ped_data_q  <= bus_wdata[CODE_W-1:0];
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_ped
    for (genvar g = 0; g < 3; g++) begin : g_gain
      always_ff @(posedge clk)
        if (rst_cfg)
          pedestal[c][g] <= '0;
        else if (ped_write_q && ped_index_q == 7'(4 * c + g))
          pedestal[c][g] <= ped_data_q;
    end
  end

  // Pedestals are read back from a LUT RAM copy beside this block, because
  // the registers themselves lie beside their channels across the die. The
  // copy is zero at configuration like the registers, and rst_cfg comes
  // only at power-up, so the two always agree. The copy is kept out of
  // block RAM, whose 4.26 ns clock-to-output leaves too little of the
  // second cycle for the combine.
  (* ram_style = "distributed" *) logic [CODE_W-1:0] pedestal_copy [0:127];

  initial
    for (int i = 0; i < 128; i++)
      pedestal_copy[i] = '0;

  always_ff @(posedge clk)
    if (ped_write_q)
      pedestal_copy[ped_index_q] <= ped_data_q;

  // Coefficient writes are registered once here and once per engine
  // before the rams, so an entry changes two cycles after its bus write.
  always_ff @(posedge clk) begin
    if (rst_cfg)
      coef_we <= 1'b0;
    else
      coef_we <= bus_valid && bus_write && hit_coef;
    coef_engine <= bus_addr[14:12];
    coef_pos    <= bus_addr[11:9];
    coef_entry  <= bus_addr[COEF_ADDR_W-1:0];
    coef_data   <= {stage_a, stage_p};
  end

  // pattern ram port
  assign pattern_en    = bus_valid && hit_pattern;
  assign pattern_we    = bus_write;
  assign pattern_addr  = bus_addr[BCID_W-1:0];
  assign pattern_wdata = bus_wdata[2:0];

  // raw-sample buffer port
  assign raw_ctrl_write   = bus_valid && bus_write && (bus_addr == ADDR_RAW_CTRL) && !rst_cfg;
  assign raw_ctrl_data    = bus_wdata[1:0];
  assign raw_read_en      = bus_valid && !bus_write && hit_raw;
  assign raw_read_row     = bus_addr[13:5];
  assign raw_read_channel = bus_addr[4:0];

  // read data
  logic pattern_q;

  // The pedestal means are copied here every cycle, so the route from the
  // channels across the die ends in a register. The channel is picked from
  // the copy in the second cycle, through a one-hot select.
  logic [NUM_CHANNELS-1:0][PED_W-1:0] mean_copy;
  logic [NUM_CHANNELS-1:0]            mean_select_q;
  logic [PED_W-1:0]                   mean_data;

  always_ff @(posedge clk) begin
    mean_copy <= pedestal_mean;
    for (int c = 0; c < NUM_CHANNELS; c++)
      mean_select_q[c] <= bus_valid && !bus_write && hit_mean && (mean_channel == 5'(c));
  end

  always_comb begin
    mean_data = '0;
    for (int c = 0; c < NUM_CHANNELS; c++)
      mean_data |= mean_select_q[c] ? mean_copy[c] : '0;
  end

  // The fixed registers are decoded in the first cycle and read in the
  // second. A configuration register cannot change between the two, since
  // only this bus writes it. Status inputs, BANK_REQUEST among them since
  // the weight loader also sets it, are sampled in the first cycle.
  logic [NUM_FIXED-1:0] fixed_read_q;
  logic [31:0]          swap_count_q;
  logic                 bank_request_q, bank_active_q, raw_armed_q, raw_frozen_q;
  logic [8:0]           raw_accept_row_q;
  logic [NUM_FIXED-1:0][31:0] fixed_value;
  logic [31:0]          fixed_data;

  always_ff @(posedge clk) begin
    swap_count_q     <= swap_count;
    bank_request_q   <= bank_request_now;
    bank_active_q    <= bank_active;
    raw_armed_q      <= raw_armed;
    raw_frozen_q     <= raw_frozen;
    raw_accept_row_q <= raw_accept_row;
  end

  assign fixed_value = {
    {7'b0, raw_accept_row_q, 14'b0, raw_frozen_q, raw_armed_q},
    32'(raw_armed_q),
    32'(tower_shift),
    swap_count_q,
    32'(bank_active_q),
    32'(bank_request_q),
    32'(stage_p),
    32'(stage_a),
    32'(trigger_phase),
    32'(bcid_offset),
    32'(orbit_length)
  };

  always_comb begin
    fixed_data = '0;
    for (int k = 0; k < NUM_FIXED; k++)
      fixed_data |= fixed_read_q[k] ? fixed_value[k] : '0;
  end

  // Reads answer in the second cycle after the request. The first stage
  // decodes and selects within the pedestal and shift groups, and the second
  // combines the groups.
  logic        hit_q, hit_qq;
  logic [31:0] table_q, shift_q, rdata_qq;

  // The PATTERN RAM output arrives 4.1 ns into the second cycle, so the
  // other groups are combined first and kept apart, and the RAM output
  // enters at the last LUT.
  (* keep *) logic [31:0] register_data;

  assign register_data = fixed_data | table_q | shift_q | 32'(mean_data);

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      hit_q        <= 1'b0;
      hit_qq       <= 1'b0;
      pattern_q    <= 1'b0;
      fixed_read_q <= '0;
      table_q      <= '0;
      shift_q      <= '0;
      rdata_qq     <= '0;
    end else begin
      hit_q        <= bus_valid && (hit_fixed || hit_ped || hit_shift_a || hit_shift_p ||
                                    hit_mean || hit_pattern || hit_coef);
      pattern_q    <= bus_valid && !bus_write && hit_pattern;
      fixed_read_q <= (bus_valid && !bus_write) ? fixed_match : '0;
      table_q      <= (bus_valid && !bus_write && hit_ped) ?
                      32'(pedestal_copy[{ped_channel, ped_gain}]) : '0;
      shift_q      <= (bus_valid && !bus_write && hit_shift_a) ? 32'(shift_a[shift_gain]) :
                      (bus_valid && !bus_write && hit_shift_p) ? 32'(shift_p[shift_gain]) : '0;

      hit_qq       <= hit_q;
      rdata_qq     <= register_data | (pattern_q ? 32'(pattern_rdata) : 32'b0);
    end
  end

  // RAW_SAMPLE answers in the fourth cycle
  logic [3:1]  raw_hit_line, raw_read_line;
  logic        raw_hit;
  logic [31:0] raw_rdata;

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      raw_hit_line  <= '0;
      raw_read_line <= '0;
      raw_hit       <= 1'b0;
      raw_rdata     <= '0;
    end else begin
      raw_hit_line  <= {raw_hit_line[2:1], bus_valid && hit_raw};
      raw_read_line <= {raw_read_line[2:1], raw_read_en};
      raw_hit       <= raw_hit_line[3];
      raw_rdata     <= raw_read_line[3] ? 32'(raw_read_word) : 32'b0;
    end
  end

  assign bus_hit   = hit_qq | raw_hit;
  assign bus_rdata = rdata_qq | raw_rdata;

endmodule
