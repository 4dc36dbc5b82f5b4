-- One slice, cycle by cycle: operations in S0 to S3, the memory with a
-- synchronous read and a write captured at the end of S3 (a read and a write
-- of one address at one edge return the old word), the forwarding sources of
-- the slice chapter, a ranked list of two entries, the grant loop to a queue
-- at the spine with queue credits, and the grant check in S1 against the
-- granted offset and the waiting grants. Window 2 for 128, 2 packets a message.

const
  SLOTS: 2;
  PACKETS: 2;
  WINDOW: 2;
  UNSCHEDULED: 1;
  PACKET_BYTES: 2;
  QUEUE_DEPTH: 2;
  FORWARD_THREE_AHEAD: true;

type
  SlotId: 0..SLOTS-1;
  PacketNum: 0..PACKETS-1;
  PacketCount: 0..PACKETS;
  Position: 0..WINDOW-1;
  Bytes: 0..PACKETS*PACKET_BYTES;
  ListIndex: 0..SLOTS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;

  Word: record
    active: boolean;
    bitmap: array [Position] of boolean;
    remaining: Bytes;
    base: PacketCount;
  end;

  Operation: record
    valid: boolean;
    slot: SlotId;
    packet: PacketNum;
    trimmed: boolean;
    word: Word;
    first: boolean;
    picked: boolean;
    granted: boolean;
  end;

  LastWrite: record
    valid: boolean;
    slot: SlotId;
    word: Word;
  end;

  Entry: record
    valid: boolean;
    slot: SlotId;
    remaining: Bytes;
    base: PacketCount;
    granted: PacketCount;
  end;

  Grant: record
    valid: boolean;
    slot: SlotId;
    packet: PacketNum;
  end;

var
  memory: array [SlotId] of Word;
  reference: array [SlotId] of Word;
  s0: Operation;
  s1: Operation;
  s2: Operation;
  s3: Operation;
  last_write: LastWrite;
  list: array [ListIndex] of Entry;
  grant_register: Grant;
  queue: array [QueueIndex] of Grant;
  queue_credits: 0..QUEUE_DEPTH;
  credit_return: boolean;
  last_pop: Grant;
  outstanding: 0..SLOTS*PACKETS;
  issued: array [SlotId] of array [PacketNum] of boolean;

-- header processing, shared by the pipeline and the sequential reference

function payload(packet: PacketNum): Bytes;
begin
  if packet = PACKETS - 1 then
    return PACKET_BYTES - 1;
  end;
  return PACKET_BYTES;
end;

function first_arrival(w: Word; packet: PacketNum; trimmed: boolean; granted: boolean): boolean;
begin
  return w.active & !trimmed & granted & packet >= w.base & packet < w.base + WINDOW & !w.bitmap[packet % WINDOW];
end;

function process(w: Word; packet: PacketNum; trimmed: boolean; granted: boolean): Word;
var
  result: Word;
begin
  result := w;
  if !first_arrival(w, packet, trimmed, granted) then
    return result;
  end;

  result.bitmap[packet % WINDOW] := true;
  result.remaining := result.remaining - payload(packet);
  while result.base < PACKETS & result.bitmap[result.base % WINDOW] do
    result.bitmap[result.base % WINDOW] := false;
    result.base := result.base + 1;
  end;

  if result.base = PACKETS then
    result.active := false;
    undefine result.bitmap;
    undefine result.remaining;
    undefine result.base;
  end;
  return result;
end;

function same_word(a: Word; b: Word): boolean;
begin
  if a.active != b.active then
    return false;
  end;
  if !a.active then
    return true;
  end;
  return a.bitmap[0] = b.bitmap[0] & a.bitmap[1] = b.bitmap[1] & a.remaining = b.remaining & a.base = b.base;
end;

function grant_cap(e: Entry): PacketCount;
begin
  if e.base + WINDOW < PACKETS then
    return e.base + WINDOW;
  end;
  return PACKETS;
end;

procedure clear_operation(var op: Operation);
begin
  undefine op;
  op.valid := false;
end;

-- ranked list: sorted by remaining bytes, valid entries first

procedure sort_list();
var
  swap: Entry;
begin
  if list[1].valid & (!list[0].valid | list[1].remaining < list[0].remaining) then
    swap := list[0];
    list[0] := list[1];
    list[1] := swap;
  end;
end;

-- one clock edge: header input, queue pop at the spine

