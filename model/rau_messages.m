-- ----------------------------------------------------------------------------
-- rau_messages.m
-- Combining protocol messages, resets and credit links
-- ----------------------------------------------------------------------------
--
-- Two tags of one beat each, two lanes, two sectors of one word, add modulo 4
-- (lane l adds l + 1). Two entries close at two passes, which is the most an
-- entry can take with two tags. Three rows, one response slot, two egress
-- credits. Each side may reset once, chosen at the start state.
--
-- The link signals are sampled at the pins, so each side sees the other's
-- level and pulses in the order they were sent. The model keeps that order by
-- letting a side send a pulse only after the other has sampled its active
-- level. A reset lasts long enough for the other side to sample it.
--
-- Left out: sort, pipeline timing, bank conflicts and the write buffer (the
-- walk never waits on a row), and the register port.

const
  TAGS    : 2;
  LANES   : 2;
  SECTORS : 2;
  ENTRIES : 2;
  ROWS    : 3;
  SLOTS   : 1;
  CREDITS : 2;
  LIMIT   : 2;
  MODULUS : 4;

type
  tag_t    : scalarset(TAGS);
  lane_t   : 0..LANES-1;
  sector_t : 0..SECTORS-1;
  entry_t  : scalarset(ENTRIES);
  row_t    : scalarset(ROWS);
  value_t  : 0..MODULUS-1;
  slot_t   : 0..SLOTS-1;
  lanes_t  : array [lane_t] of boolean;
  state_t  : enum { FREE, OPEN, CLOSED };

  entry_r : record
    state     : state_t;
    sector    : sector_t;
    count     : 1..LIMIT;
    last_row  : row_t;
    first_row : row_t;
    vector    : value_t;
    ghost_sum : value_t;
  end;

  row_r : record
    used   : boolean;
    tag    : tag_t;
    lanes  : lanes_t;
    prefix : array [lane_t] of value_t;
    prev   : row_t;
    first  : boolean;
  end;

  response_r : record
    id  : row_t;
    old : value_t;
  end;

  walk_r : record
    valid : boolean;
    row   : row_t;
    old   : value_t;
    failed : boolean;
  end;

  pending_r : record
    valid : boolean;
    old   : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- requester, with the expected value of each lane
  busy         : array [tag_t] of lanes_t;
  expected     : array [tag_t] of array [lane_t] of value_t;
  ghost_first  : array [tag_t] of array [lane_t] of row_t;
  ghost_before : array [tag_t] of array [lane_t] of value_t;

  -- unit
  in_reset     : boolean;
  seen_rsp     : boolean;
  split_valid  : boolean;
  split_tag    : tag_t;
  split_lanes  : lanes_t;
  split_sector : array [lane_t] of sector_t;
  table        : array [entry_t] of entry_r;
  rows         : array [row_t] of row_r;
  credits      : 0..CREDITS;
  outstanding  : array [row_t] of boolean;
  retiring     : array [row_t] of boolean;
  buffer       : array [slot_t] of response_r;
  buffered     : 0..SLOTS;
  granted      : 0..SLOTS;
  walk         : walk_r;

  -- transaction layer and remote memory
  layer_active : boolean;
  seen_rop     : boolean;
  room         : 0..CREDITS;
  pending      : array [row_t] of pending_r;
  slot_credits : 0..SLOTS;
  memory       : array [sector_t] of value_t;

  -- reset budget
  core_resets  : 0..1;
  layer_resets : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure ClearLane(t : tag_t; l : lane_t);
begin
  busy[t][l] := false;
  undefine expected[t][l];
  undefine ghost_first[t][l];
  undefine ghost_before[t][l];
end;

procedure ClearUnit();
begin
  split_valid := false;
  undefine split_tag;
  undefine split_lanes;
  undefine split_sector;
  for e : entry_t do
    undefine table[e];
    table[e].state := FREE;
  endfor;
  for r : row_t do
    undefine rows[r];
    rows[r].used := false;
    outstanding[r] := false;
    retiring[r] := false;
  endfor;
  credits := 0;
  undefine buffer;
  buffered := 0;
  granted := 0;
  undefine walk;
  walk.valid := false;
end;

procedure ClearLayer();
begin
  for r : row_t do
    undefine pending[r];
    pending[r].valid := false;
  endfor;
  room := CREDITS;
  slot_credits := 0;
end;

function TagBusy(t : tag_t) : boolean;
begin
  return exists l : lane_t do busy[t][l] endexists | (split_valid & split_tag = t);
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

ruleset core_budget : 0..1; layer_budget : 0..1 do
startstate "reset"
begin
  for t : tag_t do
    for l : lane_t do
      ClearLane(t, l);
    endfor;
  endfor;
  ClearUnit();
  in_reset := false;
  seen_rsp := false;
  ClearLayer();
  layer_active := true;
  seen_rop := true;
  for s : sector_t do memory[s] := 0; endfor;
  core_resets := core_budget;
  layer_resets := layer_budget;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Requester
