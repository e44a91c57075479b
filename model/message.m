-- Scallop-RSP message protocol: posts, descriptors, completion reports, in-order release

const
  SLOT_COUNT: 2;
  GENERATIONS: 2;
  MAX_PACKETS: 2;
  RING_SIZE: 2;
  WIRE_SIZE: 2;
  QUEUE_DEPTH: 1;
  REPORT_DEPTH: 1;
  TAG_COUNT: 2;

  -- The host does not reuse a generation while a packet of its previous
  -- use is still on the wire. This stands for the 16-bit generation, which
  -- a packet would have to outlive by 65,535 reuses. The alias check turns
  -- it off.
  LATENESS_BOUND: true;

type
  -- every slot sits in its own bank
  Slot: scalarset(SLOT_COUNT);
  Generation: 0..GENERATIONS-1;
  Psn: 0..MAX_PACKETS-1;
  PacketCount: 1..MAX_PACKETS;
  Received: 0..MAX_PACKETS;
  Csn: 0..RING_SIZE-1;
  Credit: 0..RING_SIZE;
  Tag: scalarset(TAG_COUNT);
  WireFill: 0..WIRE_SIZE;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueFill: 0..QUEUE_DEPTH;
  ReportIndex: 0..REPORT_DEPTH-1;
  ReportFill: 0..REPORT_DEPTH;
  OrderIndex: 0..RING_SIZE-1;
  OrderFill: 0..RING_SIZE;

  -- count field of a post; 0 and MAX_PACKETS+1 stand for counts outside 1 to 256
  PostCount: 0..MAX_PACKETS+1;

  SlotState: enum { IDLE, OPEN, DONE };
  OpKind: enum { POST, DESCRIPTOR };
  PostOutcome: enum { ACCEPTED, REJECTED };

  -- Ghost age of a packet, fixed when the ingress takes it off the wire:
  -- sent before its message was posted, sent for the message now posted,
  -- or left over from a message whose slot has been posted again.
  PacketAge: enum { EARLY, LIVE, LATE };

  Op: record
    kind: OpKind;
    slot: Slot;
    generation: Generation;
    psn: Psn;
    age: PacketAge;
    count: PacketCount;
    tag: Tag;
    csn: Csn;
  end;

  Context: record
    state: SlotState;
    generation: Generation;
    expected: PacketCount;
    received: Received;
    csn: Csn;
    tag: Tag;
    bitmap: array [Psn] of boolean;
  end;

  -- completion report, ring record and completion beat
  Completion: record
    slot: Slot;
    generation: Generation;
    count: Received;
    csn: Csn;
    tag: Tag;
  end;

  Bank: record
    queue: array [QueueIndex] of Op;
    queueFill: QueueFill;
    reports: array [ReportIndex] of Completion;
    reportFill: ReportFill;
    context: Context;
  end;

  HostSlot: record
    busy: boolean;
    generation: Generation;
    count: PacketCount;
    tag: Tag;
  end;

  RingEntry: record
    filled: boolean;
    entry: Completion;
  end;

var
  -- host and sender
  host: array [Slot] of HostSlot;
  hostOrder: array [OrderIndex] of Slot;
  hostOrderFill: OrderFill;
  wire: array [Slot] of array [Generation] of array [Psn] of array [PacketAge] of WireFill;
  wireTotal: WireFill;

  -- top ingress
  openSlot: array [Slot] of boolean;
  nextCsn: Csn;
  credits: Credit;
  creditsReturning: Credit;

  -- banks
  bank: array [Slot] of Bank;

  -- sequencer and completion output
  ring: array [Csn] of RingEntry;
  releaseCsn: Csn;
  beatValid: boolean;
  beat: Completion;


-- functions

function busySlots(): OrderFill;
var total: OrderFill;
begin
  total := 0;
  for s: Slot do
    if host[s].busy then
      total := total + 1;
    end;
  end;
  return total;
end;

-- CSNs taken and not yet released to the completion output
function unreleased(): Credit;
begin
  return RING_SIZE - credits - creditsReturning - (beatValid ? 1 : 0);
end;

function queuedPosts(s: Slot): QueueFill;
var total: QueueFill;
begin
  total := 0;
  for i: QueueIndex do
    if i < bank[s].queueFill then
      if bank[s].queue[i].kind = POST then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function ringHolds(s: Slot): boolean;
begin
  return exists c: Csn do ring[c].filled & ring[c].entry.slot = s end;
