-- Saola-TLU read ring, reorder release and tile-half handshake, at message level

const
  RING_SLOTS: 3;
  SLICES: 2;
  FIFO_DEPTH: 1;
  MAX_TILES: 2;
  MAX_LINES: 2;
  HEADER_LINES: 2;

  -- 0 normal, 1 header slot freed before its response, 2 payload reads
  -- from a header line with an error, 3 descriptor taken after the last
  -- header read instead of the last header beat, 4 release that does not
  -- wait for accepted flush reads, 5 release of the younger full half
  FAULT: 0;

type
  slot_t: 0..RING_SLOTS-1;
  slot_count_t: 0..RING_SLOTS;
  slice_t: 0..SLICES-1;
  tile_t: 0..MAX_TILES-1;
  tile_count_t: 0..MAX_TILES;
  line_t: 0..MAX_LINES-1;
  line_count_t: 0..MAX_LINES;
  total_lines_t: 0..SLICES*MAX_LINES;
  header_count_t: 0..HEADER_LINES;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  half_t: 0..1;
  pass_t: 0..1;
  color_t: 0..1;

  -- superblock header as returned: 0 clear, 1.. coded with 1.. lines
  sb_kind_t: 0..MAX_LINES;

  address_t: record
    header: boolean;
    pass: pass_t;
    tile: tile_t;
    slice: slice_t;
    line: line_t;
  end;

  slot_record_t: record
    busy: boolean;
    header: boolean;
    arrived: boolean;
    address: address_t;
    data: address_t;
  end;

  header_entry_t: record
    pass: pass_t;
    tile: tile_t;
    last: boolean;
    arrived: boolean;
    axi_error: boolean;
    kind: array [slice_t] of sb_kind_t;
    issued: array [slice_t] of line_count_t;
    released: total_lines_t;
    beat_sent: boolean;
  end;

  beat_t: record
    header: boolean;
    pass: pass_t;
    tile: tile_t;
    half: half_t;
    lines: line_count_t;
    slice: slice_t;
    data: address_t;
  end;

  half_state_t: enum { FREE, FILLING, FULL, RELEASING };

  half_record_t: record
    state: half_state_t;
    pass: pass_t;
    tile: tile_t;
    done: array [slice_t] of boolean;
  end;

  memory_tag_t: record
    valid: boolean;
    pass: pass_t;
    tile: tile_t;
  end;

  flush_read_t: record
    valid: boolean;
    half: half_t;
    pass: pass_t;
    tile: tile_t;
  end;

var
  -- descriptor and walk
  pass_active: boolean;
  pass: pass_t;
  pass_color: color_t;
  pass_tiles: tile_count_t;
  next_header_tile: tile_count_t;
  expected_color: array [pass_t] of color_t;

  -- ring and reorder buffer
  ring: array [slot_t] of slot_record_t;
  allocate_pointer: slot_t;
  release_pointer: slot_t;
  ring_count: slot_count_t;

  -- header buffer in walk order
  headers: array [0..HEADER_LINES-1] of header_entry_t;
  header_count: header_count_t;

  -- release credits
  slice_credit: array [slice_t] of fifo_count_t;
  tile_credit: 0..2;
  release_half: half_t;

  -- AXI memory
  outstanding: array [slot_t] of address_t;

  -- slices
  fifo: array [slice_t] of array [fifo_index_t] of beat_t;
  fifo_count: array [slice_t] of fifo_count_t;
  slice_busy: array [slice_t] of boolean;
  slice_pass: array [slice_t] of pass_t;
  slice_tile: array [slice_t] of tile_t;
  slice_half: array [slice_t] of half_t;
  slice_lines: array [slice_t] of line_count_t;
  slice_next_line: array [slice_t] of line_count_t;
  tile_memory: array [slice_t] of array [half_t] of memory_tag_t;

  -- scoreboard and flush unit
  halves: array [half_t] of half_record_t;
  oldest_half: half_t;
  freed_half: half_t;
  flush_read: flush_read_t;
  flush_read_taken: array [half_t] of boolean;

function sb_lines(kind: sb_kind_t): line_count_t;
begin
  return kind;
end;

function payload_lines(entry: header_entry_t): total_lines_t;
var
  total: total_lines_t;
begin
  total := 0;
  if entry.axi_error & (FAULT != 2) then
    return 0;
  end;
  for s: slice_t do
    total := total + sb_lines(entry.kind[s]);
  end;
  return total;
end;

function issue_done(entry: header_entry_t): boolean;
begin
  if !entry.arrived then
    return false;
  end;
  if entry.axi_error & (FAULT != 2) then
    return true;
  end;
  for s: slice_t do
    if entry.issued[s] < sb_lines(entry.kind[s]) then
      return false;
    end;
  end;
  return true;
end;

