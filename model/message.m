-- SIZES
const
  NUM_LINES: 3;
  NUM_ENTRIES: 3;
  NUM_SLOTS: 2;
  MAX_UPDATES: 4;
  MAX_BARRIERS: 2;
  MAX_HOST_ERRORS: 1;
  INGRESS_DEPTH: 2;
  IN_DEPTH: 2;
  PIPE_DEPTH: 2;
  OUT_DEPTH: 2;
  READ_DEPTH: 1;
  READ_LIMIT: 1;
  READ_DATA_DEPTH: 1;
  WRITE_DEPTH: 1;
  WRITE_RESPONSE_DEPTH: 1;

-- DECISIONS
-- Any other value of a switch is a rule that was considered and rejected, and
-- make model checks that the checker fails on it.
const
  FLUSH_WAITS_FOR_ALL_WRITES: true;
  BARRIER_FREES_LINES: true;
  PARK_BEHIND_PARKED: true;
  SECOND_WRITE_WAITS: true;
  FREE_NEEDS_NO_PENDING_WRITE: true;
  RESERVE_ENTRY_AT_LAUNCH: true;
  FILL_REQUEST_QUEUED: true;
  DELIVERED_CLEARED_BY: 2;      -- 0 fill read issue, 1 allocating park, 2 entry freed
  FAILED_ENTRY_LOOKUP: 2;       -- 0 always, 1 never, 2 while updates are parked on it

-- TOP HOLD OF NEW UPDATES
-- The hold keeps a hot line from crossing the park bank twice per update. Order
-- and data must not depend on it, and make model checks them without it.
const
  NEW_WAITS_FOR_REPLAYS: 2;     -- 0 never, 1 delivered list with parks, 2 also a park on out

type
  LineId: scalarset(NUM_LINES);
  EntryId: scalarset(NUM_ENTRIES);
  Count: 0..MAX_UPDATES;
  SetId: 0..1;

  EntryState: enum { FREE, FILLING, FAILED, CLEAN, DIRTY };

  PacketKind: enum { PACKET_UPDATE, PACKET_FLUSH, PACKET_COMMIT };
  Packet: record
    kind: PacketKind;
    line: LineId;
    seq: Count;
  end;

  InKind: enum { IN_NEW, IN_FILL, IN_REPLAY, IN_FLUSH };
  InItem: record
    kind: InKind;
    line: LineId;
    seq: Count;
    entry: EntryId;
    failed: boolean;
    data: Count;
    commit: boolean;
  end;

  PipeKind: enum { PIPE_UPDATE, PIPE_FAILED, PIPE_WRITEBACK };
  PipeItem: record
    kind: PipeKind;
    entry: EntryId;
    line: LineId;
    seq: Count;
    replayed: boolean;          -- failed updates only
  end;

  OutKind: enum { OUT_PARK, OUT_WRITEBACK };
  OutItem: record
    kind: OutKind;
    entry: EntryId;
    line: LineId;
    seq: Count;
    data: Count;
    fetch_set: SetId;
    allocating: boolean;
  end;

  ParkItem: record
    line: LineId;
    seq: Count;
  end;

  ReadRequest: record
    line: LineId;
    entry: EntryId;
  end;
  ReadData: record
    entry: EntryId;
    failed: boolean;
    data: Count;
  end;
  WriteRequest: record
    line: LineId;
    entry: EntryId;
    data: Count;
  end;
  WriteResponse: record
    entry: EntryId;
    failed: boolean;
  end;

