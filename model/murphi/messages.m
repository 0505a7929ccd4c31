-- Tile-list chunk ownership, message level

const
  CHUNKS: 3;
  TILES: 2;
  SLOTS: 2;
  WORDS: 8;
  THRESHOLD: 1;

type
  chunk_t: 0..CHUNKS-1;
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  count_t: 0..CHUNKS;
  length_t: 0..CHUNKS*WORDS;

  entry_t: record
    tile: tile_t;
    frame: slot_t;
    index: length_t;
  end;

  pointer_t: record
    valid: boolean;
    head: chunk_t;
    tail: chunk_t;
    word: word_t;
    next: chunk_t;
  end;

  command_t: enum { IDLE, APPEND, FRAME_END };
  command_record_t: record
    command: command_t;
    tile: tile_t;
    data: entry_t;
  end;

  slot_state_t: enum { SLOT_FREE, CLOSING, READY, READING, DRAINING };
  reader_state_t: enum { READER_IDLE, READER_EMPTY, READER_READ, READER_FREE };

var
  -- bank and free map
  entries: array [chunk_t] of array [word_t] of entry_t;
  link_high: array [chunk_t] of chunk_t;
  link_low: array [chunk_t] of chunk_t;
  free_map: array [chunk_t] of boolean;
  free_count: count_t;

  -- traverse window and lane
  lists_full: boolean;
  window: command_record_t;
  lane: array [tile_t] of pointer_t;
  frame_slot: slot_t;

  -- slots, pointer SRAM, served map
  slot: array [slot_t] of slot_state_t;
  copy_tile: 0..TILES;
  pointers: array [slot_t] of array [tile_t] of pointer_t;
  served: array [slot_t] of array [tile_t] of boolean;
  read_slot: slot_t;
  drain_tile: 0..TILES;

  -- reader
  reader_state: reader_state_t;
  reader: pointer_t;
  reader_word: word_t;

  -- rasterizer and reference list lengths
  open_length: array [tile_t] of length_t;
  slot_length: array [slot_t] of array [tile_t] of length_t;
  asked: array [slot_t] of array [tile_t] of boolean;
  open_request: boolean;
  expect_tile: tile_t;
  expect_slot: slot_t;
  repeat: boolean;
  expect_length: length_t;
  seen: length_t;

-- Stall and restart

function stall(): boolean;
begin
  return free_count <= THRESHOLD;
end;

function append_waiting(): boolean;
begin
  return stall() & window.command = APPEND;
end;

function slots_busy(): boolean;
begin
  for s: slot_t do
    if slot[s] != SLOT_FREE then
      return true;
    endif;
  endfor;
  return false;
end;

function restart(): boolean;
begin
  return !append_waiting() & !slots_busy();
end;

function slot_valid(): boolean;
begin
  return slot[read_slot] = READY | slot[read_slot] = READING;
end;

-- Chunk chains

function link_of(c: chunk_t): chunk_t;
begin
  assert !isundefined(link_high[c]) & !isundefined(link_low[c]) "link read before it was written";
  assert link_high[c] = link_low[c] "link halves name different chunks";
  return link_low[c];
end;

function holds(p: pointer_t; c: chunk_t): boolean;
var x: chunk_t;
var steps: 0..CHUNKS;
begin
  if !p.valid then
    return false;
  endif;
  x := p.head;
  steps := 0;
  while x != p.tail do
    if x = c then
      return true;
    endif;
    assert steps < CHUNKS - 1 "chunk chain does not reach the tail";
    steps := steps + 1;
    x := link_of(x);
  end;
  if x = c then
    return true;
  endif;
  if p.word = WORDS - 1 then
    return p.next = c;
  endif;
  return false;
end;

function open_holds(c: chunk_t): boolean;
begin
  for t: tile_t do
    if holds(lane[t], c) then return true; endif;
  endfor;
  return false;
end;

function free_chunks(): count_t;
var n: count_t;
begin
  n := 0;
  for c: chunk_t do
    if free_map[c] then n := n + 1; endif;
  endfor;
  return n;
end;

