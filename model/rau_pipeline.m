-- ----------------------------------------------------------------------------
-- rau_pipeline.m
-- Combine and issue pipeline, cycle by cycle
-- ----------------------------------------------------------------------------
--
-- One rule is one clock cycle. Inputs each cycle: the next pass offered to C1,
-- an entry whose age reaches the limit, the entry that I1 takes as the oldest
-- open one, and a remote-op credit pulse. Age and oldest are free choices,
-- which covers every age limit and every opening order. Two entries keep
-- fewer than three free at all times, so the oldest-entry rule is always
-- armed. The operation is add modulo 8 with identity 0.
--
-- Left out: sort and split (a pass arrives whole), word masks (one word per
-- sector, each pass adds 1), record rows (a pass never waits for one), and
-- the return side. Three entries or two words per sector ran past five
-- minutes. The fold history of the last four C3 folds and the C4 stage came
-- into the RTL after this model: here a pass reads the store unless the
-- previous C3 pass forwards, which is the older, stricter read-port load.

const
  ENTRIES : 2;
  SECTORS : 2;
  WORDS   : 1;
  LIMIT   : 4;
  MODULUS : 8;
  VALUES  : 1;
  MASKS   : 1;
  CREDITS : 1;

type
  entry_t  : 0..ENTRIES-1;
  sector_t : 0..SECTORS-1;
  word_t   : 0..WORDS-1;
  value_t  : 0..MODULUS-1;
  count_t  : 0..LIMIT;
  credit_t : 0..CREDITS;
  vector_t : array [word_t] of value_t;
  mask_t   : array [word_t] of boolean;
  state_t  : enum { FREE, OPEN, CLOSED, ISSUING };

  entry_r : record
    state    : state_t;
    sector   : sector_t;
    count    : count_t;
    mask     : mask_t;
    expected : vector_t;
  end;

  pass_r : record
    valid  : boolean;
    sector : sector_t;
    mask   : mask_t;
    total  : vector_t;
    entry  : entry_t;
    first  : boolean;
  end;

  op_r : record
    valid    : boolean;
    entry    : entry_t;
    mask     : mask_t;
    data     : vector_t;
    expected : vector_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  table       : array [entry_t] of entry_r;
  store       : array [entry_t] of vector_t;
  offer       : pass_r;
  c2          : pass_r;
  c3          : pass_r;
  read_data   : vector_t;
  last_valid  : boolean;
  last_entry  : entry_t;
  last_vector : vector_t;
  i2          : op_r;
  i3          : op_r;
  credits     : credit_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure ClearPass(var p : pass_r);
begin
  undefine p;
  p.valid := false;
end;

procedure ClearOp(var o : op_r);
begin
  undefine o;
  o.valid := false;
end;

-- A new entry writes every word of its row, so a free row holds nothing
procedure ClearEntry(e : entry_t);
begin
  undefine table[e];
  table[e].state := FREE;
  undefine store[e];
end;

function InFlight(e : entry_t) : boolean;
begin
  return (c2.valid & c2.entry = e) | (c3.valid & c3.entry = e);
end;

