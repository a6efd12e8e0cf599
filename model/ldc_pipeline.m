-- Shale-LDC partition pipeline, cycle by cycle, fed by the top's write bus and router

const
  LINE_COUNT: 2;
  INGRESS_LINES: 2;
  BUFFER_ENTRIES: 3;
  RESTORE_RESERVE: 1;
  BUFFER_CREDITS: BUFFER_ENTRIES - RESTORE_RESERVE;
  READ_QUEUE_ENTRIES: 2;
  DECLINE_THRESHOLD: 2;

  -- requests in one run, reads and scrubs counted together
  WRITE_BUDGET: 2;
  READ_BUDGET: 2;

  -- shortened times, in cycles
  READ_BUSY: 2;
  WRITE_BUSY: 3;
  READ_LATENCY: 2;

  -- top paths as built: a write reaches the CAM 4 cycles after it leaves
  -- the ingress queue, a read 2 cycles after it leaves the router
  BUS_STAGES: 3;
  HOLD_DELAY: 2;

  -- ordering rules
  -- broken.sh flips one of these at a time to show the check that catches it.
  DRAIN_WAITS_FOR_BEAT1: true;
  READ_HOLD_HEADER: true;
  SAME_CYCLE_WRITE_HELD: true;
  STAGED_AT_FIRST_READ: true;
  FREE_PINNED_AT_COMMAND: false;
  RESTORE_EXEMPT: true;
  RETIRE_FREES_PINNED: false;
  RESTORE_HELD_UNTIL_VISIBLE: true;
  RESTORE_COVERS_UNREAD: true;

type
  line_t: 0..LINE_COUNT - 1;
  beat_t: 0..1;
  entry_t: 0..BUFFER_ENTRIES - 1;
  read_slot_t: 0..READ_QUEUE_ENTRIES - 1;

  -- Only one write in a run carries 1, so a read that returns the wrong
  -- write's data is caught in the run that marks either of the two writes.
  value_t: 0..1;
  line_data_t: array [beat_t] of value_t;

  -- a write beat in a register; beat 0 carries the line and the line's data
  beat_reg_t: record
    valid: boolean;
    last: boolean;
    line: line_t;
    value: value_t;
    held: boolean;
  end;

  -- expect is the latest write accepted before the read, undefined for a scrub
  request_t: record
    valid: boolean;
    line: line_t;
    scrub: boolean;
    expect: value_t;
  end;

  header_t: record
    valid: boolean;
    line: line_t;
    value: value_t;
    declined: boolean;
    held: boolean;
  end;

  queued_t: record
    line: line_t;
    value: value_t;
    held: boolean;
  end;

  delay_t: record
    valid: boolean;
    line: line_t;
  end;

  entry_state_t: record
    valid: boolean;
    line: line_t;
    newest: boolean;
    restore: boolean;
    staged: boolean;
    written: boolean;
    pins: 0..READ_QUEUE_ENTRIES;
  end;

  read_phase_t: enum { READ_FREE, READ_HIT, READ_FORWARDING, READ_RETURNING,
                       READ_MISS, READ_BOUND, READ_ISSUED };
  read_state_t: record
    phase: read_phase_t;
    line: line_t;
    scrub: boolean;
    expect: value_t;
    entry: entry_t;
    superseded: boolean;
    covered: boolean;
    age: 0..READ_QUEUE_ENTRIES - 1;
  end;

  forward_phase_t: enum { FORWARD_IDLE, FORWARD_BEAT1, FORWARD_SLOT, FORWARD_RETURN1 };
  forward_t: record
    phase: forward_phase_t;
    read: read_slot_t;
    entry: entry_t;
    data: line_data_t;
  end;

  staging_phase_t: enum { STAGING_IDLE, STAGING_BEAT1, STAGING_FULL };
  staging_t: record
    phase: staging_phase_t;
    entry: entry_t;
    line: line_t;
    data: line_data_t;
  end;

  -- the corrected-line buffer line, with the MRAM read it belongs to
  corrected_phase_t: enum { CORRECTED_FREE, CORRECTED_BOUND, CORRECTED_READ,
                            CORRECTED_WAIT, CORRECTED_COPY };
  beat_state_t: enum { BEAT_FLIGHT, BEAT_LOCATE, BEAT_SLOT, BEAT_DONE };
  corrected_t: record
    phase: corrected_phase_t;
    read: read_slot_t;
    wait: 0..READ_LATENCY;
    data: line_data_t;
    beats: array [beat_t] of beat_state_t;
    corrected: boolean;
    entry: entry_t;
    copied: 0..2;
  end;

  slot_owner_t: enum { OWNER_READ, OWNER_FORWARD };
  grant_t: enum { GRANT_NONE, GRANT_LINE, GRANT_BEAT };

  state_t: record
    -- tag pipeline
    quiet: boolean;
    writes_left: 0..WRITE_BUDGET;
    reads_left: 0..READ_BUDGET;
    marked_sent: boolean;
    latest: array [line_t] of value_t;
    restore_owed: array [line_t] of boolean;
    tp_credits: 0..INGRESS_LINES;
    tp_open: boolean;

    -- ingress queue
    wr_in: beat_reg_t;
    header: header_t;
    queue: array [0..INGRESS_LINES - 1] of queued_t;
    queue_count: 0..INGRESS_LINES;
    drain_beat1: beat_reg_t;
    buffer_credits: 0..BUFFER_CREDITS;
    bus: array [0..BUS_STAGES - 1] of beat_reg_t;
    delay: array [0..HOLD_DELAY - 1] of delay_t;

    -- request router and scrubber
    scrub: delay_t;
    scrub_turn: boolean;
    router: request_t;
    router_out: request_t;
    read_credits: 0..READ_QUEUE_ENTRIES;

    -- partition input registers
    part_wr: beat_reg_t;
    part_rd: request_t;

    -- write buffer
    entries: array [entry_t] of entry_state_t;
    sram: array [entry_t] of line_data_t;
    beat1_entry: entry_t;
    forward: forward_t;
    staging: staging_t;

    -- bank scheduler and decoder
    reads: array [read_slot_t] of read_state_t;
    corrected: corrected_t;
    line_slots: array [0..1] of slot_owner_t;
    line_slot_count: 0..2;
    beat_slots: array [beat_t] of beat_t;
    beat_slot_count: 0..2;
    granted_last: boolean;
    bank_busy: 0..WRITE_BUSY;
    reserved: boolean;
    wrote_last: boolean;
    bank_written: boolean;
    mram: array [line_t] of line_data_t;
  end;

