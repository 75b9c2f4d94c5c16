-- -----------------------------------------------------------------------------
-- zsa_lookup.m : header lookup pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and variants
-- =============================================================================

const
  CLIENTS  : 3;
  TILES    : 3;
  WAYS     : 2;
  FILLS    : 2;

  -- 1 the response port may stall: an R beat holds a LINE in the top, and
  --   GO and FREE messages of other entries take the port
  STALLS   : 1;

  -- 1 a load's OPEN marks a fill probe
  PROBES   : 1;

  -- 1 check that every operation can finish, which costs a long pass over
  --   the states after the search
  PROGRESS : 1;

  -- 0 the design as built
  -- 1 no read-free cycle after a store CLOSE's read
  -- 2 a written fill buffer is released while a LOOKUP of its line compares
  -- 3 a LOOKUP hit that finds the response port full is dropped
  -- 4 the port is opened from the replay count before this cycle's push
  VARIANT  : 0;

type
  client_t : 0 .. CLIENTS - 1;
  pick_c_t : 0 .. CLIENTS;
  tile_t   : scalarset(TILES);
  way_t    : 0 .. WAYS - 1;
  pick_t   : 0 .. WAYS;
  fill_t   : 0 .. FILLS - 1;
  pick_f_t : 0 .. FILLS;
  count_t  : 0 .. 2;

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
    valid  : boolean;
    way    : way_t;
    tile   : tile_t;
    client : client_t;
  end;

  -- A request register of the top or the header holds a client's request,
  -- whose kind follows from the client's state.
  slot_rec_t : record
    valid  : boolean;
    client : client_t;
  end;

  -- A LINE on the response path; MESSAGE stands for GO and FREE traffic.
  response_kind_t : enum { R_LINE, R_MESSAGE };

  response_rec_t : record
    valid  : boolean;
    kind   : response_kind_t;
    client : client_t;
    fresh  : boolean;
  end;

  fill_state_t : enum { FB_IDLE, FB_WAIT_WB, FB_READ, FB_DATA, FB_WRITTEN };

  fill_rec_t : record
    state   : fill_state_t;
    tile    : tile_t;
    way     : way_t;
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
  client      : array [client_t] of client_rec_t;

  -- SRAMs, one set
  tag         : array [way_t] of tile_t;
  data        : array [way_t] of boolean;

  -- set state flops
  valid       : array [way_t] of boolean;
  dirty       : array [way_t] of boolean;
  victim      : way_t;
  owner       : array [way_t] of tile_t;      -- line of a valid way, for checking
  fill        : array [fill_t] of fill_rec_t;
  wb          : wb_rec_t;

  -- top: header request arbiter output
  top_request : slot_rec_t;

  -- header request register and its registered controls
  request     : slot_rec_t;
  req_ready   : boolean;
  read_open   : boolean;
  close_held  : boolean;

  -- pipeline
  compare     : stage_rec_t;
  write       : write_rec_t;
  replay      : array [0 .. 1] of slot_rec_t;  -- head in entry 0
  alt_turn    : boolean;

  -- response: header skid and output registers, top hold register
  skid        : response_rec_t;
  output      : response_rec_t;
  hold        : response_rec_t;

  memory      : array [tile_t] of boolean;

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

procedure clear_slot(var s: slot_rec_t);
begin
  s.valid := false;
  undefine s.client;
end;

