const
  STAGES: 10;
  PAIRS: 2;
  SLOTS: 4;                     -- slots 0 and 1 of pair 0, slots 2 and 3 of pair 1
  BANKS: 2;                     -- slots 0 to 2 in bank 0, slot 3 in bank 1
  WAYS: 2;                      -- one interval set
  BUFFER_DEPTH: 4;              -- largest of the sizes checked
  QUEUE_DEPTH: 4;
  DESCRIPTORS: 4;               -- accepted in one run
  SEEN_RANGE: 8;
  GENERATIONS: 4;
  LATENCY: 14;
  MAX_STALL: 16;

type
  stage_t: 1..STAGES;
  pair_t: 0..PAIRS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  seen_t: 0..SEEN_RANGE-1;
  generation_t: 0..GENERATIONS-1;
  buffer_index_t: 0..BUFFER_DEPTH-1;
  buffer_count_t: 0..BUFFER_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  accepted_t: 0..DESCRIPTORS;
  age_t: 0..LATENCY;
  stall_t: 0..MAX_STALL;

  kind_t: enum { NONE, COMMAND_CAPSULE, RESPONSE_CAPSULE,
                 WRITE_FIRST, WRITE_MIDDLE, WRITE_LAST, WRITE_ONLY,
                 PACKING };    -- past the command table

  word_t: record                -- the part of a command slot that the model keeps
    valid: boolean;
    generation: generation_t;
    seen: seen_t;
    indexed: boolean;
    way: way_t;
  end;

  entry_t: record
    valid: boolean;
    slot: slot_t;
    generation: generation_t;
  end;

  buffer_entry_t: record
    slot: slot_t;
    word: word_t;
  end;

  queued_write_t: record
    insert: boolean;            -- else an invalidation
    way: way_t;
    slot: slot_t;
    generation: generation_t;
  end;

  descriptor_t: record
    kind: kind_t;
    pair: pair_t;
    slot: slot_t;
    age: age_t;                 -- ghost
    banked: boolean;            -- reads and writes the command table (stage 6 on)
    generation: generation_t;   -- of a post
    total: seen_t;              -- of a post
    snapshot: array [way_t] of entry_t;
    found: boolean;
    way: way_t;
    word: word_t;               -- stage 7 read, from the bank or its write buffer
    bypass: boolean;
    result: word_t;             -- stage 8 write
    expected: word_t;           -- ghost, the slot after this descriptor in accept order
  end;

  message_t: record
    open: boolean;
    bound: boolean;
    slot: slot_t;
    generation: generation_t;
    bytes: seen_t;
  end;

  buffer_t: record
    count: buffer_count_t;
    entries: array [buffer_index_t] of buffer_entry_t;
  end;

var
  buffer_depth: 2..BUFFER_DEPTH;
  queue_depth: 2..QUEUE_DEPTH;
  ready: boolean;               -- desc_tready
  stalled: stall_t;             -- ghost, cycles that desc_tready has been low
  accepted: accepted_t;
  stage: array [stage_t] of descriptor_t;
  context: array [pair_t] of message_t;
  bank: array [slot_t] of word_t;
  buffer: array [bank_t] of buffer_t;
  table: array [way_t] of entry_t;
  queue_count: queue_count_t;
  queue: array [queue_index_t] of queued_write_t;
  reference: array [slot_t] of word_t;    -- ghost, the slots in accept order
  claim: array [way_t] of entry_t;        -- ghost, the capsule that holds each way

-- HELPERS

function PairOf(slot: slot_t): pair_t;
begin
  return slot / 2;
end;

function BankOf(slot: slot_t): bank_t;
begin
  if slot = 3 then
    return 1;
  endif;
  return 0;
end;

function Posting(kind: kind_t): boolean;
begin
  return kind = COMMAND_CAPSULE | kind = RESPONSE_CAPSULE | kind = WRITE_LAST | kind = WRITE_ONLY;
end;

function ReadsIntervals(kind: kind_t): boolean;
begin
  return kind = COMMAND_CAPSULE | kind = WRITE_FIRST | kind = WRITE_ONLY;
end;

function Cost(kind: kind_t): 1..2;
begin
  if kind = COMMAND_CAPSULE | kind = WRITE_ONLY then
    return 2;
  endif;
  return 1;
end;

function Empty(): boolean;
begin
  for s: stage_t do
    if stage[s].kind != NONE then
      return false;
    endif;
  endfor;
  for b: bank_t do
    if buffer[b].count != 0 then
      return false;
    endif;
  endfor;
  return queue_count = 0;
