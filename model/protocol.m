const
  PAIRS: 2;
  SLOTS_PER_PAIR: 2;            -- slot is {pair, cid[0]}
  WAYS: 2;                      -- one interval set, so every key collides
  READS_PER_PAIR: 2;
  READ_POOL: 3;
  PSN_RANGE: 16;
  PSN_HALF: 8;
  GENERATIONS: 4;
  COMMANDS: 3;
  PACKETS: 8;
  MAX_BYTES: 7;
  MAX_FAULTS: 3;

type
  pair_t: 0..PAIRS-1;
  slot_t: 0..PAIRS*SLOTS_PER_PAIR-1;
  way_t: 0..WAYS-1;
  psn_t: 0..PSN_RANGE-1;
  generation_t: 0..GENERATIONS-1;
  command_t: 0..COMMANDS-1;
  cid_t: 0..3;
  key_t: 0..1;
  address_t: 0..3;
  bytes_t: 0..MAX_BYTES;
  index_t: 0..PACKETS-1;
  position_t: 0..PACKETS;
  read_index_t: 0..READS_PER_PAIR-1;
  read_count_t: 0..READS_PER_PAIR;
  fault_t: 0..MAX_FAULTS;
  scenario_t: 1..4;

  stream_t: enum { HOST_REQUESTS, TARGET_REQUESTS, READ_RESPONSES };
  kind_t: enum { COMMAND_CAPSULE, RESPONSE_CAPSULE,
                 WRITE_FIRST, WRITE_MIDDLE, WRITE_LAST, WRITE_ONLY,
                 READ_REQUEST,
                 RESPONSE_FIRST, RESPONSE_MIDDLE, RESPONSE_LAST, RESPONSE_ONLY };

  -- ENVIRONMENT

  command_info_t: record
    pair: pair_t;
    cid: cid_t;
    key: key_t;
    address: address_t;
    sent: bytes_t;              -- data bytes the command moves
    skipped: boolean;           -- the block saw a gap over one of its packets
    unindexed: boolean;
    overflow: boolean;
  end;

  packet_t: record
    kind: kind_t;
    psn: psn_t;
    command: command_t;
    address: address_t;         -- va of a lookup
    length: bytes_t;            -- payload, SGL or DMA length
    responses: bytes_t;         -- n of a read request
    request: index_t;           -- the read request of a response
    gated: boolean;
    gate_stream: stream_t;
    gate_position: position_t;  -- first sent once that stream has delivered this many
  end;

  link_t: record
    length: position_t;
    packets: array [index_t] of packet_t;
    counted: array [index_t] of boolean;
    refused: array [index_t] of boolean;
    tap: position_t;            -- next packet to pass the capture point
    sent: position_t;
    delivered: position_t;      -- in-order prefix the receiver has taken
  end;

  -- BLOCK STATE

  message_t: record
    open: boolean;
    bound: boolean;
    slot: slot_t;
    generation: generation_t;
    bytes: bytes_t;
    owner: command_t;           -- ghost
    mixed: boolean;             -- ghost, bytes of another command were added
  end;

  read_t: record
    bound: boolean;
    slot: slot_t;
    generation: generation_t;
    first: psn_t;
    responses: bytes_t;
    next: psn_t;
    bytes: bytes_t;
    owner: command_t;           -- ghost
    mixed: boolean;             -- ghost
  end;

  context_t: record
    host_expected: psn_t;
    target_expected: psn_t;
    message: message_t;
    reads: array [read_index_t] of read_t;
    read_count: read_count_t;
  end;

  slot_entry_t: record
    valid: boolean;
    generation: generation_t;
    cid: cid_t;
    seen: bytes_t;
    indexed: boolean;
    way: way_t;
    command: command_t;         -- ghost
  end;

  way_entry_t: record
    valid: boolean;
    key: key_t;
    address: address_t;
    length: bytes_t;
    slot: slot_t;
    generation: generation_t;
  end;

var
  scenario: scenario_t;
  faults: fault_t;
  commands: array [command_t] of command_info_t;
  link: array [pair_t] of array [stream_t] of link_t;
  context: array [pair_t] of context_t;
  slots: array [slot_t] of slot_entry_t;
  ways: array [way_t] of way_entry_t;

-- HELPERS

function Distance(psn: psn_t; base: psn_t): psn_t;
begin
  return (psn + PSN_RANGE - base) % PSN_RANGE;
end;