-- ----------------------------------------------------------------------------

ruleset t : tag_t; mask : 1..3; s0 : sector_t; s1 : sector_t do
rule "beat accepted"
  !in_reset & !split_valid & !TagBusy(t)
==>
begin
  split_valid := true;
  split_tag := t;
  undefine split_sector;
  for l : lane_t do
    split_lanes[l] := (mask / (l + 1)) % 2 = 1;
    busy[t][l] := split_lanes[l];
  endfor;
  if split_lanes[0] then split_sector[0] := s0; endif;
  if split_lanes[1] then split_sector[1] := s1; endif;
end;
endruleset;

-- Result of one pass, checked against the serial order the remote side saw
procedure Deliver(t : tag_t; lanes : lanes_t; r : row_t; old : value_t; failed : boolean);
begin
  for l : lane_t do
    if lanes[l] then
      assert busy[t][l] "lane answered twice or without a request";
      if !failed then
        assert !isundefined(expected[t][l]) "lane answered from an op the remote side never applied";
        assert (old + rows[r].prefix[l]) % MODULUS = expected[t][l] "lane value fits no serial order";
      endif;
      ClearLane(t, l);
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Combine: one pass per sector, ascending
-- ----------------------------------------------------------------------------

function PassSector() : sector_t;
var sector : sector_t;
begin
  sector := SECTORS - 1;
  for l : lane_t do
    if split_lanes[l] & split_sector[l] < sector then sector := split_sector[l]; endif;
  endfor;
  return sector;
end;

function Hits(e : entry_t) : boolean;
begin
  return table[e].state = OPEN & table[e].sector = PassSector();
end;

-- a pass waits for an entry and a row, any free one may be taken
ruleset row : row_t; e : entry_t do
rule "pass combined"
  !in_reset & split_valid & !rows[row].used
  & (Hits(e) | (table[e].state = FREE & !exists x : entry_t do Hits(x) endexists))
==>
var
  sector  : sector_t;
  hit     : boolean;
  running : value_t;
begin
  sector := PassSector();
  hit := Hits(e);

  assert !outstanding[row] & !retiring[row] "row taken while its op is in flight";
  rows[row].used := true;
  rows[row].tag := split_tag;
  undefine rows[row].prefix;
  if hit then
    running := table[e].vector;
    rows[row].prev := table[e].last_row;
    rows[row].first := false;
    table[e].count := table[e].count + 1;
  else
    running := 0;
    undefine rows[row].prev;
    rows[row].first := true;
    table[e].state := OPEN;
    table[e].sector := sector;
    table[e].count := 1;
    table[e].first_row := row;
  endif;

  if !hit then table[e].ghost_sum := 0; endif;
  for l : lane_t do
    rows[row].lanes[l] := split_lanes[l] & split_sector[l] = sector;
    if rows[row].lanes[l] then
      rows[row].prefix[l] := running;
      running := (running + l + 1) % MODULUS;
      ghost_first[split_tag][l] := table[e].first_row;
      ghost_before[split_tag][l] := table[e].ghost_sum;
      table[e].ghost_sum := (table[e].ghost_sum + l + 1) % MODULUS;
      split_lanes[l] := false;
      undefine split_sector[l];
    endif;
  endfor;
  table[e].vector := running;
  table[e].last_row := row;
  if table[e].count = LIMIT then table[e].state := CLOSED; endif;

  if forall l : lane_t do !split_lanes[l] endforall then
    split_valid := false;
    undefine split_tag;
    undefine split_lanes;
    undefine split_sector;
  endif;
end;
endruleset;

-- Age, or the oldest open entry while entries run short
ruleset e : entry_t do
rule "entry closed early"
  !in_reset & table[e].state = OPEN
==>
begin
  table[e].state := CLOSED;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Issue: one remote op per entry, with a credit
-- ----------------------------------------------------------------------------

ruleset e : entry_t do
rule "remote op sent"
  !in_reset & table[e].state = CLOSED & credits > 0
==>
var
  id  : row_t;
  old : value_t;
begin
  id := table[e].last_row;
  assert !outstanding[id] & !retiring[id] "op id used twice";
  assert !(exists s : slot_t do s < buffered & buffer[s].id = id endexists) "op id still in the response buffer";
  credits := credits - 1;
  outstanding[id] := true;

  -- the layer drops ops that reach it in reset
  if layer_active then
    assert !pending[id].valid "op id already pending at the layer";
    old := memory[table[e].sector];
    pending[id].valid := true;
    pending[id].old := old;
    memory[table[e].sector] := (old + table[e].vector) % MODULUS;
    for t : tag_t do
      for l : lane_t do
        if busy[t][l] & !isundefined(ghost_first[t][l]) then
          if ghost_first[t][l] = table[e].first_row & isundefined(expected[t][l]) then
            expected[t][l] := (old + ghost_before[t][l]) % MODULUS;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  undefine table[e];
  table[e].state := FREE;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Transaction layer
