// ============================================================================
// cfe_reader.sv : scan lanes, subscriber state and record output
// ============================================================================
module cfe_reader
  import cfe_pkg::*;
#(
  // The sizing parameter keeps the name of the package default it overrides
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = cfe_pkg::LANES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Scan
  input  logic                                  scan_en,
  // Scan chains are stitched in the layout, so scan_in has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [READER_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int DEPTH     = 8;

  // Lane ports for each reader
  if (LANES < 1 || LANES > 2) begin : g_lanes_range
    $error("cfe_reader: LANES must be 1 or 2");
  end

  // ==========================================================================
  // Reset, head and credit input registers
  // ==========================================================================
  logic             rst_n_q;
  logic [POS_W-1:0] head_q;
  logic [POS_W-1:0] head_minus_one;
  logic             cred_valid_q;
  logic [SUB_W-1:0] cred_sub_q;

  // The reset register itself takes no reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head_q       <= '0;
      cred_valid_q <= 1'b0;
      cred_sub_q   <= '0;
    end else begin
      head_q       <= head;
      cred_valid_q <= cred_valid;
      cred_sub_q   <= cred_sub;
    end
  end

  assign head_minus_one = head_q - POS_W'(1);

  // Scan chains
  assign scan_out = '0;

  // ==========================================================================
  // Configuration and map clear
  // ==========================================================================
  logic                    map_we;
  logic [ROW_W-1:0]        map_waddr;
  logic [4*CFG_DATA_W-1:0] map_wdata;
  logic [SUBS-1:0]         map_restart;
  logic [SUBS-1:0]         enable_cmd;
  logic [SUBS-1:0]         disable_cmd;
  logic [SUBS-1:0]         limit_write;
  logic [CREDIT_W-1:0]     limit_value;

  cfe_reader_config u_config (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_kind    (cfg_kind),
    .cfg_sub     (cfg_sub),
    .cfg_row     (cfg_row),
    .cfg_beat    (cfg_beat),
    .cfg_data    (cfg_data),
    .ready       (ready),
    .map_we      (map_we),
    .map_waddr   (map_waddr),
    .map_wdata   (map_wdata),
    .map_restart (map_restart),
    .enable_cmd  (enable_cmd),
    .disable_cmd (disable_cmd),
    .limit_write (limit_write),
    .limit_value (limit_value)
  );

  // ==========================================================================
  // Subscribers
  // ==========================================================================
  logic [SUBS-1:0]                enabled;
  logic [SUBS-1:0]                marker_pending;
  logic [SUBS-1:0][POS_W-1:0]     issue_cursor;
  logic [SUBS-1:0][POS_W-1:0]     send_cursor;
  logic [SUBS-1:0]                issue_ok;
  logic [SUBS-1:0]                credit_ok;
  logic [SUBS-1:0]                credit;
  logic [SUBS-1:0]                restarting;

  logic [LANES-1:0][SUBS-1:0]     lane_issue;
  logic [LANES-1:0][SUBS-1:0]     lane_advance;
  logic [LANES-1:0][SUBS-1:0]     lane_send;
  logic [LANES-1:0][SUBS-1:0]     lane_restart;
  logic [LANES-1:0][SUBS-1:0]     lane_lap;
  logic [SUBS-1:0]                issue_event;
  logic [SUBS-1:0]                advance_event;
  logic [SUBS-1:0]                send_event;
  logic [SUBS-1:0]                restart_event;
  logic [SUBS-1:0]                lap_event;
  logic [SUBS-1:0]                marker_event;

  // Lanes drive events only for the subscribers they own
  always_comb begin
    issue_event   = '0;
    advance_event = '0;
    send_event    = '0;
    restart_event = '0;
    lap_event     = '0;
    for (int l = 0; l < LANES; l++) begin
      issue_event   = issue_event | lane_issue[l];
      advance_event = advance_event | lane_advance[l];
      send_event    = send_event | lane_send[l];
      restart_event = restart_event | lane_restart[l];
      lap_event     = lap_event | lane_lap[l];
    end
  end

  for (genvar s = 0; s < SUBS; s++) begin : g_sub
    assign credit[s] = cred_valid_q && ready && cred_sub_q == SUB_W'(s);

    cfe_reader_subscriber u_subscriber (
      .clk            (clk),
      .rst_n          (rst_n_q),
      .scan_en        (scan_en),
      .head           (head_q),
      .head_minus_one (head_minus_one),
      .issue          (issue_event[s]),
      .advance        (advance_event[s]),
      .send           (send_event[s]),
      .restart        (restart_event[s]),
      .lap_result     (lap_event[s]),
      .map_restart    (map_restart[s]),
      .marker         (marker_event[s]),
      .enable_cmd     (enable_cmd[s]),
      .disable_cmd    (disable_cmd[s]),
      .limit_write    (limit_write[s]),
      .limit_value    (limit_value),
      .credit         (credit[s]),
      .enabled        (enabled[s]),
      .marker_pending (marker_pending[s]),
      .issue_cursor   (issue_cursor[s]),
      .send_cursor    (send_cursor[s]),
      .issue_ok       (issue_ok[s]),
      .credit_ok      (credit_ok[s]),
      .restarting     (restarting[s])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0]              lane_request;
  logic [LANES-1:0]              lane_confirm;
  logic [LANES-1:0]              lane_fresh;
  logic [LANES-1:0][SUB_W-1:0]   lane_sub;
  logic [LANES-1:0][WORD_W-2:0]  lane_word;
  logic [LANES-1:0]              lane_grant;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cfe_reader_lane #(
      .LANE       (l),
      .LANE_COUNT (LANES),
      .DEPTH      (DEPTH)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n_q),
      .scan_en         (scan_en),
      .issue_ok        (issue_ok),
      .credit_ok       (credit_ok),
      .issue_cursor    (issue_cursor),
      .map_restart     (map_restart),
      .restarting      (restarting),
      .issue_event     (lane_issue[l]),
      .advance_event   (lane_advance[l]),
      .send_event      (lane_send[l]),
      .restart_event   (lane_restart[l]),
      .lap_event       (lane_lap[l]),
      .map_we          (map_we),
      .map_waddr       (map_waddr),
      .map_wdata       (map_wdata),
      .req_valid       (req_valid[l]),
      .req_pos         (req_pos[l*POS_W +: POS_W]),
      .req_hold        (req_hold[l]),
      .ret_valid       (ret_valid[l]),
      .ret_entry_valid (ret_entry_valid[l]),
      .ret_lapped      (ret_lapped[l]),
      .ret_type        (ret_type[l*TYPE_W +: TYPE_W]),
      .ret_key         (ret_key[l*KEY_W +: KEY_W]),
      .ret_seq         (ret_seq[l*SEQ_W +: SEQ_W]),
      .ret_record      (ret_record[l*RECORD_W +: RECORD_W]),
      .out_request     (lane_request[l]),
      .out_confirm     (lane_confirm[l]),
      .out_fresh       (lane_fresh[l]),
      .out_sub         (lane_sub[l]),
      .out_word        (lane_word[l]),
      .out_grant       (lane_grant[l])
    );
  end

  // ==========================================================================
  // Marker source and record output
  // ==========================================================================
  logic             marker_request;
  logic [SUB_W-1:0] marker_sub;
  logic             marker_grant;

  cfe_reader_marker u_marker (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .marker_pending (marker_pending),
    .credit_ok      (credit_ok),
    .request        (marker_request),
    .sub            (marker_sub),
    .grant          (marker_grant),
    .marker_event   (marker_event)
  );

  cfe_reader_output #(
    .LANE_COUNT (LANES)
  ) u_output (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .lane_request   (lane_request),
    .lane_confirm   (lane_confirm),
    .lane_sub       (lane_sub),
    .lane_word      (lane_word),
    .lane_grant     (lane_grant),
    .marker_request (marker_request),
    .marker_sub     (marker_sub),
    .marker_pos     (head_q),
    .marker_grant   (marker_grant),
    .rec_valid      (rec_valid),
    .rec_sub        (rec_sub),
    .rec_data       (rec_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A shift leaves the registers undefined, so the checks stand down
  // from its first cycle until the reset that follows.
  logic shift_seen_q;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      shift_seen_q <= 1'b0;
    else if (scan_en)
      shift_seen_q <= 1'b1;
  end

  assign checks_off = rst_n_q !== 1'b1 || scan_en || shift_seen_q;

  logic [POS_W-1:0]  rec_pos;
  logic [TYPE_W-1:0] rec_type;

  assign rec_pos  = rec_data[TAG_LSB +: POS_W];
  assign rec_type = rec_data[TYPE_LSB +: TYPE_W];

  // A record leaves at its subscriber's send cursor, which then moves one
  // on, and a marker leaves at the head, where both cursors then stand.
  // With the send cursor moving only forward, the records of a subscriber
  // leave in increasing position order, restarting at each marker.
  a_record_order : assert property (
    @(posedge clk) disable iff (checks_off)
    (rec_valid && rec_type != TYPE_RESYNC) |-> send_cursor[rec_sub] == rec_pos + POS_W'(1)
  );

  a_marker_position : assert property (
    @(posedge clk) disable iff (checks_off)
    (rec_valid && rec_type == TYPE_RESYNC) |-> send_cursor[rec_sub] == rec_pos && issue_cursor[rec_sub] == rec_pos
  );

  // One marker a lap: a marker needs the pending flag, which it clears,
  // and only a lap sets it.
  a_marker_clears_pending : assert property (
    @(posedge clk) disable iff (checks_off)
    (rec_valid && rec_type == TYPE_RESYNC) |-> !marker_pending[rec_sub]
  );

  a_marker_needs_pending : assert property (
    @(posedge clk) disable iff (checks_off)
    marker_grant |-> marker_pending[marker_sub] && credit_ok[marker_sub]
  );

  // One marker a lap. The issue cursor never falls behind the send cursor,
  // which a marker sets to the head, and leads it by at most a buffer of
  // requests. Every read after a marker is then at or above its position,
  // and only a new lap can be reported for it.
  for (genvar s = 0; s < SUBS; s++) begin : g_window
    logic [POS_W-1:0] issue_lead;

    assign issue_lead = issue_cursor[s] - send_cursor[s];

    a_issue_window : assert property (
      @(posedge clk) disable iff (checks_off)
      issue_lead <= POS_W'(DEPTH)
    );
  end

  // Only enabled subscribers are selected for output
  a_marker_enabled : assert property (
    @(posedge clk) disable iff (checks_off)
    marker_grant |-> enabled[marker_sub]
  );

  for (genvar l = 0; l < LANES; l++) begin : g_latency
    // Uncontended lane path. A return that finds its buffer empty is at
    // the head in the cycle after the lane input register (cycle 7), and
    // from there a selected record with credit and no other requester is
    // in the output register in cycle 8.
    logic sole_request;

    always_comb begin
      sole_request = !marker_request;
      for (int k = 0; k < LANES; k++) begin
        if (k != l && lane_request[k])
          sole_request = 1'b0;
      end
    end

    a_lane_enabled : assert property (
      @(posedge clk) disable iff (checks_off)
      lane_grant[l] |-> enabled[lane_sub[l]]
    );

    a_lane_latency : assert property (
      @(posedge clk) disable iff (checks_off)
      (lane_fresh[l] && lane_request[l] && sole_request && lane_confirm[l])
        |=> rec_valid && rec_sub == $past(lane_sub[l]) && rec_data[WORD_W-2:0] == $past(lane_word[l])
    );
  end

endmodule
