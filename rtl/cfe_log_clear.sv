// ============================================================================
// cfe_log_clear.sv : clear queue and header read-modify-write
// ============================================================================
module cfe_log_clear
  import cfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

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
  output logic [BANKS-1:0]            clear_access,
  output logic [BANKS-1:0]            clear_write,
  output logic [BANKS*ROW_W-1:0]      clear_row,

  // Input back-pressure
  output logic                        near_full
);

  localparam int DEPTH      = 24;
  localparam int INDEX_W    = 5;
  localparam int COUNT_W    = 5;
  // Strobes already taken or promised can add three clears after upd_ready
  // falls, so the input stops three entries short of full.
  localparam int FILL_LIMIT = DEPTH - 3;
  localparam logic [POS_W-1:0] LAP_DISTANCE = POS_W'(SLOTS);
  localparam logic [POS_W-1:0] EXPIRY       = POS_W'(SLOTS + 1);

  // ------------------------------------------------------------------------
  // Queue storage
  // ------------------------------------------------------------------------
  logic [DEPTH-1:0]   entry_valid;
  logic [POS_W-1:0]   entry_position [DEPTH];
  logic [KEY_W-1:0]   entry_key      [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] tail_index;
  logic [COUNT_W-1:0] used;

  // ------------------------------------------------------------------------
  // Expiry against the write position
  // ------------------------------------------------------------------------
  // expiry_position trails the write position by 2,049 and moves with it by
  // one at a time, so each entry matches it in exactly the cycle after its
  // slot was reassigned and is then dropped without a bank access. The match
  // is registered a cycle ahead to keep it off the selection path.
  logic               insert;
  logic [DEPTH-1:0]   insert_at;
  logic [POS_W-1:0]   expiry_position;
  logic [POS_W-1:0]   expiry_next;
  logic [DEPTH-1:0]   match_next;
  logic [DEPTH-1:0]   stale;
  logic [DEPTH-1:0]   expire;

  always_comb begin
    insert = candidate_valid & ((write_position - candidate_position) <= LAP_DISTANCE);

    if (assign_valid)
      expiry_next = expiry_position + 1'b1;
    else
      expiry_next = expiry_position;

    for (int i = 0; i < DEPTH; i++) begin
      insert_at[i] = insert & (write_index == INDEX_W'(i));
      if (insert_at[i])
        match_next[i] = (candidate_position == expiry_next);
      else
        match_next[i] = (entry_position[i] == expiry_next);
    end

    expire = entry_valid & stale;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expiry_position <= '0 - EXPIRY;
      stale           <= '0;
    end else begin
      expiry_position <= expiry_next;
      stale           <= match_next;
    end
  end

  // ------------------------------------------------------------------------
  // Oldest entry of each bank
  // ------------------------------------------------------------------------
  // The search runs a cycle ahead of its use and registers its choice. A bank
  // does not start in the cycle after its own start, so the entry it just
  // took is never chosen again, and a chosen entry that has expired since is
  // seen invalid and not started.
  logic [BANKS-1:0][DEPTH-1:0]   waiting;
  logic [BANKS-1:0][2*DEPTH-1:0] doubled;
  logic [BANKS-1:0][DEPTH-1:0]   choice;
  logic [DEPTH-1:0]              from_tail;
  logic [INDEX_W-1:0]            choice_index [BANKS];
  logic [INDEX_W-1:0]            chosen_index [BANKS];
  logic [BANKS-1:0]              chosen_pending;
  logic [BANKS-1:0][DEPTH-1:0]   chosen;
  logic [BANKS-1:0]              chosen_live;
  logic [POS_W-1:0]              chosen_position [BANKS];
  logic [KEY_W-1:0]              chosen_key      [BANKS];

  // Lowest set bit, each prefix a tree of its own to keep the depth at log2
  function automatic logic [2*DEPTH-1:0] first_set(input logic [2*DEPTH-1:0] vector);
    logic [2*DEPTH-1:0] below;
    for (int i = 0; i < 2 * DEPTH; i++)
      below[i] = |(vector & (((2*DEPTH)'(1) << i) - (2*DEPTH)'(1)));
    first_set = vector & ~below;
  endfunction

  always_comb begin
    from_tail = ~((DEPTH'(1) << tail_index) - DEPTH'(1));

    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++)
        waiting[b][i] = entry_valid[i] & ~expire[i] & (entry_position[i][BANK_W-1:0] == BANK_W'(b));

      doubled[b] = first_set({waiting[b], waiting[b] & from_tail});
      choice[b]  = doubled[b][2*DEPTH-1:DEPTH] | doubled[b][DEPTH-1:0];

      choice_index[b] = '0;
      for (int i = 0; i < DEPTH; i++)
        if (choice[b][i])
          choice_index[b] = choice_index[b] | INDEX_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        chosen_pending[b] <= 1'b0;
        chosen_index[b]   <= '0;
      end else begin
        chosen_pending[b] <= |waiting[b];
        chosen_index[b]   <= choice_index[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++)
        chosen[b][i] = chosen_pending[b] & (chosen_index[b] == INDEX_W'(i)) & entry_valid[i] & ~expire[i];

      chosen_live[b]     = |chosen[b];
      chosen_position[b] = '0;
      chosen_key[b]      = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (chosen[b][i]) begin
          chosen_position[b] = chosen_position[b] | entry_position[i];
          chosen_key[b]      = chosen_key[b] | entry_key[i];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bank state
  // ------------------------------------------------------------------------
  logic [BANKS-1:0] append_next;
  logic [BANKS-1:0] append_busy;
  logic [BANKS-1:0] start;
  logic [BANKS-1:0] reading;
  logic [BANKS-1:0] deferred;
  logic [BANKS-1:0] writing;
  logic [BANKS-1:0] late;
  logic [BANKS-1:0] late_match;
  logic [BANKS-1:0] match;
  logic [ROW_W-1:0] flight_row [BANKS];
  logic [LAP_W-1:0] flight_lap [BANKS];
  logic [KEY_W-1:0] flight_key [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      append_next[b] = assign_valid & (write_position[BANK_W-1:0] == BANK_W'(b));
      append_busy[b] = append_valid & (append_slot[BANK_W-1:0] == BANK_W'(b));
      start[b]       = chosen_live[b] & ~append_next[b] & ~reading[b] & ~deferred[b];
      match[b]       = header_valid[b] & (header_lap[b*LAP_W +: LAP_W] == flight_lap[b]) & (header_key[b*KEY_W +: KEY_W] == flight_key[b]);
    end
  end

  // A read is followed by its write in the next cycle unless an append takes
  // the bank, in which case the match is kept and the write comes a cycle
  // later. Appends to one bank are at least sixteen cycles apart.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        reading[b]    <= 1'b0;
        deferred[b]   <= 1'b0;
        writing[b]    <= 1'b0;
        late[b]       <= 1'b0;
        late_match[b] <= 1'b0;
        flight_row[b] <= '0;
        flight_lap[b] <= '0;
        flight_key[b] <= '0;
      end else begin
        reading[b]  <= start[b];
        deferred[b] <= reading[b] & append_next[b];
        writing[b]  <= (reading[b] & ~append_next[b]) | deferred[b];
        late[b]     <= deferred[b];
        if (deferred[b])
          late_match[b] <= match[b] & (append_slot[SLOT_W-1:BANK_W] != flight_row[b]);
        if (start[b]) begin
          flight_row[b] <= chosen_position[b][SLOT_W-1:BANK_W];
          flight_lap[b] <= chosen_position[b][POS_W-1:SLOT_W];
          flight_key[b] <= chosen_key[b];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clear_access[b]              = reading[b] | writing[b];
      clear_write[b]               = writing[b] & (late[b] ? late_match[b] : match[b]);
      clear_row[b*ROW_W +: ROW_W]  = flight_row[b];
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  logic [DEPTH-1:0] taken;

  always_comb begin
    taken = expire;
    for (int b = 0; b < BANKS; b++)
      if (start[b])
        taken = taken | chosen[b];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!reset_n) begin
        entry_valid[i]    <= 1'b0;
        entry_position[i] <= '0;
        entry_key[i]      <= '0;
      end else if (insert_at[i]) begin
        entry_valid[i]    <= 1'b1;
        entry_position[i] <= candidate_position;
        entry_key[i]      <= candidate_key;
      end else if (taken[i]) begin
        entry_valid[i]    <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ring pointers
  // ------------------------------------------------------------------------
  logic               advance;
  logic [COUNT_W-1:0] used_next;

  logic tail_valid;

  always_comb begin
    tail_valid = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      if (tail_index == INDEX_W'(i))
        tail_valid = entry_valid[i];

    advance   = (used != '0) & ~tail_valid;
    used_next = used + COUNT_W'(insert) - COUNT_W'(advance);
    near_full = used_next > COUNT_W'(FILL_LIMIT);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      tail_index  <= '0;
      used        <= '0;
    end else begin
      used <= used_next;
      if (insert)
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (advance)
        tail_index <= (tail_index == INDEX_W'(DEPTH - 1)) ? '0 : tail_index + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  a_clear_queue_room: assert property (@(posedge clk) disable iff (!reset_n) insert |-> used < COUNT_W'(DEPTH));

  a_expiry_position: assert property (@(posedge clk) disable iff (!reset_n) expiry_position == write_position - EXPIRY);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    a_insert_free: assert property (@(posedge clk) disable iff (!reset_n) insert_at[i] |-> !entry_valid[i]);

    a_expire_flag: assert property (@(posedge clk) disable iff (!reset_n) expire[i] == (entry_valid[i] && entry_position[i] == expiry_position));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_chosen_bank: assert property (@(posedge clk) disable iff (!reset_n) chosen_live[b] |-> chosen_position[b][BANK_W-1:0] == BANK_W'(b));

    a_clear_not_append: assert property (@(posedge clk) disable iff (!reset_n) clear_access[b] |-> !append_busy[b]);

    a_deferred_by_append: assert property (@(posedge clk) disable iff (!reset_n) deferred[b] |-> append_busy[b]);
  end

endmodule