var
  s: state_t;


-- checks

procedure check_return(r: read_slot_t; value: value_t);
begin
  if !s.reads[r].scrub & value != s.reads[r].expect then
    error "read returned data other than the latest earlier write";
  end;
end;

-- credits, returned at once

procedure return_ingress_credit();
begin
  if s.tp_credits = INGRESS_LINES then
    error "ingress credit returned beyond 16";
  end;
  s.tp_credits := s.tp_credits + 1;
end;

procedure return_buffer_credit();
begin
  if s.buffer_credits = BUFFER_CREDITS then
    error "write-buffer credit returned beyond 60";
  end;
  s.buffer_credits := s.buffer_credits + 1;
end;

procedure return_read_credit();
begin
  if s.read_credits = READ_QUEUE_ENTRIES then
    error "read-queue credit returned beyond 16";
  end;
  s.read_credits := s.read_credits + 1;
end;

function missed(r: read_slot_t): boolean;
begin
  return s.reads[r].phase = READ_MISS | s.reads[r].phase = READ_BOUND
    | s.reads[r].phase = READ_ISSUED;
end;

-- age counts the older missed reads, which is all the bind pick needs
procedure free_read(r: read_slot_t);
begin
  if missed(r) then
    for k: read_slot_t do
      if k != r & missed(k) then
        if s.reads[k].age > s.reads[r].age then
          s.reads[k].age := s.reads[k].age - 1;
        end;
      end;
    end;
  end;
  undefine s.reads[r];
  s.reads[r].phase := READ_FREE;
  return_read_credit();
end;

procedure free_corrected();
begin
  free_read(s.corrected.read);
  undefine s.corrected;
  s.corrected.phase := CORRECTED_FREE;
end;

-- write buffer

function restore_entries(): 0..BUFFER_ENTRIES;
var count: 0..BUFFER_ENTRIES;
begin
  count := 0;
  for i: entry_t do
    if s.entries[i].valid & s.entries[i].restore then
      count := count + 1;
    end;
  end;
  return count;
end;

function write_entries(): 0..BUFFER_ENTRIES;
var count: 0..BUFFER_ENTRIES;
begin
  count := 0;
  for i: entry_t do
    if s.entries[i].valid & !s.entries[i].restore then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_entry(i: entry_t);
begin
  if !s.entries[i].restore then
    return_buffer_credit();
  end;
  undefine s.entries[i];
  s.entries[i].valid := false;
  undefine s.sram[i];
  -- a restore still being copied into the entry is dropped with it
  if s.corrected.phase = CORRECTED_COPY then
    if s.corrected.entry = i then
      free_corrected();
    end;
  end;
end;

-- An entry is freed once no read is pinned to it and it is either
-- superseded and not staged, or written to MRAM.
procedure release(i: entry_t);
begin
  if s.entries[i].valid & s.entries[i].pins = 0
     & (s.entries[i].written | (!s.entries[i].newest & !s.entries[i].staged)) then
    clear_entry(i);
  end;
end;

procedure retire(i: entry_t);
begin
  s.entries[i].newest := false;
  if RETIRE_FREES_PINNED & s.entries[i].pins > 0 & !s.entries[i].staged then
    clear_entry(i);
  else
    release(i);
  end;
end;

procedure fill_entry(i: entry_t; line: line_t; restore: boolean);
begin
  s.entries[i].valid := true;
  s.entries[i].line := line;
  s.entries[i].newest := true;
  s.entries[i].restore := restore;
  s.entries[i].staged := false;
  s.entries[i].written := false;
  s.entries[i].pins := 0;
end;

