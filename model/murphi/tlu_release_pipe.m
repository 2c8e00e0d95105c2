-- Saola-TLU release stage, distribution, scoreboard and flush read pipeline, one rule per clock cycle

const
  RING_SLOTS: 2;
  SLICES: 2;
  FIFO_DEPTH: 2;
  RELEASE_STAGES: 5;

  -- 0 normal, 1 half stays full until the release leaves the delay,
  -- 2 header beat takes no slice credit, 3 release delay removed
  FAULT: 0;

type
  slot_t: 0..RING_SLOTS-1;
  slot_count_t: 0..RING_SLOTS;
  slice_t: 0..SLICES-1;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  half_t: 0..1;
  stage_t: 1..RELEASE_STAGES;
  response_t: 0..RING_SLOTS;
  issue_t: 0..5;
  choice_t: 0..2;

  -- ring table as the release stage sees it
  slot_record_t: record
    busy: boolean;
    header: boolean;
    arrived: boolean;
    lines: array [slice_t] of boolean;
    slice: slice_t;
  end;

  beat_t: record
    valid: boolean;
    header: boolean;
    half: half_t;
    lines: array [slice_t] of boolean;
    slice: slice_t;
  end;

  entry_t: record
    header: boolean;
    half: half_t;
    line: boolean;
  end;

  slice_state_t: enum { IDLE, WAIT_LINE, WRITE };

  half_state_t: enum { FREE, FILLING, FULL, RELEASING };

  pulse_t: record
    valid: boolean;
    half: half_t;
  end;

var
  -- fetch: issue side of the ring (walk abstracted)
  ring: array [slot_t] of slot_record_t;
  allocate_pointer: slot_t;
  release_pointer: slot_t;
  ring_count: slot_count_t;
  issue_lines: array [slice_t] of boolean;

  -- fetch: release stage
  slice_credit: array [slice_t] of fifo_count_t;
  tile_credit: 0..2;
  release_half: half_t;
  fetch_out: beat_t;

  -- top: distribution and credit relay
  distribution: beat_t;
  pop_relay: array [slice_t] of boolean;

  -- slices
  fifo: array [slice_t] of array [fifo_index_t] of entry_t;
  fifo_count: array [slice_t] of fifo_count_t;
  slice_state: array [slice_t] of slice_state_t;
  slice_half: array [slice_t] of half_t;
  done: array [slice_t] of pulse_t;

  -- top: scoreboard
  half_state: array [half_t] of half_state_t;
  half_done: array [half_t] of array [slice_t] of boolean;
  oldest_half: half_t;
  flush_full: array [half_t] of boolean;
  release_pipe: array [stage_t] of pulse_t;
  half_freed: boolean;

  -- flush read pipeline up to the SRAM read
  read_pin: pulse_t;
  read_address: pulse_t;

  -- words written since the half last became full
  written: array [half_t] of boolean;

  -- flush unit: released halves it still sees full
  flush_released: array [half_t] of boolean;

  draining: boolean;

procedure clear_pulse(var pulse: pulse_t);
begin
  undefine pulse;
  pulse.valid := false;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

