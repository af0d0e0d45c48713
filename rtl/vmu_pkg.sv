package vmu_pkg;

  // array shape
  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int TAGS = 8;
  localparam int ROWS = 256;

  // sizing: 8 planned, 4 to 12 accepted
  localparam int QUEUE_DEPTH = 8;

  // address and data
  localparam int ADDR_W = 12;
  localparam int WADDR_W = 10;
  localparam int ROW_W = 8;
  localparam int DATA_W = 64;
  localparam int BE_W = 8;
  localparam int TAG_W = 3;
  localparam int LANE_W = 2;
  localparam int SLICE_W = 2;

  // slice arbitration
  localparam int STARVE_LIMIT = 8;

  // stream port flow control: the top sees st_req_ready at most ST_READY_LAG cycles late
  localparam int ST_SKID_DEPTH = 8;
  localparam int ST_READY_LAG = 4;

  // per-lane return buffer slots, a multiple of SLICES
  localparam int RETURN_DEPTH = 12;

  // vector command
  localparam int CMD_COUNT_W = 10;

  // AXI4 slave and AXI4-Lite register port
  localparam int AXI_ID_W = 4;
  localparam int AXI_ADDR_W = 15;
  localparam int AXI_DATA_W = 128;
  localparam int AXI_STRB_W = 16;
  localparam int AXI_LEN_W = 8;
  localparam int CSR_ADDR_W = 8;
  localparam int CSR_DATA_W = 32;

  // scan
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // stream request source
  localparam logic SRC_VECTOR = 1'b0;
  localparam logic SRC_DMA = 1'b1;

  // identification register
  localparam logic [31:0] VMU_ID = 32'h594D_5502;

endpackage
