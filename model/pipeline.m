-- SIZES
const
  NUM_ENTRIES: 2;
  NUM_ROWS: 4;
  MAX_BURSTS: 6;
  MAX_PARKED: 2;

-- DECISIONS
-- Setting a switch to false removes one forwarding path or one rule, and make
-- model checks that the checker fails on it.
const
  FORWARD_C4_TO_C1: true;       -- gap of 4 cycles
  FORWARD_W_TO_S3: true;        -- gap of 5 cycles
  FORWARD_W_TO_S2: true;        -- gap of 6 cycles, read during write
  WRITEBACK_LEAVES_AT_W: true;
  FORWARD_MATCHES_ENTRY: true;
  FREE_SEES_S1_ADMISSION: true;

type
  EntryId: scalarset(NUM_ENTRIES);
  RowId: 0..NUM_ROWS-1;
  Version: 0..MAX_BURSTS;
  StageId: enum { S1, S2, S3, C1, C2, C3, C4, W };

  EntryState: enum { FREE, FILLING, FAILED, RESIDENT };
  ItemKind: enum { UPDATE, FAILED_UPDATE, FILL, WRITEBACK };

  -- The line buffer holds for every row the number of writes it has taken, so
  -- a reader must see exactly the count that S1 gave it.
  Item: record
    valid: boolean;
    kind: ItemKind;
    entry: EntryId;
    row: RowId;
    expect: Version;
    operand: Version;
    result: Version;
  end;

  Action: enum { IDLE, START_UPDATE, PARK_UPDATE, START_FILL, START_FILL_ERROR, START_WRITEBACK, FREE_CLEAN };

var
  stage: array [StageId] of Item;
  line_buffer: array [EntryId] of array [RowId] of Version;
  written: array [EntryId] of array [RowId] of Version;
  state: array [EntryId] of EntryState;
  busy: array [EntryId] of 0..3;
  parked: array [EntryId] of 0..MAX_PARKED;    -- failed entries only
  bursts: 0..MAX_BURSTS;

  -- S1 burst in progress
  burst_kind: ItemKind;
  burst_entry: EntryId;
  burst_rows_left: 0..NUM_ROWS-1;

function writes(kind: ItemKind): boolean;
begin
  return kind = UPDATE | kind = FILL;
end;

function reads(kind: ItemKind): boolean;
begin
  return kind = UPDATE | kind = WRITEBACK;
end;

function same_row(a: Item; b: Item): boolean;
begin
  if !a.valid | !b.valid then
    return false;
  endif;
  if FORWARD_MATCHES_ENTRY then
    return a.entry = b.entry & a.row = b.row;
  else
    return a.row = b.row;
  endif;
end;

function writer_hits(reader: Item): boolean;
begin
  return same_row(reader, stage[W]) & writes(stage[W].kind);
end;

procedure check_operand(item: Item);
begin
  if isundefined(item.operand) then
    error "operand taken from a read during write";
  endif;
  if item.operand != item.expect then
    error "reader did not see its predecessor's result";
  endif;
end;

-- CLOCK
-- One rule is one clock edge. Every stage register takes its next value from
-- the current values only, and the S1 action picks what enters S1.

procedure clock(action: Action; e: EntryId);
var
  next: array [StageId] of Item;
  item: Item;
  starting: boolean;
  kind: ItemKind;
  free_at_w: boolean;