ruleset header: 0..SLOTS*PACKETS; pop: boolean do
  rule "clock"
    !pop | queue[0].valid
  ==>
  var
    merged: Word;
    result: Word;
    candidate: 0..SLOTS;
    old_s1: Operation;
    old_s2: Operation;
    old_s3: Operation;
    old_list: array [ListIndex] of Entry;
    old_queue: array [QueueIndex] of Grant;
    old_grant_register: Grant;
    old_credit_return: boolean;
    old_last_pop: Grant;
    granted_offset: PacketCount;
    listed: boolean;
    waiting: boolean;
    incoming: Operation;
    memory_before: array [SlotId] of Word;
    last_write_before: LastWrite;
  begin
    memory_before := memory;
    last_write_before := last_write;
    old_s1 := s1;
    old_s2 := s2;
    old_s3 := s3;
    old_list := list;
    old_queue := queue;
    old_grant_register := grant_register;
    old_credit_return := credit_return;
    old_last_pop := last_pop;

    -- spine: pop the queue head and issue it
    undefine last_pop;
    last_pop.valid := false;
    if pop then
      if issued[queue[0].slot][queue[0].packet] then
        error "a packet was granted twice";
      end;
      issued[queue[0].slot][queue[0].packet] := true;
      outstanding := outstanding + 1;
      last_pop := queue[0];
      queue[0] := queue[1];
      undefine queue[1];
      queue[1].valid := false;
    end;

    -- spine: grant register into the queue
    if grant_register.valid then
      if queue[1].valid then
        error "grant queue overflow";
      end;
      if queue[0].valid then
        queue[1] := grant_register;
      else
        queue[0] := grant_register;
      end;
    end;
    undefine grant_register;
    grant_register.valid := false;

    -- slice: queue credit returned one cycle after the pop
    if credit_return then
      queue_credits := queue_credits + 1;
    end;
    credit_return := pop;

    -- S3: grant commit from the candidate, on the list as it stood
    candidate := SLOTS;
    for i: ListIndex do
      if candidate = SLOTS & old_list[i].valid & old_list[i].granted < grant_cap(old_list[i]) then
        if !(old_s3.valid & old_s3.slot = old_list[i].slot & !old_s3.word.active) then
          candidate := i;
        end;
      end;
    end;
    if candidate < SLOTS & queue_credits > 0 then
      queue_credits := queue_credits - 1;
      grant_register.valid := true;
      grant_register.slot := list[candidate].slot;
      grant_register.packet := list[candidate].granted;
      if reference[list[candidate].slot].active
         & list[candidate].granted >= reference[list[candidate].slot].base + WINDOW then
        error "a grant outside the loss window";
      end;
      list[candidate].granted := list[candidate].granted + 1;
    end;

    -- S3: check against the sequential reference, list action, memory write
    if old_s3.valid then
      reference[old_s3.slot] := process(reference[old_s3.slot], old_s3.packet, old_s3.trimmed, old_s3.picked);
      if !same_word(old_s3.word, reference[old_s3.slot]) then
        error "a header missed the effect of an earlier header of its slot";
      end;
      if old_s3.first & old_s3.packet >= UNSCHEDULED then
        if outstanding = 0 then
          error "a budget return with no grant outstanding";
        end;
        outstanding := outstanding - 1;
      end;
      for i: ListIndex do
        if list[i].valid & list[i].slot = old_s3.slot then
          if !old_s3.word.active then
            undefine list[i];
            list[i].valid := false;
          elsif old_s3.first then
            list[i].remaining := old_s3.word.remaining;
            list[i].base := old_s3.word.base;
          end;
        end;
      end;
      sort_list();
      memory[old_s3.slot] := old_s3.word;
      last_write.valid := true;
      last_write.slot := old_s3.slot;
      last_write.word := old_s3.word;
    else
      undefine last_write;
      last_write.valid := false;
    end;

    -- S2: merge with the previous operation, then process
    if old_s2.valid then
      merged := old_s2.word;
      if old_s3.valid & old_s3.slot = old_s2.slot then
        merged := old_s3.word;
      end;
      s3 := old_s2;
      s3.first := first_arrival(merged, old_s2.packet, old_s2.trimmed, old_s2.granted);
      s3.word := process(merged, old_s2.packet, old_s2.trimmed, old_s2.granted);
    else
      clear_operation(s3);
    end;

    -- S1: merge with the operations two and three ahead
    if old_s1.valid then
      merged := old_s1.word;
      if FORWARD_THREE_AHEAD & last_write_before.valid & last_write_before.slot = old_s1.slot then
        merged := last_write_before.word;
      end;
      if old_s3.valid & old_s3.slot = old_s1.slot then
        merged := old_s3.word;
      end;
      s2 := old_s1;
      s2.word := merged;

      -- grant check: offset and waiting copy as they stand in this cycle; the
      -- copy holds a popped grant until the cycle in which the pop reaches it
      granted_offset := 0;
      listed := false;
      for i: ListIndex do
        if old_list[i].valid & old_list[i].slot = old_s1.slot then
          granted_offset := old_list[i].granted;
          listed := true;
        end;
      end;
      waiting := old_grant_register.valid & old_grant_register.slot = old_s1.slot
        & old_grant_register.packet = old_s1.packet;
      for q: QueueIndex do
        if old_queue[q].valid & old_queue[q].slot = old_s1.slot & old_queue[q].packet = old_s1.packet then
          waiting := true;
        end;
      end;
      if old_credit_return & old_last_pop.valid & old_last_pop.slot = old_s1.slot
         & old_last_pop.packet = old_s1.packet then
        waiting := true;
      end;
      s2.granted := old_s1.packet < granted_offset & !waiting;
      -- a slot without a list entry has finished; the reference check covers it
      if listed & merged.active & s2.granted != old_s1.picked then
        error "the grant check disagrees with the picks at acceptance";
      end;
    else
      clear_operation(s2);
    end;

    -- S0: memory read, old word at this edge
    if s0.valid then
      s1 := s0;
      s1.word := memory_before[s0.slot];
    else
      clear_operation(s1);
    end;

    -- intake: any header; a trimmed one changes no state, so only data is offered
    clear_operation(incoming);
    if header < SLOTS*PACKETS then
      incoming.valid := true;
      incoming.slot := header / PACKETS;
      incoming.packet := header % PACKETS;
      incoming.trimmed := false;
      incoming.picked := incoming.packet < UNSCHEDULED | issued[incoming.slot][incoming.packet];
      incoming.granted := false;
    end;
    if incoming.valid then
      s0 := incoming;
    else
      clear_operation(s0);
    end;
  end;