end;

function Finished(): boolean;
begin
  return accepted = DESCRIPTORS & Empty();
end;

-- FLOW CONTROL

function BufferStall(): boolean;
var posting: 0..STAGES;
begin
  posting := 0;
  for s: 1..8 do
    if Posting(stage[s].kind) then
      posting := posting + 1;
    endif;
  endfor;
  for b: bank_t do
    if buffer[b].count + posting >= buffer_depth - 1 then
      return true;
    endif;
  endfor;
  return false;
end;

function QueueStall(): boolean;
var writes: 0..2*STAGES;
begin
  writes := queue_count;
  for s: 1..8 do
    if stage[s].kind = COMMAND_CAPSULE then
      writes := writes + 2;
    elsif stage[s].kind = RESPONSE_CAPSULE then
      writes := writes + 1;
    endif;
  endfor;
  return writes >= queue_depth - 1;
end;

-- STAGES

procedure Enqueue(insert: boolean; way: way_t; slot: slot_t; generation: generation_t);
begin
  assert queue_count < queue_depth "overflow: interval write queue";
  queue[queue_count].insert := insert;
  queue[queue_count].way := way;
  queue[queue_count].slot := slot;
  queue[queue_count].generation := generation;
  queue_count := queue_count + 1;
  if !insert then
    if claim[way].valid then
      if claim[way].slot = slot & claim[way].generation = generation then
        undefine claim[way];
        claim[way].valid := false;
      endif;
    endif;
  endif;
end;

procedure Apply(var entries: array [way_t] of entry_t; write: queued_write_t);
begin
  if write.insert then
    entries[write.way].valid := true;
    entries[write.way].slot := write.slot;
    entries[write.way].generation := write.generation;
  elsif entries[write.way].valid then
    if entries[write.way].slot = write.slot & entries[write.way].generation = write.generation then
      undefine entries[write.way];
      entries[write.way].valid := false;
    endif;
  endif;
end;

-- Way select for a capsule at stage 5. The stage 4 read is brought up to date
-- with every queued write and with the ways taken by capsules in stages 6 to 8,
-- which have not reached the queue yet.
procedure SelectWay(var d: descriptor_t);
var entries: array [way_t] of entry_t;
begin
  entries := d.snapshot;
  for i: queue_index_t do
    if i < queue_count then
      Apply(entries, queue[i]);
    endif;
  endfor;
  for s: 6..8 do
    if stage[s].kind = COMMAND_CAPSULE then
      if stage[s].found then
        entries[stage[s].way].valid := true;
      endif;
    endif;
  endfor;

  d.found := false;
  for w: way_t do
    if !d.found & !entries[w].valid then
      d.found := true;
      d.way := w;
    endif;
  endfor;
  undefine d.snapshot;
end;

-- Context read and written at stage 6, with the ghost slot table in accept order.
procedure Context(var d: descriptor_t);
begin
  alias message: context[d.pair] do
    switch d.kind
    case WRITE_FIRST:
      message.open := true;
      message.bound := reference[d.slot].valid;
      if message.bound then
        message.slot := d.slot;
        message.generation := reference[d.slot].generation;
        message.bytes := 1;
      else
        undefine message.slot;
        undefine message.generation;
        undefine message.bytes;
      endif;

    case WRITE_MIDDLE, WRITE_LAST:
      if message.open & message.bound then
        message.bytes := (message.bytes + 1) % SEEN_RANGE;
        if d.kind = WRITE_LAST then
          d.banked := true;
          d.slot := message.slot;
          d.generation := message.generation;
          d.total := message.bytes;
        endif;
      endif;
      if d.kind = WRITE_LAST then
        undefine message;
        message.open := false;
      endif;

    case WRITE_ONLY:
      if reference[d.slot].valid then
        d.banked := true;
        d.generation := reference[d.slot].generation;
        d.total := 1;
      endif;

    case COMMAND_CAPSULE, RESPONSE_CAPSULE:
      d.banked := true;
    endswitch;
  endalias;

  undefine d.pair;
  if d.banked then
    alias slot: reference[d.slot] do
      switch d.kind
      case COMMAND_CAPSULE:
        slot.valid := true;
        slot.generation := (slot.generation + 1) % GENERATIONS;
        slot.seen := 0;
      case RESPONSE_CAPSULE:
        slot.valid := false;
        undefine slot.seen;
      else
        if slot.valid & slot.generation = d.generation then
          slot.seen := (slot.seen + d.total) % SEEN_RANGE;
        endif;
      endswitch;
      d.expected.valid := slot.valid;
      d.expected.generation := slot.generation;
      if slot.valid then
        d.expected.seen := slot.seen;
      endif;
    endalias;
  else
    undefine d.slot;
  endif;
