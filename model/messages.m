-- ---------------------------------------------------------------------------
-- messages.m  Slice, merge and release message protocol
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  LANES       : 2;
  BINS        : 2;
  TILES       : 4;
  CHUNKS      : 3;
  CAP         : 3;
  WATERMARK   : 1;
  COMMANDS    : 5;
  RING        : 2;
  GENS        : 4;
  DESC_DEPTH  : 2;
  INPUT_DEPTH : 1;
  MAX_LIVE    : 12;

type
  seq_t      : 0..COMMANDS-1;
  seq_n      : 0..COMMANDS;
  lane_t     : 0..LANES-1;
  bin_t      : 0..BINS-1;
  bin_n      : 0..BINS;
  tile_t     : 0..TILES-1;
  beat_tile  : 0..TILES+1;
  chunk_t    : 0..CHUNKS-1;
  chunk_n    : 0..CHUNKS;
  count_t    : 0..CAP;
  gen_t      : 0..GENS-1;
  slot_t     : 0..1;
  source_t   : 0..1;
  live_t     : 0..MAX_LIVE;
  chunk_uses_t : array [chunk_t] of 0..4*CHUNKS;

  lane_op    : enum { lane_idle, lane_append, lane_walk };
  engine_op  : enum { engine_idle, engine_walk };

  bin_state : record
    count  : count_t;
    gen    : gen_t;
    head   : chunk_t;
    tail   : chunk_t;
    staged : seq_t;
  end;

  lane_state : record
    op      : lane_op;
    bin     : bin_t;
    seq     : seq_t;
    largest : bin_n;
    granted : boolean;
  end;

  row_t : array [slot_t] of seq_t;

  write_entry : record
    chunk : chunk_t;
    data  : row_t;
  end;

  descriptor : record
    marker : boolean;
    tile   : tile_t;
    gen    : gen_t;
    head   : chunk_t;
    tail   : chunk_t;
    count  : count_t;
    chunks : count_t;
    staged : seq_t;
  end;

  beat_t : record
    marker : boolean;
    tile   : beat_tile;
    gen    : gen_t;
    refs   : row_t;
    last   : boolean;
    frame  : seq_n;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- top input and release
  next_seq        : seq_n;
  frame_end       : array [seq_t] of boolean;
  covered           : array [seq_t] of array [lane_t] of bin_n;
  frame_of        : array [seq_t] of seq_n;
  frames_accepted : seq_n;
  included        : seq_n;

  -- slice input and coverage
  issued         : seq_n;
  remaining      : array [seq_t] of 0..LANES;
  marker_pending : boolean;

  -- update lanes
  lanes : array [lane_t] of lane_state;
  bins  : array [lane_t] of array [bin_t] of bin_state;

  -- chunk allocator
  free_head      : chunk_n;
  link           : array [chunk_t] of chunk_n;
  bump           : chunk_n;
  free_seen      : chunk_n;

  -- bank queues and bin store
  store       : array [chunk_t] of row_t;
  queue       : array [slot_t] of write_entry;
  queue_valid : array [slot_t] of boolean;

  -- flush engine
  descs       : array [0..DESC_DEPTH-1] of descriptor;
  desc_count  : 0..DESC_DEPTH;
  engine      : engine_op;
  walk_chunk  : chunk_t;
  walk_left   : count_t;

  -- live tracker
  base   : seq_n;
  ring   : array [0..RING-1] of live_t;
  fold   : live_t;
  floor  : seq_t;
  report : seq_n;

  -- merge and east port
  out          : array [source_t] of beat_t;
  out_valid    : array [source_t] of boolean;
  lock         : 0..2;
  marked       : array [source_t] of boolean;
  other_frame  : seq_n;

  -- scoreboard
  live          : array [seq_t] of 0..LANES;
  pending       : array [tile_t] of array [0..COMMANDS-1] of seq_t;
  pending_count : array [tile_t] of 0..COMMANDS;
  gen_size      : array [tile_t] of array [0..COMMANDS-1] of count_t;
  gen_count     : array [tile_t] of 0..COMMANDS;
  expect_gen    : array [tile_t] of gen_t;
  east_frame    : seq_n;
  east_open     : boolean;
  open_tile     : beat_tile;
  open_gen      : gen_t;

