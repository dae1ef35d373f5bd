-- Check-first sequencer messages

const
  SLOT_COUNT: 2;
  PENDING_COUNT: 2;
  WRITE_COUNT: 1;
  QUEUE_DEPTH: 2;
  SCHEDULER_DEPTH: 5;
  READ_BUDGET: 2;
  WRITE_BUDGET: 1;
  RESET_BUDGET: 1;

  -- Every switch below is true in the specification. Setting one to false
  -- restores an earlier rule and reproduces its recorded counterexample.
  WRITE_SEEN_RULE: true;
  WRITE_SEEN_IN_LOOKUP: true;
  WORDS_BY_LEADER: true;
  RULE2_WAITS_FOR_COMMANDS: true;
  RULE2_WAITS_FOR_BANK_WRITE: true;
  WRITE_HIT_PINS: true;
  VICTIM_SEES_LOOKUPS: true;
  TAG_AFTER_WORDS: true;
  FILL_ABORT_ON_WRITE: true;
  RESET_CLEARS_VALID: true;
  DATAPATH_RESET_WITH_CORE: true;

type
  SlotIndex: 0..SLOT_COUNT-1;
  PendingIndex: 0..PENDING_COUNT-1;
  WriteIndex: 0..WRITE_COUNT-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  SchedulerIndex: 0..SCHEDULER_DEPTH-1;
  ReadId: scalarset(2);
  Way: 0..1;
  Lane: 0..1;
  Line: 0..1;
  Block: 0..2;
  Address: 0..4;
  Version: 0..WRITE_BUDGET;

  CheckWord: record
    line: Line;
    version: Version;
  end;

  DataBeat: record
    block: Block;
    version: Version;
  end;

  SlotState: enum { SLOT_FREE, SLOT_LOOKUP, SLOT_WAIT_WORD, SLOT_READY, SLOT_ISSUED, SLOT_DECODED };

  Slot: record
    state: SlotState;
    id: ReadId;
    block: Block;
    expect: Version;
    undefined_data: boolean;
    write_seen: boolean;
    lookup_hit: boolean;
    lookup_way: Way;
    hit: boolean;
    way: Way;
    pending: PendingIndex;
    has_pending: boolean;
    older: array [SlotIndex] of boolean;
    block_mask: array [WriteIndex] of boolean;
    line_mask: array [WriteIndex] of boolean;
  end;

  PendingState: enum { PENDING_FREE, PENDING_RESERVED, PENDING_LEADER, PENDING_FOLLOWER };
  CheckState: enum { CHECK_WAIT, CHECK_ISSUED, CHECK_DONE };

  Pending: record
    state: PendingState;
    slot: SlotIndex;
    line: Line;
    leader: PendingIndex;
    write_seen: boolean;
    check: CheckState;
    has_word: boolean;
    word: CheckWord;
  end;

  WriteState: enum { WRITE_FREE, WRITE_LOOKUP, WRITE_ACTIVE };

  Write: record
    state: WriteState;
    block: Block;
    version: Version;
    lookup_hit: boolean;
    lookup_way: Way;
    hit: boolean;
    way: Way;
    data_accepted: boolean;
    check_accepted: boolean;
    pushed: boolean;
    written: boolean;
    older: array [WriteIndex] of boolean;
    accept_mask: array [SlotIndex] of boolean;
    decode_mask: array [SlotIndex] of boolean;
  end;

  CommandKind: enum { READ_DATA, READ_CHECK, WRITE_DATA, WRITE_CHECK };

  Command: record
    kind: CommandKind;
    index: 0..3;
    address: Address;
    block: Block;
    version: Version;
    stale: boolean;
  end;

  DataReturn: record
    valid: boolean;
    stale: boolean;
    beat: DataBeat;
  end;

  CheckReturn: record
    valid: boolean;
    stale: boolean;
    line: Line;
    lanes: array [Lane] of Version;
  end;

  QueueKind: enum { QUEUE_FILL, QUEUE_WORD };

  QueueEntry: record
    kind: QueueKind;
    way: Way;
    lane: Lane;
    line: Line;
    lanes: array [Lane] of Version;
    writer: WriteIndex;
  end;

  LookupEntry: record
    write: boolean;
    index: 0..3;
  end;

  FillState: enum { FILL_IDLE, FILL_TAG_READ, FILL_PUSH, FILL_WAIT_BANKS };

  FillUnit: record
    state: FillState;
    line: Line;
    lanes: array [Lane] of Version;
    victim: Way;
    aborted: boolean;
  end;

