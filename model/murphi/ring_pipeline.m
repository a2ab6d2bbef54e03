-- Lookup and window read pipeline of one family, one rule per core cycle

const
  WORDS : 9;
  DEPTH : 4;
  CHUNK_MIN : 1;
  CHUNK_MAX : 4;
  FIRST_MAX : 2;
  VOXELS : 4;
  JUMP : 3;
  STAGES : 3;
  FILL_QUEUE : 3;

  -- Set to 1 for the overflow rule "miss with no room left"
  ROOM_RULE : 0;
  -- Set to 1 to leave the last chunk unclipped in the fetch test
  UNCLIPPED_FETCH : 0;

type
  word_t : 0..WORDS-1;
  bound_t : 0..WORDS;
  slot_t : 0..DEPTH-1;
  chunk_t : 1..DEPTH;

  voxel_t : record
    floor : bound_t;
    word : word_t;
    in_field : boolean;
    zero : boolean;
  end;

  chunk_range_t : record
    start : bound_t;
    stop : bound_t;
  end;

var
  -- ring geometry of the volume
  first : bound_t;
  chunk : chunk_t;

  -- scan
  emitted : 0..VOXELS;
  scan_done : boolean;
  scan_floor : bound_t;

  -- lookup tables
  look_valid : boolean;
  look : voxel_t;
  plane_floor : bound_t;
  plane_bound : bound_t;
  settling : boolean;
  overflow : boolean;

  -- lookup to read stage
  stage : array [0..STAGES-1] of voxel_t;
  stage_valid : array [0..STAGES-1] of boolean;
  served : 0..VOXELS;

  -- fill
  hi : bound_t;
  top : bound_t;
  fill_count : 0..FILL_QUEUE;
  fill : array [0..FILL_QUEUE-1] of chunk_range_t;
  fill_word : bound_t;
  ring : array [slot_t] of word_t;

function clip(b : 0..2 * WORDS + 2 * DEPTH) : bound_t;
begin
  if b > WORDS then return WORDS; else return b; endif;
end;

-- Reference: some chunk boundary lies above the word and within one ring
-- depth of the plane floor.
function servable(floor : bound_t; word : word_t) : boolean;
var b : 0..2 * WORDS + 2 * DEPTH;
begin
  if word < floor then return false; endif;
  b := first;
  while b < WORDS do
    b := clip(b + chunk);
    if word < b & b <= floor + DEPTH then return true; endif;
  end;
  return false;
end;

function lo_old() : bound_t;
begin
  for i := STAGES-1 to 0 by -1 do
    if stage_valid[i] then return stage[i].floor; endif;
  end;
  if look_valid then return look.floor; endif;
  return plane_floor;
end;

function stages_empty() : boolean;
begin
  for i : 0..STAGES-1 do
    if stage_valid[i] then return false; endif;
  end;
  return true;
end;

function fetch_top() : 0..2 * WORDS + 2 * DEPTH;
begin
  if UNCLIPPED_FETCH = 1 then return top + chunk; endif;
  return clip(top + chunk);
end;

ruleset start : 0..FIRST_MAX; length : CHUNK_MIN..CHUNK_MAX do
  startstate "volume start"
  begin
    first := start;
    chunk := length;
    emitted := 0;
    scan_done := false;
    scan_floor := start;
    look_valid := false;
    undefine look;
    plane_floor := start;
    plane_bound := start;
    settling := true;
    overflow := false;
    for i : 0..STAGES-1 do
      stage_valid[i] := false;
      undefine stage[i];
    end;
    served := 0;
    hi := start;
    top := start;
    fill_count := 0;
    undefine fill;
    fill_word := 0;
    undefine ring;
  end;
end;

