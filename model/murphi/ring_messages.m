-- Window ring of one family with the read path, as messages

const
  QUADS : 2;
  DEPTH : 4;
  CHUNK : 2;
  WORDS : 6;
  FIRST_MAX : 1;
  VOLUMES : 2;
  VOXELS : 2;
  PIPE : 2;
  QUEUE : 4;
  CROSSING : 1;
  RESETS : 1;

  -- Set to 1 to drop the wait for the synchronized idle before a START
  NO_IDLE_GATE : 0;
  -- Set to 1 to let the idle synchronizer reset to idle
  IDLE_RESETS_HIGH : 0;

type
  quad_t : 0..QUADS-1;
  word_t : 0..WORDS-1;
  bound_t : 0..WORDS;
  slot_t : 0..DEPTH-1;
  volume_t : 0..VOLUMES-1;
  voxel_count_t : 0..VOXELS;

  burst_t : record
    volume : volume_t;
    quad : quad_t;
    start : bound_t;
    stop : bound_t;
  end;

  beat_t : record
    volume : volume_t;
    quad : quad_t;
    range : bound_t;
    last : boolean;
  end;

  content_t : record
    volume : volume_t;
    quad : quad_t;
    word : word_t;
  end;

  voxel_t : record
    floor : bound_t;
    quad : quad_t;
    word : word_t;
    index : 0..VOXELS-1;
    zero : boolean;
  end;

var
  -- volume and scan
  running : boolean;
  failed : boolean;
  volume : volume_t;
  started : 0..VOLUMES;
  emitted : voxel_count_t;
  scan_done : boolean;
  served : voxel_count_t;
  plane : bound_t;

  -- lookup and in-flight voxels
  look_valid : boolean;
  look : voxel_t;
  pipe_count : 0..PIPE;
  pipe : array [0..PIPE-1] of voxel_t;

  -- ring state
  first : bound_t;
  hi : bound_t;
  top : bound_t;
  chunk_stop : bound_t;
  issue_quad : 0..QUADS-1;
  written_bursts : 0..QUADS-1;
  ring : array [quad_t] of array [slot_t] of content_t;
  ring_bad : array [quad_t] of array [slot_t] of boolean;

  -- burst queue and fill writer
  queue_count : 0..QUEUE;
  queue : array [0..QUEUE-1] of burst_t;
  beat_index : 0..WORDS + 1;
  latch : beat_t;

  -- crossings
  request_count : 0..CROSSING;
  requests : array [0..CROSSING-1] of burst_t;
  data_count : 0..CROSSING;
  data : array [0..CROSSING-1] of beat_t;

  -- read master and interconnect
  presented_valid : boolean;
  presented : burst_t;
  bus_count : 0..QUEUE;
  bus : array [0..QUEUE-1] of burst_t;
  bus_beat : 0..WORDS + 1;
  discarding : boolean;

  -- resets
  idle_sync : array [0..1] of boolean;
  core_reset_wait : boolean;
  fabric_reset : boolean;
  fabric_seen : boolean;
  resets_left : 0..RESETS;

function min_bound(a : 0..2 * WORDS + 32; b : 0..2 * WORDS + 32) : 0..2 * WORDS + 32;
begin
  if a < b then return a; else return b; endif;
end;

function ring_bound(floor : bound_t) : bound_t;
var b : 0..2 * WORDS + 32;
begin
  b := first;
  while b < WORDS & min_bound(b + CHUNK, WORDS) <= floor + DEPTH do
    b := min_bound(b + CHUNK, WORDS);
  end;
  return b;
end;

function lo_old() : bound_t;
begin
  if pipe_count > 0 then return pipe[0].floor; endif;
  if look_valid then return look.floor; endif;
  return plane;
end;

function fabric_idle() : boolean;
begin
  return !fabric_reset & !presented_valid & bus_count = 0 & request_count = 0
       & data_count = 0 & !discarding;
end;

-- Word of this volume held by a slot, WORDS when none
function holds(quad : quad_t; slot : slot_t) : bound_t;
begin
  if ring_bad[quad][slot] | isundefined(ring[quad][slot].volume) then
    return WORDS;
  endif;
  if ring[quad][slot].volume != volume then
    return WORDS;
  endif;
  return ring[quad][slot].word;
end;

procedure clear_crossings();
begin
  request_count := 0;
  undefine requests;
  data_count := 0;
  undefine data;
end;

procedure clear_core();
begin
  running := false;
  failed := false;
  emitted := 0;
  scan_done := false;
  served := 0;
  plane := 0;
  look_valid := false;
  undefine look;
  pipe_count := 0;
  undefine pipe;
  first := 0;
  hi := 0;
  top := 0;
  chunk_stop := 0;
  issue_quad := 0;
  written_bursts := 0;
  queue_count := 0;
  undefine queue;
  beat_index := 0;
  undefine latch;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE-1 do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
end;

