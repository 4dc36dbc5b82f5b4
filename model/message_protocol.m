-- Sender and receiver of Clownfish-GS: data, trim, retransmit request, pull
-- grant, message done, the grant queue, the grant budget and the core reset,
-- for two receive slots that are reused with new generations. Sizes are scaled
-- down with the rule shapes kept: window 2 for 128, range 2 for 16, queue 2
-- for 8, generations mod 4 for mod 16.

const
  SLOTS: 2;
  MAX_PACKETS: 3;
  WINDOW: 2;
  GRANT_LIMIT: 2;
  RANGE_MAX: 2;
  GENERATIONS: 4;
  NEWER_MAX: 1;
  ADVANCE_MAX: 1;
  USES: 2;
  MIN_UNSCHEDULED: 1;
  NETWORK_SIZE: 3;
  CREDIT_SIZE: 3;
  -- one extra copy of a packet: a send ahead of its grant on slot 1, or a
  -- duplicate from the network; both in one run go far past five minutes
  DUPLICATES: 0;
  EARLY_SENDS: 1 - DUPLICATES;
  EARLY_SLOT: 1;
  RESETS: 1;
  QUEUE_DEPTH: 2;
  PACKET_BYTES: 2;
  REQUESTS_AFTER_DONE: true;
  TRIM_RETURNS_BUDGET: false;
  TAKE_ONLY_PICKED: true;

type
  SlotId: 0..SLOTS-1;
  PacketNum: 0..MAX_PACKETS-1;
  PacketCount: 0..MAX_PACKETS;
  Generation: 0..GENERATIONS-1;
  Bytes: 0..MAX_PACKETS*PACKET_BYTES;
  Unscheduled: 0..WINDOW;
  RangeCount: 1..RANGE_MAX;
  Budget: 0..GRANT_LIMIT;
  PacketSet: array [PacketNum] of boolean;
  NetworkIndex: 0..NETWORK_SIZE-1;
  CreditIndex: 0..CREDIT_SIZE-1;
  QueueIndex: 0..QUEUE_DEPTH-1;

  Header: record
    valid: boolean;
    slot: SlotId;
    generation: Generation;
    packet: PacketNum;
    count: PacketCount;
    unscheduled: Unscheduled;
    trimmed: boolean;
    scheduled: boolean;
  end;

  CreditKind: enum { PULL_GRANT, RETRANSMIT, MESSAGE_DONE };

  Credit: record
    valid: boolean;
    kind: CreditKind;
    slot: SlotId;
    generation: Generation;
    packet: PacketCount;
    count: RangeCount;
  end;

  Receiver: record
    active: boolean;
    generation: Generation;
    count: PacketCount;
    unscheduled: Unscheduled;
    remaining: Bytes;
    base: PacketCount;
    granted: PacketCount;
    arrived: PacketSet;
  end;

  QueuedGrant: record
    valid: boolean;
    slot: SlotId;
    generation: Generation;
    packet: PacketNum;
  end;

  Coalescer: record
    open: boolean;
    slot: SlotId;
    generation: Generation;
    first: PacketNum;
    count: RangeCount;
  end;

  Sender: record
    busy: boolean;
    uses: 0..USES;
    generation: Generation;
    count: PacketCount;
    unscheduled: Unscheduled;
    pending: PacketSet;
    sent: PacketSet;
    granted: PacketSet;
  end;

var
  network: array [NetworkIndex] of Header;
  credits: array [CreditIndex] of Credit;
  receivers: array [SlotId] of Receiver;
  coalescer: Coalescer;
  queue: array [QueueIndex] of QueuedGrant;
  outstanding: Budget;
  senders: array [SlotId] of Sender;
  duplicates_left: 0..DUPLICATES;
  early_left: 0..EARLY_SENDS;
  resets_left: 0..RESETS;

-- helpers

function min(a: PacketCount; b: PacketCount): PacketCount;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function payload(packet: PacketNum; count: PacketCount): Bytes;
begin
  if packet = count - 1 then
    return PACKET_BYTES - 1;
  end;
  return PACKET_BYTES;
