// ============================================================================
// cfe_tb.sv : self-checking top-level testbench
// ============================================================================
module cfe_tb;
  import cfe_pkg::*;
  import cfe_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================
  real                    period_ns = 0.694;
  logic                   clk;
  logic                   rst_n;
  longint                 cycle;

  logic                   in_valid;
  logic                   in_ready;
  logic [WORD_W-1:0]      in_data;
  logic                   rec_valid  [READERS];
  logic [SUB_W-1:0]       rec_sub    [READERS];
  logic [WORD_W-1:0]      rec_data   [READERS];
  logic                   cred_valid [READERS];
  logic [SUB_W-1:0]       cred_sub   [READERS];
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  cfe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .rec0_valid (rec_valid[0]),
    .rec0_sub   (rec_sub[0]),
    .rec0_data  (rec_data[0]),
    .rec1_valid (rec_valid[1]),
    .rec1_sub   (rec_sub[1]),
    .rec1_data  (rec_data[1]),
    .rec2_valid (rec_valid[2]),
    .rec2_sub   (rec_sub[2]),
    .rec2_data  (rec_data[2]),
    .rec3_valid (rec_valid[3]),
    .rec3_sub   (rec_sub[3]),
    .rec3_data  (rec_data[3]),
    .cred0_valid(cred_valid[0]),
    .cred0_sub  (cred_sub[0]),
    .cred1_valid(cred_valid[1]),
    .cred1_sub  (cred_sub[1]),
    .cred2_valid(cred_valid[2]),
    .cred2_sub  (cred_sub[2]),
    .cred3_valid(cred_valid[3]),
    .cred3_sub  (cred_sub[3])
  );

  // The period comes from a plusarg, so the delay is not a constant.
  /* verilator lint_off ZERODLY */
  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end
  /* verilator lint_on ZERODLY */

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    longint due;
    int     sub;
  } credit_return_t;

  cfe_model          model;
  cfe_random         rng;
  string             test_name;
  string             test_list[$];
  int                seed;
  bit                trace;
  longint            max_cycles;
  longint            run_limit;

  // Input driver
  logic [WORD_W-1:0] input_words[$];
  int                input_gaps[$];
  bit                presenting;
  longint            presented_since;
  longint            last_transfer;
  logic [TYPE_W-1:0] last_transfer_type;
  longint            last_config_transfer;
  int                transfer_total;

  // Reset sequencing
  bit                startup;
  bit                resetting;
  int                reset_request;
  int                reset_low;
  longint            reset_edge;
  longint            release_edge;
  longint            ready_cycle;

  // Egress
  credit_return_t    credit_queue    [READERS][$];
  int                spurious_credit [READERS][$];
  int                credit_delay    [ENGINE_SUBS];
  int                credit_jitter   [ENGINE_SUBS];
  longint            credit_hold     [ENGINE_SUBS];

  // Planned log, for stimulus that picks keys by where their entries lie
  int                planned_latest[1 << KEY_W];
  int                planned_key[int];
  int                planned_count;

  // Scan shift. The engine's state is lost from the first shift cycle until
  // the next reset has acted, and the model and input checks stand down.
  longint            shift_from;
  longint            shift_until;
  bit                state_lost;

  // Throughput window
  bit                measuring;
  longint            measure_cycles;
  longint            measure_valid;
  longint            measure_transfers;

  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF;

  // Power-on reset, also before each later test of a list
  localparam int POWER_ON_LOW = 20;

  // Stale keys of the lap run, clear of the late-enable session at 1,000
  localparam int STALE_FIRST     = 300;
  localparam int STALE_LAST      = 2300;
  localparam int STALE_GAP_FIRST = 996;
  localparam int STALE_GAP_LAST  = 1304;

  // Stale keys of the lap run's bound burst on bank 2, aliased as recent
  // when its misses come round to them
  localparam int BOUND_BANK       = 2;
  localparam int BOUND_STALE_LAST = 2900;
  localparam int BOUND_ENABLE_AT  = 1300;

  // Detectors of the bound burst, on the rows of its fresh, stale and
  // bank-4 keys
  int                bound_detect[4] = '{9, 26, 43, 58};
  int                BOUND_ROWS[4]   = '{4, 12, 13, 14};

  // Stale keys of the alias_burst run, which has no late enable to avoid
  localparam int WIDE_STALE_FIRST = 80;
  localparam int WIDE_STALE_LAST  = 2900;

  // Uncontended end to end in the design (interface specification, section 7)
  localparam int UNCONTENDED_CYCLES = 14;

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  // Every action happens at the falling edge: outputs of the cycle are
  // sampled, then credit and input are driven for the next rising edge.
  task automatic step();
    @(negedge clk);
    drive_scan();
    sequence_reset();
    watch_reset();
    watch_records();
    drive_credit();
    drive_input();
    if (cycle > max_cycles)
      model.fail(cycle, -1, -1, "watchdog", $sformatf("test %s still running", test_name));
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  task automatic drain_input();
    while (input_words.size() > 0 || presenting)
      step();
  endtask

  task automatic run_until_count(int count);
    while (model.log.count() < count)
      step();
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  function automatic void sequence_reset();
    if (reset_request > 0) begin
      rst_n         = 1'b0;
      reset_edge    = cycle + 1;
      reset_low     = reset_request;
      release_edge  = -1;
      reset_request = 0;
      resetting     = 1;
    end else if (resetting && !rst_n && cycle == reset_edge + reset_low - 1) begin
      rst_n        = 1'b1;
      release_edge = cycle + 1;
    end
  endfunction

  function automatic void watch_reset();
    if (!resetting || cycle < reset_edge + RESET_SETTLE)
      return;

    if (cycle == reset_edge + RESET_SETTLE) begin
      model.restart();
      state_lost = 0;
      foreach (credit_queue[r])
        credit_queue[r].delete();
      if (!startup) begin
        input_words.delete();
        input_gaps.delete();
        presenting = 0;
      end
    end

    foreach (rec_valid[r])
      if (rec_valid[r] !== 1'b0)
        model.fail(cycle, r * SUBS, -1, "reset", $sformatf("rec%0d_valid not low during reset", r));

    if (release_edge < 0 || cycle < release_edge + READY_EARLIEST) begin
      if (in_ready !== 1'b0)
        model.fail(cycle, -1, -1, "reset", "in_ready not low before the clear ends");
    end else if (in_ready === 1'b1) begin
      resetting   = 0;
      startup     = 0;
      ready_cycle = cycle;
    end else if (cycle >= release_edge + READY_LATEST) begin
      model.fail(cycle, -1, -1, "reset",
                 $sformatf("in_ready still low %0d cycles after release", cycle - release_edge));
    end
  endfunction

  // Input queued before the reset is dropped once reset has acted
  task automatic reset_start(int low_cycles);
    reset_request = low_cycles;
    step();
    while (cycle <= reset_edge + RESET_SETTLE)
      step();
  endtask

  task automatic reset_finish();
    while (resetting)
      step();
  endtask

  task automatic reset_engine(int low_cycles);
    reset_start(low_cycles);
    reset_finish();
  endtask

  // ==========================================================================
  // Record monitor and egress
  // ==========================================================================
  function automatic void watch_records();
    foreach (rec_valid[r]) begin
      if (resetting && (startup || cycle >= reset_edge + RESET_SETTLE))
        continue;
      if (state_lost)
        continue;
      if (rec_valid[r] !== 1'b1)
        continue;
      if (trace)
        $display("cycle %0d rec%0d sub %0d type %0d pos %0d key %h", cycle, r, rec_sub[r],
                 rec_data[r][TYPE_LSB +: TYPE_W], rec_data[r][TAG_LSB +: POS_W], rec_data[r][KEY_LSB +: KEY_W]);
      model.on_record(cycle, r, int'(rec_sub[r]), rec_data[r]);
      if (!resetting)
        queue_credit(r, int'(rec_sub[r]));
    end
  endfunction

  function automatic void queue_credit(int reader, int local_sub);
    int             s = reader * SUBS + local_sub;
    credit_return_t entry;
    int             place;
    entry.sub = local_sub;
    entry.due = cycle + credit_delay[s] + rng.below(credit_jitter[s] + 1);
    place = credit_queue[reader].size();
    while (place > 0 && credit_queue[reader][place-1].due > entry.due)
      place--;
    credit_queue[reader].insert(place, entry);
  endfunction

  function automatic void drive_credit();
    foreach (cred_valid[r]) begin
      int chosen = -1;
      cred_valid[r] = 1'b0;
      cred_sub[r]   = SUB_W'(rng.next());
      if (startup || state_lost)
        continue;
      if (spurious_credit[r].size() > 0) begin
        chosen = spurious_credit[r].pop_front();
      end else begin
        foreach (credit_queue[r][i]) begin
          if (credit_queue[r][i].due > cycle)
            break;
          if (credit_hold[r * SUBS + credit_queue[r][i].sub] <= cycle) begin
            chosen = credit_queue[r][i].sub;
            credit_queue[r].delete(i);
            break;
          end
        end
      end
      if (chosen >= 0) begin
        cred_valid[r] = 1'b1;
        cred_sub[r]   = SUB_W'(chosen);
        model.on_credit(cycle, r, chosen);
        if (trace)
          $display("cycle %0d cred%0d sub %0d", cycle, r, chosen);
      end
    end
  endfunction

  function automatic void set_credit(int s, int delay, int jitter = 0);
    credit_delay[s]  = delay;
    credit_jitter[s] = jitter;
  endfunction

  function automatic void hold_credit(int s);
    credit_hold[s] = FOREVER;
  endfunction

  function automatic void release_credit(int s, longint at = 0);
    credit_hold[s] = at;
  endfunction

  function automatic int outstanding_returns(int s);
    int count = 0;
    foreach (credit_queue[s / SUBS][i])
      if (credit_queue[s / SUBS][i].sub == s % SUBS)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The generator is drawn only while shifting, so the other runs keep their
  // stimulus.
  function automatic void drive_scan();
    if (cycle == shift_from)
      state_lost = 1;
    scan_en = cycle >= shift_from && cycle < shift_until;
    if (scan_en)
      scan_in = {rng.next(), rng.next(), rng.next()};
    else
      scan_in = '0;
  endfunction

  // ==========================================================================
  // Input driver
  // ==========================================================================
  function automatic void drive_input();
    logic [WORD_W-1:0] word;

    // Idle while the state is lost
    if (state_lost) begin
      presenting = 0;
      in_valid   = 1'b0;
      in_data    = {rng.record(), rng.next(), rng.next()};
      return;
    end

    // Handshake rules on in_ready
    if (!startup && last_transfer >= 0 && in_ready === 1'b1) begin
      if (cycle - last_transfer == 1)
        model.fail(cycle, -1, -1, "input handshake", "in_ready high in the cycle after a transfer");
      else if (last_transfer_type == TYPE_MAP_ROW && cycle - last_transfer <= ROW_READY_LOW)
        model.fail(cycle, -1, -1, "input handshake", "in_ready high within four cycles of a map row");
    end

    // Full rate: a book update held since the cycle after a book transfer is
    // taken in the second cycle.
    if (!resetting && presenting && in_ready !== 1'b1 && cycle - last_transfer == 2 &&
        last_transfer_type == TYPE_BOOK && presented_since <= cycle - 1 &&
        cycle - last_config_transfer > 8 && input_words[0][TYPE_LSB +: TYPE_W] == TYPE_BOOK)
      model.fail(cycle, -1, -1, "input rate", "book update not taken two cycles after the last one");

    if (!presenting && input_words.size() > 0 &&
        !(startup && cycle < reset_edge + RESET_SETTLE)) begin
      if (input_gaps[0] > 0) begin
        input_gaps[0]--;
      end else begin
        presenting      = 1;
        presented_since = cycle;
      end
    end

    in_valid = presenting;
    in_data  = presenting ? input_words[0] : {rng.record(), rng.next(), rng.next()};

    if (measuring) begin
      measure_cycles++;
      if (presenting)
        measure_valid++;
    end

    if (presenting && in_ready === 1'b1) begin
      word = input_words.pop_front();
      void'(input_gaps.pop_front());
      if (!resetting)
        model.on_transfer(cycle, word);
      last_transfer      = cycle;
      last_transfer_type = word[TYPE_LSB +: TYPE_W];
      if (last_transfer_type != TYPE_BOOK)
        last_config_transfer = cycle;
      transfer_total++;
      if (measuring)
        measure_transfers++;
      presenting = 0;
    end
  endfunction

  function automatic void push_word(logic [WORD_W-1:0] word, int gap);
    input_words.push_back(word);
    input_gaps.push_back(gap);
  endfunction

  function automatic logic [WORD_W-1:0] make_word(logic [TYPE_W-1:0] kind, logic [TAG_W-1:0] tag,
                                                  logic [KEY_W-1:0] key, logic [RECORD_W-1:0] record);
    return {tag, kind, key, rng.next(), record};
  endfunction

  function automatic void book(int key, int gap = 0);
    push_word(make_word(TYPE_BOOK, TAG_W'(rng.next()), KEY_W'(key), rng.record()), gap);
    planned_latest[key] = planned_count;
    planned_key[planned_count] = key;
    planned_count++;
  endfunction

  // Only valid with the input drained and no reset to come
  function automatic void plan_from_log();
    planned_count = model.log.count();
    planned_key.delete();
    foreach (planned_latest[k])
      planned_latest[k] = model.log.latest[k];
    for (int n = 0; n < planned_count; n++)
      planned_key[n] = model.log.key[n];
  endfunction

  // Oldest key whose latest entry lies in the bank, within the distance
  function automatic int bank_key(int bank, int nearest, int farthest);
    int chosen = -1;
    int chosen_distance = -1;
    foreach (planned_latest[k]) begin
      int distance = planned_count - planned_latest[k];
      if (planned_latest[k] >= 0 && planned_latest[k] % BANKS == bank && distance >= nearest &&
          distance <= farthest && distance > chosen_distance) begin
        chosen = k;
        chosen_distance = distance;
      end
    end
    return chosen;
  endfunction

  function automatic void map_row(int s, int row, logic [MAP_ROW_W-1:0] bits, int gap = 0);
    logic [RECORD_W-1:0] record = rng.record();
    logic [TAG_W-1:0]    tag    = TAG_W'(rng.next());
    record[MAP_ROW_W-1:0] = bits;
    tag[5:0]              = 6'(s);
    tag[9:6]              = 4'(row);
    push_word(make_word(TYPE_MAP_ROW, tag, KEY_W'(rng.next()), record), gap);
  endfunction

  function automatic void enable_sub(int s, bit on, int gap = 0);
    logic [RECORD_W-1:0] record = rng.record();
    logic [TAG_W-1:0]    tag    = TAG_W'(rng.next());
    record[0] = on;
    tag[5:0]  = 6'(s);
    push_word(make_word(TYPE_ENABLE, tag, KEY_W'(rng.next()), record), gap);
  endfunction

  function automatic void limit_sub(int s, int limit, int gap = 0);
    logic [RECORD_W-1:0] record = rng.record();
    logic [TAG_W-1:0]    tag    = TAG_W'(rng.next());
    record[CREDIT_W-1:0] = CREDIT_W'(limit);
    tag[5:0]             = 6'(s);
    push_word(make_word(TYPE_LIMIT, tag, KEY_W'(rng.next()), record), gap);
  endfunction

  // Types 1 and 5 to 15 are taken and discarded
  function automatic void junk(int gap = 0);
    int kind = rng.between(4, 15);
    if (kind == 4)
      kind = 1;
    push_word(make_word(TYPE_W'(kind), TAG_W'(rng.next()), KEY_W'(rng.next()), rng.record()), gap);
  endfunction

  function automatic void subscribe(int s, int limit, int delay, int jitter = 0);
    limit_sub(s, limit);
    enable_sub(s, 1);
    set_credit(s, delay, jitter);
  endfunction

  // ==========================================================================
  // Bench checks
  // ==========================================================================
  function automatic void expect_true(bit condition, int s, string check, string detail);
    if (!condition)
      model.fail(cycle, s, -1, check, detail);
  endfunction

  function automatic void start_measure();
    measuring         = 1;
    measure_cycles    = 0;
    measure_valid     = 0;
    measure_transfers = 0;
  endfunction

  // Exactly one book update every two cycles while in_valid is held high
  function automatic int stop_measure(string what);
    int per_kcycle;
    measuring = 0;
    per_kcycle = int'((measure_transfers * 1000 + measure_cycles / 2) / measure_cycles);
    if (measure_valid != measure_cycles)
      model.fail(cycle, -1, -1, "throughput", $sformatf("%s: in_valid dropped in the window", what));
    else if (measure_transfers * 2 < measure_cycles - 1 || measure_transfers * 2 > measure_cycles + 1)
      model.fail(cycle, -1, -1, "throughput",
                 $sformatf("%s: %0d transfers in %0d cycles", what, measure_transfers, measure_cycles));
    return per_kcycle;
  endfunction

  // Slots left to scan on the busiest lane. A subscriber counts from its
  // first owed position or one past its last record, whichever is later,
  // and at most one lap, because a lapped subscriber resumes at the head.
  function automatic int lane_backlog();
    int slots[ENGINE_LANES];
    int busiest = 0;
    foreach (slots[l])
      slots[l] = 0;
    for (int s = 0; s < ENGINE_SUBS; s++) begin
      int first;
      int behind;
      if (!model.subs[s].enabled || model.subs[s].limit_ceiling(cycle + LIMIT_WINDOW) == 0)
        continue;
      first = model.owed_start(model.subs[s]);
      if (first <= model.subs[s].last_n)
        first = model.subs[s].last_n + 1;
      behind = model.log.count() - first;
      if (behind > 0)
        slots[model.subs[s].lane()] += behind < LAP_SPAN ? behind : LAP_SPAN;
    end
    foreach (slots[l])
      if (slots[l] > busiest)
        busiest = slots[l];
    return busiest;
  endfunction

  // Subscribers owe nothing, or the drain gives up and the check fires.
  // The window is stretched to twice the busiest lane's backlog plus 200
  // cycles, because a lane scans at most one slot a cycle and bank waits
  // and credit turns slow it further.
  task automatic drain_and_check(int limit_cycles = 0);
    int waited = 0;
    int backlog;
    drain_input();
    backlog = lane_backlog();
    if (limit_cycles < 2 * backlog + 200)
      limit_cycles = 2 * backlog + 200;
    while (waited < limit_cycles) begin
      bit pending = 0;
      run(50);
      waited += 50;
      for (int s = 0; s < ENGINE_SUBS; s++)
        if (credit_hold[s] <= cycle && model.owes(cycle, s))
          pending = 1;
      if (!pending)
        break;
    end
    $display("drain at cycle %0d: busiest lane %0d slots behind, window %0d, waited %0d", cycle, backlog,
             limit_cycles, waited);
    for (int s = 0; s < ENGINE_SUBS; s++)
      if (credit_hold[s] <= cycle)
        model.check_drained(cycle, s);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------
  // All 64 subscribers with mixed maps and credit, input at the full rate.
  // Most subscribers fall behind and are lapped, which is expected.
  task automatic test_workload();
    int updates_per_kcycle;
    int window;
    int lane_base[ENGINE_LANES];
    int reader_base[READERS];
    int lane_sum;
    int lane_min;
    int reader_sum;
    int reader_min;

    for (int s = 0; s < ENGINE_SUBS; s++) begin
      case (s % 4)
        0: map_row(s, 0, '1);
        1: map_row(s, 0, rng.row_bits(50));
        2: map_row(s, 0, rng.row_bits(10));
        default: begin
          map_row(s, 0, '1);
          map_row(s, 1, rng.row_bits(50));
        end
      endcase
    end
    drain_input();
    run(20);

    // Keys mostly from row 0, some from row 1. Enables are spread over the
    // first updates so that cursors start on different banks.
    for (int s = 0; s < ENGINE_SUBS; s++) begin
      subscribe(s, 16 + (s * 37) % 200, 1 + (s * 13) % 40, 4);
      for (int i = 0; i < 8; i++)
        book(rng.chance(80) ? rng.below(256) : 256 + rng.below(256));
    end
    for (int i = 0; i < 3000; i++)
      book(rng.chance(80) ? rng.below(256) : 256 + rng.below(256));

    run_until_count(64 * 8 + 100);
    start_measure();
    foreach (lane_base[l])
      lane_base[l] = model.lane_advanced[l];
    foreach (reader_base[r])
      reader_base[r] = model.reader_records[r];
    window = 5000;
    run(window);
    updates_per_kcycle = stop_measure("workload");

    lane_sum = 0;
    lane_min = 1 << 30;
    foreach (lane_base[l]) begin
      int rate = (model.lane_advanced[l] - lane_base[l]) * 1000 / window;
      lane_sum += rate;
      if (rate < lane_min)
        lane_min = rate;
    end
    reader_sum = 0;
    reader_min = 1 << 30;
    foreach (reader_base[r]) begin
      int rate = (model.reader_records[r] - reader_base[r]) * 1000 / window;
      reader_sum += rate;
      if (rate < reader_min)
        reader_min = rate;
    end

    drain_input();
    run(200);

    $display("FIGURE updates_per_kcycle %0d", updates_per_kcycle);
    $display("FIGURE lane_slots_per_kcycle %0d", lane_sum / ENGINE_LANES);
    $display("FIGURE lane_slots_per_kcycle_min %0d", lane_min);
    $display("FIGURE reader_records_per_kcycle %0d", reader_sum / READERS);
    $display("FIGURE reader_records_per_kcycle_min %0d", reader_min);
    $display("FIGURE resync_markers %0d", model.marker_total);
    $display("FIGURE superseded_output_worst_cycles %0d", model.supersede_worst);
    $display("FIGURE records %0d", model.record_total);
    expect_true(updates_per_kcycle == 500, -1, "throughput", "not 500 updates per 1000 cycles");
    expect_true(model.marker_total > 0, -1, "lap", "no resync marker under sustained input");
  endtask

  // --------------------------------------------------------------------------
  // Same-key bursts and end-to-end latency
  // --------------------------------------------------------------------------
  task automatic test_bypass();
    int probe[8] = '{0, 5, 22, 19, 38, 43, 56, 61};
    int head_group[2] = '{0, 1};
    int behind_group[4] = '{16, 17, 18, 19};
    int slow_group[2] = '{40, 41};

    // Uncontended latency on every lane, one subscriber enabled at a time.
    // An even and an odd probe in each reader reach every lane at LANES = 1
    // and at LANES = 2. Gaps of 30 and 31 cycles alternate the parity of the
    // transfer cycle.
    foreach (probe[i]) begin
      map_row(probe[i], 3, '1);
      subscribe(probe[i], 255, 2);
      drain_input();
      run(20);
      model.latency_watch = 1;
      for (int u = 0; u < 6; u++) begin
        book(12'h300 + 8 * i + u);
        drain_input();
        run(30 + u % 2);
      end
      model.latency_watch = 0;
      enable_sub(probe[i], 0);
      drain_input();
      run(10);
    end
    expect_true(model.latency_count == 6 * $size(probe), -1, "end-to-end latency",
                $sformatf("%0d of %0d probe records seen", model.latency_count, 6 * $size(probe)));
    expect_true(model.latency_worst == UNCONTENDED_CYCLES, -1, "end-to-end latency",
                $sformatf("worst probe %0d cycles, design figure %0d", model.latency_worst, UNCONTENDED_CYCLES));
    $display("FIGURE end_to_end_worst_cycles %0d", model.latency_worst);

    // Subscribers at the head, behind on held credit, and credit-bound
    foreach (head_group[i]) begin
      map_row(head_group[i], 3, '1);
      map_row(head_group[i], 4, '1);
      subscribe(head_group[i], 255, 2);
    end
    foreach (behind_group[i]) begin
      map_row(behind_group[i], 3, '1);
      map_row(behind_group[i], 4, '1);
      subscribe(behind_group[i], 8, 2);
      hold_credit(behind_group[i]);
    end
    foreach (slow_group[i]) begin
      map_row(slow_group[i], 3, '1);
      map_row(slow_group[i], 4, '1);
      subscribe(slow_group[i], 3, 20);
    end
    drain_input();
    run(20);

    // One key back to back
    for (int i = 0; i < 40; i++)
      book(12'h300);
    // Partner keys in one table word
    for (int i = 0; i < 40; i++)
      book(12'h302 + i % 2);
    // Neighbouring words and rows of one table macro
    for (int i = 0; i < 40; i++)
      book(12'h304 + (i % 2) * 2 + (i / 2) % 2);
    // Two table macros
    for (int i = 0; i < 40; i++)
      book(i % 2 ? 12'h400 : 12'h300);
    // Hot set with discarded packet types mixed in
    for (int i = 0; i < 200; i++) begin
      int hot[4] = '{12'h308, 12'h309, 12'h30a, 12'h40b};
      book(hot[rng.below(4)]);
      if (i % 17 == 5)
        junk();
    end
    drain_input();
    run(100);

    foreach (behind_group[i])
      release_credit(behind_group[i]);
    drain_and_check(3000);
    $display("FIGURE superseded_output_worst_cycles %0d", model.supersede_worst);
  endtask

  // --------------------------------------------------------------------------
  // Every subscriber at the head
  // --------------------------------------------------------------------------
  // Distinct keys, so every subscriber owes every update after its enable.
  // Every lane requests the same slot, and each lane has eight subscribers
  // to serve for it. The first 20 updates are spaced so that each is read
  // alone, and the last 20 come at the full rate and pile up in the lanes.
  task automatic test_at_head();
    int first;
    int spread = 0;

    for (int s = 0; s < ENGINE_SUBS; s++)
      map_row(s, 5, '1);
    for (int s = 0; s < ENGINE_SUBS; s++)
      subscribe(s, 255, 3, 2);
    drain_input();
    run(20);

    first = model.log.count();
    for (int i = 0; i < 20; i++)
      book(12'h500 + i, 70);
    for (int i = 20; i < 40; i++)
      book(12'h500 + i);
    drain_and_check(3000);

    // Transfer to the last subscriber's record, over the spaced updates
    for (int n = first; n < first + 20; n++)
      for (int s = 0; s < ENGINE_SUBS; s++)
        if (model.subs[s].record_cycle.exists(n) && model.subs[s].record_cycle[n] - model.log.cycle[n] > spread)
          spread = int'(model.subs[s].record_cycle[n] - model.log.cycle[n]);
    $display("FIGURE at_head_spaced_worst_cycles %0d", spread);

    for (int s = 0; s < ENGINE_SUBS; s++)
      expect_true(model.subs[s].records == 40, s, "head",
                  $sformatf("%0d of 40 records", model.subs[s].records));
    pick_after_idle();
  endtask

  // Subscriber 12 of each reader reads update c01 alone, and the lane then
  // idles with nothing eligible. Update c05 makes subscribers 2, 12 and 14
  // eligible in one cycle. The search starts after the last pick, so 14 must
  // be served before 2. Subscriber 12 does not select c05 and skips it. The
  // three are even so that they share lane 0 at LANES = 2 as well.
  task automatic pick_after_idle();
    localparam int LOWER = 2;
    localparam int LAST  = 12;
    localparam int UPPER = 14;
    logic [MAP_ROW_W-1:0] bits = '0;
    int                   probe;

    // Subscriber 12 alone
    for (int s = 0; s < ENGINE_SUBS; s++)
      if (s % SUBS != LAST)
        enable_sub(s, 0);
    bits[5] = 1'b1;
    for (int r = 0; r < READERS; r++) begin
      map_row(r * SUBS + LOWER, 12, bits);
      map_row(r * SUBS + UPPER, 12, bits);
    end
    drain_input();
    run(20);

    book(12'hc01);
    drain_input();
    run(30);

    // Lower and upper neighbours at the head
    for (int r = 0; r < READERS; r++) begin
      enable_sub(r * SUBS + LOWER, 1);
      enable_sub(r * SUBS + UPPER, 1);
    end
    drain_input();
    run(20);

    book(12'hc05);
    drain_input();
    probe = model.log.count() - 1;
    run(40);

    // Order of the two records
    for (int r = 0; r < READERS; r++) begin
      cfe_subscriber lower = model.subs[r * SUBS + LOWER];
      cfe_subscriber upper = model.subs[r * SUBS + UPPER];
      if (!lower.record_cycle.exists(probe) || !upper.record_cycle.exists(probe))
        model.fail(cycle, upper.index, -1, "pick order",
                   $sformatf("reader %0d: update %0d not output to both subscribers %0d and %0d",
                             r, probe, LOWER, UPPER));
      else if (upper.record_cycle[probe] >= lower.record_cycle[probe])
        model.fail(cycle, upper.index, -1, "pick order",
                   $sformatf("reader %0d: after a pick of %0d, subscriber %0d served before %0d (cycles %0d and %0d)",
                             r, LAST, LOWER, UPPER, lower.record_cycle[probe], upper.record_cycle[probe]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Conflicts at a reader's output
  // --------------------------------------------------------------------------
  // Two lanes of one reader meet only at LANES = 2, a lane and the marker
  // source at any LANES (interface specification, section 6.1).
  task automatic test_lane_marker();
    if (LANES > 1)
      two_lanes();
    else
      $display("two_lanes: not run, one lane a reader");
    lane_pair();
    lane_marker();
    lone_rate();
  endtask

  // Both lanes of every reader busy. Each lane of a reader holds two
  // subscribers with a backlog of 600 distinct selected updates. While every
  // subscriber of a reader is at least two windows behind, the reader must
  // output in every cycle and the lanes must share the output.
  task automatic two_lanes();
    localparam int WINDOW  = 64;
    localparam int BACKLOG = 600;
    int group[4 * READERS];
    int lane_count[ENGINE_LANES];
    int sub_count[4 * READERS];
    int reader_count[READERS];
    int busy_windows[READERS];
    int busy_records[READERS];
    int lane_fewest = WINDOW;
    int sub_fewest = WINDOW;
    int rate_sum = 0;
    int rate_min = 1 << 30;
    int windows_min = 1 << 30;
    bit busy[READERS];
    bit done = 0;

    // Subscribers 2r to 2r+3 of reader r, two on each lane
    foreach (group[i])
      group[i] = (i / 4) * SUBS + 2 * (i / 4) + i % 4;
    foreach (group[i]) begin
      for (int row = 0; row < 4; row++)
        map_row(group[i], row, '1);
      subscribe(group[i], 8, 2);
      hold_credit(group[i]);
    end
    drain_input();
    run(20);

    for (int i = 0; i < BACKLOG; i++)
      book(i);
    drain_input();
    run(40);

    foreach (group[i])
      limit_sub(group[i], 64);
    drain_input();
    foreach (group[i])
      release_credit(group[i]);
    run(20);

    foreach (busy_windows[r]) begin
      busy_windows[r] = 0;
      busy_records[r] = 0;
    end
    while (!done) begin
      int total = model.log.count();

      foreach (busy[r])
        busy[r] = 1;
      done = 1;
      foreach (group[i]) begin
        if (total - 1 - model.subs[group[i]].last_n < 2 * WINDOW)
          busy[group[i] / SUBS] = 0;
        if (model.subs[group[i]].last_n < BACKLOG - 1)
          done = 0;
      end

      foreach (lane_count[l])
        lane_count[l] = 0;
      foreach (group[i]) begin
        lane_count[model.subs[group[i]].lane()] -= model.subs[group[i]].records;
        sub_count[i] = -model.subs[group[i]].records;
      end
      foreach (reader_count[r])
        reader_count[r] = -model.reader_records[r];
      run(WINDOW);
      foreach (group[i]) begin
        lane_count[model.subs[group[i]].lane()] += model.subs[group[i]].records;
        sub_count[i] += model.subs[group[i]].records;
      end
      foreach (reader_count[r])
        reader_count[r] += model.reader_records[r];
      if (cycle > max_cycles - 4000)
        break;

      // Output in every cycle, half to each lane within one, and a share of
      // its lane for each subscriber
      foreach (busy[r]) begin
        if (!busy[r])
          continue;
        expect_true(reader_count[r] == WINDOW, r * SUBS, "two lanes",
                    $sformatf("reader %0d output %0d records in %0d cycles with both lanes busy",
                              r, reader_count[r], WINDOW));
        for (int l = r * LANES; l < r * LANES + LANES; l++) begin
          expect_true(lane_count[l] >= WINDOW / LANES - 1, r * SUBS + l % LANES, "lane starvation",
                      $sformatf("lane %0d sent %0d records in %0d cycles", l, lane_count[l], WINDOW));
          if (lane_count[l] < lane_fewest)
            lane_fewest = lane_count[l];
        end
        foreach (group[i])
          if (group[i] / SUBS == r) begin
            expect_true(sub_count[i] >= WINDOW / LANES / 2 - 2, group[i], "subscriber starvation",
                        $sformatf("%0d records in %0d cycles beside %0d records of its lane", sub_count[i],
                                  WINDOW, lane_count[model.subs[group[i]].lane()]));
            if (sub_count[i] < sub_fewest)
              sub_fewest = sub_count[i];
          end
        busy_windows[r]++;
        busy_records[r] += reader_count[r];
      end
    end

    foreach (busy_windows[r]) begin
      int rate = busy_windows[r] > 0 ? busy_records[r] * 1000 / (busy_windows[r] * WINDOW) : 0;
      expect_true(busy_windows[r] >= 4, r * SUBS, "lane starvation",
                  $sformatf("reader %0d: %0d windows with both lanes busy", r, busy_windows[r]));
      rate_sum += rate;
      if (rate < rate_min)
        rate_min = rate;
      if (busy_windows[r] < windows_min)
        windows_min = busy_windows[r];
    end
    $display("FIGURE two_lane_records_per_kcycle %0d", rate_sum / READERS);
    $display("FIGURE two_lane_records_per_kcycle_min %0d", rate_min);
    $display("FIGURE two_lane_lane_records_min %0d", lane_fewest);
    $display("FIGURE two_lane_subscriber_records_min %0d", sub_fewest);
    $display("FIGURE two_lane_windows_min %0d", windows_min);
    drain_and_check(3000);
    foreach (group[i])
      enable_sub(group[i], 0);
  endtask

  // Two subscribers of lane 0 alone in their reader read one backlog, so
  // the lane can issue in every cycle. The issue arbiter searches from the
  // one after its last pick (reader specification, section 3), so while
  // both are behind they must share the lane.
  task automatic lane_pair();
    localparam int WINDOW  = 32;
    localparam int BACKLOG = 200;
    int pair[2 * READERS];
    int sub_count[2 * READERS];
    int first;
    int windows = 0;
    int fewest = WINDOW;
    bit done = 0;

    foreach (pair[i])
      pair[i] = (i / 2) * SUBS + 4 + 6 * (i % 2);
    foreach (pair[i]) begin
      map_row(pair[i], 2, '1);
      subscribe(pair[i], 0, 1);
    end
    drain_input();
    run(20);

    first = model.log.count();
    for (int i = 0; i < BACKLOG; i++)
      book(12'h200 + i);
    drain_input();
    run(40);

    foreach (pair[i])
      limit_sub(pair[i], 255);
    drain_input();
    run(20);

    while (!done) begin
      bit busy = 1;
      done = 1;
      foreach (pair[i]) begin
        if (first + BACKLOG - 1 - model.subs[pair[i]].last_n < 2 * WINDOW)
          busy = 0;
        if (model.subs[pair[i]].last_n < first + BACKLOG - 1)
          done = 0;
        sub_count[i] = -model.subs[pair[i]].records;
      end
      run(WINDOW);
      foreach (pair[i])
        sub_count[i] += model.subs[pair[i]].records;
      if (cycle > max_cycles - 4000)
        break;
      if (!busy)
        continue;
      windows++;
      foreach (pair[i]) begin
        expect_true(sub_count[i] >= WINDOW / 2 - 2, pair[i], "lane pair",
                    $sformatf("%0d records in %0d cycles with a lane partner behind", sub_count[i], WINDOW));
        if (sub_count[i] < fewest)
          fewest = sub_count[i];
      end
    end
    $display("FIGURE lane_pair_records_min %0d", fewest);
    $display("FIGURE lane_pair_windows %0d", windows);
    expect_true(windows >= 4, -1, "lane pair", $sformatf("%0d windows with both subscribers behind", windows));
    drain_and_check(1000);
    foreach (pair[i])
      enable_sub(pair[i], 0);
  endtask

  // Lane record against marker, one reader at a time. A waiting lane
  // record cannot be seen at the ports. It is taken to wait in every cycle
  // from the lane's first record to its last, because a lone lane sends
  // one record a cycle.
  task automatic lane_marker();
    localparam int BACKLOG      = 160;
    localparam int MIN_CONFLICT = 20;
    logic [MAP_ROW_W-1:0] bits;
    int   conflict_total = 0;
    int   lane_total = 0;

    for (int s = 0; s < ENGINE_SUBS; s++)
      if (model.subs[s].enabled)
        enable_sub(s, 0);

    // Maps and held credit
    bits    = '0;
    bits[0] = 1'b1;
    for (int r = 0; r < READERS; r++) begin
      map_row(r * SUBS, 13, '1);
      for (int m = 1; m < SUBS; m++) begin
        map_row(r * SUBS + m, 15, bits);
        subscribe(r * SUBS + m, 1, 1);
        hold_credit(r * SUBS + m);
      end
    end
    drain_input();
    run(20);

    // Lap subscribers 1 to 15, then backlog for subscriber 0
    book(12'hf00);
    for (int i = 0; i < LAP_SPAN + 16; i++)
      book(12'h800 + i % 1021);
    for (int r = 0; r < READERS; r++)
      subscribe(r * SUBS, 0, 1);
    for (int i = 0; i < BACKLOG; i++)
      book(12'hd00 + i);
    drain_input();
    run(40);

    for (int r = 0; r < READERS; r++) begin
      int     backlog_sub = r * SUBS;
      int     base = model.subs[backlog_sub].records;
      int     kind[$];
      longint returned[SUBS];
      longint marker_at[SUBS];
      longint start;
      longint first = -1;
      longint last = -1;
      longint released = -1;
      int     conflict = 0;
      int     lane_wins = 0;
      int     previous = 1;
      bit     failed = 0;

      foreach (returned[m]) begin
        returned[m]  = -1;
        marker_at[m] = -1;
      end
      limit_sub(backlog_sub, 255);
      drain_input();
      start = cycle + 1;

      // Output kind per cycle (0 none, 1 backlog record, 2 marker)
      while (cycle < start + 600 &&
             (model.subs[backlog_sub].records < base + BACKLOG || !markers_out(marker_at))) begin
        step();
        if (rec_valid[r] !== 1'b1) begin
          kind.push_back(0);
        end else if (rec_sub[r] == 0 && rec_data[r][TYPE_LSB +: TYPE_W] == TYPE_BOOK) begin
          kind.push_back(1);
          if (first < 0)
            first = cycle;
          last = cycle;
        end else if (rec_sub[r] != 0 && rec_data[r][TYPE_LSB +: TYPE_W] == TYPE_RESYNC) begin
          kind.push_back(2);
          if (marker_at[rec_sub[r]] < 0)
            marker_at[rec_sub[r]] = cycle;
        end else begin
          kind.push_back(0);
          model.fail(cycle, backlog_sub + int'(rec_sub[r]), -1, "bench",
                     "output other than the backlog or a marker");
        end
        // Held returns one a cycle from the cycle after the first record
        if (first >= 0 && released < 0) begin
          released = cycle + 1;
          for (int m = 1; m < SUBS; m++)
            release_credit(backlog_sub + m, released);
        end
        for (int m = 1; m < SUBS; m++)
          if (released >= 0 && returned[m] < 0 && model.subs[backlog_sub + m].last_return >= released)
            returned[m] = model.subs[backlog_sub + m].last_return;
      end

      // Round-robin while both wait. A marker waits from 3 cycles after its
      // return until it is output (interface specification, section 4.4).
      for (longint k = first + 1; first >= 0 && k <= last; k++) begin
        int now = kind[k - start];
        bit marker_waits = 0;
        for (int m = 1; m < SUBS; m++)
          if (returned[m] >= 0 && returned[m] + 3 <= k && (marker_at[m] < 0 || marker_at[m] >= k))
            marker_waits = 1;
        if (marker_waits) begin
          conflict++;
          if (now == 1)
            lane_wins++;
          if (!failed && now == 0) begin
            model.fail(k, backlog_sub, -1, "lane against marker",
                       "no output with a lane record and a marker waiting");
            failed = 1;
          end else if (!failed && now == previous) begin
            model.fail(k, backlog_sub, -1, "lane against marker",
                       now == 1 ? "lane record after a lane record while a marker waited"
                                : "marker after a marker while a lane record waited");
            failed = 1;
          end
        end
        if (now != 0)
          previous = now;
      end

      // Conflict share and completeness
      expect_true(conflict >= MIN_CONFLICT, backlog_sub, "lane against marker",
                  $sformatf("%0d cycles with a lane record and a marker both waiting", conflict));
      expect_true(lane_wins * 2 >= conflict - 1 && lane_wins * 2 <= conflict + 1, backlog_sub,
                  "lane against marker",
                  $sformatf("lane took %0d of %0d cycles with both waiting", lane_wins, conflict));
      expect_true(model.subs[backlog_sub].records == base + BACKLOG, backlog_sub, "lane against marker",
                  $sformatf("%0d of %0d backlog records", model.subs[backlog_sub].records - base, BACKLOG));
      for (int m = 1; m < SUBS; m++)
        expect_true(model.subs[backlog_sub + m].markers == 1, backlog_sub + m, "lane against marker",
                    $sformatf("%0d markers after the lap", model.subs[backlog_sub + m].markers));
      conflict_total += conflict;
      lane_total     += lane_wins;
    end
    $display("FIGURE lane_marker_conflict_cycles %0d", conflict_total);
    if (conflict_total > 0)
      $display("FIGURE lane_marker_records_per_kcycle %0d", lane_total * 1000 / conflict_total);
    drain_and_check(1000);
  endtask

  function automatic bit markers_out(longint marker_at[SUBS]);
    for (int m = 1; m < SUBS; m++)
      if (marker_at[m] < 0)
        return 0;
    return 1;
  endfunction

  // One subscriber alone in its reader, with credit to spare, reads a
  // backlog at one record a cycle. Every subscriber takes a turn, one in
  // each reader at a time, and waits at limit 0 until then.
  task automatic lone_rate();
    localparam int BACKLOG = 48;
    int     base[READERS];
    longint first[READERS];
    longint last[READERS];
    int     worst = 0;

    for (int s = 0; s < ENGINE_SUBS; s++)
      enable_sub(s, 0);
    for (int s = 0; s < ENGINE_SUBS; s++) begin
      map_row(s, 14, '1);
      subscribe(s, 0, 1);
    end
    drain_input();
    run(20);
    for (int i = 0; i < BACKLOG; i++)
      book(12'he00 + i);
    drain_input();
    run(20);

    for (int turn = 0; turn < SUBS; turn++) begin
      for (int r = 0; r < READERS; r++) begin
        base[r]  = model.subs[r * SUBS + turn].records;
        first[r] = -1;
        last[r]  = -1;
        limit_sub(r * SUBS + turn, 255);
      end
      for (int wait_cycles = 0; wait_cycles < 4 * BACKLOG; wait_cycles++) begin
        bit done = 1;
        step();
        for (int r = 0; r < READERS; r++) begin
          int sent = model.subs[r * SUBS + turn].records - base[r];
          if (sent > 0 && first[r] < 0)
            first[r] = cycle;
          if (sent == BACKLOG && last[r] < 0)
            last[r] = cycle;
          if (last[r] < 0)
            done = 0;
        end
        if (done)
          break;
      end
      for (int r = 0; r < READERS; r++) begin
        int s = r * SUBS + turn;
        expect_true(last[r] >= 0, s, "lone rate",
                    $sformatf("%0d of %0d backlog records", model.subs[s].records - base[r], BACKLOG));
        if (last[r] >= 0 && last[r] - first[r] + 1 > worst)
          worst = int'(last[r] - first[r] + 1);
      end
    end
    $display("FIGURE lone_backlog_worst_cycles %0d", worst);
    expect_true(worst <= BACKLOG + 2, -1, "lone rate",
                $sformatf("%0d backlog records took %0d cycles", BACKLOG, worst));
  endtask

  // --------------------------------------------------------------------------
  // Lap with requests in flight, subscriber exactly 2048 behind
  // --------------------------------------------------------------------------
  task automatic test_lap();
    int     group_a[8]  = '{2, 3, 18, 19, 34, 35, 50, 51};
    int     group_b[16] = '{4, 5, 6, 7, 20, 21, 22, 23, 36, 37, 38, 39, 52, 53, 54, 55};
    int     group_c[$];
    bit     grouped[ENGINE_SUBS] = '{default: 0};
    int     filler = 0;
    int     lap_records;
    int     late_records;
    longint predicted;
    logic [MAP_ROW_W-1:0] bits_a = '0;
    logic [MAP_ROW_W-1:0] bits_b = '0;

    // Group C is every subscriber outside A and B
    foreach (group_a[i])
      grouped[group_a[i]] = 1;
    foreach (group_b[i])
      grouped[group_b[i]] = 1;
    for (int s = 0; s < ENGINE_SUBS; s++)
      if (!grouped[s])
        group_c.push_back(s);

    bits_a[1] = 1'b1;
    bits_a[2] = 1'b1;
    for (int k = 'h11; k <= 'h1b; k++)
      bits_b[k] = 1'b1;
    foreach (group_a[i]) begin
      map_row(group_a[i], 0, bits_a);
      subscribe(group_a[i], 1, 2);
      hold_credit(group_a[i]);
    end
    foreach (group_b[i]) begin
      map_row(group_b[i], 0, bits_b);
      subscribe(group_b[i], 1, 2);
      hold_credit(group_b[i]);
    end
    foreach (group_c[i]) begin
      map_row(group_c[i], 0, 256'h2);
      subscribe(group_c[i], 1, 2);
      hold_credit(group_c[i]);
    end
    drain_input();
    run(20);

    // Positions 1 to 9 are fillers after the power-on update at position 0.
    // A takes position 10 and waits at 11, B takes 14 and waits at 15.
    for (int i = 1; i < 10; i++)
      book(12'h800 + filler++);
    book(12'h001);
    book(12'h002);
    book(12'h800 + filler++);
    book(12'h800 + filler++);
    book(12'h011);
    book(12'h012);
    for (int k = 'h13; k <= 'h1a; k++)
      book(k);
    for (int position = 24; position < 2059; position++)
      book(12'h800 + filler++);
    drain_input();
    expect_true(model.log.count() == 2059, -1, "lap", "fill count");
    run(40);

    // Exactly 2048 behind: A must get position 11, with no marker
    foreach (group_a[i])
      release_credit(group_a[i]);
    run(60);
    foreach (group_a[i])
      expect_true(model.subs[group_a[i]].last_n >= 11 && model.subs[group_a[i]].markers == 0,
                  group_a[i], "lap", "entry exactly 2048 behind the head not delivered");

    // The append at 2063 lands on B's slot 15. B's credit comes back at
    // offsets from -6 to +9 cycles of its transfer.
    for (int i = 0; i < 4; i++)
      book(12'h800 + (filler++ % 2048));
    book(12'h01b);
    for (int i = 0; i < 200; i++)
      book(12'h800 + (filler++ % 2048));
    run_until_count(2060);
    predicted = model.log.cycle[2059] + 8;
    foreach (group_b[i])
      release_credit(group_b[i], predicted - 6 + (i % 4) * 4 + i / 4);
    drain_input();
    expect_true(model.log.cycle[2063] == predicted, -1, "lap", "append at 2063 not at the predicted cycle");
    run(200);
    foreach (group_b[i])
      expect_true(model.subs[group_b[i]].last_n >= 15, group_b[i], "lap", "neither position 15 nor a marker");
    foreach (group_b[i])
      expect_true(model.subs[group_b[i]].markers <= 1, group_b[i], "lap",
                  $sformatf("%0d markers for one lap", model.subs[group_b[i]].markers));

    // A record of position 15 read unlapped may leave after the head has
    // passed 2063, and is still the entry of position 15
    lap_records  = 0;
    late_records = 0;
    foreach (group_b[i])
      if (model.subs[group_b[i]].record_cycle.exists(15)) begin
        lap_records++;
        if (model.subs[group_b[i]].record_cycle[15] >= predicted + 4)
          late_records++;
      end
    $display("FIGURE lap_slot_15_records %0d", lap_records);
    $display("FIGURE lap_slot_15_markers %0d", 16 - lap_records);
    $display("FIGURE lap_slot_15_after_reuse %0d", late_records);
    expect_true(late_records > 0, -1, "lap", "no record of position 15 left after its slot was reused");

    // C was lapped with no credit for its marker while the head kept moving:
    // exactly one marker once credit returns
    foreach (group_c[i])
      release_credit(group_c[i]);
    run(100);
    foreach (group_c[i])
      expect_true(model.subs[group_c[i]].markers == 1, group_c[i], "lap",
                  $sformatf("%0d markers after a long wait for credit", model.subs[group_c[i]].markers));
    drain_and_check(3000);
    lap_wrap();
  endtask

  // --------------------------------------------------------------------------
  // A full turn of positions after a reset
  // --------------------------------------------------------------------------
  // Updates run past position 32767 so that table entries alias their lap
  // bits. Subscribers are enabled only while their part runs, since every
  // enabled subscriber at the head scans each new position and two of them
  // fill a lane at the full input rate.
  task automatic lap_wrap();
    int x_sub[READERS];
    int y_sub[READERS];
    int z_sub[READERS];
    int detect[2]      = '{17, 50};
    int first_late     = 62;
    int later_late     = 63;
    int marker_first   = 35;
    int watcher        = 32;
    int hot_lapped     = 1;
    int resync_key     = 12'h005;
    int pass_key       = 12'h006;
    int same_slot_key  = 12'h007;
    int queued_key     = 12'h008;
    int marker_key     = 12'h009;
    int busy_key       = 12'h00a;
    int hot_key        = 12'h001;
    int hot_old_key    = 12'h004;
    int staged_key     = 12'h00b;
    int staged_late    = 12'h00c;
    int miss_key       = 12'h00d;
    int miss_slot_key  = 12'h00e;
    int same_slot_at   = 40;
    int queued_at      = 50;
    int busy_at        = 60;
    int miss_at        = 3;
    int staged_at      = 20;
    int staged_late_at = 33;
    int base[ENGINE_SUBS];
    bit passing[ENGINE_SUBS];
    longint limit_cycle[READERS];
    longint return_cycle[READERS];
    logic [MAP_ROW_W-1:0] bits;

    for (int r = 0; r < READERS; r++) begin
      x_sub[r] = r * SUBS + 4;
      y_sub[r] = r * SUBS + 8;
      z_sub[r] = r * SUBS + 12;
    end

    reset_engine(20);
    plan_from_log();

    // Interest maps. Every subscriber selects the pass key.
    for (int s = 0; s < ENGINE_SUBS; s++) begin
      bits = '0;
      bits[pass_key] = 1'b1;
      if (s % SUBS == 4 || s % SUBS == 8 || s % SUBS == 12)
        bits[resync_key] = 1'b1;
      if (s == detect[0] || s == detect[1]) begin
        bits[same_slot_key] = 1'b1;
        bits[queued_key]    = 1'b1;
        bits[busy_key]      = 1'b1;
        bits[staged_key]    = 1'b1;
        bits[staged_late]   = 1'b1;
        bits[miss_key]      = 1'b1;
        bits[miss_slot_key] = 1'b1;
      end
      if (s == marker_first)
        bits[marker_key] = 1'b1;
      if (s == watcher || s == hot_lapped) begin
        bits[hot_key]     = 1'b1;
        bits[hot_old_key] = 1'b1;
      end
      map_row(s, 0, bits);
    end
    for (int row = 8; row < 12; row++) begin
      map_row(first_late, row, rng.row_bits(3));
      map_row(later_late, row, rng.row_bits(3));
    end

    // Resync subscribers: x never has credit, y and z send one record and
    // hold it, so all three are lapped with no credit for the marker
    for (int r = 0; r < READERS; r++) begin
      subscribe(x_sub[r], 0, 2);
      subscribe(y_sub[r], 1, 2);
      subscribe(z_sub[r], 1, 2);
      hold_credit(y_sub[r]);
      hold_credit(z_sub[r]);
    end
    subscribe(marker_first, 0, 2);
    drain_input();
    run(20);

    fill_to(miss_at);
    book(miss_key);
    fill_to(10);
    book(resync_key);
    fill_to(staged_at);
    book(staged_key);
    fill_to(30);
    book(marker_key);
    fill_to(staged_late_at);
    book(staged_late);
    fill_to(same_slot_at);
    book(same_slot_key);
    fill_to(queued_at);
    book(queued_key);
    fill_to(busy_at);
    book(busy_key);

    // First enable after 1,000 updates, and a re-enable 5,000 updates after
    // the disable, start at the head with no marker
    fill_to(1000);
    subscribe(first_late, 8, 2);
    fill_to(1300);
    enable_sub(first_late, 0);

    // Marker as the first output: the subscriber waits at limit 0 until it
    // is lapped, then gets a limit of 2
    fill_to(2400);
    limit_sub(marker_first, 2);
    fill_to(2450);
    book(marker_key);
    fill_to(2500);
    enable_sub(marker_first, 0);
    fill_to(3000);
    subscribe(later_late, 8, 2);
    fill_to(3300);
    enable_sub(later_late, 0);
    run_until_count(2500);
    expect_true(model.subs[marker_first].markers == 1 && model.subs[marker_first].records == 1 &&
                model.subs[marker_first].marker_cycle < model.subs[marker_first].last_cycle,
                marker_first, "marker first",
                $sformatf("%0d markers and %0d records, marker not first", model.subs[marker_first].markers,
                          model.subs[marker_first].records));

    // Hot key over a lap. The lapped subscriber can skip a few key 1 entries
    // cleared before it reads them, so the run is 2,100 long. At this rate
    // each key 1 entry is cleared before a lane can read it, so the watcher
    // sends nothing until the run stops. Its credit comes back 150 cycles
    // after a record, so an entry left valid by a lost clear leaves past
    // the conflation bound.
    fill_to(3990);
    subscribe(watcher, 1, 150);
    subscribe(hot_lapped, 1, 2);
    hold_credit(hot_lapped);
    book(hot_old_key);
    for (int i = 0; i < 2100; i++)
      book(hot_key);
    run_until_count(3300);
    late_checks(first_late, 1000);
    late_checks(later_late, 3000);
    drain_input();
    run(30);
    release_credit(hot_lapped);
    run(40);
    book(hot_key);
    drain_input();
    run(200);
    expect_true(model.subs[hot_lapped].markers == 1 && model.subs[hot_lapped].last_n == model.log.count() - 1,
                hot_lapped, "hot key", $sformatf("%0d markers, last record %0d", model.subs[hot_lapped].markers,
                                                 model.subs[hot_lapped].last_n));
    expect_true(model.subs[watcher].last_n == model.log.count() - 1, watcher, "hot key",
                $sformatf("%0d records, last %0d", model.subs[watcher].records, model.subs[watcher].last_n));
    enable_sub(watcher, 0);
    enable_sub(hot_lapped, 0);
    fill_to(6300);
    enable_sub(first_late, 1);
    fill_to(6400);
    run_until_count(6400);
    drain_input();

    // Lapped three times with no credit, then one marker each. y goes
    // first, then x gets a limit and z a credit return that free both for
    // the same cycle, and the marker rotation must pick z, the first after
    // y, before x.
    foreach (y_sub[r])
      release_credit(y_sub[r]);
    run(30);
    for (int r = 0; r < READERS; r++) begin
      limit_sub(x_sub[r], 1);
      drain_input();
      limit_cycle[r] = last_transfer;
      release_credit(z_sub[r], last_transfer + 2);
      while (cycle < limit_cycle[r] + 2)
        step();
      return_cycle[r] = model.subs[z_sub[r]].last_return;
    end
    run(40);
    for (int r = 0; r < READERS; r++) begin
      expect_true(return_cycle[r] == limit_cycle[r] + 2, z_sub[r], "bench",
                  "credit return not two cycles after the limit packet");
      expect_true(model.subs[z_sub[r]].marker_cycle >= 0 &&
                  model.subs[z_sub[r]].marker_cycle < model.subs[x_sub[r]].marker_cycle, x_sub[r],
                  "marker rotation", $sformatf("marker in cycle %0d, subscriber %0d's in cycle %0d",
                                               model.subs[x_sub[r]].marker_cycle, z_sub[r],
                                               model.subs[z_sub[r]].marker_cycle));
    end

    // Scanning resumes at the marker's position
    for (int s = 0; s < ENGINE_SUBS; s++)
      base[s] = model.subs[s].records;
    book(resync_key);
    drain_input();
    run(60);
    for (int r = 0; r < READERS; r++) begin
      int trio[3] = '{x_sub[r], y_sub[r], z_sub[r]};
      foreach (trio[i])
        expect_true(model.subs[trio[i]].markers == 1 && model.subs[trio[i]].records == base[trio[i]] + 1,
                    trio[i], "resync", $sformatf("%0d markers, %0d records after the marker",
                                                 model.subs[trio[i]].markers,
                                                 model.subs[trio[i]].records - base[trio[i]]));
    end
    for (int r = 0; r < READERS; r++) begin
      enable_sub(x_sub[r], 0);
      enable_sub(z_sub[r], 0);
    end
    fill_to(6600);
    enable_sub(first_late, 0);

    // Every subscriber's cursors above position 16,384
    fill_to(20000);
    drain_input();
    run(20);
    late_checks(first_late, 6300);
    for (int s = 0; s < ENGINE_SUBS; s++) begin
      passing[s] = !model.subs[s].enabled;
      if (passing[s])
        subscribe(s, 4, 2);
    end
    drain_input();
    run(20);
    for (int s = 0; s < ENGINE_SUBS; s++)
      base[s] = model.subs[s].records;
    book(pass_key);
    drain_input();
    for (int waited = 0; waited < 600 && !all_records(base, 1); waited += 20)
      run(20);
    for (int s = 0; s < ENGINE_SUBS; s++)
      expect_true(model.subs[s].records == base[s] + 1, s, "high positions",
                  $sformatf("%0d records above position 16384", model.subs[s].records - base[s]));
    for (int s = 0; s < ENGINE_SUBS; s++)
      if (passing[s])
        enable_sub(s, 0);

    // Lap aliasing. The detectors wait at limit 0 in front of the entries
    // and read them 40 cycles later, when a superseded entry is past the
    // 24 cycles within which it must be invalid, so none may be sent.
    fill_to(POS_SPAN - 68);
    foreach (detect[i]) begin
      base[detect[i]] = model.subs[detect[i]].records;
      subscribe(detect[i], 0, 2);
    end

    // A clear that misses. Slot 3 takes a new key with the lap bits of
    // position 3, and the clear of key d's entry at 3 must leave it valid.
    fill_to(miss_at + POS_SPAN);
    book(miss_slot_key);
    fill_to(miss_at + POS_SPAN + 5);
    book(miss_key);

    // Staged clears of keys b and c, whose next update lands in the clear's
    // slot with its lap bits. Key b's update comes one cycle late, as its
    // clear enters the stage of an idle bank. Key c's comes two cycles late
    // behind eleven bank-1 clears. One of them meets the append of
    // position 32,793 and writes a cycle later, so key c's clear is still
    // in the stage when its slot is assigned and would read the new entry.
    fill_to(staged_at + POS_SPAN - 1);
    book(staged_key);
    book(staged_key, 2);
    fill_to(staged_late_at + POS_SPAN - 12);
    for (int i = 0; i < 11; i++)
      book(bank_key(staged_late_at % BANKS, 16, 1900));
    book(staged_late);
    book(staged_late, 3);

    fill_to(same_slot_at + POS_SPAN);
    book(same_slot_key);
    fill_to(queued_at + POS_SPAN - 1);
    book(queued_key);
    book(queued_key);
    fill_to(busy_at + POS_SPAN - 9);
    for (int i = 0; i < 8; i++)
      book(bank_key(busy_at % BANKS, 16, 1900));
    book(busy_key);
    book(busy_key);
    fill_to(busy_at + POS_SPAN + 10);
    drain_input();
    run(40);
    foreach (detect[i])
      limit_sub(detect[i], 8);
    drain_input();
    run(250);
    expect_true(model.log.cycle[staged_at + POS_SPAN] - model.log.cycle[staged_at + POS_SPAN - 1] == 3 &&
                model.log.cycle[staged_late_at + POS_SPAN] - model.log.cycle[staged_late_at + POS_SPAN - 1] == 4,
                -1, "bench", "staged clear updates not one and two cycles late");
    foreach (detect[i])
      expect_true(model.subs[detect[i]].records == base[detect[i]] + 7 && model.subs[detect[i]].superseded == 0,
                  detect[i], "lap alias", $sformatf("%0d records, %0d superseded",
                                                    model.subs[detect[i]].records - base[detect[i]],
                                                    model.subs[detect[i]].superseded));
    drain_and_check(3000);
    alias_burst(16'h0010, 600, BOUND_BANK);
    bound_burst();
  endtask

  // Oldest key whose latest entry lies in the bank, by 15-bit distance, so
  // that a key last written a full turn of positions back counts as recent
  function automatic int alias_key(int bank, int nearest, int farthest);
    int chosen = -1;
    int chosen_distance = -1;
    foreach (planned_latest[k]) begin
      int distance = (planned_count - planned_latest[k]) % POS_SPAN;
      if (planned_latest[k] >= 0 && planned_latest[k] % BANKS == bank && distance >= nearest &&
          distance <= farthest && distance > chosen_distance) begin
        chosen = k;
        chosen_distance = distance;
      end
    end
    return chosen;
  endfunction

  // --------------------------------------------------------------------------
  // Bank-4 burst on aliased keys
  // --------------------------------------------------------------------------
  // The burst stops when no key is left. The detectors select the map rows
  // set in rows and wait at limit 0 from fill position enable_at, which must
  // leave them less than a lap behind at the end of the burst. The fill
  // gives the positions of fresh_bank distinct keys of their own, for the
  // bound burst after this one, whose detectors wait from fill position
  // BOUND_ENABLE_AT.
  task automatic alias_burst(logic [MAP_ROWS-1:0] rows, int enable_at, int fresh_bank = -1);
    int detect_group[4] = '{13, 29, 45, 61};
    int burst_length = 0;
    int burst_first;
    int burst_rate;
    int stall = -1;
    int key;

    plan_from_log();
    foreach (detect_group[i])
      for (int row = 0; row < MAP_ROWS; row++)
        if (rows[row])
          map_row(detect_group[i], row, '1);
    if (fresh_bank >= 0)
      foreach (bound_detect[i])
        foreach (BOUND_ROWS[row])
          map_row(bound_detect[i], BOUND_ROWS[row], '1);
    drain_input();
    run(20);

    for (int i = 0; i < LAP_SPAN; i++) begin
      if (i == enable_at)
        foreach (detect_group[j])
          subscribe(detect_group[j], 0, 1);
      if (i == BOUND_ENABLE_AT && fresh_bank >= 0)
        foreach (bound_detect[j])
          subscribe(bound_detect[j], 0, 1);
      if (planned_count % BANKS == 4)
        book(12'h400 + (planned_count / BANKS) % 256);
      else if (planned_count % BANKS == fresh_bank)
        book(12'he00 + (planned_count / BANKS) % 256);
      else
        book(12'h800 + planned_count % 1021);
    end
    for (key = alias_key(4, 2, LAP_SPAN - 8); key >= 0; key = alias_key(4, 2, LAP_SPAN - 8)) begin
      book(key);
      burst_length++;
    end
    burst_first = planned_count - burst_length;
    run_until_count(burst_first);
    start_measure();
    run_until_count(planned_count - 2);
    $display("FIGURE alias_burst_updates %0d", burst_length);
    burst_rate = stop_measure("aliased bank-4 burst");
    $display("FIGURE alias_burst_updates_per_kcycle %0d", burst_rate);

    // First burst update taken later than two cycles after the one before
    for (int n = burst_first + 1; n < model.log.count() && stall < 0; n++)
      if (model.log.cycle[n] - model.log.cycle[n - 1] > 2)
        stall = n - burst_first;
    if (stall >= 0)
      $display("FIGURE alias_burst_first_stall %0d (cycle %0d)", stall, model.log.cycle[burst_first + stall]);
    drain_input();
    run(100);
    foreach (detect_group[i])
      limit_sub(detect_group[i], 8);
    drain_and_check();
    foreach (detect_group[i])
      expect_true(model.subs[detect_group[i]].superseded == 0 && model.subs[detect_group[i]].records > 100,
                  detect_group[i], "aliased burst", $sformatf("%0d records, %0d of them superseded",
                                                              model.subs[detect_group[i]].records,
                                                              model.subs[detect_group[i]].superseded));
  endtask

  // --------------------------------------------------------------------------
  // Worst bank burst followed by misses
  // --------------------------------------------------------------------------
  // Every key whose latest entry lies in the bound bank, oldest first, until
  // none is left, then the bank's stale keys, whose clears all miss. The
  // clears that write build the deepest queue, and the misses arrive while
  // it drains. The detectors select the rows of the bank's keys and read
  // the burst's targets afterwards.
  task automatic bound_burst();
    int writes = 0;
    int misses = 0;
    int burst_first;
    int key;

    plan_from_log();
    for (key = bank_key(BOUND_BANK, 2, LAP_SPAN - 8); key >= 0; key = bank_key(BOUND_BANK, 2, LAP_SPAN - 8)) begin
      book(key);
      writes++;
    end
    for (key = alias_key(BOUND_BANK, 2, LAP_SPAN - 8); key >= 0 && planned_count - planned_latest[key] > LAP_SPAN;
         key = alias_key(BOUND_BANK, 2, LAP_SPAN - 8)) begin
      book(key);
      misses++;
    end
    burst_first = planned_count - writes - misses;
    run_until_count(burst_first);
    start_measure();
    run_until_count(planned_count - 2);
    $display("FIGURE bound_burst_writes %0d", writes);
    $display("FIGURE bound_burst_misses %0d", misses);
    $display("FIGURE bound_burst_updates_per_kcycle %0d", stop_measure("bank-2 burst and misses"));
    expect_true(writes > 280 && misses > 100, -1, "bound burst",
                $sformatf("%0d clears that write and %0d misses", writes, misses));

    // A short burst on each bank of keys written less than 400 positions
    // back. Its appends hold each stage at two entries for a while, and the
    // targets stay valid long after the input stops, so a staged clear
    // left behind keeps its bank from the lanes for the rest of the run.
    for (int bank = 0; bank < BANKS; bank++)
      for (int i = 0; i < 24; i++) begin
        key = bank_key(bank, 16, 400);
        if (key >= 0)
          book(key);
      end
    drain_input();
    run(100);
    foreach (bound_detect[i])
      limit_sub(bound_detect[i], 8);
    drain_and_check();
    foreach (bound_detect[i])
      expect_true(model.subs[bound_detect[i]].superseded == 0 && model.subs[bound_detect[i]].records > 200,
                  bound_detect[i], "bound burst", $sformatf("%0d records, %0d of them superseded",
                                                            model.subs[bound_detect[i]].records,
                                                            model.subs[bound_detect[i]].superseded));
  endtask

  // Filler keys repeat every 1,021 updates, so each filler update clears an
  // entry 1,021 positions back, on another bank. Bank-4 positions of the
  // stale range take keys 0xC00 up instead, which nothing writes again
  // until the aliased burst a full turn of positions later.
  function automatic void fill_to(int count, int first = STALE_FIRST, int last = STALE_LAST,
                                  int gap_first = STALE_GAP_FIRST, int gap_last = STALE_GAP_LAST,
                                  int bound_last = BOUND_STALE_LAST);
    while (planned_count < count)
      if (planned_count % BANKS == 4 && planned_count >= first && planned_count < last &&
          (planned_count < gap_first || planned_count >= gap_last))
        book(12'hc00 + (planned_count - first) / BANKS);
      else if (planned_count % BANKS == BOUND_BANK && planned_count >= STALE_GAP_LAST && planned_count < bound_last)
        book(12'hd00 + (planned_count - STALE_GAP_LAST) / BANKS);
      else
        book(12'h800 + planned_count % 1021);
  endfunction

  // --------------------------------------------------------------------------
  // Aliased bank-4 burst without a limit
  // --------------------------------------------------------------------------
  // Stale keys sit on every bank-4 position from 80 to 2,899 and are left
  // for a full turn, so they alias as recent when the burst comes round to
  // them. The burst runs until no key is left, and the input must keep its
  // full rate throughout.
  task automatic test_alias_burst();
    logic [MAP_ROWS-1:0] rows = '0;

    rows[4]  = 1'b1;
    rows[12] = 1'b1;
    rows[13] = 1'b1;
    plan_from_log();
    fill_to(POS_SPAN + 70, WIDE_STALE_FIRST, WIDE_STALE_LAST, 0, 0, 0);
    drain_input();
    alias_burst(rows, 1200);
  endtask

  // A subscriber enabled after at_count updates, for a session of 300,
  // gets no marker, nothing transferred 9 cycles or more before the
  // enable, and some records
  function automatic void late_checks(int s, int at_count);
    int earliest = -1;
    int session = 0;
    foreach (model.subs[s].record_cycle[n])
      if (n >= at_count - 300 && n < at_count + 300) begin
        session++;
        if (earliest < 0)
          earliest = n;
      end
    expect_true(model.subs[s].markers == 0, s, "late enable", "marker after an enable");
    expect_true(session > 0, s, "late enable", $sformatf("no record after the enable at %0d updates", at_count));
    expect_true(earliest < 0 || earliest >= at_count - 4, s, "late enable",
                $sformatf("update %0d sent after the enable at %0d updates", earliest, at_count));
  endfunction

  function automatic bit all_records(int base[ENGINE_SUBS], int count);
    foreach (base[s])
      if (model.subs[s].records < base[s] + count)
        return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Clear race and bank-3 burst
  // --------------------------------------------------------------------------
  // Slots 0 to 2047 hold distinct keys. The burst then updates the keys of
  // slots 3, 11, ... 2043, so every clear targets bank 3. Updates 162 and
  // 163 of the burst carry the key of slot 163 twice, whose clear waits
  // behind the others while the second lands on slot 163.
  task automatic test_clear_race();
    int head_group[4]   = '{0, 17, 32, 49};
    int behind_group[8] = '{2, 3, 18, 19, 34, 35, 50, 51};
    int sweep_group[4]  = '{4, 21, 38, 55};
    int audit_group[4]  = '{6, 23, 40, 57};
    logic [MAP_ROW_W-1:0] burst_rows[8];
    int fill_rate;
    int burst_rate;
    int burst_length;
    int fresh = 0;
    int key;

    foreach (burst_rows[row])
      burst_rows[row] = '0;
    for (int i = 0; i < 256; i++) begin
      key = slot_key(3 + 8 * i);
      burst_rows[key / MAP_ROW_W][key % MAP_ROW_W] = 1'b1;
    end

    foreach (head_group[i]) begin
      for (int row = 0; row < 8; row++)
        map_row(head_group[i], row, '1);
      subscribe(head_group[i], 64, 3);
    end
    foreach (behind_group[i])
      for (int row = 0; row < 8; row++)
        map_row(behind_group[i], row, '1);
    foreach (sweep_group[i])
      for (int row = 0; row < 8; row++)
        map_row(sweep_group[i], row, burst_rows[row]);
    drain_input();
    run(20);

    // The power-on update took position 0 with a random key, so the fill
    // starts at 1 and position 0 is rewritten with its own key. The sweepers
    // select the burst's keys and wait at limit 0 from position 320, in
    // front of the entries that the burst's clears target.
    for (int i = 1; i < 2048; i++) begin
      if (i == 320)
        foreach (sweep_group[j])
          subscribe(sweep_group[j], 0, 1);
      if (i == 1536)
        foreach (behind_group[j])
          subscribe(behind_group[j], 16 + 30 * j, 3);
      book(slot_key(i));
    end
    foreach (behind_group[i])
      hold_credit(behind_group[i]);
    run_until_count(1600);
    start_measure();
    run_until_count(2000);
    fill_rate = stop_measure("fill");

    // The worst burst. Keys that it writes to bank 3 come back into the
    // bank, so it goes on after the fill's 256 keys until none is left.
    for (int i = 0; i < 256; i++) begin
      if (i == 20)
        book(12'ha00);
      else if (i == 162 || i == 163)
        book(slot_key(163));
      else
        book(slot_key(3 + 8 * i));
    end
    burst_length = 256;
    for (key = bank_key(3, 2, LAP_SPAN - 8); key >= 0; key = bank_key(3, 2, LAP_SPAN - 8)) begin
      book(key);
      burst_length++;
    end
    foreach (sweep_group[i])
      limit_sub(sweep_group[i], 8);
    run_until_count(2048);
    foreach (behind_group[i])
      release_credit(behind_group[i]);
    run_until_count(2050);
    start_measure();
    run_until_count(LAP_SPAN + burst_length - 2);
    burst_rate = stop_measure("bank-3 burst");
    drain_and_check();
    $display("FIGURE fill_updates_per_kcycle %0d", fill_rate);
    $display("FIGURE burst_updates %0d", burst_length);
    $display("FIGURE burst_updates_per_kcycle %0d", burst_rate);
    $display("FIGURE superseded_output_worst_cycles %0d", model.supersede_worst);
    foreach (head_group[i])
      expect_true(model.subs[head_group[i]].last_n >= 2211, head_group[i], "clear race",
                  "newest entry of the raced key not delivered");
    foreach (sweep_group[i])
      expect_true(model.subs[sweep_group[i]].superseded == 0 && model.subs[sweep_group[i]].records > 200,
                  sweep_group[i], "bank burst", $sformatf("%0d records, %0d of them superseded",
                                                          model.subs[sweep_group[i]].records,
                                                          model.subs[sweep_group[i]].superseded));

    // A burst on every bank in turn from bank 1, each opened by a clear
    // whose slot is reassigned before it can start. Bank 1 comes straight
    // after the deep bank-3 burst, so its clears take queue entries in
    // another order than after a short burst. The opener's clear may fall
    // on any bank, because the burst above left no latest entry in bank 3
    // at that distance. The auditors wait at limit 0 in front of every
    // entry that the bursts' clears target, and read them once the bursts
    // are over.
    run(100);
    plan_from_log();
    foreach (audit_group[i]) begin
      for (int row = 0; row < 8; row++)
        map_row(audit_group[i], row, '1);
      for (int row = 12; row < 16; row++)
        map_row(audit_group[i], row, '1);
      subscribe(audit_group[i], 0, 1);
    end
    for (int i = 0; i < 820; i++)
      book(12'hc00 + fresh++ % 1024);
    for (int turn = 0; turn < BANKS; turn++) begin
      int bank = (turn + 1) % BANKS;
      while (planned_latest[planned_key[planned_count - LAP_SPAN + 1]] != planned_count - LAP_SPAN + 1)
        book(12'hc00 + fresh++ % 1024);
      book(planned_key[planned_count - LAP_SPAN + 1]);
      for (int i = 0; i < 90; i++) begin
        key = bank_key(bank, 16, 800);
        if (key < 0) begin
          model.fail(cycle, -1, -1, "bench", $sformatf("no key left in bank %0d", bank));
          break;
        end
        book(key);
      end
    end
    run_until_count(planned_count - 500);
    start_measure();
    run_until_count(planned_count - 20);
    burst_rate = stop_measure("bank bursts");
    drain_input();
    run(100);
    foreach (audit_group[i])
      limit_sub(audit_group[i], 8);
    drain_and_check();
    $display("FIGURE bank_burst_updates_per_kcycle %0d", burst_rate);
    foreach (audit_group[i])
      expect_true(model.subs[audit_group[i]].superseded == 0 && model.subs[audit_group[i]].records > 100,
                  audit_group[i], "bank burst", $sformatf("%0d records, %0d of them superseded",
                                                          model.subs[audit_group[i]].records,
                                                          model.subs[audit_group[i]].superseded));
    for (int s = 0; s < ENGINE_SUBS; s++)
      if (model.subs[s].enabled)
        enable_sub(s, 0);
    clear_queue_entries();
  endtask

  // A bank-5 backlog of about eight clears holds the queue's low entries
  // while bank-2 clears arrive, so these take higher entries. The fill puts
  // each bank's keys in map row 4 + bank, and the inspectors select the rows
  // of banks 2, 5 and 6 and wait at limit 0 in front of every target.
  task automatic clear_queue_entries();
    localparam int FILL = 1400;
    int inspect_group[4] = '{8, 25, 42, 59};
    int inspect_rows[3]  = '{6, 9, 10};
    int start;
    int key;

    plan_from_log();
    start = planned_count;
    foreach (inspect_group[i]) begin
      foreach (inspect_rows[row])
        map_row(inspect_group[i], inspect_rows[row], '1);
      subscribe(inspect_group[i], 0, 1);
    end
    drain_input();
    run(20);

    for (int i = 0; i < FILL; i++)
      book(((4 + planned_count % BANKS) << 8) + i / BANKS);

    // Bank-5 backlog, then one bank-2 clear in every eight updates
    for (int i = 0; i < 184; i++) begin
      int bank = i >= 120 && i % 8 == 7 ? 2 : 5;
      key = bank_key(bank, 16, planned_count - start);
      if (key < 0) begin
        model.fail(cycle, -1, -1, "bench", $sformatf("no key left in bank %0d", bank));
        break;
      end
      book(key);
    end
    for (int i = 0; i < 60; i++)
      book(12'hc00 + i);

    // Bank-6 burst behind an expired first entry. The opener's target is
    // 2,047 behind, so the next update takes the target's slot.
    while (planned_latest[planned_key[planned_count - LAP_SPAN + 1]] != planned_count - LAP_SPAN + 1 ||
           (planned_count + 1) % BANKS != 6)
      book(12'hc40 + planned_count % 64);
    book(planned_key[planned_count - LAP_SPAN + 1]);
    for (int i = 0; i < 30; i++) begin
      key = bank_key(6, 16, planned_count - start);
      if (key < 0) begin
        model.fail(cycle, -1, -1, "bench", "no key left in bank 6");
        break;
      end
      book(key);
    end

    start_measure();
    run_until_count(planned_count - 2);
    void'(stop_measure("bank-2, 5 and 6 bursts"));
    drain_input();
    run(100);
    foreach (inspect_group[i])
      limit_sub(inspect_group[i], 8);
    drain_and_check();
    foreach (inspect_group[i])
      expect_true(model.subs[inspect_group[i]].superseded == 0 &&
                  model.subs[inspect_group[i]].records == $size(inspect_rows) * FILL / BANKS,
                  inspect_group[i], "bank burst", $sformatf("%0d records, %0d of them superseded",
                                                            model.subs[inspect_group[i]].records,
                                                            model.subs[inspect_group[i]].superseded));
    foreach (inspect_group[i])
      enable_sub(inspect_group[i], 0);
    deep_queue();
  endtask

  // The worst burst again, on bank 4 and with no other key in it, so the
  // clear queue reaches its deepest. The fill puts each bank's keys in map
  // row = bank, and the detectors select rows 4 and 6 from fill position
  // 600. Once the bank-4 clears have left the queue, a burst on the fill's
  // remaining bank-6 keys builds a bank-6 chain over the low entries, as
  // deep as the bank-4 one.
  task automatic deep_queue();
    int detect_group[4] = '{10, 27, 44, 61};
    int burst_length = 0;
    int second_length = 0;
    int key;

    plan_from_log();
    foreach (detect_group[i]) begin
      map_row(detect_group[i], 4, '1);
      map_row(detect_group[i], 6, '1);
    end
    drain_input();
    run(20);

    for (int i = 0; i < LAP_SPAN; i++) begin
      if (i == 600)
        foreach (detect_group[j])
          subscribe(detect_group[j], 0, 1);
      book(((planned_count % BANKS) << 8) + (planned_count / BANKS) % 256);
    end
    for (key = bank_key(4, 2, LAP_SPAN - 8); key >= 0; key = bank_key(4, 2, LAP_SPAN - 8)) begin
      book(key);
      burst_length++;
    end
    run_until_count(planned_count - burst_length);
    start_measure();
    run_until_count(planned_count - 2);
    $display("FIGURE deep_burst_updates %0d", burst_length);
    $display("FIGURE deep_burst_updates_per_kcycle %0d", stop_measure("bank-4 burst"));
    drain_input();
    run(100);

    // Bank-6 burst
    for (key = bank_key(6, 2, LAP_SPAN - 8); key >= 0; key = bank_key(6, 2, LAP_SPAN - 8)) begin
      book(key);
      second_length++;
    end
    run_until_count(planned_count - second_length);
    start_measure();
    run_until_count(planned_count - 2);
    $display("FIGURE deep_bank6_burst_updates %0d", second_length);
    void'(stop_measure("bank-6 burst"));
    drain_input();
    run(100);
    foreach (detect_group[i])
      limit_sub(detect_group[i], 8);
    drain_and_check();
    foreach (detect_group[i])
      expect_true(model.subs[detect_group[i]].superseded == 0 && model.subs[detect_group[i]].records > 200,
                  detect_group[i], "bank burst", $sformatf("%0d records, %0d of them superseded",
                                                           model.subs[detect_group[i]].records,
                                                           model.subs[detect_group[i]].superseded));
  endtask

  function automatic int slot_key(int slot);
    return (slot * 1173) % 2048;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration during traffic
  // --------------------------------------------------------------------------
  task automatic test_config();
    int group[12] = '{0, 1, 2, 3, 16, 17, 18, 19, 48, 49, 50, 51};
    bit planned[ENGINE_SUBS] = '{default: 0};

    foreach (group[i]) begin
      map_row(group[i], 2, rng.row_bits(50));
      subscribe(group[i], rng.between(6, 16), rng.between(1, 8), 3);
      planned[group[i]] = 1;
    end
    drain_input();
    run(20);

    for (int event_count = 0; event_count < 120; event_count++) begin
      int s = group[rng.below(12)];
      int choice = rng.below(100);
      for (int i = 0; i < 10; i++)
        book(rng.chance(60) ? 12'h200 + rng.below(32) : 12'h200 + rng.below(256),
             rng.chance(30) ? rng.below(4) : 0);
      if (choice < 40) begin
        map_row(s, 2, rng.row_bits(50));
      end else if (choice < 55) begin
        enable_sub(s, 0);
        planned[s] = 0;
      end else if (choice < 70) begin
        enable_sub(s, 1);
        planned[s] = 1;
      end else if (choice < 80) begin
        enable_sub(s, 0);
        enable_sub(s, 1);
        planned[s] = 1;
      end else if (choice < 92) begin
        limit_sub(s, rng.below(17));
      end else begin
        enable_sub(s, planned[s]);
      end
      while (input_words.size() > 8)
        step();
    end

    // Back to back with results in flight, then everything enabled
    foreach (group[i]) begin
      enable_sub(group[i], 0);
      enable_sub(group[i], 1);
      limit_sub(group[i], 8);
      for (int u = 0; u < 4; u++)
        book(12'h200 + rng.below(256));
    end
    drain_and_check(4000);

    // Disable under load. One subscriber a reader reads a backlog at the
    // full output rate when its disable arrives, so its lane picks it in
    // every cycle up to the disable and nothing may follow the window.
    foreach (group[i])
      enable_sub(group[i], 0);
    for (int round = 0; round < SUBS; round++) begin
      int earlier[READERS];
      for (int r = 0; r < READERS; r++) begin
        earlier[r] = model.subs[r * SUBS + round].records;
        map_row(r * SUBS + round, 13, '1);
        limit_sub(r * SUBS + round, 0);
        enable_sub(r * SUBS + round, 1);
        set_credit(r * SUBS + round, 1);
      end
      for (int u = 0; u < 40; u++)
        book(12'hd00 + (round * 40 + u) % 256);
      drain_input();
      run(20);
      for (int r = 0; r < READERS; r++)
        limit_sub(r * SUBS + round, 255);
      for (int r = 0; r < READERS; r++)
        enable_sub(r * SUBS + round, 0);
      drain_input();
      run(60);
      for (int r = 0; r < READERS; r++)
        expect_true(model.subs[r * SUBS + round].records > earlier[r], r * SUBS + round, "config",
                    "no record before the disable");
    end
  endtask

  // --------------------------------------------------------------------------
  // Credit exhaustion and return
  // --------------------------------------------------------------------------
  task automatic test_credit();
    int steady[7] = '{1, 2, 3, 4, 5, 6, 7};
    int steady_delay[7] = '{1, 3, 9, 17, 33, 50, 2};
    int burst_group[4] = '{32, 33, 34, 35};
    int key = 12'h100;
    int held_limit[ENGINE_SUBS];
    int held_base[ENGINE_SUBS];
    int probe;
    int probe_base;
    int latency;
    logic [MAP_ROW_W-1:0] bits;

    for (int s = 0; s < ENGINE_SUBS; s++)
      if (s < 8 || s == 16 || s == 17 || (s >= 32 && s < 36))
        map_row(s, 1, '1);
    subscribe(0, 4, 2);
    hold_credit(0);
    foreach (steady[i])
      subscribe(steady[i], i + 1, steady_delay[i], 3);
    subscribe(16, 8, 2);
    hold_credit(16);
    foreach (burst_group[i]) begin
      subscribe(burst_group[i], 8, 1);
      hold_credit(burst_group[i]);
    end

    // Returns at zero are ignored: subscriber 17 gets three before its
    // enable and must still stop at its limit of 2.
    for (int i = 0; i < 3; i++)
      spurious_credit[1].push_back(1);
    limit_sub(17, 2);
    enable_sub(17, 1);
    hold_credit(17);
    drain_input();
    run(20);

    // Limit 4: four records, then a disable and enable with no return
    for (int i = 0; i < 10; i++)
      book(key++);
    drain_input();
    run(60);
    expect_true(model.subs[0].records == 4, 0, "credit",
                $sformatf("%0d records with limit 4 and no return", model.subs[0].records));
    expect_true(model.subs[17].records == 2, 17, "credit",
                $sformatf("%0d records with limit 2 after returns at zero", model.subs[17].records));
    enable_sub(0, 0);
    enable_sub(0, 1);
    for (int i = 0; i < 10; i++)
      book(key++);
    drain_input();
    run(80);
    expect_true(model.subs[0].records == 4, 0, "credit", "records sent after re-enable without a return");

    // Limit lowered below the outstanding count, then to zero, then raised
    limit_sub(16, 2);
    drain_input();
    release_credit(16);
    for (int i = 0; i < 40; i++)
      book(12'h120 + rng.below(200), rng.below(3));
    limit_sub(16, 0);
    for (int i = 0; i < 40; i++)
      book(12'h120 + rng.below(200), rng.below(3));
    limit_sub(16, 5);

    // Held credit released all at once
    foreach (burst_group[i])
      release_credit(burst_group[i]);
    release_credit(0);
    release_credit(17);
    for (int i = 0; i < 300; i++)
      book(12'h120 + rng.below(200), rng.chance(20) ? rng.below(6) : 0);
    drain_and_check(4000);

    // Every subscriber with egress holding its credit stops at its limit.
    // Reader 0 goes past 128 outstanding records.
    run(120);
    for (int s = 0; s < ENGINE_SUBS; s++)
      map_row(s, 9, s < SUBS ? '1 : 256'hff_ffff_ffff);
    for (int s = 0; s < ENGINE_SUBS; s++) begin
      held_limit[s] = s < SUBS ? 129 + (s * 5) % 32 : 1 + (s * 7) % 24;
      subscribe(s, held_limit[s], 2);
      hold_credit(s);
    end
    drain_input();
    run(20);
    foreach (held_limit[s]) begin
      model.settle(model.subs[s], cycle);
      expect_true(model.subs[s].outstanding == 0, s, "credit", "returns still owed before the held phase");
    end

    for (int i = 0; i < 200; i++)
      book(12'h900 + i);
    drain_input();
    while (!limits_reached(held_limit) && cycle < max_cycles - 200)
      run(50);
    run(100);
    foreach (held_limit[s])
      model.settle(model.subs[s], cycle);
    foreach (held_limit[s])
      expect_true(model.subs[s].outstanding == held_limit[s], s, "credit",
                  $sformatf("%0d records outstanding with limit %0d and credit held",
                            model.subs[s].outstanding, held_limit[s]));

    // Returns bring every subscriber past its limit
    foreach (held_limit[s]) begin
      held_base[s] = model.subs[s].records;
      release_credit(s);
    end
    run(300);
    foreach (held_limit[s])
      expect_true(model.subs[s].records > held_base[s], s, "credit", "no record after the held credit came back");
    for (int s = SUBS; s < ENGINE_SUBS; s++)
      enable_sub(s, 0);
    drain_and_check(3000);

    // Returns at count 0 ahead of a record are ignored. The first record
    // gives the uncontended latency, and the second has returns presented
    // in each of the 5 cycles that end 3 cycles before it. Returns in the
    // two cycles just before it may count (interface, section 4.4), so
    // none is presented there.
    map_row(20, 10, '1);
    subscribe(20, 1, 2);
    drain_input();
    run(20);
    probe_base = model.subs[20].records;
    book(12'ha00);
    drain_input();
    probe = model.log.count() - 1;
    run(40);
    latency = int'(model.subs[20].last_cycle - model.log.cycle[probe]);
    hold_credit(20);
    book(12'ha01);
    drain_input();
    while (cycle < model.log.cycle[probe + 1] + latency - 8)
      step();
    for (int i = 0; i < 5; i++)
      spurious_credit[1].push_back(4);
    run(40);
    book(12'ha02);
    drain_input();
    run(40);
    expect_true(model.subs[20].records - probe_base == 2, 20, "credit",
                $sformatf("%0d records with limit 1, returns at count 0 and credit held",
                          model.subs[20].records - probe_base));

    // Re-enable while egress holds the one record that limit 1 allows: the
    // next record waits for its return. Reader 0 is still working through
    // the returns of the held phase, so subscriber 1 of reader 1 is used.
    for (int s = 0; s < SUBS; s++)
      enable_sub(s, 0);
    enable_sub(20, 0);
    bits = '0;
    bits[5] = 1'b1;
    map_row(17, 0, bits);
    subscribe(17, 1, 2);
    drain_input();
    while (outstanding_returns(17) > 0)
      step();
    hold_credit(17);
    run(20);
    model.settle(model.subs[17], cycle);
    expect_true(model.subs[17].outstanding == 0, 17, "credit", "returns still owed before the re-enable case");
    probe_base = model.subs[17].records;
    book(12'h005);
    drain_input();
    run(40);
    expect_true(model.subs[17].records == probe_base + 1, 17, "credit", "no record before the re-enable");
    enable_sub(17, 0);
    enable_sub(17, 1);
    book(12'h005);
    drain_input();
    probe = model.log.count() - 1;
    run(40);
    expect_true(model.subs[17].records == probe_base + 1, 17, "credit",
                "record sent after a re-enable with the limit's record not yet returned");
    release_credit(17);
    run(40);
    expect_true(model.subs[17].records == probe_base + 2 && model.subs[17].last_n == probe, 17, "credit",
                $sformatf("%0d records after the return, last %0d", model.subs[17].records - probe_base,
                          model.subs[17].last_n));
    restart_on_credit();
  endtask

  // Subscriber 11 of reader 2 reads a backlog of distinct keys at limit 1.
  // Each record spends the credit, so the next entry reaches the buffer
  // head without it and the subscriber restarts there, once at each of 31
  // consecutive positions. A restart must read again from that entry.
  task automatic restart_on_credit();
    localparam int BACKLOG = 32;
    int     s = 2 * SUBS + 11;
    int     base;
    int     first;
    longint deadline;

    map_row(s, 11, '1);
    subscribe(s, 0, 1);
    drain_input();
    run(20);
    model.settle(model.subs[s], cycle);
    expect_true(model.subs[s].outstanding == 0, s, "credit", "returns still owed before the restart case");

    first = model.log.count();
    for (int i = 0; i < BACKLOG; i++)
      book(12'hb00 + i);
    drain_input();
    run(20);

    base = model.subs[s].records;
    limit_sub(s, 1);
    drain_input();
    deadline = cycle + 40 * BACKLOG;
    while (model.subs[s].records < base + BACKLOG && cycle < deadline)
      step();
    run(20);
    expect_true(model.subs[s].records == base + BACKLOG && model.subs[s].last_n == first + BACKLOG - 1, s,
                "credit restart", $sformatf("%0d of %0d records at limit 1, last %0d", model.subs[s].records - base,
                                            BACKLOG, model.subs[s].last_n));
  endtask

  function automatic bit limits_reached(int limit[ENGINE_SUBS]);
    foreach (limit[s]) begin
      model.settle(model.subs[s], cycle);
      if (model.subs[s].outstanding < limit[s])
        return 0;
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Reset in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_reset();
    int group[16] = '{0, 1, 2, 3, 16, 17, 18, 19, 32, 33, 34, 35, 48, 49, 50, 51};
    bit in_group[ENGINE_SUBS] = '{default: 0};
    int held_limit[ENGINE_SUBS];

    foreach (group[i])
      in_group[group[i]] = 1;

    for (int round = 0; round < 2; round++) begin
      foreach (group[i]) begin
        map_row(group[i], 7, rng.row_bits(60));
        subscribe(group[i], 8, rng.between(3, 6));
      end
      map_row(8, 7, '1);
      subscribe(8, 4, 2);
      hold_credit(8);

      // In the first round every subscriber holds records when reset comes
      if (round == 0)
        for (int s = 0; s < ENGINE_SUBS; s++)
          if (!in_group[s] && s != 8) begin
            map_row(s, 7, '1);
            subscribe(s, 2, 2);
            hold_credit(s);
          end

      for (int i = 0; i < 200; i++)
        book(12'h700 + rng.below(256));
      if (round == 1)
        map_row(0, 7, rng.row_bits(60));
      for (int i = 0; i < 100; i++)
        book(12'h700 + rng.below(256));
      run_until_count(round == 0 ? 150 : 201);
      if (round == 0) begin
        foreach (group[i])
          hold_credit(group[i]);
        run(30);
      end

      // Returns presented throughout reset and the clear are ignored
      for (int r = 0; r < READERS; r++)
        for (int i = 0; i < 300; i++)
          spurious_credit[r].push_back(rng.below(SUBS));
      if (round == 1)
        while (last_transfer_type != TYPE_MAP_ROW || cycle - last_transfer > 1)
          step();
      reset_start(round == 0 ? 20 : RESET_MIN_LOW);
      foreach (credit_hold[s])
        credit_hold[s] = 0;

      // First word after reset: an enable, taken in the first cycle
      enable_sub(5, 1);
      reset_finish();
      for (int r = 0; r < READERS; r++)
        spurious_credit[r].delete();
      expect_true(last_transfer == ready_cycle, 5, "reset", "enable not taken in the first cycle");
      limit_sub(5, 8);
      map_row(5, 7, '1);

      // Maps, limits and outstanding counts start from zero. Subscriber 7
      // gets no limit packet and must stay silent.
      map_row(7, 7, '1);
      enable_sub(7, 1);
      if (round == 0) begin
        for (int s = 0; s < ENGINE_SUBS; s++)
          if (s != 5 && s != 7) begin
            held_limit[s] = 1 + s % 6;
            map_row(s, 7, '1);
            subscribe(s, held_limit[s], 2);
            hold_credit(s);
          end
      end else begin
        subscribe(6, 8, 2);
        map_row(8, 7, '1);
        subscribe(8, 4, 2);
        hold_credit(8);
      end
      drain_input();
      run(20);
      for (int i = 0; i < 200; i++)
        book(12'h700 + rng.below(256), rng.below(2));
      drain_input();
      run(60);

      if (round == 0) begin
        for (int s = 0; s < ENGINE_SUBS; s++)
          if (s != 5 && s != 7)
            expect_true(model.subs[s].records == held_limit[s], s, "reset",
                        $sformatf("%0d records with limit %0d after reset and credit held",
                                  model.subs[s].records, held_limit[s]));
        for (int s = 0; s < ENGINE_SUBS; s++)
          if (s != 5 && s != 6 && s != 8)
            enable_sub(s, 0);
      end else begin
        expect_true(model.subs[8].records == 4, 8, "reset",
                    $sformatf("%0d records with limit 4 after reset", model.subs[8].records));
      end
      expect_true(model.subs[7].records == 0, 7, "reset", "record with no limit since reset");
      release_credit(6);
      release_credit(8);
      drain_and_check(3000);
      expect_true(model.subs[5].records > 0, 5, "reset", "no record after the first enable");
      if (round == 1)
        for (int s = 0; s < ENGINE_SUBS; s++)
          if (s != 5 && s != 6 && s != 7 && s != 8)
            expect_true(model.subs[s].records == 0, s, "reset", "record for a subscriber not enabled since reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Random stress
  // --------------------------------------------------------------------------
  task automatic test_random();
    int group[24];
    bit planned[ENGINE_SUBS] = '{default: 0};
    int rows[2];

    rows[0] = rng.below(16);
    rows[1] = (rows[0] + 1 + rng.below(15)) % 16;
    foreach (group[i]) begin
      group[i] = rng.below(ENGINE_SUBS);
      map_row(group[i], rows[0], rng.row_bits(rng.between(10, 100)));
      if (rng.chance(50))
        map_row(group[i], rows[1], rng.row_bits(rng.between(10, 100)));
      subscribe(group[i], rng.between(1, 32), rng.between(1, 40), rng.below(8));
      planned[group[i]] = 1;
    end
    drain_input();
    run(20);

    for (int event_count = 0; event_count < 600; event_count++) begin
      int s = group[rng.below(24)];
      int choice = rng.below(100);
      int key = (rows[rng.below(2)] << 8) + (rng.chance(50) ? rng.below(16) : rng.below(256));
      if (choice < 80) begin
        book(key, rng.chance(50) ? 0 : rng.below(5));
      end else if (choice < 83) begin
        junk(rng.below(2));
      end else if (choice < 87) begin
        map_row(s, rows[rng.below(2)], rng.row_bits(rng.between(0, 100)));
      end else if (choice < 91) begin
        planned[s] = rng.chance(60);
        enable_sub(s, planned[s]);
      end else if (choice < 94) begin
        limit_sub(s, rng.below(33));
      end else if (choice < 95) begin
        enable_sub(s, 0);
        enable_sub(s, 1);
        planned[s] = 1;
      end else if (choice < 98) begin
        if (credit_hold[s] > cycle)
          release_credit(s);
        else
          release_credit(s, cycle + rng.between(20, 200));
      end else if (choice < 99 && seed % 2 == 0) begin
        drain_input();
        reset_engine(rng.between(RESET_MIN_LOW, 30));
        foreach (group[i]) begin
          map_row(group[i], rows[0], rng.row_bits(60));
          subscribe(group[i], rng.between(1, 32), rng.between(1, 40), rng.below(8));
          planned[group[i]] = 1;
        end
      end
      while (input_words.size() > 6)
        step();
    end

    foreach (group[i]) begin
      enable_sub(group[i], 1);
      limit_sub(group[i], rng.between(4, 32));
      release_credit(group[i]);
    end
    drain_and_check(5000);
  endtask

  // --------------------------------------------------------------------------
  // Output latency beside an unselected lane result
  // --------------------------------------------------------------------------
  // Both lanes of reader 3 read each update of 0x101 in one cycle. Lane 0's
  // result is not selected, so it must not delay lane 1's record past the
  // uncontended figure. The last probes run with subscriber 48 disabled.
  localparam int SKIP_SELECTED   = 63;
  localparam int SKIP_UNSELECTED = 48;
  localparam int SKIP_KEY        = 12'h101;
  localparam int SKIP_OTHER_KEY  = 12'h102;

  task automatic test_output_skip();
    localparam int PROBES       = 6;
    localparam int ALONE_PROBES = 2;
    logic [MAP_ROW_W-1:0] bits;
    int worst = 0;
    int late  = 0;

    bits = '0;
    bits[SKIP_KEY % MAP_ROW_W] = 1'b1;
    map_row(SKIP_SELECTED, SKIP_KEY / MAP_ROW_W, bits);
    bits = '0;
    bits[SKIP_OTHER_KEY % MAP_ROW_W] = 1'b1;
    map_row(SKIP_UNSELECTED, SKIP_OTHER_KEY / MAP_ROW_W, bits);
    subscribe(SKIP_SELECTED, 4, 3);
    subscribe(SKIP_UNSELECTED, 4, 3);
    drain_input();
    run(30);

    // Both lanes at the head
    for (int i = 0; i < PROBES; i++)
      skip_probe("beside an unselected lane 0 result", i, worst, late);

    // Lane 0 idle
    enable_sub(SKIP_UNSELECTED, 0);
    drain_input();
    run(30);
    for (int i = 0; i < ALONE_PROBES; i++)
      skip_probe("alone in its reader", i, worst, late);

    expect_true(model.subs[SKIP_UNSELECTED].records == 0 && model.subs[SKIP_UNSELECTED].markers == 0,
                SKIP_UNSELECTED, "output skip", "output for a subscriber that selects no updated key");
    $display("FIGURE output_skip_worst_cycles %0d", worst);
    $display("FIGURE output_skip_late_probes %0d", late);
  endtask

  // One update, record due after exactly the uncontended figure
  task automatic skip_probe(string phase, int index, inout int worst, inout int late);
    int     n;
    longint sent;
    int     latency;

    book(SKIP_KEY);
    drain_input();
    n = model.log.count() - 1;
    run(40 + index % 2);
    if (!model.subs[SKIP_SELECTED].record_cycle.exists(n)) begin
      late++;
      model.fail(cycle, SKIP_SELECTED, n % POS_SPAN, "output skip",
                 $sformatf("%s: update %0d transferred in cycle %0d not output within 40 cycles", phase, n,
                           model.log.cycle[n]));
      return;
    end
    sent    = model.subs[SKIP_SELECTED].record_cycle[n];
    latency = int'(sent - model.log.cycle[n]);
    $display("output_skip: %s, update %0d transferred in cycle %0d, record in cycle %0d, %0d cycles", phase, n,
             model.log.cycle[n], sent, latency);
    if (latency > worst)
      worst = latency;
    if (latency != UNCONTENDED_CYCLES) begin
      late++;
      model.fail(sent, SKIP_SELECTED, n % POS_SPAN, "output skip",
                 $sformatf("%s: record %0d cycles after the transfer in cycle %0d, expected %0d", phase, latency,
                           model.log.cycle[n], UNCONTENDED_CYCLES));
    end
  endtask

  // --------------------------------------------------------------------------
  // Output rate beside an unselected lane
  // --------------------------------------------------------------------------
  // Lane 1 of reader 3 has a record in every cycle while lane 0 reads the
  // same entries and selects none, so rec3 must not idle in the middle of
  // the burst.
  task automatic test_output_rate();
    localparam int READER        = 3;
    localparam int IDLE_SUB      = 48;
    localparam int UPDATES       = 1200;
    localparam int FIRST_COUNTED = 200;
    localparam int LAST_COUNTED  = 2200;
    int     busy[2] = '{49, 51};
    int     base;
    int     counted   = 0;
    int     others    = 0;
    int     idle      = 0;
    int     measured  = 0;
    longint first_at   = -1;
    longint last_at    = -1;
    longint first_idle = -1;
    longint limit;

    foreach (busy[i]) begin
      for (int row = 0; row < MAP_ROWS; row++)
        map_row(busy[i], row, '1);
      subscribe(busy[i], 255, 1, 1);
    end
    // Subscriber 48 keeps the empty map of reset
    subscribe(IDLE_SUB, 255, 1, 1);
    drain_input();
    run(20);

    base = model.log.count();
    for (int k = 0; k < UPDATES; k++)
      book(k);

    // Count records and idle cycles
    limit = cycle + 2 * UPDATES + 3000;
    while (counted < 2 * UPDATES && cycle < limit) begin
      step();
      // Input rate over the burst
      if (measured == 0 && model.log.count() >= base + 20) begin
        start_measure();
        measured = 1;
      end else if (measured == 1 && model.log.count() >= base + UPDATES - 20) begin
        void'(stop_measure("output rate input"));
        measured = 2;
      end
      if (rec_valid[READER] === 1'b1) begin
        if ((int'(rec_sub[READER]) == busy[0] % SUBS || int'(rec_sub[READER]) == busy[1] % SUBS) &&
            rec_data[READER][TYPE_LSB +: TYPE_W] == TYPE_BOOK) begin
          counted++;
          if (counted == FIRST_COUNTED)
            first_at = cycle;
          if (counted == LAST_COUNTED)
            last_at = cycle;
        end else begin
          others++;
        end
      end else if (first_at >= 0 && last_at < 0) begin
        idle++;
        if (first_idle < 0)
          first_idle = cycle;
      end
    end

    $display("output_rate: record %0d in cycle %0d, record %0d in cycle %0d, %0d idle cycles on rec%0d between them",
             FIRST_COUNTED, first_at, LAST_COUNTED, last_at, idle, READER);
    $display("FIGURE output_rate_idle_cycles %0d", idle);
    if (first_at >= 0 && last_at >= 0)
      $display("FIGURE output_rate_window_cycles %0d", last_at - first_at + 1);
    expect_true(last_at >= 0, busy[0], "output rate",
                $sformatf("%0d of %0d records of subscribers %0d and %0d by cycle %0d", counted, 2 * UPDATES,
                          busy[0], busy[1], cycle));
    if (idle > 0)
      model.fail(first_idle, busy[0], -1, "output rate",
                 $sformatf("rec%0d_valid low in %0d cycles between record %0d (cycle %0d) and record %0d (cycle %0d) of subscribers %0d and %0d, first in cycle %0d",
                           READER, idle, FIRST_COUNTED, first_at, LAST_COUNTED, last_at, busy[0], busy[1],
                           first_idle));
    expect_true(others == 0, IDLE_SUB, "output rate",
                $sformatf("%0d other outputs on rec%0d", others, READER));
    expect_true(measured == 2, -1, "output rate", "input window not measured");
    drain_and_check(2000);
    foreach (busy[i])
      expect_true(model.subs[busy[i]].records == UPDATES && model.subs[busy[i]].markers == 0, busy[i],
                  "output rate", $sformatf("%0d of %0d records, %0d markers", model.subs[busy[i]].records,
                                           UPDATES, model.subs[busy[i]].markers));
  endtask

  // --------------------------------------------------------------------------
  // Scan rate over unselected entries
  // --------------------------------------------------------------------------
  // Subscriber 60 (reader 3, lane 0) waits at limit 0 behind 1,800 updates
  // that it does not select and one of key 0xFFF that it does. Limit 1 then
  // starts the scan. The log is idle and no other lane reads, so every
  // return comes back at once, and every result but the last has map bit 0
  // and must leave the head in its first cycle there. The lane must then
  // pick in every cycle.
  task automatic test_skip_rate();
    localparam int SUB        = 60;
    localparam int KEY        = 12'hFFF;
    localparam int UPDATES    = 1800;
    localparam int FIRST_PICK = 4;
    localparam int LANE_PATH  = 8;
    logic [MAP_ROW_W-1:0] bits = '0;
    int     first;
    int     n;
    longint t;
    longint bound;
    longint window;
    longint sent = -1;

    bits[KEY % MAP_ROW_W] = 1'b1;
    map_row(SUB, KEY / MAP_ROW_W, bits);
    enable_sub(SUB, 1);
    set_credit(SUB, 2);
    drain_input();
    run(20);

    // Cursor at the head, then the backlog
    first = model.log.count();
    for (int k = 0; k < UPDATES; k++)
      book(k);
    book(KEY);
    drain_input();
    n = model.log.count() - 1;
    run(20);

    limit_sub(SUB, 1);
    drain_input();
    t = last_config_transfer;

    // Limit 1 applies to outputs driven from t+5, so the credit flag is set
    // and the first pick made in t+4. One pick a cycle from the cursor
    // picks update n in t+4+(n-first), and its record is driven after the
    // lane path of 8 cycles.
    bound  = t + FIRST_PICK + (n - first) + LANE_PATH;
    window = t + 2 * (n - first) + 200;
    while (cycle < window && !model.subs[SUB].record_cycle.exists(n))
      step();
    if (model.subs[SUB].record_cycle.exists(n))
      sent = model.subs[SUB].record_cycle[n];
    run(20);

    $display("skip_rate: limit in cycle %0d, cursor %0d, update %0d (pos %0d) in cycle %0d, bound %0d",
             t, first, n, n % POS_SPAN, sent, bound);
    if (sent >= 0)
      $display("FIGURE skip_rate_record_cycles %0d", sent - t);
    if (sent < 0)
      model.fail(cycle, SUB, n % POS_SPAN, "skip rate",
                 $sformatf("update %0d not output by cycle %0d, limit transferred in cycle %0d", n, window, t));
    else if (sent > bound)
      model.fail(sent, SUB, n % POS_SPAN, "skip rate",
                 $sformatf("record %0d cycles after the limit in cycle %0d, bound %0d for %0d slots", sent - t, t,
                           bound - t, n - first + 1));
    expect_true(model.subs[SUB].records == (sent >= 0 ? 1 : 0) && model.subs[SUB].markers == 0, SUB,
                "skip rate", $sformatf("%0d records and %0d markers, expected only update %0d",
                                       model.subs[SUB].records, model.subs[SUB].markers, n));
    drain_and_check(200);
  endtask

  // --------------------------------------------------------------------------
  // Output register hold between records
  // --------------------------------------------------------------------------
  // Subscriber 18 (reader 1, lane 0) selects every key of row 3 and is the
  // only subscriber enabled. Each record is followed by idle cycles in which
  // no lane head and no marker requests the output, and the reader's output
  // register then holds, so rec1_sub and rec1_data keep the last record
  // while rec1_valid is low.
  localparam int HOLD_SUB     = 18;
  localparam int HOLD_ROW     = 3;
  localparam int HOLD_RECORDS = 6;
  localparam int HOLD_GAP     = 30;

  task automatic test_output_hold();
    int                reader   = HOLD_SUB / SUBS;
    int                seen     = 0;
    int                idle     = 0;
    int                broken   = 0;
    bit                started  = 0;
    bit                watching = 0;
    logic [SUB_W-1:0]  last_sub;
    logic [WORD_W-1:0] last_data;
    longint            last_at;

    map_row(HOLD_SUB, HOLD_ROW, '1);
    subscribe(HOLD_SUB, 8, 2);
    drain_input();
    run(20);

    // Distinct keys, one record at a time
    for (int i = 0; i < HOLD_RECORDS; i++)
      book(HOLD_ROW * MAP_ROW_W + 16 * i + rng.below(16), i == 0 ? 0 : HOLD_GAP);

    while (input_words.size() > 0 || presenting || cycle < last_transfer + HOLD_GAP) begin
      step();
      if (rec_valid[reader] === 1'b1) begin
        last_sub  = rec_sub[reader];
        last_data = rec_data[reader];
        last_at   = cycle;
        started   = 1;
        watching  = 1;
        seen++;
      end else if (started) begin
        idle++;
        if (watching && (rec_sub[reader] !== last_sub || rec_data[reader] !== last_data)) begin
          broken++;
          watching = 0;
          model.fail(cycle, HOLD_SUB, int'(last_data[TAG_LSB +: POS_W]), "output hold",
                     $sformatf("rec%0d changed with rec%0d_valid low, %0d cycles after the record of cycle %0d: sub %0d pos %0d key %h, was sub %0d pos %0d key %h",
                               reader, reader, cycle - last_at, last_at, rec_sub[reader],
                               rec_data[reader][TAG_LSB +: POS_W], rec_data[reader][KEY_LSB +: KEY_W], last_sub,
                               last_data[TAG_LSB +: POS_W], last_data[KEY_LSB +: KEY_W]));
        end
      end
    end

    $display("output_hold: %0d records on rec%0d, %0d idle cycles after them, %0d records not held", seen,
             reader, idle, broken);
    expect_true(seen == HOLD_RECORDS && model.subs[HOLD_SUB].records == HOLD_RECORDS, HOLD_SUB, "output hold",
                $sformatf("%0d records seen on rec%0d, %0d counted by the model, expected %0d", seen, reader,
                          model.subs[HOLD_SUB].records, HOLD_RECORDS));
    expect_true(idle >= HOLD_RECORDS * (HOLD_GAP / 2), HOLD_SUB, "output hold",
                $sformatf("only %0d idle cycles after the records", idle));
    drain_and_check(200);
  endtask

  // --------------------------------------------------------------------------
  // Output round-robin wrapping after a marker
  // --------------------------------------------------------------------------
  // Four subscribers of reader 0 are lapped at limit 0, and a limit of 1
  // then lets out one marker at a time. After a marker wins, no requester
  // lies at or above the output arbiter's pointer, so the next winner comes
  // from the wrapped search. The arbiter resolves that search for each
  // value of the two lanes' late map bits, and an idle or settled lane
  // counts as bit 1. The phases take the next winner through each value:
  // a marker while both lanes skip unselected heads (00), a lane 0 record
  // beside an unselected lane 1 head (01), the reverse (10), and records of
  // both lanes in one cycle (11). Nothing else takes part, so every output
  // is due at its uncontended figure and a lost cycle fails the run.
  localparam int WRAP_EVEN          = 2;
  localparam int WRAP_ODD           = 3;
  localparam int WRAP_ROW           = 5;
  localparam int WRAP_EVEN_KEY      = 12'h520;
  localparam int WRAP_ODD_KEY       = 12'h521;
  localparam int WRAP_BOTH_KEY      = 12'h522;
  localparam int WRAP_BACKLOG       = 100;
  localparam int WRAP_SCAN_LEAD     = 30;
  localparam int WRAP_MARKER_CYCLES = 5;
  localparam int WRAP_SLACK         = 40;
  int            wrap_lapped[4]     = '{8, 9, 10, 11};
  string         wrap_order[$];

  typedef struct {
    int     sub;
    int     update;
    longint from;
    longint due;
  } wrap_output_t;

  task automatic test_marker_wrap();
    logic [MAP_ROW_W-1:0] bits;
    string                expected[$];

    // Lapped subscribers wait at limit 0 with no map. Their credit is held
    // after the marker, so they never read again and their lanes stay free.
    foreach (wrap_lapped[i]) begin
      subscribe(wrap_lapped[i], 0, 2);
      hold_credit(wrap_lapped[i]);
    end
    drain_input();
    run(20);
    for (int i = 0; i < LAP_SPAN + 16; i++)
      book(12'h800 + i % 1021);
    drain_input();
    run(40);

    // One subscriber on each lane at the head, limit 0
    bits = '0;
    bits[WRAP_EVEN_KEY % MAP_ROW_W] = 1'b1;
    bits[WRAP_BOTH_KEY % MAP_ROW_W] = 1'b1;
    map_row(WRAP_EVEN, WRAP_ROW, bits);
    bits = '0;
    bits[WRAP_ODD_KEY % MAP_ROW_W]  = 1'b1;
    bits[WRAP_BOTH_KEY % MAP_ROW_W] = 1'b1;
    map_row(WRAP_ODD, WRAP_ROW, bits);
    subscribe(WRAP_EVEN, 0, 2);
    subscribe(WRAP_ODD, 0, 2);
    drain_input();
    run(20);

    // Backlog that neither selects
    for (int i = 0; i < WRAP_BACKLOG; i++)
      book(12'h900 + i);
    drain_input();
    run(20);
    wrap_order.delete();

    // Marker after a marker, both lanes skipping. The two limits start
    // both scans at one slot a cycle, and the second marker asks for the
    // output about 30 cycles into them.
    wrap_marker(wrap_lapped[0]);
    limit_sub(WRAP_EVEN, 8);
    limit_sub(WRAP_ODD, 8);
    wrap_marker(wrap_lapped[1], WRAP_SCAN_LEAD);
    repeat (WRAP_BACKLOG)
      wrap_step();

    // Lane 0 after a marker
    wrap_update(WRAP_EVEN_KEY, 1, 0);

    // Lane 1 after a marker
    wrap_marker(wrap_lapped[2]);
    wrap_update(WRAP_ODD_KEY, 0, 1);

    // Both lanes after a marker
    wrap_marker(wrap_lapped[3]);
    wrap_update(WRAP_BOTH_KEY, 1, 1);
    run(20);

    // Order and count on rec0
    expected = '{"marker 8", "marker 9", "record 2", "marker 10", "record 3", "marker 11", "record 2",
                 "record 3"};
    $display("marker_wrap: rec0 order %p", wrap_order);
    foreach (expected[i])
      if (i >= wrap_order.size() || wrap_order[i] != expected[i]) begin
        model.fail(cycle, -1, -1, "marker wrap",
                   $sformatf("rec0 output %0d is %s, expected %s", i,
                             i < wrap_order.size() ? wrap_order[i] : "missing", expected[i]));
        break;
      end
    expect_true(wrap_order.size() == expected.size(), -1, "marker wrap",
                $sformatf("%0d outputs on rec0, expected %0d", wrap_order.size(), expected.size()));
    foreach (wrap_lapped[i])
      expect_true(model.subs[wrap_lapped[i]].markers == 1 && model.subs[wrap_lapped[i]].records == 0,
                  wrap_lapped[i], "marker wrap",
                  $sformatf("%0d markers and %0d records, expected one marker",
                            model.subs[wrap_lapped[i]].markers, model.subs[wrap_lapped[i]].records));
    expect_true(model.subs[WRAP_EVEN].records == 2 && model.subs[WRAP_EVEN].markers == 0, WRAP_EVEN,
                "marker wrap", $sformatf("%0d records and %0d markers, expected two records",
                                         model.subs[WRAP_EVEN].records, model.subs[WRAP_EVEN].markers));
    expect_true(model.subs[WRAP_ODD].records == 2 && model.subs[WRAP_ODD].markers == 0, WRAP_ODD,
                "marker wrap", $sformatf("%0d records and %0d markers, expected two records",
                                         model.subs[WRAP_ODD].records, model.subs[WRAP_ODD].markers));
    drain_and_check(200);
  endtask

  task automatic wrap_step();
    step();
    if (rec_valid[0] === 1'b1)
      wrap_order.push_back($sformatf("%s %0d", rec_data[0][TYPE_LSB +: TYPE_W] == TYPE_RESYNC ? "marker" : "record",
                                     rec_sub[0]));
  endtask

  task automatic wrap_drain();
    while (input_words.size() > 0 || presenting)
      wrap_step();
  endtask

  // A limit transferred in cycle t applies from outputs of cycle t+5, and a
  // marker waiting only for credit is output then.
  task automatic wrap_marker(int s, int gap = 0);
    wrap_output_t expected[$];
    limit_sub(s, 1, gap);
    wrap_drain();
    expected.push_back('{sub: s, update: -1, from: last_config_transfer,
                         due: last_config_transfer + WRAP_MARKER_CYCLES});
    wrap_await(expected);
  endtask

  // Records at the uncontended figure. With both lanes selecting the update
  // the round-robin serves lane 0 first, so lane 1 is a cycle later.
  task automatic wrap_update(int key, bit even, bit odd);
    wrap_output_t expected[$];
    int           n;
    book(key);
    wrap_drain();
    n = model.log.count() - 1;
    if (even)
      expected.push_back('{sub: WRAP_EVEN, update: n, from: last_transfer,
                           due: last_transfer + UNCONTENDED_CYCLES});
    if (odd)
      expected.push_back('{sub: WRAP_ODD, update: n, from: last_transfer,
                           due: last_transfer + UNCONTENDED_CYCLES + even});
    wrap_await(expected);
  endtask

  function automatic longint wrap_out_cycle(wrap_output_t item);
    if (item.update < 0)
      return model.subs[item.sub].markers > 0 ? model.subs[item.sub].marker_cycle : -1;
    return model.subs[item.sub].record_cycle.exists(item.update) ?
           model.subs[item.sub].record_cycle[item.update] : -1;
  endfunction

  task automatic wrap_await(wrap_output_t expected[$]);
    longint deadline = 0;
    bit     done     = 0;

    foreach (expected[i])
      if (expected[i].due + WRAP_SLACK > deadline)
        deadline = expected[i].due + WRAP_SLACK;
    while (cycle < deadline && !done) begin
      wrap_step();
      done = 1;
      foreach (expected[i])
        if (wrap_out_cycle(expected[i]) < 0)
          done = 0;
    end

    foreach (expected[i]) begin
      wrap_output_t item     = expected[i];
      longint       at       = wrap_out_cycle(item);
      string        kind     = item.update < 0 ? "marker" : "record";
      string        cause    = item.update < 0 ? "limit" : "transfer";
      int           position = item.update < 0 ? -1 : item.update % POS_SPAN;
      $display("marker_wrap: %s of subscriber %0d in cycle %0d, %s in cycle %0d, due in cycle %0d", kind,
               item.sub, at, cause, item.from, item.due);
      if (at < 0)
        model.fail(cycle, item.sub, position, "marker wrap",
                   $sformatf("%s not output by cycle %0d, %s in cycle %0d, due in cycle %0d", kind, cycle, cause,
                             item.from, item.due));
      else if (at > item.due)
        model.fail(at, item.sub, position, "marker wrap",
                   $sformatf("%s %0d cycles after the %s in cycle %0d, due after %0d", kind, at - item.from,
                             cause, item.from, item.due - item.from));
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift from the cycle after two updates of one table word
  // --------------------------------------------------------------------------
  // A shift can start in any cycle, here while the table bypass is in use.
  // The design's assertions stay on, and a failed one fails the run.
  localparam int SHIFT_KEY    = 12'h6a4;
  localparam int SHIFT_CYCLES = 40;

  task automatic test_shift_start();
    int second[2] = '{SHIFT_KEY, SHIFT_KEY ^ 1};

    for (int variant = 0; variant < 2; variant++) begin
      int     n;
      longint started;

      shift_traffic(variant);

      // Two updates of one table word
      book(SHIFT_KEY);
      book(second[variant]);
      drain_input();
      n = model.log.count() - 2;
      expect_true(model.log.key[n] == KEY_W'(SHIFT_KEY) && model.log.key[n + 1] == KEY_W'(second[variant]) &&
                  model.log.cycle[n + 1] - model.log.cycle[n] == 2 && last_transfer == cycle, -1, "shift start",
                  $sformatf("updates %0d and %0d not transferred two cycles apart", n, n + 1));

      // Shift, then reset
      started     = cycle + 1;
      shift_from  = started;
      shift_until = started + SHIFT_CYCLES;
      $display("shift_start: keys %h and %h transferred in cycles %0d and %0d, scan_en high in cycles %0d to %0d",
               SHIFT_KEY, second[variant], model.log.cycle[n], model.log.cycle[n + 1], shift_from,
               shift_until - 1);
      while (cycle < shift_until)
        step();
      reset_engine(20);
      shift_from  = FOREVER;
      shift_until = FOREVER;
      expect_true(!state_lost, -1, "shift start", "bench still standing down after the reset");
    end
    shift_traffic(2);
  endtask

  // Traffic on the key's row, one subscriber a lane
  task automatic shift_traffic(int phase);
    int watchers[8] = '{2, 5, 20, 23, 38, 41, 56, 59};
    int row = SHIFT_KEY / MAP_ROW_W;
    int base[8];

    foreach (watchers[i]) begin
      map_row(watchers[i], row, '1);
      subscribe(watchers[i], 8, 2, 2);
      base[i] = model.subs[watchers[i]].records;
    end
    drain_input();
    run(20);
    for (int i = 0; i < 40; i++)
      book(row * MAP_ROW_W + rng.below(MAP_ROW_W));
    for (int i = 0; i < 8; i++)
      book(SHIFT_KEY);
    for (int i = 0; i < 8; i++)
      book(SHIFT_KEY ^ (i % 2));
    for (int i = 0; i < 40; i++)
      book(row * MAP_ROW_W + rng.below(MAP_ROW_W), rng.below(3));
    drain_and_check(1000);
    foreach (watchers[i])
      expect_true(model.subs[watchers[i]].records > base[i], watchers[i], "shift start",
                  $sformatf("no record in traffic phase %0d", phase));
  endtask

  // ==========================================================================
  // Test list
  // ==========================================================================
  function automatic void split_tests(string list);
    int first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_list.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Counted from the start of the test's power-on reset
  function automatic longint cycle_limit(string name);
    case (name)
      "lap":         return 100000;
      "alias_burst": return 80000;
      "clear_race":  return 60000;
      "lane_marker": return 16000;
      default:       return 12000;
    endcase
  endfunction

  // Bench state at power-on
  function automatic void clear_bench();
    input_words.delete();
    input_gaps.delete();
    presenting           = 0;
    presented_since      = 0;
    last_transfer        = -100;
    last_transfer_type   = TYPE_BOOK;
    last_config_transfer = -100;
    transfer_total       = 0;
    shift_from           = FOREVER;
    shift_until          = FOREVER;
    state_lost           = 0;
    measuring            = 0;
    measure_cycles       = 0;
    measure_valid        = 0;
    measure_transfers    = 0;
    reset_request        = 0;
    release_edge         = -1;
    ready_cycle          = -1;
    foreach (credit_queue[r]) begin
      credit_queue[r].delete();
      spurious_credit[r].delete();
    end
    foreach (credit_delay[s]) begin
      credit_delay[s]  = 2;
      credit_jitter[s] = 0;
      credit_hold[s]   = 0;
    end
    foreach (planned_latest[k])
      planned_latest[k] = 0;
    planned_key.delete();
    planned_count = 0;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "bypass":      test_bypass();
      "at_head":     test_at_head();
      "lane_marker": test_lane_marker();
      "lap":         test_lap();
      "alias_burst": test_alias_burst();
      "clear_race":  test_clear_race();
      "config":      test_config();
      "credit":      test_credit();
      "reset":       test_reset();
      "random":      test_random();
      "output_skip": test_output_skip();
      "output_rate": test_output_rate();
      "skip_rate":   test_skip_rate();
      "output_hold": test_output_hold();
      "marker_wrap": test_marker_wrap();
      "shift_start": test_shift_start();
      default:       model.fail(cycle, -1, -1, "bench", $sformatf("unknown test %s", name));
    endcase
  endtask

  // rst_n low from the next edge for 20 cycles. A book update waits for the
  // first cycle of in_ready.
  task automatic power_on_reset();
    rst_n      = 1'b0;
    startup    = 1;
    resetting  = 1;
    reset_edge = cycle + 1;
    reset_low  = POWER_ON_LOW;
    book(rng.below(1 << KEY_W));
    while (resetting)
      step();
    expect_true(last_transfer == ready_cycle, -1, "reset", "first book update not taken with in_ready");
  endtask

  // A later test of a list starts as from power-on, with a fresh model,
  // generator and bench state, so it draws the stimulus it draws when run
  // alone. Only the count of failed checks is carried over. Records in the
  // cycles before the reset acts go unchecked, as at power-on, but the
  // design's assertions stay on because the engine's state is known.
  task automatic restart_for(string name);
    int failed = model.errors;

    model        = new();
    model.errors = failed;
    rng          = new(seed);
    clear_bench();
    max_cycles = cycle + cycle_limit(name);
    power_on_reset();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    longint started;
    int     failed;

    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_data  = '0;
    foreach (cred_valid[r]) begin
      cred_valid[r] = 1'b0;
      cred_sub[r]   = '0;
    end
    scan_en  = 1'b0;
    scan_in  = '0;
    clear_bench();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_tests(test_name);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    rng   = new(seed);
    model = new();

    test_name  = test_list[0];
    max_cycles = cycle_limit(test_name);
    run_limit  = 0;
    foreach (test_list[i])
      run_limit += cycle_limit(test_list[i]);

    // Power-on reset, rst_n low from time zero, so it is first sampled low
    // at edge 1. The design's assertions are off until in_ready, since a
    // netlist run from a random start state holds arbitrary registers before
    // its reset acts.
    $assertoff;
    power_on_reset();
    $asserton;

    // Tests in order
    foreach (test_list[i]) begin
      test_name = test_list[i];
      failed    = model.errors;
      started   = 0;
      if (i > 0) begin
        drain_input();
        started = cycle;
        restart_for(test_name);
      end
      run_test(test_name);
      if (test_list.size() > 1) begin
        $display("FIGURE cycles_%s %0d", test_name, cycle - started);
        $display("test %s: %0d checks failed", test_name, model.errors - failed);
      end
    end

    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", model.errors);
    $finish;
  end

  // Backstop in simulated time in case the clock or a wait stalls
  initial begin
    #1;
    #(period_ns * real'(run_limit + 2000));
    model.fail(cycle, -1, -1, "watchdog", "simulated time limit");
    $finish;
  end

endmodule
