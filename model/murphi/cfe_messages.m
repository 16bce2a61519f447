-- ============================================================================
-- cfe_messages.m : log, lane and credit message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS    : 2;      -- one slot per bank
  NPOS     : 8;      -- two lap bits above the slot
  KEYS     : 2;
  SUBS     : 2;
  LANES    : 2;
  WINDOW   : 2;      -- requests in flight per lane
  QDEPTH   : 1;      -- request queue entries per lane
  LIMIT    : 1;      -- credit limit
  CLEARS   : 1;      -- clear queue entries

  -- true loads the credit count with the limit on every enable
  ENABLE_LOADS_CREDIT : false;

  -- true drops a clear whose slot is written again once it is queued, or
  -- by the append that queues it; false drops it only on an append between
  -- its header read and its write
  DROP_FROM_QUEUE : true;

type
  Pos     : 0..NPOS-1;
  Slot    : 0..SLOTS-1;
  Key     : 0..KEYS-1;
  Sub     : 0..SUBS-1;
  Lane    : 0..LANES-1;
  Credit  : 0..LIMIT;

  Header : record
    valid : boolean;
    key   : Key;
    pos   : Pos;         -- lap and slot of the entry
  end;

  TableEntry : record
    present : boolean;
    pos     : Pos;
  end;

  ClearMessage : record
    key   : Key;
    pos   : Pos;
    read    : boolean;
    match   : boolean;
    dropped : boolean;
  end;

  -- A stale request has its position undefined, which stands for the
  -- design's stale flag.
  LaneTag : record
    sub : Sub;
    pos : Pos;
  end;

  LaneReturn : record
    valid  : boolean;
    key    : Key;
    lapped : boolean;
  end;

  LaneState : record
    busy     : boolean;
    sub      : Sub;
    ntags    : 0..WINDOW;
    tags     : array [0..WINDOW-1] of LaneTag;
    nqueue   : 0..QDEPTH;
    queue    : array [0..QDEPTH-1] of Pos;
    nreturns : 0..WINDOW;
    returns  : array [0..WINDOW-1] of LaneReturn;
  end;

  SubState : record
    enabled : boolean;
    credit  : Credit;
    lapped  : boolean;   -- marker pending
    cursor  : Pos;       -- issue cursor
    next    : Pos;       -- send cursor, the first position not yet resolved
  end;

  EgressState : record
    held : 0..LIMIT;     -- records and markers not yet credited
    last : Pos;          -- last position sent, marker position less one
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  headers  : array [Slot] of Header;
  table    : array [Key] of TableEntry;
  wp       : Pos;
  head     : Pos;
  pending  : boolean;
  pkey     : Key;
  ppos     : Pos;
  nclears  : 0..CLEARS;
  clears   : array [0..CLEARS-1] of ClearMessage;
  lanes    : array [Lane] of LaneState;
  subs     : array [Sub] of SubState;
  egress   : array [Sub] of EgressState;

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

function behind(c : Pos) : boolean;
begin
  return diff(head, c) >= 1 & diff(head, c) <= SLOTS;
end;

function mapped(s : Sub; k : Key) : boolean;
begin
  return s = 0 | k = 0;
end;

function serving(l : Lane; s : Sub) : boolean;
begin
  return lanes[l].busy & lanes[l].sub = s;
end;

-- Every request in flight for the subscriber becomes stale.
procedure stale(s : Sub);
var q : 0..WINDOW;
begin
  for l : Lane do
    q := lanes[l].nreturns;
    for i := 0 to WINDOW - 1 do
      if i < lanes[l].ntags then
        if lanes[l].tags[i].sub = s then
          undefine lanes[l].tags[i].pos;
          if i < q then
            undefine lanes[l].returns[i];
          else
            undefine lanes[l].queue[i - q];
          end;
        end;
      end;
    end;
  end;
end;

