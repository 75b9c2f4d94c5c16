-- -----------------------------------------------------------------------------
-- zsa_lookup.m : header lookup pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and variants
-- =============================================================================

const
  CLIENTS : 3;
  TILES   : 3;
  WAYS    : 2;

  -- 0 the hazard rule: a store CLOSE's compare cycle takes no read, and a
  --   fill is written only in a cycle with an empty compare stage
  -- 1 no read-free cycle after a store CLOSE's read
  -- 2 a fill is written whatever the compare stage holds
  VARIANT : 0;

type
  client_t : 0 .. CLIENTS - 1;
  tile_t   : scalarset(TILES);
  way_t    : 0 .. WAYS - 1;
  pick_t   : 0 .. WAYS;

  -- An operation in flight from the tracker's point of view. Loads of a line
  -- are only live while no store of it is, and a store only alone.
  client_state_t : enum {
    IDLE, LOAD_ASK, LOAD_WAIT, LOAD_DONE, LOAD_CLOSE, LOAD_CLOSING,
    STORE_ASK, STORE_WAIT
  };

  client_rec_t : record
    state : client_state_t;
    tile  : tile_t;
    probe : boolean;  -- OPEN fill request not yet served
  end;

  kind_t : enum { K_LOOKUP, K_CLOSE, K_FREE, K_PROBE };

  -- A header version is tracked only as current or stale.
  stage_rec_t : record
    valid  : boolean;
    kind   : kind_t;          -- K_FREE is a load's CLOSE
    client : client_t;
    tile   : tile_t;
    tag    : array [way_t] of tile_t;   -- SRAM output of the read
    fresh  : array [way_t] of boolean;
  end;

  write_rec_t : record
    valid : boolean;
    way   : way_t;
    tile  : tile_t;
    fresh : boolean;
  end;

  fill_state_t : enum { FB_IDLE, FB_WAIT_WB, FB_READ, FB_DATA };

  fill_rec_t : record
    state   : fill_state_t;
    tile    : tile_t;
    fresh   : boolean;
    waiting : array [client_t] of boolean;
  end;

  wb_state_t : enum { WB_EMPTY, WB_DATA, WB_WAIT_B };

  wb_rec_t : record
    state : wb_state_t;
    tile  : tile_t;
    fresh : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  client    : array [client_t] of client_rec_t;

  -- SRAMs, one set
  tag       : array [way_t] of tile_t;
  data      : array [way_t] of boolean;

  -- flops
  valid     : array [way_t] of boolean;
  dirty     : array [way_t] of boolean;
  reserved  : array [way_t] of boolean;
  victim    : way_t;
  owner     : array [way_t] of tile_t;      -- line of a valid way, for checking
  fill      : array [way_t] of fill_rec_t;  -- the fill of a reserved way
  wb        : wb_rec_t;

  -- pipeline
  compare   : stage_rec_t;
  write     : write_rec_t;
  retry     : array [0 .. 1] of stage_rec_t;  -- requests that found no victim

  memory    : array [tile_t] of boolean;

-- =============================================================================
-- Functions
-- =============================================================================