procedure clear_response(var r: response_rec_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.client;
  undefine r.fresh;
end;

procedure clear_fill(f: fill_t);
begin
  fill[f].state := FB_IDLE;
  undefine fill[f].tile;
  undefine fill[f].way;
  undefine fill[f].fresh;
  for c: client_t do
    fill[f].waiting[c] := false;
  end;
end;

procedure deliver_line(c: client_t; fresh: boolean);
begin
  assert client[c].state = LOAD_WAIT "LINE not expected";
  assert fresh "stale header line";
  client[c].state := LOAD_DONE;
end;

function replay_count(): count_t;
begin
  if replay[1].valid then
    return 2;
  elsif replay[0].valid then
    return 1;
  end;
  return 0;
end;

function reserved(w: way_t): boolean;
begin
  return exists f: fill_t do
    fill[f].state != FB_IDLE & fill[f].state != FB_WRITTEN & fill[f].way = w
  end;
end;

function holds(s: stage_rec_t; x: way_t): boolean;
begin
  return !isundefined(s.tag[x]) & s.tag[x] = s.tile;
end;

-- Victim order: an invalid way, then the replacement way, then the other.
-- A reserved way is never chosen, and a dirty victim needs the write-back
-- buffer.
function choose_victim(): pick_t;
var
  pick : pick_t;
begin
  pick := WAYS;
  for w: way_t do
    if pick = WAYS & !valid[w] & !reserved(w) then
      pick := w;
    end;
  end;
  if pick = WAYS & !reserved(victim) then
    pick := victim;
  end;
  if pick = WAYS & !reserved(1 - victim) then
    pick := 1 - victim;
  end;
  if pick != WAYS then
    if valid[pick] & dirty[pick] & wb.state != WB_EMPTY then
      pick := WAYS;
    end;
  end;
  return pick;
end;

function free_fill(): pick_f_t;
begin
  for f: fill_t do
    if fill[f].state = FB_IDLE then
      return f;
    end;
  end;
  return FILLS;
end;

-- A waiter of a written buffer, lowest client first
function line_waiter(): pick_c_t;
begin
  for c: client_t do
    if exists f: fill_t do fill[f].state = FB_WRITTEN & fill[f].waiting[c] end then
      return c;
    end;
  end;
  return CLIENTS;
end;

-- A request at the head of its channel's queue in the top
function head_waits(c: client_t): boolean;
begin
  return client[c].state = LOAD_ASK | client[c].state = LOAD_CLOSE
         | client[c].state = STORE_ASK;
end;

function lookup_in_compare(): boolean;
begin
  return compare.valid & compare.kind = K_LOOKUP;
end;

-- A client's request kind in a register follows from its state
function request_kind(c: client_t): kind_t;
begin
  if client[c].state = LOAD_WAIT then
    return K_LOOKUP;
  elsif client[c].state = LOAD_CLOSING then
    return K_FREE;
  end;
  return K_CLOSE;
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
  end;
  for f: fill_t do
    clear_fill(f);
  end;
  victim := 0;
  wb.state := WB_EMPTY;
  undefine wb.tile;
  undefine wb.fresh;
  clear_slot(top_request);
  clear_slot(request);
  req_ready := true;
  read_open := true;
  close_held := false;
  clear_stage(compare);
  write.valid := false;
  undefine write.way;
  undefine write.tile;
  undefine write.client;
  clear_slot(replay[0]);
  clear_slot(replay[1]);
  alt_turn := false;
  clear_response(skid);
  clear_response(output);
  clear_response(hold);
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
    client[c].probe := PROBES = 1;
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
    end;
    for f: fill_t do
      if (fill[f].state = FB_DATA | fill[f].state = FB_WRITTEN) & fill[f].tile = t then
        fill[f].fresh := false;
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

-- One rule per cycle. The parameters are this cycle's inputs: the head that
-- the top's arbiter grants (any waiting head, since heads arrive at any
-- time between cycles), whether the tracker sends a GO or FREE message,
-- which fill gets its R, whether the write-back gets its B, and whether an
-- R beat for the LINE's channel blocks it in the top. A marked probe is
-- offered in every cycle.
ruleset offer: pick_c_t; message_on: boolean;
        r_fill: pick_f_t; b_back: boolean; r_beat: boolean do
  rule "cycle"
    (offer = CLIENTS
     & !((!top_request.valid | req_ready)
         & exists c: client_t do head_waits(c) end)
     | offer != CLIENTS & (!top_request.valid | req_ready) & head_waits(offer))
    & (!message_on
       | STALLS = 1 & !skid.valid & !lookup_in_compare()
         & line_waiter() = CLIENTS)
    & (r_fill = FILLS | fill[r_fill].state = FB_READ)
    & (!b_back | wb.state = WB_WAIT_B)
    & (!r_beat | STALLS = 1 & (hold.valid | output.valid & output.kind = R_LINE))
  ==>
  var
    close_compare  : boolean;
    fill_write     : pick_f_t;
    read_free      : boolean;
    line_slot      : boolean;
    send_ok        : boolean;
    count          : count_t;
    head_store     : boolean;
    replay_take    : boolean;
    probe_client   : pick_c_t;
    probe_on       : boolean;
    probe_take     : boolean;
    read_take      : boolean;
    take           : boolean;
    take_store     : boolean;
    read_take_store: boolean;
    push           : response_rec_t;
    pushed         : boolean;
    replay_push    : boolean;
    matched        : pick_f_t;
    waiter         : pick_c_t;
    fill_wait_next : boolean;
    alt_turn_next  : boolean;
    port_open      : boolean;
    count_next     : count_t;
    read_open_next : boolean;
    request_next   : slot_rec_t;
    close_held_next: boolean;
    out_load       : boolean;
    line_pending   : boolean;
    line           : response_rec_t;
    s              : stage_rec_t;
    hit            : pick_t;
    w              : pick_t;
    f              : pick_f_t;
    next_write     : write_rec_t;
    next_stage     : stage_rec_t;
    write_now      : boolean;
    read_kind      : kind_t;
    head_client    : client_t;
    head_kind      : kind_t;
    idle_buffer    : array [fill_t] of boolean;
  begin
    -- Start-of-cycle controls
    close_compare := compare.valid & compare.kind = K_CLOSE;
    line_slot     := lookup_in_compare();
    send_ok       := !skid.valid;
    count         := replay_count();
    write_now     := write.valid;
    waiter        := line_waiter();
    undefine read_kind;
    undefine head_client;
    undefine head_kind;
    head_store    := false;
    if replay[0].valid then
      head_client := replay[0].client;
      head_kind   := request_kind(head_client);
      head_store  := head_kind = K_CLOSE;
    end;
    if request.valid then
      read_kind := request_kind(request.client);
    end;
    clear_response(push);
    pushed      := false;
    replay_push := false;
    matched     := FILLS;

    -- Written buffers whose waiters have all had their LINE
    for x: fill_t do
      idle_buffer[x] := fill[x].state = FB_WRITTEN
                        & !exists c: client_t do fill[x].waiting[c] end;
    end;

    -- The fill to write was chosen a cycle ahead
    fill_write := FILLS;
    for x: fill_t do
      if fill_write = FILLS & fill[x].state = FB_DATA then
        fill_write := x;
      end;
    end;

    -- Issue: cycles with read_open low belong to the internal sources
    read_take := request.valid & read_open;
    read_free := !read_open & !write.valid & !close_compare & fill_write = FILLS;
    if VARIANT = 1 then
      read_free := !read_open & !write.valid & fill_write = FILLS;
    end;
    replay_take := read_free & count != 0 & !line_slot & (head_store | send_ok);
    probe_on := exists c: client_t do client[c].probe end;
    probe_client := CLIENTS;
    if probe_on then
      for c: client_t do
        if probe_client = CLIENTS & client[c].probe then
          probe_client := c;
        end;
      end;
    end;
    probe_take := read_free & count = 0 & probe_client != CLIENTS;
    read_take_store := read_take & read_kind = K_CLOSE;

    -- One SRAM port: no read beside a write
    assert !(read_open & (write.valid | fill_write != FILLS))
      "SRAM read open in a write cycle";
    assert !(read_take_store & (close_compare | write.valid | head_store
                                | replay[1].valid
                                  & client[replay[1].client].state = STORE_WAIT))
      "store CLOSE read while another holds the close data";

    -- Write stage: a store CLOSE writes tag and data and frees its entry
    next_write.valid := false;
    undefine next_write.way;
    undefine next_write.tile;
    undefine next_write.client;
    if write_now then
      tag[write.way] := write.tile;
      data[write.way] := true;
      assert client[write.client].state = STORE_WAIT "store CLOSE written twice";
      client[write.client].state := IDLE;
      undefine client[write.client].tile;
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
      for x: fill_t do
        if fill[x].state != FB_IDLE & fill[x].tile = s.tile then
          matched := x;
        end;
      end;

      if s.kind = K_LOOKUP | s.kind = K_PROBE then
        if s.kind = K_LOOKUP then
          client[s.client].probe := false;
        end;
        if hit != WAYS then
          if s.kind = K_LOOKUP then
            if send_ok then
              push.valid := true;
              push.kind := R_LINE;
              push.client := s.client;
              push.fresh := s.fresh[hit];
              pushed := true;
            elsif VARIANT != 3 then
              replay_push := true;
            end;
          end;
        elsif matched != FILLS then
          if s.kind = K_LOOKUP then
            fill[matched].waiting[s.client] := true;
          end;
        else
          w := choose_victim();
          f := free_fill();
          if w != WAYS & f != FILLS then
            if valid[w] & dirty[w] then
              wb.state := WB_DATA;
              wb.tile := s.tag[w];
              wb.fresh := s.fresh[w];
            end;
            valid[w] := false;
            dirty[w] := false;
            undefine owner[w];
            victim := 1 - w;
            fill[f].state := FB_WAIT_WB;
            fill[f].tile := s.tile;
            fill[f].way := w;
            if s.kind = K_LOOKUP then
              fill[f].waiting[s.client] := true;
            end;
          elsif s.kind = K_LOOKUP then
            replay_push := true;
          end;
        end;

      elsif s.kind = K_FREE then
        client[s.client].state := IDLE;
        undefine client[s.client].tile;
        client[s.client].probe := false;

      else
        -- store CLOSE: the tracker keeps it away from a fill of its line
        assert matched = FILLS "store CLOSE meets a fill of its line";
        if hit != WAYS then
          w := hit;
        else
          w := choose_victim();
        end;
        if w = WAYS then
          replay_push := true;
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
          next_write.client := s.client;
        end;
      end;
    end;

    -- Fill buffers: a written buffer is released once it has no waiter and
    -- no LOOKUP of its line compares, which may join it
    for x: fill_t do
      if idle_buffer[x] & (VARIANT = 2 | !(line_slot & matched = x)) then
        clear_fill(x);
      end;
    end;

    -- Fill write: tag, data and valid; LINE then goes to the waiters
    if fill_write != FILLS & !read_open & !write_now
       & !compare.valid then
      w := fill[fill_write].way;
      tag[w] := fill[fill_write].tile;
      data[w] := fill[fill_write].fresh;
      valid[w] := true;
      dirty[w] := false;
      owner[w] := fill[fill_write].tile;
      fill[fill_write].state := FB_WRITTEN;
    end;

    -- Response sources: a LOOKUP in the compare stage keeps the slot, then
    -- fill LINEs, then messages
    if !pushed & send_ok & !line_slot then
      if waiter != CLIENTS then
        for x: fill_t do
          if fill[x].state = FB_WRITTEN & fill[x].waiting[waiter] then
            push.valid := true;
            push.kind := R_LINE;
            push.client := waiter;
            push.fresh := fill[x].fresh;
            fill[x].waiting[waiter] := false;
          end;
        end;
        pushed := true;
      elsif message_on then
        push.valid := true;
        push.kind := R_MESSAGE;
        pushed := true;
      end;
    end;

    -- Top response router: a LINE that meets an R beat of its channel waits
    -- in the hold register, and the header's port stops meanwhile
    line_pending := hold.valid | output.valid & !hold.valid & output.kind = R_LINE;
    if hold.valid then
      line := hold;
    else
      line := output;
    end;
    out_load := !output.valid | !hold.valid;
    if line_pending & !r_beat then
      deliver_line(line.client, line.fresh);
    end;
    if line_pending & r_beat then
      hold := line;
    else
      clear_response(hold);
    end;

    -- Header skid and output registers
    if out_load then
      if skid.valid then
        output := skid;
      elsif pushed then
        output := push;
      else
        clear_response(output);
      end;
      clear_response(skid);
    elsif pushed then
      assert !skid.valid "header response sent while the skid register is full";
      skid := push;
    end;

    -- Replay buffer, head first
    if replay_take then
      replay[0] := replay[1];
      clear_slot(replay[1]);
    end;
    if replay_push then
      assert !replay[1].valid "replay buffer overrun";
      if replay[0].valid then
        replay[1].valid := true;
        replay[1].client := s.client;
      else
        replay[0].valid := true;
        replay[0].client := s.client;
      end;
    end;
    count_next := replay_count();

    -- Read stage: the SRAMs take the request register, a replay or a probe
    clear_stage(next_stage);
    if read_take then
      next_stage.valid := true;
      next_stage.client := request.client;
      next_stage.kind := read_kind;
    elsif replay_take then
      next_stage.valid := true;
      next_stage.client := head_client;
      next_stage.kind := head_kind;
    elsif probe_take then
      next_stage.valid := true;
      next_stage.client := probe_client;
      next_stage.kind := K_PROBE;
      client[probe_client].probe := false;
    end;
    if next_stage.valid then
      assert !write_now & fill_write = FILLS "SRAM read beside a write";
      next_stage.tile := client[next_stage.client].tile;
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
    compare := next_stage;
    write := next_write;

    -- L2 side: AR waits for the B of a write-back of its line
    fill_wait_next := false;
    for x: fill_t do
      if fill[x].state = FB_WAIT_WB
         & !(wb.state != WB_EMPTY & wb.tile = fill[x].tile) then
        fill[x].state := FB_READ;
      elsif x = r_fill & fill[x].state = FB_READ then
        fill[x].state := FB_DATA;
        fill[x].fresh := memory[fill[x].tile];
      end;
      if fill[x].state = FB_DATA then
        fill_wait_next := true;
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

    -- Port for the next cycle, decided from this cycle's state
    alt_turn_next := probe_client != CLIENTS & !probe_take & !alt_turn;
    if VARIANT = 4 then
      count_next := count;
    end;
    port_open := !(replay_take & head_store) & !close_compare
                 & !fill_wait_next & count_next = 0 & !alt_turn_next;
    read_open_next := port_open;
    if VARIANT != 1 then
      read_open_next := port_open & !read_take_store;
    end;

    -- Header request register and ready
    take := top_request.valid & req_ready;
    take_store := take & client[top_request.client].state = STORE_WAIT;
    assert !(take & request.valid & !read_open)
      "header request register overwritten before it was read";
    assert !(take_store & close_held)
      "store CLOSE taken while another holds the close data";
    if take then
      request_next := top_request;
    elsif request.valid & !read_open then
      request_next := request;
    else
      clear_slot(request_next);
    end;
    close_held_next := take_store | close_held & !write_now;
    req_ready := (!request_next.valid | read_open_next) & !close_held_next;
    request := request_next;
    read_open := read_open_next;
    close_held := close_held_next;
    alt_turn := alt_turn_next;

    -- Top request register, refilled in the cycle the header takes it
    if !top_request.valid | take then
      if offer = CLIENTS then
        clear_slot(top_request);
      else
        top_request.valid := true;
        top_request.client := offer;
        switch client[offer].state
        case LOAD_ASK:
          client[offer].state := LOAD_WAIT;
        case LOAD_CLOSE:
          client[offer].state := LOAD_CLOSING;
        else
          client[offer].state := STORE_WAIT;
        end;
      end;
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

