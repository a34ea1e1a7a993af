-- ring sizes
const
  LINK_COUNT: 1;
  RING_DEPTH: 3;
  ORBIT: 5;
  LATENCY_LOW: 1;
  LATENCY_HIGH: 2;
  RECORD_COUNT: 3;
  PIPE_DEPTH: 2;

type
  link_t: 0..LINK_COUNT-1;
  slot_t: 0..RING_DEPTH-1;
  word_t: 0..2*RING_DEPTH-1;
  crossing_t: 0..ORBIT-1;
  latency_t: LATENCY_LOW..LATENCY_HIGH;
  record_t: 0..RECORD_COUNT-1;
  fill_t: 0..2;
  half_t: 0..1;
  queue_index_t: 0..PIPE_DEPTH-1;
  queue_count_t: 0..PIPE_DEPTH;
  status_t: enum { idle, in_flight, stored, snapshot };

  write_message_t: record
    id: record_t;
    distance: crossing_t;
    slot: slot_t;
    advanced: boolean;
    flushed: boolean;
  end;

  record_state_t: record
    status: status_t;
    crossing: crossing_t;
    slot: slot_t;
    index: half_t;
  end;

  ring_t: record
    fill: array [slot_t] of fill_t;
    word: array [word_t] of record_t;
    queue: array [queue_index_t] of write_message_t;
    queued: queue_count_t;
    reading: boolean;
    read_slot: slot_t;
    read_fill: fill_t;
    read_next: half_t;
    read_crossing: crossing_t;
    ghost: array [record_t] of record_state_t;
  end;

var
  crossing: crossing_t;
  latency: latency_t;
  position: slot_t;
  orbit_pending: boolean;
  latency_pending: latency_t;
  ring: array [link_t] of ring_t;

function release_crossing(): crossing_t;
begin
  return (crossing + ORBIT - latency) % ORBIT;
end;

function distance_of(c: crossing_t): crossing_t;
begin
  return (c + ORBIT - release_crossing()) % ORBIT;
end;

function in_window(d: crossing_t): boolean;
begin
  return d >= 1 & d <= RING_DEPTH - 1;
end;

function flush_due(): boolean;
begin
  if orbit_pending & (crossing + 1) % ORBIT != 0 then
    return true;
  end;
  return !isundefined(latency_pending) & latency_pending != latency;
end;

procedure pop_message(l: link_t);
begin
  for i: queue_index_t do
    if i < ring[l].queued - 1 then
      ring[l].queue[i] := ring[l].queue[i + 1];
    end;
  end;
  undefine ring[l].queue[ring[l].queued - 1];
  ring[l].queued := ring[l].queued - 1;
end;

procedure count_late(l: link_t; r: record_t);
begin
  undefine ring[l].ghost[r];
  ring[l].ghost[r].status := idle;
end;

-- crossing computation
ruleset l: link_t; c: crossing_t do
  rule "offer record"
    ring[l].queued < PIPE_DEPTH & exists r: record_t do ring[l].ghost[r].status = idle endexists
  ==>
  var r: record_t;
      d: crossing_t;
  begin
    -- take the lowest idle identity, so record names do not multiply the states
    r := 0;
    while ring[l].ghost[r].status != idle do
      r := r + 1;
    end;
    d := distance_of(c);

    ring[l].ghost[r].status := in_flight;
    ring[l].ghost[r].crossing := c;
    ring[l].queue[ring[l].queued].id := r;
    ring[l].queue[ring[l].queued].distance := d;
    ring[l].queue[ring[l].queued].slot := (position + d) % RING_DEPTH;
    ring[l].queue[ring[l].queued].advanced := false;
    ring[l].queue[ring[l].queued].flushed := false;
    ring[l].queued := ring[l].queued + 1;
  end;
end;

-- ring stage
ruleset l: link_t do
  rule "write lands"
    ring[l].queued > 0
  ==>
  var m: write_message_t;
      d: crossing_t;
      s: slot_t;
      n: fill_t;
  begin
    m := ring[l].queue[0];
    pop_message(l);
    if ring[l].ghost[m.id].status != in_flight then
      error "write for a record that is not in flight";
    end;

    if m.flushed then
      cover in_window(m.distance) "write formed before a flush lands after it";
      count_late(l, m.id);
    else
      d := m.distance;
      if m.advanced then
        d := (d + ORBIT - 1) % ORBIT;
      end;
      s := m.slot;
      n := ring[l].fill[s];

      if !in_window(d) then
        count_late(l, m.id);
      elsif n = 2 then
        cover m.advanced "third record after an advance";
        undefine ring[l].ghost[m.id];
        ring[l].ghost[m.id].status := idle;
      else
        if ring[l].reading & ring[l].read_slot = s then
          error "write to a slot under release";
        end;
        if n = 1 & ring[l].ghost[ring[l].word[2*s]].crossing != ring[l].ghost[m.id].crossing then
          error "write to a slot that holds another crossing";
        end;
        cover m.advanced & m.distance = RING_DEPTH "distance beyond the ring corrected into it";
        ring[l].word[2*s + n] := m.id;
        ring[l].fill[s] := n + 1;
        ring[l].ghost[m.id].status := stored;
        ring[l].ghost[m.id].slot := s;
        ring[l].ghost[m.id].index := n;
      end;
    end;
  end;
end;

-- configuration
ruleset v: latency_t do
  rule "latency write"
    isundefined(latency_pending)
  ==>
  begin
    latency_pending := v;
  end;