function SlotOf(pair: pair_t; cid: cid_t): slot_t;
begin
  return pair * SLOTS_PER_PAIR + cid % SLOTS_PER_PAIR;
end;

function PairOf(slot: slot_t): pair_t;
begin
  return slot / SLOTS_PER_PAIR;
end;

function ReadsInUse(): 0..READ_POOL+1;
var total: 0..PAIRS*READS_PER_PAIR;
begin
  total := 0;
  for p: pair_t do
    total := total + context[p].read_count;
  endfor;
  return total;
end;

-- Ghost: mark the commands whose packets the block stepped over.
procedure Skip(p: pair_t; s: stream_t; from: psn_t; upto: psn_t);
begin
  for i: index_t do
    if i < link[p][s].length then
      if Distance(link[p][s].packets[i].psn, from) < Distance(upto, from) then
        commands[link[p][s].packets[i].command].skipped := true;
      endif;
    endif;
  endfor;
end;

-- Ghost: a packet's bytes are taken at most once, whatever the link replays.
procedure Count(p: pair_t; s: stream_t; i: index_t);
begin
  assert !link[p][s].counted[i] "order: a replayed packet counted twice";
  link[p][s].counted[i] := true;
end;

procedure CloseMessage(p: pair_t);
begin
  undefine context[p].message;
  context[p].message.open := false;
end;

procedure Post(slot: slot_t; generation: generation_t; total: bytes_t; owner: command_t; mixed: boolean);
begin
  if slots[slot].valid then
    if slots[slot].generation = generation then
      assert !mixed & slots[slot].command = owner "ownership: bytes posted to another command";
      assert slots[slot].seen + total <= commands[owner].sent "data: seen bytes exceed the bytes sent";
      slots[slot].seen := slots[slot].seen + total;
    endif;
  endif;
end;

procedure Lookup(pair: pair_t; key: key_t; address: address_t; var hit: boolean; var way: way_t);
begin
  hit := false;
  for w: way_t do
    if !hit & ways[w].valid then
      if ways[w].key = key & PairOf(ways[w].slot) = pair then
        if ways[w].address <= address & address < ways[w].address + ways[w].length then
          hit := true;
          way := w;
        endif;
      endif;
    endif;
  endfor;
end;

procedure Release(slot: slot_t);
var generation: generation_t;
begin
  generation := slots[slot].generation;
  if slots[slot].indexed then
    alias entry: ways[slots[slot].way] do
      if entry.valid then
        if entry.slot = slot & entry.generation = generation then
          undefine entry;
          entry.valid := false;
        endif;
      endif;
    endalias;
  endif;
  undefine slots[slot];
  slots[slot].valid := false;
  slots[slot].generation := generation;
end;

-- Checks a packet of the target's request sequence and moves the expected PSN.
procedure TargetSequence(p: pair_t; packet: packet_t; var accepted: boolean; var gap: boolean);
var advance: bytes_t;
begin
  alias expected: context[p].target_expected do
    accepted := Distance(packet.psn, expected) < PSN_HALF;
    if accepted then
      gap := packet.psn != expected;
      if gap then
        Skip(p, TARGET_REQUESTS, expected, packet.psn);
      endif;
      advance := 1;
      if packet.kind = READ_REQUEST then
        advance := packet.responses;
      endif;
      expected := (packet.psn + advance) % PSN_RANGE;

      -- A gap may hide the end of the open message and the start of the next,
      -- so it closes the message, as do a new message and a capsule or read.
      if context[p].message.open & (gap | packet.kind = WRITE_FIRST | packet.kind = RESPONSE_CAPSULE
                                    | packet.kind = READ_REQUEST) then
        CloseMessage(p);
      endif;
    endif;
  endalias;
end;

-- BLOCK

procedure CommandCapsule(p: pair_t; packet: packet_t);
var slot: slot_t;
var generation: generation_t;
var found: boolean;
var way: way_t;
begin
  alias expected: context[p].host_expected;
        info: commands[packet.command] do
    if Distance(packet.psn, expected) >= PSN_HALF then
      return;
    endif;
    if packet.psn != expected then
      Skip(p, HOST_REQUESTS, expected, packet.psn);
    endif;
    expected := (packet.psn + 1) % PSN_RANGE;

    slot := SlotOf(p, info.cid);
    generation := (slots[slot].generation + 1) % GENERATIONS;
    if slots[slot].valid then
      Release(slot);
    endif;

    found := false;
    for w: way_t do
      if !found & !ways[w].valid then
        found := true;
        way := w;
      endif;
    endfor;

    slots[slot].valid := true;
    slots[slot].generation := generation;
    slots[slot].cid := info.cid;
    slots[slot].seen := 0;
    slots[slot].indexed := found;
    slots[slot].command := packet.command;
    if found then
      slots[slot].way := way;
      ways[way].valid := true;
      ways[way].key := info.key;
      ways[way].address := info.address;
      ways[way].length := packet.length;
      ways[way].slot := slot;
      ways[way].generation := generation;
    else
      info.unindexed := true;
    endif;
  endalias;
