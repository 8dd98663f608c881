-- Life of a metadata queue entry, one message at a time

const
  ENTRIES: 3;
  IDS: 6;
  UPPERS: 1;
  UPPER_VALUES: 2;
  AHEAD_DEPTH: 2;
  RECORD_DEPTH: 4;
  TRAIN_DEPTH: 1;
  BRANCH_SLOTS: 1;
  OMIT_CLOSING: false;
  OMITTED_LIVE: 2;

type
  Id: 0..IDS-1;
  Distance: 0..IDS-1;
  Count: 0..ENTRIES;
  Slot: 0..ENTRIES-1;
  UpperIndex: 0..UPPERS-1;
  UpperChoice: 0..UPPERS;
  UpperValue: 0..UPPER_VALUES-1;
  BranchSlot: 0..BRANCH_SLOTS-1;
  Outcome: array [BranchSlot] of boolean;
  RecordKind: enum { BRANCH, CLOSE_BRANCH, CLOSE };
  EntryState: enum { IDLE, WRITTEN, FETCHING, HELD };
  RedirectClass: enum { LIVE, RELEASED, UNWRITTEN };

  Entry: record
    state: EntryState;
    id: Id;
    upper: UpperIndex;
    outcome: Outcome;
  end;

  UpperEntry: record
    valid: boolean;
    value: UpperValue;
    last: Id;
  end;

  -- stale is kept by the checker, not by the design
  RetireRecord: record
    id: Id;
    slot: BranchSlot;
    branch: boolean;
    closing: boolean;
    squashed: boolean;
    stale: boolean;
  end;

  ReadAhead: record
    valid: boolean;
    id: Id;
    killed: boolean;
    stale: boolean;
  end;

  -- what the front end wrote and the ROB reported for one block
  Block: record
    live: boolean;
    id: Id;
    upper: UpperValue;
    sent: Outcome;
    closed: boolean;
    omitted: boolean;
  end;

var
  -- design
  head: Id;
  tail: Id;
  ahead: Id;
  entry: array [Slot] of Entry;
  upper: array [UpperIndex] of UpperEntry;
  fetch: ReadAhead;
  records: array [0..RECORD_DEPTH-1] of RetireRecord;
  record_count: 0..RECORD_DEPTH;
  train: array [0..TRAIN_DEPTH-1] of Id;
  train_count: 0..TRAIN_DEPTH;

  -- environment and checker
  block: array [Slot] of Block;
  rob: Id;
  last_completed: Id;
  last_trained: Id;
  quiet: boolean;

-- Queue arithmetic

function slot_of(id: Id): Slot;
begin
  return id % ENTRIES;
end;

function next_id(id: Id): Id;
begin
  return (id + 1) % IDS;
end;

function distance(id: Id): Distance;
begin
  return (id - head + IDS) % IDS;
end;

function live_count(): Count;
begin
  return (tail - head + IDS) % IDS;
end;

function is_live(id: Id): boolean;
begin
  return distance(id) < live_count();
end;

function upper_held(u: UpperIndex): boolean;
begin
  return upper[u].valid & is_live(upper[u].last);
end;

function upper_choice(v: UpperValue): UpperChoice;
begin
  for u: UpperIndex do
    if upper_held(u) & upper[u].value = v then
      return u;
    endif;
  end;
  for u: UpperIndex do
    if !upper_held(u) then
      return u;
    endif;
  end;
  return UPPERS;
end;

-- Checker view of the block order

function block_distance(id: Id): Distance;
begin
  return (id - last_completed - 1 + 2 * IDS) % IDS;
end;

function block_live(id: Id): boolean;
begin
  return block[slot_of(id)].live & block[slot_of(id)].id = id;
end;

function omitted_live(): Count;
var count: Count;
begin
  count := 0;
  for s: Slot do
    if block[s].live & block[s].omitted then
      count := count + 1;
    endif;
  end;
  return count;
end;

function record_ok(sent: Outcome; kind: RecordKind; branch_slot: BranchSlot): boolean;
begin
  if kind = CLOSE then
    return branch_slot = 0;
  endif;
  return !exists t: BranchSlot do t >= branch_slot & sent[t] end;