-- ---------------------------------------------------------------------------
-- Allocator functions
-- ---------------------------------------------------------------------------

function free_total() : chunk_n;
var
  total : chunk_n;
  c     : chunk_n;
  steps : 0..CHUNKS+1;
begin
  total := CHUNKS - bump;
  c := free_head;
  steps := 0;
  while c != CHUNKS do
    if steps = CHUNKS then
      error "free list does not end";
    end;
    steps := steps + 1;
    total := total + 1;
    c := link[c];
  end;
  return total;
end;

procedure take_chunk(l : lane_t; var c : chunk_t);
begin
  if free_head != CHUNKS then
    c := free_head;
    free_head := link[c];
    undefine link[c];
  elsif bump < CHUNKS then
    c := bump;
    bump := bump + 1;
  else
    error "grant with no free chunk";
  end;
  undefine store[c];
  lanes[l].granted := true;
end;

-- ---------------------------------------------------------------------------
-- Live tracker
-- ---------------------------------------------------------------------------

procedure tracker_increment(s : seq_t);
begin
  if s < base then
    error "increment below the ring base";
  end;

  -- advance the ring, folding live entries
  while s >= base + RING do
    if ring[base % RING] > 0 then
      if fold = 0 then
        floor := base;
      end;
      fold := fold + ring[base % RING];
      ring[base % RING] := 0;
    end;
    base := base + 1;
  end;

  ring[s % RING] := ring[s % RING] + 1;
end;

procedure tracker_retire(s : seq_t);
begin
  if s < base then
    if fold = 0 then
      error "retire below the ring base with nothing folded";
    end;
    fold := fold - 1;
    if fold = 0 then
      undefine floor;
    end;
  else
    if ring[s % RING] = 0 then
      error "retire of an epoch with no live reference";
    end;
    ring[s % RING] := ring[s % RING] - 1;
  end;
end;

function slice_report() : seq_n;
var
  r : seq_n;
begin
  r := COMMANDS;
  if fold > 0 then
    r := floor;
  end;
  for e := 0 to RING - 1 do
    if base + e < COMMANDS then
      if ring[(base + e) % RING] > 0 & base + e < r then
        r := base + e;
      end;
    end;
  end;
  for s : seq_t do
    if s < next_seq & s < r then
      if s >= issued then
        r := s;
      elsif remaining[s] > 0 then
        r := s;
      end;
    end;
  end;
  return r;
end;

function release() : seq_n;
var
  r : seq_n;
begin
  r := next_seq;
  if included < r then
    r := included;
  end;
  if report < r then
    r := report;
  end;
  return r;
end;

-- ---------------------------------------------------------------------------
-- Emission
-- ---------------------------------------------------------------------------

procedure emit(l : lane_t; b : bin_t; chunks : count_t);
var
  t : tile_t;
begin
  if desc_count = DESC_DEPTH then
    error "descriptor FIFO overflow";
  end;
  t := l * BINS + b;

  descs[desc_count].marker := false;
  descs[desc_count].tile   := t;
  descs[desc_count].gen    := bins[l][b].gen;
  if chunks > 0 then
    descs[desc_count].head := bins[l][b].head;
    descs[desc_count].tail := bins[l][b].tail;
  end;
  descs[desc_count].count  := bins[l][b].count;
  descs[desc_count].chunks := chunks;
  if !isundefined(bins[l][b].staged) then
    descs[desc_count].staged := bins[l][b].staged;
  end;
  desc_count := desc_count + 1;

  gen_size[t][gen_count[t]] := bins[l][b].count;
  gen_count[t] := gen_count[t] + 1;

  bins[l][b].gen := (bins[l][b].gen + 1) % GENS;
  bins[l][b].count := 0;
  undefine bins[l][b].head;
  undefine bins[l][b].tail;
  undefine bins[l][b].staged;
  if lanes[l].largest = b then
    lanes[l].largest := BINS;
  end;
end;

function busy_bins(l : lane_t) : 0..BINS;
var
  n : 0..BINS;
begin
  n := 0;
  for b : bin_t do
    if bins[l][b].count > 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function append_ready(l : lane_t) : boolean;
