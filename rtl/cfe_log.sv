// ============================================================================
// cfe_log.sv : update log, latest-slot table and bank crossbar
// ============================================================================
module cfe_log
  import cfe_pkg::*;
#(
  parameter int LANES = cfe_pkg::LANES
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Scan
  input  logic                                  scan_en,
  input  logic [LOG_CHAINS-1:0]                 scan_in,
  output logic [LOG_CHAINS-1:0]                 scan_out,

  // Update from the top's input register
  input  logic                                  upd_valid,
  input  logic [KEY_W-1:0]                      upd_key,
  input  logic [SEQ_W-1:0]                      upd_seq,
  input  logic [RECORD_W-1:0]                   upd_record,
  output logic                                  upd_ready,

  // Head broadcast
  output logic [POS_W-1:0]                      head,

  // Lane requests, lane l of reader r is lane r*LANES+l
  input  logic [READERS*LANES-1:0]              req_valid,
  input  logic [READERS*LANES*POS_W-1:0]        req_pos,
  output logic [READERS*LANES-1:0]              req_hold,

  // Lane returns, in request order
  output logic [READERS*LANES-1:0]              ret_valid,
  output logic [READERS*LANES-1:0]              ret_entry_valid,
  output logic [READERS*LANES-1:0]              ret_lapped,
  output logic [READERS*LANES*TYPE_W-1:0]       ret_type,
  output logic [READERS*LANES*KEY_W-1:0]        ret_key,
  output logic [READERS*LANES*SEQ_W-1:0]        ret_seq,
  output logic [READERS*LANES*RECORD_W-1:0]     ret_record
);

endmodule