function older_missed_read(line: line_t): boolean;
begin
  return exists r: read_slot_t do
    (s.reads[r].phase = READ_MISS | s.reads[r].phase = READ_BOUND) & s.reads[r].line = line
  end;
end;

-- one cycle

ruleset write_input: 0..5; read_input: 0..4; grant: grant_t; fault: boolean do
  rule "cycle"
    -- a beat reaching the syndrome stage may need correction
    (!fault | (s.corrected.phase = CORRECTED_READ & s.corrected.wait = 0
               & (s.corrected.beats[0] = BEAT_FLIGHT | s.corrected.beats[1] = BEAT_FLIGHT)))
    -- slot grants: one at a time, never in consecutive cycles, beat slots first
    & (grant = GRANT_NONE
       | (!s.granted_last
          & ((grant = GRANT_LINE & s.line_slot_count > 0 & s.beat_slot_count = 0)
             | (grant = GRANT_BEAT & s.beat_slot_count > 0))))
    -- read input: 0 idle, 1 and 2 a read of line n-1, 3 and 4 a scrub of line n-3
    & (read_input = 0
       | (read_input <= 2 & !s.quiet & !s.router.valid & s.reads_left > 0)
       | (read_input >= 3 & !s.quiet & !s.scrub.valid & s.reads_left > 0))
    -- write input: 0 idle, 1 beat 1, 2 to 5 beat 0 of line (n-2)/2 carrying (n-2)%2
    & (write_input = 0
       | (write_input = 1 & s.tp_open)
       | (write_input >= 2 & !s.quiet & !s.tp_open & s.tp_credits > 0 & s.writes_left > 0
          & ((write_input - 2) % 2 = 0 | !s.marked_sent)))
  ==>
  var
    p: state_t;
    line: line_t;
    value: value_t;
    leaves: boolean;
    scrub_goes: boolean;
    held: boolean;
    draining: boolean;
    target: entry_t;
    found: boolean;
    port_used: array [0..1] of boolean;
    read_issued: boolean;
    write_issued: boolean;
    arriving: beat_t;
    arrived: boolean;
    r: read_slot_t;
    i: entry_t;
  begin
    p := s;
    for k: 0..1 do
      port_used[k] := false;
    end;

    -- ingress: the beat taken last cycle
    if p.wr_in.valid & !p.wr_in.last then
      s.header.valid := true;
      s.header.line := p.wr_in.line;
      s.header.value := p.wr_in.value;
      s.header.declined := p.queue_count + (BUFFER_CREDITS - p.buffer_credits) >= DECLINE_THRESHOLD;
      if s.header.declined then
        return_ingress_credit();
      else
        s.latest[p.wr_in.line] := p.wr_in.value;
      end;
    elsif p.wr_in.valid & p.wr_in.last then
      if !p.header.declined then
        if p.queue_count = INGRESS_LINES then
          error "ingress queue overflow";
        end;
        s.queue[p.queue_count].line := p.header.line;
        s.queue[p.queue_count].value := p.header.value;
        s.queue[p.queue_count].held := p.header.held;
        s.queue_count := p.queue_count + 1;
      end;
      undefine s.header;
      s.header.valid := false;
    end;

    -- router: a read waits while an earlier write of its line could still
    -- reach the CAM after it
    held := false;
    if p.router.valid then
      if READ_HOLD_HEADER & p.header.valid then
        if !p.header.declined & !p.header.held & p.header.line = p.router.line then
          held := true;
        end;
      end;
      for q: 0..INGRESS_LINES - 1 do
        if q < p.queue_count then
          if !p.queue[q].held & p.queue[q].line = p.router.line then
            held := true;
          end;
        end;
      end;
      for d: 0..HOLD_DELAY - 1 do
        if p.delay[d].valid then
          if p.delay[d].line = p.router.line then
            held := true;
          end;
        end;
      end;
    end;
    -- A scrub passes queued writes, whose arrival drops its restore, but waits
    -- for a departed write of its line so that the two never meet at the CAM.
    scrub_goes := p.scrub.valid & p.read_credits > 0;
    if scrub_goes then
      for d: 0..HOLD_DELAY - 1 do
        if p.delay[d].valid then
          if p.delay[d].line = p.scrub.line then
            scrub_goes := false;
          end;
        end;
      end;
    end;
    -- a scrub and a read that can both leave go in turn
    leaves := p.router.valid & p.read_credits > 0 & !held;
    scrub_goes := scrub_goes & (p.scrub_turn | !leaves);
    leaves := leaves & !scrub_goes;
    if scrub_goes then
      s.scrub_turn := false;
    elsif leaves then
      s.scrub_turn := true;
    end;
    s.part_rd := p.router_out;
    if scrub_goes then
      s.router_out.valid := true;
      s.router_out.line := p.scrub.line;
      s.router_out.scrub := true;
      undefine s.router_out.expect;
      s.read_credits := s.read_credits - 1;
      undefine s.scrub;
      s.scrub.valid := false;
    elsif leaves then
      s.router_out := p.router;
      s.read_credits := s.read_credits - 1;
      undefine s.router;
      s.router.valid := false;
      if s.header.valid then
        s.header.held := false;
      end;
      for q: 0..INGRESS_LINES - 1 do
        if q < s.queue_count then
          s.queue[q].held := false;
        end;
      end;
    else
      undefine s.router_out;
      s.router_out.valid := false;
    end;

    -- a write's beat 0 that meets a waiting read of its line is held behind it
    if p.wr_in.valid & !p.wr_in.last then
      if SAME_CYCLE_WRITE_HELD then
        s.header.held := p.router.valid & !leaves & p.router.line = p.wr_in.line;
      else
        s.header.held := p.wr_in.held & !leaves;
      end;
    end;

    -- ingress drain: beat 0 from the first SRAM, beat 1 from the second a cycle later
    if p.drain_beat1.valid & p.wr_in.valid & p.wr_in.last then
      error "ingress SRAM read and written in one cycle";
    end;
    draining := !p.drain_beat1.valid & p.queue_count > 0 & !p.queue[0].held
                & p.buffer_credits > 0 & !(p.wr_in.valid & !p.wr_in.last)
                & (!DRAIN_WAITS_FOR_BEAT1 | !p.header.valid | (p.wr_in.valid & p.wr_in.last));
    for k: 0..BUS_STAGES - 1 do
      if k > 0 then
        s.bus[k] := p.bus[k - 1];
      end;
    end;
    s.part_wr := p.bus[BUS_STAGES - 1];
    for d: 0..HOLD_DELAY - 1 do
      if d > 0 then
        s.delay[d] := p.delay[d - 1];
      end;
    end;
    undefine s.delay[0];
    s.delay[0].valid := false;
    if draining then
      s.bus[0].valid := true;
      s.bus[0].last := false;
      s.bus[0].line := p.queue[0].line;
      s.bus[0].value := p.queue[0].value;
      undefine s.bus[0].held;
      s.drain_beat1.valid := true;
      s.drain_beat1.last := true;
      s.drain_beat1.value := p.queue[0].value;
      s.delay[0].valid := true;
      s.delay[0].line := p.queue[0].line;
      s.buffer_credits := s.buffer_credits - 1;
      return_ingress_credit();
      for q: 0..INGRESS_LINES - 2 do
        s.queue[q] := s.queue[q + 1];
      end;
      s.queue_count := s.queue_count - 1;
      undefine s.queue[s.queue_count];
    elsif p.drain_beat1.valid then
      s.bus[0] := p.drain_beat1;
      undefine s.drain_beat1;
      s.drain_beat1.valid := false;
    else
      undefine s.bus[0];
      s.bus[0].valid := false;
    end;

    -- tag pipeline inputs
    undefine s.wr_in;
    s.wr_in.valid := false;
    if write_input = 1 then
      s.wr_in.valid := true;
      s.wr_in.last := true;
      s.tp_open := false;
    elsif write_input >= 2 then
      line := (write_input - 2) / 2;
      value := (write_input - 2) % 2;
      s.wr_in.valid := true;
      s.wr_in.last := false;
      s.wr_in.line := line;
      s.wr_in.value := value;
      if !SAME_CYCLE_WRITE_HELD then
        s.wr_in.held := p.router.valid & !leaves & p.router.line = line;
      end;
      s.tp_open := true;
      s.tp_credits := s.tp_credits - 1;
      s.writes_left := s.writes_left - 1;
      s.marked_sent := s.marked_sent | value = 1;
    end;
    if read_input != 0 then
      s.reads_left := s.reads_left - 1;
    end;
    if read_input >= 1 & read_input <= 2 then
      s.router.valid := true;
      s.router.line := read_input - 1;
      s.router.scrub := false;
      s.router.expect := s.latest[read_input - 1];
    elsif read_input >= 3 then
      s.scrub.valid := true;
      s.scrub.line := read_input - 3;
    end;

    -- ordering point: both requests search the CAM as it stood at the start
    -- of the cycle
    if p.part_wr.valid & !p.part_wr.last & p.part_rd.valid then
      if p.part_wr.line = p.part_rd.line then
        error "a read and a write of one line reach the CAM in one cycle";
      end;
    end;

    if p.part_wr.valid & !p.part_wr.last then
      line := p.part_wr.line;
      for k: read_slot_t do
        if s.reads[k].phase = READ_MISS | s.reads[k].phase = READ_BOUND | s.reads[k].phase = READ_ISSUED then
          if s.reads[k].line = line then
            s.reads[k].superseded := true;
          end;
        end;
      end;
      -- every write takes its own entry and retires the line's newest one
      for e: entry_t do
        if p.entries[e].valid then
          if p.entries[e].line = line & p.entries[e].newest then
            retire(e);
          end;
        end;
      end;
      found := false;
      for e: entry_t do
        if !found & !p.entries[e].valid then
          found := true;
          target := e;
          fill_entry(e, line, false);
        end;
      end;
      if !found then
        error "write buffer overflow";
      end;
      s.sram[target][0] := p.part_wr.value;
      port_used[target % 2] := true;
      s.beat1_entry := target;
    elsif p.part_wr.valid then
      if !s.entries[p.beat1_entry].valid then
        error "beat 1 for a freed entry";
      end;
      s.sram[p.beat1_entry][1] := p.part_wr.value;
      port_used[p.beat1_entry % 2] := true;
      undefine s.beat1_entry;
    end;

    if p.part_rd.valid then
      line := p.part_rd.line;
      found := false;
      for e: entry_t do
        if p.entries[e].valid then
          if p.entries[e].line = line & p.entries[e].newest then
            found := true;
            target := e;
          end;
        end;
      end;
      if found & p.part_rd.scrub then
        return_read_credit();
      else
        found := false;
        for k: read_slot_t do
          if !found & p.reads[k].phase = READ_FREE then
            found := true;
            r := k;
          end;
        end;
        if !found then
          error "read queue overflow";
        end;
        s.reads[r].line := line;
        s.reads[r].scrub := p.part_rd.scrub;
        if !p.part_rd.scrub then
          s.reads[r].expect := p.part_rd.expect;
        end;
        -- a hit pins the newest entry of its line
        found := false;
        for e: entry_t do
          if p.entries[e].valid then
            if p.entries[e].line = line & p.entries[e].newest then
              found := true;
              s.reads[r].phase := READ_HIT;
              s.reads[r].entry := e;
              s.entries[e].pins := s.entries[e].pins + 1;
            end;
          end;
        end;
        if !found then
          s.reads[r].age := 0;
          for k: read_slot_t do
            if missed(k) then
              s.reads[r].age := s.reads[r].age + 1;
            end;
          end;
          s.reads[r].phase := READ_MISS;
          s.reads[r].superseded := false;
          s.reads[r].covered := false;
        end;
      end;
    end;

    -- MRAM read data and corrections
    if p.corrected.phase = CORRECTED_READ then
      r := p.corrected.read;

      -- the error locator finishes one beat a cycle
      found := false;
      for b: beat_t do
        if !found & p.corrected.beats[b] = BEAT_LOCATE then
          found := true;
          if p.reads[r].scrub then
            s.corrected.beats[b] := BEAT_DONE;
          else
            s.corrected.beats[b] := BEAT_SLOT;
            s.beat_slots[s.beat_slot_count] := b;
            s.beat_slot_count := s.beat_slot_count + 1;
          end;
        end;
      end;

      arrived := false;
      if p.corrected.wait > 0 then
        s.corrected.wait := p.corrected.wait - 1;
      elsif p.corrected.beats[0] = BEAT_FLIGHT then
        arrived := true;
        arriving := 0;
      elsif p.corrected.beats[1] = BEAT_FLIGHT then
        arrived := true;
        arriving := 1;
      end;
      if arrived then
        if fault then
          s.corrected.beats[arriving] := BEAT_LOCATE;
          s.corrected.corrected := true;
          s.restore_owed[p.reads[r].line] := true;
        else
          check_return(r, p.corrected.data[arriving]);
          s.corrected.beats[arriving] := BEAT_DONE;
        end;
      end;
    end;

    if grant = GRANT_BEAT then
      arriving := p.beat_slots[0];
      check_return(p.corrected.read, p.corrected.data[arriving]);
      s.corrected.beats[arriving] := BEAT_DONE;
      if s.beat_slot_count = 2 then
        s.beat_slots[0] := s.beat_slots[1];
      else
        undefine s.beat_slots[0];
      end;
      undefine s.beat_slots[1];
      s.beat_slot_count := s.beat_slot_count - 1;
    end;

    -- restore decision, once both beats are final
    if p.corrected.phase = CORRECTED_READ & p.corrected.beats[0] = BEAT_DONE
       & p.corrected.beats[1] = BEAT_DONE then
      if !p.corrected.corrected | s.reads[p.corrected.read].superseded then
        free_corrected();
      else
        s.corrected.phase := CORRECTED_WAIT;
        undefine s.corrected.beats;
        undefine s.corrected.wait;
      end;
    elsif p.corrected.phase = CORRECTED_WAIT then
      if s.reads[p.corrected.read].superseded then
        free_corrected();
      elsif restore_entries() < RESTORE_RESERVE then
        found := false;
        for e: entry_t do
          if !found & !p.entries[e].valid & !s.entries[e].valid then
            found := true;
            target := e;
          end;
        end;
        if !found then
          error "no write-buffer entry for a restore within the reserve";
        end;
        -- the entry stays out of the CAM until both beats are written
        fill_entry(target, s.reads[p.corrected.read].line, true);
        s.entries[target].newest := false;
        s.corrected.phase := CORRECTED_COPY;
        s.corrected.entry := target;
        s.corrected.copied := 0;
        if !RESTORE_HELD_UNTIL_VISIBLE then
          free_read(p.corrected.read);
          undefine s.corrected.read;
        end;
      end;
    elsif p.corrected.phase = CORRECTED_COPY then
      i := p.corrected.entry;
      if RESTORE_HELD_UNTIL_VISIBLE & s.reads[p.corrected.read].superseded then
        -- a write of the line reached the CAM during the copy
        clear_entry(i);
      elsif p.corrected.copied = 2 then
        line := s.entries[i].line;
        for e: entry_t do
          if s.entries[e].valid then
            if s.entries[e].line = line & s.entries[e].newest then
              error "restore would replace a later write";
            end;
          end;
        end;
        s.entries[i].newest := true;
        -- Reads of the line that have read MRAM drop their own restores. The
        -- others are only covered, since one that reads MRAM after the
        -- restore's write may find a new error.
        for k: read_slot_t do
          if missed(k) then
            if s.reads[k].line = line then
              if RESTORE_COVERS_UNREAD & s.reads[k].phase != READ_ISSUED then
                s.reads[k].covered := true;
              else
                s.reads[k].superseded := true;
              end;
            end;
          end;
        end;
        if RESTORE_HELD_UNTIL_VISIBLE then
          free_corrected();
        else
          undefine s.corrected;
          s.corrected.phase := CORRECTED_FREE;
        end;
      end;
    end;

    -- write-buffer SRAM ports: bus write, restore write, forward read, drain read
    -- A restore beat waits for a cycle with no bus beat, because both SRAMs
    -- share one write-data path.
    if s.corrected.phase = CORRECTED_COPY & !p.part_wr.valid then
      if s.corrected.copied < 2 then
        i := s.corrected.entry;
        port_used[i % 2] := true;
        s.sram[i][s.corrected.copied] := s.corrected.data[s.corrected.copied];
        s.corrected.copied := s.corrected.copied + 1;
      end;
    end;

    if p.forward.phase = FORWARD_IDLE then
      found := false;
      for k: read_slot_t do
        if !found & p.reads[k].phase = READ_HIT then
          found := true;
          r := k;
        end;
      end;
      if found then
        i := p.reads[r].entry;
        if !port_used[i % 2] then
          port_used[i % 2] := true;
          if !s.entries[i].valid then
            error "forward from a freed entry";
          end;
          s.forward.phase := FORWARD_BEAT1;
          s.forward.read := r;
          s.forward.entry := i;
          s.forward.data[0] := s.sram[i][0];
          s.reads[r].phase := READ_FORWARDING;
        end;
      end;
    elsif p.forward.phase = FORWARD_BEAT1 then
      i := p.forward.entry;
      if !port_used[i % 2] then
        port_used[i % 2] := true;
        if !s.entries[i].valid then
          error "forward from a freed entry";
        end;
        s.forward.data[1] := s.sram[i][1];
        s.forward.phase := FORWARD_SLOT;
        undefine s.forward.entry;
        s.reads[p.forward.read].phase := READ_RETURNING;
        undefine s.reads[p.forward.read].entry;
        s.entries[i].pins := s.entries[i].pins - 1;
        release(i);
        s.line_slots[s.line_slot_count] := OWNER_FORWARD;
        s.line_slot_count := s.line_slot_count + 1;
      end;
    end;

    -- A pinned entry is staged too, so that reads hitting it cannot hold its
    -- write back. The pin only delays its release.
    if p.staging.phase = STAGING_IDLE & p.bank_busy = 0 then
      found := false;
      for e: entry_t do
        if !found & p.entries[e].valid & s.entries[e].valid then
          if p.entries[e].newest & !p.entries[e].staged & !p.entries[e].written
             & ((p.entries[e].restore & RESTORE_EXEMPT) | !older_missed_read(p.entries[e].line)) then
            found := true;
            i := e;
          end;
        end;
      end;
      if found & !port_used[i % 2] then
        -- needs two reads
        cover "entry staged while a read is pinned to it"
          READ_BUDGET < 2 | p.entries[i].pins > 0;
        port_used[i % 2] := true;
        s.staging.phase := STAGING_BEAT1;
        s.staging.entry := i;
        s.staging.line := p.entries[i].line;
        s.staging.data[0] := s.sram[i][0];
        if STAGED_AT_FIRST_READ then
          s.entries[i].staged := true;
        end;
      end;
    elsif p.staging.phase = STAGING_BEAT1 then
      i := p.staging.entry;
      if !port_used[i % 2] then
        port_used[i % 2] := true;
        if !s.entries[i].valid then
          error "drain read from a freed entry";
        end;
        s.staging.data[1] := s.sram[i][1];
        s.staging.phase := STAGING_FULL;
        s.entries[i].staged := true;
      end;
    end;

    -- slot grants
    read_issued := false;
    if grant = GRANT_LINE then
      if p.line_slots[0] = OWNER_READ then
        -- the bound read issues into its slot
        if p.bank_busy != 0 then
          error "bound read finds its bank busy and loses its slot";
        end;
        read_issued := true;
        r := p.corrected.read;
        s.reads[r].phase := READ_ISSUED;
        if p.reads[r].covered then
          s.reads[r].superseded := true;
        end;
        s.corrected.phase := CORRECTED_READ;
        s.corrected.wait := READ_LATENCY - 1;
        s.corrected.data := p.mram[p.reads[r].line];
        s.corrected.beats[0] := BEAT_FLIGHT;
        s.corrected.beats[1] := BEAT_FLIGHT;
        s.corrected.corrected := false;
        s.bank_busy := READ_BUSY;
        s.bank_written := false;
        s.reserved := false;
      else
        if p.forward.phase != FORWARD_SLOT then
          error "line slot granted with nothing to fill it";
        end;
        check_return(p.forward.read, p.forward.data[0]);
        s.forward.phase := FORWARD_RETURN1;
      end;
      if s.line_slot_count = 2 then
        s.line_slots[0] := s.line_slots[1];
      else
        undefine s.line_slots[0];
      end;
      undefine s.line_slots[1];
      s.line_slot_count := s.line_slot_count - 1;
    end;
    if p.forward.phase = FORWARD_RETURN1 then
      check_return(p.forward.read, p.forward.data[1]);
      free_read(p.forward.read);
      undefine s.forward;
      s.forward.phase := FORWARD_IDLE;
    end;
    s.granted_last := grant != GRANT_NONE;

    -- staged write command
    write_issued := false;
    if !read_issued & p.staging.phase = STAGING_FULL & p.bank_busy = 0 & !p.reserved & !p.wrote_last then
      write_issued := true;
      i := p.staging.entry;
      if s.entries[i].restore & p.mram[p.staging.line] != p.staging.data then
        error "restore overwrites a later write";
      end;
      s.mram[p.staging.line] := p.staging.data;
      s.restore_owed[p.staging.line] := false;
      for k: read_slot_t do
        if missed(k) then
          if s.reads[k].line = p.staging.line then
            s.reads[k].covered := false;
          end;
        end;
      end;
      s.bank_busy := WRITE_BUSY;
      s.bank_written := true;
      s.entries[i].written := true;
      if FREE_PINNED_AT_COMMAND & s.entries[i].pins > 0 then
        clear_entry(i);
      else
        release(i);
      end;
      undefine s.staging;
      s.staging.phase := STAGING_IDLE;
    end;
    s.wrote_last := write_issued;
    if !read_issued & !write_issued & p.bank_busy > 0 then
      s.bank_busy := p.bank_busy - 1;
    end;

    -- binding: the oldest missed read takes the corrected-line buffer and
    -- reserves the bank, which must be ready by the earliest grant. A staged
    -- write and the reads of its bank take turns, so no read is bound while a
    -- write is staged unless the bank's last command was a write.
    if p.corrected.phase = CORRECTED_FREE & s.corrected.phase = CORRECTED_FREE
       & !p.reserved & s.bank_busy = 0 & s.line_slot_count < 2
       & !(p.staging.phase = STAGING_FULL & !p.bank_written) then
      found := false;
      for k: read_slot_t do
        if p.reads[k].phase = READ_MISS & s.reads[k].phase = READ_MISS then
          if !found then
            found := true;
            r := k;
          elsif s.reads[k].age < s.reads[r].age then
            r := k;
          end;
        end;
      end;
      if found then
        s.reads[r].phase := READ_BOUND;
        s.corrected.phase := CORRECTED_BOUND;
        s.corrected.read := r;
        s.reserved := true;
        s.line_slots[s.line_slot_count] := OWNER_READ;
        s.line_slot_count := s.line_slot_count + 1;
      end;
    end;
  end;
