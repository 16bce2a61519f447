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

  output logic [BANKS-1:0]                bank_read,
  output logic [BANKS*ROW_W-1:0]          bank_row,
  output logic [LANE_COUNT-1:0]           lane_grant
);

  localparam int POINTER_W = (LANE_COUNT > 1) ? $clog2(LANE_COUNT) : 1;

  logic [BANK_W-1:0] front_bank [LANE_COUNT];
  logic [ROW_W-1:0]  front_row  [LANE_COUNT];

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      front_bank[l] = front_slot[l*SLOT_W +: BANK_W];
      front_row[l]  = front_slot[l*SLOT_W + BANK_W +: ROW_W];
    end
  end

  // ------------------------------------------------------------------------
  // Rotating priority
  // ------------------------------------------------------------------------
  // The lane at the pointer ranks first and the pointer moves every cycle,
  // so a waiting front ranks first within LANE_COUNT cycles. Every copy
  // counts from the same reset.
  logic [POINTER_W-1:0] pointer;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pointer <= '0;
    else if (pointer == POINTER_W'(LANE_COUNT - 1))
      pointer <= '0;
    else
      pointer <= pointer + 1'b1;
  end

  function automatic int rank(input int lane, input int first);
    rank = (lane - first + LANE_COUNT) % LANE_COUNT;
  endfunction

  // ahead[l][j]: lane j ranks before lane l
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] ahead;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++)
      for (int j = 0; j < LANE_COUNT; j++)
        ahead[l][j] = rank(j, int'(pointer)) < rank(l, int'(pointer));
  end

  // ------------------------------------------------------------------------
  // Pick
  // ------------------------------------------------------------------------
  // A front is picked unless a front that ranks before it names the same bank
  // and another slot. The picked fronts of a bank therefore share one slot,
  // and all of them take that one read, because the crossbar can steer one
  // bank to several lanes.
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] conflict;
  logic [LANE_COUNT-1:0]                 pick;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      for (int j = 0; j < LANE_COUNT; j++)
        conflict[l][j] = front_valid[j] & (front_bank[j] == front_bank[l]) & (front_row[j] != front_row[l]);
      pick[l]       = front_valid[l] & ~|(conflict[l] & ahead[l]);
      lane_grant[l] = pick[l] & ~bank_busy[front_bank[l]];
    end
  end

  // ------------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------------
  logic [BANKS-1:0] bank_request;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_request[b]              = 1'b0;
      bank_row[b*ROW_W +: ROW_W]   = '0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (front_valid[l] && front_bank[l] == BANK_W'(b))
          bank_request[b] = 1'b1;
        if (pick[l] && front_bank[l] == BANK_W'(b))
          bank_row[b*ROW_W +: ROW_W] = bank_row[b*ROW_W +: ROW_W] | front_row[l];
      end
      bank_read[b] = bank_request[b] & ~bank_busy[b];
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_check
    a_grant_at_front: assert property (@(posedge clk) disable iff (!reset_n) lane_grant[l] |-> front_valid[l]);

    a_busy_bank_idle: assert property (@(posedge clk) disable iff (!reset_n) lane_grant[l] |-> !bank_busy[front_bank[l]]);

    a_first_served: assert property (@(posedge clk) disable iff (!reset_n)
      front_valid[l] && pointer == POINTER_W'(l) && !bank_busy[front_bank[l]] |-> lane_grant[l]);

    for (genvar j = 0; j < LANE_COUNT; j++) begin : g_pair
      if (j != l) begin : g_other
        a_one_slot: assert property (@(posedge clk) disable iff (!reset_n)
          lane_grant[l] && lane_grant[j] && front_bank[l] == front_bank[j] |-> front_row[l] == front_row[j]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    a_bank_served: assert property (@(posedge clk) disable iff (!reset_n)
      bank_read[b] |-> (lane_grant & front_valid) != '0);
  end

endmodule
