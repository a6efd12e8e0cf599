-- Shale-LDC messages between the tag pipeline, the top and one partition

const
  LINE_COUNT: 2;
  INGRESS_LINES: 2;
  BUFFER_ENTRIES: 3;
  RESTORE_RESERVE: 1;
  BUFFER_CREDITS: BUFFER_ENTRIES - RESTORE_RESERVE;
  READ_QUEUE_ENTRIES: 2;
  CORRECTED_LINES: 1;
  DECLINE_THRESHOLD: 3;

  -- ordering rules
  -- broken.sh flips one of these at a time to show the check that catches it.
  WRITE_HOLD: true;
  READ_HOLD_HEADER: true;
  READ_HOLD_BUS: true;
  SAME_CYCLE_READ_FIRST: true;
  MISSED_READ_BLOCKS_DRAIN: true;
  RESTORE_EXEMPT: true;
  SUPERSEDE_FROM_ARRIVAL: true;
  RESTORE_COVERS_UNREAD: true;
  RETIRE_FREES_PINNED: false;
  RETIRE_FREES_STAGED: false;
  MERGE_INTO_RESTORE: false;
  RETIRE_RETURNS_CREDIT: true;
  FREE_PINNED_AT_COMMAND: false;
  DECLINED_DROPPED: true;
  DECLINE_RETURNS_CREDIT: true;
  SCRUB_HIT_RETURNS_CREDIT: true;

type
  line_t: scalarset(LINE_COUNT);
  entry_t: scalarset(BUFFER_ENTRIES);
  read_slot_t: scalarset(READ_QUEUE_ENTRIES);
  hold_count_t: 0..2;

  -- Only one write in a run carries 1, so a read that returns the wrong
  -- write's data is caught in the run that marks either of the two writes.
  value_t: 0..1;

  write_t: record
    line: line_t;
    value: value_t;
    held: hold_count_t;
  end;

  -- expect is the latest write accepted before the read, undefined for a scrub
  request_t: record
    line: line_t;
    scrub: boolean;
    expect: value_t;
  end;

  header_t: record
    valid: boolean;
    declined: boolean;
    write: write_t;
  end;

  entry_state_t: record
    valid: boolean;
    line: line_t;
    value: value_t;
    newest: boolean;
    restore: boolean;
    staged: boolean;
    written: boolean;
    pins: 0..READ_QUEUE_ENTRIES;
  end;

  -- A clean MRAM read completes when it issues, so issued means corrected.
  read_state_t: record
    valid: boolean;
    request: request_t;
    hit: boolean;
    entry: entry_t;
    issued: boolean;
    superseded: boolean;
    covered: boolean;
    data: value_t;
  end;

  staging_t: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    value: value_t;
  end;

var
  -- tag pipeline
  quiet: boolean;
  marked_sent: boolean;
  latest: array [line_t] of value_t;
  restore_owed: array [line_t] of boolean;
  tp_credits: 0..INGRESS_LINES;

  -- ingress queue
  header: header_t;
  queue: array [0..INGRESS_LINES - 1] of write_t;
  queue_count: 0..INGRESS_LINES;
  buffer_credits: 0..BUFFER_CREDITS;

  -- write bus, one line at a time
  bus_valid: boolean;
  bus: write_t;

  -- request router
  router_valid: boolean;
  router: request_t;
  read_credits: 0..READ_QUEUE_ENTRIES;
  read_path_valid: boolean;
  read_path: request_t;

  -- partition
  entries: array [entry_t] of entry_state_t;
  reads: array [read_slot_t] of read_state_t;
  staging: staging_t;
  mram: array [line_t] of value_t;


-- credits

-- Credit returns are taken at once. A late return only makes the top more
-- careful, so it can hide no overflow.
procedure return_ingress_credit();
begin
  if tp_credits = INGRESS_LINES then
    error "ingress credit returned beyond 16";
  end;
  tp_credits := tp_credits + 1;
end;

procedure return_buffer_credit();
begin
  if buffer_credits = BUFFER_CREDITS then
    error "write-buffer credit returned beyond 60";
  end;
  buffer_credits := buffer_credits + 1;
end;

procedure return_read_credit();
begin
  if read_credits = READ_QUEUE_ENTRIES then
    error "read-queue credit returned beyond 16";
  end;
  read_credits := read_credits + 1;
end;

-- write buffer

