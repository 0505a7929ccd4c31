-- Tile-list pipelines, cycle by cycle

const
  CHUNKS: 3;
  TILES: 2;
  SLOTS: 2;
  WORDS: 3;        -- entries per chunk, 8 in the design
  THRESHOLD: 1;
  SPARE: 0;        -- B-step stall after rast_release
  EAGER: 0;        -- request in every cycle with rast_req_ready high
  SHORT: 0;        -- last tile takes one entry a frame
  PROGRESS: 2;     -- liveness: 0 none, 1 END, 2 END and chunks

type
  chunk_t: 0..CHUNKS-1;
  tile_t: 0..TILES-1;
  request_t: 0..TILES;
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
  window_t: record
    command: command_t;
    tile: tile_t;
    data: entry_t;
  end;

  hit_t: record
    valid: boolean;
    tile: tile_t;
    data: entry_t;
  end;

  item_t: record
    valid: boolean;
    empty: boolean;
    data: entry_t;
    last: boolean;
  end;

  slot_state_t: enum { SLOT_FREE, CLOSING, READY, READING, DRAINING };
  reader_state_t: enum { READER_IDLE, READER_POINTER, READER_EMPTY, READER_WALK, READER_FREE };
  drain_state_t: enum { DRAIN_SCAN, DRAIN_POINTER, DRAIN_WALK, DRAIN_LINK, DRAIN_FREE };

  expect_t: record
    tile: tile_t;
    slot: slot_t;
    repeat: boolean;
    length: length_t;
  end;

var
  -- bank and free map
  entries: array [chunk_t] of array [word_t] of entry_t;
  link_high: array [chunk_t] of chunk_t;
  link_low: array [chunk_t] of chunk_t;
  free_map: array [chunk_t] of boolean;
  free_count: count_t;
  candidate: chunk_t;

  -- fetch, traverse window, lane
  lists_full: boolean;
  restart: boolean;
  window: window_t;
  hit: hit_t;
  lane: array [tile_t] of pointer_t;

  -- slots, pointer SRAM, served map
  slot: array [slot_t] of slot_state_t;
  frame_slot: slot_t;
  copy_tile: 0..TILES;
  pointers: array [slot_t] of array [tile_t] of pointer_t;
  served: array [slot_t] of array [tile_t] of boolean;
  read_slot: slot_t;
  release_taken: boolean;
  release_d1: boolean;
  release_d2: boolean;

  -- reader walk and response path
  reader_state: reader_state_t;
  reader: pointer_t;
  reader_word: word_t;
  reader_empty: boolean;
  sram_out: item_t;
  capture: item_t;
  skid: array [0..1] of item_t;
  skid_count: 0..2;
  output: item_t;

  -- drain
  drain_state: drain_state_t;
  drain_tile: 0..TILES;
  drain: pointer_t;

  -- rasterizer and reference list lengths
  open_length: array [tile_t] of length_t;
  slot_length: array [slot_t] of array [tile_t] of length_t;
  asked: array [slot_t] of array [tile_t] of boolean;
  view_slot: slot_t;
  expect: array [0..1] of expect_t;
  expect_count: 0..2;
  seen: length_t;

-- Stall, restart and port outputs

function stall_banks(): boolean;
begin
  return free_count <= THRESHOLD;
end;

function spare_stall(release_in: boolean): boolean;
begin
  return SPARE = 1 & (release_in | release_d1 | release_d2);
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

function append_waiting(): boolean;
begin
  return stall_banks() & (window.command = APPEND | hit.valid);
end;

function slot_valid_out(): boolean;
begin
  return (slot[read_slot] = READY | slot[read_slot] = READING) & !release_taken;
end;

function request_ready_out(): boolean;
begin
  return slot_valid_out() & reader_state = READER_IDLE;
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

  -- drain
  count_chain(drain, n);
  return forall c: chunk_t do n[c] = 1 endforall;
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

function lowest_free(): chunk_t;
begin
  for x: chunk_t do
    if free_map[x] then
      return x;
    endif;
  endfor;
  return 0;
end;

-- The traverse window frees in the cycle that clears the lanes
function clearing(): boolean;
begin
  return !isundefined(copy_tile) & copy_tile = TILES;
end;

-- Bank port 1 and the free port serve one request a cycle

