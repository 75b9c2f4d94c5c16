-- -----------------------------------------------------------------------------
-- zsa_messages.m : header protocol message model
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and variants
-- =============================================================================

const
  CHANNELS     : 2;
  SLICE        : 2;  -- credits of each channel
  LAST_CREDITS : 2;  -- credits of the last channel, at most SLICE
  FLUSH        : 1;  -- flush and invalidate requests
  SLOTS        : 2;
  TILES        : 3;
  WAYS         : 2;

  -- 0 the protocol as specified
  -- 1 no FREE message, the credit returns when CLOSE is sent
  -- 2 a load's OPEN starts its fill even behind an older store
  -- 3 a flush does not wait for the entries allocated before it
  VARIANT      : 0;

type
  channel_t : 0 .. CHANNELS - 1;
  index_t   : scalarset(SLICE);
  tile_t    : scalarset(TILES);
  way_t     : 0 .. WAYS - 1;
  pick_t    : 0 .. WAYS;
  slots_t   : 0 .. SLOTS;

  op_t : enum { LOAD, STORE };

  -- channel side of a command
  phase_t : enum {
    C_IDLE,      -- credit free
    C_WAIT_GO,   -- OPEN sent
    C_GO,        -- GO received
    C_LOOKUP,    -- LOOKUP sent
    C_LINE,      -- LINE received
    C_CLOSE      -- CLOSE sent, waiting for FREE
  };

  -- One tracker entry with the command of its channel that owns it
  entry_rec_t : record
    phase     : phase_t;
    op        : op_t;
    tile      : tile_t;
    slot      : boolean;
    allocated : boolean;
    go        : boolean;
    older     : array [channel_t] of array [index_t] of boolean;  -- conflicting only
    request   : boolean;  -- LOOKUP or CLOSE waiting at the header
    closing   : boolean;  -- the request is a CLOSE
    wait_fill : boolean;  -- LOOKUP joined a fill
    flush     : boolean;  -- the running flush waits for it
    before    : boolean;  -- allocated before the running flush request
  end;

  channel_rec_t : record
    first : index_t;      -- older command when both are live
    slots : slots_t;
  end;

  way_state_t  : enum { W_INVALID, W_VALID, W_RESERVED };
  fill_state_t : enum { F_WAIT_WB, F_READ };

  -- A header line is tracked only as current (the newest closed store of
  -- its tile) or stale.
  way_rec_t : record
    state : way_state_t;
    tag   : tile_t;
    dirty : boolean;
    data  : boolean;
    fill  : fill_state_t;
  end;

  wb_state_t : enum { WB_EMPTY, WB_DATA, WB_WAIT_B };

  wb_rec_t : record
    state : wb_state_t;
    tag   : tile_t;
    data  : boolean;
  end;

  flush_state_t : enum { FL_IDLE, FL_WAIT, FL_WALK, FL_DRAIN };

  flush_rec_t : record
    state      : flush_state_t;
    invalidate : boolean;
    way        : way_t;
    check      : array [tile_t] of boolean;  -- memory must be current at DONE
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  entry      : array [channel_t] of array [index_t] of entry_rec_t;
  chan       : array [channel_t] of channel_rec_t;
  way        : array [way_t] of way_rec_t;
  victim     : way_t;
  wb         : wb_rec_t;
  flush      : flush_rec_t;
  memory     : array [tile_t] of boolean;

-- =============================================================================
-- Functions
-- =============================================================================

function conflict(c: channel_t; i: index_t; d: channel_t; j: index_t): boolean;
begin
  return entry[c][i].tile = entry[d][j].tile
         & (entry[c][i].op = STORE | entry[d][j].op = STORE);
end;

function older_conflict(c: channel_t; i: index_t): boolean;
begin
  return exists d: channel_t do exists j: index_t do
    entry[d][j].allocated & entry[c][i].older[d][j] & conflict(c, i, d, j)
  end end;
end;

function older_store(c: channel_t; i: index_t): boolean;
begin
  return exists d: channel_t do exists j: index_t do
    entry[d][j].allocated & entry[c][i].older[d][j]
    & entry[d][j].op = STORE & entry[d][j].tile = entry[c][i].tile
  end end;
end;

function cached(t: tile_t): boolean;
begin
  return exists w: way_t do way[w].state = W_VALID & way[w].tag = t end;
end;

function filling(t: tile_t): boolean;
begin
  return exists w: way_t do way[w].state = W_RESERVED & way[w].tag = t end;
end;