function write_entries(): 0..BUFFER_ENTRIES;
var count: 0..BUFFER_ENTRIES;
begin
  count := 0;
  for i: entry_t do
    if entries[i].valid & !entries[i].restore then
      count := count + 1;
    end;
  end;
  return count;
end;

function restore_entries(): 0..BUFFER_ENTRIES;
var count: 0..BUFFER_ENTRIES;
begin
  count := 0;
  for i: entry_t do
    if entries[i].valid & entries[i].restore then
      count := count + 1;
    end;
  end;
  return count;
end;

function has_newest(line: line_t): boolean;
begin
  return exists i: entry_t do
    entries[i].valid & entries[i].line = line & entries[i].newest
  end;
end;

procedure clear_entry(i: entry_t);
begin
  undefine entries[i];
  entries[i].valid := false;
end;

-- An entry is freed once no read is pinned to it and it is either
-- superseded and not staged, or written to MRAM.
procedure release(i: entry_t);
begin
  if entries[i].valid & entries[i].pins = 0
     & (entries[i].written | (!entries[i].newest & !entries[i].staged)) then
    if !entries[i].restore & (entries[i].written | RETIRE_RETURNS_CREDIT) then
      return_buffer_credit();
    end;
    clear_entry(i);
  end;
end;

-- A write retires the newest entry of its line.
procedure retire(i: entry_t);
begin
  entries[i].newest := false;
  if (RETIRE_FREES_PINNED & entries[i].pins > 0 & !entries[i].staged)
     | (RETIRE_FREES_STAGED & entries[i].staged & entries[i].pins = 0) then
    if !entries[i].restore then
      return_buffer_credit();
    end;
    clear_entry(i);
  else
    release(i);
  end;
end;

procedure allocate(line: line_t; value: value_t; restore: boolean);
var done: boolean;
begin
  done := false;
  for i: entry_t do
    if !done & !entries[i].valid then
      entries[i].valid := true;
      entries[i].line := line;
      entries[i].value := value;
      entries[i].newest := true;
      entries[i].restore := restore;
      entries[i].staged := false;
      entries[i].written := false;
      entries[i].pins := 0;
      done := true;
    end;
  end;
  if !done then
    error "write buffer overflow";
  end;
end;

-- holds

-- Tag-pipeline reads of a line in the router or on their way to the CAM,
-- which reach the CAM in this order. Scrub reads hold no write.
function reads_in_flight(line: line_t): hold_count_t;
var count: hold_count_t;
begin
  count := 0;
  if read_path_valid & !read_path.scrub & read_path.line = line then
    count := count + 1;
  end;
  if router_valid & !router.scrub & router.line = line then
    count := count + 1;
  end;
  return count;
end;

-- A write accepted before the router's read is held behind fewer reads than
-- there are ahead of the router's read.
function read_held(): boolean;
var ahead: hold_count_t;
begin
  -- A scrub passes every write: a write that reaches the CAM after it drops
  -- its restore.
  if router.scrub then
    return false;
  end;
  ahead := reads_in_flight(router.line) - 1;
  if READ_HOLD_HEADER & header.valid & !header.declined then
    if header.write.line = router.line & header.write.held <= ahead then
      return true;
    end;
  end;
  for q: 0..INGRESS_LINES - 1 do
    if q < queue_count then
      if queue[q].line = router.line & queue[q].held <= ahead then
        return true;
      end;
    end;
  end;
  if READ_HOLD_BUS & bus_valid then
    if bus.line = router.line then
      return true;
    end;
  end;
  return false;
end;

procedure release_write_holds(line: line_t);
begin
  if header.valid then
    if header.write.line = line & header.write.held > 0 then
      header.write.held := header.write.held - 1;
    end;
  end;
  for q: 0..INGRESS_LINES - 1 do
    if q < queue_count then
      if queue[q].line = line & queue[q].held > 0 then
        queue[q].held := queue[q].held - 1;
      end;
    end;
  end;
end;

-- tag pipeline and ingress queue

procedure accept_beat0(line: line_t; value: value_t; earlier_reads: hold_count_t);
begin
  tp_credits := tp_credits - 1;
  marked_sent := marked_sent | value = 1;
  header.valid := true;
  header.write.line := line;
  header.write.value := value;
  if WRITE_HOLD then
    header.write.held := earlier_reads;
  else
    header.write.held := 0;
  end;
  if queue_count + (BUFFER_CREDITS - buffer_credits) >= DECLINE_THRESHOLD then
    header.declined := true;
    if DECLINED_DROPPED & DECLINE_RETURNS_CREDIT then
      return_ingress_credit();
    end;
  else
    header.declined := false;
    latest[line] := value;
  end;