-- Start up: the reset budget is part of the state, so the deadlock check
-- also covers every state reached after the last reset of a run.
ruleset budget : 0..RESETS do
  startstate "power up"
  begin
    clear_core();
    volume := 0;
    started := 0;
    undefine ring;
    for q : quad_t do
      for s : slot_t do
        ring_bad[q][s] := false;
      end;
    end;
    clear_crossings();
    presented_valid := false;
    undefine presented;
    bus_count := 0;
    undefine bus;
    bus_beat := 0;
    discarding := false;
    idle_sync[0] := true;
    idle_sync[1] := true;
    core_reset_wait := false;
    fabric_reset := false;
    fabric_seen := false;
    resets_left := budget;
  end;
end;

-- Volume start
ruleset ring_start : 0..FIRST_MAX do
  rule "START accepted"
    !running & started < VOLUMES & queue_count = 0 & request_count = 0
    & (idle_sync[1] | NO_IDLE_GATE = 1)
    & !core_reset_wait & !fabric_seen
  ==>
  begin
    clear_core();
    running := true;
    volume := started;
    started := started + 1;
    first := ring_start;
    hi := ring_start;
    top := ring_start;
    plane := ring_start;
  end;
end;

-- Scan generator
ruleset floor : bound_t; quad : quad_t; word : word_t; last : boolean do
  rule "voxel reaches lookup"
    running & !scan_done & !look_valid & !core_reset_wait
    & floor >= plane & floor < WORDS
    & word >= floor & word < ring_bound(floor)
    & (last | emitted < VOXELS - 1)
  ==>
  begin
    look_valid := true;
    look.floor := floor;
    look.quad := quad;
    look.word := word;
    look.index := emitted;
    look.zero := false;
    plane := floor;
    emitted := emitted + 1;
    scan_done := last;
  end;
end;

-- Lookup
rule "lookup issues voxel"
  look_valid & pipe_count < PIPE & (failed | look.word < hi)
==>
begin
  pipe[pipe_count] := look;
  pipe[pipe_count].zero := failed;
  pipe_count := pipe_count + 1;
  look_valid := false;
  undefine look;
end;

-- Window read stage
rule "read stage"
  pipe_count > 0
==>
var
  voxel : voxel_t;
  slot : slot_t;
begin
  voxel := pipe[0];
  slot := voxel.word % DEPTH;
  if !voxel.zero then
    if ring_bad[voxel.quad][slot] | isundefined(ring[voxel.quad][slot].volume) then
      error "voxel reads a word never written in this volume";
    endif;
    assert ring[voxel.quad][slot].volume = volume "voxel reads a word of another volume";
    assert ring[voxel.quad][slot].quad = voxel.quad "voxel reads a word of another quad";
    assert ring[voxel.quad][slot].word = voxel.word "voxel reads the wrong range word";
  endif;
  assert voxel.index = served "voxel served out of order or twice";
  served := served + 1;

  for i : 0..PIPE-1 do
    if i < PIPE - 1 then
      pipe[i] := pipe[i + 1];
    endif;
  end;
  undefine pipe[PIPE-1];
  pipe_count := pipe_count - 1;

  if scan_done & pipe_count = 0 & !look_valid then
    assert served = emitted "volume retired with voxels missing";
    running := false;
  endif;
end;

-- Scheduler: one burst per firing, chunk by chunk
rule "request burst"
  running & !failed & !core_reset_wait & !fabric_seen
  & request_count < CROSSING & queue_count < QUEUE
  & (issue_quad > 0
     | (top < WORDS & min_bound(top + CHUNK, WORDS) <= lo_old() + DEPTH))
==>
var
  burst : burst_t;
begin
  if issue_quad = 0 then
    chunk_stop := min_bound(top + CHUNK, WORDS);
  endif;
  burst.volume := volume;
  burst.quad := issue_quad;
  burst.start := top;
  burst.stop := chunk_stop;
  queue[queue_count] := burst;
  queue_count := queue_count + 1;
  requests[request_count] := burst;
  request_count := request_count + 1;
  if issue_quad = QUADS - 1 then
    issue_quad := 0;
    top := chunk_stop;
  else
    issue_quad := issue_quad + 1;
  endif;
end;

-- Fill writer
rule "beat reaches core"
  data_count > 0 & !core_reset_wait
==>
var
  beat : beat_t;
  entry : burst_t;
  slot : slot_t;
  word : bound_t;