var
  b      : bin_t;
  n      : count_t;
  wm     : boolean;
  victim : bin_n;
begin
  b := lanes[l].bin;
  n := bins[l][b].count;
  if n % 2 = 1 then
    return n + 1 < CAP | desc_count < DESC_DEPTH;
  end;
  if n + 1 >= CAP then
    return desc_count < DESC_DEPTH;
  end;
  if free_total() = 0 | lanes[l].granted then
    return false;
  end;
  wm := free_seen < WATERMARK + LANES;
  victim := lanes[l].largest;
  if wm & n >= 2 then
    return desc_count < DESC_DEPTH;
  end;
  if wm & n = 0 & victim != BINS then
    if bins[l][victim].count > 0 then
      return desc_count < DESC_DEPTH;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- Bin store reads
-- ---------------------------------------------------------------------------

procedure read_chunk(c : chunk_t; var data : row_t);
var
  k : slot_t;
begin
  k := c % 2;
  if queue_valid[k] & queue[k].chunk = c then
    data := queue[k].data;
  else
    if isundefined(store[c][0]) | isundefined(store[c][1]) then
      error "flush read of an unwritten row";
    end;
    data := store[c];
  end;
end;

-- ---------------------------------------------------------------------------
-- Property functions
-- ---------------------------------------------------------------------------

function held(s : seq_t) : boolean;
begin
  if s >= next_seq then
    return false;
  end;
  if live[s] > 0 | s >= issued then
    return true;
  end;
  return remaining[s] > 0;
end;

procedure mark_chain(var uses : chunk_uses_t; head : chunk_t; chunks : count_t);
var
  p : chunk_t;
begin
  if chunks = 0 then
    return;
  end;
  p := head;
  for i := 1 to chunks do
    uses[p] := uses[p] + 1;
    if i < chunks then
      p := link[p];
    end;
  end;
end;

function chunks_owned_once() : boolean;
var
  uses  : chunk_uses_t;
  p     : chunk_n;
  steps : 0..CHUNKS+1;
begin
  for c : chunk_t do
    if c >= bump then
      uses[c] := 1;
    else
      uses[c] := 0;
    end;
  end;

  p := free_head;
  steps := 0;
  while p != CHUNKS & steps <= CHUNKS do
    uses[p] := uses[p] + 1;
    steps := steps + 1;
    p := link[p];
  end;

  for l : lane_t do
    for b : bin_t do
      if bins[l][b].count > 0 then
        mark_chain(uses, bins[l][b].head, (bins[l][b].count + 1) / 2);
      end;
    end;
  end;
  for i := 0 to DESC_DEPTH - 1 do
    if i < desc_count then
      if !descs[i].marker then
        mark_chain(uses, descs[i].head, descs[i].chunks);
      end;
    end;
  end;

  for c : chunk_t do
    if uses[c] != 1 then
      return false;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- Completion
-- ---------------------------------------------------------------------------

function all_done() : boolean;
begin
  if next_seq < COMMANDS | issued < COMMANDS | marker_pending then
    return false;
  end;
  for l : lane_t do
    if lanes[l].op != lane_idle then
      return false;
    end;
  end;
  for t : tile_t do
    if pending_count[t] > 0 then
      return false;
    end;
  end;
  return desc_count = 0 & engine = engine_idle & !out_valid[0] & !out_valid[1]
       & !marked[0] & !marked[1] & other_frame = frames_accepted
       & free_total() = CHUNKS;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "core reset"
begin
  undefine frame_end;
  undefine covered;
  undefine frame_of;
  undefine remaining;
  undefine lanes;
  undefine bins;
  undefine link;
  undefine store;
  undefine queue;
  undefine descs;
  undefine walk_chunk;
  undefine walk_left;
  undefine floor;
  undefine out;
  undefine pending;
  undefine gen_size;
  undefine open_tile;
  undefine open_gen;

  next_seq := 0;
  frames_accepted := 0;
  included := 0;
  issued := 0;
  marker_pending := false;

  for l : lane_t do
    lanes[l].op := lane_idle;
    lanes[l].largest := BINS;
    lanes[l].granted := false;
    for b : bin_t do
      bins[l][b].count := 0;
      bins[l][b].gen := 0;
    end;
  end;

  free_head := CHUNKS;
  bump := 0;
  free_seen := CHUNKS;
  for k : slot_t do
    queue_valid[k] := false;
  end;

  desc_count := 0;
  engine := engine_idle;

  base := 0;
  for e := 0 to RING - 1 do
    ring[e] := 0;
  end;
  fold := 0;
  report := COMMANDS;

  for s : source_t do
    out_valid[s] := false;
    marked[s] := false;
  end;
  lock := 2;
  other_frame := 0;

  for s : seq_t do
    live[s] := 0;
  end;
  for t : tile_t do
    pending_count[t] := 0;
    gen_count[t] := 0;
    expect_gen[t] := 0;
  end;
  east_frame := 0;
  east_open := false;
