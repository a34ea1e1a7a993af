-- ring sizes
const
  RING_DEPTH: 3;
  ORBIT: 4;
  LATENCY_LOW: 1;
  LATENCY_HIGH: 2;
  RECORD_COUNT: 4;
  STAGES_MAX: 2;

type
  slot_t: 0..RING_DEPTH-1;
  word_t: 0..2*RING_DEPTH-1;
  crossing_t: 0..ORBIT-1;
  latency_t: LATENCY_LOW..LATENCY_HIGH;
  phase_t: 0..2;
  record_t: 0..RECORD_COUNT-1;
  fill_t: 0..2;
  half_t: 0..1;
  stage_t: 1..STAGES_MAX;
  stored_count_t: 0..2*RING_DEPTH;
  pending_t: 0..RECORD_COUNT;
  status_t: enum { idle, in_pipe, stored, snapshot, late_owed };

  entry_t: record
    id: record_t;
    distance: crossing_t;
    slot: slot_t;
    advanced: boolean;
    flushed: boolean;
  end;

  read_t: record
    slot: slot_t;
    fill: fill_t;
    crossing: crossing_t;
  end;

  ghost_t: record
    status: status_t;
    crossing: crossing_t;
    slot: slot_t;
    index: half_t;
  end;

var
  -- timer and its ports
  write_stages: stage_t;
  timer_phase: phase_t;
  crossing: crossing_t;
  latency: latency_t;
  latency_next: latency_t;
  timer_position: slot_t;
  timer_flush: boolean;

  -- partition input registers
  phase: phase_t;
  release: crossing_t;
  position: slot_t;
  flush: boolean;

  -- write path after the crossing computation
  stage: array [stage_t] of entry_t;

  -- ring tables
  occupancy: array [slot_t] of fill_t;
  sram: array [word_t] of record_t;
  stored_count: stored_count_t;
  pending_late: pending_t;

  -- release pipeline, edges 1 and 2
  read_edge1: read_t;
  read_edge2: read_t;
  port_b_data: record_t;

  -- event registers
  event_stored: boolean;
  event_third: boolean;
  event_late: boolean;
  wake_busy: boolean;

  ghost: array [record_t] of ghost_t;

function release_of(c: crossing_t; l: latency_t): crossing_t;
begin
  return (c + ORBIT - l) % ORBIT;
end;

function distance_of(c: crossing_t): crossing_t;
begin
  return (c + ORBIT - release) % ORBIT;
end;

function in_window(d: crossing_t): boolean;
begin
  return d >= 1 & d <= RING_DEPTH - 1;
end;

function occupancy_total(): stored_count_t;
var n: stored_count_t;
begin
  n := 0;
  for t: slot_t do
    n := n + occupancy[t];
  end;
  return n;
end;

function late_owed_count(): pending_t;
var n: pending_t;
begin
  n := 0;
  for r: record_t do
    if ghost[r].status = late_owed then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure owe_late(r: record_t);
begin
  if ghost[r].status != in_pipe & ghost[r].status != stored then
    error "late count for a record that is neither arriving nor stored";
  end;
  undefine ghost[r];
  ghost[r].status := late_owed;
end;

procedure retire(r: record_t);
begin
  undefine ghost[r];
  ghost[r].status := idle;
end;

