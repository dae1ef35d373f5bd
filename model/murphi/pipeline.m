-- Return pipeline and recall window

const
  SLOT_COUNT: 2;
  PENDING_COUNT: 1;
  QUEUE_DEPTH: 2;
  HISTORY_DEPTH: 2;
  RECALL_READS: 3;
  RECALL_ERRORS: 2;
  RECALL_STALLS: 3;
  CACHE_READS: 3;
  CACHE_WRITES: 1;
  CACHE_STALLS: 1;

  -- Every switch below is true in the specification. Setting one to false
  -- restores an earlier rule and reproduces its recorded counterexample.
  NO_HOLD_INSIDE_WINDOW: true;
  REWIND_BY_LOAD_LOG: true;
  HOLD_BLOCKS_LOADS: true;
  RECALL_STALLED_RAW: true;
  VICTIM_SEES_LOOKUPS: true;
  VALID_READ_AT_COMPARE: true;
  WRITE_HIT_PINS: true;

type
  SlotIndex: 0..SLOT_COUNT-1;
  PendingIndex: 0..PENDING_COUNT-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  HistoryIndex: 0..HISTORY_DEPTH-1;
  Beat: 0..1;
  Way: 0..1;
  Line: 0..1;
  Lane: 0..1;
  ReadId: 0..1;
  Block: 0..2;

  ErrorClass: enum { CLEAN, CORRECTABLE, UNCORRECTABLE };
  StatusCode: enum { CODE_CLEAN, CODE_RECALL, CODE_POISON };

  SlotState: enum { SLOT_FREE, SLOT_LOOKUP, SLOT_WAIT_CHECK, SLOT_ISSUED, SLOT_RETURNED };

  BeatState: record
    fault: ErrorClass;
    decoded: boolean;
    sent: boolean;
    transferred: boolean;
    final: boolean;
  end;

  Slot: record
    state: SlotState;
    id: ReadId;
    block: Block;
    hit: boolean;
    way: Way;
    pending: PendingIndex;
    has_pending: boolean;
    older: array [SlotIndex] of boolean;
    beats: array [Beat] of BeatState;
  end;

  PendingState: enum { PENDING_FREE, PENDING_RESERVED, PENDING_CHECK, PENDING_WORD };

  Pending: record
    state: PendingState;
    slot: SlotIndex;
    line: Line;
  end;

  WriteState: enum { WRITE_FREE, WRITE_LOOKUP, WRITE_HIT };

  Write: record
    state: WriteState;
    block: Block;
    way: Way;
  end;

  Lookup: record
    valid: boolean;
    write: boolean;
    index: SlotIndex;
    line: Line;
    tag_read: array [Way] of Line;
    valid_read: array [Way] of boolean;
    hit: boolean;
    way: Way;
  end;

  Stage: record
    valid: boolean;
    slot: SlotIndex;
    beat: Beat;
  end;

  Offer: record
    valid: boolean;
    slot: SlotIndex;
    beat: Beat;
    raw: boolean;
    decoded_early: boolean;
    resend: boolean;
    recalled: boolean;
  end;

  ReturnStart: record
    valid: boolean;
    check: boolean;
    index: SlotIndex;
  end;

  FillState: enum { FILL_IDLE, FILL_TAG_READ, FILL_CHOOSE, FILL_PUSH, FILL_WAIT_BANKS, FILL_TAG_WRITE };

  FillUnit: record
    state: FillState;
    line: Line;
    victim: Way;
  end;

  QueueEntry: record
    fill: boolean;
    way: Way;
    lane: Lane;
  end;

  SentMap: array [SlotIndex] of array [Beat] of boolean;

  LoadLog: record
    valid: boolean;
    slot: SlotIndex;
    beat: Beat;
  end;

  State: record
    slots: array [SlotIndex] of Slot;
    pendings: array [PendingIndex] of Pending;
    write: Write;

    lookups: array [1..3] of Lookup;
    valid: array [Way] of boolean;
    tags: array [Way] of Line;
    fill: FillUnit;
    queue: array [QueueIndex] of QueueEntry;
    queue_count: 0..QUEUE_DEPTH;

    dp_next: ReturnStart;
    stages: array [1..4] of Stage;
    output: Offer;
    status_pipe: array [1..2] of Offer;
    history: array [HistoryIndex] of SentMap;
    loads: array [HistoryIndex] of LoadLog;
    detected: Stage;
    hold: boolean;

    recall_run: boolean;
    reads_left: 0..3;
    writes_left: 0..1;
    errors_left: 0..2;
    stalls_left: 0..3;
    finished: boolean;
  end;