end;

procedure accept_read(line: line_t; scrub: boolean);
begin
  router_valid := true;
  router.line := line;
  router.scrub := scrub;
  if scrub then
    undefine router.expect;
  else
    router.expect := latest[line];
  end;
end;

ruleset line: line_t; value: value_t do
  rule "write beat 0"
    !quiet & !header.valid & tp_credits > 0 & (value = 0 | !marked_sent)
  ==>
  begin
    accept_beat0(line, value, reads_in_flight(line));
  end;
end;

-- A read and a write's beat 0 in the same cycle: the read is ordered first.
ruleset read_line: line_t; line: line_t; value: value_t do
  rule "read and write beat 0 together"
    !quiet & !header.valid & tp_credits > 0 & !router_valid & (value = 0 | !marked_sent)
  ==>
  var earlier_reads: hold_count_t;
  begin
    earlier_reads := reads_in_flight(line);
    accept_read(read_line, false);
    if SAME_CYCLE_READ_FIRST then
      earlier_reads := reads_in_flight(line);
    end;
    accept_beat0(line, value, earlier_reads);
  end;
end;

-- The write response leaves with beat 1, declined or not.
rule "write beat 1"
  header.valid
==>
begin
  if !header.declined | !DECLINED_DROPPED then
    if queue_count = INGRESS_LINES then
      error "ingress queue overflow";
    end;
    queue[queue_count] := header.write;
    queue_count := queue_count + 1;
  end;
  undefine header;
  header.valid := false;
end;

rule "ingress drain"
  queue_count > 0 & queue[0].held = 0 & buffer_credits > 0 & !bus_valid
==>
begin
  buffer_credits := buffer_credits - 1;
  bus_valid := true;
  bus := queue[0];
  for q: 0..INGRESS_LINES - 2 do
    queue[q] := queue[q + 1];
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  return_ingress_credit();
end;

-- request router

ruleset line: line_t do
  rule "read"
    !quiet & !router_valid
  ==>
  begin
    accept_read(line, false);
  end;

  rule "scrub read"
    !quiet & !router_valid
  ==>
  begin
    accept_read(line, true);
  end;
end;

rule "router send"
  router_valid & read_credits > 0 & !read_path_valid & !read_held()
==>
begin
  read_credits := read_credits - 1;
  read_path_valid := true;
  read_path := router;
  undefine router;
  router_valid := false;
end;

-- ordering point

rule "write reaches the CAM"
  bus_valid
==>
var
  write: write_t;
  merged: boolean;
begin
  write := bus;
  undefine bus;
  bus_valid := false;

  for r: read_slot_t do
    if reads[r].valid & !reads[r].hit then
      if reads[r].request.line = write.line & (reads[r].issued | SUPERSEDE_FROM_ARRIVAL) then
        reads[r].superseded := true;
      end;
    end;
  end;

  -- every write takes its own entry and retires the line's newest one
  merged := false;
  for i: entry_t do
    if entries[i].valid then
      if entries[i].line = write.line & entries[i].newest then
        if MERGE_INTO_RESTORE & entries[i].restore & !entries[i].staged & entries[i].pins = 0 then
          entries[i].value := write.value;
          return_buffer_credit();
          merged := true;
        else
          retire(i);
        end;
      end;
    end;
  end;
  if !merged then
    allocate(write.line, write.value, false);
  end;
end;

rule "read reaches the CAM"
  read_path_valid
==>
var
  request: request_t;
  found: boolean;
begin
  request := read_path;
  undefine read_path;
  read_path_valid := false;
  if !request.scrub then
    release_write_holds(request.line);
  end;

  if request.scrub & has_newest(request.line) then
    if SCRUB_HIT_RETURNS_CREDIT then
      return_read_credit();
    end;
  else
    found := false;
    for r: read_slot_t do
      if !found & !reads[r].valid then
        found := true;
        reads[r].valid := true;
        reads[r].request := request;
        reads[r].issued := false;
        reads[r].hit := false;
        for i: entry_t do
          if entries[i].valid then
            if entries[i].line = request.line & entries[i].newest then
              reads[r].hit := true;
              reads[r].entry := i;
              entries[i].pins := entries[i].pins + 1;
            end;
          end;
        end;
        if reads[r].hit then
          undefine reads[r].superseded;
          undefine reads[r].covered;
        else
          reads[r].superseded := false;
          reads[r].covered := false;
        end;
      end;
    end;
    if !found then
      error "read queue overflow";
    end;
  end;
