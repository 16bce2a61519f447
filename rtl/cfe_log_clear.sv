// ============================================================================
// cfe_log_clear.sv : clear queue and header read-modify-write
// ============================================================================
module cfe_log_clear
  import cfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // New clear from the table
  input  logic                        candidate_valid,
  input  logic [POS_W-1:0]            candidate_position,
  input  logic [KEY_W-1:0]            candidate_key,

  // Append in its assign and write cycles
  input  logic                        assign_valid,
  input  logic [POS_W-1:0]            write_position,
  input  logic                        append_valid,
  input  logic [SLOT_W-1:0]           append_slot,

  // Header read data
  input  logic [BANKS-1:0]            header_valid,
  input  logic [BANKS*LAP_W-1:0]      header_lap,
  input  logic [BANKS*KEY_W-1:0]      header_key,

  // Header bank ports
  output logic [BANKS-1:0]            clear_busy,
  output logic [BANKS-1:0]            clear_write,
  output logic [BANKS*ROW_W-1:0]      clear_read_row,
  output logic [BANKS*ROW_W-1:0]      clear_write_row,

  // Input back-pressure
  output logic                        near_full
);

  localparam int DEPTH      = 24;
  localparam int INDEX_W    = 5;
  localparam int COUNT_W    = 5;
  // The fill count is registered, so it misses the clears of strobes from
  // four cycles back to the one that upd_ready promises, at most four of
  // them. The input therefore stops four entries short of full.
  localparam int FILL_LIMIT = DEPTH - 4;

  // ------------------------------------------------------------------------
  // Pool
  // ------------------------------------------------------------------------
  // The 24 entries are shared by the banks. Each bank chains its own entries
  // oldest first through the next fields, from its first to its last entry.
  logic [DEPTH-1:0]   entry_valid;
  logic [DEPTH-1:0]   entry_expired;
  logic [POS_W-1:0]   entry_position [DEPTH];
  logic [KEY_W-1:0]   entry_key      [DEPTH];
  logic [INDEX_W-1:0] entry_next     [DEPTH];

  logic [BANK_W-1:0]  candidate_bank;
  logic               insert;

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
  // slot borrow selects between two 4-bit lap differences, so no carry runs
  // through all 15 bits.
  function automatic logic is_lapped(input logic [POS_W-1:0] reference, input logic [POS_W-1:0] position);
    logic [LAP_W-1:0] lap_gap;
    logic             borrow;
    logic             same_slot;
    lap_gap   = reference[POS_W-1:SLOT_W] - position[POS_W-1:SLOT_W];
    borrow    = slot_below(reference[SLOT_W-1:0], position[SLOT_W-1:0]);
    same_slot = reference[SLOT_W-1:0] == position[SLOT_W-1:0];
    if (borrow)
      is_lapped = lap_gap != LAP_W'(1);
    else
      is_lapped = (lap_gap != '0) & ((lap_gap != LAP_W'(1)) | ~same_slot);
  endfunction

  // A previous entry that the write position has already lapped needs no
  // clear and is not queued.
  assign candidate_bank = candidate_position[BANK_W-1:0];
  assign insert         = candidate_valid & ~is_lapped(write_position, candidate_position);

  // ------------------------------------------------------------------------
  // Free entry, searched a cycle ahead
  // ------------------------------------------------------------------------
  // Clears arrive at most one every two cycles, so the entry found in the
  // cycle of an insert is never the one that insert takes.
  logic [DEPTH-1:0]   free_first;
  logic [INDEX_W-1:0] free_search;
  logic [INDEX_W-1:0] free_index;
  logic [DEPTH-1:0]   insert_at;

  always_comb begin
    free_first = ~entry_valid & (entry_valid + DEPTH'(1));
    free_search = '0;
    for (int i = 0; i < DEPTH; i++)
      if (free_first[i])
        free_search = free_search | INDEX_W'(i);

    for (int i = 0; i < DEPTH; i++)
      insert_at[i] = insert & (free_index == INDEX_W'(i));
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      free_index <= '0;
    else
      free_index <= free_search;
  end

  // ------------------------------------------------------------------------
  // Expiry by slot reassignment
  // ------------------------------------------------------------------------
  // An entry expires when its slot is given a new position, which overwrites
  // the entry that it targets, and then leaves without a bank access. This
  // holds whatever the laps, so a table entry older than 16 laps, whose
  // lap bits alias the new entry's, can never clear it.
  logic [DEPTH-1:0] reassigned;
  logic             candidate_reassigned;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      reassigned[i] = assign_valid & (entry_position[i][SLOT_W-1:0] == write_position[SLOT_W-1:0]);
    candidate_reassigned = assign_valid & (candidate_position[SLOT_W-1:0] == write_position[SLOT_W-1:0]);
  end

  // ------------------------------------------------------------------------
  // Bank chains
  // ------------------------------------------------------------------------
  logic [BANKS-1:0]   chain_valid;
  logic [INDEX_W-1:0] chain_first [BANKS];
  logic [INDEX_W-1:0] chain_last  [BANKS];

  logic [BANKS-1:0][DEPTH-1:0] first_at;
  logic [BANKS-1:0]            first_expired;
  logic [POS_W-1:0]            first_position [BANKS];
  logic [KEY_W-1:0]            first_key      [BANKS];
  logic [INDEX_W-1:0]          first_next     [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_position[b] = '0;
      first_key[b]      = '0;
      first_next[b]     = '0;
      for (int i = 0; i < DEPTH; i++) begin
        first_at[b][i] = chain_valid[b] & (chain_first[b] == INDEX_W'(i));
        if (first_at[b][i]) begin
          first_position[b] = first_position[b] | entry_position[i];
          first_key[b]      = first_key[b] | entry_key[i];
          first_next[b]     = first_next[b] | entry_next[i];
        end
      end
      first_expired[b] = |(first_at[b] & entry_expired);
    end
  end

  // ------------------------------------------------------------------------
  // Bank state
  // ------------------------------------------------------------------------
  // Each bank moves the first entry of its chain into a two-entry stage,
  // reads the header at the older staged row, and compares it in the next
  // cycle, the check cycle. A match writes valid 0 in the check cycle, and a
  // miss lets the bank read the next staged entry in that same cycle, so a
  // clear that finds nothing takes one cycle. The stage takes a new entry
  // whenever it is not full, so the chains and entries never wait on the
  // header compare.
  logic [BANKS-1:0] append_next;
  logic [BANKS-1:0] append_busy;
  logic [BANKS-1:0] first_reassigned;
  logic [BANKS-1:0] start;
  logic [BANKS-1:0] skip;
  logic [BANKS-1:0] leave;
  logic [BANKS-1:0] match;
  logic [BANKS-1:0] hit;
  logic [BANKS-1:0] read_ready;
  logic [BANKS-1:0] write;
  logic [BANKS-1:0] read;
  logic [BANKS-1:0] clear_access;
  logic [BANKS-1:0] drop;
  logic [BANKS-1:0] keep_match;

  logic [1:0]       stage_valid   [BANKS];
  logic [1:0]       stage_expired [BANKS];
  logic [ROW_W-1:0] stage_row     [BANKS][2];
  logic [LAP_W-1:0] stage_lap     [BANKS][2];
  logic [KEY_W-1:0] stage_key     [BANKS][2];
  logic [BANKS-1:0] stage_older;
  logic [BANKS-1:0] stage_tail;
  logic [BANKS-1:0] stage_full;
  logic [BANKS-1:0] older_valid;
  logic [BANKS-1:0] older_expired;
  logic [ROW_W-1:0] older_row [BANKS];
  logic [LAP_W-1:0] older_lap [BANKS];
  logic [KEY_W-1:0] older_key [BANKS];
  logic [1:0]       stage_valid_next   [BANKS];
  logic [1:0]       stage_expired_next [BANKS];

  logic [BANKS-1:0] checking;
  logic [ROW_W-1:0] check_row [BANKS];
  logic [LAP_W-1:0] check_lap [BANKS];
  logic [KEY_W-1:0] check_key [BANKS];
  logic [BANKS-1:0] late;
  logic [BANKS-1:0] late_match;
  logic [BANKS-1:0] busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      append_next[b]      = assign_valid & (write_position[BANK_W-1:0] == BANK_W'(b));
      append_busy[b]      = append_valid & (append_slot[BANK_W-1:0] == BANK_W'(b));
      first_reassigned[b] = |(first_at[b] & reassigned);

      // Stage, from registers
      older_valid[b]   = stage_valid[b][stage_older[b]];
      older_expired[b] = stage_expired[b][stage_older[b]];
      older_row[b]     = stage_row[b][stage_older[b]];
      older_lap[b]     = stage_lap[b][stage_older[b]];
      older_key[b]     = stage_key[b][stage_older[b]];
      stage_tail[b]    = stage_older[b] ^ older_valid[b];
      stage_full[b]    = &stage_valid[b];

      skip[b]  = chain_valid[b] & first_expired[b];
      start[b] = chain_valid[b] & ~first_expired[b] & ~stage_full[b];
      leave[b] = skip[b] | start[b];

      // Header compare and the bank's access in this cycle. Only hit waits
      // on the read data, and it enters write and read in one gate each.
      match[b]      = header_valid[b] & (header_lap[b*LAP_W +: LAP_W] == check_lap[b]) & (header_key[b*KEY_W +: KEY_W] == check_key[b]);
      hit[b]        = checking[b] & match[b];
      read_ready[b] = older_valid[b] & ~older_expired[b] & ~append_busy[b] & ~(late[b] & late_match[b]);
      write[b]      = (hit[b] & ~append_busy[b]) | (late[b] & late_match[b]);
      read[b]       = read_ready[b] & ~hit[b];
      drop[b]       = older_valid[b] & older_expired[b];
      clear_access[b] = write[b] | read[b];

      // A check that meets an append keeps its match for the cycle after,
      // unless that append rewrote the row being cleared.
      keep_match[b] = hit[b] & append_busy[b] & (append_slot[SLOT_W-1:BANK_W] != check_row[b]);

      for (int j = 0; j < 2; j++) begin
        if (start[b] && stage_tail[b] == 1'(j)) begin
          stage_valid_next[b][j]   = 1'b1;
          stage_expired_next[b][j] = first_reassigned[b];
        end else begin
          stage_valid_next[b][j]   = stage_valid[b][j] & ~((read[b] | drop[b]) & (stage_older[b] == 1'(j)));
          stage_expired_next[b][j] = stage_expired[b][j] | (append_next[b] & (write_position[SLOT_W-1:BANK_W] == stage_row[b][j]));
        end
      end
    end
  end

  // busy reserves the bank for the clear logic in the next cycle. It is
  // taken from the stage and from a check that meets an append, whatever
  // the compare gives, so that neither busy nor the lane arbiters behind it
  // wait on the header read. The check register loads in every cycle but
  // the one before a deferred write, which still needs its row, so its
  // enable does not wait on the compare either. Only checking tells whether
  // its contents are used.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        stage_valid[b]   <= '0;
        stage_expired[b] <= '0;
        stage_older[b]   <= 1'b0;
        for (int j = 0; j < 2; j++) begin
          stage_row[b][j] <= '0;
          stage_lap[b][j] <= '0;
          stage_key[b][j] <= '0;
        end
        checking[b]   <= 1'b0;
        check_row[b]  <= '0;
        check_lap[b]  <= '0;
        check_key[b]  <= '0;
        late[b]       <= 1'b0;
        late_match[b] <= 1'b0;
        busy[b]       <= 1'b0;
      end else begin
        stage_valid[b]   <= stage_valid_next[b];
        stage_expired[b] <= stage_expired_next[b];
        if (read[b] || drop[b])
          stage_older[b] <= ~stage_older[b];
        for (int j = 0; j < 2; j++)
          if (start[b] && stage_tail[b] == 1'(j)) begin
            stage_row[b][j] <= first_position[b][SLOT_W-1:BANK_W];
            stage_lap[b][j] <= first_position[b][POS_W-1:SLOT_W];
            stage_key[b][j] <= first_key[b];
          end
        checking[b]   <= read[b];
        late[b]       <= checking[b] & append_busy[b];
        late_match[b] <= keep_match[b];
        busy[b]       <= start[b] | (checking[b] & append_busy[b]) | |(stage_valid[b] & ~stage_expired[b]);
        if (!(checking[b] && append_busy[b])) begin
          check_row[b] <= older_row[b];
          check_lap[b] <= older_lap[b];
          check_key[b] <= older_key[b];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clear_busy[b]                      = busy[b];
      clear_write[b]                     = write[b];
      clear_read_row[b*ROW_W +: ROW_W]   = older_row[b];
      clear_write_row[b*ROW_W +: ROW_W]  = check_row[b];
    end
  end

  // ------------------------------------------------------------------------
  // Chain pointers
  // ------------------------------------------------------------------------
  // An entry that leaves a chain of one while a clear of the same bank
  // arrives hands the chain straight to the new entry.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        chain_valid[b] <= 1'b0;
        chain_first[b] <= '0;
        chain_last[b]  <= '0;
      end else begin
        if (insert && candidate_bank == BANK_W'(b)) begin
          chain_last[b] <= free_index;
          if (!chain_valid[b] || (leave[b] && chain_first[b] == chain_last[b])) begin
            chain_valid[b] <= 1'b1;
            chain_first[b] <= free_index;
          end else if (leave[b]) begin
            chain_first[b] <= first_next[b];
          end
        end else if (leave[b]) begin
          if (chain_first[b] == chain_last[b])
            chain_valid[b] <= 1'b0;
          else
            chain_first[b] <= first_next[b];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  logic [DEPTH-1:0] taken;
  logic [DEPTH-1:0] link_at;

  always_comb begin
    taken   = '0;
    link_at = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (leave[b])
        taken = taken | first_at[b];
      for (int i = 0; i < DEPTH; i++)
        if (insert && candidate_bank == BANK_W'(b) && chain_valid[b] && chain_last[b] == INDEX_W'(i))
          link_at[i] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!reset_n) begin
        entry_valid[i]    <= 1'b0;
        entry_expired[i]  <= 1'b0;
        entry_position[i] <= '0;
        entry_key[i]      <= '0;
        entry_next[i]     <= '0;
      end else begin
        if (insert_at[i]) begin
          entry_valid[i]    <= 1'b1;
          entry_expired[i]  <= candidate_reassigned;
          entry_position[i] <= candidate_position;
          entry_key[i]      <= candidate_key;
        end else begin
          if (taken[i])
            entry_valid[i] <= 1'b0;
          if (reassigned[i])
            entry_expired[i] <= 1'b1;
        end
        if (link_at[i])
          entry_next[i] <= free_index;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Fill
  // ------------------------------------------------------------------------
  // used counts the valid entries of the cycle before. It follows the
  // inserts and departures registered a cycle earlier, which keeps the
  // chain logic off its path.
  logic [COUNT_W-1:0] used;
  logic               inserted;
  logic [BANKS-1:0]   departed;
  logic [COUNT_W-1:0] departures;

  always_comb begin
    departures = '0;
    for (int b = 0; b < BANKS; b++)
      departures = departures + COUNT_W'(departed[b]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inserted <= 1'b0;
      departed <= '0;
      used     <= '0;
    end else begin
      inserted <= insert;
      departed <= leave;
      used     <= used + COUNT_W'(inserted) - departures;
    end
  end

  assign near_full = used > COUNT_W'(FILL_LIMIT);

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

  a_clear_queue_room: assert property (@(posedge clk) disable iff (checks_off) insert |-> !(&entry_valid));

  a_fill_count: assert property (@(posedge clk) disable iff (checks_off) used == COUNT_W'($countones($past(entry_valid))));

  a_clear_spacing: assert property (@(posedge clk) disable iff (checks_off) candidate_valid |=> !candidate_valid);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    a_insert_free: assert property (@(posedge clk) disable iff (checks_off) insert_at[i] |-> !entry_valid[i]);

    a_live_not_lapped: assert property (@(posedge clk) disable iff (checks_off)
      entry_valid[i] && !entry_expired[i] |-> !is_lapped(write_position, entry_position[i]));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_chain_first_valid: assert property (@(posedge clk) disable iff (checks_off) chain_valid[b] |-> (first_at[b] & entry_valid) != '0);

    a_chain_bank: assert property (@(posedge clk) disable iff (checks_off) chain_valid[b] |-> first_position[b][BANK_W-1:0] == BANK_W'(b));

    a_clear_not_append: assert property (@(posedge clk) disable iff (checks_off) clear_access[b] |-> !append_busy[b]);

    a_clear_reserved: assert property (@(posedge clk) disable iff (checks_off) clear_access[b] |-> clear_busy[b]);

    a_late_after_append: assert property (@(posedge clk) disable iff (checks_off) late[b] |-> $past(checking[b] && append_busy[b]));

    // A header read that misses is followed at once by the read of the next
    // staged entry, and a write comes only after a read that matched, in
    // the cycle after it or, across an append, one cycle later at the same
    // row.
    a_miss_reads_next: assert property (@(posedge clk) disable iff (checks_off)
      $past(clear_access[b] && !clear_write[b]) && !append_busy[b] && !match[b] && older_valid[b] && !older_expired[b]
      |-> clear_access[b] && !clear_write[b]);

    a_write_after_match: assert property (@(posedge clk) disable iff (checks_off)
      clear_write[b] |->
        ($past(clear_access[b] && !clear_write[b]) && match[b] &&
         clear_write_row[b*ROW_W +: ROW_W] == $past(clear_read_row[b*ROW_W +: ROW_W])) ||
        ($past(clear_access[b] && !clear_write[b], 2) && $past(append_busy[b] && match[b]) &&
         clear_write_row[b*ROW_W +: ROW_W] == $past(clear_read_row[b*ROW_W +: ROW_W], 2)));
  end

endmodule