end;

function beatHolds(s: Slot): boolean;
begin
  return beatValid & beat.slot = s;
end;

-- messages of the slot that the responder holds, from acceptance to delivery
function liveMessages(s: Slot): 0..4;
begin
  return queuedPosts(s)
         + (bank[s].context.state = OPEN ? 1 : 0)
         + bank[s].reportFill
         + (ringHolds(s) ? 1 : 0)
         + (beatHolds(s) ? 1 : 0);
end;

function noLatePacket(s: Slot; g: Generation): boolean;
begin
  return forall p: Psn do wire[s][g][p][LATE] = 0 end;
end;

function earlyPacketsFit(s: Slot; g: Generation; count: PacketCount): boolean;
begin
  return forall p: Psn do p < count | wire[s][g][p][EARLY] = 0 end;
end;


-- ingress

procedure pushOp(s: Slot; op: Op);
begin
  assert bank[s].queueFill < QUEUE_DEPTH "op queue overflow";
  bank[s].queue[bank[s].queueFill] := op;
  bank[s].queueFill := bank[s].queueFill + 1;
end;

-- Count and open-slot checks, then the CSN. The callers hold the post
-- while post_ready is low (no ring credit) or the bank has no op credit.
procedure ingressPost(s: Slot; g: Generation; count: PostCount; tag: Tag;
                      var outcome: PostOutcome);
var op: Op;
begin
  if count < 1 | count > MAX_PACKETS | openSlot[s] then
    outcome := REJECTED;
    return;
  end;

  undefine op;
  op.kind := POST;
  op.slot := s;
  op.generation := g;
  op.count := count;
  op.tag := tag;
  op.csn := nextCsn;
  pushOp(s, op);

  openSlot[s] := true;
  nextCsn := (nextCsn + 1) % RING_SIZE;
  credits := credits - 1;
  outcome := ACCEPTED;
end;

procedure ingressDescriptor(s: Slot; g: Generation; p: Psn; age: PacketAge);
var op: Op;
begin
  undefine op;
  op.kind := DESCRIPTOR;
  op.slot := s;
  op.generation := g;
  op.psn := p;
  op.age := age;
  pushOp(s, op);
end;


-- bank

procedure pushReport(s: Slot; context: Context);
var report: Completion;
begin
  assert bank[s].reportFill < REPORT_DEPTH "report FIFO overflow";
  report.slot := s;
  report.generation := context.generation;
  report.count := context.received;
  report.csn := context.csn;
  report.tag := context.tag;
  bank[s].reports[bank[s].reportFill] := report;
  bank[s].reportFill := bank[s].reportFill + 1;
end;

procedure bankPost(s: Slot; op: Op);
begin
  alias context: bank[s].context do
    assert context.state != OPEN "post reached a bank slot that is open";
    context.state := OPEN;
    context.generation := op.generation;
    context.expected := op.count;
    context.received := 0;
    context.csn := op.csn;
    context.tag := op.tag;
    for p: Psn do
      context.bitmap[p] := false;
    end;
  end;
end;

-- The ACK goes straight to the sender, which checks it here.
procedure bankDescriptor(s: Slot; op: Op);
var completes: boolean;
begin
  alias context: bank[s].context do

    -- stale: zero window, nothing changes
    if context.state = IDLE | context.generation != op.generation then
      assert op.age != LIVE "a packet of the posted message was ACKed stale";
      return;
    end;

    assert op.age = LIVE "an early or late packet was taken for the posted message";

    -- duplicate on a done slot: stored window
    if context.state = DONE then
      assert context.bitmap[op.psn] "duplicate on a done slot without its bit";
      return;
    end;

    -- live: duplicate or new bit
    if context.bitmap[op.psn] then
      return;
    end;
    context.bitmap[op.psn] := true;
    context.received := context.received + 1;
    completes := context.received = context.expected;
    if !completes then
      return;
    end;

    -- completion
    assert host[s].busy & host[s].generation = context.generation
      "completion for a message the host does not wait for";
    assert forall p: Psn do context.bitmap[p] = (p < context.expected) end
      "completion without exactly its own packets";
    pushReport(s, context);
    context.state := DONE;
    undefine context.expected;
    undefine context.received;
    undefine context.csn;
    undefine context.tag;
  end;
end;


-- host posts

