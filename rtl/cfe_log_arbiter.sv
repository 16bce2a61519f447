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

  input  logic [LANE_COUNT*BANKS-1:0]     front_request,
  input  logic [LANE_COUNT*ROW_W-1:0]     front_row,
  input  logic [BANKS-1:0]                bank_busy,

  output logic [BANKS-1:0]                bank_read,
  output logic [BANKS*ROW_W-1:0]          bank_row,
  output logic [LANE_COUNT-1:0]           lane_grant,
  output logic [LANE_COUNT*BANK_W-1:0]    lane_bank
);

  // request[b][l]: the front of lane l names bank b
  logic [BANKS-1:0][LANE_COUNT-1:0] request;
  logic [LANE_COUNT-1:0]            front_valid;
  logic [ROW_W-1:0]                 row [LANE_COUNT];

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      for (int b = 0; b < BANKS; b++)
        request[b][l] = front_request[l*BANKS + b];
      front_valid[l] = |front_request[l*BANKS +: BANKS];
      row[l]         = front_row[l*ROW_W +: ROW_W];

      lane_bank[l*BANK_W +: BANK_W] = '0;
      for (int b = 0; b < BANKS; b++)
        if (front_request[l*BANKS + b])
          lane_bank[l*BANK_W +: BANK_W] = lane_bank[l*BANK_W +: BANK_W] | BANK_W'(b);
    end
  end

  // ------------------------------------------------------------------------
  // Rotating priority
  // ------------------------------------------------------------------------
  // The lane at the one-hot pointer ranks first and the pointer moves every
  // cycle, so a waiting front ranks first once in every LANE_COUNT cycles.
  // Every copy counts from the same reset.
  logic [LANE_COUNT-1:0] pointer;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pointer <= LANE_COUNT'(1);
    else
      pointer <= {pointer[LANE_COUNT-2:0], pointer[LANE_COUNT-1]};
  end

  // ahead[l][j]: lane j ranks before lane l, which holds when the pointer
  // lies after l and not after j, going round
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] ahead;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        ahead[l][j] = 1'b0;
        for (int step = 1; step <= (j - l + LANE_COUNT) % LANE_COUNT; step++)
          ahead[l][j] = ahead[l][j] | pointer[(l + step) % LANE_COUNT];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pick
  // ------------------------------------------------------------------------
  // A front is picked unless a front that ranks before it names the same bank
  // and another row. The picked fronts of a bank therefore share one slot,
  // and all of them take that one read, because the crossbar can steer one
  // bank to several lanes.
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] conflict;
  logic [LANE_COUNT-1:0]                 pick;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      for (int j = 0; j < LANE_COUNT; j++)
        conflict[l][j] = (|(front_request[l*BANKS +: BANKS] & front_request[j*BANKS +: BANKS])) & (row[j] != row[l]);
      pick[l]       = front_valid[l] & ~|(conflict[l] & ahead[l]);
      lane_grant[l] = pick[l] & ~|(front_request[l*BANKS +: BANKS] & bank_busy);
    end
  end

  // ------------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------------
  // The row comes from the first-ranked front of each bank, which is always
  // picked. Ranking by bank alone needs no row compare, which keeps the
  // macro address path short.
  logic [BANKS-1:0][LANE_COUNT-1:0] first;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_row[b*ROW_W +: ROW_W] = '0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        first[b][l] = request[b][l] & ~|(request[b] & ahead[l]);
        if (first[b][l])
          bank_row[b*ROW_W +: ROW_W] = bank_row[b*ROW_W +: ROW_W] | row[l];
      end
      bank_read[b] = (request[b] != '0) & ~bank_busy[b];
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_check
    a_one_bank: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(front_request[l*BANKS +: BANKS]));

    a_busy_bank_idle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) lane_grant[l] |-> (front_request[l*BANKS +: BANKS] & bank_busy) == '0);

    a_first_served: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      front_valid[l] && pointer[l] && (front_request[l*BANKS +: BANKS] & bank_busy) == '0 |-> lane_grant[l]);

    for (genvar j = 0; j < LANE_COUNT; j++) begin : g_pair
      if (j != l) begin : g_other
        a_one_slot: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
          lane_grant[l] && lane_grant[j] && front_request[l*BANKS +: BANKS] == front_request[j*BANKS +: BANKS] |-> row[l] == row[j]);
      end
    end
  end

  a_pointer_one_hot: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot(pointer));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    a_bank_served: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      bank_read[b] |-> (lane_grant & first[b]) == first[b] && $onehot(first[b]));
  end

endmodule