end;

rule "quiesce"
  !s.quiet
==>
begin
  s.quiet := true;
end;

startstate
begin
  undefine s;
  s.quiet := false;
  s.writes_left := WRITE_BUDGET;
  s.reads_left := READ_BUDGET;
  s.marked_sent := false;
  for l: line_t do
    s.latest[l] := 0;
    s.restore_owed[l] := false;
    for b: beat_t do
      s.mram[l][b] := 0;
    end;
  end;
  s.tp_credits := INGRESS_LINES;
  s.tp_open := false;

  s.wr_in.valid := false;
  s.header.valid := false;
  s.queue_count := 0;
  s.drain_beat1.valid := false;
  s.buffer_credits := BUFFER_CREDITS;
  for k: 0..BUS_STAGES - 1 do
    s.bus[k].valid := false;
  end;
  for d: 0..HOLD_DELAY - 1 do
    s.delay[d].valid := false;
  end;

  s.scrub.valid := false;
  s.scrub_turn := false;
  s.router.valid := false;
  s.router_out.valid := false;
  s.read_credits := READ_QUEUE_ENTRIES;
  s.part_wr.valid := false;
  s.part_rd.valid := false;

  for i: entry_t do
    s.entries[i].valid := false;
  end;
  s.forward.phase := FORWARD_IDLE;
  s.staging.phase := STAGING_IDLE;
  for r: read_slot_t do
    s.reads[r].phase := READ_FREE;
  end;
  s.corrected.phase := CORRECTED_FREE;
  s.line_slot_count := 0;
  s.beat_slot_count := 0;
  s.granted_last := false;
  s.bank_busy := 0;
  s.reserved := false;
  s.wrote_last := false;
  s.bank_written := false;