end;

-- Stage 7 reads the bank unless the write buffer holds the slot, and marks the
-- bypass when stage 8 writes the same slot in this cycle.
procedure Read(var d: descriptor_t; var read: array [bank_t] of boolean);
var hit: boolean;
begin
  hit := false;
  alias b: buffer[BankOf(d.slot)] do
    for i: buffer_index_t do
      if i < b.count then
        if b.entries[i].slot = d.slot then
          hit := true;
          d.word := b.entries[i].word;
        endif;
      endif;
    endfor;
  endalias;
  if !hit then
    d.word := bank[d.slot];
    read[BankOf(d.slot)] := true;
  endif;
  d.bypass := stage[8].kind != NONE & stage[8].banked;
  if d.bypass then
    d.bypass := stage[8].slot = d.slot;
  endif;
end;

procedure Update(var d: descriptor_t);
var base: word_t;
begin
  if d.bypass then
    base := stage[9].result;
  else
    base := d.word;
  endif;
  d.result := base;

  switch d.kind
  case COMMAND_CAPSULE:
    if base.valid & base.indexed then
      Enqueue(false, base.way, d.slot, base.generation);
    endif;
    d.result.valid := true;
    d.result.generation := (base.generation + 1) % GENERATIONS;
    d.result.seen := 0;
    d.result.indexed := d.found;
    if d.found then
      d.result.way := d.way;
      Enqueue(true, d.way, d.slot, d.result.generation);
    else
      undefine d.result.way;
    endif;

  case RESPONSE_CAPSULE:
    if base.valid then
      if base.indexed then
        Enqueue(false, base.way, d.slot, base.generation);
      endif;
      d.result.valid := false;
      undefine d.result.seen;
      undefine d.result.indexed;
      undefine d.result.way;
    endif;

  else
    if base.valid & base.generation = d.generation then
      d.result.seen := (base.seen + d.total) % SEEN_RANGE;
    endif;
  endswitch;

  assert d.result.valid = d.expected.valid & d.result.generation = d.expected.generation
    "data: slot state differs from the accept order";
  if d.result.valid then
    assert d.result.seen = d.expected.seen "data: seen bytes differ from the in-order sum of posts";
  endif;
end;

procedure Write(d: descriptor_t);
var hit: boolean;
begin
  hit := false;
  alias b: buffer[BankOf(d.slot)] do
    for i: buffer_index_t do
      if i < b.count then
        if b.entries[i].slot = d.slot then
          hit := true;
          b.entries[i].word := d.result;
        endif;
      endif;
    endfor;
    if !hit then
      assert b.count < buffer_depth "overflow: command table write buffer";
      b.entries[b.count].slot := d.slot;
      b.entries[b.count].word := d.result;
      b.count := b.count + 1;
    endif;
  endalias;
end;

procedure Drain(b: bank_t);
begin
  alias bf: buffer[b] do
    bank[bf.entries[0].slot] := bf.entries[0].word;
    for i: buffer_index_t do
      if i + 1 < bf.count then
        bf.entries[i] := bf.entries[i + 1];
      endif;
    endfor;
    bf.count := bf.count - 1;
    undefine bf.entries[bf.count];
  endalias;
end;

procedure DrainQueue();
begin
  if queue[0].insert then
    assert !table[queue[0].way].valid "way: a capsule takes a way that another holds";
  endif;
  Apply(table, queue[0]);
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure Idle(var d: descriptor_t);
begin
  undefine d;
  d.kind := NONE;
end;