end;

function length(count: PacketCount): Bytes;
begin
  return count * PACKET_BYTES - 1;
end;

function newer(generation: Generation; stored: Generation): boolean;
var
  difference: 0..GENERATIONS-1;
begin
  difference := (generation - stored + GENERATIONS) % GENERATIONS;
  return difference >= 1 & difference <= NEWER_MAX;
end;

function first_granted(h: Header): PacketCount;
begin
  return min(h.unscheduled, h.count);
end;

-- committed but not yet picked
function waiting(s: SlotId; generation: Generation; packet: PacketNum): boolean;
begin
  for q: QueueIndex do
    if queue[q].valid & queue[q].slot = s & queue[q].generation = generation & queue[q].packet = packet then
      return true;
    end;
  end;
  return false;
end;

function grant_cap(s: SlotId): PacketCount;
begin
  if receivers[s].base + WINDOW < receivers[s].count then
    return receivers[s].base + WINDOW;
  end;
  return receivers[s].count;
end;

-- both channels are kept sorted, so that their order adds no states

function header_key(h: Header): 0..100000;
begin
  if !h.valid then
    return 100000;
  end;
  return ((((((h.slot * GENERATIONS + h.generation) * MAX_PACKETS + h.packet) * (MAX_PACKETS + 1) + h.count)
    * (WINDOW + 1) + h.unscheduled) * 2 + (h.trimmed ? 1 : 0)) * 2 + (h.scheduled ? 1 : 0));
end;

function credit_key(c: Credit): 0..100000;
var
  kind: 0..2;
begin
  if !c.valid then
    return 100000;
  end;
  switch c.kind
  case PULL_GRANT: kind := 0;
  case RETRANSMIT: kind := 1;
  case MESSAGE_DONE: kind := 2;
  endswitch;
  return (((kind * SLOTS + c.slot) * GENERATIONS + c.generation) * (MAX_PACKETS + 1) + c.packet) * (RANGE_MAX + 1)
    + (c.kind = RETRANSMIT ? c.count : 0);
end;

procedure sort_network();
var
  swap: Header;