end;

-- ownership

function reads_in_queue(): 0..READ_QUEUE_ENTRIES;
var count: 0..READ_QUEUE_ENTRIES;
begin
  count := 0;
  for r: read_slot_t do
    if s.reads[r].phase != READ_FREE then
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
    if s.reads[r].phase = READ_HIT | s.reads[r].phase = READ_FORWARDING then
      if s.reads[r].entry = i then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function writes_on_bus(): 0..BUS_STAGES + 1;
var count: 0..BUS_STAGES + 1;
begin
  count := 0;
  for k: 0..BUS_STAGES - 1 do
    if s.bus[k].valid & !s.bus[k].last then
      count := count + 1;
    end;
  end;
  if s.part_wr.valid & !s.part_wr.last then
    count := count + 1;
  end;
  return count;
end;

invariant "ingress credits conserved"
  s.tp_credits + s.queue_count + (s.header.valid & !s.header.declined ? 1 : 0)
  + (s.wr_in.valid & !s.wr_in.last ? 1 : 0) = INGRESS_LINES;

invariant "write-buffer credits conserved"
  s.buffer_credits + writes_on_bus() + write_entries() = BUFFER_CREDITS;

invariant "restores within the reserve"
  restore_entries() <= RESTORE_RESERVE;

invariant "read-queue credits conserved"
  s.read_credits + (s.router_out.valid ? 1 : 0) + (s.part_rd.valid ? 1 : 0)
  + reads_in_queue() = READ_QUEUE_ENTRIES;