-- Victim order: an invalid way, then the replacement way, then the other.
-- A reserved way is never chosen, and a dirty victim needs the write-back
-- buffer, otherwise the request waits.
function victim_way(): pick_t;
var
  pick : pick_t;
begin
  pick := WAYS;
  for w: way_t do
    if pick = WAYS & way[w].state = W_INVALID then
      pick := w;
    end;
  end;
  if pick = WAYS & way[victim].state != W_RESERVED then
    pick := victim;
  end;
  if pick = WAYS & way[1 - victim].state != W_RESERVED then
    pick := 1 - victim;
  end;
  if pick != WAYS then
    if way[pick].state = W_VALID & way[pick].dirty & wb.state != WB_EMPTY then
      pick := WAYS;
    end;
  end;
  return pick;
end;

procedure evict(w: way_t);
begin
  if way[w].state = W_VALID & way[w].dirty then
    assert wb.state = WB_EMPTY "write-back buffer overrun";
    wb.state := WB_DATA;
    wb.tag := way[w].tag;
    wb.data := way[w].data;
  end;
  victim := 1 - w;
end;

procedure start_fill(w: way_t; t: tile_t);
begin
  evict(w);
  way[w].state := W_RESERVED;
  way[w].tag := t;
  way[w].dirty := false;
  undefine way[w].data;
  way[w].fill := F_WAIT_WB;
end;

-- A store's CLOSE makes its line the current one and every other copy stale.
procedure make_stale(t: tile_t);
begin
  memory[t] := false;
  for w: way_t do
    if way[w].state != W_INVALID then
      if way[w].tag = t & !isundefined(way[w].data) then
        way[w].data := false;
      end;
    end;
  end;
  if wb.state != WB_EMPTY then
    if wb.tag = t then
      wb.data := false;
    end;
  end;
end;

-- Requests reach the header in any order. The request port serves them in
-- order, but a request waits there only for a victim, which fills and
-- write-backs free without the port (the pipeline model checks that wait).
procedure push_request(c: channel_t; i: index_t; close: boolean);
begin
  assert !entry[c][i].request "second request of an entry";
  entry[c][i].request := true;
  entry[c][i].closing := close;
end;

-- Downlink messages are delivered in the cycle they are sent. A delay would
-- only postpone the channel's next step, which every rule already may do.
procedure send_go(c: channel_t; i: index_t);
begin
  assert entry[c][i].phase = C_WAIT_GO "GO not expected";
  entry[c][i].go := true;
  entry[c][i].phase := C_GO;
  if entry[c][i].op = LOAD then
    push_request(c, i, false);
    entry[c][i].phase := C_LOOKUP;
  end;
end;

procedure send_line(c: channel_t; i: index_t; current: boolean);
begin
  assert entry[c][i].phase = C_LOOKUP "LINE not expected";
  assert current "stale header line";
  entry[c][i].phase := C_LINE;
end;

procedure wake();
begin
  for c: channel_t do
    for i: index_t do
      if entry[c][i].allocated & !entry[c][i].go & !older_conflict(c, i) then
        send_go(c, i);
      end;
    end;
  end;
end;

-- A command needs a slot from acceptance until its blocks are written or
-- read. Slots are claimed in command order, as soon as one is free.
function needs_slot(c: channel_t; i: index_t): boolean;
begin
  return entry[c][i].phase != C_IDLE & entry[c][i].phase != C_CLOSE
         & !entry[c][i].slot;
end;

procedure claim_slots(c: channel_t);
begin
  for pass: 0 .. 1 do
    for i: index_t do
      if (pass = 0) = (i = chan[c].first)
         & needs_slot(c, i) & chan[c].slots < SLOTS
         & (i = chan[c].first
            | forall j: index_t do j = i | !needs_slot(c, j) end) then
        entry[c][i].slot := true;
        chan[c].slots := chan[c].slots + 1;
      end;
    end;
  end;
end;

procedure retire_command(c: channel_t; i: index_t);
begin
  entry[c][i].phase := C_IDLE;
  entry[c][i].slot := false;
  if !entry[c][i].allocated then
    undefine entry[c][i].op;
    undefine entry[c][i].tile;
  end;
  for j: index_t do
    if j != i then
      chan[c].first := j;
    end;
  end;
end;

