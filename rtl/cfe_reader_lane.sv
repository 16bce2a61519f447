// ============================================================================
// cfe_reader_lane.sv : one scan lane, from request to result buffer head
// ============================================================================
module cfe_reader_lane
  import cfe_pkg::*;
#(
  parameter int LANE       = 0,
  parameter int LANE_COUNT = cfe_pkg::LANES,
  parameter int DEPTH      = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Subscriber state
  input  logic [SUBS-1:0]                  issue_ok,
  input  logic [SUBS-1:0]                  credit_ok,
  input  logic [SUBS-1:0][POS_W-1:0]       issue_cursor,
  input  logic [SUBS-1:0]                  map_restart,
  input  logic [SUBS-1:0]                  restarting,

  // Subscriber events, only for subscribers this lane owns
  output logic [SUBS-1:0]                  issue_event,
  output logic [SUBS-1:0]                  advance_event,
  output logic [SUBS-1:0]                  send_event,
  output logic [SUBS-1:0]                  restart_event,
  output logic [SUBS-1:0]                  lap_event,

  // Interest-map write port
  input  logic                             map_we,
  input  logic [ROW_W-1:0]                 map_waddr,
  input  logic [4*CFG_DATA_W-1:0]          map_wdata,

  // Request to the log
  output logic                             req_valid,
  output logic [POS_W-1:0]                 req_pos,
  input  logic                             req_hold,

  // Return from the log
  input  logic                             ret_valid,
  input  logic                             ret_entry_valid,
  input  logic                             ret_lapped,
  input  logic [TYPE_W-1:0]                ret_type,
  input  logic [KEY_W-1:0]                 ret_key,
  input  logic [SEQ_W-1:0]                 ret_seq,
  input  logic [RECORD_W-1:0]              ret_record,

  // Buffer head to the output arbiter
  output logic                             out_request,
  output logic                             out_confirm,
  output logic                             out_fresh,
  output logic [SUB_W-1:0]                 out_sub,
  output logic [WORD_W-2:0]                out_word,
  input  logic                             out_grant
);

  localparam int INDEX_W   = $clog2(DEPTH);
  localparam int RESERVE_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic                 cancel;
    logic                 lapped;
    logic                 valid;
    logic [POS_W-1:0]     pos;
    logic [TYPE_W-1:0]    kind;
    logic [KEY_W-1:0]     key;
    logic [SEQ_W-1:0]     seq;
    logic [RECORD_W-1:0]  record;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  // ==========================================================================
  // Ownership
  // ==========================================================================
  logic [SUBS-1:0] owned;

  for (genvar s = 0; s < SUBS; s++) begin : g_owned
    assign owned[s] = (s % LANE_COUNT) == LANE;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic [RESERVE_W-1:0] reserved_q;
  logic [SUBS-1:0]      eligible;
  logic [SUBS-1:0]      pick;
  logic                 room;
  logic                 issue;
  logic                 pending_q;

  assign eligible = owned & issue_ok & credit_ok;
  assign room     = reserved_q < RESERVE_W'(DEPTH);
  assign issue    = eligible != '0 && room && !pending_q;

  cfe_reader_arbiter #(
    .WIDTH (SUBS)
  ) u_issue_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (issue),
    .grant   (pick)
  );

  // Picked subscriber
  logic [POS_W-1:0] issue_pos;
  logic [SUB_W-1:0] issue_sub;

  always_comb begin
    issue_pos = '0;
    issue_sub = '0;
    for (int s = 0; s < SUBS; s++) begin
      if (pick[s]) begin
        issue_pos = issue_pos | issue_cursor[s];
        issue_sub = issue_sub | SUB_W'(s);
      end
    end
  end

  assign issue_event = issue ? pick : '0;

  // Request register. A pick made while req_hold is high stays in the
  // position register, marked pending, and is loaded as valid in the first
  // cycle with the hold low. The hold, which arrives late from the log,
  // then drives only these two flip-flops.
  logic             req_valid_q;
  logic [POS_W-1:0] req_pos_q;
  logic             request_waiting;

  assign request_waiting = pending_q || issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      pending_q   <= 1'b0;
      req_pos_q   <= '0;
    end else begin
      req_valid_q <= request_waiting && !req_hold;
      pending_q   <= request_waiting && req_hold;
      if (!pending_q)
        req_pos_q <= issue_pos;
    end
  end

  assign req_valid = req_valid_q;
  assign req_pos   = req_pos_q;

  // ==========================================================================
  // Requests in flight
  // ==========================================================================
  logic [SUB_W-1:0]     flight_sub_q [DEPTH];
  logic [DEPTH-1:0]     flight_stale_q;
  logic [POS_W-1:0]     flight_pos_q [DEPTH];
  logic [INDEX_W-1:0]   flight_write_q;
  logic [INDEX_W-1:0]   flight_read_q;
  logic                 in_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_write_q <= '0;
      flight_read_q  <= '0;
    end else begin
      if (issue)
        flight_write_q <= flight_write_q + INDEX_W'(1);
      if (in_valid_q)
        flight_read_q <= flight_read_q + INDEX_W'(1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_flight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_sub_q[i]   <= '0;
        flight_stale_q[i] <= 1'b0;
        flight_pos_q[i]   <= '0;
      end else if (issue && flight_write_q == INDEX_W'(i)) begin
        flight_sub_q[i]   <= issue_sub;
        flight_stale_q[i] <= restarting[issue_sub];
        flight_pos_q[i]   <= issue_pos;
      end else if (restarting[flight_sub_q[i]]) begin
        flight_stale_q[i] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lane input register
  // ==========================================================================
  logic                in_entry_valid_q;
  logic                in_lapped_q;
  logic [TYPE_W-1:0]   in_type_q;
  logic [KEY_W-1:0]    in_key_q;
  logic [SEQ_W-1:0]    in_seq_q;
  logic [RECORD_W-1:0] in_record_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= ret_valid;
  end

  // The return fields load in every cycle and are read only with
  // in_valid_q. A clock gate here would need ret_valid by the gate's early
  // clock, a full clock tree ahead of the input budget; the routed reader
  // missed that by 105 ps. The small control fields keep their reset so
  // that no unknown reaches the buffer's control after reset; the record,
  // key and sequence fields are data and have none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_entry_valid_q <= 1'b0;
      in_lapped_q      <= 1'b0;
      in_type_q        <= '0;
    end else begin
      in_entry_valid_q <= ret_entry_valid;
      in_lapped_q      <= ret_lapped;
      in_type_q        <= ret_type;
    end
  end

  always_ff @(posedge clk) begin
    in_key_q    <= ret_key;
    in_seq_q    <= ret_seq;
    in_record_q <= ret_record;
  end

  // ==========================================================================
  // Buffer write and map lookup
  // ==========================================================================
  logic [SUB_W-1:0] return_sub;
  logic             return_stale;
  logic [POS_W-1:0] return_pos;
  entry_t           write_entry;

  assign return_sub   = flight_sub_q[flight_read_q];
  assign return_stale = flight_stale_q[flight_read_q];
  assign return_pos   = flight_pos_q[flight_read_q];

  // A map write in the lookup cycle takes the macro, so the entry is
  // marked and its subscriber restarts when it reaches the head.
  assign write_entry.cancel  = map_we;
  assign write_entry.lapped  = in_lapped_q;
  assign write_entry.valid   = in_entry_valid_q;
  assign write_entry.pos     = return_pos;
  assign write_entry.kind    = in_type_q;
  assign write_entry.key     = in_key_q;
  assign write_entry.seq     = in_seq_q;
  assign write_entry.record  = in_record_q;

  logic map_bit;

  cfe_reader_map u_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lookup     (in_valid_q),
    .lookup_row ({return_sub, in_key_q[KEY_W-1:8]}),
    .lookup_bit (in_key_q[7:0]),
    .map_we     (map_we),
    .map_waddr  (map_waddr),
    .map_wdata  (map_wdata),
    .map_bit    (map_bit)
  );

  // ==========================================================================
  // Result buffer
  // ==========================================================================
  logic [ENTRY_W-1:0]   head_data;
  entry_t               head;
  logic                 head_valid;
  logic                 head_live;
  logic                 head_bit;
  logic [INDEX_W-1:0]   head_index;
  logic [INDEX_W-1:0]   tail_index;
  logic [RESERVE_W-1:0] count;
  logic                 pop;

  cfe_reader_buffer #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (in_valid_q),
    .write_data (write_entry),
    .live_bit   (map_bit),
    .pop        (pop),
    .head_data  (head_data),
    .head_valid (head_valid),
    .head_live  (head_live),
    .head_bit   (head_bit),
    .head_index (head_index),
    .tail_index (tail_index),
    .count      (count)
  );

  assign head = entry_t'(head_data);

  // ==========================================================================
  // Stale flags
  // ==========================================================================
  // A result is stale when its subscriber has restarted since the cycle of
  // its pick. Every restart sets the flag of the subscriber's requests in
  // flight and buffered results, so the head reads one flag.
  logic             write_stale;
  logic [SUB_W-1:0] entry_sub_q [DEPTH];
  logic [DEPTH-1:0] entry_stale_q;

  assign write_stale = return_stale || restarting[return_sub];

  for (genvar i = 0; i < DEPTH; i++) begin : g_stale
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_sub_q[i]   <= '0;
        entry_stale_q[i] <= 1'b0;
      end else if (in_valid_q && tail_index == INDEX_W'(i)) begin
        entry_sub_q[i]   <= return_sub;
        entry_stale_q[i] <= write_stale;
      end else if (restarting[entry_sub_q[i]]) begin
        entry_stale_q[i] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Head action
  // ==========================================================================
  // Everything but the map bit of an entry written in the previous cycle
  // comes from registers. That bit arrives late from the macro, so a fresh
  // entry requests the output before its bit is known and the arbiter
  // grants it only if the bit is 1. A fresh entry whose late bit is 0 is
  // skipped in the same cycle, so that it leaves the head as a settled one
  // would and its reservation ends in its first cycle at the head. Only a
  // restart waits for the settled bit: a fresh entry with bit 1 and no
  // credit restarts its subscriber a cycle later, which keeps the late bit
  // out of the restart and the stale flags that it sets.
  logic [SUB_W-1:0] head_sub;
  logic             settled;
  logic             head_stale;
  logic             head_credit;
  logic             usable;
  logic             classify;
  logic             wanted;
  logic             lap_action;
  logic             restart_action;
  logic             skip_action;
  logic             send_action;
  logic             drop_action;

  assign settled     = !head_live;
  assign head_sub    = entry_sub_q[head_index];
  assign head_stale  = entry_stale_q[head_index];
  assign head_credit = credit_ok[head_sub];

  assign usable   = head_valid && !head_stale;
  assign classify = usable && !head.lapped && !head.cancel;
  assign wanted   = classify && head.valid;

  assign drop_action    = head_valid && head_stale;
  assign lap_action     = usable && head.lapped;
  assign restart_action = (usable && !head.lapped && head.cancel) || (wanted && settled && head_bit && !head_credit);
  assign skip_action    = classify && (!head.valid || (settled ? !head_bit : !map_bit));
  assign send_action    = out_grant;

  assign pop = drop_action || lap_action || restart_action || skip_action || out_grant;

  // No send while the subscriber restarts for a map write, which would
  // otherwise read the sent entry again.
  assign out_request = wanted && head_credit && (head_live || head_bit) && !map_restart[head_sub];
  assign out_confirm = settled || map_bit;
  assign out_fresh   = head_live;
  assign out_sub     = head_sub;
  assign out_word    = {head.pos, head.kind, head.key, head.seq, head.record};

  // Subscriber events
  logic [SUBS-1:0] head_select;

  for (genvar s = 0; s < SUBS; s++) begin : g_event
    assign head_select[s]   = owned[s] && head_sub == SUB_W'(s);
    assign advance_event[s] = head_select[s] && (skip_action || out_grant);
    assign send_event[s]    = head_select[s] && send_action;
    assign restart_event[s] = head_select[s] && restart_action;
    assign lap_event[s]     = head_select[s] && lap_action;
  end

  // ==========================================================================
  // Reservations
  // ==========================================================================
  // An entry is reserved from the request until it leaves the head.
  logic [RESERVE_W-1:0] reserved_base;

  assign reserved_base = reserved_q + RESERVE_W'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved_q <= '0;
    else if (pop)
      reserved_q <= reserved_base - RESERVE_W'(1);
    else
      reserved_q <= reserved_base;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A shift leaves the registers undefined, so the checks stand down
  // from its first cycle until the reset that follows.
  logic shift_seen_q;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_seen_q <= 1'b0;
    else if (scan_en)
      shift_seen_q <= 1'b1;
  end

  assign checks_off = rst_n !== 1'b1 || scan_en || shift_seen_q;

  a_reserved_bound : assert property (
    @(posedge clk) disable iff (checks_off)
    reserved_q <= RESERVE_W'(DEPTH) && count <= reserved_q
  );

  a_return_expected : assert property (
    @(posedge clk) disable iff (checks_off)
    in_valid_q |-> reserved_q > count
  );

  // Cycle 6 to cycle 7 with an empty buffer
  a_empty_buffer_bypass : assert property (
    @(posedge clk) disable iff (checks_off)
    (in_valid_q && count == '0) |=> head_live && head_valid
  );

  a_one_pending_request : assert property (
    @(posedge clk) disable iff (checks_off)
    pending_q |-> !issue && !req_valid_q
  );

  a_grant_requested : assert property (
    @(posedge clk) disable iff (checks_off)
    out_grant |-> out_request
  );

endmodule