procedure use_read_port(var reading: boolean; var read_chunk: chunk_t; c: chunk_t);
begin
  assert !reading "two reads on port 1 in one cycle";
  reading := true;
  read_chunk := c;
end;

procedure use_free_port(var freeing: boolean; var freed: chunk_t; c: chunk_t);
begin
  assert !freeing "two frees in one cycle";
  freeing := true;
  freed := c;
end;

-- Clearing idle fields

procedure clear_pointer(var p: pointer_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_item(var i: item_t);
begin
  undefine i;
  i.valid := false;
end;

procedure clear_hit(var h: hit_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_window(var w: window_t);
begin
  undefine w;
  w.command := IDLE;
end;

-- Reset

procedure reset_block();
begin
  undefine entries;
  undefine link_high;
  undefine link_low;
  for c: chunk_t do
    free_map[c] := true;
  endfor;
  free_count := CHUNKS;
  candidate := 0;

  lists_full := false;
  restart := false;
  clear_window(window);
  clear_hit(hit);
  for t: tile_t do
    clear_pointer(lane[t]);
    open_length[t] := 0;
  endfor;

  for s: slot_t do
    slot[s] := SLOT_FREE;
  endfor;
  frame_slot := 0;
  undefine copy_tile;
  undefine pointers;
  undefine served;
  read_slot := 0;
  release_taken := false;
  release_d1 := false;
  release_d2 := false;

  reader_state := READER_IDLE;
  clear_pointer(reader);
  undefine reader_word;
  undefine reader_empty;
  clear_item(sram_out);
  clear_item(capture);
  clear_item(skid[0]);
  clear_item(skid[1]);
  skid_count := 0;
  clear_item(output);

  undefine drain_state;
  undefine drain_tile;
  clear_pointer(drain);

  undefine slot_length;
  undefine asked;
  view_slot := 0;
  undefine expect;
  expect_count := 0;
  undefine seen;
end;

startstate "reset"
begin
  reset_block();
end;

-- One clock cycle

-- The arguments are the inputs of the cycle: the command that the fetch
-- delivers to the traverse, the tile requested (TILES for none), the
-- rasterizer's response ready and its release strobe.
procedure clock(command: command_t; tile: tile_t; request: request_t;
                response_ready: boolean; release_in: boolean);
var stall: boolean;
var banks: boolean;
var waiting: boolean;
var busy: boolean;
var valid_out: boolean;
var ready_out: boolean;
var held: boolean;
var allocate: boolean;
var allocated: chunk_t;
var freeing: boolean;
var freed: chunk_t;
var writing: boolean;
var written: chunk_t;
var reading: boolean;
var read_chunk: chunk_t;
var issued: item_t;
var moved: item_t;
var p: pointer_t;
var c: chunk_t;
var link: chunk_t;
var s: slot_t;
var t: tile_t;
var closing: boolean;
var cleared: boolean;
var reader_free: boolean;
var target_free: boolean;
var pointer_write: boolean;
var pointer_read: boolean;
var pointer_read_slot: slot_t;
begin
  -- Sample registered state
  banks := stall_banks();
  stall := banks | spare_stall(release_in);
  waiting := append_waiting();
  busy := slots_busy();
  valid_out := slot_valid_out();
  ready_out := request_ready_out();
  held := output.valid & !response_ready;
  reader_free := reader_state = READER_IDLE;
  target_free := slot[frame_slot] = SLOT_FREE;
  pointer_write := false;
  pointer_read := false;
  allocate := false;
  freeing := false;
  writing := false;
  reading := false;
  clear_item(issued);

  -- Latch LISTS_FULL from the bank flag
  if !lists_full & waiting & !busy then
    assert free_count <= THRESHOLD "LISTS_FULL above the threshold";
    assert forall x: chunk_t do free_map[x] | open_holds(x) endforall "LISTS_FULL while a chunk can still be freed";
  endif;

  -- Reader walk: issue one read when the response path has room
  if (reader_state = READER_WALK | reader_state = READER_EMPTY) & skid_count = 0 & !held then
    if reader_state = READER_EMPTY then
      issued.valid := true;
      issued.empty := true;
      issued.last := true;
      reader_state := READER_IDLE;
    else
      c := reader.head;
      use_read_port(reading, read_chunk, c);
      assert !isundefined(entries[c][reader_word].index) "read of an unwritten entry";
      issued.valid := true;
      issued.empty := false;
      issued.data := entries[c][reader_word];
      issued.last := false;
      if c = reader.tail & reader_word + 1 = reader.word then
        -- last entry: free the tail now, a pre-allocated chunk next cycle
        issued.last := true;
        use_free_port(freeing, freed, c);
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
        -- eighth entry: free the chunk as its last address is latched
        link := link_of(c);
        use_free_port(freeing, freed, c);
        reader.head := link;
        reader_word := 0;
        if link = reader.tail & reader.word = 0 then
          issued.last := true;
          reader_state := READER_FREE;
          undefine reader_word;
        endif;
      else
        reader_word := reader_word + 1;
      endif;
    endif;
  elsif reader_state = READER_FREE then
    use_free_port(freeing, freed, reader.tail);
    clear_pointer(reader);
    reader_state := READER_IDLE;
  elsif reader_state = READER_POINTER then
    -- pointer word captured beside the pointer SRAM
    if reader_empty then
      reader_state := READER_EMPTY;
    else
      reader_state := READER_WALK;
    endif;
    undefine reader_empty;
  endif;

  -- Drain: runs only while the reader is idle
  if slot[read_slot] = DRAINING & reader_free then
    s := read_slot;
    switch drain_state
      case DRAIN_SCAN:
        if drain_tile = TILES then
          slot[s] := SLOT_FREE;
          undefine pointers[s];
          undefine served[s];
          undefine slot_length[s];
          undefine asked[s];
          undefine drain_state;
          undefine drain_tile;
          read_slot := (s + 1) % SLOTS;
        elsif served[s][drain_tile] then
          drain_tile := drain_tile + 1;
        else
          pointer_read := true;
          pointer_read_slot := s;
          drain := pointers[s][drain_tile];
          clear_pointer(pointers[s][drain_tile]);
          drain_state := DRAIN_POINTER;
        endif;
      case DRAIN_POINTER:
        if drain.valid then
          drain_state := DRAIN_WALK;
        else
          clear_pointer(drain);
          drain_tile := drain_tile + 1;
          drain_state := DRAIN_SCAN;
        endif;
      case DRAIN_WALK:
        if drain.head != drain.tail then
          -- read the high link half
          use_read_port(reading, read_chunk, drain.head);
          drain_state := DRAIN_LINK;
        else
          use_free_port(freeing, freed, drain.tail);
          if drain.word = WORDS - 1 then
            drain.head := drain.next;
            drain.tail := drain.next;
            drain.word := 0;
            undefine drain.next;
            drain_state := DRAIN_FREE;
          else
            clear_pointer(drain);
            drain_tile := drain_tile + 1;
            drain_state := DRAIN_SCAN;
          endif;
        endif;
      case DRAIN_LINK:
        -- read the low link half and free the chunk at the same edge
        use_read_port(reading, read_chunk, drain.head);
        use_free_port(freeing, freed, drain.head);
        drain.head := link_of(drain.head);
        drain_state := DRAIN_WALK;
      case DRAIN_FREE:
        use_free_port(freeing, freed, drain.tail);
        clear_pointer(drain);
        drain_tile := drain_tile + 1;
        drain_state := DRAIN_SCAN;
    endswitch;
  endif;

  -- Lane append stage
  if hit.valid & !stall then
    t := hit.tile;
    p := lane[t];
    writing := true;
    if !p.valid | p.word = WORDS - 2 then
      assert free_count > THRESHOLD "allocation at or below the threshold";
      assert free_map[candidate] "allocation of an owned chunk";
      allocate := true;
      allocated := candidate;
    endif;
    if !p.valid then
      -- first entry
      written := allocated;
      assert isundefined(entries[allocated][0].index) "entry written twice";
      entries[allocated][0] := hit.data;
      p.valid := true;
      p.head := allocated;
      p.tail := allocated;
      p.word := 1;
    elsif p.word = WORDS - 2 then
      -- seventh entry: pre-allocate, high link half
      written := p.tail;
      assert isundefined(entries[p.tail][WORDS - 2].index) "entry written twice";
      entries[p.tail][WORDS - 2] := hit.data;
      link_high[p.tail] := allocated;
      p.next := allocated;
      p.word := WORDS - 1;
    elsif p.word = WORDS - 1 then
      -- eighth entry: low link half, tail moves on
      written := p.tail;
      assert isundefined(entries[p.tail][WORDS - 1].index) "entry written twice";
      entries[p.tail][WORDS - 1] := hit.data;
      link_low[p.tail] := p.next;
      p.tail := p.next;
      p.word := 0;
      undefine p.next;
    else
      written := p.tail;
      assert isundefined(entries[p.tail][p.word].index) "entry written twice";
      entries[p.tail][p.word] := hit.data;
      p.word := p.word + 1;
    endif;
    lane[t] := p;
  endif;

  -- Bank ports
  if writing & reading then
    assert written != read_chunk "chunk written on port 0 and read on port 1 in one cycle";
  endif;
  if writing & !(allocate & written = allocated) then
    assert !free_map[written] "write to a free chunk";
  endif;

  -- Free map: one allocation and one free, candidate from the next map
  if allocate then
    free_map[allocated] := false;
    free_count := free_count - 1;
  endif;
  if freeing then
    assert !free_map[freed] "chunk freed twice";
    free_map[freed] := true;
    free_count := free_count + 1;
    undefine entries[freed];
    undefine link_high[freed];
    undefine link_low[freed];
  endif;
  candidate := lowest_free();

  -- Response path: output register and 2-entry skid buffer
  if output.valid & response_ready then
    -- rasterizer takes the output register
    assert expect_count > 0 "response without a request";
    if output.empty then
      assert output.last "empty response without last";
      assert expect[0].repeat | expect[0].length = 0 "empty response for a tile with entries";
    else
      assert !expect[0].repeat "entries for a repeated request";
      assert output.data.tile = expect[0].tile & output.data.frame = expect[0].slot "entry of another list";
      assert output.data.index = seen "entry lost, repeated or out of order";
      seen := seen + 1;
      if output.last then
        assert seen = expect[0].length "entry lost at the end of the list";
      endif;
    endif;
    if output.last then
      expect[0] := expect[1];
      undefine expect[1];
      expect_count := expect_count - 1;
      if expect_count = 0 then
        undefine seen;
      else
        seen := 0;
      endif;
    endif;
    clear_item(output);
  endif;
  moved := capture;
  if !output.valid then
    if skid_count > 0 then
      output := skid[0];
      skid[0] := skid[1];
      clear_item(skid[1]);
      skid_count := skid_count - 1;
    elsif moved.valid then
      output := moved;
      clear_item(moved);
    endif;
  endif;
  if moved.valid then
    assert skid_count < 2 "skid buffer overrun";
    skid[skid_count] := moved;
    skid_count := skid_count + 1;
  endif;
  capture := sram_out;
  sram_out := issued;

  -- Slot close: END passes the stall
  closing := !isundefined(copy_tile);
  cleared := false;
  if closing then
    s := frame_slot;
    if copy_tile < TILES then
      pointer_write := true;
      pointers[s][copy_tile] := lane[copy_tile];
      copy_tile := copy_tile + 1;
    else
      for x: tile_t do
        clear_pointer(lane[x]);
        slot_length[s][x] := open_length[x];
        open_length[x] := 0;
        served[s][x] := false;
        asked[s][x] := false;
      endfor;
      slot[s] := READY;
      undefine copy_tile;
      frame_slot := (s + 1) % SLOTS;
      cleared := true;
    endif;
  elsif window.command = FRAME_END & !hit.valid & target_free then
    slot[frame_slot] := CLOSING;
    copy_tile := 0;
  endif;

  -- Request handshake (E0): pointer SRAM latches the address
  if request < TILES & ready_out then
    s := read_slot;
    t := request;
    assert s = view_slot "request served from the wrong slot";
    pointer_read := true;
    pointer_read_slot := s;
    if slot[s] = READY then
      slot[s] := READING;
    endif;
    assert expect_count < 2 "more than two requests outstanding";
    expect[expect_count].tile := t;
    expect[expect_count].slot := s;
    expect[expect_count].repeat := asked[s][t];
    if !asked[s][t] then
      expect[expect_count].length := slot_length[s][t];
    endif;
    if expect_count = 0 then
      seen := 0;
    endif;
    expect_count := expect_count + 1;
    asked[s][t] := true;
    undefine slot_length[s][t];
    reader_empty := served[s][t] | !pointers[s][t].valid;
    if reader_empty then
      clear_pointer(reader);
    else
      reader := pointers[s][t];
      reader_word := 0;
    endif;
    served[s][t] := true;
    clear_pointer(pointers[s][t]);
    reader_state := READER_POINTER;
  endif;

  -- Pointer SRAM ports
  if pointer_write & pointer_read then
    assert pointer_read_slot != frame_slot "pointer word read and written in one cycle";
  endif;

  -- Release: taken only if the slot was valid in the strobe cycle
  if release_taken then
    slot[read_slot] := DRAINING;
    drain_state := DRAIN_SCAN;
    drain_tile := 0;
  endif;
  release_taken := release_in & valid_out;

  -- Rasterizer moves to the next slot after a release it saw taken
  if release_in & valid_out then
    view_slot := (view_slot + 1) % SLOTS;
  endif;
  if SPARE = 1 then
    release_d2 := release_d1;
    release_d1 := release_in;
  endif;

  -- Traverse window and lane test stage
  if !stall then
    if window.command = APPEND then
      hit.valid := true;
      hit.tile := window.tile;
      hit.data := window.data;
      clear_window(window);
    else
      clear_hit(hit);
    endif;
  endif;
  if cleared then
    clear_window(window);
  endif;

  -- Fetch delivers a command when the window is free
  if command != IDLE then
    assert window.command = IDLE "fetch overran the window";
    window.command := command;
    if command = APPEND then
      -- tag the entry with its list and position
      window.tile := tile;
      window.data.tile := tile;
      window.data.frame := frame_slot;
      window.data.index := open_length[tile];
      open_length[tile] := open_length[tile] + 1;
    endif;
  endif;

  -- Registered restart and LISTS_FULL
  restart := !waiting & !busy;
  if waiting & !busy then
    lists_full := true;
  endif;
end;

-- The window only frees through the hub stall, which may include the spare
-- input, so the fetch looks at both.
function window_frees(release_in: boolean): boolean;
begin
  if window.command = IDLE then
    return true;
  elsif window.command = APPEND then
    return !stall_banks() & !spare_stall(release_in);
  else
    return clearing();
  endif;
end;

ruleset command: command_t; tile: tile_t; request: request_t;
        response_ready: boolean; release_in: boolean do
  rule "clock"
    !lists_full &
    (command != APPEND -> tile = 0) &
    (SHORT = 1 & command = APPEND & tile = TILES - 1 -> open_length[tile] = 0 | clearing()) &
    (command != IDLE -> (!stall_banks() | restart) & window_frees(release_in)) &
    (request < TILES -> request_ready_out()) &
    (EAGER = 1 & request_ready_out() -> request < TILES) &
    (response_ready -> output.valid)
  ==>
  begin
    clock(command, tile, request, response_ready, release_in);
  end;
endruleset;

rule "core reset after the fault"
  lists_full
==>
begin
  reset_block();
end;

-- Properties

invariant "every chunk has exactly one owner"
  one_owner_each();

invariant "free count matches the map"
  free_count = free_chunks();

invariant "no bank below its threshold"
  free_count >= THRESHOLD;

invariant "candidate is the lowest free chunk"
  free_count = 0 | candidate = lowest_free();

liveness "END can close"
  PROGRESS < 1 | window.command != FRAME_END;

liveness "every chunk can return to the free map"
  PROGRESS < 2 | free_count = CHUNKS;

cover "END passes the stall"
  slot[frame_slot] = CLOSING & stall_banks();
cover "END reaches the traverse under the stall"
  window.command = FRAME_END & stall_banks() & !slots_busy();
cover "LISTS_FULL"
  lists_full;
-- Three entries in a row, needed to fill the skid buffer, fit only at
-- threshold 0.
cover "skid buffer full"
  THRESHOLD > 0 | skid_count = 2;
cover "request on the edge of a release"
  release_taken & reader_state = READER_POINTER;
cover "drain waits for the reader"
  slot[read_slot] = DRAINING & reader_state != READER_IDLE;