end;

procedure ResponseCapsule(p: pair_t; packet: packet_t);
var accepted: boolean;
var gap: boolean;
var slot: slot_t;
begin
  TargetSequence(p, packet, accepted, gap);
  if !accepted then
    return;
  endif;

  slot := SlotOf(p, commands[packet.command].cid);
  if slots[slot].valid then
    if slots[slot].cid = commands[packet.command].cid then
      alias info: commands[slots[slot].command] do
        assert slots[slot].command = packet.command "ownership: response retires another command";
        if !info.skipped & !info.unindexed & !info.overflow then
          assert slots[slot].seen = info.sent "data: completion short of the bytes sent";
        endif;
      endalias;
      Release(slot);
    endif;
  endif;
end;

procedure Write(p: pair_t; packet: packet_t; i: index_t);
var accepted: boolean;
var gap: boolean;
var hit: boolean;
var way: way_t;
begin
  TargetSequence(p, packet, accepted, gap);
  if !accepted then
    return;
  endif;

  alias message: context[p].message do
    switch packet.kind
    case WRITE_FIRST, WRITE_ONLY:
      Lookup(p, commands[packet.command].key, packet.address, hit, way);
      if packet.kind = WRITE_ONLY then
        if hit then
          Count(p, TARGET_REQUESTS, i);
          Post(ways[way].slot, ways[way].generation, packet.length, packet.command, false);
        endif;
      else
        message.open := true;
        message.bound := hit;
        if hit then
          Count(p, TARGET_REQUESTS, i);
          message.slot := ways[way].slot;
          message.generation := ways[way].generation;
          message.bytes := packet.length;
          message.owner := packet.command;
          message.mixed := false;
        endif;
      endif;

    case WRITE_MIDDLE, WRITE_LAST:
      if message.open then
        if message.bound then
          Count(p, TARGET_REQUESTS, i);
          message.bytes := message.bytes + packet.length;
          if packet.command != message.owner then
            message.mixed := true;
          endif;
          if packet.kind = WRITE_LAST then
            Post(message.slot, message.generation, message.bytes, message.owner, message.mixed);
          endif;
        endif;
        if packet.kind = WRITE_LAST then
          CloseMessage(p);
        endif;
      endif;
    endswitch;
  endalias;
end;

procedure ReadRequest(p: pair_t; packet: packet_t; i: index_t);
var accepted: boolean;
var gap: boolean;
var hit: boolean;
var way: way_t;
begin
  TargetSequence(p, packet, accepted, gap);
  if !accepted then
    return;
  endif;

  Lookup(p, commands[packet.command].key, packet.address, hit, way);
  if context[p].read_count = READS_PER_PAIR | ReadsInUse() = READ_POOL then
    commands[packet.command].overflow := true;
    link[p][TARGET_REQUESTS].refused[i] := true;
    return;
  endif;

  alias entry: context[p].reads[context[p].read_count] do
    entry.bound := hit;
    entry.first := packet.psn;
    entry.responses := packet.responses;
    entry.next := packet.psn;
    entry.bytes := 0;
    if hit then
      entry.slot := ways[way].slot;
      entry.generation := ways[way].generation;
      entry.owner := packet.command;
      entry.mixed := false;
    endif;
  endalias;
  context[p].read_count := context[p].read_count + 1;
end;

