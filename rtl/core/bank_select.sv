module bank_select
  import board_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_cfg,
  input  logic                        rst_loss,
  input  logic [1:0]                  xphase,

  input  logic                        bcr_pad,
  input  logic                        l1a_pad,

  input  logic [1:0]                  trigger_phase,
  input  logic [BCID_W-1:0]           orbit_length,
  input  logic [BCID_W-1:0]           bcid_offset,
  input  logic                        bank_request,

  // register port of the pattern ram
  input  logic                        pattern_en,
  input  logic                        pattern_we,
  input  logic [BCID_W-1:0]           pattern_addr,
  input  logic [2:0]                  pattern_wdata,
  output logic [2:0]                  pattern_rdata,

  output logic                        bcr_link,
  output logic                        l1a_link,
  output logic [NUM_ENGINES-1:0]      bank_tag,
  output logic                        bank_active,
  output logic [31:0]                 swap_count,
  output logic                        ref_filled
);

  logic       bcr_sample, l1a_sample;
  logic [2:0] bcr_delay, l1a_delay;

  always_ff @(posedge clk) begin
    if (rst_loss) begin
      bcr_sample <= 1'b0;
      l1a_sample <= 1'b0;
      bcr_delay  <= '0;
      l1a_delay  <= '0;
    end else begin
      if (xphase == trigger_phase) begin
        bcr_sample <= bcr_pad;
        l1a_sample <= l1a_pad;
      end
      if (xphase == 2'd0) begin
        bcr_delay <= {bcr_delay[1:0], bcr_sample};
        l1a_delay <= {l1a_delay[1:0], l1a_sample};
      end
    end
  end

  // the last stages hold the crossing whose link words are presented now
  assign bcr_link = bcr_delay[2];
  assign l1a_link = l1a_delay[2];

  // bunch counter, two crossings ahead of the link words
  logic [BCID_W-1:0] bcid;
  logic [BCID_W:0]   orbit;

  assign orbit = (orbit_length == '0) ? (BCID_W+1)'(1 << BCID_W) : {1'b0, orbit_length};

  always_ff @(posedge clk) begin
    if (rst_loss)
      bcid <= '0;
    else if (xphase == 2'd0) begin
      if (bcr_delay[0] || ({1'b0, bcid} == orbit - 1'b1))
        bcid <= '0;
      else
        bcid <= bcid + 1'b1;
    end
  end

  // reference crossing in the orbit
  logic signed [BCID_W+2:0] ref_diff;
  logic [BCID_W-1:0]        ref_place;

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [BCID_W+2:0] once, twice;
    /* verilator lint_on UNUSEDSIGNAL */
    ref_diff <= $signed({3'b000, bcid}) - $signed({3'b000, bcid_offset}) - 3;
    once  = ref_diff + $signed({2'b00, orbit});
    twice = once + $signed({2'b00, orbit});
    if (ref_diff >= 0)  ref_place <= ref_diff[BCID_W-1:0];
    else if (once >= 0) ref_place <= once[BCID_W-1:0];
    else                ref_place <= twice[BCID_W-1:0];
  end

  // bunch pattern
  (* no_rw_check *) logic [2:0] pattern [0:(1<<BCID_W)-1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] pattern_ref;

  assign ref_filled = pattern_ref[0];
  /* verilator lint_on UNUSEDSIGNAL */

  // block rams come up zero after configuration, simulation starts the same way
`ifndef SYNTHESIS
  initial for (int k = 0; k < (1 << BCID_W); k++) pattern[k] = '0;
`endif

  always_ff @(posedge clk) begin
    if (pattern_en) begin
      if (pattern_we)
        pattern[pattern_addr] <= pattern_wdata;
      pattern_rdata <= pattern[pattern_addr];
    end
  end

  always_ff @(posedge clk)
    if (xphase == 2'd0)
      pattern_ref <= pattern[ref_place];

  // swap at the first empty reference crossing after a filled one
  logic prev_filled;

  always_ff @(posedge clk) begin
    if (rst_loss)
      prev_filled <= 1'b0;
    else if (xphase == 2'd1)
      prev_filled <= pattern_ref[0];
  end

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      bank_active <= 1'b0;
      swap_count  <= '0;
    end else if (!rst_loss && xphase == 2'd1 &&
                 bank_request != bank_active && !pattern_ref[0] && prev_filled) begin
      bank_active <= bank_request;
      swap_count  <= swap_count + 1'b1;
    end
  end

  // Tag tree, one root, two branches, one leaf per engine. The copies are
  // kept because merging them would rebuild the fanout that the tree removes.
  (* keep *) logic                   tag_root;
  (* keep *) logic [1:0]             tag_branch;
  (* keep *) logic [NUM_ENGINES-1:0] tag_leaf;

  always_ff @(posedge clk) begin
    tag_root   <= bank_active;
    tag_branch <= {2{tag_root}};
    for (int e = 0; e < NUM_ENGINES; e++)
      tag_leaf[e] <= tag_branch[e / (NUM_ENGINES / 2)];
  end

  assign bank_tag = tag_leaf;

endmodule