end;

-- forwarding

procedure finish_read(r: read_slot_t);
begin
  undefine reads[r];
  reads[r].valid := false;
  return_read_credit();
end;

ruleset r: read_slot_t do
  rule "forward"
    reads[r].valid & reads[r].hit
  ==>
  var i: entry_t;
  begin
    i := reads[r].entry;
    if !entries[i].valid then
      error "forward from a freed entry";
    end;
    if entries[i].line != reads[r].request.line then
      error "forward from an entry of another line";
    end;
    if entries[i].value != reads[r].request.expect then
      error "read returned data other than the latest earlier write";
    end;
    entries[i].pins := entries[i].pins - 1;
    release(i);
    finish_read(r);
  end;
end;

-- MRAM reads and restores

function corrected_lines_in_use(): 0..READ_QUEUE_ENTRIES;
var count: 0..READ_QUEUE_ENTRIES;
begin
  count := 0;
  for r: read_slot_t do
    if reads[r].valid & !reads[r].hit then
      if reads[r].issued then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- An uncorrectable beat only drops the restore, as a clean read does, so the
-- model reads either clean or with a corrected beat.
ruleset r: read_slot_t; corrected: boolean do
  rule "read issue"
    reads[r].valid & !reads[r].hit & !reads[r].issued
    & corrected_lines_in_use() < CORRECTED_LINES
  ==>
  begin
    if !reads[r].request.scrub then
      if mram[reads[r].request.line] != reads[r].request.expect then
        error "read returned data other than the latest earlier write";
      end;
    end;
    if corrected then
      reads[r].issued := true;
      reads[r].data := mram[reads[r].request.line];
      undefine reads[r].request.expect;
      restore_owed[reads[r].request.line] := true;
      if reads[r].covered then
        reads[r].superseded := true;
      end;
      undefine reads[r].covered;
    else
      finish_read(r);
    end;
  end;
end;

ruleset r: read_slot_t do
  rule "restore"
    reads[r].valid & !reads[r].hit & reads[r].issued
    & (reads[r].superseded | restore_entries() < RESTORE_RESERVE)
  ==>
  begin
    if !reads[r].superseded then
      if has_newest(reads[r].request.line) then
        error "restore would replace a later write";
      end;
      allocate(reads[r].request.line, reads[r].data, true);
      -- Reads of the line that have read MRAM drop their own restores. The
      -- others are covered until the restore's write command.
      for k: read_slot_t do
        if reads[k].valid & !reads[k].hit & k != r then
          if reads[k].request.line = reads[r].request.line then
            if RESTORE_COVERS_UNREAD & !reads[k].issued then
              reads[k].covered := true;
            else
              reads[k].superseded := true;
            end;
          end;
        end;
      end;
    end;
    finish_read(r);
  end;
end;

-- draining

function older_missed_read(line: line_t): boolean;
begin
  return exists r: read_slot_t do
    reads[r].valid & !reads[r].hit & !reads[r].issued & reads[r].request.line = line
  end;
end;

ruleset i: entry_t do
  rule "stage"
    !staging.valid & entries[i].valid & entries[i].newest & entries[i].pins = 0
    & !entries[i].staged
    & (!MISSED_READ_BLOCKS_DRAIN | (entries[i].restore & RESTORE_EXEMPT)
       | !older_missed_read(entries[i].line))
  ==>
  begin
    entries[i].staged := true;
    staging.valid := true;
    staging.entry := i;
    staging.line := entries[i].line;
    staging.value := entries[i].value;
  end;
end;

rule "write command"
  staging.valid
==>
var i: entry_t;
begin
  i := staging.entry;
  if !entries[i].valid then
    error "staged entry freed before its write command";
  end;
  if entries[i].restore & mram[staging.line] != staging.value then
    error "restore overwrites a later write";
  end;
  mram[staging.line] := staging.value;
  restore_owed[staging.line] := false;
  for r: read_slot_t do
    if reads[r].valid & !reads[r].hit & !reads[r].issued then
      if reads[r].request.line = staging.line then
        reads[r].covered := false;
      end;
    end;
  end;
  entries[i].written := true;
  if FREE_PINNED_AT_COMMAND & entries[i].pins > 0 then
    if !entries[i].restore then
      return_buffer_credit();
    end;
    clear_entry(i);
  end;
  release(i);
  undefine staging;
  staging.valid := false;