procedure count_chain(p: pointer_t; var n: array [chunk_t] of 0..16);
var x: chunk_t;
var steps: 0..CHUNKS;
begin
  if p.valid then
    x := p.head;
    steps := 0;
    while x != p.tail do
      n[x] := n[x] + 1;
      assert steps < CHUNKS - 1 "chunk chain does not reach the tail";
      steps := steps + 1;
      x := link_of(x);
    end;
    n[x] := n[x] + 1;
    if p.word = WORDS - 1 then
      n[p.next] := n[p.next] + 1;
    endif;
  endif;
end;

function one_owner_each(): boolean;
var n: array [chunk_t] of 0..16;
begin
  for c: chunk_t do
    if free_map[c] then n[c] := 1; else n[c] := 0; endif;
  endfor;

  -- open tiles
  for t: tile_t do
    count_chain(lane[t], n);
  endfor;

  -- closed tiles of ready, read and draining slots
  for s: slot_t do
    if slot[s] = READY | slot[s] = READING | slot[s] = DRAINING then
      for t: tile_t do
        count_chain(pointers[s][t], n);
      endfor;
    endif;
  endfor;

  -- reader
  count_chain(reader, n);
  return forall c: chunk_t do n[c] = 1 endforall;
end;

-- Messages to the free map

procedure allocate(var c: chunk_t);
var found: boolean;
begin
  assert free_count > THRESHOLD "allocation at or below the threshold";
  found := false;
  for x: chunk_t do
    if !found & free_map[x] then
      c := x;
      found := true;
    endif;
  endfor;
  assert found "allocation from an empty map";
  free_map[c] := false;
  free_count := free_count - 1;
end;

procedure free_chunk(c: chunk_t);
begin
  assert !free_map[c] "chunk freed twice";
  free_map[c] := true;
  free_count := free_count + 1;
  undefine entries[c];
  undefine link_high[c];
  undefine link_low[c];
end;

-- Bank writes

procedure write_entry(c: chunk_t; w: word_t; d: entry_t);
begin
  assert !free_map[c] "write to a free chunk";
  assert isundefined(entries[c][w].index) "entry written twice";
  entries[c][w] := d;
end;

-- Responses to the rasterizer

procedure respond(empty: boolean; d: entry_t; last: boolean);
begin
  assert open_request "response without a request";
  if empty then
    assert last "empty response without last";
    assert repeat | expect_length = 0 "empty response for a tile with entries";
  else
    assert !repeat "entries for a repeated request";
    assert d.tile = expect_tile & d.frame = expect_slot "entry of another list";
    assert d.index = seen "entry lost, repeated or out of order";
    seen := seen + 1;
    if last then
      assert seen = expect_length "entry lost at the end of the list";
    endif;
  endif;
  if last then
    open_request := false;
    undefine expect_tile;
    undefine expect_slot;
    undefine repeat;
    undefine expect_length;
    undefine seen;
  endif;
end;

-- Reset

