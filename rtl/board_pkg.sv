package board_pkg;

  // sizes
  localparam int NUM_LINKS    = 3;
  localparam int LANES        = 8;
  localparam int NUM_CHANNELS = 24;
  localparam int NUM_ENGINES  = 8;
  localparam int SLOTS        = 3;
  localparam int WINDOW       = 6;
  localparam int NUM_TOWERS   = 4;
  localparam int TOWER_CHANNELS = 6;

  // widths
  localparam int CODE_W      = 12;
  localparam int WORD_W      = 14;
  localparam int SAMPLE_W    = 13;
  localparam int COEF_W      = 18;
  localparam int COEF_ADDR_W = 9;
  localparam int AMP_W       = 20;
  localparam int PED_W       = 16;
  localparam int TOWER_W     = 12;
  localparam int BCID_W      = 12;
  localparam int REG_ADDR_W  = 20;

  // gain codes
  localparam logic [1:0] GAIN_HIGH    = 2'b00;
  localparam logic [1:0] GAIN_MEDIUM  = 2'b01;
  localparam logic [1:0] GAIN_LOW     = 2'b10;
  localparam logic [1:0] GAIN_ILLEGAL = 2'b11;

  // latency budget in crossings
  localparam int LATENCY_XINGS = 16;
  localparam int LINK_XINGS    = 4;
  localparam int CORE_XINGS    = LATENCY_XINGS - LINK_XINGS;

  // output frame header
  localparam logic [2:0] FRAME_HEADER = 3'b110;

  // register map bases (word addresses)
  localparam logic [19:0] REG_BOARD_BASE   = 20'h00000;
  localparam logic [19:0] REG_LINK_BASE    = 20'h00100;
  localparam logic [19:0] REG_LINK_STRIDE  = 20'h00080;
  localparam logic [19:0] REG_PED_BASE     = 20'h01000;
  localparam logic [19:0] REG_ENGINE_BASE  = 20'h01100;
  localparam logic [19:0] REG_BANK_BASE    = 20'h01200;
  localparam logic [19:0] REG_TOWER_BASE   = 20'h01300;
  localparam logic [19:0] REG_PED_MEAN_BASE = 20'h01400;
  localparam logic [19:0] REG_PATTERN_BASE = 20'h02000;
  localparam logic [19:0] REG_RAW_BASE     = 20'h03000;
  localparam logic [19:0] REG_RAW_SAMPLE_BASE = 20'h08000;
  localparam logic [19:0] REG_COEF_BASE    = 20'h10000;

endpackage