-- One core cycle. The rule's parameters are the next voxel of the scan and
-- whether the fill writes a word in this cycle.
ruleset step : 0..JUMP; offset : 0..DEPTH; in_field : boolean; last : boolean;
        write : boolean do
  rule "core cycle"
    !(scan_done & !look_valid & stages_empty() & fill_count = 0)
    & (!scan_done | (step = 0 & offset = 0 & !in_field & last))
    & (scan_done | (scan_floor + step < WORDS
                    & scan_floor + step + offset < WORDS
                    & (in_field | offset = 0)
                    & (last | emitted < VOXELS - 1)))
    & (fill_count > 0 | !write)
  ==>
  var
    reader : voxel_t;
    write_slot : slot_t;
    write_word : word_t;
    writing : boolean;
    issue : boolean;
    load : boolean;
    floor : bound_t;
    room : boolean;
  begin
    -- fill writer
    writing := write & fill_count > 0;
    if writing then
      write_word := fill[0].start + fill_word;
      write_slot := write_word % DEPTH;
    endif;

    -- window read stage
    if stage_valid[STAGES-1] then
      reader := stage[STAGES-1];
      if !reader.zero & reader.in_field then
        if writing & write_slot = reader.word % DEPTH then
          error "word read while its slot is rewritten";
        endif;
        if isundefined(ring[reader.word % DEPTH]) then
          error "voxel reads a slot never written";
        endif;
        assert ring[reader.word % DEPTH] = reader.word "voxel reads the wrong range word";
      endif;
      served := served + 1;
    endif;

    -- write safety of the rewritten slot
    if writing then
      if !isundefined(ring[write_slot]) then
        if ring[write_slot] != write_word then
          for i : 0..STAGES-1 do
            if stage_valid[i] then
              if !stage[i].zero & stage[i].in_field & stage[i].word = ring[write_slot] then
                error "word rewritten while an in-flight voxel needs it";
              endif;
            endif;
          end;
          if look_valid then
            if look.in_field & look.word = ring[write_slot] then
              error "word rewritten while the voxel at the lookup needs it";
            endif;
          endif;
        endif;
      endif;
    endif;

    -- fetch test
    floor := lo_old();
    room := top < WORDS & fetch_top() <= floor + DEPTH;

    -- lookup
    issue := false;
    if look_valid then
      if look.floor != plane_floor then
        plane_floor := look.floor;
        settling := true;
      elsif settling then
        if plane_bound < WORDS & clip(plane_bound + chunk) <= plane_floor + DEPTH then
          plane_bound := clip(plane_bound + chunk);
        else
          settling := false;
        endif;
      elsif overflow | !look.in_field then
        issue := true;
        look.zero := overflow;
      elsif (ROOM_RULE = 0 & !(plane_floor <= look.word & look.word < plane_bound))
            | (ROOM_RULE = 1 & look.word >= hi & !room) then
        assert !servable(look.floor, look.word) "voxel flagged as overflow can be served";
        overflow := true;
        issue := true;
        look.zero := true;
      elsif look.word < hi then
        issue := true;
      else
        if stages_empty() & fill_count = 0 & !room then
          error "lookup waits for a word that is never fetched";
        endif;
      endif;
    endif;

    -- pipeline
    for i := STAGES-1 to 1 by -1 do
      stage[i] := stage[i - 1];
      stage_valid[i] := stage_valid[i - 1];
    end;
    if issue then
      stage[0] := look;
      stage_valid[0] := true;
    else
      undefine stage[0];
      stage_valid[0] := false;
    endif;
    for i : 0..STAGES-1 do
      if !stage_valid[i] then
        undefine stage[i];
      endif;
    end;

    -- scan generator
    load := !scan_done & (issue | !look_valid);
    if issue then
      look_valid := false;
      undefine look;
    endif;
    if load then
      look_valid := true;
      look.floor := scan_floor + step;
      look.word := scan_floor + step + offset;
      look.in_field := in_field;
      look.zero := false;
      scan_floor := scan_floor + step;
      emitted := emitted + 1;
      scan_done := last;
    endif;

    -- chunk request
    if room & fill_count < FILL_QUEUE then
      fill[fill_count].start := top;
      fill[fill_count].stop := clip(top + chunk);
      fill_count := fill_count + 1;
      top := clip(top + chunk);
    endif;

    -- ring write, hi moves once the chunk is complete
    if writing then
      ring[write_slot] := write_word;
      if write_word + 1 = fill[0].stop then
        hi := fill[0].stop;
        fill_word := 0;
        for i : 0..FILL_QUEUE-1 do
          if i < FILL_QUEUE - 1 then
            fill[i] := fill[i + 1];
          endif;
        end;
        undefine fill[FILL_QUEUE-1];
        fill_count := fill_count - 1;
      else
        fill_word := fill_word + 1;
      endif;
    endif;
  end;
end;

invariant "ring bounds ordered"
  hi <= top & top <= WORDS & plane_bound <= WORDS;

invariant "every voxel accounted for"
  served <= emitted;