invariant "pins counted"
  forall i: entry_t do
    s.entries[i].valid -> s.entries[i].pins = reads_pinned(i)
  end;

-- data and deadlock

function drained(): boolean;
begin
  return !s.tp_open & !s.wr_in.valid & !s.header.valid & s.queue_count = 0
    & !s.drain_beat1.valid & !s.router.valid & !s.router_out.valid
    & !s.part_wr.valid & !s.part_rd.valid
    & (forall k: 0..BUS_STAGES - 1 do !s.bus[k].valid end)
    & s.forward.phase = FORWARD_IDLE & s.staging.phase = STAGING_IDLE
    & s.corrected.phase = CORRECTED_FREE
    & (forall i: entry_t do !s.entries[i].valid end)
    & (forall r: read_slot_t do s.reads[r].phase = READ_FREE end)
    & s.tp_credits = INGRESS_LINES & s.buffer_credits = BUFFER_CREDITS
    & s.read_credits = READ_QUEUE_ENTRIES;
end;

invariant "drained MRAM holds the latest writes"
  drained() -> forall l: line_t do s.mram[l][0] = s.latest[l] & s.mram[l][1] = s.latest[l] end;

-- A fault marks its line until a write command of the line follows the read.
-- The fault is taken before the cycle's write command, which comes no earlier
-- than the read's beat 1. A write accepted after the read needs no exception,
-- because it drains only after every older missed read of its line has read
-- MRAM.
invariant "drained MRAM holds every corrected line written back"
  drained() -> forall l: line_t do !s.restore_owed[l] end;