begin
  -- W: line buffer write and burst end
  item := stage[W];
  free_at_w := false;
  if item.valid then
    if writes(item.kind) then
      line_buffer[item.entry][item.row] := item.result;
    endif;
    if item.row = NUM_ROWS - 1 then
      if item.kind = UPDATE & state[item.entry] != RESIDENT then
        error "update left the pipeline on an entry that is not resident";
      endif;
      if item.kind = FAILED_UPDATE & state[item.entry] != FAILED then
        error "failed update left the pipeline on an entry that is not failed";
      endif;
      busy[item.entry] := busy[item.entry] - 1;
      if item.kind = FAILED_UPDATE then
        free_at_w := true;
      endif;
    endif;
  endif;

  -- C4 to W, C3 to C4, C2 to C3
  next[W] := stage[C4];
  next[C4] := stage[C3];
  next[C3] := stage[C2];

  -- C1 to C2: operand select and the combine
  item := stage[C1];
  if item.valid then
    if FORWARD_C4_TO_C1 & writer_hits(item) then
      cover "C4 to C1 forward to an update" item.kind = UPDATE;
      cover "C4 to C1 forward to a write-back read" item.kind = WRITEBACK;
      item.operand := stage[W].result;
    endif;
    switch item.kind
    case UPDATE:
      check_operand(item);
      item.result := item.operand + 1;
    case WRITEBACK:
      check_operand(item);
      item.result := item.operand;
    case FILL:
      item.result := item.expect + 1;
    else
    endswitch;
  endif;
  next[C2] := item;

  -- S3 to C1: read data register and forwarding select
  item := stage[S3];
  if item.valid then
    if FORWARD_W_TO_S3 & writer_hits(item) then
      cover "W to S3 forward to an update" item.kind = UPDATE;
      cover "W to S3 forward to a write-back read" item.kind = WRITEBACK;
      item.operand := stage[W].result;
    endif;
    if item.kind = WRITEBACK & !WRITEBACK_LEAVES_AT_W then
      check_operand(item);
      item.valid := false;
    endif;
  endif;
  if item.valid then
    next[C1] := item;
  else
    undefine next[C1];
    next[C1].valid := false;
  endif;

  -- S2 to S3: macro read, one cycle of latency and no read-during-write data
  item := stage[S2];
  if item.valid & reads(item.kind) then
    if writer_hits(item) then
      if FORWARD_W_TO_S2 then
        cover "W to S2 forward to an update" item.kind = UPDATE;
        cover "W to S2 forward to a write-back read" item.kind = WRITEBACK;
        cover "fill result forwarded" stage[W].kind = FILL;
        item.operand := stage[W].result;
      else
        undefine item.operand;
      endif;
    else
      item.operand := line_buffer[item.entry][item.row];
    endif;
  endif;
  next[S3] := item;
  next[S2] := stage[S1];

  -- S1: table lookup on row 0, rows 1 to 3 follow
  starting := false;
  undefine item;
  item.valid := false;
  if burst_rows_left > 0 then
    item.valid := true;
    item.kind := burst_kind;
    item.entry := burst_entry;
    item.row := NUM_ROWS - burst_rows_left;
    burst_rows_left := burst_rows_left - 1;
  else
    switch action
    case START_UPDATE:
      switch state[e]
      case FREE:
        -- allocation; the update parks and never enters S2
        state[e] := FILLING;
      case FAILED:
        kind := FAILED_UPDATE;
        parked[e] := parked[e] - 1;
        starting := true;
      case RESIDENT:
        kind := UPDATE;
        starting := true;
      endswitch;
    case PARK_UPDATE:
      cover "update parks on a failed entry with a replay in flight" busy[e] > 0;
      parked[e] := parked[e] + 1;
    case START_FILL:
      state[e] := RESIDENT;
      kind := FILL;
      starting := true;
    case START_FILL_ERROR:
      state[e] := FAILED;
    case START_WRITEBACK:
      kind := WRITEBACK;
      starting := true;
    case FREE_CLEAN:
      state[e] := FREE;
    else
    endswitch;
    if starting then
      bursts := bursts + 1;
      busy[e] := busy[e] + 1;
      item.valid := true;
      item.kind := kind;
      item.entry := e;
      item.row := 0;
      burst_kind := kind;
      burst_entry := e;
      burst_rows_left := NUM_ROWS - 1;
    endif;
  endif;
  if item.valid then
    undefine item.operand;
    undefine item.result;
    if item.kind = FAILED_UPDATE then
      undefine item.expect;
    else
      item.expect := written[item.entry][item.row];
      if writes(item.kind) then
        written[item.entry][item.row] := written[item.entry][item.row] + 1;
      endif;
    endif;
  endif;
  next[S1] := item;

  if burst_rows_left = 0 then
    undefine burst_kind;
    undefine burst_entry;
  endif;

  -- Free a failed entry when its last parked update leaves W. The decision
  -- must see a replay that S1 admits to the same entry in the same cycle, in
  -- the in-flight count as well as in the parked count.
  if free_at_w then
    item := stage[W];
    cover "failed update admitted as the last one leaves" starting & e = item.entry;
    if parked[item.entry] = 0 then
      if busy[item.entry] = 0 then
        state[item.entry] := FREE;
      elsif !FREE_SEES_S1_ADMISSION & starting & e = item.entry & busy[item.entry] = 1 then
        state[item.entry] := FREE;
      endif;
    endif;
  endif;

  stage := next;