var
  -- sender and ingress buffer
  updates_sent: 0..MAX_UPDATES;
  barriers_sent: 0..MAX_BARRIERS;
  sent: array [LineId] of Count;
  ingress: array [0..INGRESS_DEPTH-1] of Packet;
  ingress_count: 0..INGRESS_DEPTH;

  -- top: reservations, barrier, configuration
  top_free_entries: 0..NUM_ENTRIES;
  entries_reserved: 0..NUM_ENTRIES;
  top_free_slots: 0..NUM_SLOTS;
  slots_reserved: 0..NUM_SLOTS;
  outstanding: 0..MAX_UPDATES;
  barrier_active: boolean;
  barrier_commit: boolean;
  active_set: SetId;
  launched: array [LineId] of Count;

  -- park unit
  delivered: array [EntryId] of boolean;
  park_list: array [EntryId] of array [0..NUM_SLOTS-1] of ParkItem;
  park_count: array [EntryId] of 0..NUM_SLOTS;

  -- slice streams and pipeline
  in_queue: array [0..IN_DEPTH-1] of InItem;
  in_count: 0..IN_DEPTH;
  pipe: array [0..PIPE_DEPTH-1] of PipeItem;
  pipe_count: 0..PIPE_DEPTH;
  out_queue: array [0..OUT_DEPTH-1] of OutItem;
  out_count: 0..OUT_DEPTH;

  -- line table and line buffer
  state: array [EntryId] of EntryState;
  line_of: array [EntryId] of LineId;
  write_pending: array [EntryId] of boolean;
  parked: array [EntryId] of 0..NUM_SLOTS;
  in_flight: array [EntryId] of 0..PIPE_DEPTH;
  fill_wanted: array [EntryId] of boolean;
  line_data: array [EntryId] of Count;
  fetch_set: array [EntryId] of SetId;

  -- slice flush
  flushing: boolean;
  flush_error: boolean;
  flush_done: boolean;
  older_writes: 0..NUM_ENTRIES;

  -- host port and memory
  read_queue: array [0..READ_DEPTH-1] of ReadRequest;
  read_count: 0..READ_DEPTH;
  read_data_queue: array [0..READ_DATA_DEPTH-1] of ReadData;
  read_data_count: 0..READ_DATA_DEPTH;
  write_queue: array [0..WRITE_DEPTH-1] of WriteRequest;
  write_count: 0..WRITE_DEPTH;
  response_queue: array [0..WRITE_RESPONSE_DEPTH-1] of WriteResponse;
  response_count: 0..WRITE_RESPONSE_DEPTH;
  memory: array [LineId] of Count;
  host_errors: 0..MAX_HOST_ERRORS;

  -- reference results
  applied: array [LineId] of Count;
  completed: array [LineId] of Count;
  undefined_in_memory: array [LineId] of boolean;
  reached_before_close: array [EntryId] of Count;

-- QUEUE HELPERS

procedure push_in(item: InItem);
begin
  assert in_count < IN_DEPTH "in stream overflow";
  in_queue[in_count] := item;
  in_count := in_count + 1;
end;

procedure pop_in();
var shift: 0..IN_DEPTH;
begin
  shift := 0;
  while shift + 1 < in_count do
    in_queue[shift] := in_queue[shift + 1];
    shift := shift + 1;
  end;
  in_count := in_count - 1;
  undefine in_queue[in_count];
end;

procedure push_pipe(kind: PipeKind; entry: EntryId; line: LineId; seq: Count; replayed: boolean);
begin
  assert pipe_count < PIPE_DEPTH "pipeline overflow";
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].entry := entry;
  pipe[pipe_count].line := line;
  if kind = PIPE_WRITEBACK then
    undefine pipe[pipe_count].seq;
  else
    pipe[pipe_count].seq := seq;
  endif;
  if kind = PIPE_FAILED then
    pipe[pipe_count].replayed := replayed;
  else
    undefine pipe[pipe_count].replayed;
  endif;
  pipe_count := pipe_count + 1;
end;

procedure pop_pipe();
var shift: 0..PIPE_DEPTH;
begin
  shift := 0;
  while shift + 1 < pipe_count do
    pipe[shift] := pipe[shift + 1];
    shift := shift + 1;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure push_out(item: OutItem);
begin
  assert out_count < OUT_DEPTH "out stream overflow";
  out_queue[out_count] := item;
  out_count := out_count + 1;
end;

procedure pop_out();
var shift: 0..OUT_DEPTH;
begin
  shift := 0;
  while shift + 1 < out_count do
    out_queue[shift] := out_queue[shift + 1];
    shift := shift + 1;
  end;
  out_count := out_count - 1;
  undefine out_queue[out_count];
end;

procedure pop_ingress();
var shift: 0..INGRESS_DEPTH;
begin
  shift := 0;
  while shift + 1 < ingress_count do
    ingress[shift] := ingress[shift + 1];
    shift := shift + 1;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
end;

-- TABLE HELPERS

function free_entries(): 0..NUM_ENTRIES;
var n: 0..NUM_ENTRIES;
begin
  n := 0;
  for e: EntryId do
    if state[e] = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pending_writes(): 0..NUM_ENTRIES;