var
  slots: array [SlotIndex] of Slot;
  pendings: array [PendingIndex] of Pending;
  writes: array [WriteIndex] of Write;

  lookups: array [0..SLOT_COUNT+WRITE_COUNT-1] of LookupEntry;
  lookup_count: 0..SLOT_COUNT+WRITE_COUNT;

  scheduler: array [SchedulerIndex] of Command;
  scheduler_count: 0..SCHEDULER_DEPTH;
  data_returns: array [SlotIndex] of DataReturn;
  check_returns: array [PendingIndex] of CheckReturn;

  valid: array [Way] of boolean;
  tags: array [Way] of Line;
  banks: array [Way] of array [Lane] of CheckWord;
  queue: array [QueueIndex] of QueueEntry;
  queue_count: 0..QUEUE_DEPTH;
  fill: FillUnit;

  memory_data: array [Block] of Version;
  memory_check: array [Line] of array [Lane] of Version;
  front_version: array [Block] of Version;
  undefined_block: array [Block] of boolean;

  reads_left: 0..READ_BUDGET;
  writes_left: 0..WRITE_BUDGET;
  resets_left: 0..RESET_BUDGET;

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

function LaneUsed(line: Line; lane: Lane): boolean;
begin
  return line = 0 | lane = 0;
end;

function CheckAddress(line: Line): Address;
begin
  return 3 + line;
end;

-- Pins and lookup hits
function Pinned(way: Way): boolean;
begin
  for s: SlotIndex do
    if slots[s].state != SLOT_FREE & slots[s].state != SLOT_LOOKUP & slots[s].hit & slots[s].way = way then
      return true;
    end;
  end;
  for w: WriteIndex do
    if WRITE_HIT_PINS & writes[w].state = WRITE_ACTIVE & writes[w].hit & !writes[w].pushed & writes[w].way = way then
      return true;
    end;
  end;
  return false;
end;

function LookupHitInFlight(way: Way): boolean;
begin
  for s: SlotIndex do
    if slots[s].state = SLOT_LOOKUP & slots[s].lookup_hit & slots[s].lookup_way = way then
      return true;
    end;
  end;
  for w: WriteIndex do
    if writes[w].state = WRITE_LOOKUP & writes[w].lookup_hit & writes[w].lookup_way = way then
      return true;
    end;
  end;
  return false;
end;

function VictimAllowed(way: Way): boolean;
begin
  if Pinned(way) then
    return false;
  end;
  if VICTIM_SEES_LOOKUPS & LookupHitInFlight(way) then
    return false;
  end;
  return true;
end;

-- Write release conditions
function WriteReleasesReads(w: WriteIndex): boolean;
var
  bank_done: boolean;
begin
  if RULE2_WAITS_FOR_BANK_WRITE then
    bank_done := writes[w].written;
  else
    bank_done := writes[w].pushed;
  end;
  if writes[w].state != WRITE_ACTIVE then
    return false;
  end;
  if RULE2_WAITS_FOR_COMMANDS then
    return writes[w].data_accepted & writes[w].check_accepted & (!writes[w].hit | bank_done);
  end;
  return !writes[w].hit | bank_done;
end;

function Rule2Clear(s: SlotIndex): boolean;
begin
  for w: WriteIndex do
    if slots[s].block_mask[w] & !WriteReleasesReads(w) then
      return false;
    end;
  end;
  return true;
end;

function Rule3Clear(s: SlotIndex): boolean;
begin
  for w: WriteIndex do
    if slots[s].line_mask[w] & !writes[w].check_accepted then
      return false;
    end;
  end;
  return true;
end;

function AcceptMaskClear(w: WriteIndex): boolean;
begin
  for s: SlotIndex do
    if writes[w].accept_mask[s] then
      return false;
    end;
  end;
  return true;
