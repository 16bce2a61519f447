// ============================================================================
// cfe_log_queue.sv : lane request queue with registered hold
// ============================================================================
module cfe_log_queue
  import cfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [POS_W-1:0] push_position,
  input  logic             pop,

  output logic             front_valid,
  output logic [POS_W-1:0] front_position,
  output logic [BANKS-1:0] front_request,
  output logic             hold
);

  localparam int DEPTH = 3;

  // filled is a thermometer code: filled[i] is set while entry i holds a request.
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] filled_next;
  logic [DEPTH-1:0] filled_stay;
  logic [DEPTH-1:0] filled_move;
  logic             hold_stay;
  logic             hold_move;
  logic [DEPTH-1:0] open_stay;
  logic [DEPTH-1:0] open_move;
  logic [POS_W-1:0] entry      [DEPTH];
  logic [POS_W-1:0] above      [DEPTH];
  logic [POS_W-1:0] stay       [DEPTH];
  logic [POS_W-1:0] move       [DEPTH];
  logic [POS_W-1:0] entry_next [DEPTH];

  // ------------------------------------------------------------------------
  // Shift on pop, write behind the last entry
  // ------------------------------------------------------------------------
  // Both outcomes are formed first and pop, which comes late from the
  // arbiter, only selects between them.
  always_comb begin
    if (push) begin
      filled_stay = {filled[DEPTH-2:0], 1'b1};
      filled_move = filled;
    end else begin
      filled_stay = filled;
      filled_move = filled >> 1;
    end

    // A lane that sees hold low loads one more request, which reaches the
    // queue a cycle later, so hold also counts the request still on its way.
    hold_stay = filled_stay[2] | (filled_stay[1] & ~hold);
    hold_move = filled_move[2] | (filled_move[1] & ~hold);

    if (pop)
      filled_next = filled_move;
    else
      filled_next = filled_stay;

    open_stay = ~filled & {filled[DEPTH-2:0], 1'b1};
    open_move = ~(filled >> 1) & {filled[DEPTH-1:1], 1'b1};

    for (int i = 0; i < DEPTH - 1; i++)
      above[i] = entry[i+1];
    above[DEPTH-1] = entry[DEPTH-1];

    for (int i = 0; i < DEPTH; i++) begin
      if (push && open_stay[i])
        stay[i] = push_position;
      else
        stay[i] = entry[i];

      if (push && open_move[i])
        move[i] = push_position;
      else
        move[i] = above[i];

      if (pop)
        entry_next[i] = move[i];
      else
        entry_next[i] = stay[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
      hold   <= 1'b0;
    end else begin
      filled <= filled_next;
      if (pop)
        hold <= hold_move;
      else
        hold <= hold_stay;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!reset_n)
        entry[i] <= '0;
      else
        entry[i] <= entry_next[i];
    end
  end

  assign front_valid    = filled[0];
  assign front_position = entry[0];

  // ------------------------------------------------------------------------
  // Front bank, one-hot
  // ------------------------------------------------------------------------
  // The front's bank is kept decoded, and zero while the queue is empty, so
  // the arbiters start from a register instead of a compare.
  function automatic logic [BANKS-1:0] bank_of(input logic [BANK_W-1:0] bank);
    bank_of = BANKS'(1) << bank;
  endfunction

  logic [BANKS-1:0] request_stay;
  logic [BANKS-1:0] request_move;

  always_comb begin
    if (push && open_stay[0])
      request_stay = bank_of(push_position[BANK_W-1:0]);
    else
      request_stay = front_request;

    if (push && open_move[0])
      request_move = bank_of(push_position[BANK_W-1:0]);
    else if (filled[1])
      request_move = bank_of(entry[1][BANK_W-1:0]);
    else
      request_move = '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      front_request <= '0;
    else if (pop)
      front_request <= request_move;
    else
      front_request <= request_stay;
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

  a_queue_overflow: assert property (@(posedge clk) disable iff (checks_off) !(push && !pop && filled[DEPTH-1]));

  a_pop_front: assert property (@(posedge clk) disable iff (checks_off) pop |-> filled[0]);

  a_front_request: assert property (@(posedge clk) disable iff (checks_off) front_request == (front_valid ? bank_of(front_position[BANK_W-1:0]) : '0));

  a_empty_push_front: assert property (@(posedge clk) disable iff (checks_off) push && !filled[0] |=> front_valid && front_position == $past(push_position));

endmodule
