// ============================================================================
// cfe_log_slice.sv : record group, one record level of every bank
// ============================================================================
module cfe_log_slice
  import cfe_pkg::*;
#(
  parameter  int LANE_COUNT = READERS * LANES,
  localparam int LEVEL_W    = RECORD_W / 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Append
  input  logic                            load,
  input  logic [LEVEL_W-1:0]              level_in,
  input  logic                            assign_valid,
  input  logic [SLOT_W-1:0]               assign_slot,

  // Lane queue fronts and clears
  input  logic [LANE_COUNT*BANKS-1:0]     front_request,
  input  logic [LANE_COUNT*ROW_W-1:0]     front_row,
  input  logic [BANKS-1:0]                clear_busy,

  // Lane returns
  output logic [LANE_COUNT*LEVEL_W-1:0]   lane_level
);

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------
  // The group samples the partition's reset input in a register of its own,
  // at the same edge as the other groups, so its reset tree stays local.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // ------------------------------------------------------------------------
  // Write data, held from the input edge to the bank write
  // ------------------------------------------------------------------------
  // No reset term, so the gate's enable is the strobe alone: the reset
  // register's high-fanout tree ahead of the gate's enable missed setup
  // at its early clock pin. The word is written only on an append.
  logic               level_clk;
  logic [LEVEL_W-1:0] level_q;

  cfe_clock_gate u_level_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (level_clk)
  );

  always_ff @(posedge level_clk)
    level_q <= level_in;

  // ------------------------------------------------------------------------
  // Slot of the append in its write cycle
  // ------------------------------------------------------------------------
  logic              append_valid;
  logic [SLOT_W-1:0] append_slot;
  logic [BANKS-1:0]  append_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_valid <= 1'b0;
      append_slot  <= '0;
    end else begin
      append_valid <= assign_valid;
      if (assign_valid)
        append_slot <= assign_slot;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      append_busy[b] = append_valid & (append_slot[BANK_W-1:0] == BANK_W'(b));
  end

  // ------------------------------------------------------------------------
  // Own arbiter copy
  // ------------------------------------------------------------------------
  logic [BANKS-1:0]             bank_read;
  logic [BANKS*ROW_W-1:0]       bank_row;
  logic [LANE_COUNT*BANK_W-1:0] lane_bank;
  logic [LANE_COUNT-1:0]        lane_grant;

  cfe_log_arbiter #(
    .LANE_COUNT (LANE_COUNT)
  ) u_arbiter (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .front_request (front_request),
    .front_row     (front_row),
    .bank_busy     (append_busy | clear_busy),
    .bank_read     (bank_read),
    .bank_row      (bank_row),
    .lane_grant    (lane_grant),
    .lane_bank     (lane_bank)
  );

  // ------------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------------
  logic [ROW_W-1:0]   bank_address [BANKS];
  logic [LEVEL_W-1:0] read_data    [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (append_busy[b])
        bank_address[b] = append_slot[SLOT_W-1:BANK_W];
      else
        bank_address[b] = bank_row[b*ROW_W +: ROW_W];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cfe_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (append_busy[b] | bank_read[b]),
      .we      (append_busy[b]),
      .addr    (bank_address[b]),
      .wdata   (level_q),
      .rdata   (read_data[b])
    );
  end

  // ------------------------------------------------------------------------
  // Lane select and output registers
  // ------------------------------------------------------------------------
  logic [LANE_COUNT-1:0] select_valid;
  logic [BANK_W-1:0]     select_bank [LANE_COUNT];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (!reset_n) begin
        select_valid[l] <= 1'b0;
        select_bank[l]  <= '0;
      end else begin
        select_valid[l] <= lane_grant[l];
        select_bank[l]  <= lane_bank[l*BANK_W +: BANK_W];
      end
    end
  end

  // The lane register loads the selected bank's word the cycle after the
  // grant, and the return register takes it one cycle later, so that a
  // return crosses the log in two cycles: lane register beside the group,
  // return register on the way to the lane's pins. The return register is
  // a port register and is left ungated to keep its clock near the mean
  // arrival that the port budgets count from. Neither register has a
  // reset term, because the group's reset reached 512 lane register muxes
  // after its own high-fanout tree and missed setup there, so ret_* data
  // is defined only with ret_valid.
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    logic               lane_clk;
    logic [LEVEL_W-1:0] lane_q;
    logic [LEVEL_W-1:0] return_q;

    cfe_clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (select_valid[l]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk)
      lane_q <= read_data[select_bank[l]];

    always_ff @(posedge clk)
      return_q <= lane_q;

    assign lane_level[l*LEVEL_W +: LEVEL_W] = return_q;
  end

endmodule
