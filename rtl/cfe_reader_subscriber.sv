// ============================================================================
// cfe_reader_subscriber.sv : cursors, credit and restart state of one subscriber
// ============================================================================
module cfe_reader_subscriber
  import cfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic               scan_en,

  // Head register and its predecessor
  input  logic [POS_W-1:0]     head,
  input  logic [POS_W-1:0]     head_minus_one,

  // Events from the owning lane
  input  logic                 issue,
  input  logic                 advance,
  input  logic                 send,
  input  logic                 restart,
  input  logic                 lap_result,

  // Interest-map row write of this subscriber
  input  logic                 map_restart,

  // Events from the marker source, configuration and credit
  input  logic                 marker,
  input  logic                 enable_cmd,
  input  logic                 disable_cmd,
  input  logic                 limit_write,
  input  logic [CREDIT_W-1:0]  limit_value,
  input  logic                 credit,

  // State seen by the lanes and the marker source
  output logic                 enabled,
  output logic                 marker_pending,
  output logic [POS_W-1:0]     issue_cursor,
  output logic [POS_W-1:0]     send_cursor,
  output logic                 issue_ok,
  output logic                 credit_ok,
  output logic                 restarting
);

  // ==========================================================================
  // State
  // ==========================================================================
  logic                 enabled_q;
  logic                 pending_q;
  logic [POS_W-1:0]     issue_q;
  logic [POS_W-1:0]     send_q;
  logic [CREDIT_W-1:0]  limit_q;
  logic [CREDIT_W-1:0]  outstanding_q;
  logic                 credit_ok_q;
  logic                 issue_ok_q;

  // ==========================================================================
  // Events
  // ==========================================================================
  logic             turn_on;
  logic             turn_off;
  logic [POS_W-1:0] head_distance;
  logic             far_behind;
  logic             lap;
  logic             reread;
  logic             new_restart;
  logic             state_change;

  assign turn_on  = enable_cmd && !enabled_q;
  assign turn_off = disable_cmd && enabled_q;

  // Lap check against the head, ignored while a marker is pending
  assign head_distance = head - send_q;
  assign far_behind    = head_distance > POS_W'(SLOTS);
  assign lap           = enabled_q && !pending_q && (far_behind || lap_result);

  assign reread       = restart || map_restart;
  assign new_restart  = turn_on || turn_off || lap || reread;
  assign state_change = new_restart || marker;

  // ==========================================================================
  // Next state
  // ==========================================================================
  logic                 enabled_next;
  logic                 pending_next;
  logic [POS_W-1:0]     issue_next;
  logic [POS_W-1:0]     send_next;
  logic [CREDIT_W-1:0]  limit_next;
  logic [CREDIT_W-1:0]  outstanding_next;
  logic                 credit_ok_next;
  logic                 issue_ok_next;

  always_comb begin
    enabled_next = enabled_q;
    if (turn_on)
      enabled_next = 1'b1;
    else if (turn_off)
      enabled_next = 1'b0;
  end

  always_comb begin
    pending_next = pending_q;
    if (turn_on || turn_off || marker)
      pending_next = 1'b0;
    else if (lap)
      pending_next = 1'b1;
  end

  // Cursors. A marker or an enable puts both cursors at the head, also
  // when a restart acts in the same cycle. Taking the send cursor there
  // would read lapped positions again and give a second marker for one lap.
  logic [POS_W-1:0] issue_held;
  logic             issue_override;

  assign issue_override = turn_on || marker || reread;

  always_comb begin
    issue_held = issue_q;
    if (turn_on || marker)
      issue_held = head;
    else if (reread)
      issue_held = send_q;
  end

  assign issue_next = (issue && !issue_override) ? issue_q + POS_W'(1) : issue_held;

  // A restart in the cycle of a skip keeps the send cursor, so the skipped
  // entry is read again after the restart.
  always_comb begin
    send_next = send_q;
    if (turn_on || marker)
      send_next = head;
    else if (advance && !reread)
      send_next = send_q + POS_W'(1);
  end

  // Credit count. A return is taken against the count that includes this
  // cycle's send, so with a send it always counts, and without one it is
  // ignored at 0.
  logic count_up;
  logic count_down;

  assign count_up   = send || marker;
  assign count_down = credit && outstanding_q != '0;
  assign limit_next = limit_write ? limit_value : limit_q;

  // Both outcomes of the late send are formed first, so the send only
  // selects between them.
  logic [CREDIT_W-1:0] outstanding_held;
  logic [CREDIT_W-1:0] outstanding_up;
  logic                credit_held;
  logic                credit_up;
  logic                credit_if_same;
  logic                credit_if_up;
  logic                credit_if_down;

  assign credit_if_same = outstanding_q < limit_next;
  assign credit_if_up   = {1'b0, outstanding_q} + (CREDIT_W+1)'(1) < {1'b0, limit_next};
  assign credit_if_down = outstanding_q <= limit_next;

  assign outstanding_held = count_down ? outstanding_q - CREDIT_W'(1) : outstanding_q;
  assign outstanding_up   = credit ? outstanding_q : outstanding_q + CREDIT_W'(1);
  assign credit_held      = count_down ? credit_if_down : credit_if_same;
  assign credit_up        = credit ? credit_if_same : credit_if_up;

  assign outstanding_next = count_up ? outstanding_up : outstanding_held;
  assign credit_ok_next   = count_up ? credit_up : credit_held;

  // Issue flag for the next cycle. It compares the cursor after this
  // cycle's pick with this cycle's head, which is safe because the head
  // never moves back. Any restart, lap, marker or enable clears it for one
  // cycle.
  logic cursor_behind;

  always_comb begin
    cursor_behind = issue_q != head;
    if (issue)
      cursor_behind = issue_q != head_minus_one;
  end

  assign issue_ok_next = enabled_q && !pending_q && !state_change && cursor_behind;

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_q     <= 1'b0;
      pending_q     <= 1'b0;
      issue_q       <= '0;
      send_q        <= '0;
      limit_q       <= '0;
      outstanding_q <= '0;
      credit_ok_q   <= 1'b0;
      issue_ok_q    <= 1'b0;
    end else begin
      enabled_q     <= enabled_next;
      pending_q     <= pending_next;
      issue_q       <= issue_next;
      send_q        <= send_next;
      limit_q       <= limit_next;
      outstanding_q <= outstanding_next;
      credit_ok_q   <= credit_ok_next;
      issue_ok_q    <= issue_ok_next;
    end
  end

  assign enabled        = enabled_q;
  assign marker_pending = pending_q;
  assign issue_cursor   = issue_q;
  assign send_cursor    = send_q;
  assign issue_ok       = issue_ok_q;
  assign credit_ok      = credit_ok_q;
  assign restarting     = new_restart;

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

  logic [POS_W-1:0] issue_distance;

  assign issue_distance = head - issue_q;

  a_credit_at_send : assert property (
    @(posedge clk) disable iff (checks_off)
    (send || marker) |-> outstanding_q < limit_q
  );

  a_credit_flag : assert property (
    @(posedge clk) disable iff (checks_off)
    credit_ok_q == (outstanding_q < limit_q)
  );

  a_send_cursor_forward : assert property (
    @(posedge clk) disable iff (checks_off)
    (send_next != send_q) |-> (send_next == send_q + POS_W'(1) || turn_on || marker)
  );

  a_no_send_at_restart : assert property (
    @(posedge clk) disable iff (checks_off)
    reread |-> !send
  );

  // A request lies behind the head and at most one position past the lap
  // limit, the distance at which the lap check stops the issue.
  a_issue_behind_head : assert property (
    @(posedge clk) disable iff (checks_off)
    issue |-> issue_distance != '0 && issue_distance <= POS_W'(SLOTS + 1)
  );

  // A marker leaves both cursors at the head whatever else acts
  a_marker_sets_cursors : assert property (
    @(posedge clk) disable iff (checks_off)
    marker |=> issue_q == $past(head) && send_q == $past(head) && !pending_q
  );

  a_marker_pending : assert property (
    @(posedge clk) disable iff (checks_off)
    marker |-> pending_q && enabled_q
  );

  a_one_event_source : assert property (
    @(posedge clk) disable iff (checks_off)
    marker |-> !send && !advance && !restart && !lap_result && !issue
  );

endmodule