begin
  beat := data[0];
  for i : 0..CROSSING-1 do
    if i < CROSSING - 1 then
      data[i] := data[i + 1];
    endif;
  end;
  undefine data[CROSSING-1];
  data_count := data_count - 1;

  if queue_count = 0 then
    error "beat arrives with no burst queued";
  endif;
  entry := queue[0];
  assert beat.volume = volume "beat of an earlier volume reaches the core";
  assert beat.quad = entry.quad & beat.range = entry.start + beat_index
    "beat credited to the wrong burst";
  assert beat.last = (beat.range = entry.stop) "burst length differs from the queue";

  if beat_index > 0 then
    word := beat.range - 1;
    slot := word % DEPTH;

    -- nobody may still need the word this slot holds
    if holds(beat.quad, slot) != word then
      if look_valid & look.quad = beat.quad & look.word = holds(beat.quad, slot) then
        error "word rewritten while the voxel at the lookup needs it";
      endif;
      for i : 0..PIPE-1 do
        if i < pipe_count then
          if !pipe[i].zero & pipe[i].quad = beat.quad
             & pipe[i].word = holds(beat.quad, slot) then
            error "word rewritten while an in-flight voxel needs it";
          endif;
        endif;
      end;
    endif;

    ring_bad[beat.quad][slot] := !(latch.volume = beat.volume & latch.quad = beat.quad
                                   & latch.range + 1 = beat.range);
    ring[beat.quad][slot].volume := beat.volume;
    ring[beat.quad][slot].quad := beat.quad;
    ring[beat.quad][slot].word := word;
  endif;

  if beat.last then
    undefine latch;
    beat_index := 0;
    pop_queue();
    if written_bursts = QUADS - 1 then
      written_bursts := 0;
      hi := entry.stop;
    else
      written_bursts := written_bursts + 1;
    endif;
  else
    latch := beat;
    beat_index := beat_index + 1;
  endif;
end;

-- Read master
rule "read master takes request"
  request_count > 0 & !presented_valid & !fabric_reset
==>
begin
  if discarding then
    error "request reaches the read master while it discards";
  endif;
  presented := requests[0];
  presented_valid := true;
  for i : 0..CROSSING-1 do
    if i < CROSSING - 1 then
      requests[i] := requests[i + 1];
    endif;
  end;
  undefine requests[CROSSING-1];
  request_count := request_count - 1;
end;

rule "ARREADY"
  presented_valid & !fabric_reset & bus_count < QUEUE
==>
begin
  bus[bus_count] := presented;
  bus_count := bus_count + 1;
  presented_valid := false;
  undefine presented;
end;

rule "R beat"
  bus_count > 0 & !fabric_reset & (discarding | data_count < CROSSING)
==>
var
  beat : beat_t;
begin
  beat.volume := bus[0].volume;
  beat.quad := bus[0].quad;
  beat.range := bus[0].start + bus_beat;
  beat.last := beat.range = bus[0].stop;
  if !discarding then
    data[data_count] := beat;
    data_count := data_count + 1;
  endif;
  if beat.last then
    for i : 0..QUEUE-1 do
      if i < QUEUE - 1 then
        bus[i] := bus[i + 1];
      endif;
    end;
    undefine bus[QUEUE-1];
    bus_count := bus_count - 1;
    bus_beat := 0;
    if bus_count = 0 & !presented_valid then
      discarding := false;
    endif;
  else
    bus_beat := bus_beat + 1;
  endif;
end;

-- Idle synchronizer
rule "idle synchronizer"
  !core_reset_wait & (idle_sync[0] != fabric_idle() | idle_sync[1] != idle_sync[0])
==>
begin
  idle_sync[1] := idle_sync[0];
  idle_sync[0] := fabric_idle();
end;

-- Core reset
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_core();
  idle_sync[0] := IDLE_RESETS_HIGH = 1;
  idle_sync[1] := IDLE_RESETS_HIGH = 1;
  fabric_seen := false;
  core_reset_wait := true;
end;

-- The fabric side sees the core reset late. The crossings are cleared as a
-- whole and the read master drains what it has issued.
rule "core reset reaches fabric"
  core_reset_wait
==>
begin
  clear_crossings();
  discarding := !fabric_reset & (bus_count > 0 | presented_valid);
  core_reset_wait := false;
end;

-- Fabric reset
rule "fabric reset"
  resets_left > 0 & !fabric_reset
==>
begin
  resets_left := resets_left - 1;
  fabric_reset := true;
  presented_valid := false;
  undefine presented;
  bus_count := 0;
  undefine bus;
  bus_beat := 0;
  discarding := false;
end;

rule "fabric reset reaches core"
  fabric_reset & !fabric_seen & !core_reset_wait
==>
begin
  fabric_seen := true;
  clear_crossings();
  queue_count := 0;
  undefine queue;
  beat_index := 0;
  undefine latch;
  written_bursts := 0;
  issue_quad := 0;
  if running then
    failed := true;
  endif;
end;

rule "fabric reset released"
  fabric_reset & fabric_seen
==>
begin
  fabric_reset := false;
  fabric_seen := false;
end;

-- Properties
invariant "ring bounds ordered"
  hi <= top & top <= WORDS;

invariant "lookup never waits on a retired volume"
  running | (!look_valid & pipe_count = 0);

-- Rules are acyclic apart from this one, so a state with no rule enabled is
-- a deadlock, and it is found in the run whose budget was spent on the way.
rule "run complete"
  started = VOLUMES & !running & queue_count = 0 & fabric_idle() & idle_sync[1]
==>
begin
end;