begin
  for i: NetworkIndex do
    for j: NetworkIndex do
      if j < NETWORK_SIZE - 1 then
        if header_key(network[j]) > header_key(network[j + 1]) then
          swap := network[j];
          network[j] := network[j + 1];
          network[j + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure sort_credits();
var
  swap: Credit;
begin
  for i: CreditIndex do
    for j: CreditIndex do
      if j < CREDIT_SIZE - 1 then
        if credit_key(credits[j]) > credit_key(credits[j + 1]) then
          swap := credits[j];
          credits[j] := credits[j + 1];
          credits[j + 1] := swap;
        end;
      end;
    end;
  end;
end;

function headers_in_flight(): 0..NETWORK_SIZE;
var
  total: 0..NETWORK_SIZE;
begin
  total := 0;
  for n: NetworkIndex do
    if network[n].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function credits_in_flight(): 0..CREDIT_SIZE;
var
  total: 0..CREDIT_SIZE;
begin
  total := 0;
  for c: CreditIndex do
    if credits[c].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure add_header(h: Header);
begin
  assert !network[NETWORK_SIZE - 1].valid "network overflow";
  network[NETWORK_SIZE - 1] := h;
  network[NETWORK_SIZE - 1].valid := true;
  sort_network();
end;

procedure remove_header(n: NetworkIndex);
begin
  undefine network[n];
  network[n].valid := false;
  sort_network();
end;

procedure remove_credit(c: CreditIndex);
begin
  undefine credits[c];
  credits[c].valid := false;
  sort_credits();
end;

function credit_room(needed: 0..2): boolean;
begin
  return credits_in_flight() + needed <= CREDIT_SIZE;
end;

procedure send_credit(kind: CreditKind; s: SlotId; generation: Generation; packet: PacketCount; count: 0..RANGE_MAX);
var
  credit: Credit;
begin
  undefine credit;
  credit.valid := true;
  credit.kind := kind;
  credit.slot := s;
  credit.generation := generation;
  credit.packet := packet;
  if kind = RETRANSMIT then
    credit.count := count;
  end;
  assert !credits[CREDIT_SIZE - 1].valid "credit overflow";
  credits[CREDIT_SIZE - 1] := credit;
  sort_credits();
end;

procedure close_range();
begin
  send_credit(RETRANSMIT, coalescer.slot, coalescer.generation, coalescer.first, coalescer.count);
  undefine coalescer;
  coalescer.open := false;
end;

-- the slice's coalescer: one open range at most

procedure ask_again(s: SlotId; generation: Generation; packet: PacketNum);
begin
  if coalescer.open
     & coalescer.slot = s
     & coalescer.generation = generation
     & coalescer.first + coalescer.count = packet
     & coalescer.count < RANGE_MAX then
    coalescer.count := coalescer.count + 1;
  else
    if coalescer.open then
      close_range();
    end;
    coalescer.open := true;
    coalescer.slot := s;
    coalescer.generation := generation;
    coalescer.first := packet;
    coalescer.count := 1;
  end;

  if coalescer.count = RANGE_MAX then
    close_range();
  end;
end;

-- header processing of the slice

procedure open_message(h: Header);
var
  s: SlotId;
begin
  s := h.slot;
  if !(senders[s].busy & senders[s].generation = h.generation) then
    error "a late copy opened a slot as a new message";
  end;

  receivers[s].active := true;
  receivers[s].generation := h.generation;
  receivers[s].count := h.count;
  receivers[s].unscheduled := h.unscheduled;
  receivers[s].remaining := length(h.count);
  receivers[s].base := 0;
  receivers[s].granted := min(h.unscheduled, h.count);
  for p: PacketNum do
    receivers[s].arrived[p] := false;
  end;
end;

procedure finish_message(s: SlotId);
var
  generation: Generation;
begin
  generation := receivers[s].generation;
  for p: PacketNum do
    if TAKE_ONLY_PICKED & waiting(s, generation, p) then
      error "a grant waits in the queue for a finished message";
    end;
  end;
  if coalescer.open & coalescer.slot = s & coalescer.generation = generation then
    undefine coalescer;
    coalescer.open := false;
  end;
  send_credit(MESSAGE_DONE, s, generation, receivers[s].count, 0);
  undefine receivers[s];
  receivers[s].active := false;
  receivers[s].generation := generation;
end;

procedure receive(h: Header);
var
  s: SlotId;
  p: PacketNum;
  base: PacketCount;
begin
  s := h.slot;
  p := h.packet;

  if !receivers[s].active then
    if !newer(h.generation, receivers[s].generation) then
      return;
    end;
    if TAKE_ONLY_PICKED & p >= first_granted(h) then
      return;
    end;
    open_message(h);
  elsif receivers[s].generation != h.generation then
    if senders[s].busy & senders[s].generation = h.generation then
      error "a header of a new message reached a slot that is still open";
    end;
    return;
  end;

  if p >= receivers[s].count then
    error "a header names a packet beyond its message";
  end;

  base := receivers[s].base;
  if p < base | receivers[s].arrived[p] then
    return;
  end;

  -- an early copy may lie beyond the window, a granted one never
  if h.trimmed | p >= base + WINDOW then
    if p >= base + WINDOW & senders[s].busy & senders[s].generation = h.generation & senders[s].granted[p] then
      error "a granted packet arrived outside its window";
    end;
    if TRIM_RETURNS_BUDGET & p >= first_granted(h) & outstanding > 0 then
      outstanding := outstanding - 1;
    end;
    ask_again(s, h.generation, p);
    return;
  end;

  if TAKE_ONLY_PICKED & (p >= receivers[s].granted | waiting(s, h.generation, p)) then
    return;
  end;

  receivers[s].arrived[p] := true;
  receivers[s].remaining := receivers[s].remaining - payload(p, receivers[s].count);
  while base < receivers[s].count & receivers[s].arrived[base] do
    base := base + 1;
  end;
  receivers[s].base := base;
  if TAKE_ONLY_PICKED then
    if p >= first_granted(h) & outstanding > 0 then
      outstanding := outstanding - 1;
    end;
  elsif h.scheduled & outstanding > 0 then
    outstanding := outstanding - 1;
  end;

  if base = receivers[s].count then
    finish_message(s);
  end;
end;

-- a host reuses no generation while a packet of it from before a core reset
-- can still be delivered
function late_copy(s: SlotId; generation: Generation): boolean;
begin
  for n: NetworkIndex do
    if network[n].valid & network[n].slot = s & network[n].generation = generation then
      return true;
    end;
  end;
  return false;
end;

-- sender

ruleset s: SlotId; advance: 1..ADVANCE_MAX; count: 2..MAX_PACKETS; unscheduled: MIN_UNSCHEDULED..WINDOW do
  rule "sender opens a message"
    !senders[s].busy & senders[s].uses > 0
    & (s = 0 | count = MAX_PACKETS - 1)
    & (s = 0 | unscheduled = MIN_UNSCHEDULED)
    & (s = 1 | senders[s].uses = USES | count = MAX_PACKETS)
    & !late_copy(s, (senders[s].generation + advance) % GENERATIONS)
  ==>
  begin
    senders[s].busy := true;
    senders[s].uses := senders[s].uses - 1;
    senders[s].generation := (senders[s].generation + advance) % GENERATIONS;
    senders[s].count := count;
    senders[s].unscheduled := unscheduled;
    for p: PacketNum do
      senders[s].pending[p] := p < min(unscheduled, count);
      senders[s].sent[p] := false;
      senders[s].granted[p] := false;
    end;
  end;
end;

-- the coalescer, the grant queue, the count and the credits in flight, as a core reset leaves them
procedure clear_spine();
begin
  undefine coalescer;
  coalescer.open := false;
  for q: QueueIndex do
    undefine queue[q];
    queue[q].valid := false;
  end;
  outstanding := 0;
  for c: CreditIndex do
    undefine credits[c];
    credits[c].valid := false;
  end;
end;

-- a header as the sender sends it
procedure send_packet(s: SlotId; p: PacketNum; scheduled: boolean);
var
  h: Header;
begin
  h.valid := true;
  h.slot := s;
  h.generation := senders[s].generation;
  h.packet := p;
  h.count := senders[s].count;
  h.unscheduled := senders[s].unscheduled;
  h.trimmed := false;
  h.scheduled := scheduled;
  add_header(h);
end;

ruleset s: SlotId; p: PacketNum do
  rule "sender sends a packet"
    senders[s].busy & senders[s].pending[p] & headers_in_flight() < NETWORK_SIZE
  ==>
  begin
    send_packet(s, p, p >= senders[s].unscheduled);
    senders[s].pending[p] := false;
    senders[s].sent[p] := true;
  end;

  rule "sender sends a packet ahead of its grant"
    senders[s].busy & early_left > 0 & s = EARLY_SLOT
    & p >= min(senders[s].unscheduled, senders[s].count) & p < senders[s].count
    & !senders[s].granted[p] & !senders[s].pending[p]
    & headers_in_flight() < NETWORK_SIZE
  ==>
  begin
    send_packet(s, p, true);
    senders[s].sent[p] := true;
    early_left := early_left - 1;
  end;
end;

-- a message done is made after every pick of its message, so it leaves after
-- them; other credits may pass each other
function grant_ahead(done: Credit): boolean;
begin
  for c: CreditIndex do
    if credits[c].valid & credits[c].kind = PULL_GRANT
       & credits[c].slot = done.slot & credits[c].generation = done.generation then
      return true;
    end;
  end;
  return false;
end;

ruleset c: CreditIndex do
  rule "sender takes a credit"
    credits[c].valid
    & !(credits[c].kind = MESSAGE_DONE & grant_ahead(credits[c]))
  ==>
  var
    credit: Credit;
    s: SlotId;
    current: boolean;
  begin
    credit := credits[c];
    remove_credit(c);
    s := credit.slot;
    current := senders[s].busy & senders[s].generation = credit.generation;

    switch credit.kind
    case PULL_GRANT:
      if !current then
        error "a pull grant for a message that is not open";
      end;
      if credit.packet >= senders[s].count then
        error "a pull grant beyond the message";
      end;
      if credit.packet < min(senders[s].unscheduled, senders[s].count) then
        error "a pull grant for an unscheduled packet";
      end;
      if senders[s].granted[credit.packet] then
        error "a packet was granted twice";
      end;
      senders[s].granted[credit.packet] := true;
      senders[s].pending[credit.packet] := true;

    case RETRANSMIT:
      if !current then
        if !REQUESTS_AFTER_DONE then
          error "a retransmit request for a message that is not open";
        end;
      else
        for p: PacketNum do
          if p >= credit.packet & p < credit.packet + credit.count then
            if !senders[s].sent[p] then
              error "a retransmit request for a packet never sent";
            end;
            senders[s].pending[p] := true;
          end;
        end;
      end;

    case MESSAGE_DONE:
      if !current then
        error "a message done for a message that is not open";
      end;
      if credit.packet != senders[s].count then
        error "a message done with the wrong packet count";
      end;
      senders[s].busy := false;
      undefine senders[s].count;
      undefine senders[s].unscheduled;
      undefine senders[s].pending;
      undefine senders[s].sent;
      undefine senders[s].granted;
    endswitch;
  end;
end;

-- network: delivers in any order, trims, delivers twice

ruleset n: NetworkIndex do
  rule "network delivers a header"
    network[n].valid & credit_room(2)
  ==>
  var
    h: Header;
  begin
    h := network[n];
    remove_header(n);
    receive(h);
  end;

  rule "network trims a packet"
    network[n].valid & !network[n].trimmed
  ==>
  begin
    network[n].trimmed := true;
    sort_network();
  end;

  rule "network duplicates a packet"
    network[n].valid & duplicates_left > 0 & headers_in_flight() < NETWORK_SIZE
  ==>
  var
    h: Header;
  begin
    h := network[n];
    add_header(h);
    duplicates_left := duplicates_left - 1;
  end;
end;

-- slice and spine: grant commit and pick, range hold, core reset

ruleset s: SlotId do
  rule "slice commits a pull grant"
    receivers[s].active
    & receivers[s].granted < grant_cap(s)
    & !queue[QUEUE_DEPTH - 1].valid
  ==>
  var
    entry: QueuedGrant;
  begin
    entry.valid := true;
    entry.slot := s;
    entry.generation := receivers[s].generation;
    entry.packet := receivers[s].granted;
    for q: QueueIndex do
      if entry.valid & !queue[q].valid then
        queue[q] := entry;
        entry.valid := false;
      end;
    end;
    receivers[s].granted := receivers[s].granted + 1;
  end;
end;

rule "spine picks a pull grant"
  queue[0].valid & outstanding < GRANT_LIMIT & credit_room(1)
==>
begin
  send_credit(PULL_GRANT, queue[0].slot, queue[0].generation, queue[0].packet, 0);
  outstanding := outstanding + 1;
  for q: QueueIndex do
    if q < QUEUE_DEPTH - 1 then
      queue[q] := queue[q + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue[QUEUE_DEPTH - 1].valid := false;
end;

rule "coalescing hold ends"
  coalescer.open & credit_room(1)
==>
begin
  close_range();
end;

-- The transport restarts its connections, which ends every open message and
-- discards every credit from before the reset. Headers that would open a
-- message are discarded too, as the transport must: under the release 1.1 rule
-- every one, under 1.2 those below their first granted offset. The others stay
-- and arrive late.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for s: SlotId do
    undefine receivers[s];
    receivers[s].active := false;
    receivers[s].generation := 0;
    if senders[s].busy then
      senders[s].busy := false;
      undefine senders[s].count;
      undefine senders[s].unscheduled;
      undefine senders[s].pending;
      undefine senders[s].sent;
      undefine senders[s].granted;
    end;
    senders[s].generation := 0;
  end;
  clear_spine();
  for n: NetworkIndex do
    if network[n].valid & (!TAKE_ONLY_PICKED | network[n].packet < first_granted(network[n])) then
      undefine network[n];
      network[n].valid := false;
    end;
  end;
  sort_network();
end;

startstate
begin
  for n: NetworkIndex do
    undefine network[n];
    network[n].valid := false;
  end;
  for s: SlotId do
    undefine receivers[s];
    receivers[s].active := false;
    receivers[s].generation := 0;
    undefine senders[s];
    senders[s].busy := false;
    senders[s].uses := (s = 0 ? USES : 1);
    senders[s].generation := 0;
  end;
  clear_spine();
  duplicates_left := DUPLICATES;
  early_left := EARLY_SENDS;
  resets_left := RESETS;
end;

-- properties

function arrived_bytes(s: SlotId): Bytes;
var
  total: Bytes;
begin
  total := 0;
  for p: PacketNum do
    if p < receivers[s].count & receivers[s].arrived[p] then
      total := total + payload(p, receivers[s].count);
    end;
  end;
  return total;
end;

function picked_not_taken(s: SlotId): 0..MAX_PACKETS;
var
  total: 0..MAX_PACKETS;
begin
  total := 0;
  for p: PacketNum do
    if p >= min(receivers[s].unscheduled, receivers[s].count)
       & p < receivers[s].granted
       & !waiting(s, receivers[s].generation, p)
       & !receivers[s].arrived[p] then
      total := total + 1;
    end;
  end;
  return total;
end;

function budget_owed(): 0..SLOTS*MAX_PACKETS;
var
  total: 0..SLOTS*MAX_PACKETS;
begin
  total := 0;
  for s: SlotId do
    if receivers[s].active then
      total := total + picked_not_taken(s);
    end;
  end;
  return total;
end;

-- a packet that the receiver still lacks is on its way or will be granted
function covered(s: SlotId; p: PacketNum): boolean;
var
  generation: Generation;
  open: boolean;
begin
  generation := senders[s].generation;
  open := receivers[s].active & receivers[s].generation = generation;
  if !receivers[s].active & receivers[s].generation = generation then
    return true;
  end;
  if open & (p < receivers[s].base | receivers[s].arrived[p]) then
    return true;
  end;
  if senders[s].pending[p] then
    return true;
  end;
  if open & p >= receivers[s].granted then
    return true;
  end;
  if !open & p >= min(senders[s].unscheduled, senders[s].count) then
    return true;
  end;
  for n: NetworkIndex do
    if network[n].valid & network[n].slot = s & network[n].generation = generation & network[n].packet = p then
      return true;
    end;
  end;
  if waiting(s, generation, p) then
    return true;
  end;
  if coalescer.open & coalescer.slot = s & coalescer.generation = generation
     & p >= coalescer.first & p < coalescer.first + coalescer.count then
    return true;
  end;
  for c: CreditIndex do
    if credits[c].valid & credits[c].slot = s & credits[c].generation = generation then
      if credits[c].kind = PULL_GRANT & credits[c].packet = p then
        return true;
      end;
      if credits[c].kind = RETRANSMIT & p >= credits[c].packet & p < credits[c].packet + credits[c].count then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "no packet counted twice"
  forall s: SlotId do
    receivers[s].active -> receivers[s].remaining + arrived_bytes(s) = length(receivers[s].count)
  end;

invariant "outstanding count equals picked grants whose packet is not taken"
  outstanding = budget_owed();

invariant "no grant outside the window"
  forall s: SlotId do
    receivers[s].active -> receivers[s].granted <= grant_cap(s)
  end;

invariant "no packet lost"
  forall s: SlotId do
    forall p: PacketNum do
      (senders[s].busy & p < senders[s].count) -> covered(s, p)
    end
  end;

-- the done credit may still be on its way when the receiver has finished
liveness "every message completes"
  forall s: SlotId do
    !senders[s].busy & senders[s].uses = 0
  end;