end;

rule "orbit start"
  !orbit_pending
==>
begin
  orbit_pending := true;
end;

-- release and flush edges
-- records past the crossing computation land within two cycles, and normal release edges are three apart
rule "timer edge"
  forall l: link_t do !ring[l].reading endforall
  & (flush_due()
     | forall l: link_t do
         forall i: queue_index_t do
           i < ring[l].queued -> !ring[l].queue[i].advanced | ring[l].queue[i].flushed
         endforall
       endforall)
==>
var next_crossing: crossing_t;
    next_latency: latency_t;
    flush: boolean;
    r: crossing_t;
    s: slot_t;
    id: record_t;
begin
  flush := flush_due();
  next_latency := latency;
  if !isundefined(latency_pending) then
    next_latency := latency_pending;
  end;
  next_crossing := (crossing + 1) % ORBIT;
  if orbit_pending then
    next_crossing := 0;
  end;

  crossing := next_crossing;
  latency := next_latency;
  position := (position + 1) % RING_DEPTH;
  orbit_pending := false;
  undefine latency_pending;
  r := release_crossing();
  s := position;

  for l: link_t do
    for i: queue_index_t do
      if i < ring[l].queued then
        if flush then
          ring[l].queue[i].flushed := true;
        else
          ring[l].queue[i].advanced := true;
        end;
      end;
    end;

    cover flush & ring[l].fill[s] = 2 "flush of a full slot due for release";
    if flush then
      for t: slot_t do
        for k: half_t do
          if k < ring[l].fill[t] then
            count_late(l, ring[l].word[2*t + k]);
          end;
          undefine ring[l].word[2*t + k];
        end;
        ring[l].fill[t] := 0;
      end;
    elsif ring[l].fill[s] > 0 then
      for k: half_t do
        if k < ring[l].fill[s] then
          id := ring[l].word[2*s + k];
          if ring[l].ghost[id].status != stored then
            error "snapshot of a record that is not stored";
          end;
          ring[l].ghost[id].status := snapshot;
        end;
      end;
      ring[l].reading := true;
      ring[l].read_slot := s;
      ring[l].read_fill := ring[l].fill[s];
      ring[l].read_next := 0;
      ring[l].read_crossing := r;
      ring[l].fill[s] := 0;
    end;
  end;
end;

-- release reader
ruleset l: link_t do
  rule "release read"
    ring[l].reading
  ==>
  var w: word_t;
      id: record_t;
  begin
    w := 2*ring[l].read_slot + ring[l].read_next;
    if isundefined(ring[l].word[w]) then
      error "release read of an unwritten word";
    end;
    id := ring[l].word[w];
    if ring[l].ghost[id].status != snapshot then
      error "release read returns a record outside the snapshot";
    end;
    if ring[l].ghost[id].crossing != ring[l].read_crossing | ring[l].ghost[id].slot != ring[l].read_slot then
      error "release read returns a record of another crossing";
    end;
    if ring[l].ghost[id].index != ring[l].read_next then
      error "release read out of arrival order";
    end;
    undefine ring[l].ghost[id];
    ring[l].ghost[id].status := idle;
    undefine ring[l].word[w];

    if ring[l].read_next + 1 = ring[l].read_fill then
      ring[l].reading := false;
      undefine ring[l].read_slot;
      undefine ring[l].read_fill;
      undefine ring[l].read_next;
      undefine ring[l].read_crossing;
    else
      ring[l].read_next := ring[l].read_next + 1;
    end;
  end;
end;

ruleset v: latency_t do
startstate "reset"
begin
  crossing := 0;
  latency := v;
  position := 0;
  orbit_pending := false;
  undefine latency_pending;
  for l: link_t do
    undefine ring[l];
    for s: slot_t do
      ring[l].fill[s] := 0;
    end;
    ring[l].queued := 0;
    ring[l].reading := false;
    for r: record_t do
      ring[l].ghost[r].status := idle;
    end;
  end;
end;
end;

-- ownership and data
invariant "stored records belong to their slot's crossing"
  forall l: link_t do
    forall s: slot_t do
      forall k: half_t do
        k < ring[l].fill[s] ->
          (!isundefined(ring[l].word[2*s + k])
           & ring[l].ghost[ring[l].word[2*s + k]].status = stored
           & ring[l].ghost[ring[l].word[2*s + k]].slot = s
           & ring[l].ghost[ring[l].word[2*s + k]].index = k
           & in_window(distance_of(ring[l].ghost[ring[l].word[2*s + k]].crossing))
           & (position + distance_of(ring[l].ghost[ring[l].word[2*s + k]].crossing)) % RING_DEPTH = s)
      endforall
    endforall
  endforall;

-- conservation
invariant "every stored record is held by the occupancy"
  forall l: link_t do
    forall r: record_t do
      ring[l].ghost[r].status = stored ->
        (ring[l].ghost[r].index < ring[l].fill[ring[l].ghost[r].slot]
         & ring[l].word[2*ring[l].ghost[r].slot + ring[l].ghost[r].index] = r)
    endforall
  endforall;

invariant "every record in flight is queued once"
  forall l: link_t do
    forall r: record_t do
      (ring[l].ghost[r].status = in_flight) =
        (exists i: queue_index_t do i < ring[l].queued & ring[l].queue[i].id = r endexists)
    endforall
  endforall;
