// ============================================================================
// cfe_log.sv : update log, latest-slot table and bank crossbar
// ============================================================================
module cfe_log
  import cfe_pkg::*;
#(
  // The parameter takes the package's name on purpose, so the top can size
  // the log with the same identifier.
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = cfe_pkg::LANES
  /* verilator lint_on VARHIDDEN */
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

  localparam int LANE_COUNT = READERS * LANES;
  localparam int LEVELS     = 4;
  localparam int LEVEL_W    = RECORD_W / LEVELS;

  // ------------------------------------------------------------------------
  // Reset and scan
  // ------------------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Chains are stitched after placement, which also connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LOG_CHAINS-1:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------
  logic                        load;
  logic                        table_ready;
  logic                        clear_near_full;
  logic                        assign_valid;
  logic [POS_W-1:0]            write_position;
  logic                        append_valid;
  logic [POS_W-1:0]            append_position;
  logic [LANE_COUNT-1:0]       front_valid;
  logic [LANE_COUNT*POS_W-1:0] front_position;
  logic [LANE_COUNT*BANKS-1:0] front_request;
  logic [LANE_COUNT*ROW_W-1:0] front_row;
  logic [LANE_COUNT-1:0]       lane_grant;
  logic [LANE_COUNT-1:0]       flag_valid;
  logic [LANE_COUNT-1:0]       flag_lapped;

  cfe_log_control #(
    .LANE_COUNT (LANE_COUNT)
  ) u_control (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .table_ready     (table_ready),
    .clear_near_full (clear_near_full),
    .load            (load),
    .assign_valid    (assign_valid),
    .write_position  (write_position),
    .append_valid    (append_valid),
    .append_position (append_position),
    .head            (head),
    .front_position  (front_position),
    .lane_grant      (lane_grant),
    .flag_valid      (flag_valid),
    .flag_lapped     (flag_lapped)
  );

  // ------------------------------------------------------------------------
  // Lane request queues
  // ------------------------------------------------------------------------
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_queue
    cfe_log_queue u_queue (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .push           (req_valid[l]),
      .push_position  (req_pos[l*POS_W +: POS_W]),
      .pop            (lane_grant[l]),
      .front_valid    (front_valid[l]),
      .front_position (front_position[l*POS_W +: POS_W]),
      .front_request  (front_request[l*BANKS +: BANKS]),
      .hold           (req_hold[l])
    );

    assign front_row[l*ROW_W +: ROW_W] = front_position[l*POS_W + BANK_W +: ROW_W];
  end

  // ------------------------------------------------------------------------
  // Latest-slot table
  // ------------------------------------------------------------------------
  logic [KEY_W-1:0] key;
  logic             candidate_valid;
  logic [POS_W-1:0] candidate_position;
  logic [KEY_W-1:0] candidate_key;

  cfe_log_table u_table (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .lookup_valid       (assign_valid),
    .key                (key),
    .append_valid       (append_valid),
    .append_position    (append_position),
    .ready              (table_ready),
    .candidate_valid    (candidate_valid),
    .candidate_position (candidate_position),
    .candidate_key      (candidate_key)
  );

  // ------------------------------------------------------------------------
  // Clears
  // ------------------------------------------------------------------------
  logic [BANKS-1:0]       header_valid;
  logic [BANKS*LAP_W-1:0] header_lap;
  logic [BANKS*KEY_W-1:0] header_key;
  logic [BANKS-1:0]       clear_busy;
  logic [BANKS-1:0]       clear_write;
  logic [BANKS*ROW_W-1:0] clear_read_row;
  logic [BANKS*ROW_W-1:0] clear_write_row;

  cfe_log_clear u_clear (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .candidate_valid    (candidate_valid),
    .candidate_position (candidate_position),
    .candidate_key      (candidate_key),
    .assign_valid       (assign_valid),
    .write_position     (write_position),
    .append_valid       (append_valid),
    .append_slot        (append_position[SLOT_W-1:0]),
    .header_valid       (header_valid),
    .header_lap         (header_lap),
    .header_key         (header_key),
    .clear_busy         (clear_busy),
    .clear_write        (clear_write),
    .clear_read_row     (clear_read_row),
    .clear_write_row    (clear_write_row),
    .near_full          (clear_near_full)
  );

  // ------------------------------------------------------------------------
  // Header group
  // ------------------------------------------------------------------------
  cfe_log_header #(
    .LANE_COUNT (LANE_COUNT)
  ) u_header (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load             (load),
    .key_in           (upd_key),
    .seq_in           (upd_seq),
    .key              (key),
    .append_valid     (append_valid),
    .append_position  (append_position),
    .front_request    (front_request),
    .front_row        (front_row),
    .lane_grant       (lane_grant),
    .clear_busy       (clear_busy),
    .clear_write      (clear_write),
    .clear_read_row   (clear_read_row),
    .clear_write_row  (clear_write_row),
    .header_valid     (header_valid),
    .header_lap       (header_lap),
    .header_key       (header_key),
    .flag_valid       (flag_valid),
    .flag_lapped      (flag_lapped),
    .lane_valid       (ret_valid),
    .lane_lapped      (ret_lapped),
    .lane_entry_valid (ret_entry_valid),
    .lane_type        (ret_type),
    .lane_key         (ret_key),
    .lane_seq         (ret_seq)
  );

  // ------------------------------------------------------------------------
  // Record groups
  // ------------------------------------------------------------------------
  for (genvar k = 0; k < LEVELS; k++) begin : g_slice
    logic [LANE_COUNT*LEVEL_W-1:0] lane_level;

    cfe_log_slice #(
      .LANE_COUNT (LANE_COUNT)
    ) u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (load),
      .level_in      (upd_record[k*LEVEL_W +: LEVEL_W]),
      .assign_valid  (assign_valid),
      .assign_slot   (write_position[SLOT_W-1:0]),
      .front_request (front_request),
      .front_row     (front_row),
      .clear_busy    (clear_busy),
      .lane_level    (lane_level)
    );

    for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
      assign ret_record[l*RECORD_W + k*LEVEL_W +: LEVEL_W] = lane_level[l*LEVEL_W +: LEVEL_W];
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  // A shift leaves the registers undefined, so the checks stand down
  // from its first cycle until the reset that follows.
  logic shift_seen_q;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (!reset_n)
      shift_seen_q <= 1'b0;
    else if (scan_en)
      shift_seen_q <= 1'b1;
  end

  assign checks_off = reset_n !== 1'b1 || scan_en || shift_seen_q;

  // A front is alone when no other front names its bank and no append or
  // clear holds that bank.
  function automatic logic front_alone(input int lane);
    logic [BANK_W-1:0] bank;
    bank        = front_position[lane*POS_W +: BANK_W];
    front_alone = front_valid[lane] & ~clear_busy[bank] & ~(append_valid & (append_position[BANK_W-1:0] == bank));
    for (int other = 0; other < LANE_COUNT; other++)
      if (other != lane && front_valid[other] && front_position[other*POS_W +: BANK_W] == bank)
        front_alone = 1'b0;
  endfunction

  // A request that enters an empty queue and is alone on its bank returns
  // four cycles after it is presented: grant, lane register, return
  // register.
  // The function reads the fronts directly, so it is evaluated into a
  // signal each cycle and only that signal is sampled.
  logic [LANE_COUNT-1:0] alone;

  always_comb
    for (int l = 0; l < LANE_COUNT; l++)
      alone[l] = front_alone(l);

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_check
    a_uncontended_latency: assert property (@(posedge clk) disable iff (checks_off)
      $past(req_valid[l] && !front_valid[l], 4) && $past(alone[l], 3) |-> ret_valid[l]);

    a_return_order: assert property (@(posedge clk) disable iff (checks_off)
      ret_valid[l] == $past(lane_grant[l], 3));

    a_arbiter_copies_agree: assert property (@(posedge clk) disable iff (checks_off)
      lane_grant[l] == g_slice[0].u_slice.u_arbiter.lane_grant[l] && lane_grant[l] == g_slice[3].u_slice.u_arbiter.lane_grant[l]);
  end

endmodule