procedure free_entry(c: channel_t; i: index_t);
begin
  entry[c][i].allocated := false;
  entry[c][i].go := false;
  entry[c][i].wait_fill := false;
  entry[c][i].flush := false;
  entry[c][i].before := false;
  for d: channel_t do
    for j: index_t do
      entry[d][j].older[c][i] := false;
      entry[c][i].older[d][j] := false;
    end;
  end;
  if VARIANT = 1 then
    if entry[c][i].phase = C_IDLE then
      undefine entry[c][i].op;
      undefine entry[c][i].tile;
    end;
  else
    assert entry[c][i].phase = C_CLOSE "FREE not expected";
    retire_command(c, i);
  end;
  wake();
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for c: channel_t do
    for i: index_t do
      entry[c][i].phase := C_IDLE;
      undefine entry[c][i].op;
      undefine entry[c][i].tile;
      entry[c][i].slot := false;
      entry[c][i].allocated := false;
      entry[c][i].go := false;
      for d: channel_t do
        for j: index_t do
          entry[c][i].older[d][j] := false;
        end;
      end;
      entry[c][i].request := false;
      entry[c][i].closing := false;
      entry[c][i].wait_fill := false;
      entry[c][i].flush := false;
      entry[c][i].before := false;
      chan[c].first := i;
    end;
    chan[c].slots := 0;
  end;
  for w: way_t do
    way[w].state := W_INVALID;
    undefine way[w].tag;
    way[w].dirty := false;
    undefine way[w].data;
    undefine way[w].fill;
  end;
  victim := 0;
  wb.state := WB_EMPTY;
  undefine wb.tag;
  undefine wb.data;
  flush.state := FL_IDLE;
  flush.invalidate := false;
  flush.way := 0;
  undefine flush.check;
  for t: tile_t do
    memory[t] := true;
  end;
end;

-- =============================================================================
-- Channel and tracker allocation
-- =============================================================================

-- Accept a command with a credit and allocate its entry. The OPEN lane has
-- one fixed latency for every channel, so allocation order is acceptance
-- order, and the OPENs of one cycle are allocated in channel order, each
-- seeing the ones before it as older. Nothing that the header does between
-- acceptance and allocation depends on the command, so both are one step.
ruleset c: channel_t; i: index_t; op: op_t; t: tile_t do
  rule "accept and allocate"
    entry[c][i].phase = C_IDLE
    & (c != CHANNELS - 1 | LAST_CREDITS = SLICE
       | forall j: index_t do j = i | entry[c][j].phase = C_IDLE end)
  ==>
  begin
    if forall j: index_t do j = i | entry[c][j].phase = C_IDLE end then
      chan[c].first := i;
    end;
    assert !entry[c][i].allocated "slice overflow: OPEN for an allocated entry";
    entry[c][i].phase := C_WAIT_GO;
    entry[c][i].op := op;
    entry[c][i].tile := t;
    entry[c][i].slot := false;
    entry[c][i].allocated := true;
    entry[c][i].go := false;
    -- Only the age of conflicting entries is kept, which is all that GO
    -- and the OPEN fill need.
    for d: channel_t do
      for j: index_t do
        entry[c][i].older[d][j] := entry[d][j].allocated & !(d = c & j = i)
                                   & conflict(c, i, d, j);
      end;
    end;
    entry[c][i].flush := false;
    entry[c][i].before := false;
    -- OPEN fill, dropped when the line is present or filling, when an
    -- older store to the line is allocated, or when no victim is free
    if op = LOAD & (VARIANT = 2 | !older_store(c, i))
       & !cached(t) & !filling(t) & victim_way() != WAYS then
      start_fill(victim_way(), t);
    end;
    if !older_conflict(c, i) then
      send_go(c, i);
    end;
    claim_slots(c);
  end;
end;

ruleset c: channel_t; i: index_t do
  -- Block reads after LINE, CLOSE after every R beat.
  rule "read blocks and CLOSE"
    entry[c][i].phase = C_LINE & entry[c][i].slot
  ==>
  begin
    entry[c][i].slot := false;
    chan[c].slots := chan[c].slots - 1;
    push_request(c, i, true);
    if VARIANT = 1 then
      retire_command(c, i);
    else
      entry[c][i].phase := C_CLOSE;
    end;
    claim_slots(c);
  end;

  -- Block writes after GO, CLOSE after every B.
  rule "write blocks and CLOSE"
    entry[c][i].phase = C_GO & entry[c][i].op = STORE & entry[c][i].slot
  ==>
  begin
    entry[c][i].slot := false;
    chan[c].slots := chan[c].slots - 1;
    push_request(c, i, true);
    if VARIANT = 1 then
      retire_command(c, i);
    else
      entry[c][i].phase := C_CLOSE;
    end;
    claim_slots(c);
  end;
end;