end;

-- ---------------------------------------------------------------------------
-- West port and broadcast
-- ---------------------------------------------------------------------------

-- Every primitive covers a tile of lane 0, and lane 1 uses one bin only.
ruleset lane0 : bin_t; lane1 : 0..1 do
  rule "accept primitive"
    next_seq < COMMANDS - 1 & next_seq - issued < INPUT_DEPTH
  ==>
  begin
    frame_end[next_seq] := false;
    covered[next_seq][0] := lane0;
    covered[next_seq][1] := lane1 * BINS;
    frame_of[next_seq] := frames_accepted;
    next_seq := next_seq + 1;
  end;
end;

rule "accept frame end"
  next_seq < COMMANDS & next_seq - issued < INPUT_DEPTH
==>
begin
  frame_end[next_seq] := true;
  frame_of[next_seq] := frames_accepted;
  frames_accepted := frames_accepted + 1;
  next_seq := next_seq + 1;
end;

-- ---------------------------------------------------------------------------
-- Coverage issue
-- ---------------------------------------------------------------------------

rule "issue command to lanes"
  issued < next_seq & !marker_pending
  & lanes[0].op = lane_idle & lanes[1].op = lane_idle
==>
var
  s : seq_t;
  n : 0..LANES;
begin
  s := issued;
  n := 0;
  if frame_end[s] then
    for l : lane_t do
      lanes[l].op := lane_walk;
    end;
    marker_pending := true;
  else
    for l : lane_t do
      if covered[s][l] != BINS then
        lanes[l].op := lane_append;
        lanes[l].bin := covered[s][l];
        lanes[l].seq := s;
        n := n + 1;
      end;
    end;
  end;
  remaining[s] := n;
  issued := issued + 1;
end;

rule "queue frame-end marker"
  marker_pending & lanes[0].op = lane_idle & lanes[1].op = lane_idle
  & desc_count < DESC_DEPTH
==>
begin
  descs[desc_count].marker := true;
  desc_count := desc_count + 1;
  marker_pending := false;
end;

-- ---------------------------------------------------------------------------
-- Update lanes
-- ---------------------------------------------------------------------------