function FreeCount() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if table[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function Idle() : boolean;
begin
  return !offer.valid & !c2.valid & !c3.valid & !i2.valid & !i3.valid
         & forall e : entry_t do table[e].state = FREE endforall;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for e : entry_t do
    ClearEntry(e);
  endfor;
  ClearPass(offer);
  ClearPass(c2);
  ClearPass(c3);
  undefine read_data;
  last_valid := false;
  undefine last_entry;
  undefine last_vector;
  ClearOp(i2);
  ClearOp(i3);
  credits := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- incoming 0 offers nothing; otherwise it encodes sector, word mask and value
ruleset incoming : 0..SECTORS*MASKS*VALUES;
        aged     : 0..ENTRIES;
        oldest   : entry_t;
        credit   : boolean do
rule "cycle"
  !(credit & credits = CREDITS)
==>
var
  base       : vector_t;
  folded     : vector_t;
  forward    : boolean;
  c2_read    : boolean;
  send       : boolean;
  i2_move    : boolean;
  i1_ready   : boolean;
  picked     : boolean;
  pick       : entry_t;
  hit        : boolean;
  hit_entry  : entry_t;
  take       : boolean;
  open_entry : boolean;
  new_entry  : entry_t;
  next_c2    : pass_r;
  next_c3    : pass_r;
  choice     : 0..SECTORS*MASKS*VALUES;
  bits       : 1..MASKS;
begin

  -- I3 sends with a credit
  send := i3.valid & credits > 0;
  if send then
    for w : word_t do
      assert i3.data[w] = i3.expected[w] "remote op data is not the fold of its own passes";
    endfor;
  endif;

  -- C2 read decision, C2 wins the port
  c2_read := c2.valid & !c2.first & !(c3.valid & c3.entry = c2.entry);

  -- I2 reads for every op, then frees the entry
  i2_move := i2.valid & !c2_read & (!i3.valid | send);

  -- I1 pick
  i1_ready := !i2.valid | i2_move;
  picked := false;
  if i1_ready then
    for e : entry_t do
      if !picked & table[e].state = CLOSED & !InFlight(e) then
        picked := true;
        pick := e;
      endif;
    endfor;
  endif;

  -- C1 lookup
  hit := false;
  if offer.valid then
    for e : entry_t do
      if table[e].state = OPEN & table[e].sector = offer.sector then
        assert !hit "two open entries on one sector";
        hit := true;
        hit_entry := e;
      endif;
    endfor;
  endif;

  -- Oldest open entry while fewer than three entries are free
  if i1_ready & !picked & FreeCount() < 3 & table[oldest].state = OPEN
     & !InFlight(oldest) & !(hit & hit_entry = oldest) then
    picked := true;
    pick := oldest;
  endif;

  -- C1 allocate on a miss
  open_entry := false;
  if offer.valid & !hit then
    for e : entry_t do
      if !open_entry & table[e].state = FREE then
        open_entry := true;
        new_entry := e;
      endif;
    endfor;
  endif;
  take := hit | open_entry;

  -- C3 fold and write
  if c3.valid then
    forward := last_valid & last_entry = c3.entry;
    assert !(forward & c3.first) "new entry would take a forwarded vector";
    for w : word_t do
      if c3.first then
        base[w] := 0;
      elsif forward then
        base[w] := last_vector[w];
      else
        base[w] := read_data[w];
      endif;
      if c3.mask[w] then
        folded[w] := (base[w] + c3.total[w]) % MODULUS;
      else
        folded[w] := base[w];
      endif;
    endfor;
  endif;

  -- Register updates, reads sample the store before this edge's write

  if i2_move then
    i3.valid := true;
    undefine i3.entry;
    i3.mask := i2.mask;
    i3.expected := i2.expected;
    for w : word_t do
      if i2.mask[w] then
        i3.data[w] := store[i2.entry][w];
      else
        i3.data[w] := 0;
      endif;
    endfor;
    read_data := store[i2.entry];
    ClearEntry(i2.entry);
  elsif send then
    ClearOp(i3);
  endif;
  if send & credits > 0 then
    credits := credits - 1;
  endif;
  if credit then
    credits := credits + 1;
  endif;

  if c2_read then
    read_data := store[c2.entry];
  elsif !i2_move then
    undefine read_data;
  endif;

  if picked then
    i2.valid := true;
    i2.entry := pick;
    i2.mask := table[pick].mask;
    i2.expected := table[pick].expected;
    table[pick].state := ISSUING;
  elsif i2_move then
    ClearOp(i2);
  endif;

  if c3.valid then
    for w : word_t do
      if c3.first | c3.mask[w] then
        store[c3.entry][w] := folded[w];
      endif;
    endfor;
    last_valid := true;
    last_entry := c3.entry;
    last_vector := folded;
  else
    last_valid := false;
    undefine last_entry;
    undefine last_vector;
  endif;

  -- Age close, a pass hitting in the same cycle still joins
  if aged < ENTRIES then
    if table[aged].state = OPEN & !(picked & pick = aged) then
      table[aged].state := CLOSED;
    endif;
  endif;

  next_c3 := c2;
  ClearPass(next_c2);
  if take then
    next_c2 := offer;
    if hit then
      assert table[hit_entry].count < LIMIT "pass takes a fifth slot";
      next_c2.entry := hit_entry;
      next_c2.first := false;
      table[hit_entry].count := table[hit_entry].count + 1;
      for w : word_t do
        if offer.mask[w] then
          table[hit_entry].mask[w] := true;
          table[hit_entry].expected[w] := (table[hit_entry].expected[w] + offer.total[w]) % MODULUS;
        endif;
      endfor;
      if table[hit_entry].count = LIMIT then
        table[hit_entry].state := CLOSED;
      endif;
    else
      next_c2.entry := new_entry;
      next_c2.first := true;
      table[new_entry].state := OPEN;
      table[new_entry].sector := offer.sector;
      table[new_entry].count := 1;
      table[new_entry].mask := offer.mask;
      table[new_entry].expected := offer.total;
    endif;
  endif;
  c3 := next_c3;
  c2 := next_c2;

  -- Next pass offered
  if take | !offer.valid then
    ClearPass(offer);
    if incoming > 0 then
      choice := incoming - 1;
      offer.valid := true;
      offer.sector := choice % SECTORS;
      bits := (choice / SECTORS) % MASKS + 1;
      for w : word_t do
        offer.mask[w] := ((bits / (w + 1)) % 2) = 1;
        if offer.mask[w] then
          offer.total[w] := choice / (SECTORS * MASKS) + 1;
        else
          offer.total[w] := 0;
        endif;
      endfor;
      undefine offer.entry;
      undefine offer.first;
    endif;
  endif;

endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one open entry per sector"
  forall a : entry_t do forall b : entry_t do
    (a != b & table[a].state = OPEN & table[b].state = OPEN) -> table[a].sector != table[b].sector
  endforall endforall;

invariant "open entries hold fewer than four passes"
  forall e : entry_t do table[e].state = OPEN -> table[e].count < LIMIT endforall;

invariant "passes in flight belong to live entries"
  (c2.valid -> (table[c2.entry].state = OPEN | table[c2.entry].state = CLOSED))
  & (c3.valid -> (table[c3.entry].state = OPEN | table[c3.entry].state = CLOSED));

liveness "pipeline drains"
  Idle();