-- =============================================================================
-- Header cache
-- =============================================================================

ruleset c: channel_t; i: index_t do
  rule "LOOKUP hit"
    entry[c][i].request & !entry[c][i].closing & cached(entry[c][i].tile)
  ==>
  begin
    assert entry[c][i].allocated & entry[c][i].go & entry[c][i].op = LOAD
      "LOOKUP not expected";
    entry[c][i].request := false;
    for w: way_t do
      if way[w].state = W_VALID & way[w].tag = entry[c][i].tile then
        send_line(c, i, way[w].data);
      end;
    end;
  end;

  rule "LOOKUP joins fill"
    entry[c][i].request & !entry[c][i].closing & filling(entry[c][i].tile)
  ==>
  begin
    assert entry[c][i].allocated & entry[c][i].go & entry[c][i].op = LOAD
      "LOOKUP not expected";
    entry[c][i].request := false;
    entry[c][i].wait_fill := true;
  end;

  rule "LOOKUP miss"
    entry[c][i].request & !entry[c][i].closing
    & !cached(entry[c][i].tile) & !filling(entry[c][i].tile)
    & victim_way() != WAYS
  ==>
  begin
    assert entry[c][i].allocated & entry[c][i].go & entry[c][i].op = LOAD
      "LOOKUP not expected";
    entry[c][i].request := false;
    start_fill(victim_way(), entry[c][i].tile);
    entry[c][i].wait_fill := true;
  end;

  rule "CLOSE load"
    entry[c][i].request & entry[c][i].closing & entry[c][i].op = LOAD
  ==>
  begin
    assert entry[c][i].allocated & entry[c][i].go "CLOSE not expected";
    entry[c][i].request := false;
    entry[c][i].closing := false;
    free_entry(c, i);
  end;

  -- A store's CLOSE writes the whole line and needs no fill.
  rule "CLOSE store"
    entry[c][i].request & entry[c][i].closing & entry[c][i].op = STORE
    & (cached(entry[c][i].tile) | filling(entry[c][i].tile) | victim_way() != WAYS)
  ==>
  var
    t : tile_t;
    w : pick_t;
  begin
    assert entry[c][i].allocated & entry[c][i].go "CLOSE not expected";
    entry[c][i].request := false;
    entry[c][i].closing := false;
    t := entry[c][i].tile;
    make_stale(t);
    -- memory may lag a store the flush did not wait for
    if flush.state != FL_IDLE & !entry[c][i].before then
      flush.check[t] := false;
    end;
    if cached(t) then
      for x: way_t do
        if way[x].state = W_VALID & way[x].tag = t then
          way[x].data := true;
          way[x].dirty := true;
        end;
      end;
    elsif filling(t) then
      -- The OPEN fill rule keeps a fill and a store CLOSE of one line apart.
      -- Without it the line is written and the returning fill overwrites it.
      assert VARIANT = 2 "store CLOSE meets a fill of its line";
      for x: way_t do
        if way[x].state = W_RESERVED & way[x].tag = t then
          way[x].data := true;
          way[x].dirty := true;
        end;
      end;
    else
      w := victim_way();
      evict(w);
      way[w].state := W_VALID;
      way[w].tag := t;
      way[w].dirty := true;
      way[w].data := true;
      undefine way[w].fill;
    end;
    free_entry(c, i);
  end;
end;

-- A fill reads memory only after the write-back of its line has its B.
ruleset w: way_t do
  rule "fill AR"
    way[w].state = W_RESERVED & way[w].fill = F_WAIT_WB
    & !(wb.state != WB_EMPTY & wb.tag = way[w].tag)
  ==>
  begin
    way[w].fill := F_READ;
  end;

  rule "fill R"
    way[w].state = W_RESERVED & way[w].fill = F_READ
  ==>
  begin
    way[w].state := W_VALID;
    way[w].data := memory[way[w].tag];
    way[w].dirty := false;
    undefine way[w].fill;
    for c: channel_t do
      for i: index_t do
        if entry[c][i].wait_fill & entry[c][i].tile = way[w].tag then
          entry[c][i].wait_fill := false;
          send_line(c, i, way[w].data);
        end;
      end;
    end;
  end;
end;

rule "write-back AW W"
  wb.state = WB_DATA
==>
begin
  assert wb.data | !memory[wb.tag] "write-back older than memory";
  memory[wb.tag] := wb.data;
  wb.state := WB_WAIT_B;
end;

rule "write-back B"
  wb.state = WB_WAIT_B
