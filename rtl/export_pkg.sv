// ---------------------------------------------------------------------------
// export_pkg.sv : field widths and sizes of the export unit
// ---------------------------------------------------------------------------
package export_pkg;

  // field widths
  localparam int SEQ_W        = 8;
  localparam int COUNT_W      = 9;
  localparam int SLOT_W       = 9;
  localparam int ROW_W        = 8;
  localparam int KIND_W       = 2;
  localparam int DATA_W       = 128;
  localparam int RELEASE_W    = 10;
  localparam int ENGINE_W     = 3;
  localparam int CREDIT_W     = 10;

  // sizes
  localparam int ENGINES      = 8;
  localparam int SLOTS        = 512;
  localparam int MAX_COUNT    = 256;
  localparam int REQ_DEPTH    = 8;
  localparam int HEAD_DEPTH   = 6;
  localparam int GOL_DEPTH    = 32;
  localparam int EXPQ_DEPTH   = 3;
  localparam int BANKS        = 6;
  localparam int BANK_ROWS    = 256;
  localparam int READ_LATENCY = 5;

  // write-buffer entries per bank, set from the first placement
  localparam int WB_DEPTH     = 4;

  // export kinds
  localparam logic [KIND_W-1:0] KIND_POS   = 2'd0;
  localparam logic [KIND_W-1:0] KIND_ATTR0 = 2'd1;
  localparam logic [KIND_W-1:0] KIND_ATTR1 = 2'd2;
  localparam logic [KIND_W-1:0] KIND_BAD   = 2'd3;

  // scan chains
  localparam int SLICE_CHAINS = 2;
  localparam int TOP_CHAINS   = 18;

endpackage
