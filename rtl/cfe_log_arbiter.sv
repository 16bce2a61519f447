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
  input  logic                            scan_en,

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
  // ahead[l][j] is set when lane j ranks before lane l. The lane that ranks
  // first moves up by one every cycle, which moves the whole matrix one step
  // along its diagonal, so it is kept in registers and costs no decode. Only
  // the pairs j < l are stored, since ahead[j][l] is their complement. A
  // waiting front ranks first once in every LANE_COUNT cycles, and every copy
  // counts from the same reset.
  localparam int PAIRS = LANE_COUNT * (LANE_COUNT - 1) / 2;

  function automatic int pair(input int later, input int earlier);
    pair = later * (later - 1) / 2 + earlier;
  endfunction

  logic [PAIRS-1:0]                      order;
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] ahead;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        if (j < l)
          ahead[l][j] = order[pair(l, j)];
        else if (j > l)
          ahead[l][j] = ~order[pair(j, l)];
        else
          ahead[l][j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 1; l < LANE_COUNT; l++) begin
      for (int j = 0; j < l; j++) begin
        if (!reset_n)
          order[pair(l, j)] <= 1'b1;
        else
          order[pair(l, j)] <= ahead[l-1][(j + LANE_COUNT - 1) % LANE_COUNT];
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

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_check
    a_one_bank: assert property (@(posedge clk) disable iff (checks_off) $onehot0(front_request[l*BANKS +: BANKS]));

    a_busy_bank_idle: assert property (@(posedge clk) disable iff (checks_off) lane_grant[l] |-> (front_request[l*BANKS +: BANKS] & bank_busy) == '0);

    a_first_served: assert property (@(posedge clk) disable iff (checks_off)
      front_valid[l] && ahead[l] == '0 && (front_request[l*BANKS +: BANKS] & bank_busy) == '0 |-> lane_grant[l]);

    for (genvar j = 0; j < LANE_COUNT; j++) begin : g_pair
      if (j != l) begin : g_other
        a_one_slot: assert property (@(posedge clk) disable iff (checks_off)
          lane_grant[l] && lane_grant[j] && front_request[l*BANKS +: BANKS] == front_request[j*BANKS +: BANKS] |-> row[l] == row[j]);
      end
    end
  end

  // Exactly one lane ranks first
  logic [LANE_COUNT-1:0] ranks_first;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++)
      ranks_first[l] = ahead[l] == '0;
  end

  a_rank_first: assert property (@(posedge clk) disable iff (checks_off) $onehot(ranks_first));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    a_bank_served: assert property (@(posedge clk) disable iff (checks_off)
      bank_read[b] |-> (lane_grant & first[b]) == first[b] && $onehot(first[b]));
  end

endmodule
