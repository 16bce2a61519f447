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
  output logic [LANE_COUNT-1:0]           ret_valid,
  output logic [LANE_COUNT-1:0]           ret_lapped
);

  localparam logic [POS_W-1:0] LAP_DISTANCE = POS_W'(SLOTS);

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
  logic [LANE_COUNT-1:0] lapped;
  logic [LANE_COUNT-1:0] granted;
  logic [LANE_COUNT-1:0] granted_lapped;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++)
      lapped[l] = (write_position - front_position[l*POS_W +: POS_W]) > LAP_DISTANCE;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted        <= '0;
      granted_lapped <= '0;
      ret_valid      <= '0;
      ret_lapped     <= '0;
    end else begin
      granted        <= lane_grant;
      granted_lapped <= lane_grant & lapped;
      ret_valid      <= granted;
      ret_lapped     <= granted_lapped;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  a_strobe_promised: assert property (@(posedge clk) disable iff (!reset_n) upd_valid |-> $past(upd_ready, 2));

  a_strobe_spacing: assert property (@(posedge clk) disable iff (!reset_n) upd_valid |=> !upd_valid);

  a_append_latency: assert property (@(posedge clk) disable iff (!reset_n) $past(load, 3) |-> head == $past(write_position, 2) + 1'b1);

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_check
    a_return_order: assert property (@(posedge clk) disable iff (!reset_n) ret_valid[l] == $past(lane_grant[l], 2));
  end

endmodule