invariant "a reserved way is invalid"
  forall w: way_t do reserved(w) -> !valid[w] end;

invariant "one unwritten fill per way and one buffer per line"
  forall f: fill_t do forall g: fill_t do
    (f != g & fill[f].state != FB_IDLE & fill[g].state != FB_IDLE)
    -> (fill[f].tile != fill[g].tile
        & (fill[f].way != fill[g].way
           | fill[f].state = FB_WRITTEN | fill[g].state = FB_WRITTEN))
  end end;

-- Every request in flight is held in exactly one place
invariant "request neither lost nor doubled"
  forall c: client_t do
    (client[c].state = LOAD_WAIT | client[c].state = LOAD_CLOSING
     | client[c].state = STORE_WAIT)
    ->
    (  (top_request.valid & top_request.client = c ? 1 : 0)
     + (request.valid & request.client = c ? 1 : 0)
     + (compare.valid & compare.kind != K_PROBE & compare.client = c ? 1 : 0)
     + (write.valid & write.client = c ? 1 : 0)
     + (replay[0].valid & replay[0].client = c ? 1 : 0)
     + (replay[1].valid & replay[1].client = c ? 1 : 0)
     + (exists f: fill_t do fill[f].waiting[c] end ? 1 : 0)
     + (skid.valid & skid.kind = R_LINE & skid.client = c ? 1 : 0)
     + (output.valid & output.kind = R_LINE & output.client = c ? 1 : 0)
     + (hold.valid & hold.client = c ? 1 : 0)) = 1
  end;

invariant "ready only with room"
  req_ready -> (!request.valid | read_open) & !close_held;

cover "write-back pending while a fill of its line waits"
  exists f: fill_t do
    fill[f].state = FB_WAIT_WB & wb.state != WB_EMPTY & wb.tile = fill[f].tile
  end;

cover "store CLOSE write beside a fill write"
  write.valid & exists f: fill_t do fill[f].state = FB_DATA end;

-- Only a stalling response port can replay a hit
cover "LOOKUP hit replayed for a full response port"
  STALLS = 0
  | replay[0].valid & client[replay[0].client].state = LOAD_WAIT & skid.valid;

cover "both replay entries held"
  replay[1].valid;

cover "request waits in the request register"
  request.valid & !read_open & top_request.valid;

-- Two requests cannot stall the LINE of a written fill behind a LOOKUP
cover "LOOKUP compares while a written fill still answers"
  CLIENTS < 3
  | exists f: fill_t do
    fill[f].state = FB_WRITTEN & exists c: client_t do fill[f].waiting[c] end
  end & lookup_in_compare();

liveness "every operation can finish"
  PROGRESS = 0 | forall c: client_t do client[c].state = IDLE end;