var n: 0..NUM_ENTRIES;
begin
  n := 0;
  for e: EntryId do
    if write_pending[e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A failed entry closes when its last parked update replays. From then on a
-- new update to its line misses and reads the line again.
function in_lookup(e: EntryId): boolean;
begin
  switch state[e]
  case FREE:
    return false;
  case FAILED:
    return FAILED_ENTRY_LOOKUP = 0 | (FAILED_ENTRY_LOOKUP = 2 & parked[e] > 0);
  else
    return true;
  endswitch;
end;

function line_hits(line: LineId): boolean;
begin
  return exists e: EntryId do in_lookup(e) & line_of[e] = line endexists;
end;

function replays_owed(): boolean;
begin
  if NEW_WAITS_FOR_REPLAYS = 0 then
    return false;
  endif;
  for e: EntryId do
    if delivered[e] & park_count[e] > 0 then
      return true;
    endif;
  endfor;
  if NEW_WAITS_FOR_REPLAYS = 2 & out_count > 0 then
    if out_queue[0].kind = OUT_PARK & delivered[out_queue[0].entry] then
      return true;
    endif;
  endif;
  return false;
end;

function reached_slice(line: LineId): Count;
var n: Count;
begin
  n := launched[line];
  for i := 0 to IN_DEPTH - 1 do
    if i < in_count then
      if in_queue[i].kind = IN_NEW & in_queue[i].line = line then
        n := n - 1;
      endif;
    endif;
  endfor;
  return n;
end;

function idle(e: EntryId): boolean;
begin
  return in_flight[e] = 0 & parked[e] = 0;
end;

procedure free_entry(e: EntryId);
begin
  state[e] := FREE;
  undefine line_of[e];
  undefine line_data[e];
  undefine fetch_set[e];
  write_pending[e] := false;
  parked[e] := 0;
  in_flight[e] := 0;
  fill_wanted[e] := false;
  undefine reached_before_close[e];
  top_free_entries := top_free_entries + 1;
  if DELIVERED_CLEARED_BY = 2 then
    delivered[e] := false;
  endif;
end;

procedure complete(line: LineId; seq: Count);
begin
  assert seq = completed[line] "update record out of order or repeated";
  completed[line] := completed[line] + 1;
  outstanding := outstanding - 1;
end;

procedure park(e: EntryId; line: LineId; seq: Count; allocating: boolean);
var item: OutItem;
begin
  item.kind := OUT_PARK;
  item.allocating := allocating;
  item.entry := e;
  item.line := line;
  item.seq := seq;
  undefine item.data;
  undefine item.fetch_set;
  push_out(item);
  assert parked[e] < NUM_SLOTS "parked count overflow";
  parked[e] := parked[e] + 1;
  assert top_free_slots > 0 "park without a free slot";
  top_free_slots := top_free_slots - 1;
end;

-- SENDER

ruleset l: LineId do
  rule "send update"
    updates_sent < MAX_UPDATES & ingress_count < INGRESS_DEPTH
  ==>
  begin
    ingress[ingress_count].kind := PACKET_UPDATE;
    ingress[ingress_count].line := l;
    ingress[ingress_count].seq := sent[l];
    ingress_count := ingress_count + 1;
    sent[l] := sent[l] + 1;
    updates_sent := updates_sent + 1;
  end;
end;

ruleset commit: boolean do
  rule "send barrier"
    barriers_sent < MAX_BARRIERS & ingress_count < INGRESS_DEPTH
  ==>
  begin
    ingress[ingress_count].kind := (commit ? PACKET_COMMIT : PACKET_FLUSH);
    undefine ingress[ingress_count].line;
    undefine ingress[ingress_count].seq;
    ingress_count := ingress_count + 1;
    barriers_sent := barriers_sent + 1;
  end;
end;

-- TOP DISPATCH

rule "launch update"
  ingress_count > 0 & ingress[0].kind = PACKET_UPDATE & !barrier_active
  & in_count < IN_DEPTH
  & (!RESERVE_ENTRY_AT_LAUNCH | top_free_entries > entries_reserved)
  & top_free_slots > slots_reserved
  & !replays_owed()
==>
var item: InItem;
begin
  item.kind := IN_NEW;
  item.line := ingress[0].line;
  item.seq := ingress[0].seq;
  undefine item.entry;
  undefine item.failed;
  undefine item.data;
  undefine item.commit;
  push_in(item);
  entries_reserved := entries_reserved + 1;
  slots_reserved := slots_reserved + 1;
  outstanding := outstanding + 1;
  launched[item.line] := launched[item.line] + 1;
  pop_ingress();
end;

rule "start barrier"
  ingress_count > 0 & ingress[0].kind != PACKET_UPDATE & !barrier_active
  & outstanding = 0 & in_count < IN_DEPTH
==>
var item: InItem;
begin
  item.kind := IN_FLUSH;
  undefine item.line;
  undefine item.seq;
  undefine item.entry;
  undefine item.failed;
  undefine item.data;
  item.commit := ingress[0].kind = PACKET_COMMIT;
  push_in(item);
  barrier_active := true;
  barrier_commit := item.commit;
  pop_ingress();
end;

rule "post barrier record"
  barrier_active & flush_done
==>
begin
  for l: LineId do
    assert completed[l] = launched[l] "barrier record ahead of an earlier update";
    if !undefined_in_memory[l] then
      assert memory[l] = applied[l] "host memory differs from the sequential result at a barrier";
    endif;
  endfor;
  assert write_count = 0 & response_count = 0 & pending_writes() = 0
    "barrier record ahead of a write-back";
  if barrier_commit then
    active_set := 1 - active_set;
  endif;
  flush_done := false;
  barrier_active := false;
  undefine barrier_commit;
end;

-- HOST PORT

ruleset e: EntryId do
  rule "issue fill read"
    fill_wanted[e] & read_count < READ_DEPTH & read_count + read_data_count < READ_LIMIT
  ==>
  begin
    cover "line fetched again after its write-back" !undefined_in_memory[line_of[e]] & memory[line_of[e]] > 0;
    read_queue[read_count].line := line_of[e];
    read_queue[read_count].entry := e;
    read_count := read_count + 1;
    fill_wanted[e] := false;
    fetch_set[e] := active_set;
    if DELIVERED_CLEARED_BY = 0 then
      delivered[e] := false;
    endif;
  end;
end;

ruleset failed: boolean do
  rule "host answers read"
    read_count > 0 & read_data_count < READ_DATA_DEPTH
    & (!failed | host_errors < MAX_HOST_ERRORS)
  ==>
  var
    request: ReadRequest;
    shift: 0..READ_DEPTH;
  begin
    request := read_queue[0];
    shift := 0;
    while shift + 1 < read_count do
      read_queue[shift] := read_queue[shift + 1];
      shift := shift + 1;
    end;
    read_count := read_count - 1;
    undefine read_queue[read_count];

    read_data_queue[read_data_count].entry := request.entry;
    read_data_queue[read_data_count].failed := failed;
    if failed | undefined_in_memory[request.line] then
      undefine read_data_queue[read_data_count].data;
    else
      read_data_queue[read_data_count].data := memory[request.line];
    endif;
    read_data_count := read_data_count + 1;
    if failed then
      host_errors := host_errors + 1;
    endif;
  end;

  rule "host answers write"
    write_count > 0 & response_count < WRITE_RESPONSE_DEPTH
    & (!failed | host_errors < MAX_HOST_ERRORS)
  ==>
  var
    request: WriteRequest;
    shift: 0..WRITE_DEPTH;
  begin
    request := write_queue[0];
    shift := 0;
    while shift + 1 < write_count do
      write_queue[shift] := write_queue[shift + 1];
      shift := shift + 1;
    end;
    write_count := write_count - 1;
    undefine write_queue[write_count];

    if failed then
      cover "write-back error" true;
      undefined_in_memory[request.line] := true;
      undefine memory[request.line];
      host_errors := host_errors + 1;
    elsif !undefined_in_memory[request.line] then
      memory[request.line] := request.data;
    endif;
    response_queue[response_count].entry := request.entry;
    response_queue[response_count].failed := failed;
    response_count := response_count + 1;
  end;
end;

rule "deliver fill"
  read_data_count > 0 & in_count < IN_DEPTH
==>
var
  item: InItem;
  shift: 0..READ_DATA_DEPTH;
begin
  item.kind := IN_FILL;
  undefine item.line;
  undefine item.seq;
  item.entry := read_data_queue[0].entry;
  item.failed := read_data_queue[0].failed;
  if isundefined(read_data_queue[0].data) then
    undefine item.data;
  else
    item.data := read_data_queue[0].data;
  endif;
  undefine item.commit;
  push_in(item);
  delivered[item.entry] := true;
  shift := 0;
  while shift + 1 < read_data_count do
    read_data_queue[shift] := read_data_queue[shift + 1];
    shift := shift + 1;
  end;
  read_data_count := read_data_count - 1;
  undefine read_data_queue[read_data_count];
end;

rule "issue write-back"
  out_count > 0 & out_queue[0].kind = OUT_WRITEBACK & write_count < WRITE_DEPTH
==>
begin
  assert out_queue[0].fetch_set = active_set "line written back under another register set than it was fetched";
  write_queue[write_count].line := out_queue[0].line;
  write_queue[write_count].entry := out_queue[0].entry;
  if isundefined(out_queue[0].data) then
    undefine write_queue[write_count].data;
  else
    write_queue[write_count].data := out_queue[0].data;
  endif;
  write_count := write_count + 1;
  pop_out();
end;

rule "deliver write response"
  response_count > 0
==>
var
  e: EntryId;
  shift: 0..WRITE_RESPONSE_DEPTH;
begin
  e := response_queue[0].entry;
  if !write_pending[e] then
    error "write response for an entry with no write pending";
  endif;
  write_pending[e] := false;
  if older_writes > 0 then
    older_writes := older_writes - 1;
  endif;
  if flushing & response_queue[0].failed then
    flush_error := true;
  endif;
  shift := 0;
  while shift + 1 < response_count do
    response_queue[shift] := response_queue[shift + 1];
    shift := shift + 1;
  end;
  response_count := response_count - 1;
  undefine response_queue[response_count];
end;

-- PARK UNIT

rule "link parked update"
  out_count > 0 & out_queue[0].kind = OUT_PARK
==>
var e: EntryId;
begin
  e := out_queue[0].entry;
  if park_count[e] >= NUM_SLOTS then
    error "park list overflow";
  endif;
  if DELIVERED_CLEARED_BY = 1 & out_queue[0].allocating then
    delivered[e] := false;
  endif;
  park_list[e][park_count[e]].line := out_queue[0].line;
  park_list[e][park_count[e]].seq := out_queue[0].seq;
  park_count[e] := park_count[e] + 1;
  pop_out();
end;

ruleset e: EntryId do
  rule "replay parked update"
    delivered[e] & park_count[e] > 0 & in_count < IN_DEPTH
  ==>
  var
    item: InItem;
    shift: 0..NUM_SLOTS;
  begin
    item.kind := IN_REPLAY;
    item.line := park_list[e][0].line;
    item.seq := park_list[e][0].seq;
    item.entry := e;
    undefine item.failed;
    undefine item.data;
    undefine item.commit;
    push_in(item);
    shift := 0;
    while shift + 1 < park_count[e] do
      park_list[e][shift] := park_list[e][shift + 1];
      shift := shift + 1;
    end;
    park_count[e] := park_count[e] - 1;
    undefine park_list[e][park_count[e]];
    top_free_slots := top_free_slots + 1;
  end;
end;

-- SLICE S1

rule "S1 new update"
  in_count > 0 & in_queue[0].kind = IN_NEW & pipe_count < PIPE_DEPTH & out_count < OUT_DEPTH
  & (FILL_REQUEST_QUEUED | read_count + read_data_count < READ_LIMIT | line_hits(in_queue[0].line))
==>
var
  line: LineId;
  seq: Count;
  hit: boolean;
  e: EntryId;
begin
  line := in_queue[0].line;
  seq := in_queue[0].seq;
  hit := false;
  for f: EntryId do
    if in_lookup(f) then
      if line_of[f] = line then
        hit := true;
        e := f;
      endif;
    endif;
  endfor;

  entries_reserved := entries_reserved - 1;
  slots_reserved := slots_reserved - 1;

  if hit then
    cover "update hits a line being written back" write_pending[e] & state[e] != FILLING;
    cover "update parks behind parked updates on a resident line" parked[e] > 0 & state[e] = CLEAN;
    cover "update parks on a failed entry" state[e] = FAILED & parked[e] > 0;
    if state[e] = FILLING | (PARK_BEHIND_PARKED & parked[e] > 0) then
      park(e, line, seq, false);
    elsif state[e] = FAILED then
      push_pipe(PIPE_FAILED, e, line, seq, false);
      in_flight[e] := in_flight[e] + 1;
    else
      push_pipe(PIPE_UPDATE, e, line, seq, false);
      in_flight[e] := in_flight[e] + 1;
      state[e] := DIRTY;
    endif;
  else
    cover "update misses a line whose failed entry has closed"
      exists f: EntryId do state[f] = FAILED & line_of[f] = line endexists;
    if free_entries() = 0 then
      error "miss at S1 with no free entry";
    endif;
    for f: EntryId do
      if state[f] = FREE then
        e := f;
      endif;
    endfor;
    state[e] := FILLING;
    line_of[e] := line;
    write_pending[e] := false;
    fill_wanted[e] := true;
    top_free_entries := top_free_entries - 1;
    park(e, line, seq, true);
  endif;
  pop_in();
end;

rule "S1 fill"
  in_count > 0 & in_queue[0].kind = IN_FILL
==>
var e: EntryId;
begin
  e := in_queue[0].entry;
  if state[e] != FILLING then
    error "fill for an entry that is not filling";
  endif;
  if in_queue[0].failed then
    cover "fill error with two updates parked" parked[e] = 2;
    state[e] := FAILED;
    undefine line_data[e];
  else
    state[e] := CLEAN;
    if isundefined(in_queue[0].data) then
      undefine line_data[e];
    else
      line_data[e] := in_queue[0].data;
    endif;
  endif;
  pop_in();
end;

rule "S1 replay"
  in_count > 0 & in_queue[0].kind = IN_REPLAY & pipe_count < PIPE_DEPTH
==>
var e: EntryId;
begin
  e := in_queue[0].entry;
  if state[e] != CLEAN & state[e] != DIRTY & state[e] != FAILED then
    error "replay for an entry that is neither resident nor failed";
  endif;
  if line_of[e] != in_queue[0].line then
    error "replay for an entry that holds another line";
  endif;
  if parked[e] = 0 then
    error "replay for an entry with no parked update";
  endif;
  parked[e] := parked[e] - 1;
  if state[e] = FAILED then
    push_pipe(PIPE_FAILED, e, in_queue[0].line, in_queue[0].seq, true);
    if parked[e] = 0 then
      reached_before_close[e] := reached_slice(line_of[e]);
    endif;
  else
    push_pipe(PIPE_UPDATE, e, in_queue[0].line, in_queue[0].seq, false);
    state[e] := DIRTY;
  endif;
  in_flight[e] := in_flight[e] + 1;
  pop_in();
end;

rule "S1 flush"
  in_count > 0 & in_queue[0].kind = IN_FLUSH
==>
begin
  if flushing | flush_done then
    error "flush while a flush is in progress";
  endif;
  for i := 0 to PIPE_DEPTH - 1 do
    if i < pipe_count then
      if pipe[i].kind != PIPE_WRITEBACK then
        error "flush with updates in the pipeline";
      endif;
    endif;
  endfor;
  flushing := true;
  flush_error := false;
  older_writes := pending_writes();
  cover "flush arrives with a write-back pending" older_writes > 0;
  pop_in();
end;

-- Write-back reads take the S1 slot of a row stream. A flush writes back every
-- dirty line. Eviction runs with the watermark at one, its tightest value, and
-- an idle write-back may pick any dirty line.
ruleset e: EntryId do
  rule "S1 write-back read"
    state[e] = DIRTY & (!SECOND_WRITE_WAITS | !write_pending[e]) & pipe_count < PIPE_DEPTH
  ==>
  begin
    state[e] := CLEAN;
    write_pending[e] := true;
    push_pipe(PIPE_WRITEBACK, e, line_of[e], 0, false);
  end;

  rule "S1 free clean line"
    state[e] = CLEAN & idle(e) & (!FREE_NEEDS_NO_PENDING_WRITE | !write_pending[e])
    & free_entries() = 0
  ==>
  begin
    free_entry(e);
  end;
end;

rule "slice flush finished"
  flushing & !exists e: EntryId do state[e] = DIRTY endexists
  & (FLUSH_WAITS_FOR_ALL_WRITES ? pending_writes() = 0 : pending_writes() <= older_writes)
==>
begin
  if BARRIER_FREES_LINES then
    for e: EntryId do
      if state[e] = CLEAN then
        if !idle(e) | write_pending[e] then
          error "barrier found a busy line";
        endif;
        cover "barrier frees a resident line" true;
        free_entry(e);
      endif;
    endfor;
  endif;
  flushing := false;
  flush_done := true;
  older_writes := 0;
end;

-- SLICE W

rule "W stage"
  pipe_count > 0 & (pipe[0].kind != PIPE_WRITEBACK | out_count < OUT_DEPTH)
==>
var
  item: PipeItem;
  out: OutItem;
  e: EntryId;
begin
  item := pipe[0];
  e := item.entry;
  switch item.kind
  case PIPE_UPDATE:
    if state[e] != CLEAN & state[e] != DIRTY then
      error "update leaves the pipeline on a line that is not resident";
    endif;
    if line_of[e] != item.line then
      error "update applied to another line";
    endif;
    if !undefined_in_memory[item.line] then
      assert line_data[e] = applied[item.line] "update did not see its predecessor";
      line_data[e] := line_data[e] + 1;
    endif;
    applied[item.line] := applied[item.line] + 1;
    complete(item.line, item.seq);
    in_flight[e] := in_flight[e] - 1;
  case PIPE_FAILED:
    assert isundefined(reached_before_close[e]) | item.seq < reached_before_close[e]
      "update that reached the slice after its failed entry closed completed with status 3";
    assert item.replayed "status 3 for an update that did not park on the failed entry";
    complete(item.line, item.seq);
    in_flight[e] := in_flight[e] - 1;
    if state[e] = FAILED & idle(e) then
      free_entry(e);
    endif;
  case PIPE_WRITEBACK:
    if state[e] != CLEAN & state[e] != DIRTY then
      error "write-back of a line that is not resident";
    endif;
    out.kind := OUT_WRITEBACK;
    out.entry := e;
    out.line := line_of[e];
    undefine out.seq;
    if isundefined(line_data[e]) then
      undefine out.data;
    else
      out.data := line_data[e];
    endif;
    out.fetch_set := fetch_set[e];
    undefine out.allocating;
    push_out(out);
  endswitch;
  pop_pipe();
end;

-- QUIESCENCE

rule "all packets served"
  updates_sent = MAX_UPDATES & barriers_sent = MAX_BARRIERS & ingress_count = 0
  & outstanding = 0 & !barrier_active
==>
begin
end;

startstate
begin
  updates_sent := 0;
  barriers_sent := 0;
  ingress_count := 0;
  undefine ingress;
  top_free_entries := NUM_ENTRIES;
  entries_reserved := 0;
  top_free_slots := NUM_SLOTS;
  slots_reserved := 0;
  outstanding := 0;
  barrier_active := false;
  undefine barrier_commit;
  active_set := 0;
  in_count := 0;
  undefine in_queue;
  pipe_count := 0;
  undefine pipe;
  out_count := 0;
  undefine out_queue;
  read_count := 0;
  undefine read_queue;
  read_data_count := 0;
  undefine read_data_queue;
  write_count := 0;
  undefine write_queue;
  response_count := 0;
  undefine response_queue;
  host_errors := 0;
  flushing := false;
  flush_error := false;
  flush_done := false;
  older_writes := 0;
  for l: LineId do
    sent[l] := 0;
    launched[l] := 0;
    memory[l] := 0;
    applied[l] := 0;
    completed[l] := 0;
    undefined_in_memory[l] := false;
  endfor;
  for e: EntryId do
    state[e] := FREE;
    undefine line_of[e];
    undefine line_data[e];
    undefine fetch_set[e];
    write_pending[e] := false;
    parked[e] := 0;
    in_flight[e] := 0;
    fill_wanted[e] := false;
    delivered[e] := false;
    park_count[e] := 0;
    undefine park_list[e];
    undefine reached_before_close[e];
  endfor;
end;

-- PROPERTIES

invariant "one entry per line in the lookup"
  forall a: EntryId do forall b: EntryId do
    (a != b & in_lookup(a) & in_lookup(b)) -> line_of[a] != line_of[b]
  endforall endforall;

invariant "top free-entry count matches the table"
  top_free_entries = free_entries();

invariant "a failed entry is freed once its replays are done"
  forall e: EntryId do
    state[e] = FAILED -> !idle(e)
  endforall;

invariant "failed and free entries hold no pending write"
  forall e: EntryId do
    (state[e] = FAILED | state[e] = FREE) -> !write_pending[e]
  endforall;

liveness "every packet is eventually served"
  updates_sent = MAX_UPDATES & barriers_sent = MAX_BARRIERS & ingress_count = 0
  & outstanding = 0 & !barrier_active;