-- One clock cycle. kind and slot are what the parser offers, NONE for nothing.
procedure Cycle(kind: kind_t; slot: slot_t);
var read: array [bank_t] of boolean;
var stall: boolean;
begin
  stall := BufferStall() | QueueStall();

  -- stage 10 writes the FIFO
  if stage[10].kind != NONE then
    assert stage[10].age < LATENCY "latency: record later than 14 cycles";
  endif;

  -- stage 5 compares with the queue before this cycle's writes
  if stage[5].kind = COMMAND_CAPSULE then
    SelectWay(stage[5]);
  endif;

  -- stages 7 and 8, the command table
  for b: bank_t do
    read[b] := false;
  endfor;
  if stage[7].kind != NONE & stage[7].banked then
    Read(stage[7], read);
  endif;
  for b: bank_t do
    if !read[b] & buffer[b].count > 0 then
      Drain(b);
    endif;
  endfor;

  -- the interval table writes only when stage 4 does not read it
  if !ReadsIntervals(stage[4].kind) & queue_count > 0 then
    DrainQueue();
  endif;
  if stage[8].kind != NONE & stage[8].banked then
    Update(stage[8]);
  endif;
  if stage[8].kind != NONE & stage[8].banked then
    Write(stage[8]);
  endif;

  if stage[6].kind != NONE then
    Context(stage[6]);
  endif;
  if stage[5].kind = COMMAND_CAPSULE then
    if stage[5].found then
      assert !claim[stage[5].way].valid "way: two capsules take one way";
      claim[stage[5].way].valid := true;
      claim[stage[5].way].slot := stage[5].slot;
      claim[stage[5].way].generation := (reference[stage[5].slot].generation + 1) % GENERATIONS;
    endif;
  endif;
  if stage[4].kind = COMMAND_CAPSULE then
    stage[4].snapshot := table;
  endif;

  -- pipeline registers
  for s: stage_t do
    if stage[s].kind != NONE then
      stage[s].age := stage[s].age + 1;
    endif;
  endfor;
  for s := STAGES to 2 by -1 do
    stage[s] := stage[s - 1];
    if s >= 9 & stage[s].kind != NONE then
      stage[s].kind := PACKING;
      undefine stage[s].word;
      undefine stage[s].bypass;
      undefine stage[s].expected;
      undefine stage[s].found;
      undefine stage[s].way;
      undefine stage[s].total;
      undefine stage[s].generation;
    endif;
    if s = 10 & stage[s].kind != NONE then
      undefine stage[s].result;
      undefine stage[s].slot;
      undefine stage[s].banked;
    endif;
  endfor;
  Idle(stage[1]);
  if kind != NONE then
    stage[1].kind := kind;
    stage[1].pair := PairOf(slot);
    stage[1].slot := slot;
    stage[1].age := 0;
    stage[1].banked := false;
    accepted := accepted + 1;
  endif;

  -- desc_tready for the next cycle
  ready := !stall & (kind = NONE | Cost(kind) = 1);
  if ready then
    stalled := 0;
  else
    assert stalled < MAX_STALL "progress: desc_tready low for 16 cycles";
    stalled := stalled + 1;
  endif;
end;

-- RULES

ruleset kind: kind_t; slot: slot_t do
  rule "cycle"
    (kind = NONE & slot = 0)
    | (kind != NONE & kind != PACKING & ready & accepted < DESCRIPTORS
       & kind != WRITE_MIDDLE
       & (kind != WRITE_LAST | slot % 2 = 0))
  ==>
  begin
    Cycle(kind, slot);
  end;
endruleset;

-- Depths of two give stall thresholds of one, which keep posts and capsules
-- apart. Depths of four let them overlap in stages 4 to 8.
ruleset wide: boolean do
startstate "sizes"
begin
  if wide then
    buffer_depth := 4;
    queue_depth := 4;
  else
    buffer_depth := 2;
    queue_depth := 2;
  endif;
  undefine stage;
  undefine context;
  undefine bank;
  undefine buffer;
  undefine table;
  undefine queue;
  undefine reference;
  undefine claim;
  ready := true;
  stalled := 0;
  accepted := 0;
  queue_count := 0;
  for s: stage_t do
    stage[s].kind := NONE;
  endfor;
  for p: pair_t do
    context[p].open := false;
  endfor;
  for slot: slot_t do
    bank[slot].valid := false;
    bank[slot].generation := 0;
    reference[slot].valid := false;
    reference[slot].generation := 0;
  endfor;
  for b: bank_t do
    buffer[b].count := 0;
  endfor;
  for w: way_t do
    table[w].valid := false;
    claim[w].valid := false;
  endfor;
end;
endruleset;

-- PROPERTIES

invariant "a finished run leaves the slots as the accept order does"
  Finished() ->
    forall slot: slot_t do
      bank[slot].valid = reference[slot].valid & bank[slot].generation = reference[slot].generation
      & (bank[slot].valid -> bank[slot].seen = reference[slot].seen)
    endforall;
