// ============================================================================
// cfe_reader.sv : scan lanes, subscriber state and record output
// ============================================================================
module cfe_reader
  import cfe_pkg::*;
#(
  parameter int LANES = cfe_pkg::LANES
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Scan
  input  logic                                  scan_en,
  input  logic [READER_CHAINS-1:0]              scan_in,
  output logic [READER_CHAINS-1:0]              scan_out,

  // Head broadcast from the log
  input  logic [POS_W-1:0]                      head,

  // Configuration bus
  input  logic                                  cfg_valid,
  input  logic [1:0]                            cfg_kind,
  input  logic [SUB_W-1:0]                      cfg_sub,
  input  logic [3:0]                            cfg_row,
  input  logic [1:0]                            cfg_beat,
  input  logic [CFG_DATA_W-1:0]                 cfg_data,
  output logic                                  ready,

  // Lane requests to the log
  output logic [LANES-1:0]                      req_valid,
  output logic [LANES*POS_W-1:0]                req_pos,
  input  logic [LANES-1:0]                      req_hold,

  // Lane returns from the log
  input  logic [LANES-1:0]                      ret_valid,
  input  logic [LANES-1:0]                      ret_entry_valid,
  input  logic [LANES-1:0]                      ret_lapped,
  input  logic [LANES*TYPE_W-1:0]               ret_type,
  input  logic [LANES*KEY_W-1:0]                ret_key,
  input  logic [LANES*SEQ_W-1:0]                ret_seq,
  input  logic [LANES*RECORD_W-1:0]             ret_record,

  // Record output and credit return
  output logic                                  rec_valid,
  output logic [SUB_W-1:0]                      rec_sub,
  output logic [WORD_W-1:0]                     rec_data,
  input  logic                                  cred_valid,
  input  logic [SUB_W-1:0]                      cred_sub
);

endmodule