var
  now: State;

-- Block layout
function LineOf(block: Block): Line;
begin
  if block = 2 then
    return 1;
  end;
  return 0;
end;

function LaneOf(block: Block): Lane;
begin
  if block = 1 then
    return 1;
  end;
  return 0;
end;

-- Pins held by the sequencer
function SequencerPin(st: State; way: Way): boolean;
begin
  for s: SlotIndex do
    if st.slots[s].state != SLOT_FREE & st.slots[s].state != SLOT_LOOKUP & st.slots[s].hit & st.slots[s].way = way then
      return true;
    end;
  end;
  if WRITE_HIT_PINS & st.write.state = WRITE_HIT & st.write.way = way then
    return true;
  end;
  return false;
end;

-- Delivery order
function NextInOrder(st: State; s: SlotIndex; b: Beat): boolean;
begin
  if st.slots[s].beats[b].sent then
    return false;
  end;
  if b = 1 & !st.slots[s].beats[0].sent then
    return false;
  end;
  for t: SlotIndex do
    if st.slots[s].older[t] & !(st.slots[t].beats[0].sent & st.slots[t].beats[1].sent) then
      return false;
    end;
  end;
  return true;
end;

function Quiescent(): boolean;
begin
  for s: SlotIndex do
    if now.slots[s].state != SLOT_FREE then
      return false;
    end;
  end;
  return now.write.state = WRITE_FREE & now.fill.state = FILL_IDLE & now.queue_count = 0
         & !now.output.valid & !now.status_pipe[1].valid & !now.status_pipe[2].valid;
end;

procedure ClearSlot(var slot: Slot);
begin
  undefine slot;
  slot.state := SLOT_FREE;
end;