==>
begin
  wb.state := WB_EMPTY;
  undefine wb.tag;
  undefine wb.data;
end;

-- =============================================================================
-- Flush and invalidate
-- =============================================================================

ruleset invalidate: boolean do
  rule "flush request"
    FLUSH = 1 & flush.state = FL_IDLE
  ==>
  begin
    flush.invalidate := invalidate;
    for c: channel_t do
      for i: index_t do
        entry[c][i].flush := VARIANT != 3 & entry[c][i].allocated;
        entry[c][i].before := entry[c][i].allocated & entry[c][i].op = STORE;
      end;
    end;
    for t: tile_t do
      flush.check[t] := true;
    end;
    flush.state := FL_WAIT;
    flush.way := 0;
  end;
end;

rule "flush entries freed"
  flush.state = FL_WAIT
  & forall c: channel_t do forall i: index_t do !entry[c][i].flush end end
==>
begin
  flush.state := FL_WALK;
  flush.way := 0;
end;

-- One way per step. Invalidate also clears the line once it is clean.
rule "flush walk"
  flush.state = FL_WALK
  & !(way[flush.way].state = W_VALID & way[flush.way].dirty & wb.state != WB_EMPTY)
==>
begin
  if way[flush.way].state = W_VALID & way[flush.way].dirty then
    wb.state := WB_DATA;
    wb.tag := way[flush.way].tag;
    wb.data := way[flush.way].data;
    way[flush.way].dirty := false;
  end;
  if flush.invalidate & way[flush.way].state = W_VALID then
    way[flush.way].state := W_INVALID;
    undefine way[flush.way].tag;
    undefine way[flush.way].data;
    way[flush.way].dirty := false;
  end;
  if flush.way = WAYS - 1 then
    flush.state := FL_DRAIN;
  else
    flush.way := flush.way + 1;
  end;
end;

rule "flush done"
  flush.state = FL_DRAIN & wb.state = WB_EMPTY
==>
begin
  for t: tile_t do
    assert !flush.check[t] | memory[t] "flush DONE before the header reached memory";
  end;
  for c: channel_t do
    for i: index_t do
      assert !(entry[c][i].before & entry[c][i].allocated & entry[c][i].op = STORE)
        "flush DONE before the header reached memory";
    end;
  end;
  for c: channel_t do
    for i: index_t do
      entry[c][i].before := false;
    end;
  end;
  flush.state := FL_IDLE;
  flush.way := 0;
  undefine flush.check;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "ownership"
  forall c: channel_t do forall i: index_t do
  forall d: channel_t do forall j: index_t do
    (!(c = d & i = j) & entry[c][i].allocated & entry[d][j].allocated
     & entry[c][i].go & entry[d][j].go) -> !conflict(c, i, d, j)
  end end end end;

function slots_held(c: channel_t): slots_t;
var
  count : slots_t;
begin
  count := 0;
  for i: index_t do
    if entry[c][i].slot then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "slot count"
  forall c: channel_t do chan[c].slots = slots_held(c) end;

invariant "one way per line"
  forall v: way_t do forall x: way_t do
    (v != x & way[v].state != W_INVALID & way[x].state != W_INVALID)
    -> way[v].tag != way[x].tag
  end end;

-- A load past GO has no older conflicting entry, so the newest closed store
-- is the one it must read.
invariant "order"
  forall c: channel_t do forall i: index_t do
    (entry[c][i].allocated & entry[c][i].go) -> !older_conflict(c, i)
  end end;

-- Left to the LINE check in variant 2, so that its trace ends at the LINE.
invariant "a valid line is current while a load of it is past GO"
  VARIANT = 2 |
  forall w: way_t do
    way[w].state = W_VALID ->
      forall c: channel_t do forall i: index_t do
        (entry[c][i].allocated & entry[c][i].go & entry[c][i].op = LOAD
         & entry[c][i].tile = way[w].tag)
        -> way[w].data
      end end
  end;

cover "write-back pending while a fill of its line waits"
  exists w: way_t do
    way[w].state = W_RESERVED & way[w].fill = F_WAIT_WB
    & wb.state != WB_EMPTY & wb.tag = way[w].tag
  end;

cover "flush done with a store allocated after its request"
  FLUSH = 0 | flush.state = FL_DRAIN & wb.state = WB_EMPTY
  & exists c: channel_t do exists i: index_t do
      entry[c][i].allocated & entry[c][i].op = STORE
    end end;

liveness "every command can finish"
  forall c: channel_t do forall i: index_t do
      entry[c][i].phase = C_IDLE
    end end;