end;

rule "quiesce"
  !quiet
==>
begin
  quiet := true;
end;

startstate
begin
  quiet := false;
  marked_sent := false;
  for l: line_t do
    latest[l] := 0;
    mram[l] := 0;
    restore_owed[l] := false;
  end;
  tp_credits := INGRESS_LINES;

  undefine header;
  header.valid := false;
  undefine queue;
  queue_count := 0;
  buffer_credits := BUFFER_CREDITS;
  undefine bus;
  bus_valid := false;

  undefine router;
  router_valid := false;
  read_credits := READ_QUEUE_ENTRIES;
  undefine read_path;
  read_path_valid := false;

  for i: entry_t do
    clear_entry(i);
  end;
  for r: read_slot_t do
    undefine reads[r];
    reads[r].valid := false;
  end;
  undefine staging;
  staging.valid := false;
end;

-- ownership

function reads_in_queue(): 0..READ_QUEUE_ENTRIES;
var count: 0..READ_QUEUE_ENTRIES;
begin
  count := 0;
  for r: read_slot_t do
    if reads[r].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function reads_pinned(i: entry_t): 0..READ_QUEUE_ENTRIES;
var count: 0..READ_QUEUE_ENTRIES;
begin
  count := 0;
  for r: read_slot_t do
    if reads[r].valid & reads[r].hit then
      if reads[r].entry = i then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "ingress credits conserved"
  tp_credits + queue_count
  + (header.valid & (!header.declined | !DECLINED_DROPPED) ? 1 : 0) = INGRESS_LINES;

invariant "write-buffer credits conserved"
  buffer_credits + (bus_valid ? 1 : 0) + write_entries() = BUFFER_CREDITS;

invariant "restores within the reserve"
  restore_entries() <= RESTORE_RESERVE;

invariant "read-queue credits conserved"
  read_credits + (read_path_valid ? 1 : 0) + reads_in_queue() = READ_QUEUE_ENTRIES;

invariant "corrected-line buffer within its size"
  corrected_lines_in_use() <= CORRECTED_LINES;

invariant "pins counted"
  forall i: entry_t do
    entries[i].valid -> entries[i].pins = reads_pinned(i)
  end;

-- data and deadlock

function drained(): boolean;
begin
  return !header.valid & queue_count = 0 & !bus_valid & !router_valid
    & !read_path_valid & !staging.valid
    & tp_credits = INGRESS_LINES & buffer_credits = BUFFER_CREDITS
    & read_credits = READ_QUEUE_ENTRIES
    & (forall i: entry_t do !entries[i].valid end)
    & (forall r: read_slot_t do !reads[r].valid end);
end;

invariant "drained MRAM holds the latest writes"
  drained() -> forall l: line_t do mram[l] = latest[l] end;

-- A corrected read marks its line until a write command of the line. A write
-- accepted after the read needs no exception, because it drains only after
-- every older missed read of its line has read MRAM.
invariant "drained MRAM holds every corrected line written back"
  drained() -> forall l: line_t do !restore_owed[l] end;

-- Every state has a quiet copy that takes no new requests. Quiet steps only
-- move requests on or retire them, so a quiet state that cannot drain ends
-- in one with no step, which the verifier reports. A drained quiet state
-- resumes.
rule "resume"
  quiet & drained()
==>
begin
  quiet := false;
end;

-- cases that must be reached

cover "read after a declined write of its line"
  router_valid & !router.scrub & header.valid & header.declined & header.write.line = router.line;

cover "restore in the buffer while an older read of its line waits"
  exists i: entry_t do
    entries[i].valid & entries[i].restore & older_missed_read(entries[i].line)
  end;

cover "read pinned to a staged entry"
  exists i: entry_t do
    entries[i].valid & entries[i].staged & entries[i].pins > 0
  end;

cover "write held behind an earlier read"
  exists q: 0..INGRESS_LINES - 1 do q < queue_count & queue[q].held > 0 end;

cover "read held behind a write on the bus"
  router_valid & read_credits > 0 & !read_path_valid & bus_valid & bus.line = router.line;