procedure clear_pointer(var p: pointer_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_command(var m: command_record_t);
begin
  undefine m;
  m.command := IDLE;
end;

procedure reset_block();
begin
  undefine entries;
  undefine link_high;
  undefine link_low;
  for c: chunk_t do
    free_map[c] := true;
  endfor;
  free_count := CHUNKS;

  lists_full := false;
  clear_command(window);
  for t: tile_t do
    clear_pointer(lane[t]);
    open_length[t] := 0;
  endfor;
  frame_slot := 0;

  for s: slot_t do
    slot[s] := SLOT_FREE;
  endfor;
  undefine copy_tile;
  undefine pointers;
  undefine served;
  undefine slot_length;
  undefine asked;
  read_slot := 0;
  undefine drain_tile;

  reader_state := READER_IDLE;
  clear_pointer(reader);
  undefine reader_word;

  open_request := false;
  undefine expect_tile;
  undefine expect_slot;
  undefine repeat;
  undefine expect_length;
  undefine seen;
end;

startstate "reset"
begin
  reset_block();
end;

-- Fetch

-- Every entry is tagged with its list and its position in the list.
ruleset t: tile_t do
  rule "fetch append"
    !lists_full & window.command = IDLE & (!stall() | restart())
  ==>
  begin
    window.command := APPEND;
    window.tile := t;
    window.data.tile := t;
    window.data.frame := frame_slot;
    window.data.index := open_length[t];
    open_length[t] := open_length[t] + 1;
  end;
endruleset;

rule "fetch end"
  !lists_full & window.command = IDLE & (!stall() | restart())
==>
begin
  window.command := FRAME_END;
end;

-- END waits for earlier appends and a free target slot, and stays in the
-- traverse until the lanes are cleared.
rule "close"
  window.command = FRAME_END & slot[frame_slot] = SLOT_FREE
==>
begin
  slot[frame_slot] := CLOSING;
  copy_tile := 0;
end;

rule "lists full"
  !lists_full & append_waiting() & !slots_busy()
==>
begin
  assert forall c: chunk_t do free_map[c] | open_holds(c) endforall "LISTS_FULL while a chunk can still be freed";
  lists_full := true;
end;

rule "core reset after the fault"
  lists_full
==>
begin
  reset_block();
end;

-- Lane

rule "append"
  window.command = APPEND & !stall()
==>
var t: tile_t;
var c: chunk_t;
begin
  t := window.tile;
  if !lane[t].valid then
    -- first entry
    allocate(c);
    lane[t].valid := true;
    lane[t].head := c;
    lane[t].tail := c;
    write_entry(c, 0, window.data);
    lane[t].word := 1;
  elsif lane[t].word = WORDS - 2 then
    -- seventh entry: pre-allocate, high link half
    allocate(c);
    write_entry(lane[t].tail, WORDS - 2, window.data);
    assert isundefined(link_high[lane[t].tail]) "link written twice";
    link_high[lane[t].tail] := c;
    lane[t].next := c;
    lane[t].word := WORDS - 1;
  elsif lane[t].word = WORDS - 1 then
    -- eighth entry: low link half, tail moves on
    write_entry(lane[t].tail, WORDS - 1, window.data);
    assert isundefined(link_low[lane[t].tail]) "link written twice";
    link_low[lane[t].tail] := lane[t].next;
    lane[t].tail := lane[t].next;
    lane[t].word := 0;
    undefine lane[t].next;
  else
    write_entry(lane[t].tail, lane[t].word, window.data);
    lane[t].word := lane[t].word + 1;
  endif;
  clear_command(window);
end;

-- Slot close

rule "copy"
  !isundefined(copy_tile) & copy_tile < TILES
==>
begin
  assert slot[frame_slot] = CLOSING "copy into a slot that is not closing";
  pointers[frame_slot][copy_tile] := lane[copy_tile];
  copy_tile := copy_tile + 1;
end;

rule "clear lanes"
  !isundefined(copy_tile) & copy_tile = TILES
==>
begin
  for t: tile_t do
    clear_pointer(lane[t]);
    slot_length[frame_slot][t] := open_length[t];
    open_length[t] := 0;
    served[frame_slot][t] := false;
    asked[frame_slot][t] := false;
  endfor;
  slot[frame_slot] := READY;
  undefine copy_tile;
  clear_command(window);
  frame_slot := (frame_slot + 1) % SLOTS;
end;

-- Rasterizer requests and releases

ruleset t: tile_t do
  rule "request"
    reader_state = READER_IDLE & !open_request & slot_valid()
  ==>
  var s: slot_t;
  begin
    s := read_slot;
    slot[s] := READING;

    -- reference side
    open_request := true;
    expect_tile := t;
    expect_slot := s;
    repeat := asked[s][t];
    if !repeat then
      expect_length := slot_length[s][t];
    endif;
    asked[s][t] := true;
    undefine slot_length[s][t];
    seen := 0;

    -- reader side
    if served[s][t] | !pointers[s][t].valid then
      reader_state := READER_EMPTY;
    else
      reader := pointers[s][t];
      reader_word := 0;
      reader_state := READER_READ;
    endif;
    served[s][t] := true;
    clear_pointer(pointers[s][t]);
  end;
endruleset;

rule "release"
  slot_valid()
==>
begin
  slot[read_slot] := DRAINING;
  drain_tile := 0;
end;

-- Reader

rule "read empty"
  reader_state = READER_EMPTY
==>
var d: entry_t;
begin
  undefine d;
  respond(true, d, true);
  reader_state := READER_IDLE;
end;

rule "read"
  reader_state = READER_READ
==>
var c: chunk_t;
var d: entry_t;
var link: chunk_t;
begin
  c := reader.head;
  assert !isundefined(entries[c][reader_word].index) "read of an unwritten entry";
  d := entries[c][reader_word];

  if c = reader.tail & reader_word + 1 = reader.word then
    -- last entry: free the tail, then a pre-allocated chunk
    respond(false, d, true);
    free_chunk(c);
    if reader.word = WORDS - 1 then
      reader.head := reader.next;
      reader.tail := reader.next;
      reader.word := 0;
      undefine reader.next;
      reader_state := READER_FREE;
    else
      clear_pointer(reader);
      reader_state := READER_IDLE;
    endif;
    undefine reader_word;
  elsif reader_word = WORDS - 1 then
    -- eighth entry completes the link: free and hop
    link := link_of(c);
    free_chunk(c);
    reader.head := link;
    reader_word := 0;
    if link = reader.tail & reader.word = 0 then
      respond(false, d, true);
      reader_state := READER_FREE;
      undefine reader_word;
    else
      respond(false, d, false);
    endif;
  else
    respond(false, d, false);
    reader_word := reader_word + 1;
  endif;
end;

rule "free unread chunk"
  reader_state = READER_FREE
==>
begin
  free_chunk(reader.tail);
  clear_pointer(reader);
  reader_state := READER_IDLE;
end;

-- Drain

rule "drain skip"
  slot[read_slot] = DRAINING & drain_tile < TILES & !pointers[read_slot][drain_tile].valid
==>
begin
  drain_tile := drain_tile + 1;
end;

rule "drain"
  slot[read_slot] = DRAINING & drain_tile < TILES & pointers[read_slot][drain_tile].valid
==>
var s: slot_t;
var t: tile_t;
var c: chunk_t;
begin
  s := read_slot;
  t := drain_tile;
  assert !served[s][t] "drain of a served tile";
  c := pointers[s][t].head;
  if c != pointers[s][t].tail then
    pointers[s][t].head := link_of(c);
  elsif pointers[s][t].word = WORDS - 1 then
    pointers[s][t].head := pointers[s][t].next;
    pointers[s][t].tail := pointers[s][t].next;
    pointers[s][t].word := 0;
    undefine pointers[s][t].next;
  else
    clear_pointer(pointers[s][t]);
  endif;
  free_chunk(c);
end;

-- The slot stays draining until the reader has freed the tile that it took
-- before the release, because LISTS_FULL and the fetch restart see only
-- busy slots.
rule "drain end"
  slot[read_slot] = DRAINING & drain_tile = TILES & reader_state = READER_IDLE
==>
begin
  slot[read_slot] := SLOT_FREE;
  undefine pointers[read_slot];
  undefine served[read_slot];
  undefine slot_length[read_slot];
  undefine asked[read_slot];
  undefine drain_tile;
  read_slot := (read_slot + 1) % SLOTS;
end;

-- Properties

invariant "every chunk has exactly one owner"
  one_owner_each();

invariant "free count matches the map"
  free_count = free_chunks();

invariant "no bank below its threshold"
  free_count >= THRESHOLD;

liveness "END can close"
  window.command != FRAME_END;

liveness "every chunk can return to the free map"
  free_count = CHUNKS;

cover "END passes the stall"
  slot[frame_slot] = CLOSING & stall();
cover "fetch restarted under the stall"
  window.command = FRAME_END & stall() & !slots_busy();
cover "LISTS_FULL"
  lists_full;
cover "repeated request"
  open_request & repeat;
cover "release while the reader walks"
  slot[read_slot] = DRAINING & reader_state = READER_READ;
cover "closed tile owns a pre-allocated chunk"
  exists s: slot_t do exists t: tile_t do
    slot[s] = READY & pointers[s][t].valid & pointers[s][t].word = WORDS - 1
  endexists endexists;

-- A tile can end in an empty chunk only at threshold 0.
cover "closed tile ends in an empty chunk"
  THRESHOLD > 0 |
  exists s: slot_t do exists t: tile_t do
    slot[s] = READY & pointers[s][t].valid & pointers[s][t].word = 0
  endexists endexists;
