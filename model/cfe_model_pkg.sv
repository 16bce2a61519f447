// ============================================================================
// cfe_model_pkg.sv : reference model and port-level checks
// ============================================================================
package cfe_model_pkg;
  import cfe_pkg::*;

  // --------------------------------------------------------------------------
  // Port-level bounds (cycles unless named otherwise)
  // --------------------------------------------------------------------------
  localparam int ENGINE_SUBS       = READERS * SUBS;
  localparam int ENGINE_LANES      = READERS * LANES;
  localparam int POS_SPAN          = 1 << POS_W;
  localparam int LAP_SPAN          = SLOTS;
  localparam int MAP_ROW_W         = 256;
  localparam int MAP_ROWS          = 16;

  localparam int READABLE_BOUND    = 9;
  localparam int ENABLE_SETTLE     = 2;
  localparam int DISABLE_WINDOW    = 6;
  localparam int LIMIT_WINDOW      = 6;
  localparam int MAP_WINDOW        = 16;
  localparam int END_TO_END_BOUND  = 17;
  localparam int SUPERSEDE_BOUND   = 64;
  localparam int ROW_READY_LOW     = 4;
  localparam int RESET_SETTLE      = 4;
  localparam int RESET_MIN_LOW     = 16;
  localparam int READY_EARLIEST    = 260;
  localparam int READY_LATEST      = 272;

  // A marker output in cycle D carries the head of its choice, which holds
  // the updates transferred up to cycle D-6.
  localparam int MARKER_HEAD_AGE   = 6;

  typedef struct {
    longint                 at;
    logic [MAP_ROW_W-1:0]   bits;
  } row_write_t;

  typedef struct {
    longint                 at;
    int                     value;
  } limit_write_t;

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================
  // Own xorshift generator so that every run repeats whatever state the
  // simulator gives to $urandom.
  class cfe_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [RECORD_W-1:0] record();
      for (int i = 0; i < RECORD_W / 32; i++)
        record[i*32 +: 32] = next();
    endfunction

    function bit [MAP_ROW_W-1:0] row_bits(int percent);
      for (int i = 0; i < MAP_ROW_W; i++)
        row_bits[i] = chance(percent);
    endfunction
  endclass

  // ==========================================================================
  // Update log
  // ==========================================================================
  // Book update n since reset sits at position n mod 32768. Entries are kept
  // by n for the whole run, with the next update of the same key.
  class cfe_update_log;
    logic [KEY_W-1:0]    key[$];
    logic [SEQ_W-1:0]    seq[$];
    logic [RECORD_W-1:0] record[$];
    longint              cycle[$];
    int                  next_same[$];
    int                  latest[1 << KEY_W];

    function new();
      clear();
    endfunction

    function void clear();
      key.delete();
      seq.delete();
      record.delete();
      cycle.delete();
      next_same.delete();
      foreach (latest[k])
        latest[k] = -1;
    endfunction

    function int count();
      return cycle.size();
    endfunction

    function int append(longint at, logic [KEY_W-1:0] new_key, logic [SEQ_W-1:0] new_seq,
                        logic [RECORD_W-1:0] new_record);
      int n = cycle.size();
      key.push_back(new_key);
      seq.push_back(new_seq);
      record.push_back(new_record);
      cycle.push_back(at);
      next_same.push_back(-1);
      if (latest[new_key] >= 0)
        next_same[latest[new_key]] = n;
      latest[new_key] = n;
      return n;
    endfunction

    // Updates transferred in cycle at or earlier
    function int count_upto(longint at);
      int low = 0;
      int high = cycle.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (cycle[middle] <= at)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function bit superseded_before(int n, longint at);
      return next_same[n] >= 0 && cycle[next_same[n]] < at;
    endfunction

    // Latest update below the limit whose position matches, or -1
    function int resolve(logic [POS_W-1:0] position, int limit);
      int top = limit - 1;
      int distance;
      if (top < 0)
        return -1;
      distance = ((top - int'(position)) % POS_SPAN + POS_SPAN) % POS_SPAN;
      return top - distance;
    endfunction
  endclass

  // ==========================================================================
  // Subscriber as seen at the ports
  // ==========================================================================
  class cfe_subscriber;
    int           index;
    bit           enabled;
    bit           ever_enabled;
    longint       enable_cycle;
    longint       disable_cycle;
    int           floor_n;
    longint       owed_cycle;
    int           owed_from;
    int           last_n;
    longint       last_cycle;
    int           cursor_floor;
    int           outstanding;
    longint       returns[$];
    row_write_t   rows[MAP_ROWS][$];
    limit_write_t limits[$];

    // Statistics
    int           records;
    int           markers;
    int           advanced;
    int           superseded;
    longint       marker_cycle;
    longint       last_return;
    longint       record_cycle[int];

    function new(int engine_index);
      index = engine_index;
      clear();
    endfunction

    function void clear();
      enabled       = 0;
      ever_enabled  = 0;
      enable_cycle  = -1;
      disable_cycle = -1;
      floor_n       = 0;
      owed_cycle    = -1;
      owed_from     = 0;
      last_n        = -1;
      last_cycle    = -1;
      cursor_floor  = 0;
      outstanding   = 0;
      returns.delete();
      foreach (rows[row])
        rows[row].delete();
      limits.delete();
      records       = 0;
      markers       = 0;
      advanced      = 0;
      superseded    = 0;
      marker_cycle  = -1;
      last_return   = -1;
      record_cycle.delete();
    endfunction

    function int reader();
      return index / SUBS;
    endfunction

    function int lane();
      return reader() * LANES + (index % SUBS) % LANES;
    endfunction

    // Row in force for lookups of cycle at and later
    function logic [MAP_ROW_W-1:0] row_at(int row, longint at);
      logic [MAP_ROW_W-1:0] bits = '0;
      foreach (rows[row][i])
        if (rows[row][i].at <= at)
          bits = rows[row][i].bits;
      return bits;
    endfunction

    // The key may be selected for a record output in cycle at
    function bit map_possible(logic [KEY_W-1:0] key, longint at);
      int row = int'(key[11:8]);
      logic [MAP_ROW_W-1:0] settled = row_at(row, at - MAP_WINDOW);
      if (settled[key[7:0]])
        return 1;
      foreach (rows[row][i])
        if (rows[row][i].at > at - MAP_WINDOW && rows[row][i].at <= at && rows[row][i].bits[key[7:0]])
          return 1;
      return 0;
    endfunction

    // The key is selected by every row that a lookup between first and last
    // can have used
    function bit map_certain(logic [KEY_W-1:0] key, longint first, longint last);
      int row = int'(key[11:8]);
      logic [MAP_ROW_W-1:0] settled = row_at(row, first - MAP_WINDOW);
      if (!settled[key[7:0]])
        return 0;
      foreach (rows[row][i])
        if (rows[row][i].at > first - MAP_WINDOW && rows[row][i].at < last && !rows[row][i].bits[key[7:0]])
          return 0;
      return 1;
    endfunction

    // Highest limit that can apply to a record output in cycle at
    function int limit_ceiling(longint at);
      int ceiling = 0;
      foreach (limits[i])
        if (limits[i].at <= at - LIMIT_WINDOW)
          ceiling = limits[i].value;
      foreach (limits[i])
        if (limits[i].at > at - LIMIT_WINDOW && limits[i].at <= at && limits[i].value > ceiling)
          ceiling = limits[i].value;
      return ceiling;
    endfunction

    // Lowest limit that can apply to a record output in cycle at
    function int limit_floor(longint at);
      int lowest = 0;
      foreach (limits[i])
        if (limits[i].at <= at - LIMIT_WINDOW)
          lowest = limits[i].value;
      foreach (limits[i])
        if (limits[i].at > at - LIMIT_WINDOW && limits[i].at <= at && limits[i].value < lowest)
          lowest = limits[i].value;
      return lowest;
    endfunction
  endclass

  // ==========================================================================
  // Engine model
  // ==========================================================================
  class cfe_model;
    cfe_update_log log;
    cfe_subscriber subs[ENGINE_SUBS];
    int            errors;
    bit            latency_watch;
    int            latency_worst;
    int            latency_count;
    int            supersede_worst;

    // Statistics
    int            reader_records[READERS];
    int            lane_advanced[ENGINE_LANES];
    int            marker_total;
    int            record_total;

    function new();
      log = new();
      foreach (subs[s])
        subs[s] = new(s);
      errors        = 0;
      latency_watch = 0;
      latency_worst = 0;
      latency_count = 0;
      supersede_worst = -1;
      clear_statistics();
    endfunction

    function void clear_statistics();
      foreach (reader_records[r])
        reader_records[r] = 0;
      foreach (lane_advanced[l])
        lane_advanced[l] = 0;
      marker_total = 0;
      record_total = 0;
    endfunction

    // Reset has acted: positions restart at 0 and every subscriber is idle
    function void restart();
      log.clear();
      foreach (subs[s])
        subs[s].clear();
    endfunction

    function void fail(longint at, int sub, int position, string check, string detail);
      errors++;
      $display("BENCH FAIL cycle %0d sub %0d pos %0d %s: %s", at, sub, position, check, detail);
      $error("%s", check);
    endfunction

    // ------------------------------------------------------------------------
    // Update input
    // ------------------------------------------------------------------------
    function void on_transfer(longint at, logic [WORD_W-1:0] word);
      logic [TYPE_W-1:0] kind = word[TYPE_LSB +: TYPE_W];
      logic [TAG_W-1:0]  tag  = word[TAG_LSB +: TAG_W];
      cfe_subscriber     sub  = subs[tag[5:0]];

      case (kind)
        TYPE_BOOK:
          void'(log.append(at, word[KEY_LSB +: KEY_W], word[SEQ_LSB +: SEQ_W], word[RECORD_W-1:0]));
        TYPE_MAP_ROW:
          sub.rows[tag[9:6]].push_back('{at: at, bits: word[MAP_ROW_W-1:0]});
        TYPE_ENABLE:
          if (word[0])
            enable(sub, at);
          else if (sub.enabled) begin
            sub.enabled       = 0;
            sub.disable_cycle = at;
          end
        TYPE_LIMIT:
          sub.limits.push_back('{at: at, value: int'(word[CREDIT_W-1:0])});
        default: ;
      endcase
    endfunction

    function void enable(cfe_subscriber sub, longint at);
      if (sub.enabled)
        return;
      sub.enabled      = 1;
      sub.ever_enabled = 1;
      sub.enable_cycle = at;
      sub.floor_n      = log.count_upto(at - READABLE_BOUND);
      sub.owed_cycle   = at + ENABLE_SETTLE - 1;
      sub.owed_from    = -1;
      if (sub.cursor_floor < sub.floor_n)
        sub.cursor_floor = sub.floor_n;
    endfunction

    // First position that the current session must deliver or see superseded
    function int owed_start(cfe_subscriber sub);
      if (sub.owed_from >= 0)
        return sub.owed_from;
      return log.count_upto(sub.owed_cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------
    function void on_credit(longint at, int reader, int local_sub);
      cfe_subscriber sub = subs[reader * SUBS + local_sub];
      sub.returns.push_back(at);
      sub.last_return = at;
      settle(sub, at);
    endfunction

    // A return in cycle c meets every record output up to cycle c+2, and
    // counts unless nothing is outstanding by then (interface, section
    // 4.4). Returns are applied in that order once those records are seen.
    function void settle(cfe_subscriber sub, longint now);
      while (sub.returns.size() > 0 && sub.returns[0] <= now - 3) begin
        void'(sub.returns.pop_front());
        if (sub.outstanding > 0)
          sub.outstanding--;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Record output
    // ------------------------------------------------------------------------
    function void on_record(longint at, int reader, int local_sub, logic [WORD_W-1:0] data);
      int                s        = reader * SUBS + local_sub;
      cfe_subscriber     sub      = subs[s];
      logic [POS_W-1:0]  position = data[TAG_LSB +: POS_W];
      logic [TYPE_W-1:0] kind     = data[TYPE_LSB +: TYPE_W];
      int                ceiling;
      bit                old_session;

      reader_records[reader]++;

      if (data[WORD_W-1])
        fail(at, s, position, "record format", "bit 575 is set");

      if (!sub.ever_enabled) begin
        fail(at, s, position, "enable", "record for a subscriber that was never enabled");
        return;
      end

      if (!sub.enabled && at > sub.disable_cycle + DISABLE_WINDOW)
        fail(at, s, position, "disable window",
             $sformatf("disable transferred in cycle %0d", sub.disable_cycle));

      // The record was picked in cycle at-1 against the returns of cycles
      // up to at-3
      settle(sub, at);
      ceiling = sub.limit_ceiling(at);
      if (sub.outstanding >= ceiling)
        fail(at, s, position, "credit",
             $sformatf("outstanding %0d with limit at most %0d", sub.outstanding, ceiling));
      sub.outstanding++;

      // A record inside the disable window can belong to the session before
      // a back-to-back re-enable.
      old_session = sub.disable_cycle >= 0 && at <= sub.disable_cycle + DISABLE_WINDOW;

      if (kind == TYPE_RESYNC)
        on_marker(at, sub, position, data);
      else if (kind == TYPE_BOOK)
        on_book(at, sub, position, data, old_session);
      else
        fail(at, s, position, "record format", $sformatf("type %0d", kind));
    endfunction

    function void on_book(longint at, cfe_subscriber sub, logic [POS_W-1:0] position,
                          logic [WORD_W-1:0] data, bit old_session);
      int s = sub.index;
      int n = log.resolve(position, log.count_upto(at - 1));
      int first;
      int next;

      if (n < 0) begin
        fail(at, s, position, "data integrity", "no update was transferred at this position");
        return;
      end

      // Data integrity
      if (data[KEY_LSB +: KEY_W] !== log.key[n] || data[SEQ_LSB +: SEQ_W] !== log.seq[n] ||
          data[RECORD_W-1:0] !== log.record[n])
        fail(at, s, position, "data integrity",
             $sformatf("key %h seq %h, update %0d has key %h seq %h%s", data[KEY_LSB +: KEY_W],
                       data[SEQ_LSB +: SEQ_W], n, log.key[n], log.seq[n],
                       data[RECORD_W-1:0] !== log.record[n] ? ", record differs" : ""));

      // Order and session start
      if (n <= sub.last_n)
        fail(at, s, position, "order", $sformatf("update %0d after update %0d", n, sub.last_n));
      if (!old_session && n < sub.floor_n)
        fail(at, s, position, "session start",
             $sformatf("update %0d below the head %0d at the enable or marker", n, sub.floor_n));

      // Interest map
      if (!sub.map_possible(log.key[n], at))
        fail(at, s, position, "interest map", $sformatf("key %h not selected", log.key[n]));

      // Conflation bound
      next = log.next_same[n];
      if (next >= 0 && log.cycle[next] < at)
        sub.superseded++;
      if (next >= 0 && log.cycle[next] < at && at - log.cycle[next] > supersede_worst)
        supersede_worst = int'(at - log.cycle[next]);
      if (next >= 0 && log.cycle[next] + SUPERSEDE_BOUND < at)
        fail(at, s, position, "conflation bound",
             $sformatf("superseded by update %0d transferred in cycle %0d", next, log.cycle[next]));

      // No loss: each owed entry passed over was superseded before this record
      first = owed_start(sub);
      if (first <= sub.last_n)
        first = sub.last_n + 1;
      for (int m = first; m < n; m++)
        if (sub.map_certain(log.key[m], log.cycle[m], at) && !log.superseded_before(m, at)) begin
          fail(at, s, position, "lost entry",
               $sformatf("update %0d (pos %0d, key %h) passed over and not superseded", m,
                         m % POS_SPAN, log.key[m]));
          break;
        end

      // End-to-end latency while watched
      if (latency_watch) begin
        int latency = int'(at - log.cycle[n]);
        latency_count++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > END_TO_END_BOUND)
          fail(at, s, position, "end-to-end latency",
               $sformatf("update transferred in cycle %0d, output after %0d cycles", log.cycle[n], latency));
      end

      if (n >= first)
        lane_advanced[sub.lane()] += n - first + 1;
      sub.last_n          = n;
      sub.last_cycle      = at;
      sub.cursor_floor    = n + 1;
      sub.record_cycle[n] = at;
      sub.records++;
      record_total++;
    endfunction

    function void on_marker(longint at, cfe_subscriber sub, logic [POS_W-1:0] position,
                            logic [WORD_W-1:0] data);
      int s           = sub.index;
      int transferred = log.count_upto(at - 1);
      int head        = log.count_upto(at - MARKER_HEAD_AGE);
      int q           = log.resolve(position, transferred + 1);

      if (data[TYPE_LSB-1:0] !== '0)
        fail(at, s, position, "marker format", "key, seq or record not zero");

      // Lap rule: the cursor must have fallen more than 2048 behind
      if (transferred <= sub.cursor_floor + LAP_SPAN)
        fail(at, s, position, "marker without lap",
             $sformatf("%0d updates transferred, cursor at or above %0d", transferred, sub.cursor_floor));

      // Restart position is the head
      if (q != head) begin
        fail(at, s, position, "marker position", $sformatf("head %0d", head % POS_SPAN));
        if (q < 0)
          return;
      end
      if (q <= sub.last_n)
        fail(at, s, position, "marker position",
             $sformatf("restart %0d at or below the last record %0d", q, sub.last_n));

      sub.markers++;
      sub.marker_cycle = at;
      marker_total++;
      sub.last_n       = q - 1;
      sub.last_cycle   = at;
      sub.cursor_floor = q;
      sub.owed_from    = q;
      if (sub.floor_n < q)
        sub.floor_n = q;
    endfunction

    // ------------------------------------------------------------------------
    // Drain check
    // ------------------------------------------------------------------------
    // After input has stopped and credit has come back, every enabled
    // subscriber must have received the latest entry of each key that it
    // selects, from the first position that it owes.
    function int first_owed(longint at, int s);
      cfe_subscriber sub = subs[s];
      int            first;
      if (!sub.enabled || sub.limit_floor(at) == 0)
        return -1;
      first = owed_start(sub);
      if (first <= sub.last_n)
        first = sub.last_n + 1;
      for (int n = first; n < log.count(); n++)
        if (log.next_same[n] < 0 && sub.map_certain(log.key[n], log.cycle[n], at))
          return n;
      return -1;
    endfunction

    function bit owes(longint at, int s);
      return first_owed(at, s) >= 0;
    endfunction

    function void check_drained(longint at, int s);
      int n = first_owed(at, s);
      if (n >= 0)
        fail(at, s, n % POS_SPAN, "undelivered",
             $sformatf("latest update %0d of key %h never output (last record %0d, %0d markers)", n,
                       log.key[n], subs[s].last_n, subs[s].markers));
    endfunction
  endclass

endpackage
