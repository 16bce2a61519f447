// ============================================================================
// cfe_pkg.sv : sizes, word fields and codes shared by every level
// ============================================================================
package cfe_pkg;

  // Word and entry fields
  localparam int WORD_W    = 576;
  localparam int RECORD_W  = 512;
  localparam int SEQ_W     = 32;
  localparam int KEY_W     = 12;
  localparam int TYPE_W    = 4;
  localparam int TAG_W     = 16;

  localparam int SEQ_LSB   = 512;
  localparam int KEY_LSB   = 544;
  localparam int TYPE_LSB  = 556;
  localparam int TAG_LSB   = 560;

  // Word types
  localparam logic [TYPE_W-1:0] TYPE_BOOK    = 4'd0;
  localparam logic [TYPE_W-1:0] TYPE_RESYNC  = 4'd1;
  localparam logic [TYPE_W-1:0] TYPE_MAP_ROW = 4'd2;
  localparam logic [TYPE_W-1:0] TYPE_ENABLE  = 4'd3;
  localparam logic [TYPE_W-1:0] TYPE_LIMIT   = 4'd4;

  // Log geometry
  localparam int POS_W     = 15;
  localparam int SLOT_W    = 11;
  localparam int LAP_W     = 4;
  localparam int SLOTS     = 2048;
  localparam int BANKS     = 8;
  localparam int BANK_W    = 3;
  localparam int ROWS      = 256;
  localparam int ROW_W     = 8;

  // Engine shape
  localparam int READERS   = 4;
  localparam int SUBS      = 16;
  localparam int SUB_W     = 4;
  // Scan lanes per reader. Two lanes give the engine eight lanes and the
  // 64 macros of the requirements; the log's floorplan carries their
  // crossbar (Floorplan, section on the log's cut budget).
  localparam int LANES     = 2;

  // Configuration bus
  localparam int CFG_DATA_W = 64;
  localparam logic [1:0] CFG_ROW    = 2'd0;
  localparam logic [1:0] CFG_ENABLE = 2'd1;
  localparam logic [1:0] CFG_LIMIT  = 2'd2;

  // Credit
  localparam int CREDIT_W  = 8;

  // Scan chains by level
  localparam int LOG_CHAINS    = 13;
  localparam int READER_CHAINS = 20;
  localparam int TOP_CHAINS    = 2;
  localparam int SCAN_CHAINS   = LOG_CHAINS + READERS * READER_CHAINS + TOP_CHAINS;

endpackage