procedure ReadResponse(p: pair_t; packet: packet_t; i: index_t);
var offset: psn_t;
begin
  if context[p].read_count = 0 then
    return;
  endif;

  alias entry: context[p].reads[0] do
    if Distance(packet.psn, entry.next) >= PSN_HALF then
      return;
    endif;
    offset := Distance(packet.psn, entry.first);
    if offset >= entry.responses then
      return;
    endif;

    assert !link[p][TARGET_REQUESTS].refused[packet.request]
      "unexpected: a response of a refused read is counted";
    if packet.psn != entry.next then
      Skip(p, READ_RESPONSES, entry.next, packet.psn);
    endif;
    entry.next := (packet.psn + 1) % PSN_RANGE;
    if entry.bound then
      Count(p, READ_RESPONSES, i);
      entry.bytes := entry.bytes + packet.length;
      if packet.command != entry.owner then
        entry.mixed := true;
      endif;
    endif;

    if packet.kind = RESPONSE_LAST | packet.kind = RESPONSE_ONLY | offset = entry.responses - 1 then
      if entry.bound then
        Post(entry.slot, entry.generation, entry.bytes, entry.owner, entry.mixed);
      endif;
      for k: read_index_t do
        if k + 1 < context[p].read_count then
          context[p].reads[k] := context[p].reads[k + 1];
        endif;
      endfor;
      context[p].read_count := context[p].read_count - 1;
      undefine context[p].reads[context[p].read_count];
    endif;
  endalias;
end;

procedure Observe(p: pair_t; s: stream_t; i: index_t);
var packet: packet_t;
begin
  packet := link[p][s].packets[i];
  switch packet.kind
  case COMMAND_CAPSULE:
    CommandCapsule(p, packet);
  case RESPONSE_CAPSULE:
    ResponseCapsule(p, packet);
  case WRITE_FIRST, WRITE_MIDDLE, WRITE_LAST, WRITE_ONLY:
    Write(p, packet, i);
  case READ_REQUEST:
    ReadRequest(p, packet, i);
  else
    ReadResponse(p, packet, i);
  endswitch;
end;

-- LINK

function Ready(p: pair_t; s: stream_t): boolean;
begin
  alias l: link[p][s] do
    if l.tap < l.sent then
      return true;
    endif;
    if l.sent = l.length then
      return false;
    endif;
    if !l.packets[l.sent].gated then
      return true;
    endif;
    return link[p][l.packets[l.sent].gate_stream].delivered >= l.packets[l.sent].gate_position;
  endalias;
end;

procedure Advance(p: pair_t; s: stream_t; delivered: boolean);
begin
  alias l: link[p][s] do
    if l.tap = l.sent then
      l.sent := l.sent + 1;
    endif;
    if delivered & l.tap = l.delivered then
      l.delivered := l.delivered + 1;
    endif;
    l.tap := l.tap + 1;
  endalias;
end;

function Finished(): boolean;
begin
  for p: pair_t do
    for s: stream_t do
      if link[p][s].delivered < link[p][s].length then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

ruleset p: pair_t; s: stream_t do
  rule "pass the tap"
    Ready(p, s)
  ==>
  begin
    Observe(p, s, link[p][s].tap);
    Advance(p, s, true);
  end;

  rule "lost after the tap"
    Ready(p, s) & faults > 0
  ==>
  begin
    Observe(p, s, link[p][s].tap);
    Advance(p, s, false);
    faults := faults - 1;
  end;

  rule "lost before the tap"
    Ready(p, s) & faults > 0
  ==>
  begin
    Advance(p, s, false);
    faults := faults - 1;
  end;

  -- Go-back-N after a NAK costs no fault, because it is how every loss ends.
  rule "go back to the receiver"
    link[p][s].delivered < link[p][s].tap
  ==>
  begin
    link[p][s].tap := link[p][s].delivered;
  end;

  ruleset k: index_t do
    rule "time out and resend"
      faults > 0 & k < link[p][s].delivered & link[p][s].tap = link[p][s].delivered
    ==>
    begin
      link[p][s].tap := k;
      faults := faults - 1;
    end;
  endruleset;
endruleset;

rule "idle"
  Finished()
==>
begin
end;

-- SCENARIOS

procedure Describe(c: command_t; pair: pair_t; cid: cid_t; key: key_t; address: address_t; sent: bytes_t);
begin
  commands[c].pair := pair;
  commands[c].cid := cid;
  commands[c].key := key;
  commands[c].address := address;
  commands[c].sent := sent;
  commands[c].skipped := false;
  commands[c].unindexed := false;
  commands[c].overflow := false;
end;

procedure Append(p: pair_t; s: stream_t; kind: kind_t; psn: 0..2*PSN_RANGE-1; c: command_t; length: bytes_t);
begin
  alias l: link[p][s]; packet: link[p][s].packets[link[p][s].length] do
    packet.kind := kind;
    packet.psn := psn % PSN_RANGE;
    packet.command := c;
    packet.address := commands[c].address;
    packet.length := length;
    packet.responses := 1;
    packet.request := 0;
    packet.gated := false;
    packet.gate_stream := s;
    packet.gate_position := 0;
    l.counted[l.length] := false;
    l.refused[l.length] := false;
    l.length := l.length + 1;
  endalias;