procedure allocate_slot(address: address_t);
begin
  assert !ring[allocate_pointer].busy "slot allocated twice";
  assert isundefined(outstanding[allocate_pointer].pass) "ID issued while its read is outstanding";
  ring[allocate_pointer].busy := true;
  ring[allocate_pointer].header := address.header;
  ring[allocate_pointer].arrived := false;
  ring[allocate_pointer].address := address;
  outstanding[allocate_pointer] := address;
  allocate_pointer := (allocate_pointer + 1) % RING_SLOTS;
  ring_count := ring_count + 1;
end;

procedure free_slot(slot: slot_t);
begin
  undefine ring[slot];
  ring[slot].busy := false;
  release_pointer := (release_pointer + 1) % RING_SLOTS;
  ring_count := ring_count - 1;
end;

procedure push_beat(s: slice_t; beat: beat_t);
begin
  assert fifo_count[s] < FIFO_DEPTH "slice FIFO overrun";
  fifo[s][fifo_count[s]] := beat;
  fifo_count[s] := fifo_count[s] + 1;
end;

procedure pop_header_entry();
begin
  for i: 0..HEADER_LINES-2 do
    headers[i] := headers[i+1];
  end;
  undefine headers[HEADER_LINES-1];
  header_count := header_count - 1;
end;

-- descriptor of one target; consecutive passes have different clear colors
ruleset tiles: 1..MAX_TILES do
  rule "descriptor"
    !pass_active
  ==>
  begin
    pass_active := true;
    pass := 1 - pass;
    pass_color := pass;
    pass_tiles := tiles;
    next_header_tile := 0;
    expected_color[pass] := pass;
  end;
endruleset;

-- header read
rule "issue header read"
  pass_active & next_header_tile < pass_tiles & header_count < HEADER_LINES & ring_count < RING_SLOTS
==>
var
  address: address_t;
  entry: header_entry_t;
begin
  undefine address;
  address.header := true;
  address.pass := pass;
  address.tile := next_header_tile;
  allocate_slot(address);

  undefine entry;
  entry.pass := pass;
  entry.tile := next_header_tile;
  entry.last := next_header_tile = pass_tiles - 1;
  entry.arrived := false;
  entry.released := 0;
  entry.beat_sent := false;
  for s: slice_t do
    entry.issued[s] := 0;
  end;
  headers[header_count] := entry;
  header_count := header_count + 1;

  next_header_tile := next_header_tile + 1;
  if FAULT = 3 & next_header_tile = pass_tiles then
    pass_active := false;
    undefine pass_tiles;
    undefine next_header_tile;
  end;
end;

-- payload read for the superblock that is proportionally furthest behind
function next_payload_slice(entry: header_entry_t): slice_t;
var
  best: slice_t;
  found: boolean;
begin
  best := 0;
  found := false;
  for s: slice_t do
    if entry.issued[s] < sb_lines(entry.kind[s]) then
      if !found then
        best := s;
        found := true;
      elsif (2 * entry.issued[s] + 1) * sb_lines(entry.kind[best]) <
            (2 * entry.issued[best] + 1) * sb_lines(entry.kind[s]) then
        best := s;
      end;
    end;
  end;
  return best;
end;

rule "issue payload read"
  ring_count < RING_SLOTS &
  exists i: 0..HEADER_LINES-1 do
    i < header_count & headers[i].arrived & !issue_done(headers[i]) &
    forall j: 0..HEADER_LINES-1 do j >= i | issue_done(headers[j]) end
  end
==>
var
  address: address_t;
  index: 0..HEADER_LINES-1;
  found: boolean;
  s: slice_t;
begin
  found := false;
  index := 0;
  for i: 0..HEADER_LINES-1 do
    if !found & i < header_count & !issue_done(headers[i]) then
      index := i;
      found := true;
    end;
  end;
  s := next_payload_slice(headers[index]);
  address.header := false;
  address.pass := headers[index].pass;
  address.tile := headers[index].tile;
  address.slice := s;
  address.line := headers[index].issued[s];
  allocate_slot(address);
  headers[index].issued[s] := headers[index].issued[s] + 1;
end;

-- read responses in any order
-- a payload line with an error is delivered as returned
ruleset id: slot_t do
  rule "payload response"
    !isundefined(outstanding[id].pass) & !outstanding[id].header
  ==>
  begin
    assert ring[id].busy & !ring[id].arrived "response for an ID that is not waiting";
    ring[id].arrived := true;
    ring[id].data := outstanding[id];
    undefine outstanding[id];
  end;
endruleset;