ruleset s: Slot; count: PacketCount; tag: Tag do
  rule "post accepted"
    !host[s].busy
    & credits > 0
    & bank[s].queueFill < QUEUE_DEPTH
    & (!LATENESS_BOUND | noLatePacket(s, (host[s].generation + 1) % GENERATIONS))
    & earlyPacketsFit(s, (host[s].generation + 1) % GENERATIONS, count)
  ==>
  var g: Generation;
      outcome: PostOutcome;
  begin
    g := (host[s].generation + 1) % GENERATIONS;
    ingressPost(s, g, count, tag, outcome);
    assert outcome = ACCEPTED "a valid post was rejected";

    host[s].busy := true;
    host[s].generation := g;
    host[s].count := count;
    host[s].tag := tag;
    hostOrder[hostOrderFill] := s;
    hostOrderFill := hostOrderFill + 1;

    -- packets still on the wire are now early ones of this message or late ones
    for other: Generation do
      for p: Psn do
        if other = g then
          wire[s][other][p][LIVE] := wire[s][other][p][LIVE] + wire[s][other][p][EARLY];
        else
          wire[s][other][p][LATE] := wire[s][other][p][LATE]
                                     + wire[s][other][p][EARLY] + wire[s][other][p][LIVE];
          wire[s][other][p][LIVE] := 0;
        end;
        wire[s][other][p][EARLY] := 0;
      end;
    end;
  end;
end;

-- The host repeats a post before the first one is reported.
ruleset s: Slot; tag: Tag do
  rule "post rejected, slot open"
    host[s].busy & openSlot[s] & credits > 0 & bank[s].queueFill < QUEUE_DEPTH
  ==>
  var outcome: PostOutcome;
  begin
    ingressPost(s, (host[s].generation + 1) % GENERATIONS, host[s].count, tag, outcome);
    assert outcome = REJECTED "a post to an open slot was accepted";
  end;
end;

ruleset s: Slot; count: PostCount; tag: Tag do
  rule "post rejected, bad count"
    (count < 1 | count > MAX_PACKETS) & credits > 0 & bank[s].queueFill < QUEUE_DEPTH
  ==>
  var outcome: PostOutcome;
  begin
    ingressPost(s, (host[s].generation + 1) % GENERATIONS, count, tag, outcome);
    assert outcome = REJECTED "a post with a bad count was accepted";
  end;
end;


-- sender and network

ruleset s: Slot; p: Psn do
  rule "send packet"
    host[s].busy & p < host[s].count & wireTotal < WIRE_SIZE
  ==>
  begin
    wire[s][host[s].generation][p][LIVE] := wire[s][host[s].generation][p][LIVE] + 1;
    wireTotal := wireTotal + 1;
  end;

  -- the sender can start a message before the host has posted it
  rule "send early packet"
    !host[s].busy & wireTotal < WIRE_SIZE
  ==>
  var g: Generation;
  begin
    g := (host[s].generation + 1) % GENERATIONS;
    wire[s][g][p][EARLY] := wire[s][g][p][EARLY] + 1;
    wireTotal := wireTotal + 1;
  end;
end;

ruleset s: Slot; g: Generation; p: Psn; age: PacketAge do
  rule "descriptor to bank"
    wire[s][g][p][age] > 0 & bank[s].queueFill < QUEUE_DEPTH
  ==>
  begin
    wire[s][g][p][age] := wire[s][g][p][age] - 1;
    wireTotal := wireTotal - 1;
    ingressDescriptor(s, g, p, age);
  end;
end;


-- bank issue

ruleset s: Slot do
  rule "bank takes op"
    bank[s].queueFill > 0 & bank[s].reportFill < REPORT_DEPTH
  ==>
  var op: Op;
  begin
    op := bank[s].queue[0];
    for i: QueueIndex do
      if i + 1 < bank[s].queueFill then
        bank[s].queue[i] := bank[s].queue[i + 1];
      end;
    end;
    bank[s].queueFill := bank[s].queueFill - 1;
    undefine bank[s].queue[bank[s].queueFill];

    if op.kind = POST then
      bankPost(s, op);
    else
      bankDescriptor(s, op);
    end;
  end;
end;


-- report merge and sequencer