procedure ClearOffer(var offer: Offer);
begin
  undefine offer;
  offer.valid := false;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearLookup(var lookup: Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

-- Start a recall run with line 0 cached and fills dropped, or a cache run
-- without errors that starts empty or with line 0, line 1 or both cached
ruleset cached: 0..4 do
startstate "start"
begin
  undefine now;
  for s: SlotIndex do
    ClearSlot(now.slots[s]);
  end;
  for p: PendingIndex do
    now.pendings[p].state := PENDING_FREE;
  end;
  now.write.state := WRITE_FREE;
  for i: 1..3 do
    ClearLookup(now.lookups[i]);
  end;
  for w: Way do
    now.valid[w] := false;
  end;
  if cached = 1 | cached = 3 | cached = 4 then
    now.valid[0] := true;
    now.tags[0] := 0;
  end;
  if cached = 2 then
    now.valid[0] := true;
    now.tags[0] := 1;
  end;
  if cached = 3 then
    now.valid[1] := true;
    now.tags[1] := 1;
  end;
  now.fill.state := FILL_IDLE;
  now.queue_count := 0;
  now.dp_next.valid := false;
  for i: 1..4 do
    ClearStage(now.stages[i]);
  end;
  ClearOffer(now.output);
  ClearOffer(now.status_pipe[1]);
  ClearOffer(now.status_pipe[2]);
  for h: HistoryIndex do
    now.loads[h].valid := false;
  end;
  ClearStage(now.detected);
  now.hold := false;
  now.finished := false;
  now.recall_run := cached = 4;
  if now.recall_run then
    now.reads_left := RECALL_READS;
    now.writes_left := 0;
    now.errors_left := RECALL_ERRORS;
    now.stalls_left := RECALL_STALLS;
  else
    now.reads_left := CACHE_READS;
    now.writes_left := CACHE_WRITES;
    now.errors_left := 0;
    now.stalls_left := CACHE_STALLS;
  end;
end;
end;

-- One clock cycle
--   request: 0 none, 1..3 read of block request-1, 4 write of block 0
--   start: 0 none, 1..SLOT_COUNT data return of slot start-1, SLOT_COUNT+1 check return
ruleset request: 0..4; id: ReadId; start: 0..SLOT_COUNT+1; fault: ErrorClass; ready: boolean; victim: Way; push: boolean do
  rule "clock"
    -- Prune inputs that change nothing
    (request >= 1 & request <= 3 | id = 0)
    & (start = 0 | !now.dp_next.valid)
    & (fault = CLEAN | start >= 1 & start <= SLOT_COUNT & now.errors_left > 0 | now.dp_next.valid & !now.dp_next.check & now.errors_left > 0)
    & (ready | now.output.valid & now.stalls_left > 0)
    & (victim = 0 | now.fill.state = FILL_CHOOSE)
    & (!push | now.write.state = WRITE_HIT)
    & (start = 0
       | start <= SLOT_COUNT & now.slots[start - 1].state = SLOT_ISSUED
       | start = SLOT_COUNT + 1 & now.pendings[0].state = PENDING_CHECK)
    & (request = 0
       | request <= 3 & now.reads_left > 0
         & exists s: SlotIndex do now.slots[s].state = SLOT_FREE end
         & exists p: PendingIndex do now.pendings[p].state = PENDING_FREE end
       | request = 4 & now.writes_left > 0 & now.write.state = WRITE_FREE)
  ==>
  var
    was: State;
    code: StatusCode;
    entry: Offer;
    hold: boolean;
    class: ErrorClass;
    in_output: boolean;
    in_status: boolean;
    free: boolean;
    loaded: LoadLog;
    found: boolean;
    bank_read: boolean;
    bank_lane: Lane;
    lookup_hit: array [Way] of boolean;
    eligible: array [Way] of boolean;
    chosen: Way;
    s: SlotIndex;
    p: PendingIndex;
    entering: Stage;
  begin
    was := now;
    hold := false;

    -- Emit the status two cycles after the transfer
    entry := was.status_pipe[2];
    if entry.valid then
      alias beat: now.slots[entry.slot].beats[entry.beat] do
        assert beat.decoded "status leaves before its beat is decoded";
        class := beat.fault;
        if entry.recalled then
          code := CODE_RECALL;
        elsif entry.raw & class = CORRECTABLE & (RECALL_STALLED_RAW | !entry.decoded_early) then
          code := CODE_RECALL;
        elsif class = UNCORRECTABLE then
          code := CODE_POISON;
        else
          code := CODE_CLEAN;
        end;

        -- Check the final status
        if code != CODE_RECALL then
          assert !beat.final "beat gets a second final status";
          assert !(entry.raw & class = CORRECTABLE) "raw beat with a correctable error gets a final status";
          assert entry.beat = 0 | now.slots[entry.slot].beats[0].final "beat 1 final before beat 0";
          for t: SlotIndex do
            assert !(now.slots[entry.slot].older[t]) "read final before an older read of its ID";
          end;
          beat.final := true;
        end;
      end;
    end;

    -- Hold in cycle 5 of the failing beat and recall the beats behind
    if was.detected.valid then
      hold := true;
      alias beat: now.slots[was.detected.slot].beats[was.detected.beat] do
        beat.sent := false;
        if REWIND_BY_LOAD_LOG then
          for h: HistoryIndex do
            if h < 2 & was.loads[h].valid then
              now.slots[was.loads[h].slot].beats[was.loads[h].beat].sent := false;
            end;
          end;
        else
          for t: SlotIndex do
            for b: Beat do
              if now.slots[t].state != SLOT_FREE then
                if isundefined(was.history[1][t][b]) then
                  now.slots[t].beats[b].sent := false;
                else
                  now.slots[t].beats[b].sent := was.history[1][t][b];
                end;
              end;
            end;
          end;
          beat.sent := false;
        end;
      end;
    end;
    assert !(hold & was.hold) "hold lasts more than one cycle";

    -- Transfer the offered beat
    ClearOffer(now.status_pipe[1]);
    now.status_pipe[2] := was.status_pipe[1];
    if hold & now.status_pipe[2].valid then
      now.status_pipe[2].recalled := true;
    end;
    if was.output.valid & ready then
      entry := was.output;
      entry.decoded_early := was.slots[entry.slot].beats[entry.beat].decoded;
      if hold then
        entry.recalled := true;
      end;
      now.status_pipe[1] := entry;
      now.slots[entry.slot].beats[entry.beat].transferred := true;
      ClearOffer(now.output);
    elsif was.output.valid & hold then
      now.output.recalled := true;
    end;

    -- Load the output register
    free := !was.output.valid | ready;
    loaded.valid := false;
    if free & !(HOLD_BLOCKS_LOADS & hold) then
      found := false;
      for t: SlotIndex do
        for b: Beat do
          if !found & was.slots[t].state != SLOT_FREE & was.slots[t].beats[b].decoded & NextInOrder(was, t, b) then
            found := true;
            loaded.valid := true;
            loaded.slot := t;
            loaded.beat := b;
            now.output.raw := false;
          end;
        end;
      end;
      if !found & was.stages[2].valid then
        if NextInOrder(was, was.stages[2].slot, was.stages[2].beat) then
          loaded.valid := true;
          loaded.slot := was.stages[2].slot;
          loaded.beat := was.stages[2].beat;
          now.output.raw := true;
        end;
      end;
      if loaded.valid then
        now.output.valid := true;
        now.output.slot := loaded.slot;
        now.output.beat := loaded.beat;
        undefine now.output.decoded_early;
        now.output.resend := now.slots[loaded.slot].beats[loaded.beat].transferred;
        now.output.recalled := false;
        now.slots[loaded.slot].beats[loaded.beat].sent := true;
      end;
    end;
    if was.output.valid & !ready then
      now.stalls_left := now.stalls_left - 1;
      assert now.output.valid & now.output.slot = was.output.slot & now.output.beat = was.output.beat
             & now.output.raw = was.output.raw & now.output.resend = was.output.resend
             "offered beat changed before it was accepted";
    end;

    -- Record the delivery history
    for h: HistoryIndex do
      if h > 0 then
        now.history[h] := was.history[h - 1];
        now.loads[h] := was.loads[h - 1];
      end;
    end;
    for t: SlotIndex do
      for b: Beat do
        if !REWIND_BY_LOAD_LOG & was.slots[t].state != SLOT_FREE then
          now.history[0][t][b] := was.slots[t].beats[b].sent;
        else
          undefine now.history[0][t][b];
        end;
      end;
    end;
    now.loads[0] := loaded;
    if !loaded.valid then
      undefine now.loads[0];
      now.loads[0].valid := false;
    end;
    now.hold := hold;

    -- Read the check word for the beat in cycle 1
    bank_read := false;
    if was.stages[1].valid then
      alias slot: was.slots[was.stages[1].slot] do
        if slot.hit then
          assert was.valid[slot.way] "return reads the bank of an invalid way";
          assert was.tags[slot.way] = LineOf(slot.block) "return reads the bank of another line";
          bank_read := true;
          bank_lane := LaneOf(slot.block);
        else
          assert was.pendings[slot.pending].state = PENDING_WORD "miss decodes without its word";
        end;
      end;
    end;

    -- Detect a correctable raw beat in cycle 4, offered or just taken and outside every window
    ClearStage(now.detected);
    if was.stages[4].valid then
      alias failed: was.stages[4] do
        if was.slots[failed.slot].beats[failed.beat].fault = CORRECTABLE & (!hold | !NO_HOLD_INSIDE_WINDOW) then
          in_output := was.output.valid & was.output.raw & was.output.slot = failed.slot & was.output.beat = failed.beat
                       & (!was.output.recalled | !NO_HOLD_INSIDE_WINDOW) & (RECALL_STALLED_RAW | ready);
          in_status := was.status_pipe[1].valid & was.status_pipe[1].raw
                       & was.status_pipe[1].slot = failed.slot & was.status_pipe[1].beat = failed.beat
                       & (!was.status_pipe[1].recalled | !NO_HOLD_INSIDE_WINDOW);
          if in_output | in_status then
            now.detected := failed;
          end;
        end;
      end;
    end;

    -- Decode at the end of cycle 4
    if was.stages[4].valid then
      now.slots[was.stages[4].slot].beats[was.stages[4].beat].decoded := true;
    end;
    for i: 2..4 do
      now.stages[i] := was.stages[i - 1];
    end;

    -- Take the beat on dp_rd
    ClearStage(entering);
    if was.dp_next.valid then
      if was.dp_next.check then
        now.slots[was.pendings[0].slot].state := SLOT_ISSUED;
      else
        entering.valid := true;
        entering.slot := was.dp_next.index;
        entering.beat := 1;
      end;
      undefine now.dp_next;
      now.dp_next.valid := false;
    elsif start >= 1 & start <= SLOT_COUNT then
      entering.valid := true;
      entering.slot := start - 1;
      entering.beat := 0;
      now.slots[start - 1].state := SLOT_RETURNED;
      now.dp_next.valid := true;
      now.dp_next.check := false;
      now.dp_next.index := start - 1;
    elsif start = SLOT_COUNT + 1 then
      -- Deliver the word and offer the fill with beat 0
      now.pendings[0].state := PENDING_WORD;
      if was.fill.state = FILL_IDLE & !was.recall_run then
        now.fill.state := FILL_TAG_READ;
        now.fill.line := was.pendings[0].line;
      end;
      now.dp_next.valid := true;
      now.dp_next.check := true;
      undefine now.dp_next.index;
    end;
    if entering.valid then
      now.slots[entering.slot].beats[entering.beat].fault := fault;
      if fault != CLEAN then
        now.errors_left := now.errors_left - 1;
      end;
    end;
    now.stages[1] := entering;

    -- Compare in L+1
    for w: Way do
      if VALID_READ_AT_COMPARE then
        lookup_hit[w] := was.lookups[2].valid & was.valid[w] & was.lookups[2].tag_read[w] = was.lookups[2].line;
      else
        lookup_hit[w] := was.lookups[2].valid & was.lookups[2].valid_read[w] & was.lookups[2].tag_read[w] = was.lookups[2].line;
      end;
    end;

    -- Act on the result in L+2
    if was.lookups[3].valid then
      alias lookup: was.lookups[3] do
        if lookup.write then
          if lookup.hit then
            now.write.state := WRITE_HIT;
            now.write.way := lookup.way;
          else
            undefine now.write;
            now.write.state := WRITE_FREE;
          end;
        elsif lookup.hit then
          now.slots[lookup.index].hit := true;
          now.slots[lookup.index].way := lookup.way;
          now.slots[lookup.index].state := SLOT_ISSUED;
          undefine now.pendings[now.slots[lookup.index].pending];
          now.pendings[now.slots[lookup.index].pending].state := PENDING_FREE;
          now.slots[lookup.index].has_pending := false;
          undefine now.slots[lookup.index].pending;
        else
          now.slots[lookup.index].state := SLOT_WAIT_CHECK;
          now.pendings[now.slots[lookup.index].pending].state := PENDING_CHECK;
          now.pendings[now.slots[lookup.index].pending].line := lookup.line;
        end;
      end;
    end;

    -- Advance the tag pipeline
    now.lookups[3] := was.lookups[2];
    if was.lookups[2].valid then
      now.lookups[3].hit := lookup_hit[0] | lookup_hit[1];
      if lookup_hit[1] then
        now.lookups[3].way := 1;
      elsif lookup_hit[0] then
        now.lookups[3].way := 0;
      end;
      undefine now.lookups[3].tag_read;
      undefine now.lookups[3].valid_read;
    end;
    now.lookups[2] := was.lookups[1];
    if was.lookups[1].valid then
      now.lookups[2].tag_read := was.tags;
      if !VALID_READ_AT_COMPARE then
        now.lookups[2].valid_read := was.valid;
      end;
    end;
    ClearLookup(now.lookups[1]);

    switch was.fill.state
    case FILL_TAG_READ:
      if !was.lookups[1].valid then
        now.fill.state := FILL_CHOOSE;
      end;
    case FILL_CHOOSE:
      if exists w: Way do was.valid[w] & was.tags[w] = was.fill.line end then
        undefine now.fill;
        now.fill.state := FILL_IDLE;
      else
        for w: Way do
          eligible[w] := !SequencerPin(was, w);
          if VICTIM_SEES_LOOKUPS then
            eligible[w] := eligible[w] & !lookup_hit[w]
                           & !(was.lookups[3].valid & was.lookups[3].hit & was.lookups[3].way = w);
          end;
        end;
        if !eligible[0] & !eligible[1] then
          undefine now.fill;
          now.fill.state := FILL_IDLE;
        else
          if eligible[0] & eligible[1] then
            chosen := victim;
          elsif eligible[0] then
            chosen := 0;
          else
            chosen := 1;
          end;
          now.valid[chosen] := false;
          now.fill.victim := chosen;
          now.fill.state := FILL_PUSH;
        end;
      end;
    case FILL_PUSH:
      if was.queue_count < QUEUE_DEPTH then
        now.queue[was.queue_count].fill := true;
        now.queue[was.queue_count].way := was.fill.victim;
        undefine now.queue[was.queue_count].lane;
        now.queue_count := was.queue_count + 1;
        now.fill.state := FILL_WAIT_BANKS;
      end;
    case FILL_WAIT_BANKS:
      if !exists q: QueueIndex do q < was.queue_count & was.queue[q].fill end then
        now.fill.state := FILL_TAG_WRITE;
      end;
    case FILL_TAG_WRITE:
      if !was.lookups[1].valid then
        now.tags[was.fill.victim] := was.fill.line;
        now.valid[was.fill.victim] := true;
        undefine now.fill;
        now.fill.state := FILL_IDLE;
      end;
    else
    end;

    -- Write the head unless the return path reads one of its banks
    if was.queue_count > 0 & !(bank_read & (was.queue[0].fill | was.queue[0].lane = bank_lane)) then
      for q: QueueIndex do
        if q + 1 < now.queue_count then
          now.queue[q] := now.queue[q + 1];
        end;
      end;
      now.queue_count := now.queue_count - 1;
      undefine now.queue[now.queue_count];
    end;

    -- Push the write-through word once older reads of the block are decoded
    if was.write.state = WRITE_HIT & push & now.queue_count < QUEUE_DEPTH then
      assert was.valid[was.write.way] & was.tags[was.write.way] = LineOf(was.write.block)
             "write-through word goes to a way that holds another line";
      now.queue[now.queue_count].fill := false;
      now.queue[now.queue_count].way := was.write.way;
      now.queue[now.queue_count].lane := LaneOf(was.write.block);
      now.queue_count := now.queue_count + 1;
      undefine now.write;
      now.write.state := WRITE_FREE;
    end;

    -- Release reads with both beats final
    for t: SlotIndex do
      if now.slots[t].state = SLOT_RETURNED & now.slots[t].beats[0].final & now.slots[t].beats[1].final then
        assert !hold "slot released in the hold cycle";
        if now.slots[t].has_pending then
          undefine now.pendings[now.slots[t].pending];
          now.pendings[now.slots[t].pending].state := PENDING_FREE;
        end;
        ClearSlot(now.slots[t]);
        for u: SlotIndex do
          if now.slots[u].state != SLOT_FREE then
            now.slots[u].older[t] := false;
          end;
        end;
      end;
    end;

    -- Accept a request and start its lookup
    if request >= 1 & request <= 3 then
      found := false;
      for t: SlotIndex do
        if !found & now.slots[t].state = SLOT_FREE then
          found := true;
          s := t;
        end;
      end;
      found := false;
      for q: PendingIndex do
        if !found & now.pendings[q].state = PENDING_FREE then
          found := true;
          p := q;
        end;
      end;
      if found & exists t: SlotIndex do now.slots[t].state = SLOT_FREE end then
        now.slots[s].state := SLOT_LOOKUP;
        now.slots[s].id := id;
        now.slots[s].block := request - 1;
        now.slots[s].hit := false;
        now.slots[s].pending := p;
        now.slots[s].has_pending := true;
        for t: SlotIndex do
          now.slots[s].older[t] := t != s & now.slots[t].state != SLOT_FREE & now.slots[t].id = id;
        end;
        for b: Beat do
          undefine now.slots[s].beats[b].fault;
          now.slots[s].beats[b].decoded := false;
          now.slots[s].beats[b].sent := false;
          now.slots[s].beats[b].transferred := false;
          now.slots[s].beats[b].final := false;
        end;
        now.pendings[p].state := PENDING_RESERVED;
        now.pendings[p].slot := s;
        undefine now.pendings[p].line;
        now.lookups[1].valid := true;
        now.lookups[1].write := false;
        now.lookups[1].index := s;
        now.lookups[1].line := LineOf(request - 1);
        now.reads_left := now.reads_left - 1;
      end;
    elsif request = 4 then
      now.write.state := WRITE_LOOKUP;
      now.write.block := 0;
      now.lookups[1].valid := true;
      now.lookups[1].write := true;
      undefine now.lookups[1].index;
      now.lookups[1].line := 0;
      now.writes_left := now.writes_left - 1;
    end;
  end;
end;

-- Let a drained run step, so that a stuck cycle shows up as a deadlock
rule "finished"
  Quiescent() & now.reads_left = 0 & now.writes_left = 0
==>
begin
  now.finished := !now.finished;
end;