end;

function DecodeMaskClear(w: WriteIndex): boolean;
begin
  for s: SlotIndex do
    if writes[w].decode_mask[s] then
      return false;
    end;
  end;
  return true;
end;

function OlderWritesSent(w: WriteIndex): boolean;
begin
  for v: WriteIndex do
    if writes[w].older[v] & !writes[v].check_accepted then
      return false;
    end;
  end;
  return true;
end;

function QueueHasFill(): boolean;
begin
  for q: QueueIndex do
    if q < queue_count & queue[q].kind = QUEUE_FILL then
      return true;
    end;
  end;
  return false;
end;

function WriteInFlight(line: Line; lane: Lane): boolean;
begin
  for w: WriteIndex do
    if writes[w].state != WRITE_FREE & LineOf(writes[w].block) = line & LaneOf(writes[w].block) = lane then
      return true;
    end;
  end;
  for i: SchedulerIndex do
    if i < scheduler_count & (scheduler[i].kind = WRITE_DATA | scheduler[i].kind = WRITE_CHECK)
       & LineOf(scheduler[i].block) = line & LaneOf(scheduler[i].block) = lane then
      return true;
    end;
  end;
  for q: QueueIndex do
    if q < queue_count & queue[q].kind = QUEUE_WORD & queue[q].line = line & queue[q].lane = lane then
      return true;
    end;
  end;
  return false;
end;

function Quiescent(): boolean;
begin
  for s: SlotIndex do
    if slots[s].state != SLOT_FREE then
      return false;
    end;
  end;
  for w: WriteIndex do
    if writes[w].state != WRITE_FREE then
      return false;
    end;
  end;
  for s: SlotIndex do
    if data_returns[s].valid then
      return false;
    end;
  end;
  for p: PendingIndex do
    if check_returns[p].valid then
      return false;
    end;
  end;
  return scheduler_count = 0 & queue_count = 0 & fill.state = FILL_IDLE;
end;

-- Scheduler queue
procedure PushCommand(kind: CommandKind; index: 0..3; address: Address; block: Block; version: Version);
begin
  scheduler[scheduler_count].kind := kind;
  scheduler[scheduler_count].index := index;
  scheduler[scheduler_count].address := address;
  scheduler[scheduler_count].block := block;
  scheduler[scheduler_count].version := version;
  scheduler[scheduler_count].stale := false;
  scheduler_count := scheduler_count + 1;
end;

procedure PopCommand(i: SchedulerIndex);
begin
  for j: SchedulerIndex do
    if j >= i & j + 1 < scheduler_count then
      scheduler[j] := scheduler[j + 1];
    end;
  end;
  scheduler_count := scheduler_count - 1;
  undefine scheduler[scheduler_count];
end;

-- Tag pipeline order
procedure PushLookup(write: boolean; index: 0..3);
begin
  lookups[lookup_count].write := write;
  lookups[lookup_count].index := index;
  lookup_count := lookup_count + 1;
end;

procedure PopLookup();
begin
  for i: 0..SLOT_COUNT+WRITE_COUNT-1 do
    if i + 1 < lookup_count then
      lookups[i] := lookups[i + 1];
    end;
  end;
  lookup_count := lookup_count - 1;
  undefine lookups[lookup_count];
end;

function LookupHead(write: boolean; index: 0..3): boolean;
begin
  return lookup_count > 0 & lookups[0].write = write & lookups[0].index = index;
end;

-- Partition write queue
procedure PopQueue();
begin
  for q: QueueIndex do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Idle field cleanup
procedure ClearSlot(s: SlotIndex);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure ClearPending(p: PendingIndex);
begin
  undefine pendings[p];
  pendings[p].state := PENDING_FREE;
end;

procedure ClearWrite(w: WriteIndex);
begin
  undefine writes[w];
  writes[w].state := WRITE_FREE;
end;

procedure ClearFill();
begin
  undefine fill;
  fill.state := FILL_IDLE;
end;

procedure ClearReturns();
begin
  for s: SlotIndex do
    undefine data_returns[s];
    data_returns[s].valid := false;
  end;
  for p: PendingIndex do
    undefine check_returns[p];
    check_returns[p].valid := false;
  end;