end;

-- The last packet put on stream s waits until stream gate has delivered position packets.
procedure Gate(p: pair_t; s: stream_t; gate: stream_t; position: position_t);
begin
  alias packet: link[p][s].packets[link[p][s].length - 1] do
    packet.gated := true;
    packet.gate_stream := gate;
    packet.gate_position := position;
  endalias;
end;

procedure Reset();
begin
  undefine commands;
  undefine link;
  undefine context;
  undefine slots;
  undefine ways;
  for p: pair_t do
    for s: stream_t do
      link[p][s].length := 0;
      link[p][s].tap := 0;
      link[p][s].sent := 0;
      link[p][s].delivered := 0;
    endfor;
    context[p].message.open := false;
    context[p].read_count := 0;
  endfor;
  for slot: slot_t do
    slots[slot].valid := false;
    slots[slot].generation := 0;
  endfor;
  for w: way_t do
    ways[w].valid := false;
  endfor;
end;

-- Two pairs and both PSN sequences. Pair 0 runs two NVMe reads back to back into
-- two buffers under one key, so one write message follows another. Pair 1 uses
-- the same key and address.
procedure TwoPairs();
begin
  scenario := 1;
  faults := 3;
  Describe(0, 0, 0, 0, 0, 2);
  Describe(1, 0, 1, 0, 2, 3);
  Describe(2, 1, 0, 0, 0, 2);

  context[0].host_expected := 14;
  context[0].target_expected := 13;
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 14, 0, 2);
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 15, 1, 3);
  Append(0, TARGET_REQUESTS, WRITE_FIRST, 13, 0, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 1);
  Append(0, TARGET_REQUESTS, WRITE_LAST, 14, 0, 1);
  Append(0, TARGET_REQUESTS, WRITE_FIRST, 15, 1, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 2);
  Append(0, TARGET_REQUESTS, WRITE_MIDDLE, 16, 1, 1);
  Append(0, TARGET_REQUESTS, WRITE_LAST, 17, 1, 1);
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 18, 0, 0);
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 19, 1, 0);

  context[1].host_expected := 2;
  context[1].target_expected := 7;
  Append(1, HOST_REQUESTS, COMMAND_CAPSULE, 2, 2, 2);
  Append(1, TARGET_REQUESTS, READ_REQUEST, 7, 2, 2);
  link[1][TARGET_REQUESTS].packets[0].responses := 2;
  Gate(1, TARGET_REQUESTS, HOST_REQUESTS, 1);
  Append(1, TARGET_REQUESTS, RESPONSE_CAPSULE, 9, 2, 0);
  Gate(1, TARGET_REQUESTS, READ_RESPONSES, 2);
  Append(1, READ_RESPONSES, RESPONSE_FIRST, 7, 2, 1);
  Gate(1, READ_RESPONSES, TARGET_REQUESTS, 1);
  Append(1, READ_RESPONSES, RESPONSE_LAST, 8, 2, 1);
end;

-- Two outstanding reads on pair 0 and a third beyond its limit of two.
procedure Reads();
begin
  scenario := 2;
  faults := 3;
  Describe(0, 0, 0, 0, 0, 2);
  Describe(1, 0, 1, 1, 0, 1);
  Describe(2, 1, 0, 0, 0, 1);

  context[0].host_expected := 5;
  context[0].target_expected := 14;
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 5, 0, 2);
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 6, 1, 1);
  Append(0, TARGET_REQUESTS, READ_REQUEST, 14, 0, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 1);
  Append(0, TARGET_REQUESTS, READ_REQUEST, 15, 0, 1);
  link[0][TARGET_REQUESTS].packets[1].address := 1;
  Append(0, TARGET_REQUESTS, READ_REQUEST, 16, 1, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 2);
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 17, 0, 0);
  Gate(0, TARGET_REQUESTS, READ_RESPONSES, 2);
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 18, 1, 0);
  Gate(0, TARGET_REQUESTS, READ_RESPONSES, 3);
  Append(0, READ_RESPONSES, RESPONSE_ONLY, 14, 0, 1);
  Gate(0, READ_RESPONSES, TARGET_REQUESTS, 1);
  Append(0, READ_RESPONSES, RESPONSE_ONLY, 15, 0, 1);
  Gate(0, READ_RESPONSES, TARGET_REQUESTS, 2);
  link[0][READ_RESPONSES].packets[1].request := 1;
  Append(0, READ_RESPONSES, RESPONSE_ONLY, 16, 1, 1);
  Gate(0, READ_RESPONSES, TARGET_REQUESTS, 3);
  link[0][READ_RESPONSES].packets[2].request := 2;

  context[1].host_expected := 9;
  context[1].target_expected := 0;
  Append(1, HOST_REQUESTS, COMMAND_CAPSULE, 9, 2, 1);
  Append(1, TARGET_REQUESTS, WRITE_ONLY, 0, 2, 1);
  Gate(1, TARGET_REQUESTS, HOST_REQUESTS, 1);
  Append(1, TARGET_REQUESTS, RESPONSE_CAPSULE, 1, 2, 0);