procedure restart(l : Lane);
var s : Sub;
begin
  s := lanes[l].sub;
  stale(s);
  if !subs[s].lapped then
    subs[s].cursor := subs[s].next;
  end;
  lanes[l].busy := false;
  undefine lanes[l].sub;
end;

procedure send(s : Sub; p : Pos);
begin
  assert subs[s].credit > 0 "record without credit";
  assert !subs[s].lapped "record after a lap ahead of its marker";
  assert diff(p, egress[s].last) >= 1 & diff(p, egress[s].last) <= NPOS / 2
    "record out of order";
  subs[s].credit := subs[s].credit - 1;
  assert egress[s].held < LIMIT "outstanding above limit";
  egress[s].held := egress[s].held + 1;
  egress[s].last := p;
end;

procedure pop_clear();
begin
  for i := 0 to CLEARS - 1 do
    if i + 1 < CLEARS then
      clears[i] := clears[i + 1];
    end;
  end;
  nclears := nclears - 1;
  undefine clears[CLEARS - 1];
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

startstate "reset"
  for i : Slot do
    headers[i].valid := false;
    headers[i].key := 0;
    headers[i].pos := (i + NPOS - SLOTS) % NPOS;
  end;
  for k : Key do
    table[k].present := false;
    undefine table[k].pos;
  end;
  wp := 0;
  head := 0;
  pending := false;
  undefine pkey;
  undefine ppos;
  nclears := 0;
  undefine clears;
  for l : Lane do
    undefine lanes[l];
    lanes[l].busy := false;
    lanes[l].ntags := 0;
    lanes[l].nqueue := 0;
    lanes[l].nreturns := 0;
  end;
  for s : Sub do
    subs[s].enabled := true;
    subs[s].credit := LIMIT;
    subs[s].lapped := false;
    subs[s].cursor := 0;
    subs[s].next := 0;
    egress[s].held := 0;
    egress[s].last := NPOS - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Appends
-- ----------------------------------------------------------------------------

-- A request is granted and its result leaves the lane within a few cycles,
-- far fewer than the appends that would alias its lap. The model stops
-- appends instead of counting cycles, so nothing in flight is ever more than
-- SLOTS + 1 behind the write position.
ruleset k : Key do
  rule "append assigns a slot"
    !pending & nclears < CLEARS &
    forall l : Lane do
      forall i : 0..WINDOW-1 do
        i >= lanes[l].ntags | isundefined(lanes[l].tags[i].pos) |
        diff(wp, lanes[l].tags[i].pos) < SLOTS + 1
      end
    end
  ==>
    pending := true;
    pkey := k;
    ppos := wp;
    wp := (wp + 1) % NPOS;
  end;
end;

rule "append writes the bank"
  pending
==>
var previous : TableEntry;
begin
  -- drop rule for a clear whose slot is written again
  for i := 0 to CLEARS - 1 do
    if i < nclears then
      if (clears[i].read | DROP_FROM_QUEUE) & slotof(clears[i].pos) = slotof(ppos) then
        clears[i].dropped := true;
      end;
    end;
  end;

  headers[slotof(ppos)].valid := true;
  headers[slotof(ppos)].key := pkey;
  headers[slotof(ppos)].pos := ppos;
  head := (ppos + 1) % NPOS;

  previous := table[pkey];
  table[pkey].present := true;
  table[pkey].pos := ppos;
  if previous.present & !(DROP_FROM_QUEUE & slotof(previous.pos) = slotof(ppos)) then
    assert nclears < CLEARS "clear queue overflow";
    clears[nclears].key := pkey;
    clears[nclears].pos := previous.pos;
    clears[nclears].read := false;
    clears[nclears].match := false;
    clears[nclears].dropped := false;
    nclears := nclears + 1;
  end;

  pending := false;
  undefine pkey;
  undefine ppos;

  -- Keep the last position sent within half the position space of the head,
  -- so the modular order checks stay exact. A record older than that would
  -- be lapped and fails the data check first.
  for s : Sub do
    if diff(head, egress[s].last) > NPOS / 2 then
      egress[s].last := (head + NPOS / 2) % NPOS;
    end;
  end;

  -- per-cycle lap check of the send cursor against the head
  for s : Sub do
    if subs[s].enabled & !subs[s].lapped & diff(head, subs[s].next) > SLOTS then
      subs[s].lapped := true;
      for l : Lane do
        if serving(l, s) then
          restart(l);
        end;
      end;
      undefine subs[s].cursor;
      undefine subs[s].next;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clears