-- one core edge, with the inputs sampled at it as rule parameters
ruleset offer: 0..ORBIT; orbit_start: boolean; latency_write: 0..LATENCY_HIGH do
  rule "core edge"
    (offer = ORBIT | exists r: record_t do ghost[r].status = idle endexists)
    & (latency_write = 0 | (latency_write >= LATENCY_LOW & isundefined(latency_next)))
  ==>
  var release_edge: boolean;
      flush_edge: boolean;
      landing: entry_t;
      lands: boolean;
      d: crossing_t;
      s: slot_t;
      n: fill_t;
      store: boolean;
      third: boolean;
      late_now: 0..1;
      port_a: word_t;
      port_b: word_t;
      port_b_used: boolean;
      snapshot_fill: fill_t;
      next_read: read_t;
      next_port_b_data: record_t;
      discard: stored_count_t;
      sum: 0..RECORD_COUNT+1;
      r: record_t;
      new_entry: entry_t;
      has_new: boolean;
      next_phase: phase_t;
      next_crossing: crossing_t;
      jump: boolean;
      next_flush: boolean;
      next_latency: latency_t;
  begin
    release_edge := phase = 0 & !flush;
    flush_edge := phase = 0 & flush;
    discard := 0;
    if flush_edge then
      discard := stored_count;
    end;
    store := false;
    third := false;
    late_now := 0;
    port_b_used := false;
    undefine next_read;
    undefine next_port_b_data;
    undefine port_a;
    undefine port_b;
    undefine s;

    -- ring stage decision
    lands := !isundefined(stage[write_stages].id);
    if lands then
      landing := stage[write_stages];
      if ghost[landing.id].status != in_pipe then
        error "landing record is not in the write path";
      end;
      d := landing.distance;
      if landing.advanced then
        d := (d + ORBIT - 1) % ORBIT;
      end;
      s := landing.slot;
      if flush_edge | landing.flushed | !in_window(d) then
        late_now := 1;
        owe_late(landing.id);
      elsif occupancy[s] = 2 then
        third := true;
        retire(landing.id);
      else
        store := true;
        port_a := 2*s + occupancy[s];
      end;
    end;

    -- port B, edge 0 of a release
    snapshot_fill := 0;
    if release_edge then
      snapshot_fill := occupancy[position];
      if snapshot_fill > 0 then
        port_b := 2*position;
        port_b_used := true;
        next_read.slot := position;
        next_read.fill := snapshot_fill;
        next_read.crossing := release;
      end;
    end;

    -- port B, edge 1 of the release before
    if !isundefined(read_edge1.slot) & read_edge1.fill = 2 then
      if port_b_used then
        error "port B addressed twice in one cycle";
      end;
      port_b := 2*read_edge1.slot + 1;
      port_b_used := true;
    end;

    cover store & release_edge "store to another slot on a release edge";
    cover store & landing.advanced & landing.distance = RING_DEPTH "distance beyond the ring corrected into it";
    cover lands & landing.flushed & !flush_edge "record formed before a flush lands after it";
    cover flush_edge & discard >= 2 & late_now = 1 "flush discards two records while one lands";
    cover pending_late > 0 & late_now = 1 "late record while the drain runs";

    -- ring hazards
    if store & port_b_used & port_a = port_b then
      error "port A and port B address one word";
    end;
    if store & release_edge & s = position then
      error "slot cleared and incremented in one cycle";
    end;

    -- capture at the macro pins
    if port_b_used then
      if isundefined(sram[port_b]) then
        error "release read of an unwritten word";
      end;
      next_port_b_data := sram[port_b];
    end;
    if !isundefined(read_edge1.slot) then
      r := port_b_data;
      if ghost[r].status != snapshot | ghost[r].crossing != read_edge1.crossing
         | ghost[r].slot != read_edge1.slot | ghost[r].index != 0 then
        error "word 0 captured is not the first record of the released crossing";
      end;
      retire(r);
      undefine sram[2*read_edge1.slot];
    end;
    if !isundefined(read_edge2.slot) & read_edge2.fill = 2 then
      r := port_b_data;
      if ghost[r].status != snapshot | ghost[r].crossing != read_edge2.crossing
         | ghost[r].slot != read_edge2.slot | ghost[r].index != 1 then
        error "word 1 captured is not the second record of the released crossing";
      end;
      retire(r);
      undefine sram[2*read_edge2.slot + 1];
    end;

    -- snapshot and clear
    if snapshot_fill > 0 then
      for k: half_t do
        if k < snapshot_fill then
          r := sram[2*position + k];
          if ghost[r].status != stored then
            error "snapshot takes a record that is not stored";
          end;
          ghost[r].status := snapshot;
        end;
      end;
      occupancy[position] := 0;
      stored_count := stored_count - snapshot_fill;
    end;

    -- store lands with the occupancy update
    if store then
      n := occupancy[s];
      sram[port_a] := landing.id;
      occupancy[s] := n + 1;
      stored_count := stored_count + 1;
      ghost[landing.id].status := stored;
      ghost[landing.id].slot := s;
      ghost[landing.id].index := n;
    end;

    -- flush
    if flush_edge then
      for t: slot_t do
        for k: half_t do
          if k < occupancy[t] then
            owe_late(sram[2*t + k]);
          end;
          undefine sram[2*t + k];
        end;
        occupancy[t] := 0;
      end;
      stored_count := 0;
    end;

    -- late count drain
    sum := pending_late + discard + late_now;
    event_late := sum > 0;
    if sum > 0 then
      sum := sum - 1;
      r := 0;
      while ghost[r].status != late_owed do
        r := r + 1;
      end;
      retire(r);
    end;
    pending_late := sum;
    event_stored := store;
    event_third := third;

    -- release pipeline advance
    undefine read_edge2;
    if !isundefined(read_edge1.slot) then
      read_edge2 := read_edge1;
    end;
    undefine read_edge1;
    if snapshot_fill > 0 then
      read_edge1 := next_read;
    end;
    undefine port_b_data;
    if port_b_used then
      port_b_data := next_port_b_data;
    end;

    -- write path advance and crossing computation
    undefine stage[2];
    if write_stages = 2 & !isundefined(stage[1].id) then
      stage[2] := stage[1];
    end;
    undefine stage[1];
    has_new := offer < ORBIT;
    if has_new then
      r := 0;
      while ghost[r].status != idle do
        r := r + 1;
      end;
      new_entry.id := r;
      new_entry.distance := (offer + ORBIT - release) % ORBIT;
      new_entry.slot := (position + new_entry.distance) % RING_DEPTH;
      new_entry.advanced := false;
      new_entry.flushed := false;
      stage[1] := new_entry;
      ghost[r].status := in_pipe;
      ghost[r].crossing := offer;
    end;

    -- partition registers take the timer ports
    next_phase := timer_phase;
    next_flush := timer_flush;
    release := release_of(crossing, latency);
    position := timer_position;
    phase := next_phase;
    flush := next_flush & next_phase = 0;

    -- mark entries formed before R changes, so the ring stage corrects their distance
    if phase = 0 then
      for k: stage_t do
        if !isundefined(stage[k].id) then
          if flush then
            stage[k].flushed := true;
          else
            stage[k].advanced := true;
          end;
        end;
      end;
    end;

    -- timer
    jump := false;
    if orbit_start then
      jump := !(timer_phase = 2 & crossing = ORBIT - 1);
      next_phase := 0;
      next_crossing := 0;
    elsif timer_phase = 2 then
      next_phase := 0;
      next_crossing := (crossing + 1) % ORBIT;
    else
      next_phase := timer_phase + 1;
      next_crossing := crossing;
    end;
    timer_phase := next_phase;
    crossing := next_crossing;
    if next_phase = 0 then
      next_latency := latency;
      if !isundefined(latency_next) then
        next_latency := latency_next;
      end;
      timer_flush := jump | next_latency != latency;
      latency := next_latency;
      undefine latency_next;
      timer_position := (timer_position + 1) % RING_DEPTH;
    else
      timer_flush := false;
    end;
    if latency_write > 0 then
      latency_next := latency_write;
    end;

    wake_busy := stored_count > 0 | pending_late > 0 | !isundefined(read_edge1.slot) | !isundefined(read_edge2.slot)
                 | event_stored | event_third | event_late;
  end;