-- one clock cycle with the environment's choices: one read response, one
-- issued read, slice stalls and the flush unit's read and release
procedure cycle(response: response_t; issue: issue_t; pop0: boolean; pop1: boolean;
                read: choice_t; release: choice_t);
  var
    pop: array [slice_t] of boolean;
    next_out: beat_t;
    next_pop_relay: array [slice_t] of boolean;
    next_done: array [slice_t] of pulse_t;
    next_pipe: array [stage_t] of pulse_t;
    next_read_pin: pulse_t;
    next_half_freed: boolean;
    next_full: array [half_t] of boolean;
    write: array [half_t] of boolean;
    head: entry_t;
    slot: slot_t;
    freed: pulse_t;
    accepted: pulse_t;
  begin
    pop[0] := pop0;
    pop[1] := pop1;
    for h: half_t do
      write[h] := false;
    end;

    -- slices: write, done and pop
    for s: slice_t do
      clear_pulse(next_done[s]);
      next_pop_relay[s] := false;
      if slice_state[s] = WRITE then
        write[slice_half[s]] := true;
        next_done[s].valid := true;
        next_done[s].half := slice_half[s];
        slice_state[s] := IDLE;
        undefine slice_half[s];
      elsif pop[s] & fifo_count[s] > 0 then
        head := fifo[s][0];
        for i: fifo_index_t do
          if i < FIFO_DEPTH - 1 then
            fifo[s][i] := fifo[s][i+1];
          end;
        end;
        undefine fifo[s][FIFO_DEPTH-1];
        fifo_count[s] := fifo_count[s] - 1;
        next_pop_relay[s] := true;
        if head.header then
          assert slice_state[s] = IDLE "header beat while the slice is busy";
          slice_half[s] := head.half;
          if head.line then
            slice_state[s] := WAIT_LINE;
          else
            slice_state[s] := WRITE;
          end;
        else
          assert slice_state[s] = WAIT_LINE "payload line that the slice does not expect";
          slice_state[s] := WRITE;
        end;
      end;
    end;

    -- SRAM read of the flush read in the address register
    if read_address.valid then
      assert !written[read_address.half] & !write[read_address.half] "flush read sees a word of the next tile";
    end;
    for h: half_t do
      if write[h] then
        written[h] := true;
      end;
    end;

    -- slice FIFO push from the distribution register
    if distribution.valid then
      for s: slice_t do
        if distribution.header | distribution.slice = s then
          assert fifo_count[s] < FIFO_DEPTH "slice FIFO overrun";
          undefine head;
          head.header := distribution.header;
          head.line := false;
          if distribution.header then
            head.half := distribution.half;
            head.line := distribution.lines[s];
          end;
          fifo[s][fifo_count[s]] := head;
          fifo_count[s] := fifo_count[s] + 1;
        end;
      end;
    end;

    -- scoreboard: header beat, done pulses
    if distribution.valid & distribution.header then
      assert half_state[distribution.half] = FREE "header beat for a half that is not free";
      half_state[distribution.half] := FILLING;
      for s: slice_t do
        half_done[distribution.half][s] := false;
      end;
    end;
    for s: slice_t do
      if done[s].valid then
        assert half_state[done[s].half] = FILLING "done for a half that is not filling";
        half_done[done[s].half][s] := true;
      end;
    end;
    for h: half_t do
      if half_state[h] = FILLING & forall s: slice_t do half_done[h][s] end then
        half_state[h] := FULL;
        undefine half_done[h];
        written[h] := false;
      end;
    end;

    -- release delay; the pin register is its first stage
    clear_pulse(accepted);
    if release_pipe[1].valid then
      if half_state[release_pipe[1].half] = FULL & release_pipe[1].half = oldest_half then
        accepted := release_pipe[1];
        oldest_half := 1 - oldest_half;
        if FAULT != 1 then
          half_state[release_pipe[1].half] := RELEASING;
        end;
      end;
    end;
    for i: stage_t do
      if i > 2 then
        next_pipe[i] := release_pipe[i-1];
      end;
    end;
    next_pipe[2] := accepted;
    freed := release_pipe[RELEASE_STAGES];
    if FAULT = 3 then
      freed := accepted;
    end;
    next_half_freed := false;
    if freed.valid then
      half_state[freed.half] := FREE;
      next_half_freed := true;
    end;

    -- flush pins
    clear_pulse(next_pipe[1]);
    if release > 0 then
      next_pipe[1].valid := true;
      next_pipe[1].half := release - 1;
      flush_released[release - 1] := true;
    end;
    clear_pulse(next_read_pin);
    if read > 0 then
      next_read_pin.valid := true;
      next_read_pin.half := read - 1;
    end;
    for h: half_t do
      next_full[h] := half_state[h] = FULL;
      if !flush_full[h] then
        flush_released[h] := false;
      end;
    end;

    -- fetch: credit returns and tile credit
    for s: slice_t do
      if pop_relay[s] then
        assert slice_credit[s] < FIFO_DEPTH "credit above the FIFO depth";
        slice_credit[s] := slice_credit[s] + 1;
      end;
    end;
    if half_freed then
      assert tile_credit < 2 "tile credit above two";
      tile_credit := tile_credit + 1;
    end;

    -- fetch: release stage
    clear_beat(next_out);
    if ring_count > 0 & ring[release_pointer].arrived then
      slot := release_pointer;
      if ring[slot].header then
        if tile_credit > 0 & forall s: slice_t do slice_credit[s] > 0 end then
          next_out.valid := true;
          next_out.header := true;
          next_out.half := release_half;
          next_out.lines := ring[slot].lines;
          release_half := 1 - release_half;
          tile_credit := tile_credit - 1;
          if FAULT != 2 then
            for s: slice_t do
              slice_credit[s] := slice_credit[s] - 1;
            end;
          end;
        end;
      elsif slice_credit[ring[slot].slice] > 0 then
        next_out.valid := true;
        next_out.header := false;
        next_out.slice := ring[slot].slice;
        slice_credit[ring[slot].slice] := slice_credit[ring[slot].slice] - 1;
      end;
      if next_out.valid then
        undefine ring[slot];
        ring[slot].busy := false;
        release_pointer := (release_pointer + 1) % RING_SLOTS;
        ring_count := ring_count - 1;
      end;
    end;

    -- fetch: read response and issue
    if response < RING_SLOTS then
      ring[response].arrived := true;
    end;
    if issue > 0 then
      undefine ring[allocate_pointer];
      ring[allocate_pointer].busy := true;
      ring[allocate_pointer].arrived := false;
      if issue = 5 then
        ring[allocate_pointer].header := false;
        if issue_lines[0] then
          ring[allocate_pointer].slice := 0;
          issue_lines[0] := false;
        else
          ring[allocate_pointer].slice := 1;
          issue_lines[1] := false;
        end;
      else
        ring[allocate_pointer].header := true;
        ring[allocate_pointer].lines[0] := (issue - 1) % 2 = 1;
        ring[allocate_pointer].lines[1] := (issue - 1) / 2 = 1;
        issue_lines := ring[allocate_pointer].lines;
      end;
      allocate_pointer := (allocate_pointer + 1) % RING_SLOTS;
      ring_count := ring_count + 1;
    end;

    -- clock edge
    read_address := read_pin;
    read_pin := next_read_pin;
    release_pipe := next_pipe;
    half_freed := next_half_freed;
    flush_full := next_full;
    done := next_done;
    pop_relay := next_pop_relay;
    distribution := fetch_out;
    fetch_out := next_out;
  end;