end;

function transfer_ok(kind0: RecordKind; slot0: BranchSlot; two: boolean;
                     kind1: RecordKind; slot1: BranchSlot): boolean;
var sent: Outcome;
    next: Id;
begin
  if !block_live(rob) | block[slot_of(rob)].closed then
    return false;
  endif;
  sent := block[slot_of(rob)].sent;
  if !record_ok(sent, kind0, slot0) then
    return false;
  endif;
  if !two then
    return kind1 = BRANCH & slot1 = 0;
  endif;
  if kind0 = BRANCH then
    sent[slot0] := true;
    return record_ok(sent, kind1, slot1);
  endif;
  next := next_id(rob);
  if !block_live(next) | block[slot_of(next)].closed then
    return false;
  endif;
  return record_ok(block[slot_of(next)].sent, kind1, slot1);
end;

procedure present(kind: RecordKind; branch_slot: BranchSlot);
var b: Slot;
begin
  b := slot_of(rob);
  assert record_count < RECORD_DEPTH "record lost at a full record queue";
  records[record_count].id := rob;
  records[record_count].branch := kind != CLOSE;
  records[record_count].closing := kind != BRANCH;
  records[record_count].squashed := false;
  records[record_count].stale := false;
  if kind != CLOSE then
    records[record_count].slot := branch_slot;
    block[b].sent[branch_slot] := true;
  else
    undefine records[record_count].slot;
  endif;
  record_count := record_count + 1;
  if kind != BRANCH then
    block[b].closed := true;
    rob := next_id(rob);
  endif;
end;

procedure pop_record();
begin
  for r: 0..RECORD_DEPTH-2 do
    records[r] := records[r + 1];
  end;
  undefine records[RECORD_DEPTH-1];
  record_count := record_count - 1;
end;

procedure clear_entry(s: Slot);
begin
  undefine entry[s];
  entry[s].state := IDLE;
end;

procedure clear_block(s: Slot);
begin
  undefine block[s];
  block[s].live := false;
end;

-- Idle fields are left undefined so that equal queues are one state

procedure tidy();
begin
  for u: UpperIndex do
    if !upper_held(u) then
      undefine upper[u];
      upper[u].valid := false;
    endif;
  end;
  if !fetch.valid then
    undefine fetch;
    fetch.valid := false;
  endif;
end;

-- Completion hands the head entry to training and releases it

procedure complete_head(skipped: boolean);
var s: Slot;
begin
  s := slot_of(head);
  if entry[s].state != HELD | entry[s].id != head then
    error "completion of an entry that was not read ahead";
  endif;
  assert block_live(head) "completion of a squashed or released block";
  assert head = next_id(last_completed) "blocks complete out of queue order";
  assert entry[s].outcome = block[s].sent "completed block differs from its records";
  if skipped then
    assert block[s].omitted "block skipped although its closing record was sent";
  else
    assert block[s].closed & !block[s].omitted "block closed without its closing record";
  endif;
  assert train_count < TRAIN_DEPTH "training queue overflow";

  train[train_count] := head;
  train_count := train_count + 1;
  clear_entry(s);
  clear_block(s);
  last_completed := head;
  head := next_id(head);
end;

-- Squash by a redirect, applied to design and checker alike

procedure squash_design(keep: Count);
begin
  for s: Slot do
    if entry[s].state != IDLE & distance(entry[s].id) >= keep then
      clear_entry(s);
    endif;
  end;
  if fetch.valid & distance(fetch.id) >= keep then
    fetch.killed := true;
  endif;
  for r: 0..RECORD_DEPTH-1 do
    if r < record_count then
      if is_live(records[r].id) & distance(records[r].id) >= keep then
        records[r].squashed := true;
      endif;
    endif;
  end;
  for u: UpperIndex do
    if upper_held(u) & keep > 0 & distance(upper[u].last) >= keep then
      upper[u].last := (head + keep - 1) % IDS;
    endif;
  end;
  if distance(ahead) > keep then
    ahead := (head + keep) % IDS;
  endif;
  tail := (head + keep) % IDS;
end;