end;

procedure ResetBlock();
begin
  undefine lookups;
  lookup_count := 0;
  for s: SlotIndex do
    ClearSlot(s);
  end;
  for p: PendingIndex do
    ClearPending(p);
  end;
  for w: WriteIndex do
    ClearWrite(w);
  end;
  for q: QueueIndex do
    undefine queue[q];
  end;
  queue_count := 0;
  ClearFill();
  if RESET_CLEARS_VALID then
    for way: Way do
      valid[way] := false;
      undefine tags[way];
      undefine banks[way];
    end;
  end;
end;

-- Lookup sample
procedure SampleLookup(line: Line; var hit: boolean; var way: Way);
begin
  hit := false;
  undefine way;
  for v: Way do
    if valid[v] & tags[v] = line then
      hit := true;
      way := v;
    end;
  end;
end;

procedure InstallClean(way: Way; line: Line);
begin
  valid[way] := true;
  tags[way] := line;
  for n: Lane do
    if LaneUsed(line, n) then
      banks[way][n].line := line;
      banks[way][n].version := 0;
    end;
  end;
end;

-- Start empty, or with line 0, line 1 or both already cached
ruleset cached: 0..3 do
startstate "warm cache"
begin
  for s: SlotIndex do
    ClearSlot(s);
  end;
  for p: PendingIndex do
    ClearPending(p);
  end;
  for w: WriteIndex do
    ClearWrite(w);
  end;
  undefine lookups;
  lookup_count := 0;
  undefine scheduler;
  scheduler_count := 0;
  ClearReturns();
  for way: Way do
    valid[way] := false;
  end;
  undefine tags;
  undefine banks;
  if cached = 1 | cached = 3 then
    InstallClean(0, 0);
  end;
  if cached = 2 then
    InstallClean(0, 1);
  end;
  if cached = 3 then
    InstallClean(1, 1);
  end;
  undefine queue;
  queue_count := 0;
  ClearFill();
  for b: Block do
    memory_data[b] := 0;
    front_version[b] := 0;
    undefined_block[b] := false;
  end;
  for l: Line do
    for n: Lane do
      memory_check[l][n] := 0;
    end;
  end;
  reads_left := READ_BUDGET;
  writes_left := WRITE_BUDGET;
  resets_left := RESET_BUDGET;
end;
end;

-- Front-end read request
ruleset id: ReadId; block: Block do
  rule "accept read"
    reads_left > 0
    & exists s: SlotIndex do slots[s].state = SLOT_FREE end
    & exists p: PendingIndex do pendings[p].state = PENDING_FREE end
  ==>
  var
    s: SlotIndex;
    p: PendingIndex;
    found: boolean;
  begin
    found := false;
    for i: SlotIndex do
      if !found & slots[i].state = SLOT_FREE then
        s := i;
        found := true;
      end;
    end;
    found := false;
    for i: PendingIndex do
      if !found & pendings[i].state = PENDING_FREE then
        p := i;
        found := true;
      end;
    end;

    -- Record order, masks and the expected data
    slots[s].state := SLOT_LOOKUP;
    slots[s].id := id;
    slots[s].block := block;
    slots[s].expect := front_version[block];
    slots[s].undefined_data := undefined_block[block];
    slots[s].pending := p;
    slots[s].has_pending := true;
    slots[s].hit := false;
    slots[s].write_seen := false;
    for t: SlotIndex do
      slots[s].older[t] := t != s & slots[t].state != SLOT_FREE & slots[t].id = id;
    end;
    for w: WriteIndex do
      slots[s].block_mask[w] := writes[w].state != WRITE_FREE & writes[w].block = block;
      slots[s].line_mask[w] := writes[w].state != WRITE_FREE & LineOf(writes[w].block) = LineOf(block);
    end;
    pendings[p].state := PENDING_RESERVED;
    pendings[p].slot := s;

    -- Read the tags
    SampleLookup(LineOf(block), slots[s].lookup_hit, slots[s].lookup_way);
    PushLookup(false, s);
    reads_left := reads_left - 1;
  end;
