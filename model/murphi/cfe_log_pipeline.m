-- ============================================================================
-- cfe_log_pipeline.m : append, clear and lane read pipeline by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule choices
-- ----------------------------------------------------------------------------

const
  SLOTS   : 4;
  BANKS   : 2;       -- slot p in bank p mod BANKS
  LAPS    : 4;       -- two lap bits
  NPOS    : 16;      -- SLOTS * LAPS
  KEYS    : 3;       -- keys 0 and 1 share a table word, key 2 has its own
  QUEUE   : 4;       -- clear queue entries

  -- true expires a clear whenever its slot is assigned again, and drops a
  -- candidate whose slot is the one just assigned; false expires it when the
  -- write position passes it by SLOTS + 1, compared modulo NPOS
  EXPIRE_ON_SLOT : true;

  -- true compares the write position at grant, false the head
  LAPPED_FROM_WP : true;

  -- 1 lets a cycle hold back the clears' header reads while no lane request
  -- waits, which fills the stages at this size; 0 reads whenever the bank
  -- is free, as the design does
  HOLD_READS : 0;

type
  Pos    : 0..NPOS-1;
  Slot   : 0..SLOTS-1;
  Bank   : 0..BANKS-1;
  Lap    : 0..LAPS-1;
  Key    : 0..KEYS-1;
  Word   : 0..(KEYS-1)/2;
  Half   : 0..1;

  Entry : record
    present : boolean;
    pos     : Pos;
  end;

  TableWord : array [Half] of Entry;

  Header : record
    valid : boolean;
    key   : Key;
    lap   : Lap;
  end;

  Cycle1 : record
    valid : boolean;
    key   : Key;
  end;

  Cycle2 : record
    valid : boolean;
    key   : Key;
  end;

  Cycle3 : record
    valid : boolean;
    key   : Key;
    pos   : Pos;
    match : boolean;         -- index equals the bypass register's
    rdata : TableWord;       -- registered index read
  end;

  Bypass : record
    valid : boolean;
    index : Word;
    word  : TableWord;
  end;

  ClearEntry : record
    valid   : boolean;
    pos     : Pos;
    key     : Key;
    expired : boolean;
  end;

  -- CHECK: the header read last cycle is compared, LATE: the write that an
  -- append pushed back by one cycle
  Phase : enum { IDLE, CHECK, LATE };

  Staged : record
    valid   : boolean;
    pos     : Pos;
    key     : Key;
    expired : boolean;
  end;

  Checked : record
    phase : Phase;
    pos   : Pos;
    key   : Key;
    rdata : Header;
    match : boolean;
  end;

  LaneRequest : record
    waiting : boolean;
    pos     : Pos;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  c1        : Cycle1;
  c2        : Cycle2;
  c3        : Cycle3;
  candidate : ClearEntry;            -- enters the queue at the end of cycle 4
  bypass    : Bypass;
  wp        : Pos;
  head      : Pos;
  headseen  : Pos;              -- reader's head register
  table     : array [Word] of TableWord;
  headers   : array [Slot] of Header;
  queue     : array [0..QUEUE-1] of ClearEntry;    -- oldest first
  stage     : array [Bank] of array [0..1] of Staged;    -- oldest first
  check     : array [Bank] of Checked;
  lane      : LaneRequest;
  newest    : array [Key] of Entry;            -- last entry of each key still in the log

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function diff(a : Pos; b : Pos) : Pos;
begin
  return (a + NPOS - b) % NPOS;
end;

function slotof(p : Pos) : Slot;
begin
  return p % SLOTS;
end;

function bankof(p : Pos) : Bank;
begin
  return (p % SLOTS) % BANKS;
end;

function lapof(p : Pos) : Lap;
begin
  return p / SLOTS;
end;

function wordof(k : Key) : Word;
begin
  return k / 2;
end;

function halfof(k : Key) : Half;
begin
  return k % 2;
end;