end;

-- Commands 0 and 1 share slot 0 (cid 0 and 2), and command 2 reuses cid 0 and
-- key 0 once command 0 has completed.
procedure SharedSlot();
begin
  scenario := 3;
  faults := 3;
  Describe(0, 0, 0, 0, 0, 2);
  Describe(1, 0, 2, 1, 0, 1);
  Describe(2, 0, 0, 0, 0, 1);

  context[0].host_expected := 15;
  context[0].target_expected := 12;
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 15, 0, 2);
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 16, 1, 1);
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 17, 2, 1);
  Gate(0, HOST_REQUESTS, TARGET_REQUESTS, 3);
  Append(0, TARGET_REQUESTS, WRITE_FIRST, 12, 0, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 1);
  Append(0, TARGET_REQUESTS, WRITE_LAST, 13, 0, 1);
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 14, 0, 0);
  Append(0, TARGET_REQUESTS, WRITE_ONLY, 15, 1, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 2);
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 16, 1, 0);
  Append(0, TARGET_REQUESTS, WRITE_ONLY, 17, 2, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 3);
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 18, 2, 0);

  context[1].host_expected := 0;
  context[1].target_expected := 0;
end;

-- Four single-response reads on pair 0. The third can find the pair at its limit
-- while the fourth is taken once the first has finished.
procedure ReadsBeyondLimit();
begin
  scenario := 4;
  faults := 3;
  Describe(0, 0, 0, 0, 0, 2);
  Describe(1, 0, 1, 1, 0, 2);

  context[0].host_expected := 0;
  context[0].target_expected := 3;
  context[1].host_expected := 0;
  context[1].target_expected := 0;
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 0, 0, 2);
  Append(0, HOST_REQUESTS, COMMAND_CAPSULE, 1, 1, 2);
  Append(0, TARGET_REQUESTS, READ_REQUEST, 3, 0, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 1);
  Append(0, TARGET_REQUESTS, READ_REQUEST, 4, 0, 1);
  link[0][TARGET_REQUESTS].packets[1].address := 1;
  Append(0, TARGET_REQUESTS, READ_REQUEST, 5, 1, 1);
  Gate(0, TARGET_REQUESTS, HOST_REQUESTS, 2);
  Append(0, TARGET_REQUESTS, READ_REQUEST, 6, 1, 1);
  link[0][TARGET_REQUESTS].packets[3].address := 1;
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 7, 0, 0);
  Gate(0, TARGET_REQUESTS, READ_RESPONSES, 2);
  Append(0, TARGET_REQUESTS, RESPONSE_CAPSULE, 8, 1, 0);
  Gate(0, TARGET_REQUESTS, READ_RESPONSES, 4);
  for i: 0..3 do
    Append(0, READ_RESPONSES, RESPONSE_ONLY, 3 + i, i / 2, 1);
    Gate(0, READ_RESPONSES, TARGET_REQUESTS, i + 1);
    link[0][READ_RESPONSES].packets[i].request := i;
  endfor;
end;

ruleset chosen: scenario_t do
  startstate "scenario"
  begin
    Reset();
    switch chosen
    case 1: TwoPairs();
    case 2: Reads();
    case 3: SharedSlot();
    else ReadsBeyondLimit();
    endswitch;
  end;
endruleset;

-- PROPERTIES

invariant "data: seen bytes never exceed the bytes sent"
  forall slot: slot_t do
    slots[slot].valid -> slots[slot].seen <= commands[slots[slot].command].sent
  endforall;

invariant "idle link leaves no open message or read"
  Finished() ->
    forall p: pair_t do
      !context[p].message.open & context[p].read_count = 0
    endforall;

liveness "the link finishes"
  Finished();
