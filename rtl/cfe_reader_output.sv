// ============================================================================
// cfe_reader_output.sv : output arbiter and record output register
// ============================================================================
module cfe_reader_output
  import cfe_pkg::*;
#(
  parameter int LANE_COUNT = cfe_pkg::LANES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Lane buffer heads
  input  logic [LANE_COUNT-1:0]                  lane_request,
  input  logic [LANE_COUNT-1:0]                  lane_confirm,
  input  logic [LANE_COUNT-1:0][SUB_W-1:0]       lane_sub,
  input  logic [LANE_COUNT-1:0][WORD_W-2:0]      lane_word,
  output logic [LANE_COUNT-1:0]                  lane_grant,

  // Marker source
  input  logic                              marker_request,
  input  logic [SUB_W-1:0]                  marker_sub,
  input  logic [POS_W-1:0]                  marker_pos,
  output logic                              marker_grant,

  // Record output
  output logic                              rec_valid,
  output logic [SUB_W-1:0]                  rec_sub,
  output logic [WORD_W-1:0]                 rec_data
);

  // ==========================================================================
  // Arbitration, marker source last
  // ==========================================================================
  // A fresh head requests before its map bit is known. Only heads whose bit
  // is 1 or already settled take part, so a result that turns out
  // unselected never takes the slot from another requester. The late bits
  // arrive through lane_confirm, so the round-robin is resolved for every
  // value of those bits from early signals and the bits only select among
  // the results. They then pass one select on their way to the winner's
  // word, the pointer and the heads' pops.
  localparam int CHOICES = 2 ** LANE_COUNT;
  localparam int REQ_W   = LANE_COUNT + 1;

  logic [LANE_COUNT:0] priority_q;
  logic [LANE_COUNT:0] grant_for [CHOICES];
  logic [LANE_COUNT:0] grant;
  logic [LANE_COUNT:0] above_grant;
  logic                any_request;
  logic                any_grant;

  // First requester at or above the pointer, else the first of all
  function automatic logic [LANE_COUNT:0] round_robin(input logic [LANE_COUNT:0] request,
                                                      input logic [LANE_COUNT:0] pointer);
    logic [LANE_COUNT:0] masked;
    masked = request & pointer;
    if (masked != '0)
      return masked & (~masked + REQ_W'(1));
    return request & (~request + REQ_W'(1));
  endfunction

  for (genvar c = 0; c < CHOICES; c++) begin : g_choice
    assign grant_for[c] = round_robin({marker_request, lane_request & LANE_COUNT'(c)}, priority_q);
  end

  assign grant       = grant_for[lane_confirm];
  assign any_request = marker_request || lane_request != '0;
  assign any_grant   = grant != '0;

  // Next search starts just above the winner; past the top bit the mask
  // is empty and the search wraps to bit 0.
  assign above_grant = ~((grant << 1) - REQ_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_q <= '1;
    else if (any_grant)
      priority_q <= above_grant;
  end

  assign lane_grant   = grant[LANE_COUNT-1:0];
  assign marker_grant = grant[LANE_COUNT];

  // ==========================================================================
  // Output select
  // ==========================================================================
  logic [WORD_W-2:0] marker_word;
  logic [WORD_W-2:0] word_next;
  logic [SUB_W-1:0]  sub_next;
  logic              valid_next;

  assign marker_word = {marker_pos, TYPE_RESYNC, {(WORD_W-1-POS_W-TYPE_W){1'b0}}};

  always_comb begin
    word_next  = marker_grant ? marker_word : '0;
    sub_next   = marker_grant ? marker_sub : '0;
    valid_next = marker_grant;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (lane_grant[l]) begin
        word_next  = word_next | lane_word[l];
        sub_next   = sub_next | lane_sub[l];
        valid_next = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic                valid_q;
  logic [SUB_W-1:0]    sub_q;
  logic [WORD_W-2:0]   word_q;
  logic                word_load;
  logic                word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= valid_next;
  end

  // The word loads on any request, so its clock gate waits for no map bit.
  // With no winner it takes zeros while rec_valid stays low.
  assign word_load = any_request || !rst_n;

  cfe_clock_gate u_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      sub_q  <= '0;
      word_q <= '0;
    end else begin
      sub_q  <= sub_next;
      word_q <= word_next;
    end
  end

  assign rec_valid = valid_q;
  assign rec_sub   = sub_q;
  assign rec_data  = {1'b0, word_q};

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

  a_one_grant : assert property (
    @(posedge clk) disable iff (checks_off)
    $onehot0(grant)
  );

  a_slot_used : assert property (
    @(posedge clk) disable iff (checks_off)
    (marker_request || (lane_request & lane_confirm) != '0) |-> valid_next
  );

endmodule