function used() : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := 0;
  for i := 0 to QUEUE - 1 do
    if queue[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- oldest entry of a bank's chain, QUEUE when the chain is empty
function first(b : Bank) : 0..QUEUE;
begin
  for i := 0 to QUEUE - 1 do
    if queue[i].valid then
      if bankof(queue[i].pos) = b then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

function settled() : boolean;
begin
  return !c1.valid & !c2.valid & !c3.valid & !candidate.valid & used() = 0 &
         forall b : Bank do !stage[b][0].valid & check[b].phase = IDLE end;
end;

procedure take(i : 0..QUEUE-1);
begin
  for j := 0 to QUEUE - 1 do
    if j >= i & j + 1 < QUEUE then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue[QUEUE - 1].valid := false;
end;

procedure pop(b : Bank);
begin
  stage[b][0] := stage[b][1];
  undefine stage[b][1];
  stage[b][1].valid := false;
end;

-- ----------------------------------------------------------------------------
-- Initial state, after the table clear
-- ----------------------------------------------------------------------------

startstate "table cleared"
  undefine c1;
  c1.valid := false;
  undefine c2;
  c2.valid := false;
  undefine c3;
  c3.valid := false;
  undefine candidate;
  candidate.valid := false;
  undefine bypass;
  bypass.valid := false;
  wp := 0;
  head := 0;
  headseen := 0;
  for w : Word do
    for h : Half do
      table[w][h].present := false;
      undefine table[w][h].pos;
    end;
  end;
  for i : Slot do
    headers[i].valid := false;
    headers[i].key := 0;
    headers[i].lap := LAPS - 1;
  end;
  undefine queue;
  for i := 0 to QUEUE - 1 do
    queue[i].valid := false;
  end;
  undefine stage;
  undefine check;
  for b : Bank do
    for j := 0 to 1 do
      stage[b][j].valid := false;
    end;
    check[b].phase := IDLE;
  end;
  lane.waiting := false;
  undefine lane.pos;
  for k : Key do
    newest[k].present := false;
    undefine newest[k].pos;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- update: a strobe of that key, or none for KEYS. offset: 0 for no new lane
-- request, else how far behind the reader's head the request lies. hold: 1
-- holds back the clears' header reads of the cycle.
ruleset update : 0..KEYS; offset : 0..SLOTS; hold : 0..HOLD_READS do
  rule "cycle"
    (update = KEYS | !c1.valid) &
    (offset = 0 | !lane.waiting)
  ==>
  var
    appending  : boolean;      -- bank write at the end of this cycle
    appendbank : Bank;
    assigning  : boolean;
    port       : array [Bank] of boolean;
    reserved   : array [Bank] of boolean;
    full       : array [Bank] of boolean;
    tail       : 0..1;
    word       : TableWord;
    previous   : Entry;
    newcand    : ClearEntry;
    n2         : Cycle2;
    n3         : Cycle3;
    hdr        : Header;
    lapped     : boolean;
    i          : 0..QUEUE;
    seen       : Pos;
    nextwp     : Pos;
  begin
    seen := headseen;
    for b : Bank do
      port[b] := false;
    end;
    undefine newcand;
    newcand.valid := false;

    -- cycle 3: bank write, table merge and write
    appending := c3.valid;
    if appending then
      appendbank := bankof(c3.pos);
      port[appendbank] := true;
      if c3.match then
        word := bypass.word;
      else
        word := c3.rdata;
      end;
      for h : Half do
        assert word[h].present = table[wordof(c3.key)][h].present &
               (!word[h].present | word[h].pos = table[wordof(c3.key)][h].pos)
          "table word differs from the macro";
      end;
      previous := word[halfof(c3.key)];
      word[halfof(c3.key)].present := true;
      word[halfof(c3.key)].pos := c3.pos;
      if previous.present & diff(wp, previous.pos) <= SLOTS then
        if !(EXPIRE_ON_SLOT & slotof(previous.pos) = slotof(c3.pos)) then
          newcand.valid := true;
          newcand.pos := previous.pos;
          newcand.key := c3.key;
          newcand.expired := false;
        end;
      end;
    end;

    -- cycle 2: slot assignment
    assigning := c2.valid;

    -- lanes keep off a bank that the clear logic holds at the start of the
    -- cycle: a header compare, a write pushed back by an append, or a staged
    -- entry that may be read
    for b : Bank do
      reserved[b] := check[b].phase = CHECK |
                     (check[b].phase = LATE & check[b].match) |
                     exists j : 0..1 do stage[b][j].valid & !stage[b][j].expired end;
      full[b] := stage[b][1].valid;
    end;

    -- header compare and write, then the read of the staged entry, per bank
    for b : Bank do
      switch check[b].phase
      case CHECK:
        hdr := check[b].rdata;
        check[b].match := hdr.valid & hdr.key = check[b].key &
                          hdr.lap = lapof(check[b].pos);
        undefine check[b].rdata;
        if appending & appendbank = b then
          if slotof(c3.pos) = slotof(check[b].pos) then
            check[b].match := false;
          end;
          check[b].phase := LATE;
        else
          if check[b].match then
            port[b] := true;
            hdr := headers[slotof(check[b].pos)];
            assert hdr.key = check[b].key & hdr.lap = lapof(check[b].pos)
              "clear writes another entry";
            assert !(newest[hdr.key].present & newest[hdr.key].pos = check[b].pos)
              "clear invalidates the newest entry";
            headers[slotof(check[b].pos)].valid := false;
          end;
          undefine check[b];
          check[b].phase := IDLE;
        end;
      case LATE:
        assert !(appending & appendbank = b) "clear write deferred twice";
        if check[b].match then
          port[b] := true;
          hdr := headers[slotof(check[b].pos)];
          assert hdr.key = check[b].key & hdr.lap = lapof(check[b].pos)
            "clear writes another entry";
          assert !(newest[hdr.key].present & newest[hdr.key].pos = check[b].pos)
            "clear invalidates the newest entry";
          headers[slotof(check[b].pos)].valid := false;
        end;
        undefine check[b];
        check[b].phase := IDLE;
      else
      end;

      -- a compare that misses leaves the port free, so the older staged
      -- entry is read in the same cycle
      if stage[b][0].valid then
        if stage[b][0].expired then
          pop(b);
        elsif !port[b] & !(hold = 1 & !lane.waiting) then
          assert check[b].phase = IDLE "clear read while a compare is pending";
          port[b] := true;
          check[b].phase := CHECK;
          check[b].pos := stage[b][0].pos;
          check[b].key := stage[b][0].key;
          check[b].rdata := headers[slotof(stage[b][0].pos)];
          undefine check[b].match;
          pop(b);
        end;
      end;
      assert !port[b] | reserved[b] | (appending & appendbank = b)
        "clear access on a bank not reserved";
    end;

    -- the first entry of each chain leaves: an expired one without a bank
    -- access, another into the stage unless the stage was full at the start
    -- of the cycle
    for b : Bank do
      i := first(b);
      if i < QUEUE then
        if queue[i].expired then
          take(i);
        elsif !full[b] then
          tail := 0;
          if stage[b][0].valid then
            tail := 1;
          end;
          stage[b][tail].valid := true;
          stage[b][tail].pos := queue[i].pos;
          stage[b][tail].key := queue[i].key;
          stage[b][tail].expired := false;
          take(i);
        end;
      end;
    end;

    -- lane grant, after appends and clears
    if lane.waiting then
      if !port[bankof(lane.pos)] & !reserved[bankof(lane.pos)] then
        if LAPPED_FROM_WP then
          lapped := diff(wp, lane.pos) > SLOTS;
        else
          lapped := diff(head, lane.pos) > SLOTS;
        end;
        hdr := headers[slotof(lane.pos)];
        if !lapped then
          assert hdr.lap = lapof(lane.pos) "unlapped read of another position";
        end;
        lane.waiting := false;
        undefine lane.pos;
      end;
    end;

    -- bank write of the append
    if appending then
      headers[slotof(c3.pos)].valid := true;
      headers[slotof(c3.pos)].key := c3.key;
      headers[slotof(c3.pos)].lap := lapof(c3.pos);
      for k : Key do
        if newest[k].present then
          if slotof(newest[k].pos) = slotof(c3.pos) then
            newest[k].present := false;
            undefine newest[k].pos;
          end;
        end;
      end;
      newest[c3.key].present := true;
      newest[c3.key].pos := c3.pos;
      table[wordof(c3.key)] := word;
      bypass.valid := true;
      bypass.index := wordof(c3.key);
      bypass.word := word;
    end;

    -- candidate of cycle 4 enters the queue
    if candidate.valid then
      assert used() < QUEUE "clear queue overflow";
      queue[used()] := candidate;
    end;
    candidate := newcand;

    -- slot assignment and clear expiry
    nextwp := wp;
    if assigning then
      nextwp := (wp + 1) % NPOS;
      for j := 0 to QUEUE - 1 do
        if queue[j].valid then
          if EXPIRE_ON_SLOT then
            if slotof(queue[j].pos) = slotof(wp) then
              queue[j].expired := true;
            end;
          elsif diff(nextwp, queue[j].pos) = SLOTS + 1 then
            queue[j].expired := true;
          end;
        end;
      end;
      if candidate.valid then
        if EXPIRE_ON_SLOT then
          if slotof(candidate.pos) = slotof(wp) then
            candidate.expired := true;
          end;
        elsif diff(nextwp, candidate.pos) = SLOTS + 1 then
          candidate.expired := true;
        end;
      end;
      for b : Bank do
        for k := 0 to 1 do
          if stage[b][k].valid then
            if EXPIRE_ON_SLOT then
              if slotof(stage[b][k].pos) = slotof(wp) then
                stage[b][k].expired := true;
              end;
            elsif diff(nextwp, stage[b][k].pos) = SLOTS + 1 then
              stage[b][k].expired := true;
            end;
          end;
        end;
      end;
    end;

    -- pipeline registers
    undefine n2;
    n2.valid := false;
    if c1.valid then
      n2.valid := true;
      n2.key := c1.key;
    end;
    undefine n3;
    n3.valid := false;
    if c2.valid then
      n3.valid := true;
      n3.key := c2.key;
      n3.pos := wp;
      n3.rdata := table[wordof(c2.key)];
      n3.match := bypass.valid & bypass.index = wordof(c2.key);
    end;
    headseen := head;
    if appending then
      head := (c3.pos + 1) % NPOS;
    end;
    wp := nextwp;
    undefine c1;
    c1.valid := false;
    if update < KEYS then
      c1.valid := true;
      c1.key := update;
    end;
    c2 := n2;
    c3 := n3;
    if offset > 0 then
      lane.waiting := true;
      lane.pos := (seen + NPOS - offset) % NPOS;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one valid entry per key once the clears drain"
  settled() ->
  forall k : Key do
    forall i : Slot do
      (headers[i].valid & headers[i].key = k) ->
      (newest[k].present & slotof(newest[k].pos) = i & lapof(newest[k].pos) = headers[i].lap)
    end
  end;

invariant "newest entry of each key stays valid"
  forall k : Key do
    newest[k].present ->
    (headers[slotof(newest[k].pos)].valid & headers[slotof(newest[k].pos)].key = k &
     headers[slotof(newest[k].pos)].lap = lapof(newest[k].pos))
  end;