end;

-- S1 ACTIONS

ruleset e: EntryId do
  rule "start update"
    burst_rows_left = 0 & bursts < MAX_BURSTS & state[e] != FILLING
    & (state[e] != FAILED | parked[e] > 0)
  ==>
  begin
    clock(START_UPDATE, e);
  end;

  rule "start fill"
    burst_rows_left = 0 & bursts < MAX_BURSTS & state[e] = FILLING
  ==>
  begin
    clock(START_FILL, e);
  end;

  -- The updates parked behind the fill, the allocating one included.
  ruleset waiting: 1..MAX_PARKED do
    rule "fill error"
      burst_rows_left = 0 & state[e] = FILLING
    ==>
    begin
      parked[e] := waiting;
      clock(START_FILL_ERROR, e);
    end;
  end;

  -- A failed entry takes a new update only while updates are parked on it,
  -- and the new one parks behind them.
  rule "park on failed entry"
    burst_rows_left = 0 & state[e] = FAILED & parked[e] > 0 & parked[e] < MAX_PARKED
  ==>
  begin
    clock(PARK_UPDATE, e);
  end;

  rule "start write-back read"
    burst_rows_left = 0 & bursts < MAX_BURSTS & state[e] = RESIDENT
  ==>
  begin
    clock(START_WRITEBACK, e);
  end;

  rule "free clean line"
    burst_rows_left = 0 & state[e] = RESIDENT & busy[e] = 0
  ==>
  begin
    clock(FREE_CLEAN, e);
  end;
end;

rule "idle cycle"
  exists s: StageId do stage[s].valid endexists | burst_rows_left > 0
==>
var e: EntryId;
begin
  undefine e;
  for f: EntryId do
    e := f;
  endfor;
  clock(IDLE, e);
end;

rule "all bursts done"
  !(exists s: StageId do stage[s].valid endexists) & burst_rows_left = 0
==>
begin
end;

startstate
begin
  for s: StageId do
    undefine stage[s];
    stage[s].valid := false;
  endfor;
  for e: EntryId do
    state[e] := FREE;
    busy[e] := 0;
    parked[e] := 0;
    for r: RowId do
      line_buffer[e][r] := 0;
      written[e][r] := 0;
    endfor;
  endfor;
  bursts := 0;
  undefine burst_kind;
  undefine burst_entry;
  burst_rows_left := 0;
end;

-- PROPERTIES

invariant "free entries have nothing in the pipeline"
  forall e: EntryId do
    state[e] = FREE -> busy[e] = 0
  endforall;

invariant "a failed entry is freed once its parked updates are done"
  forall e: EntryId do
    state[e] = FAILED -> (busy[e] > 0 | parked[e] > 0)
  endforall;

invariant "no pipeline item on a free entry"
  forall s: StageId do
    stage[s].valid -> state[stage[s].entry] != FREE
  endforall;