ruleset id: slot_t; axi_error: boolean; kind0: sb_kind_t; kind1: sb_kind_t do
  rule "header response"
    !isundefined(outstanding[id].pass) & outstanding[id].header &
    kind1 < MAX_LINES &
    (!axi_error | FAULT = 2 | (kind0 = 0 & kind1 = 0))
  ==>
  var
    found: boolean;
  begin
    assert ring[id].busy & !ring[id].arrived "response for an ID that is not waiting";
    ring[id].arrived := true;
    found := false;
    for i: 0..HEADER_LINES-1 do
      if i < header_count & headers[i].pass = outstanding[id].pass & headers[i].tile = outstanding[id].tile then
        assert !headers[i].arrived "second header response";
        headers[i].arrived := true;
        headers[i].axi_error := axi_error;
        headers[i].kind[0] := kind0;
        headers[i].kind[1] := kind1;
        found := true;
      end;
    end;
    assert found "header response without a header buffer entry";
    undefine outstanding[id];
  end;
endruleset;

-- header slots are skipped once their response has arrived
rule "skip header slot"
  ring_count > 0 & ring[release_pointer].header & (ring[release_pointer].arrived | FAULT = 1)
==>
begin
  free_slot(release_pointer);
end;

-- header beat of the oldest tile
rule "release header beat"
  header_count > 0 & !headers[0].beat_sent & headers[0].arrived & tile_credit > 0 &
  forall s: slice_t do slice_credit[s] > 0 end
==>
var
  beat: beat_t;
begin
  undefine beat;
  beat.header := true;
  beat.pass := headers[0].pass;
  beat.tile := headers[0].tile;
  beat.half := release_half;

  -- clear fill takes the color of the tile's own pass
  if exists s: slice_t do headers[0].kind[s] = 0 & !headers[0].axi_error end then
    assert pass_color = expected_color[headers[0].pass] "clear color from another pass";
  end;

  assert halves[release_half].state = FREE "header beat for a half that is not free";
  halves[release_half].state := FILLING;
  flush_read_taken[release_half] := false;
  halves[release_half].pass := headers[0].pass;
  halves[release_half].tile := headers[0].tile;
  for s: slice_t do
    halves[release_half].done[s] := false;
  end;

  for s: slice_t do
    if headers[0].axi_error then
      beat.lines := 0;
    else
      beat.lines := sb_lines(headers[0].kind[s]);
    end;
    push_beat(s, beat);
    slice_credit[s] := slice_credit[s] - 1;
  end;
  tile_credit := tile_credit - 1;
  release_half := 1 - release_half;
  headers[0].beat_sent := true;

  if FAULT != 3 & headers[0].last then
    pass_active := false;
    undefine pass_tiles;
    undefine next_header_tile;
  end;
end;

-- payload in slot order
rule "release payload line"
  ring_count > 0 & !ring[release_pointer].header & ring[release_pointer].arrived &
  header_count > 0 & headers[0].beat_sent & headers[0].released < payload_lines(headers[0]) &
  slice_credit[ring[release_pointer].address.slice] > 0
==>
var
  beat: beat_t;
  s: slice_t;
begin
  assert ring[release_pointer].address.pass = headers[0].pass &
         ring[release_pointer].address.tile = headers[0].tile "payload released out of walk order";
  s := ring[release_pointer].address.slice;
  undefine beat;
  beat.header := false;
  beat.pass := headers[0].pass;
  beat.tile := headers[0].tile;
  beat.slice := s;
  beat.data := ring[release_pointer].data;
  push_beat(s, beat);
  slice_credit[s] := slice_credit[s] - 1;
  headers[0].released := headers[0].released + 1;
  free_slot(release_pointer);
end;

rule "retire header entry"
  header_count > 0 & headers[0].beat_sent & issue_done(headers[0]) &
  headers[0].released = payload_lines(headers[0])
==>
begin
  pop_header_entry();
end;