procedure squash_blocks(keep: Distance);
begin
  for s: Slot do
    if block[s].live then
      if block_distance(block[s].id) >= keep then
        clear_block(s);
      endif;
    endif;
  end;
  if fetch.valid then
    if !block_live(fetch.id) then
      fetch.stale := true;
    endif;
  endif;
  for r: 0..RECORD_DEPTH-1 do
    if r < record_count then
      if !block_live(records[r].id) then
        records[r].stale := true;
      endif;
    endif;
  end;
  if block_distance(rob) > keep then
    rob := (last_completed + 1 + keep) % IDS;
  endif;
end;

startstate
begin
  head := 0;
  tail := 0;
  ahead := 0;
  for s: Slot do
    clear_entry(s);
    clear_block(s);
  end;
  for u: UpperIndex do
    undefine upper[u];
    upper[u].valid := false;
  end;
  undefine fetch;
  fetch.valid := false;
  undefine records;
  record_count := 0;
  undefine train;
  train_count := 0;
  rob := 0;
  last_completed := IDS - 1;
  last_trained := IDS - 1;
  quiet := false;
end;

-- Metadata write

ruleset v: UpperValue do
  rule "write"
    !quiet & live_count() < ENTRIES & upper_choice(v) != UPPERS
  ==>
  var s: Slot;
      u: UpperIndex;
  begin
    s := slot_of(tail);
    if entry[s].state != IDLE then
      error "write to an entry in use";
    endif;
    assert !block[s].live "write reuses the ID of a block in flight";
    u := upper_choice(v);

    entry[s].state := WRITTEN;
    entry[s].id := tail;
    entry[s].upper := u;
    undefine entry[s].outcome;
    upper[u].valid := true;
    upper[u].value := v;
    upper[u].last := tail;

    block[s].live := true;
    block[s].id := tail;
    block[s].upper := v;
    for b: BranchSlot do
      block[s].sent[b] := false;
    end;
    block[s].closed := false;
    block[s].omitted := false;

    tail := next_id(tail);
    tidy();
  end;
end;

-- Redirect to any ID

ruleset x: Id do
  rule "redirect"
    !quiet
  ==>
  var class, expected: RedirectClass;
      s: Slot;
  begin
    if is_live(x) then
      class := LIVE;
    elsif distance(x) >= ENTRIES then
      class := RELEASED;
    else
      class := UNWRITTEN;
    endif;
    if block_live(x) then
      expected := LIVE;
    elsif block_distance(x) >= ENTRIES then
      expected := RELEASED;
    else
      expected := UNWRITTEN;
    endif;
    assert class = expected "redirect classified wrongly";

    s := slot_of(x);
    switch class
    case LIVE:
      if entry[s].state = IDLE | entry[s].id != x then
        error "redirect read-back of an entry not in the queue";
      endif;
      assert upper[entry[s].upper].value = block[s].upper "redirect returns a wrong PC";
      squash_design(distance(x) + 1);
      squash_blocks(block_distance(x) + 1);
    case RELEASED:
      squash_design(0);
      squash_blocks(0);
    case UNWRITTEN:
    endswitch;
    tidy();
  end;
end;

-- Read-ahead from the head, one entry in flight

rule "read-ahead issue"
  !fetch.valid & is_live(ahead) & distance(ahead) < AHEAD_DEPTH
==>
var s: Slot;
begin
  s := slot_of(ahead);
  if entry[s].state != WRITTEN | entry[s].id != ahead then
    error "read-ahead of an entry that is not written";
  endif;
  entry[s].state := FETCHING;
  fetch.valid := true;
  fetch.id := ahead;
  fetch.killed := false;
  fetch.stale := false;
  ahead := next_id(ahead);
end;

rule "read-ahead data"
  fetch.valid
==>
var s: Slot;
begin
  if fetch.killed then
    assert fetch.stale "read-ahead of a live entry dropped";
  else
    assert !fetch.stale "read-ahead data of a squashed entry kept";
    s := slot_of(fetch.id);
    if entry[s].state != FETCHING | entry[s].id != fetch.id then
      error "read-ahead data for an entry that is not being read";
    endif;
    entry[s].state := HELD;
    for b: BranchSlot do
      entry[s].outcome[b] := false;
    end;
  endif;
  fetch.valid := false;
  tidy();