-- ----------------------------------------------------------------------------

rule "clear reads the header"
  nclears > 0 & !clears[0].read
==>
var h : Header;
begin
  h := headers[slotof(clears[0].pos)];
  clears[0].read := true;
  clears[0].match := h.valid & h.key = clears[0].key & h.pos = clears[0].pos;
  if !clears[0].match | clears[0].dropped then
    pop_clear();
  end;
end;

rule "clear writes the header"
  nclears > 0 & clears[0].read
==>
var slot : Slot;
begin
  slot := slotof(clears[0].pos);
  if clears[0].match & !clears[0].dropped then
    assert headers[slot].pos = clears[0].pos & headers[slot].key = clears[0].key
      "clear writes another entry";
    assert !(table[clears[0].key].present & table[clears[0].key].pos = clears[0].pos)
      "clear invalidates the newest entry";
    headers[slot].valid := false;
  end;
  pop_clear();
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

ruleset l : Lane; s : Sub do
  rule "lane picks a subscriber"
    s % LANES = l & !lanes[l].busy & subs[s].enabled & !subs[s].lapped &
    subs[s].credit > 0 & behind(subs[s].cursor) &
    forall other : Lane do !serving(other, s) end
  ==>
    lanes[l].busy := true;
    lanes[l].sub := s;
  end;
end;

ruleset l : Lane do
  rule "lane issues a request"
    lanes[l].busy & behind(subs[lanes[l].sub].cursor) &
    lanes[l].ntags < WINDOW & lanes[l].nqueue < QDEPTH
  ==>
  var s : Sub;
  begin
    s := lanes[l].sub;
    assert subs[s].enabled & !subs[s].lapped
      "request for a subscriber that is disabled or lapped";
    lanes[l].queue[lanes[l].nqueue] := subs[s].cursor;
    lanes[l].nqueue := lanes[l].nqueue + 1;
    lanes[l].tags[lanes[l].ntags].sub := s;
    lanes[l].tags[lanes[l].ntags].pos := subs[s].cursor;
    lanes[l].ntags := lanes[l].ntags + 1;
    subs[s].cursor := (subs[s].cursor + 1) % NPOS;
  end;

  -- Lanes whose oldest requests share a bank are granted in either order.
  rule "log grants the oldest request"
    lanes[l].nqueue > 0
  ==>
  var c : Pos;
      h : Header;
      r : LaneReturn;
  begin
    if isundefined(lanes[l].queue[0]) then
      undefine c;
    else
      c := lanes[l].queue[0];
    end;
    for i := 0 to QDEPTH - 1 do
      if i + 1 < QDEPTH then
        lanes[l].queue[i] := lanes[l].queue[i + 1];
      end;
    end;
    undefine lanes[l].queue[QDEPTH - 1];
    lanes[l].nqueue := lanes[l].nqueue - 1;

    if isundefined(c) then
      undefine r;
    else
      h := headers[slotof(c)];
      r.lapped := diff(wp, c) > SLOTS;
      if r.lapped then
        undefine r.valid;
        undefine r.key;
      else
        assert h.pos = c "unlapped return of another position";
        r.valid := h.valid;
        if h.valid then
          r.key := h.key;
        else
          undefine r.key;
        end;
      end;
    end;
    assert lanes[l].nreturns < WINDOW "return buffer overflow";
    lanes[l].returns[lanes[l].nreturns] := r;
    lanes[l].nreturns := lanes[l].nreturns + 1;
  end;

  rule "lane handles the oldest return"
    lanes[l].nreturns > 0
  ==>
  var r : LaneReturn;
      t : LaneTag;
      s : Sub;
  begin
    assert lanes[l].ntags > 0 "return with no request in flight";
    r := lanes[l].returns[0];
    t := lanes[l].tags[0];
    for i := 0 to WINDOW - 2 do
      lanes[l].returns[i] := lanes[l].returns[i + 1];
      lanes[l].tags[i] := lanes[l].tags[i + 1];
    end;
    undefine lanes[l].returns[WINDOW - 1];
    undefine lanes[l].tags[WINDOW - 1];
    lanes[l].nreturns := lanes[l].nreturns - 1;
    lanes[l].ntags := lanes[l].ntags - 1;
    s := t.sub;

    if !isundefined(t.pos) then
      assert serving(l, s) "current return at a lane that does not serve it";
      assert t.pos = subs[s].next "return out of order";
      if r.lapped then
        assert diff(wp, t.pos) > SLOTS "lapped return of a position still in the log";
        subs[s].lapped := true;
        restart(l);
        undefine subs[s].cursor;
        undefine subs[s].next;
      elsif !r.valid | !mapped(s, r.key) then
        subs[s].next := (subs[s].next + 1) % NPOS;
      else
        send(s, t.pos);
        subs[s].next := (subs[s].next + 1) % NPOS;
        if subs[s].credit = 0 then
          restart(l);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Markers, credit and configuration
