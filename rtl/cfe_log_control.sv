// ============================================================================
// cfe_log_control.sv : positions, input handshake and lane return flags
// ============================================================================
module cfe_log_control
  import cfe_pkg::*;
#(
  parameter int LANE_COUNT = READERS * LANES
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // Input handshake
  input  logic                            upd_valid,
  output logic                            upd_ready,
  input  logic                            table_ready,
  input  logic                            clear_near_full,
  output logic                            load,

  // Positions
  output logic                            assign_valid,
  output logic [POS_W-1:0]                write_position,
  output logic                            append_valid,
  output logic [POS_W-1:0]                append_position,
  output logic [POS_W-1:0]                head,

  // Lanes
  input  logic [LANE_COUNT*POS_W-1:0]     front_position,
  input  logic [LANE_COUNT-1:0]           lane_grant,
  output logic [LANE_COUNT-1:0]           flag_valid,
  output logic [LANE_COUNT-1:0]           flag_lapped
);

  // upd_ready high in one cycle promises that a strobe on upd_valid two cycles
  // later is taken, so the strobe itself loads without a handshake.
  assign load = upd_valid;

  // ------------------------------------------------------------------------
  // Append pipeline
  // ------------------------------------------------------------------------
  // The head follows the write position by one cycle, so during the bank
  // write it still equals the slot being written. The head port has a
  // register of its own, and append_position is the copy that the table,
  // header and clear logic load, to keep the port's flip-flops unloaded.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_ready      <= 1'b0;
      assign_valid   <= 1'b0;
      append_valid   <= 1'b0;
      write_position  <= '0;
      append_position <= '0;
      head            <= '0;
    end else begin
      upd_ready    <= table_ready & ~clear_near_full;
      assign_valid <= load;
      append_valid <= assign_valid;
      if (assign_valid)
        write_position <= write_position + 1'b1;
      append_position <= write_position;
      head            <= write_position;
    end
  end

  // ------------------------------------------------------------------------
  // Lapped compare at grant
  // ------------------------------------------------------------------------
  // Slot compare as a tree of four levels, so no borrow ripples through the
  // eleven bits.
  function automatic logic slot_below(input logic [SLOT_W-1:0] reference, input logic [SLOT_W-1:0] slot);
    logic [15:0] below;
    logic [15:0] equal;
    for (int i = 0; i < 16; i++) begin
      if (i < SLOT_W) begin
        below[i] = ~reference[i] & slot[i];
        equal[i] = reference[i] ~^ slot[i];
      end else begin
        below[i] = 1'b0;
        equal[i] = 1'b1;
      end
    end
    for (int step = 1; step < 16; step = step * 2) begin
      for (int i = 0; i < 16; i = i + 2 * step) begin
        below[i] = below[i+step] | (equal[i+step] & below[i]);
        equal[i] = equal[i+step] & equal[i];
      end
    end
    slot_below = below[0];
  endfunction

  // Lapped is reference - position > 2,048 in 15-bit arithmetic. The
  // slot borrow selects between a lap difference of 0 and of 1, both
  // tested as equalities against the position's lap and its successor,
  // which is registered with the position. A subtractor there mapped to
  // full-adder cells and missed setup at placement by 165.9 ps.
  function automatic logic is_lapped(input logic [POS_W-1:0] reference, input logic [POS_W-1:0] position,
                                     input logic [LAP_W-1:0] position_next_lap);
    logic same_lap;
    logic next_lap;
    logic borrow;
    logic same_slot;
    same_lap  = reference[POS_W-1:SLOT_W] == position[POS_W-1:SLOT_W];
    next_lap  = reference[POS_W-1:SLOT_W] == position_next_lap;
    borrow    = slot_below(reference[SLOT_W-1:0], position[SLOT_W-1:0]);
    same_slot = reference[SLOT_W-1:0] == position[SLOT_W-1:0];
    if (borrow)
      is_lapped = ~next_lap;
    else
      is_lapped = ~same_lap & (~next_lap | ~same_slot);
  endfunction

  // Each lane's front position is registered in the grant cycle and compared
  // in the next one, against append_position, which then holds the write
  // position of the grant cycle. So the compare has a cycle of its own.
  // The flags leave here with the lane registers' data; the header group
  // registers them once more beside the return registers.
  logic [LANE_COUNT-1:0] granted;
  logic [POS_W-1:0]      granted_position [LANE_COUNT];
  logic [LAP_W-1:0]      granted_next_lap [LANE_COUNT];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted     <= '0;
      flag_valid  <= '0;
      flag_lapped <= '0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        granted_position[l] <= '0;
        granted_next_lap[l] <= LAP_W'(1);
      end
    end else begin
      granted    <= lane_grant;
      flag_valid <= granted;
      for (int l = 0; l < LANE_COUNT; l++) begin
        granted_position[l] <= front_position[l*POS_W +: POS_W];
        granted_next_lap[l] <= front_position[l*POS_W + SLOT_W +: LAP_W] + 1'b1;
        flag_lapped[l]      <= granted[l] & is_lapped(append_position, granted_position[l], granted_next_lap[l]);
      end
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

  a_strobe_promised: assert property (@(posedge clk) disable iff (checks_off) upd_valid |-> $past(upd_ready, 2));

  a_strobe_spacing: assert property (@(posedge clk) disable iff (checks_off) upd_valid |=> !upd_valid);

  a_append_latency: assert property (@(posedge clk) disable iff (checks_off) $past(load, 3) |-> head == $past(write_position, 2) + 1'b1);

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_check
    a_next_lap: assert property (@(posedge clk) disable iff (checks_off)
      granted_next_lap[l] == granted_position[l][POS_W-1:SLOT_W] + 1'b1);

    a_flag_order: assert property (@(posedge clk) disable iff (checks_off) flag_valid[l] == $past(lane_grant[l], 2));
  end

endmodule