function idle(): boolean;
begin
  return ring_count = 0 & !exists s: slice_t do issue_lines[s] end & half_state[0] = FREE & half_state[1] = FREE & tile_credit = 2 &
         !fetch_out.valid & !distribution.valid &
         forall s: slice_t do slice_state[s] = IDLE & fifo_count[s] = 0 & slice_credit[s] = FIFO_DEPTH end;
end;

ruleset response: response_t; issue: issue_t; pop0: boolean; pop1: boolean;
        read: choice_t; release: choice_t do
  rule "cycle"
    !draining &
    (response = RING_SLOTS | (ring[response].busy & !ring[response].arrived)) &
    (issue = 0 | ring_count < RING_SLOTS) &
    (issue != 5 | exists s: slice_t do issue_lines[s] end) &
    (issue < 1 | issue > 4 | !exists s: slice_t do issue_lines[s] end) &
    (read = 0 | (flush_full[read - 1] & !flush_released[read - 1]))
  ==>
  begin
    cycle(response, issue, pop0, pop1, read, release);
  end;
endruleset;

-- From any state, a fair environment without new tiles must bring the unit
-- back to idle. A drain that stops short of idle repeats its state, which
-- the verifier reports as a deadlock.
rule "start drain"
  !draining & !idle()
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining & !idle()
==>
var
  response: response_t;
  issue: issue_t;
  release: choice_t;
begin
  response := RING_SLOTS;
  for i: slot_t do
    if response = RING_SLOTS & ring[(release_pointer + i) % RING_SLOTS].busy &
       !ring[(release_pointer + i) % RING_SLOTS].arrived then
      response := (release_pointer + i) % RING_SLOTS;
    end;
  end;
  issue := 0;
  if ring_count < RING_SLOTS & exists s: slice_t do issue_lines[s] end then
    issue := 5;
  end;
  release := 0;
  if flush_full[oldest_half] & !release_pipe[1].valid then
    release := oldest_half + 1;
  end;
  cycle(response, issue, true, true, 0, release);
end;

rule "end drain"
  draining & idle()
==>
begin
  draining := false;
end;

startstate
begin
  for i: slot_t do
    undefine ring[i];
    ring[i].busy := false;
  end;
  allocate_pointer := 0;
  release_pointer := 0;
  ring_count := 0;
  for s: slice_t do
    issue_lines[s] := false;
    slice_credit[s] := FIFO_DEPTH;
    pop_relay[s] := false;
    undefine fifo[s];
    fifo_count[s] := 0;
    slice_state[s] := IDLE;
    undefine slice_half[s];
    clear_pulse(done[s]);
  end;
  tile_credit := 2;
  release_half := 0;
  clear_beat(fetch_out);
  clear_beat(distribution);
  for h: half_t do
    half_state[h] := FREE;
    undefine half_done[h];
    flush_full[h] := false;
    written[h] := false;
    flush_released[h] := false;
  end;
  oldest_half := 0;
  for i: stage_t do
    clear_pulse(release_pipe[i]);
  end;
  half_freed := false;
  clear_pulse(read_pin);
  clear_pulse(read_address);
  draining := false;
end;

-- each slice credit is held by exactly one place: counter, beat in flight,
-- FIFO entry or credit return in flight
invariant "credits conserved"
  forall s: slice_t do
    slice_credit[s] + fifo_count[s] +
    (pop_relay[s] ? 1 : 0) +
    ((fetch_out.valid & (fetch_out.header | fetch_out.slice = s)) ? 1 : 0) +
    ((distribution.valid & (distribution.header | distribution.slice = s)) ? 1 : 0) = FIFO_DEPTH
  end;