ruleset l : lane_t do

  rule "lane append"
    lanes[l].op = lane_append & append_ready(l)
  ==>
  var
    b      : bin_t;
    s      : seq_t;
    t      : tile_t;
    c      : chunk_t;
    k      : slot_t;
    wm     : boolean;
    victim : bin_n;
    capped : boolean;
    chunks : count_t;
  begin
    b := lanes[l].bin;
    s := lanes[l].seq;
    t := l * BINS + b;
    victim := BINS;

    capped := bins[l][b].count + 1 >= CAP;
    chunks := (bins[l][b].count + 1) / 2;

    if bins[l][b].count % 2 = 0 & capped then
      -- cap hit without a chunk
      bins[l][b].staged := s;
    elsif bins[l][b].count % 2 = 0 then
      -- chunk grant and watermark decision
      take_chunk(l, c);
      wm := free_seen < WATERMARK + LANES;
      if wm & bins[l][b].count >= 2 then
        emit(l, b, bins[l][b].count / 2);
      elsif wm & bins[l][b].count = 0 & lanes[l].largest != BINS then
        victim := lanes[l].largest;
        if bins[l][victim].count > 0 then
          emit(l, victim, (bins[l][victim].count + 1) / 2);
        end;
      end;

      if bins[l][b].count = 0 then
        bins[l][b].head := c;
      else
        link[bins[l][b].tail] := c;
      end;
      bins[l][b].tail := c;
      bins[l][b].staged := s;
    else
      -- row write of the staged pair
      k := bins[l][b].tail % 2;
      if queue_valid[k] then
        store[queue[k].chunk] := queue[k].data;
      end;
      queue[k].chunk := bins[l][b].tail;
      queue[k].data[0] := bins[l][b].staged;
      queue[k].data[1] := s;
      queue_valid[k] := true;
      undefine bins[l][b].staged;
    end;
    bins[l][b].count := bins[l][b].count + 1;

    -- scoreboard and tracker
    pending[t][pending_count[t]] := s;
    pending_count[t] := pending_count[t] + 1;
    live[s] := live[s] + 1;
    remaining[s] := remaining[s] - 1;
    tracker_increment(s);

    -- cap hit
    if capped then
      emit(l, b, chunks);
    end;

    -- largest bin seen
    if bins[l][b].count > 0 then
      if lanes[l].largest = BINS then
        lanes[l].largest := b;
      elsif bins[l][b].count > bins[l][lanes[l].largest].count then
        lanes[l].largest := b;
      end;
    end;

    undefine lanes[l].seq;
    lanes[l].op := lane_idle;
    undefine lanes[l].bin;
  end;

  rule "lane frame-end walk"
    lanes[l].op = lane_walk & desc_count + busy_bins(l) <= DESC_DEPTH
  ==>
  begin
    for b : bin_t do
      if bins[l][b].count > 0 then
        emit(l, b, (bins[l][b].count + 1) / 2);
      end;
    end;
    lanes[l].op := lane_idle;
  end;

end;

-- ---------------------------------------------------------------------------
-- Registered reports
-- ---------------------------------------------------------------------------

-- One step loads every registered report. The free count seen by the lanes
-- is stale, so every lane can be granted once against the same value. The
-- top drops its own copy of a primitive only when the slice report that
-- includes it is loaded.
rule "report registers load"
  free_seen != free_total() | lanes[0].granted | lanes[1].granted
  | report != slice_report() | included != next_seq
==>
begin
  free_seen := free_total();
  for l : lane_t do
    lanes[l].granted := false;
  end;
  report := slice_report();
  included := next_seq;
end;

-- ---------------------------------------------------------------------------
-- Flush engine
-- ---------------------------------------------------------------------------

procedure pop_descriptor();
begin
  for i := 0 to DESC_DEPTH - 2 do
    if i + 1 < desc_count then
      descs[i] := descs[i + 1];
    end;
  end;
  desc_count := desc_count - 1;
  undefine descs[desc_count];
end;

rule "flush marker"
  engine = engine_idle & desc_count > 0 & descs[0].marker & !out_valid[0]
==>
begin
  undefine out[0];
  out[0].marker := true;
  out[0].tile := TILES + 1;
  out[0].gen := 0;
  out[0].last := false;
  out_valid[0] := true;
  pop_descriptor();
end;

-- The final beat also splices the emptied chain onto the head of the free
-- list, which takes one link write.
rule "flush beat"
  desc_count > 0 & !descs[0].marker & !out_valid[0]
==>
var
  data : row_t;
  last : boolean;
begin
  if descs[0].count = 0 then
    error "descriptor of an empty bin";
  end;
  if engine = engine_idle then
    engine := engine_walk;
    walk_chunk := descs[0].head;
    walk_left := descs[0].count - descs[0].count % 2;
  end;

  undefine out[0];
  if walk_left >= 2 then
    read_chunk(walk_chunk, data);
    out[0].refs := data;
    walk_left := walk_left - 2;
    last := walk_left = 0 & isundefined(descs[0].staged);
    if walk_left > 0 then
      walk_chunk := link[walk_chunk];
    end;
  else
    out[0].refs[0] := descs[0].staged;
    last := true;
  end;

  out[0].marker := false;
  out[0].tile := descs[0].tile;
  out[0].gen := descs[0].gen;
  out[0].last := last;
  out[0].frame := frame_of[out[0].refs[0]];
  out_valid[0] := true;

  if last then
    if descs[0].chunks > 0 then
      link[descs[0].tail] := free_head;
      free_head := descs[0].head;
    end;
    pop_descriptor();
    engine := engine_idle;
    undefine walk_chunk;
    undefine walk_left;
  end;