end;

-- Lookup result
ruleset s: SlotIndex do
  rule "read lookup result"
    slots[s].state = SLOT_LOOKUP & LookupHead(false, s)
  ==>
  var
    p: PendingIndex;
    merged: boolean;
  begin
    PopLookup();
    p := slots[s].pending;
    if slots[s].lookup_hit then
      slots[s].hit := true;
      slots[s].way := slots[s].lookup_way;
      slots[s].state := SLOT_READY;
      slots[s].has_pending := false;
      undefine slots[s].pending;
      ClearPending(p);
    else
      merged := false;
      for q: PendingIndex do
        if !merged & pendings[q].state = PENDING_LEADER & pendings[q].line = LineOf(slots[s].block)
           & pendings[q].check != CHECK_DONE & (!WRITE_SEEN_RULE | !pendings[q].write_seen) then
          merged := true;
          pendings[p].state := PENDING_FOLLOWER;
          pendings[p].leader := q;
        end;
      end;
      if !merged then
        pendings[p].state := PENDING_LEADER;
        pendings[p].write_seen := WRITE_SEEN_IN_LOOKUP & slots[s].write_seen;
        pendings[p].check := CHECK_WAIT;
      end;
      pendings[p].line := LineOf(slots[s].block);
      pendings[p].has_word := false;
      slots[s].state := SLOT_WAIT_WORD;
    end;
    undefine slots[s].lookup_hit;
    undefine slots[s].lookup_way;
    undefine slots[s].write_seen;
  end;
end;

-- Check read issue (rule 3)
ruleset p: PendingIndex do
  rule "issue check read"
    pendings[p].state = PENDING_LEADER & pendings[p].check = CHECK_WAIT
    & Rule3Clear(pendings[p].slot) & scheduler_count < SCHEDULER_DEPTH
  ==>
  begin
    PushCommand(READ_CHECK, p, CheckAddress(pendings[p].line), 0, 0);
    pendings[p].check := CHECK_ISSUED;
  end;
end;

-- Data read issue (rule 2)
ruleset s: SlotIndex do
  rule "issue data read"
    slots[s].state = SLOT_READY & Rule2Clear(s) & scheduler_count < SCHEDULER_DEPTH
  ==>
  begin
    PushCommand(READ_DATA, s, slots[s].block, slots[s].block, 0);
    slots[s].state := SLOT_ISSUED;
    for w: WriteIndex do
      writes[w].accept_mask[s] := false;
    end;
  end;
end;

-- Front-end write request
ruleset block: 0..1 do
  rule "accept write"
    writes_left > 0 & exists w: WriteIndex do writes[w].state = WRITE_FREE end
  ==>
  var
    w: WriteIndex;
    found: boolean;
  begin
    found := false;
    for i: WriteIndex do
      if !found & writes[i].state = WRITE_FREE then
        w := i;
        found := true;
      end;
    end;

    -- Take a new version
    writes[w].state := WRITE_LOOKUP;
    writes[w].block := block;
    writes[w].version := WRITE_BUDGET - writes_left + 1;
    front_version[block] := writes[w].version;
    undefined_block[block] := false;
    writes[w].hit := false;
    writes[w].data_accepted := false;
    writes[w].check_accepted := false;
    writes[w].pushed := false;
    writes[w].written := false;
    for v: WriteIndex do
      writes[w].older[v] := v != w & writes[v].state != WRITE_FREE;
    end;

    -- Record older reads of the block (rule 1)
    for s: SlotIndex do
      writes[w].accept_mask[s] := slots[s].state != SLOT_FREE & slots[s].state != SLOT_ISSUED
                                  & slots[s].state != SLOT_DECODED & slots[s].block = block;
      writes[w].decode_mask[s] := slots[s].state != SLOT_FREE & slots[s].state != SLOT_DECODED
                                  & slots[s].block = block;
    end;

    -- Mark leaders of the line
    for p: PendingIndex do
      if pendings[p].state = PENDING_LEADER & pendings[p].line = LineOf(block) then
        pendings[p].write_seen := true;
      end;
    end;

    for s: SlotIndex do
      if slots[s].state = SLOT_LOOKUP & LineOf(slots[s].block) = LineOf(block) then
        slots[s].write_seen := true;
      end;
    end;

    -- Abort a matching install
    if FILL_ABORT_ON_WRITE & fill.state != FILL_IDLE & fill.line = LineOf(block) then
      fill.aborted := true;
    end;

    SampleLookup(LineOf(block), writes[w].lookup_hit, writes[w].lookup_way);
    PushLookup(true, w);
    writes_left := writes_left - 1;
  end;