-- ----------------------------------------------------------------------------

-- Only subscriber 1 is disabled and enabled, to keep the state count down.
ruleset s : Sub do
  rule "reader sends a resync marker"
    subs[s].lapped & subs[s].enabled & subs[s].credit > 0
  ==>
    for l : Lane do
      assert !serving(l, s) "marker while a lane serves the subscriber";
    end;
    assert diff(head, egress[s].last) >= 1 & diff(head, egress[s].last) <= NPOS / 2
      "marker older than a record sent";
    assert egress[s].held < LIMIT "outstanding above limit";
    subs[s].credit := subs[s].credit - 1;
    egress[s].held := egress[s].held + 1;
    egress[s].last := (head + NPOS - 1) % NPOS;
    subs[s].next := head;
    subs[s].cursor := head;
    subs[s].lapped := false;
  end;

  rule "egress returns a credit"
    egress[s].held > 0
  ==>
    egress[s].held := egress[s].held - 1;
    assert subs[s].credit < LIMIT "credit above limit";
    subs[s].credit := subs[s].credit + 1;
  end;

  rule "subscriber disabled"
    s = 1 & subs[s].enabled
  ==>
    subs[s].enabled := false;
    for l : Lane do
      if serving(l, s) then
        restart(l);
      end;
    end;
    stale(s);
    subs[s].lapped := false;
    undefine subs[s].cursor;
    undefine subs[s].next;
  end;

  rule "subscriber enabled"
    !subs[s].enabled
  ==>
    subs[s].enabled := true;
    subs[s].cursor := head;
    subs[s].next := head;
    if ENABLE_LOADS_CREDIT then
      subs[s].credit := LIMIT;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one lane per subscriber"
  forall s : Sub do
    forall l : Lane do
      serving(l, s) -> s % LANES = l
    end
  end;

invariant "one append per slot"
  !pending | diff(wp, head) = 1;

invariant "requests within the window"
  forall l : Lane do
    lanes[l].ntags = lanes[l].nqueue + lanes[l].nreturns
  end;

invariant "credit and outstanding within the limit"
  forall s : Sub do
    subs[s].credit + egress[s].held = LIMIT
  end;

invariant "cursor never behind the first unsent position"
  forall s : Sub do
    subs[s].lapped | !subs[s].enabled | diff(subs[s].cursor, subs[s].next) <= WINDOW
  end;

ruleset s : Sub do
  liveness "subscriber catches up"
    !subs[s].enabled | subs[s].credit = 0 | !subs[s].lapped & subs[s].next = head;
end;