-- slice consumes one FIFO entry and returns its credit
ruleset s: slice_t do
  rule "slice pop"
    fifo_count[s] > 0
  ==>
  var
    beat: beat_t;
    finished: boolean;
  begin
    beat := fifo[s][0];
    for i: fifo_index_t do
      if i < FIFO_DEPTH - 1 then
        fifo[s][i] := fifo[s][i+1];
      end;
    end;
    undefine fifo[s][FIFO_DEPTH-1];
    fifo_count[s] := fifo_count[s] - 1;
    assert slice_credit[s] < FIFO_DEPTH "credit above the FIFO depth";
    slice_credit[s] := slice_credit[s] + 1;

    finished := false;
    if beat.header then
      assert !slice_busy[s] "header beat before the previous superblock finished";
      slice_busy[s] := true;
      slice_pass[s] := beat.pass;
      slice_tile[s] := beat.tile;
      slice_half[s] := beat.half;
      slice_lines[s] := beat.lines;
      slice_next_line[s] := 0;
      tile_memory[s][beat.half].valid := false;
      undefine tile_memory[s][beat.half].pass;
      undefine tile_memory[s][beat.half].tile;
      finished := beat.lines = 0;
    else
      assert slice_busy[s] & slice_next_line[s] < slice_lines[s] "payload line that the slice does not expect";
      assert beat.slice = s & beat.data.slice = s "payload line for another slice";
      assert !beat.data.header & beat.data.pass = slice_pass[s] & beat.data.tile = slice_tile[s] &
             beat.data.line = slice_next_line[s] "payload line out of order or from another tile";
      slice_next_line[s] := slice_next_line[s] + 1;
      finished := slice_next_line[s] = slice_lines[s];
    end;

    -- done to the scoreboard
    if finished then
      alias half: halves[slice_half[s]] do
        assert half.state = FILLING & !half.done[s] "done for a half that is not filling";
        assert half.pass = slice_pass[s] & half.tile = slice_tile[s] "done for another tile";
        half.done[s] := true;
        tile_memory[s][slice_half[s]].valid := true;
        tile_memory[s][slice_half[s]].pass := slice_pass[s];
        tile_memory[s][slice_half[s]].tile := slice_tile[s];
        if forall i: slice_t do half.done[i] end then
          half.state := FULL;
          for i: slice_t do
            undefine half.done[i];
          end;
        end;
      end;
      slice_busy[s] := false;
      undefine slice_pass[s];
      undefine slice_tile[s];
      undefine slice_half[s];
      undefine slice_lines[s];
      undefine slice_next_line[s];
    end;
  end;
endruleset;

-- flush unit reads any half at any time, a full one once per tile
ruleset h: half_t do
  rule "flush read accepted"
    !flush_read.valid & !flush_read_taken[h]
  ==>
  begin
    if halves[h].state = FULL then
      flush_read_taken[h] := true;
      flush_read.valid := true;
      flush_read.half := h;
      flush_read.pass := halves[h].pass;
      flush_read.tile := halves[h].tile;
    end;
  end;
endruleset;

rule "flush read of the SRAM"
  flush_read.valid
==>
begin
  for s: slice_t do
    assert tile_memory[s][flush_read.half].valid &
           tile_memory[s][flush_read.half].pass = flush_read.pass &
           tile_memory[s][flush_read.half].tile = flush_read.tile "flush read returned another tile";
  end;
  undefine flush_read;
  flush_read.valid := false;
end;

-- release early, late, twice or out of order; releases take effect in
-- the order they were accepted, as through the fixed release delay
ruleset h: half_t do
  rule "flush release"
    halves[h].state != RELEASING
  ==>
  begin
    if halves[h].state = FULL & (h = oldest_half | FAULT = 5) then
      halves[h].state := RELEASING;
      oldest_half := 1 - h;
    end;
  end;
endruleset;

ruleset h: half_t do
  rule "release takes effect"
    halves[h].state = RELEASING & (h = freed_half | FAULT = 5) & (!flush_read.valid | flush_read.half != h | FAULT = 4)
  ==>
  begin
    freed_half := 1 - h;
    undefine halves[h];
    halves[h].state := FREE;
    assert tile_credit < 2 "tile credit above two";
    tile_credit := tile_credit + 1;
  end;
endruleset;

startstate
begin
  undefine pass_tiles;
  undefine next_header_tile;
  undefine pass_color;
  undefine expected_color;
  pass_active := false;
  pass := 0;

  for i: slot_t do
    undefine ring[i];
    ring[i].busy := false;
    undefine outstanding[i];
  end;
  allocate_pointer := 0;
  release_pointer := 0;
  ring_count := 0;

  undefine headers;
  header_count := 0;

  for s: slice_t do
    slice_credit[s] := FIFO_DEPTH;
    undefine fifo[s];
    fifo_count[s] := 0;
    slice_busy[s] := false;
    undefine slice_pass[s];
    undefine slice_tile[s];
    undefine slice_half[s];
    undefine slice_lines[s];
    undefine slice_next_line[s];
    for h: half_t do
      undefine tile_memory[s][h];
      tile_memory[s][h].valid := false;
    end;
  end;
  tile_credit := 2;
  release_half := 0;
  oldest_half := 0;
  freed_half := 0;

  for h: half_t do
    undefine halves[h];
    halves[h].state := FREE;
  end;
  undefine flush_read;
  flush_read.valid := false;
  for h: half_t do
    flush_read_taken[h] := false;
  end;
end;

invariant "ring count matches busy slots"
  ring_count = (RING_SLOTS + allocate_pointer - release_pointer) % RING_SLOTS |
  (ring_count = RING_SLOTS & allocate_pointer = release_pointer);

invariant "credits within the FIFO depth"
  forall s: slice_t do slice_credit[s] + fifo_count[s] <= FIFO_DEPTH end;