end;

ruleset w: WriteIndex do
  rule "write lookup result"
    writes[w].state = WRITE_LOOKUP & LookupHead(true, w)
  ==>
  begin
    PopLookup();
    writes[w].hit := writes[w].lookup_hit;
    if writes[w].lookup_hit then
      writes[w].way := writes[w].lookup_way;
    end;
    undefine writes[w].lookup_hit;
    undefine writes[w].lookup_way;
    writes[w].state := WRITE_ACTIVE;
  end;

  -- Write commands (rule 1, request order)
  rule "issue write data"
    writes[w].state = WRITE_ACTIVE & !writes[w].data_accepted & AcceptMaskClear(w)
    & OlderWritesSent(w) & scheduler_count < SCHEDULER_DEPTH
  ==>
  begin
    PushCommand(WRITE_DATA, w, writes[w].block, writes[w].block, writes[w].version);
    writes[w].data_accepted := true;
  end;

  rule "issue write check"
    writes[w].state = WRITE_ACTIVE & writes[w].data_accepted & !writes[w].check_accepted
    & scheduler_count < SCHEDULER_DEPTH
  ==>
  begin
    PushCommand(WRITE_CHECK, w, CheckAddress(LineOf(writes[w].block)), writes[w].block, writes[w].version);
    writes[w].check_accepted := true;
  end;

  -- Write-through word (rule 1 decode mask)
  rule "push write-through word"
    writes[w].state = WRITE_ACTIVE & writes[w].hit & !writes[w].pushed & DecodeMaskClear(w)
    & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].kind := QUEUE_WORD;
    queue[queue_count].way := writes[w].way;
    queue[queue_count].lane := LaneOf(writes[w].block);
    queue[queue_count].line := LineOf(writes[w].block);
    queue[queue_count].lanes[LaneOf(writes[w].block)] := writes[w].version;
    queue[queue_count].writer := w;
    queue_count := queue_count + 1;
    writes[w].pushed := true;
  end;

  rule "release write"
    writes[w].state = WRITE_ACTIVE & writes[w].data_accepted & writes[w].check_accepted
    & (!writes[w].hit | (writes[w].pushed & (!RULE2_WAITS_FOR_BANK_WRITE | writes[w].written)))
  ==>
  begin
    ClearWrite(w);
    for s: SlotIndex do
      if slots[s].state != SLOT_FREE then
        slots[s].block_mask[w] := false;
        slots[s].line_mask[w] := false;
      end;
    end;
    for v: WriteIndex do
      if writes[v].state != WRITE_FREE then
        writes[v].older[w] := false;
      end;
    end;
  end;
end;

-- Scheduler completion in per-address acceptance order
ruleset i: SchedulerIndex do
  rule "scheduler completes"
    i < scheduler_count
    & !exists j: SchedulerIndex do j < i & scheduler[j].address = scheduler[i].address end
  ==>
  var
    command: Command;
  begin
    command := scheduler[i];
    PopCommand(i);
    switch command.kind
    case READ_DATA:
      if data_returns[command.index].valid then
        error "a return from before the reset and a new return share one tag";
      end;
      data_returns[command.index].valid := true;
      data_returns[command.index].stale := command.stale;
      data_returns[command.index].beat.block := command.block;
      data_returns[command.index].beat.version := memory_data[command.block];
    case READ_CHECK:
      if check_returns[command.index].valid then
        error "a check line from before the reset and a new one share one tag";
      end;
      check_returns[command.index].valid := true;
      check_returns[command.index].stale := command.stale;
      check_returns[command.index].line := command.address - 3;
      for n: Lane do
        check_returns[command.index].lanes[n] := memory_check[command.address - 3][n];
      end;
    case WRITE_DATA:
      memory_data[command.block] := command.version;
    case WRITE_CHECK:
      memory_check[LineOf(command.block)][LaneOf(command.block)] := command.version;
    end;
  end;