-- ----------------------------------------------------------------------------

rule "rop_credit pulse"
  layer_active & seen_rop & seen_rsp & room > 0
==>
begin
  room := room - 1;
  if !in_reset then
    assert credits < CREDITS "egress credit count overflows";
    credits := credits + 1;
  endif;
end;

ruleset id : row_t do
rule "response"
  layer_active & seen_rop & pending[id].valid & slot_credits > 0
==>
begin
  slot_credits := slot_credits - 1;
  room := room + 1;
  if !in_reset then
    assert granted > 0 "response without a granted slot";
    granted := granted - 1;
    if outstanding[id] then
      assert buffered < SLOTS "response buffer overflows";
      buffer[buffered].id := id;
      buffer[buffered].old := pending[id].old;
      buffered := buffered + 1;
      outstanding[id] := false;
    endif;
  endif;
  undefine pending[id];
  pending[id].valid := false;
end;
endruleset;

rule "layer samples rop_active"
  seen_rop = in_reset
==>
begin
  seen_rop := !in_reset;
  if in_reset then ClearLayer(); endif;
end;

rule "layer reset"
  layer_active & layer_resets > 0
==>
begin
  layer_resets := layer_resets - 1;
  layer_active := false;
  ClearLayer();
end;

rule "layer leaves reset"
  !layer_active & !seen_rsp
==>
begin
  layer_active := true;
end;

-- ----------------------------------------------------------------------------
-- Unit side of the links
-- ----------------------------------------------------------------------------

rule "unit samples rsp_active"
  !in_reset & seen_rsp != layer_active
==>
begin
  seen_rsp := layer_active;
  if !layer_active then
    credits := 0;
    granted := 0;
    for r : row_t do
      if outstanding[r] then
        outstanding[r] := false;
        retiring[r] := true;
      endif;
    endfor;
  endif;
end;

rule "rsp_credit pulse"
  !in_reset & seen_rsp & seen_rop & buffered + granted < SLOTS
==>
begin
  granted := granted + 1;
  if layer_active then
    assert slot_credits < SLOTS "response credit count overflows";
    slot_credits := slot_credits + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Return
-- ----------------------------------------------------------------------------

rule "response taken"
  !in_reset & !walk.valid & buffered > 0
==>
begin
  walk.valid := true;
  walk.row := buffer[0].id;
  walk.old := buffer[0].old;
  walk.failed := false;
  for s : slot_t do
    if s + 1 < buffered then buffer[s] := buffer[s + 1]; endif;
  endfor;
  undefine buffer[buffered - 1];
  buffered := buffered - 1;
end;

ruleset id : row_t do
rule "op retired"
  !in_reset & !walk.valid & retiring[id]
==>
begin
  retiring[id] := false;
  walk.valid := true;
  walk.row := id;
  undefine walk.old;
  walk.failed := true;
end;
endruleset;

rule "record walked"
  !in_reset & walk.valid
==>
var
  r : row_t;
begin
  r := walk.row;
  assert rows[r].used "walk reads a free row";
  Deliver(rows[r].tag, rows[r].lanes, r, walk.old, walk.failed);
  if rows[r].first then
    undefine walk;
    walk.valid := false;
  else
    walk.row := rows[r].prev;
  endif;
  undefine rows[r];
  rows[r].used := false;
end;

-- ----------------------------------------------------------------------------
-- Core reset, the requester retires every tag when res_active falls
-- ----------------------------------------------------------------------------

rule "core reset"
  !in_reset & core_resets > 0
==>
begin
  core_resets := core_resets - 1;
  in_reset := true;
  seen_rsp := false;
  ClearUnit();
  for t : tag_t do
    for l : lane_t do
      ClearLane(t, l);
    endfor;
  endfor;
end;

rule "core leaves reset"
  in_reset & !seen_rop
==>
begin
  in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "rows in use match open work"
  forall r : row_t do
    (outstanding[r] | retiring[r]) -> rows[r].used
  endforall;

invariant "credits within the layer's grant"
  in_reset | !seen_rsp | !layer_active | !seen_rop | credits + room <= CREDITS;

-- Deadlock is a reachable state with no rule enabled, which the verifier
-- reports by itself. The requester can always send a beat on a free tag, so
-- such a state has work pending. A liveness property would need a reset
-- budget of zero to mean anything and costs more than the search.