ruleset s: Slot do
  rule "report to sequencer"
    bank[s].reportFill > 0
  ==>
  var report: Completion;
      distance: 0..RING_SIZE-1;
  begin
    report := bank[s].reports[0];
    for i: ReportIndex do
      if i + 1 < bank[s].reportFill then
        bank[s].reports[i] := bank[s].reports[i + 1];
      end;
    end;
    bank[s].reportFill := bank[s].reportFill - 1;
    undefine bank[s].reports[bank[s].reportFill];

    -- the merge clears the open bit as the report passes
    assert openSlot[report.slot] "report for a slot that is not open";
    openSlot[report.slot] := false;

    distance := (report.csn + RING_SIZE - releaseCsn) % RING_SIZE;
    assert distance < unreleased() "report for a CSN that is not outstanding";
    assert !ring[report.csn].filled "report for a CSN already in the ring";
    ring[report.csn].filled := true;
    ring[report.csn].entry := report;
  end;
end;

rule "release"
  ring[releaseCsn].filled & !beatValid
==>
begin
  beat := ring[releaseCsn].entry;
  beatValid := true;
  ring[releaseCsn].filled := false;
  undefine ring[releaseCsn].entry;
  releaseCsn := (releaseCsn + 1) % RING_SIZE;
end;


-- host takes the completion

rule "completion to host"
  beatValid
==>
var s: Slot;
begin
  assert hostOrderFill > 0 "completion that no post is waiting for";
  s := hostOrder[0];
  assert beat.slot = s "completion out of post order";
  assert beat.generation = host[s].generation "completion of the wrong generation";
  assert beat.count = host[s].count "completion count differs from the post";
  assert beat.tag = host[s].tag "completion tag differs from the post";

  host[s].busy := false;
  undefine host[s].count;
  undefine host[s].tag;
  for i: OrderIndex do
    if i + 1 < hostOrderFill then
      hostOrder[i] := hostOrder[i + 1];
    end;
  end;
  hostOrderFill := hostOrderFill - 1;
  undefine hostOrder[hostOrderFill];

  beatValid := false;
  undefine beat;
  creditsReturning := creditsReturning + 1;
end;

rule "credit to ingress"
  creditsReturning > 0
==>
begin
  creditsReturning := creditsReturning - 1;
  credits := credits + 1;
end;


-- reset

startstate "reset"
begin
  undefine host;
  for s: Slot do
    host[s].busy := false;
    host[s].generation := GENERATIONS - 1;
  end;
  undefine hostOrder;
  hostOrderFill := 0;
  for s: Slot do
    for g: Generation do
      for p: Psn do
        for a: PacketAge do
          wire[s][g][p][a] := 0;
        end;
      end;
    end;
  end;
  wireTotal := 0;

  for s: Slot do
    openSlot[s] := false;
  end;
  nextCsn := 0;
  credits := RING_SIZE;
  creditsReturning := 0;

  undefine bank;
  for s: Slot do
    bank[s].queueFill := 0;
    bank[s].reportFill := 0;
    bank[s].context.state := IDLE;
  end;

  undefine ring;
  for c: Csn do
    ring[c].filled := false;
  end;
  releaseCsn := 0;
  beatValid := false;
  undefine beat;
end;


-- ownership

invariant "one message per slot, held while the host waits for it"
  forall s: Slot do liveMessages(s) = (host[s].busy ? 1 : 0) end;

invariant "open bit set from acceptance until the report passes"
  forall s: Slot do
    openSlot[s] = (queuedPosts(s) + (bank[s].context.state = OPEN ? 1 : 0) + bank[s].reportFill > 0)
  end;

-- ring credit

invariant "ring credits match outstanding posts"
  credits + creditsReturning + busySlots() = RING_SIZE
  & hostOrderFill = busySlots();

invariant "ring holds only unreleased CSNs"
  forall c: Csn do
    ring[c].filled -> ((c + RING_SIZE - releaseCsn) % RING_SIZE < unreleased()
                       & ring[c].entry.csn = c)
  end;

-- deadlock

liveness "every posted message is delivered"
  hostOrderFill = 0;

-- scenarios that must occur

cover "post blocked by a full ring"
  credits = 0 & exists s: Slot do !host[s].busy end;

cover "report waits in the ring for an older CSN"
  !ring[releaseCsn].filled & exists c: Csn do ring[c].filled end;

cover "late packet queued behind the post that reused its slot"
  exists s: Slot do
    exists i: QueueIndex do
      i < bank[s].queueFill & bank[s].queue[i].kind = DESCRIPTOR & bank[s].queue[i].age = LATE
    end
  end;

cover "early packet ACKed before its post"
  exists s: Slot do
    bank[s].queueFill > 0 & bank[s].queue[0].kind = DESCRIPTOR & bank[s].queue[0].age = EARLY
  end;