end;

-- ROB: a pair of records, or a single one, joins the record queue behind those held

-- ret_ready is registered, so the RTL counts the records at the edge before a transfer, the
-- input register included. Records can only leave the queue after that edge, so checking the
-- count at the transfer allows every RTL order and adds only orders in which the ROB waits a cycle.

ruleset kind0: RecordKind; slot0: BranchSlot; two: boolean;
        kind1: RecordKind; slot1: BranchSlot do
  rule "retire transfer"
    record_count <= RECORD_DEPTH - 2 & transfer_ok(kind0, slot0, two, kind1, slot1)
  ==>
  begin
    present(kind0, slot0);
    if two then
      present(kind1, slot1);
    endif;
  end;
end;

-- The ROB loses a closing record, which the next closing record makes up for

-- Two such blocks may be live at once. With only one, a record never names an entry beyond a
-- read-ahead buffer full of open blocks, and the skip rule for that case goes unchecked.

rule "closing record omitted"
  OMIT_CLOSING & !quiet & block_live(rob) & !block[slot_of(rob)].closed &
  omitted_live() < OMITTED_LIVE
==>
begin
  block[slot_of(rob)].closed := true;
  block[slot_of(rob)].omitted := true;
  rob := next_id(rob);
end;

-- Retire: the oldest record in the queue

rule "retire record"
  record_count > 0
==>
var x: Id;
    s: Slot;
begin
  x := records[0].id;
  s := slot_of(x);
  if records[0].squashed | !is_live(x) then
    assert records[0].stale "record of a live block dropped";
    pop_record();
  elsif entry[s].state = HELD then
    if entry[s].id != x then
      error "record paired with another entry";
    endif;
    assert !records[0].stale "record paired after its block was squashed or released";
    if records[0].closing & distance(x) > 0 then
      if train_count < TRAIN_DEPTH then
        complete_head(true);
      endif;
    elsif !records[0].closing | train_count < TRAIN_DEPTH then
      if records[0].branch then
        entry[s].outcome[records[0].slot] := true;
      endif;
      if records[0].closing then
        complete_head(false);
      endif;
      pop_record();
    endif;
  elsif distance(x) >= distance(ahead) & distance(ahead) >= AHEAD_DEPTH &
        entry[slot_of(head)].state = HELD & train_count < TRAIN_DEPTH then
    complete_head(true);
  endif;
  tidy();
end;

-- Training takes the oldest completed block

rule "train"
  train_count > 0
==>
begin
  assert train[0] = next_id(last_trained) "blocks train out of queue order";
  last_trained := train[0];
  for i: 0..TRAIN_DEPTH-1 do
    if i + 1 < train_count then
      train[i] := train[i + 1];
    endif;
  end;
  undefine train[train_count - 1];
  train_count := train_count - 1;
end;

-- Fetch and redirects stop, and the ROB sends its remaining closing records

rule "quiet"
  !quiet &
  (block_live(rob) | omitted_live() = 0)
==>
begin
  quiet := true;
end;

invariant "live entries keep their upper PC"
  forall s: Slot do
    block[s].live ->
      (entry[s].state != IDLE & entry[s].id = block[s].id &
       upper_held(entry[s].upper) & upper[entry[s].upper].value = block[s].upper)
  end;

invariant "queue pointers agree with entry states"
  forall s: Slot do
    (entry[s].state = IDLE | (is_live(entry[s].id) & slot_of(entry[s].id) = s)) &
    (entry[s].state = WRITTEN -> distance(entry[s].id) >= distance(ahead)) &
    (entry[s].state = HELD -> distance(entry[s].id) < distance(ahead))
  end;

invariant "read-ahead stays within the queue"
  distance(ahead) <= live_count() & distance(ahead) <= AHEAD_DEPTH;

-- Once fetch stops every state must make progress until the queue is empty, and the
-- verifier runs with stuttering deadlock detection to check it

rule "restart"
  quiet & live_count() = 0 & record_count = 0 & train_count = 0 & !fetch.valid
==>
begin
  quiet := false;
end;
