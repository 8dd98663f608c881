-- One table lane, cycle by cycle

const
  BANKS: 2;
  ROWS: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  REQUESTS: 5;
  PROGRESS_LIMIT: 9;

type
  Bank: 0..BANKS-1;
  Address: 0..BANKS*ROWS-1;
  Arrival: 0..BANKS*ROWS;
  SlotIndex: 0..SLOTS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  Sequence: 0..REQUESTS;
  SlotState: enum { FREE, READING, DIRTY, CLEAN };

  -- sequence and prior are kept by the checker: prior is the last changing update to
  -- the row issued before this one, so the row must hold exactly that when it merges
  Request: record
    address: Address;
    changes: boolean;
    sequence: Sequence;
    prior: Sequence;
  end;

  BufferSlot: record
    state: SlotState;
    address: Address;
    read_sent: boolean;
    value: Sequence;
    pending: Request;
  end;

var
  bank: array [Address] of Sequence;
  slot: array [SlotIndex] of BufferSlot;
  queue: array [QueueIndex] of Request;
  queue_count: 0..QUEUE_DEPTH;

  issued: Sequence;
  last_change: array [Address] of Sequence;
  paused: boolean;
  stalled: 0..PROGRESS_LIMIT;

function bank_of(a: Address): Bank;
begin
  return a / ROWS;
end;

function bank_pending(s: BufferSlot; b: Bank): boolean;
begin
  if s.state = READING then
    return !s.read_sent & bank_of(s.address) = b;
  endif;
  return s.state = DIRTY & bank_of(s.address) = b;
end;

function pick_ok(predict: boolean; pick: SlotIndex; b: Bank): boolean;
begin
  if predict | !exists i: SlotIndex do bank_pending(slot[i], b) end then
    return pick = 0;
  endif;
  return bank_pending(slot[pick], b);
end;

function merge(value: Sequence; r: Request): Sequence;
begin
  assert value = r.prior "update merged into a row that lost or reordered an update";
  if r.changes then
    return r.sequence;
  endif;
  return value;
end;

function work_left(): boolean;
begin
  return queue_count > 0 |
         exists i: SlotIndex do slot[i].state = READING | slot[i].state = DIRTY end;
end;

procedure free_slot(i: SlotIndex);
begin
  undefine slot[i];
  slot[i].state := FREE;
end;

startstate
begin
  for a: Address do
    bank[a] := 0;
    last_change[a] := 0;
  end;
  for i: SlotIndex do
    free_slot(i);
  end;
  undefine queue;
  queue_count := 0;
  issued := 0;
  paused := false;
  stalled := 0;
end;

-- One clock cycle. Predictions take their banks, the lane's own bank operations are
-- chosen from the state at the start of the cycle, and the request at the head of the
-- input queue is compared and merged against that same state.

ruleset predict0: boolean; predict1: boolean; pick0: SlotIndex; pick1: SlotIndex;
        arrival: Arrival; changes: boolean do
  rule "cycle"
    (!paused | (!predict0 & !predict1)) &
    pick_ok(predict0, pick0, 0) & pick_ok(predict1, pick1, 1) &
    (arrival = BANKS*ROWS ->
       !changes) &
    (arrival != BANKS*ROWS ->
       (!paused & issued < REQUESTS & queue_count < QUEUE_DEPTH))
  ==>
  var old: array [SlotIndex] of BufferSlot;
      written: array [SlotIndex] of boolean;
      merged: array [SlotIndex] of boolean;
      predict: boolean;
      pick: SlotIndex;
      r: Request;
      accepted: boolean;
      target: SlotIndex;
      found: boolean;
  begin
    old := slot;
    for i: SlotIndex do
      written[i] := false;
      merged[i] := false;
    end;

    -- bank operations
    for b: Bank do
      if b = 0 then
        predict := predict0;
        pick := pick0;
      else
        predict := predict1;
        pick := pick1;
      endif;
      if !predict & bank_pending(old[pick], b) then
        if old[pick].state = READING then
          slot[pick].read_sent := true;
          slot[pick].value := bank[old[pick].address];
        else
          bank[old[pick].address] := old[pick].value;
          written[pick] := true;
        endif;
      endif;
    end;

    -- read data lands and the request that missed merges with it
    for i: SlotIndex do
      if old[i].state = READING & old[i].read_sent then
        slot[i].value := merge(old[i].value, old[i].pending);
        if old[i].pending.changes then
          slot[i].state := DIRTY;
        else
          slot[i].state := CLEAN;
        endif;
        undefine slot[i].read_sent;
        undefine slot[i].pending;
      endif;
    end;

    -- compare and merge at the head of the input queue
    if queue_count > 0 then
      r := queue[0];
      accepted := false;
      found := false;
      for i: SlotIndex do
        if old[i].state != FREE & old[i].address = r.address then
          found := true;
          target := i;
        endif;
      end;
      if found then
        if old[target].state != READING then
          slot[target].value := merge(old[target].value, r);
          if r.changes then
            slot[target].state := DIRTY;
            merged[target] := true;
          endif;
          accepted := true;
        endif;
      else
        for i: SlotIndex do
          if !found & old[i].state = CLEAN then
            found := true;
            target := i;
          endif;
        end;
        for i: SlotIndex do
          if old[i].state = FREE then
            found := true;
            target := i;
          endif;
        end;
        if found then
          slot[target].state := READING;
          slot[target].address := r.address;
          slot[target].read_sent := false;
          undefine slot[target].value;
          slot[target].pending := r;
          accepted := true;
        endif;
      endif;
      if accepted then
        for q: QueueIndex do
          if q + 1 < queue_count then
            queue[q] := queue[q + 1];
          endif;
        end;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
      endif;
    endif;

    -- a row written this cycle is clean unless a request changed it in the same cycle
    for i: SlotIndex do
      if written[i] & !merged[i] then
        slot[i].state := CLEAN;
      endif;
    end;

    -- next request from training
    if arrival != BANKS*ROWS then
      issued := issued + 1;
      queue[queue_count].address := arrival;
      queue[queue_count].changes := changes;
      queue[queue_count].sequence := issued;
      queue[queue_count].prior := last_change[arrival];
      queue_count := queue_count + 1;
      if changes then
        last_change[arrival] := issued;
      endif;
    endif;

    -- Once predictions stop, two queued requests and two slots finish within eight
    -- cycles under any choice of bank operation, so a ninth cycle of work is a deadlock.
    if paused & work_left() then
      assert stalled + 1 < PROGRESS_LIMIT "lane makes no progress after predictions stop";
      stalled := stalled + 1;
    else
      stalled := 0;
    endif;
  end;
end;

rule "predictions stop"
  !paused
==>
begin
  paused := true;
end;

invariant "no row is held twice in the buffer"
  forall i: SlotIndex do
    forall j: SlotIndex do
      (i != j & slot[i].state != FREE & slot[j].state != FREE) ->
        slot[i].address != slot[j].address
    end
  end;

invariant "a clean row equals the bank"
  forall i: SlotIndex do
    slot[i].state = CLEAN -> slot[i].value = bank[slot[i].address]
  end;

invariant "a dirty row differs from the bank"
  forall i: SlotIndex do
    slot[i].state = DIRTY -> slot[i].value != bank[slot[i].address]
  end;

invariant "a settled row in the bank holds every update"
  forall a: Address do
    ((!exists i: SlotIndex do
        slot[i].state != FREE & slot[i].state != CLEAN & slot[i].address = a end) &
     (!exists q: QueueIndex do q < queue_count & queue[q].address = a end)) ->
      bank[a] = last_change[a]
  end;