end;

-- ---------------------------------------------------------------------------
-- Other slice
-- ---------------------------------------------------------------------------

rule "other slice marker"
  !out_valid[1] & other_frame < frames_accepted
==>
begin
  undefine out[1];
  out[1].marker := true;
  out[1].tile := TILES + 1;
  out[1].gen := 0;
  out[1].last := false;
  out_valid[1] := true;
  other_frame := other_frame + 1;
end;

-- ---------------------------------------------------------------------------
-- East port scoreboard and retire
-- ---------------------------------------------------------------------------

procedure east_transfer(beat : beat_t);
var
  t : tile_t;
  r : seq_t;
begin
  if beat.frame != east_frame then
    error "beat of a later frame before the end-of-frame beat";
  end;
  if east_open & (beat.tile != open_tile | beat.gen != open_gen) then
    error "generation interleaved at the east port";
  end;

  t := beat.tile;
  if gen_count[t] = 0 then
    error "beat of a generation never emitted";
  end;
  if beat.gen != expect_gen[t] then
    error "generation out of order";
  end;
  if !beat.last & isundefined(beat.refs[1]) then
    error "partial beat before the final beat";
  end;

  for i : slot_t do
    if !isundefined(beat.refs[i]) then
      r := beat.refs[i];
      if pending_count[t] = 0 then
        error "reference sent twice";
      end;
      if pending[t][0] != r then
        error "reference out of append order";
      end;
      for j := 0 to COMMANDS - 2 do
        if j + 1 < pending_count[t] then
          pending[t][j] := pending[t][j + 1];
        end;
      end;
      pending_count[t] := pending_count[t] - 1;
      undefine pending[t][pending_count[t]];

      gen_size[t][0] := gen_size[t][0] - 1;
      if gen_size[t][0] = 0 then
        if !beat.last | (i = 0 & !isundefined(beat.refs[1])) then
          error "last flag missing";
        end;
        for j := 0 to COMMANDS - 2 do
          if j + 1 < gen_count[t] then
            gen_size[t][j] := gen_size[t][j + 1];
          end;
        end;
        gen_count[t] := gen_count[t] - 1;
        undefine gen_size[t][gen_count[t]];
        expect_gen[t] := (expect_gen[t] + 1) % GENS;
      elsif beat.last & (i = 1 | isundefined(beat.refs[1])) then
        error "last flag before the end of the generation";
      end;

      live[r] := live[r] - 1;
      tracker_retire(r);
    end;
  end;

  east_open := !beat.last;
  if east_open then
    open_tile := beat.tile;
    open_gen := beat.gen;
  else
    undefine open_tile;
    undefine open_gen;
  end;
end;

-- ---------------------------------------------------------------------------
-- Merge and east port
-- ---------------------------------------------------------------------------

ruleset s : source_t do
  rule "merge takes beat"
    out_valid[s] & !marked[s] & (lock = 2 | lock = s)
  ==>
  begin
    if out[s].marker then
      if lock = s then
        error "marker inside a generation";
      end;
      marked[s] := true;
    else
      east_transfer(out[s]);
      if out[s].last then
        lock := 2;
      else
        lock := s;
      end;
    end;
    out_valid[s] := false;
    undefine out[s];
  end;
end;

rule "merge sends end-of-frame beat"
  marked[0] & marked[1]
==>
begin
  if lock != 2 | east_open then
    error "end-of-frame beat inside a generation";
  end;
  east_frame := east_frame + 1;
  marked[0] := false;
  marked[1] := false;
end;

rule "frame sequence complete"
  all_done()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "release never above a live reference or unbinned primitive"
  forall s : seq_t do
    !held(s) | release() <= s
  end;

invariant "every chunk on exactly one chain or list"
  chunks_owned_once();

invariant "stalled lane has a pending flush"
  forall l : lane_t do
    !(lanes[l].op = lane_append
      & bins[l][lanes[l].bin].count % 2 = 0
      & free_total() = 0)
    | exists i : 0..DESC_DEPTH-1 do
        i < desc_count & !descs[i].marker
      end
  end;