end;

-- Data return and decode
ruleset s: SlotIndex do
  rule "data return"
    data_returns[s].valid
  ==>
  var
    beat: DataBeat;
    word: CheckWord;
    stale: boolean;
    lane: Lane;
  begin
    beat := data_returns[s].beat;
    stale := data_returns[s].stale;
    undefine data_returns[s];
    data_returns[s].valid := false;

    -- Drop a tag that names no outstanding command
    if slots[s].state != SLOT_ISSUED then
      if !stale then
        error "data return for a slot that issued no read";
      end;
    else
      if stale then
        error "return from before the reset taken as the answer to a new read";
      end;
      assert beat.block = slots[s].block "data return carries another block";

      -- Select the check word
      lane := LaneOf(slots[s].block);
      if slots[s].hit then
        assert valid[slots[s].way] "hit read decodes from an invalid way";
        assert tags[slots[s].way] = LineOf(slots[s].block) "hit read decodes from a way that holds another line";
        word := banks[slots[s].way][lane];
      else
        assert pendings[slots[s].pending].has_word "miss read decodes without its word";
        word := pendings[slots[s].pending].word;
      end;

      -- Check ownership and data
      assert word.line = LineOf(slots[s].block) "check word belongs to another line";
      if !slots[s].undefined_data then
        assert word.version = beat.version "check word does not belong to the data read";
        assert beat.version = slots[s].expect "read returned data out of front-end order";
      end;

      slots[s].state := SLOT_DECODED;
      for w: WriteIndex do
        writes[w].decode_mask[s] := false;
      end;
    end;
  end;

  -- Final status in per-ID order
  rule "deliver read"
    slots[s].state = SLOT_DECODED & !exists t: SlotIndex do slots[s].older[t] end
  ==>
  begin
    if slots[s].has_pending then
      ClearPending(slots[s].pending);
    end;
    ClearSlot(s);
    for t: SlotIndex do
      if slots[t].state != SLOT_FREE then
        slots[t].older[s] := false;
      end;
    end;
  end;
end;

-- Check line return
ruleset p: PendingIndex do
  rule "check return"
    check_returns[p].valid
  ==>
  var
    response: CheckReturn;
    s: SlotIndex;
  begin
    response := check_returns[p];
    undefine check_returns[p];
    check_returns[p].valid := false;

    if pendings[p].state != PENDING_LEADER | pendings[p].check != CHECK_ISSUED then
      if !response.stale then
        error "check return for an entry that issued no check read";
      end;
    else
      if response.stale then
        error "check line from before the reset taken as the answer to a new read";
      end;
      assert response.line = pendings[p].line "check return carries another line";

      -- Deliver words to the leader and its followers
      for q: PendingIndex do
        if q = p | (pendings[q].state = PENDING_FOLLOWER & pendings[q].leader = p & !pendings[q].has_word)
           | (!WORDS_BY_LEADER & (pendings[q].state = PENDING_LEADER | pendings[q].state = PENDING_FOLLOWER)
              & pendings[q].line = response.line & !pendings[q].has_word) then
          s := pendings[q].slot;
          if !pendings[q].has_word then
            pendings[q].has_word := true;
            pendings[q].word.line := response.line;
            pendings[q].word.version := response.lanes[LaneOf(slots[s].block)];
            slots[s].state := SLOT_READY;
          end;
        end;
      end;
      pendings[p].check := CHECK_DONE;

      -- Send the fill
      if fill.state = FILL_IDLE & (!WRITE_SEEN_RULE | !pendings[p].write_seen) then
        fill.state := FILL_TAG_READ;
        fill.line := response.line;
        fill.aborted := false;
        for n: Lane do
          if LaneUsed(response.line, n) then
            fill.lanes[n] := response.lanes[n];
          end;
        end;
      end;
    end;
  end;
end;

