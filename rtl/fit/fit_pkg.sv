package fit_pkg;

  localparam int PIPELINES     = 2;
  localparam int OFFSETS       = 3;
  localparam int QUEUE_ENTRIES = 8;
  localparam int LATE_ENTRIES  = 8;
  localparam int RING          = 8;
  localparam int FIT_SUM_W     = 23;
  localparam int XING_W        = 12;

  // one request's operands, samples c-5 to c-1 with the newest last
  typedef struct packed {
    logic [4:0][12:0] sample;
    logic [4:0][1:0]  gain;
    logic [1:0]       clean;
  } record_t;

  // start table address from samples c-1 and c-2
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [10:0] start_address(input logic [12:0] newest, input logic [12:0] older,
                                                input logic [1:0] older_gain);
    logic [3:0] newest_field;
    logic [4:0] older_field;
    newest_field = newest[12] ? 4'd0 : newest[11:8];
    older_field  = older[12] ? 5'd0 : older[11:7];
    return {older_gain, older_field, newest_field};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