procedure clear_stage(var s: stage_rec_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.client;
  undefine s.tile;
  undefine s.tag;
  undefine s.fresh;
end;

procedure clear_fill(w: way_t);
begin
  fill[w].state := FB_IDLE;
  undefine fill[w].tile;
  undefine fill[w].fresh;
  for c: client_t do
    fill[w].waiting[c] := false;
  end;
end;

procedure deliver_line(c: client_t; fresh: boolean);
begin
  assert client[c].state = LOAD_WAIT "LINE not expected";
  assert fresh "stale header line";
  client[c].state := LOAD_DONE;
end;

procedure push_retry(s: stage_rec_t);
begin
  if retry[0].valid then
    assert !retry[1].valid "replay buffer overrun";
    retry[1] := s;
  else
    retry[0] := s;
  end;
end;

-- Victim order: an invalid way, then the replacement way, then the other.
-- A reserved way is never chosen, and a dirty victim needs the write-back
-- buffer.
function holds(s: stage_rec_t; x: way_t): boolean;
begin
  return !isundefined(s.tag[x]) & s.tag[x] = s.tile;
end;

function choose_victim(): pick_t;
var
  pick : pick_t;
begin
  pick := WAYS;
  for w: way_t do
    if pick = WAYS & !valid[w] & !reserved[w] then
      pick := w;
    end;
  end;
  if pick = WAYS & !reserved[victim] then
    pick := victim;
  end;
  if pick = WAYS & !reserved[1 - victim] then
    pick := 1 - victim;
  end;
  if pick != WAYS then
    if valid[pick] & dirty[pick] & wb.state != WB_EMPTY then
      pick := WAYS;
    end;
  end;
  return pick;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for c: client_t do
    client[c].state := IDLE;
    undefine client[c].tile;
    client[c].probe := false;
  end;
  undefine tag;
  undefine data;
  undefine owner;
  for w: way_t do
    valid[w] := false;
    dirty[w] := false;
    reserved[w] := false;
    clear_fill(w);
  end;
  victim := 0;
  wb.state := WB_EMPTY;
  undefine wb.tile;
  undefine wb.fresh;
  clear_stage(compare);
  clear_stage(retry[0]);
  clear_stage(retry[1]);
  write.valid := false;
  undefine write.way;
  undefine write.tile;
  undefine write.fresh;
  for t: tile_t do
    memory[t] := true;
  end;
end;

-- =============================================================================
-- Tracker side
-- =============================================================================

ruleset c: client_t; t: tile_t do
  rule "load gets GO"
    client[c].state = IDLE
    & forall d: client_t do
        client[d].state = IDLE | client[d].tile != t
        | (client[d].state != STORE_ASK & client[d].state != STORE_WAIT)
      end
  ==>
  begin
    client[c].state := LOAD_ASK;
    client[c].tile := t;
    client[c].probe := true;
  end;

  -- The load's block reads are done and it sends CLOSE.
  rule "load done"
    client[c].state = LOAD_DONE & client[c].tile = t
  ==>
  begin
    client[c].state := LOAD_CLOSE;
  end;

  -- Every copy of the line becomes stale when a newer store owns it.
  rule "store gets GO"
    client[c].state = IDLE
    & forall d: client_t do client[d].state = IDLE | client[d].tile != t end
  ==>
  begin
    client[c].state := STORE_ASK;
    client[c].tile := t;
    client[c].probe := false;
    memory[t] := false;
    for w: way_t do
      if !isundefined(tag[w]) then
        if tag[w] = t then
          data[w] := false;
        end;
      end;
      if compare.valid then
        if !isundefined(compare.tag[w]) & compare.tag[w] = t then
          compare.fresh[w] := false;
        end;
      end;
      for k: 0 .. 1 do
        if retry[k].valid then
          if !isundefined(retry[k].tag[w]) & retry[k].tag[w] = t then
            retry[k].fresh[w] := false;
          end;
        end;
      end;
      if fill[w].state = FB_DATA & fill[w].tile = t then
        fill[w].fresh := false;
      end;
    end;
    if wb.state != WB_EMPTY then
      if wb.tile = t then
        wb.fresh := false;
      end;
    end;
  end;
end;

-- =============================================================================
-- Clock
-- =============================================================================

-- One rule per cycle. The parameters are this cycle's inputs: which client
-- offers its request, which fill gets its R and whether the write-back gets
-- its B.
ruleset offer: 0 .. CLIENTS; use_probe: boolean; r_way: pick_t; b_back: boolean do
  rule "cycle"
    (offer = CLIENTS & !use_probe
     | offer != CLIENTS & use_probe & client[offer].probe
     | offer != CLIENTS & !use_probe
       & (client[offer].state = LOAD_ASK | client[offer].state = LOAD_CLOSE
          | client[offer].state = STORE_ASK))
    & (r_way = WAYS | fill[r_way].state = FB_READ)
    & (!b_back | wb.state = WB_WAIT_B)
  ==>
  var
    port_busy  : boolean;
    fill_write : pick_t;
    waiting    : array [client_t] of boolean;
    s          : stage_rec_t;
    hit        : pick_t;
    w          : pick_t;
    joined     : pick_t;
    close_cmp  : boolean;
    next_write : write_rec_t;
    next_stage : stage_rec_t;
    old_retry  : boolean;
  begin
    old_retry := retry[0].valid;
    port_busy := write.valid;
    close_cmp := compare.valid & compare.kind = K_CLOSE;
    next_write.valid := false;
    undefine next_write.way;
    undefine next_write.tile;
    undefine next_write.fresh;

    -- Fill write choice, from the state at the start of the cycle
    fill_write := WAYS;
    if !port_busy then
      for x: way_t do
        if fill_write = WAYS & fill[x].state = FB_DATA
           & (VARIANT = 2 | !compare.valid) then
          fill_write := x;
        end;
      end;
    end;
    if fill_write != WAYS then
      port_busy := true;
      for c: client_t do
        waiting[c] := fill[fill_write].waiting[c];
      end;
    end;

    -- Write stage: a store CLOSE writes tag and data
    if write.valid then
      tag[write.way] := write.tile;
      data[write.way] := write.fresh;
    end;

    -- Compare stage: tags and data from the SRAM read, state from flops
    if compare.valid then
      s := compare;
      for x: way_t do
        if valid[x] then
          assert !isundefined(s.tag[x]) & s.tag[x] = owner[x]
            "tag read before its write";
        end;
      end;
      hit := WAYS;
      for x: way_t do
        if valid[x] & holds(s, x) then
          hit := x;
        end;
      end;
      joined := WAYS;
      for x: way_t do
        if fill[x].state != FB_IDLE & fill[x].tile = s.tile then
          joined := x;
        end;
      end;

      if s.kind = K_LOOKUP then
        if hit != WAYS then
          deliver_line(s.client, s.fresh[hit]);
        elsif joined != WAYS then
          fill[joined].waiting[s.client] := true;
        else
          w := choose_victim();
          if w = WAYS then
            push_retry(s);
          else
            if valid[w] & dirty[w] then
              wb.state := WB_DATA;
              wb.tile := s.tag[w];
              wb.fresh := s.fresh[w];
            end;
            valid[w] := false;
            dirty[w] := false;
            reserved[w] := true;
            undefine owner[w];
            victim := 1 - w;
            fill[w].state := FB_WAIT_WB;
            fill[w].tile := s.tile;
            fill[w].waiting[s.client] := true;
          end;
        end;

      elsif s.kind = K_PROBE then
        if hit = WAYS & joined = WAYS then
          w := choose_victim();
          if w != WAYS then
            if valid[w] & dirty[w] then
              wb.state := WB_DATA;
              wb.tile := s.tag[w];
              wb.fresh := s.fresh[w];
            end;
            valid[w] := false;
            dirty[w] := false;
            reserved[w] := true;
            undefine owner[w];
            victim := 1 - w;
            fill[w].state := FB_WAIT_WB;
            fill[w].tile := s.tile;
          end;
        end;

      elsif s.kind = K_FREE then
        client[s.client].state := IDLE;
        undefine client[s.client].tile;
        client[s.client].probe := false;

      else
        -- store CLOSE: the tracker keeps it away from a fill of its line
        assert joined = WAYS "store CLOSE meets a fill of its line";
        if hit != WAYS then
          w := hit;
        else
          w := choose_victim();
        end;
        if w = WAYS then
          push_retry(s);
        else
          if hit = WAYS & valid[w] & dirty[w] then
            wb.state := WB_DATA;
            wb.tile := s.tag[w];
            wb.fresh := s.fresh[w];
          end;
          if hit = WAYS then
            victim := 1 - w;
          end;
          valid[w] := true;
          dirty[w] := true;
          owner[w] := s.tile;
          next_write.valid := true;
          next_write.way := w;
          next_write.tile := s.tile;
          next_write.fresh := true;
          client[s.client].state := IDLE;
          undefine client[s.client].tile;
        end;
      end;
    end;

    -- Fill write: tag and data, flops, LINE to the waiting LOOKUPs
    if fill_write != WAYS then
      tag[fill_write] := fill[fill_write].tile;
      data[fill_write] := fill[fill_write].fresh;
      valid[fill_write] := true;
      owner[fill_write] := fill[fill_write].tile;
      dirty[fill_write] := false;
      reserved[fill_write] := false;
      for c: client_t do
        if waiting[c] then
          deliver_line(c, fill[fill_write].fresh);
        end;
      end;
      for c: client_t do
        assert !(fill[fill_write].waiting[c] & !waiting[c])
          "LOOKUP joined a fill in the cycle it was written";
      end;
      clear_fill(fill_write);
    end;

    -- Read stage: the request drives the SRAM address directly. Replays
    -- go first, and no new request is taken while one waits.
    clear_stage(next_stage);
    if !port_busy
       & (VARIANT = 1 | !close_cmp)
       & (forall x: way_t do fill[x].state != FB_DATA end) then
      if old_retry then
        next_stage := retry[0];
        retry[0] := retry[1];
        clear_stage(retry[1]);
      elsif offer != CLIENTS then
        next_stage.valid := true;
        next_stage.client := offer;
        next_stage.tile := client[offer].tile;
        if use_probe then
          next_stage.kind := K_PROBE;
        elsif client[offer].state = LOAD_ASK then
          next_stage.kind := K_LOOKUP;
          client[offer].state := LOAD_WAIT;
        elsif client[offer].state = LOAD_CLOSE then
          next_stage.kind := K_FREE;
          client[offer].state := LOAD_CLOSING;
        else
          next_stage.kind := K_CLOSE;
          client[offer].state := STORE_WAIT;
        end;
        client[offer].probe := false;
      end;
      if next_stage.valid then
        for x: way_t do
          if isundefined(tag[x]) then
            undefine next_stage.tag[x];
            undefine next_stage.fresh[x];
          else
            next_stage.tag[x] := tag[x];
            next_stage.fresh[x] := data[x];
          end;
        end;
      end;
    end;
    compare := next_stage;
    write := next_write;

    -- L2 side: AR waits for the B of a write-back of its line
    for x: way_t do
      if fill[x].state = FB_WAIT_WB
         & !(wb.state != WB_EMPTY & wb.tile = fill[x].tile) then
        fill[x].state := FB_READ;
      elsif x = r_way & fill[x].state = FB_READ then
        fill[x].state := FB_DATA;
        fill[x].fresh := memory[fill[x].tile];
      end;
    end;
    if b_back then
      wb.state := WB_EMPTY;
      undefine wb.tile;
      undefine wb.fresh;
    elsif wb.state = WB_DATA then
      memory[wb.tile] := wb.fresh;
      wb.state := WB_WAIT_B;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one way per line"
  forall v: way_t do forall x: way_t do
    (v != x & valid[v] & valid[x] & !write.valid & !isundefined(tag[v])
     & !isundefined(tag[x])) -> tag[v] != tag[x]
  end end;

invariant "a reserved way has its fill"
  forall w: way_t do reserved[w] = (fill[w].state != FB_IDLE) end;

cover "write-back pending while a fill of its line waits"
  exists w: way_t do
    fill[w].state = FB_WAIT_WB & wb.state != WB_EMPTY & wb.tile = fill[w].tile
  end;

cover "store CLOSE write beside a fill write"
  write.valid & exists w: way_t do fill[w].state = FB_DATA end;

liveness "every operation can finish"
  forall c: client_t do client[c].state = IDLE end;
