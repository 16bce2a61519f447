// ============================================================================
// cfe_log_table.sv : latest-slot table with same-key bypass
// ============================================================================
module cfe_log_table
  import cfe_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // Update in its assign and write cycles
  input  logic              lookup_valid,
  input  logic [KEY_W-1:0]  key,
  input  logic              append_valid,
  input  logic [POS_W-1:0]  append_position,

  // Reset clear done
  output logic              ready,

  // Previous entry of the key
  output logic              candidate_valid,
  output logic [POS_W-1:0]  candidate_position,
  output logic [KEY_W-1:0]  candidate_key
);

  localparam int TABLES      = 8;
  localparam int TABLE_W     = 3;
  localparam int ENTRY_W     = 1 + POS_W;
  localparam int TABLE_WORD  = 2 * ENTRY_W;
  localparam int INDEX_W     = KEY_W - 1;

  logic [TABLE_W-1:0] table_select;
  logic [ROW_W-1:0]   table_row;
  logic               key_half;

  assign table_select = key[KEY_W-1 -: TABLE_W];
  assign table_row    = key[ROW_W:1];
  assign key_half     = key[0];

  // ------------------------------------------------------------------------
  // Clear after reset
  // ------------------------------------------------------------------------
  logic             clearing;
  logic [ROW_W-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1)
        clearing <= 1'b0;
    end
  end

  assign ready = ~clearing;

  // ------------------------------------------------------------------------
  // Bypass match, registered with the index read
  // ------------------------------------------------------------------------
  logic                  bypass_valid;
  logic                  bypass_hit;
  logic [INDEX_W-1:0]    bypass_index;
  logic [TABLE_WORD-1:0] bypass_word;

  always_ff @(posedge clk) begin
    if (!reset_n)
      bypass_hit <= 1'b0;
    else
      bypass_hit <= lookup_valid & bypass_valid & (bypass_index == key[KEY_W-1:1]);
  end

  // ------------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------------
  logic [TABLE_WORD-1:0] read_data [TABLES];
  logic [TABLE_WORD-1:0] read_word;
  logic [TABLE_WORD-1:0] old_word;
  logic [TABLE_WORD-1:0] new_word;
  logic [ENTRY_W-1:0]    old_entry;
  logic [ENTRY_W-1:0]    new_entry;

  always_comb begin
    read_word = read_data[table_select];

    if (bypass_hit)
      old_word = bypass_word;
    else
      old_word = read_word;

    new_entry = {1'b1, append_position};

    if (key_half) begin
      new_word  = {new_entry, old_word[ENTRY_W-1:0]};
      old_entry = old_word[TABLE_WORD-1:ENTRY_W];
    end else begin
      new_word  = {old_word[TABLE_WORD-1:ENTRY_W], new_entry};
      old_entry = old_word[ENTRY_W-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Bypass register
  // ------------------------------------------------------------------------
  logic bypass_clk;

  cfe_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (append_valid | ~reset_n),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (!reset_n) begin
      bypass_index <= '0;
      bypass_word  <= '0;
    end else begin
      bypass_index <= key[KEY_W-1:1];
      bypass_word  <= new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      bypass_valid <= 1'b0;
    else if (append_valid)
      bypass_valid <= 1'b1;
  end

  // ------------------------------------------------------------------------
  // Clear candidate
  // ------------------------------------------------------------------------
  // An update that lands on the slot of its key's previous entry overwrites
  // that entry itself, so no clear is made. Its lap bits may equal the old
  // ones after 16 laps, and the header compare alone would then match.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid    <= 1'b0;
      candidate_position <= '0;
      candidate_key      <= '0;
    end else begin
      candidate_valid <= append_valid & old_entry[ENTRY_W-1] & (old_entry[SLOT_W-1:0] != append_position[SLOT_W-1:0]);
      if (append_valid) begin
        candidate_position <= old_entry[POS_W-1:0];
        candidate_key      <= key;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Table macros
  // ------------------------------------------------------------------------
  for (genvar m = 0; m < TABLES; m++) begin : g_table
    logic chosen;

    assign chosen = (lookup_valid | append_valid) & (table_select == TABLE_W'(m));

    cfe_sram_256x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (clearing | chosen),
      .we      (clearing | append_valid),
      .addr    (clearing ? clear_row : table_row),
      .wdata   (clearing ? '0 : new_word),
      .rdata   (read_data[m])
    );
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

  a_table_one_access: assert property (@(posedge clk) disable iff (checks_off) !(lookup_valid && append_valid));

  a_table_write_follows: assert property (@(posedge clk) disable iff (checks_off) lookup_valid |=> append_valid);

  a_table_write_after_read: assert property (@(posedge clk) disable iff (checks_off) append_valid |-> $past(lookup_valid));

  a_bypass_word: assert property (@(posedge clk) disable iff (checks_off) append_valid && bypass_hit |-> bypass_word == read_word);

  a_table_clear_alone: assert property (@(posedge clk) disable iff (checks_off) !(clearing && (lookup_valid || append_valid)));

endmodule