-- Every state has a quiet copy that takes no new requests. Quiet cycles
-- only move requests on, retire them or count timers down, so a quiet state
-- that cannot drain ends in one that no cycle changes, which the verifier,
-- built to stop on such a state, reports. A drained quiet state resumes.
rule "resume"
  s.quiet & drained()
==>
begin
  s.quiet := false;
end;

-- cases that must be reached, each in the runs whose budget allows it

-- needs three writes
cover "read after a declined write of its line"
  WRITE_BUDGET < 3
  | (s.router.valid & !s.router.scrub & s.header.valid & s.header.declined
     & s.header.line = s.router.line);

cover "read and write beat 0 of one line taken together"
  s.router.valid & s.wr_in.valid & !s.wr_in.last & s.wr_in.line = s.router.line
  & !s.header.valid & s.queue_count = 0;

-- needs two writes when no read waits for a credit
cover "write held behind an earlier read"
  (READ_QUEUE_ENTRIES >= READ_BUDGET & WRITE_BUDGET < 2)
  | (s.header.valid & s.header.held)
  | exists q: 0..INGRESS_LINES - 1 do q < s.queue_count & s.queue[q].held end;

cover "read held only by a write that has left the ingress queue"
  s.router.valid & s.read_credits > 0 & s.queue_count = 0 & !s.header.valid
  & exists d: 0..HOLD_DELAY - 1 do s.delay[d].valid & s.delay[d].line = s.router.line end;

-- needs two reads
cover "restore in the buffer while an older read of its line waits"
  READ_BUDGET < 2
  | exists i: entry_t do
    s.entries[i].valid & s.entries[i].restore & older_missed_read(s.entries[i].line)
  end;

cover "read pinned to a staged entry"
  exists i: entry_t do s.entries[i].valid & s.entries[i].staged & s.entries[i].pins > 0 end;

cover "corrected beat waiting for its slot"
  s.beat_slot_count > 0;

cover "restore copy held off by a bus write"
  s.corrected.phase = CORRECTED_COPY & s.part_wr.valid;

cover "read bound while a write is staged"
  s.staging.phase = STAGING_FULL & s.reserved;

-- needs two reads
cover "covered read issued before the restore's write"
  READ_BUDGET < 2
  | exists r: read_slot_t do s.reads[r].phase = READ_ISSUED & s.reads[r].covered end;

cover "scrub waiting while a read leaves on its turn"
  READ_BUDGET < 2
  | s.scrub.valid & s.scrub_turn & s.router_out.valid & !s.router_out.scrub;
