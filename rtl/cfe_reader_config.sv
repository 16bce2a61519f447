// ============================================================================
// cfe_reader_config.sv : configuration input, map writes and map clear
// ============================================================================
module cfe_reader_config
  import cfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Configuration bus
  input  logic                       cfg_valid,
  input  logic [1:0]                 cfg_kind,
  input  logic [SUB_W-1:0]           cfg_sub,
  input  logic [3:0]                 cfg_row,
  input  logic [1:0]                 cfg_beat,
  input  logic [CFG_DATA_W-1:0]      cfg_data,
  output logic                       ready,

  // Interest-map write port, shared by every lane
  output logic                       map_we,
  output logic [ROW_W-1:0]           map_waddr,
  output logic [4*CFG_DATA_W-1:0]    map_wdata,
  output logic [SUBS-1:0]            map_restart,

  // Subscriber commands
  output logic [SUBS-1:0]            enable_cmd,
  output logic [SUBS-1:0]            disable_cmd,
  output logic [SUBS-1:0]            limit_write,
  output logic [CREDIT_W-1:0]        limit_value
);

  localparam int BEATS = 4;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // Kind and subscriber are also registered decoded, which keeps the
  // decode off the paths from a packet to the subscriber state.
  logic                  valid_q;
  logic [1:0]            kind_q;
  logic [SUB_W-1:0]      sub_q;
  logic [3:0]            row_q;
  logic [1:0]            beat_q;
  logic [CFG_DATA_W-1:0] data_q;
  logic                  is_enable_q;
  logic                  is_limit_q;
  logic [SUBS-1:0]       sub_select_q;
  logic [SUBS-1:0]       sub_select;

  for (genvar s = 0; s < SUBS; s++) begin : g_select
    assign sub_select[s] = cfg_sub == SUB_W'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      kind_q       <= '0;
      sub_q        <= '0;
      row_q        <= '0;
      beat_q       <= '0;
      data_q       <= '0;
      is_enable_q  <= 1'b0;
      is_limit_q   <= 1'b0;
      sub_select_q <= '0;
    end else begin
      valid_q      <= cfg_valid;
      kind_q       <= cfg_kind;
      sub_q        <= cfg_sub;
      row_q        <= cfg_row;
      beat_q       <= cfg_beat;
      data_q       <= cfg_data;
      is_enable_q  <= cfg_valid && cfg_kind == CFG_ENABLE;
      is_limit_q   <= cfg_valid && cfg_kind == CFG_LIMIT;
      sub_select_q <= sub_select;
    end
  end

  // ==========================================================================
  // Map clear after reset
  // ==========================================================================
  logic             clearing_q;
  logic [ROW_W-1:0] clear_addr_q;
  logic             ready_q;
  logic             clear_last;

  assign clear_last = clearing_q && clear_addr_q == ROW_W'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q   <= 1'b1;
      clear_addr_q <= '0;
      ready_q      <= 1'b0;
    end else begin
      if (clearing_q)
        clear_addr_q <= clear_addr_q + ROW_W'(1);
      if (clear_last)
        clearing_q <= 1'b0;
      if (clear_last)
        ready_q <= 1'b1;
    end
  end

  assign ready = ready_q;

  // ==========================================================================
  // Packet decode
  // ==========================================================================
  // Packets are taken only once the clear is done. The row register then
  // stays at its reset value of zero through the clear, which is the data
  // the clear writes.
  logic accept;
  logic row_beat;
  logic row_last;

  assign accept   = valid_q && ready_q;
  assign row_beat = accept && kind_q == CFG_ROW;
  assign row_last = row_beat && beat_q == 2'd3;

  assign enable_cmd  = (ready_q && is_enable_q && data_q[0])  ? sub_select_q : '0;
  assign disable_cmd = (ready_q && is_enable_q && !data_q[0]) ? sub_select_q : '0;
  assign limit_write = (ready_q && is_limit_q)                ? sub_select_q : '0;
  assign limit_value = data_q[CREDIT_W-1:0];

  // ==========================================================================
  // Row assembly
  // ==========================================================================
  logic [BEATS-1:0][CFG_DATA_W-1:0] row_data;

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic                  beat_load;
    logic                  beat_clk;
    logic [CFG_DATA_W-1:0] part_q;

    assign beat_load = (row_beat && beat_q == 2'(b)) || !rst_n;

    cfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (beat_load),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (!rst_n)
        part_q <= '0;
      else
        part_q <= data_q;
    end

    assign row_data[b] = part_q;
  end

  // ==========================================================================
  // Write request
  // ==========================================================================
  logic             row_write_q;
  logic [ROW_W-1:0] row_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_q <= 1'b0;
      row_addr_q  <= '0;
    end else begin
      row_write_q <= row_last;
      if (row_last)
        row_addr_q <= {sub_q, row_q};
    end
  end

  // The written subscriber restarts, so none of its records looked up
  // before the write leaves after it.
  for (genvar s = 0; s < SUBS; s++) begin : g_restart
    assign map_restart[s] = row_write_q && row_addr_q[ROW_W-1 -: SUB_W] == SUB_W'(s);
  end

  assign map_we    = clearing_q || row_write_q;
  assign map_waddr = clearing_q ? clear_addr_q : row_addr_q;
  assign map_wdata = row_data;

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

  a_row_beats_in_order : assert property (
    @(posedge clk) disable iff (checks_off)
    (row_beat && beat_q != 2'd0) |-> $past(row_beat) && $past(beat_q) == beat_q - 2'd1
  );

endmodule