end;

ruleset stages: stage_t; start_latency: latency_t do
startstate "reset"
begin
  write_stages := stages;
  timer_phase := 0;
  crossing := 0;
  latency := start_latency;
  undefine latency_next;
  timer_position := 0;
  timer_flush := false;
  phase := 2;
  release := release_of(ORBIT - 1, start_latency);
  position := RING_DEPTH - 1;
  flush := false;
  for k: stage_t do
    undefine stage[k];
  end;
  for s: slot_t do
    occupancy[s] := 0;
  end;
  undefine sram;
  stored_count := 0;
  pending_late := 0;
  undefine read_edge1;
  undefine read_edge2;
  undefine port_b_data;
  event_stored := false;
  event_third := false;
  event_late := false;
  wake_busy := false;
  for r: record_t do
    undefine ghost[r];
    ghost[r].status := idle;
  end;
end;
end;

-- conservation
invariant "stored-record count matches the occupancy"
  stored_count = occupancy_total();

invariant "pending late count matches the records owed"
  pending_late = late_owed_count();

invariant "busy while a late count is pending"
  pending_late > 0 -> wake_busy;

-- ownership and data
invariant "stored records sit in their own slot and word"
  forall r: record_t do
    ghost[r].status = stored ->
      (ghost[r].index < occupancy[ghost[r].slot]
       & sram[2*ghost[r].slot + ghost[r].index] = r
       & (flush & phase = 0
          | ((position + distance_of(ghost[r].crossing)) % RING_DEPTH = ghost[r].slot
             & distance_of(ghost[r].crossing) <= RING_DEPTH - 1
             & (distance_of(ghost[r].crossing) = 0 -> phase = 0))))
  endforall;

invariant "a slot holds one crossing"
  forall s: slot_t do
    occupancy[s] = 2 -> ghost[sram[2*s]].crossing = ghost[sram[2*s + 1]].crossing
  endforall;

-- reachability
cover "release and flush edges one cycle apart"
  phase = 0 & flush & !isundefined(read_edge1.slot) & read_edge1.fill = 2;

cover "third record dropped"
  event_third;