-- Fill unit steps 1 and 2
ruleset victim: Way do
  rule "fill chooses victim"
    fill.state = FILL_TAG_READ & !fill.aborted
    & !exists v: Way do valid[v] & tags[v] = fill.line end
    & VictimAllowed(victim)
  ==>
  begin
    valid[victim] := false;
    fill.victim := victim;
    fill.state := FILL_PUSH;
    if !TAG_AFTER_WORDS then
      tags[victim] := fill.line;
      valid[victim] := true;
    end;
  end;
end;

rule "fill dropped"
  fill.state = FILL_TAG_READ
  & (fill.aborted
     | exists v: Way do valid[v] & tags[v] = fill.line end
     | forall v: Way do !VictimAllowed(v) end)
==>
begin
  ClearFill();
end;

-- Fill unit step 3
rule "fill pushes line"
  fill.state = FILL_PUSH & queue_count < QUEUE_DEPTH
==>
begin
  queue[queue_count].kind := QUEUE_FILL;
  queue[queue_count].way := fill.victim;
  queue[queue_count].line := fill.line;
  queue[queue_count].lanes := fill.lanes;
  queue_count := queue_count + 1;
  fill.state := FILL_WAIT_BANKS;
end;

-- Fill unit steps 4 and 5
rule "fill installs tag"
  fill.state = FILL_WAIT_BANKS & !QueueHasFill()
==>
begin
  if !fill.aborted then
    tags[fill.victim] := fill.line;
    valid[fill.victim] := true;
  elsif !TAG_AFTER_WORDS then
    valid[fill.victim] := false;
  end;
  ClearFill();
end;

-- Bank write from the queue head
rule "bank write"
  queue_count > 0
==>
var
  entry: QueueEntry;
begin
  entry := queue[0];
  PopQueue();
  if entry.kind = QUEUE_FILL then
    for n: Lane do
      if LaneUsed(entry.line, n) then
        banks[entry.way][n].line := entry.line;
        banks[entry.way][n].version := entry.lanes[n];
      else
        undefine banks[entry.way][n];
      end;
    end;
  else
    banks[entry.way][entry.lane].line := entry.line;
    banks[entry.way][entry.lane].version := entry.lanes[entry.lane];
    if writes[entry.writer].state = WRITE_ACTIVE & writes[entry.writer].version = entry.lanes[entry.lane] then
      writes[entry.writer].written := true;
    end;
  end;
end;

-- Core reset alone
rule "core reset"
  resets_left > 0
==>
begin
  ResetBlock();
  if DATAPATH_RESET_WITH_CORE then
    undefine scheduler;
    scheduler_count := 0;
    ClearReturns();
  else
    for i: SchedulerIndex do
      if i < scheduler_count then
        scheduler[i].stale := true;
        if scheduler[i].kind = WRITE_DATA | scheduler[i].kind = WRITE_CHECK then
          undefined_block[scheduler[i].block] := true;
        end;
      end;
    end;
    for s: SlotIndex do
      if data_returns[s].valid then
        data_returns[s].stale := true;
      end;
    end;
    for p: PendingIndex do
      if check_returns[p].valid then
        check_returns[p].stale := true;
      end;
    end;
  end;

  -- Writes cut in half leave the block undefined
  for b: Block do
    front_version[b] := memory_data[b];
    if memory_data[b] != memory_check[LineOf(b)][LaneOf(b)] then
      undefined_block[b] := true;
    end;
  end;
  resets_left := resets_left - 1;
end;

rule "idle"
  Quiescent() & reads_left = 0 & writes_left = 0
==>
begin
end;

-- Cached lines never go stale
invariant "cached line matches memory once writes drain"
  forall v: Way do
    forall n: Lane do
      (valid[v] & LaneUsed(tags[v], n)
       & !WriteInFlight(tags[v], n) & fill.state = FILL_IDLE & queue_count = 0)
      -> (banks[v][n].line = tags[v] & banks[v][n].version = memory_check[tags[v]][n])
    end
  end;

-- Two ways never hold one line
invariant "no duplicate line"
  !(valid[0] & valid[1] & tags[0] = tags[1]);

liveness "every request completes"
  Quiescent();
