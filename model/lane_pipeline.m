-- ---------------------------------------------------------------------------
-- lane_pipeline.m  Update lane and bank queue, cycle by cycle
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  ROWS        : 3;
  UPDATES     : 8;
  QUEUE_DEPTH : 3;

type
  row_t   : 0..ROWS-1;
  row_n   : 0..ROWS;
  value_t : 0..UPDATES;
  entry_t : 0..QUEUE_DEPTH-1;
  where_t : enum { from_u2, from_u3, from_rf };

  -- Bin state is reduced to the number of updates applied to its row.
  stage : record
    valid   : boolean;
    row     : row_t;
    value   : value_t;
    stalled : boolean;
  end;

  write_entry : record
    row   : row_t;
    value : value_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- lane
  rf        : array [row_t] of value_t;
  init_row  : row_n;
  u0        : stage;
  u1        : stage;
  u2        : stage;
  u3        : stage;
  accepted  : value_t;

  -- bank queue and bin-store bank
  sram        : array [row_t] of value_t;
  queue       : array [entry_t] of write_entry;
  queue_count : 0..QUEUE_DEPTH;

  -- scoreboard
  applied : array [row_t] of value_t;
  written : array [row_t] of value_t;
  source  : where_t;
  stale   : boolean;

-- ---------------------------------------------------------------------------
-- Lane functions
-- ---------------------------------------------------------------------------

-- U1 takes the newest in-flight state for its row: U2 first, then the last
-- written state in U3, then the RF read data.
function merged() : value_t;
begin
  if u2.valid & u2.row = u1.row then
    return u2.value;
  end;
  if u3.valid & u3.row = u1.row then
    return u3.value;
  end;
  return u1.value;
end;

function merged_from() : where_t;
begin
  if u2.valid & u2.row = u1.row then
    return from_u2;
  end;
  if u3.valid & u3.row = u1.row then
    return from_u3;
  end;
  return from_rf;
end;

-- The lane holds U1 while its write could not enter the bank queue.
function queue_blocks() : boolean;
begin
  return queue_count + (u2.valid ? 1 : 0) >= QUEUE_DEPTH;
end;

-- ---------------------------------------------------------------------------
-- Bank queue functions
-- ---------------------------------------------------------------------------

function bank_read(r : row_t) : value_t;
var
  found : boolean;
  v     : value_t;
begin
  found := false;
  for i := QUEUE_DEPTH - 1 to 0 by -1 do
    if !found & i < queue_count then
      if queue[i].row = r then
        v := queue[i].value;
        found := true;
      end;
    end;
  end;
  if !found then
    if isundefined(sram[r]) then
      error "flush read of an unwritten row";
    end;
    v := sram[r];
  end;
  return v;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure queue_push(r : row_t; v : value_t);
begin
  if queue_count = QUEUE_DEPTH then
    error "bank queue overflow";
  end;
  queue[queue_count].row := r;
  queue[queue_count].value := v;
  queue_count := queue_count + 1;
end;

procedure clear_stage(var s : stage);
begin
  undefine s;
  s.valid := false;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

-- The RF holds garbage after reset, so every row starts undefined. The
-- reset walk writes the empty state through U2, and the first update may
-- enter U0 in the cycle that issues the final walk write.
startstate "core reset"
begin
  undefine rf;
  undefine sram;
  undefine queue;
  init_row := 0;
  clear_stage(u0);
  clear_stage(u1);
  clear_stage(u2);
  clear_stage(u3);
  accepted := 0;
  queue_count := 0;
  for r : row_t do
    applied[r] := 0;
    written[r] := 0;
  end;
  undefine source;
  stale := false;
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

ruleset input : row_n; stall : boolean; read : row_n do
  rule "core clock edge"
    (input = ROWS | accepted < UPDATES & init_row + 1 >= ROWS)
    & (!stall | u1.valid)
    & (read = ROWS | written[read] > 0)
  ==>
  var
    advance : boolean;
    base    : value_t;
    next_u0 : stage;
    next_u1 : stage;
    next_u2 : stage;
  begin
    advance := !u1.valid | !(stall | queue_blocks());

    -- U1 merge and next state
    clear_stage(next_u2);
    if u1.valid & advance then
      source := merged_from();
      if source = from_rf & isundefined(u1.value) then
        error "update used an unwritten row";
      end;
      base := merged();
      stale := isundefined(u1.value);
      if !stale then
        stale := u1.value != base;
      end;
      if base != applied[u1.row] then
        error "update missed the previous result";
      end;
      applied[u1.row] := applied[u1.row] + 1;
      next_u2.valid := true;
      next_u2.row := u1.row;
      next_u2.value := base + 1;
      next_u2.stalled := u1.stalled;
    elsif init_row < ROWS then
      next_u2.valid := true;
      next_u2.row := init_row;
      next_u2.value := 0;
      next_u2.stalled := false;
      init_row := init_row + 1;
      undefine source;
      stale := false;
    else
      undefine source;
      stale := false;
    end;

    -- U0 read issue, old row on a same-edge write
    if advance then
      clear_stage(next_u1);
      if u0.valid then
        next_u1 := u0;
        if !isundefined(rf[u0.row]) then
          next_u1.value := rf[u0.row];
        end;
      end;
      clear_stage(next_u0);
      if input != ROWS then
        next_u0.valid := true;
        next_u0.row := input;
        next_u0.stalled := false;
        accepted := accepted + 1;
      end;
    else
      next_u1 := u1;
      next_u1.stalled := true;

      -- A held U1 captures its merged state, because the write leaving U2
      -- during the stall can replace U3 with another row.
      if merged_from() != from_rf then
        next_u1.value := merged();
      end;
      next_u0 := u0;
    end;

    -- bank port, a flush read blocks the drain
    if read != ROWS then
      if bank_read(read) != written[read] then
        error "flush read missed a queued write";
      end;
    elsif queue_count > 0 then
      sram[queue[0].row] := queue[0].value;
      queue_pop();
    end;

    -- U2 write, U3 keeps the last written state across stalls
    if u2.valid then
      rf[u2.row] := u2.value;
      u3 := u2;
      if u2.value > 0 then
        written[u2.row] := written[u2.row] + 1;
        queue_push(u2.row, written[u2.row]);
      end;
    end;

    u0 := next_u0;
    u1 := next_u1;
    u2 := next_u2;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "U3 holds a written state"
  !u3.valid | rf[u3.row] = u3.value | (u2.valid & u2.row = u3.row);

cover "distance 1, state from U2"
  !isundefined(source) & source = from_u2;

cover "distance 2, stale read replaced from U3"
  !isundefined(source) & source = from_u3 & stale;

cover "distance 3, read agrees with U3"
  !isundefined(source) & source = from_u3 & !stale;

cover "state from U3 after a stall"
  !isundefined(source) & source = from_u3 & u2.stalled;
