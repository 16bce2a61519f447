// ============================================================================
// cfe_log_arbiter.sv : bank arbiter for the lane queue fronts
// ============================================================================
module cfe_log_arbiter
  import cfe_pkg::*;
#(
  parameter int LANE_COUNT = READERS * LANES
) (
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic [LANE_COUNT-1:0]           front_valid,
  input  logic [LANE_COUNT*SLOT_W-1:0]    front_slot,
  input  logic [BANKS-1:0]                bank_busy,

  output logic [BANKS*LANE_COUNT-1:0]     bank_grant,
  output logic [LANE_COUNT-1:0]           lane_grant
);

  localparam int POINTER_W = (LANE_COUNT > 1) ? $clog2(LANE_COUNT) : 1;

  logic [BANKS-1:0][LANE_COUNT-1:0]   request;
  logic [BANKS-1:0][2*LANE_COUNT-1:0] doubled;
  logic [BANKS-1:0][LANE_COUNT-1:0]   winner;
  logic [POINTER_W-1:0]               pointer      [BANKS];
  logic [POINTER_W-1:0]               pointer_next [BANKS];

  // Lowest set bit, each prefix a tree of its own to keep the depth at log2
  function automatic logic [2*LANE_COUNT-1:0] first_set(input logic [2*LANE_COUNT-1:0] vector);
    logic [2*LANE_COUNT-1:0] below;
    for (int i = 0; i < 2 * LANE_COUNT; i++)
      below[i] = |(vector & (((2*LANE_COUNT)'(1) << i) - (2*LANE_COUNT)'(1)));
    first_set = vector & ~below;
  endfunction

  // ------------------------------------------------------------------------
  // Requests and round-robin pick
  // ------------------------------------------------------------------------
  // The requests at or above the pointer form the low half of a doubled
  // vector, so one priority pick covers the wrap.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANE_COUNT; l++)
        request[b][l] = front_valid[l] & (front_slot[l*SLOT_W +: BANK_W] == BANK_W'(b)) & ~bank_busy[b];

      doubled[b] = first_set({request[b], request[b] & ~((LANE_COUNT'(1) << pointer[b]) - LANE_COUNT'(1))});
      winner[b]  = doubled[b][2*LANE_COUNT-1:LANE_COUNT] | doubled[b][LANE_COUNT-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Shared reads
  // ------------------------------------------------------------------------
  // A lane whose front names the same slot as a bank's winner takes the same
  // read, because the crossbar can steer one bank to several lanes. Lanes
  // that sit at the head all want one slot, and would otherwise be served
  // one a cycle.
  logic [LANE_COUNT-1:0]                  bank_winner;
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0]  same_slot;

  always_comb begin
    bank_winner = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_grant[b*LANE_COUNT +: LANE_COUNT] = winner[b];
      bank_winner = bank_winner | winner[b];
    end

    for (int l = 0; l < LANE_COUNT; l++)
      for (int j = 0; j < LANE_COUNT; j++)
        same_slot[l][j] = front_valid[l] & (front_slot[l*SLOT_W +: SLOT_W] == front_slot[j*SLOT_W +: SLOT_W]);

    for (int l = 0; l < LANE_COUNT; l++)
      lane_grant[l] = |(bank_winner & same_slot[l]);
  end

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pointer_next[b] = pointer[b];
      for (int l = 0; l < LANE_COUNT; l++)
        if (winner[b][l])
          pointer_next[b] = (l == LANE_COUNT - 1) ? '0 : POINTER_W'(l + 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n)
        pointer[b] <= '0;
      else
        pointer[b] <= pointer_next[b];
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_one_winner: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(winner[b]));

    a_bank_served: assert property (@(posedge clk) disable iff (!reset_n) (request[b] != '0) |-> $onehot(winner[b]));

    a_busy_bank_idle: assert property (@(posedge clk) disable iff (!reset_n) bank_busy[b] |-> (winner[b] == '0));
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane_check
    a_grant_at_front: assert property (@(posedge clk) disable iff (!reset_n) lane_grant[l] |-> front_valid[l]);

    a_winner_granted: assert property (@(posedge clk) disable iff (!reset_n) bank_winner[l] |-> lane_grant[l]);
  end

endmodule
