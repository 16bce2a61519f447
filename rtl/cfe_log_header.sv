// ============================================================================
// cfe_log_header.sv : header group, clears and control arbiter
// ============================================================================
module cfe_log_header
  import cfe_pkg::*;
#(
  parameter int LANE_COUNT = READERS * LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Append
  input  logic                            load,
  input  logic [KEY_W-1:0]                key_in,
  input  logic [SEQ_W-1:0]                seq_in,
  output logic [KEY_W-1:0]                key,
  input  logic                            append_valid,
  input  logic [POS_W-1:0]                append_position,

  // Lane queue fronts
  input  logic [LANE_COUNT*BANKS-1:0]     front_request,
  input  logic [LANE_COUNT*ROW_W-1:0]     front_row,
  output logic [LANE_COUNT-1:0]           lane_grant,

  // Clears
  input  logic [BANKS-1:0]                clear_busy,
  input  logic [BANKS-1:0]                clear_write,
  input  logic [BANKS*ROW_W-1:0]          clear_read_row,
  input  logic [BANKS*ROW_W-1:0]          clear_write_row,
  output logic [BANKS-1:0]                header_valid,
  output logic [BANKS*LAP_W-1:0]          header_lap,
  output logic [BANKS*KEY_W-1:0]          header_key,

  // Lane returns: flags from the control one cycle ahead of the data
  input  logic [LANE_COUNT-1:0]           flag_valid,
  input  logic [LANE_COUNT-1:0]           flag_lapped,
  output logic [LANE_COUNT-1:0]           lane_valid,
  output logic [LANE_COUNT-1:0]           lane_lapped,
  output logic [LANE_COUNT-1:0]           lane_entry_valid,
  output logic [LANE_COUNT*TYPE_W-1:0]    lane_type,
  output logic [LANE_COUNT*KEY_W-1:0]     lane_key,
  output logic [LANE_COUNT*SEQ_W-1:0]     lane_seq
);

  // Header word layout
  localparam int HEADER_W  = 64;
  localparam int VALID_AT  = 0;
  localparam int LAP_AT    = 1;
  localparam int TYPE_AT   = 5;
  localparam int KEY_AT    = 9;
  localparam int SEQ_AT    = 21;
  localparam int RETURN_W  = 1 + TYPE_W + KEY_W + SEQ_W;

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------
  // The group samples the partition's reset input in a register of its own,
  // at the same edge as the other groups, so its reset tree stays local.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // ------------------------------------------------------------------------
  // Key and sequence, held from the input edge to the bank write
  // ------------------------------------------------------------------------
  // No reset term, as for the record groups' write data: the fields are
  // read only by a lookup or an append of the update they hold.
  logic             fields_clk;
  logic [KEY_W-1:0] key_q;
  logic [SEQ_W-1:0] seq_q;

  cfe_clock_gate u_fields_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    key_q <= key_in;
    seq_q <= seq_in;
  end

  assign key = key_q;

  // ------------------------------------------------------------------------
  // Append word
  // ------------------------------------------------------------------------
  logic [BANKS-1:0]    append_busy;
  logic [HEADER_W-1:0] append_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      append_busy[b] = append_valid & (append_position[BANK_W-1:0] == BANK_W'(b));

    append_word                         = '0;
    append_word[SEQ_AT +: SEQ_W]        = seq_q;
    append_word[KEY_AT +: KEY_W]        = key_q;
    append_word[TYPE_AT +: TYPE_W]      = TYPE_BOOK;
    append_word[LAP_AT +: LAP_W]        = append_position[POS_W-1:SLOT_W];
    append_word[VALID_AT]               = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Arbiter copy shared with the lane queues
  // ------------------------------------------------------------------------
  logic [BANKS-1:0]             bank_read;
  logic [BANKS*ROW_W-1:0]       bank_row;
  logic [LANE_COUNT*BANK_W-1:0] lane_bank;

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
  logic [ROW_W-1:0]    bank_address [BANKS];
  logic [HEADER_W-1:0] write_word   [BANKS];
  logic [HEADER_W-1:0] read_data    [BANKS];

  // The clear write comes from the header compare of the same cycle, so it
  // takes the last select in front of the address. It never meets an append.
  // The macro is enabled in every cycle that the clears hold the bank, which
  // keeps the compare off the enable. A check that misses with nothing
  // staged behind it therefore makes a read that nothing uses.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (clear_write[b])
        bank_address[b] = clear_write_row[b*ROW_W +: ROW_W];
      else if (append_busy[b])
        bank_address[b] = append_position[SLOT_W-1:BANK_W];
      else if (clear_busy[b])
        bank_address[b] = clear_read_row[b*ROW_W +: ROW_W];
      else
        bank_address[b] = bank_row[b*ROW_W +: ROW_W];

      // A clear writes the word of the current append with the valid bit low.
      // Only the valid bit of a cleared header is defined.
      write_word[b]           = append_word;
      write_word[b][VALID_AT] = append_busy[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cfe_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (append_busy[b] | clear_busy[b] | bank_read[b]),
      .we      (append_busy[b] | clear_write[b]),
      .addr    (bank_address[b]),
      .wdata   (write_word[b]),
      .rdata   (read_data[b])
    );

    assign header_valid[b]                  = read_data[b][VALID_AT];
    assign header_lap[b*LAP_W +: LAP_W]     = read_data[b][LAP_AT +: LAP_W];
    assign header_key[b*KEY_W +: KEY_W]     = read_data[b][KEY_AT +: KEY_W];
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

  // Lane register the cycle after the grant, return register one cycle
  // later, as in the record groups. The return-valid and lapped flags get
  // their last register here, beside the header's return registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid  <= '0;
      lane_lapped <= '0;
    end else begin
      lane_valid  <= flag_valid;
      lane_lapped <= flag_lapped;
    end
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    logic                lane_clk;
    logic [HEADER_W-1:0] selected;
    logic [RETURN_W-1:0] lane_q;
    logic [RETURN_W-1:0] return_q;

    assign selected = read_data[select_bank[l]];

    cfe_clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (select_valid[l]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk)
      lane_q <= {selected[VALID_AT], selected[TYPE_AT +: TYPE_W], selected[KEY_AT +: KEY_W], selected[SEQ_AT +: SEQ_W]};

    always_ff @(posedge clk)
      return_q <= lane_q;

    assign lane_entry_valid[l]              = return_q[RETURN_W-1];
    assign lane_type[l*TYPE_W +: TYPE_W]    = return_q[KEY_W + SEQ_W +: TYPE_W];
    assign lane_key[l*KEY_W +: KEY_W]       = return_q[SEQ_W +: KEY_W];
    assign lane_seq[l*SEQ_W +: SEQ_W]       = return_q[SEQ_W-1:0];
  end

endmodule