end;

startstate
begin
  for s: SlotId do
    memory[s].active := true;
    memory[s].remaining := PACKETS * PACKET_BYTES - 1;
    memory[s].base := 0;
    for p: Position do
      memory[s].bitmap[p] := false;
    end;
    reference[s] := memory[s];
    list[s].valid := true;
    list[s].slot := s;
    list[s].remaining := memory[s].remaining;
    list[s].base := 0;
    list[s].granted := UNSCHEDULED;
    for p: PacketNum do
      issued[s][p] := p < UNSCHEDULED;
    end;
  end;
  clear_operation(s0);
  clear_operation(s1);
  clear_operation(s2);
  clear_operation(s3);
  undefine last_write;
  last_write.valid := false;
  undefine grant_register;
  grant_register.valid := false;
  for q: QueueIndex do
    undefine queue[q];
    queue[q].valid := false;
  end;
  queue_credits := QUEUE_DEPTH;
  credit_return := false;
  undefine last_pop;
  last_pop.valid := false;
  outstanding := 0;
end;

-- properties

function queued(s: SlotId; p: PacketNum): boolean;
begin
  if grant_register.valid & grant_register.slot = s & grant_register.packet = p then
    return true;
  end;
  for q: QueueIndex do
    if queue[q].valid & queue[q].slot = s & queue[q].packet = p then
      return true;
    end;
  end;
  return false;
end;

function credits_held(): 0..QUEUE_DEPTH*2;
var
  total: 0..QUEUE_DEPTH*2;
begin
  total := queue_credits;
  if grant_register.valid then
    total := total + 1;
  end;
  for q: QueueIndex do
    if queue[q].valid then
      total := total + 1;
    end;
  end;
  if credit_return then
    total := total + 1;
  end;
  return total;
end;

invariant "queue credits match the queue"
  credits_held() = QUEUE_DEPTH;

invariant "no committed grant lost"
  forall i: ListIndex do
    list[i].valid ->
      forall p: PacketNum do
        p < list[i].granted -> (issued[list[i].slot][p] | queued(list[i].slot, p))
      end
  end;

invariant "no grant both issued and queued"
  forall s: SlotId do
    forall p: PacketNum do
      !(issued[s][p] & queued(s, p))
    end
  end;

function taken(s: SlotId; p: PacketNum): boolean;
begin
  return !reference[s].active | p < reference[s].base | reference[s].bitmap[p % WINDOW];
end;

function picked_not_taken(): 0..SLOTS*PACKETS;
var
  total: 0..SLOTS*PACKETS;
begin
  total := 0;
  for s: SlotId do
    for p: PacketNum do
      if p >= UNSCHEDULED & issued[s][p] & !taken(s, p) then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "outstanding count equals picked grants whose packet is not taken"
  outstanding = picked_not_taken();

invariant "list entries sorted"
  list[1].valid -> (list[0].valid & list[0].remaining <= list[1].remaining);
