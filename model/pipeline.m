-- Scallop-RSP bank pipeline, one rule firing per clock cycle

const
  ROW_COUNT: 2;
  LANE_COUNT: 2;
  LANE_BITS: 2;
  PSN_COUNT: 3;
  MAX_COUNT: 2;
  GENERATIONS: 2;
  QUEUE_DEPTH: 2;

  -- The issue test counts entries from registers, so three entries are the
  -- fewest that let two descriptors be in flight ahead of an issuing one.
  ACK_DEPTH: 3;
  REPORT_DEPTH: 3;

  -- false holds both output readies high
  BACKPRESSURE: false;

  -- cycles of ready for a held descriptor to get its output entries
  ENTRY_WAIT: 1;

  -- false in the DR-1 check: every descriptor is a forwarding source
  FORWARD_QUALIFIED: true;

  -- false in the DR-5 check: a report entry is only given back by a report
  REPORT_RETURNED_AT_M: true;

  -- false in the hold check: no context forwarding from the hold register
  HOLD_FORWARDING: true;

  -- false in the row valid check: a row turns valid with the post's context write
  ROW_VALID_AFTER_R: true;

  -- false in the post lane check: a post forwards to lane 0 only
  POST_FORWARDS_EVERY_LANE: true;

type
  Row: scalarset(ROW_COUNT);
  Generation: scalarset(GENERATIONS);
  Lane: 0..LANE_COUNT-1;
  Bit: 0..LANE_BITS-1;
  Psn: 0..PSN_COUNT-1;
  Count: 1..MAX_COUNT;
  Received: 0..MAX_COUNT;
  QueueFill: 0..QUEUE_DEPTH;
  AckFill: 0..ACK_DEPTH;
  ReportFill: 0..REPORT_DEPTH;

  Word: array [Bit] of boolean;

  SlotState: enum { IDLE, OPEN, DONE };
  OpKind: enum { POST, DESCRIPTOR };

  Op: record
    kind: OpKind;
    row: Row;
    generation: Generation;
    psn: Psn;
    count: Count;
  end;

  -- the counts of a done slot are left undefined, nothing reads them
  Context: record
    state: SlotState;
    generation: Generation;
    expected: Count;
    received: Received;
  end;

  -- R: the op whose SRAM reads were sampled at the last edge, and the read data
  ReadStage: record
    valid: boolean;
    op: Op;
    bitmapRead: Word;
    contextRead: Context;
  end;

  -- M: qualifier, flags and lane word, registered from R; source marks an op
  -- that others may forward from
  MemoryStage: record
    valid: boolean;
    op: Op;
    writes: boolean;
    source: boolean;
    duplicate: boolean;
    stale: boolean;
    window: Word;
    bitmapWrite: Word;
    context: Context;
  end;

  -- W: bitmap word written at the last edge, context word written at the next
  WriteStage: record
    source: boolean;
    writes: boolean;
    kind: OpKind;
    row: Row;
    lane: Lane;
    bitmapWrite: Word;
    contextWrite: Context;
  end;

  -- context word written at the last edge
  HoldStage: record
    source: boolean;
    row: Row;
    contextWrite: Context;
  end;

  Reference: record
    state: SlotState;
    generation: Generation;
    expected: Count;
    received: Received;
    bits: array [Psn] of boolean;
  end;

  Bank: record
    -- top side of the op interface
    credits: QueueFill;
    ingressOpen: array [Row] of boolean;

    -- I and Q hold ops whose content is chosen when they issue
    inputValid: boolean;
    queueFill: QueueFill;

    readStage: ReadStage;
    memoryStage: MemoryStage;
    writeStage: WriteStage;
    holdStage: HoldStage;

    -- SRAMs and row valid
    bitmapMemory: array [Lane] of array [Row] of Word;
    contextMemory: array [Row] of Context;
    rowValid: array [Row] of boolean;

    -- output FIFOs
    ackFill: AckFill;
    ackReserved: AckFill;
    reportFill: ReportFill;
    reportReserved: ReportFill;

    -- per-slot reference in program order
    reference: array [Row] of Reference;
  end;

var
  bank: Bank;


-- functions

function laneOf(psn: Psn): Lane;
begin
  return psn / LANE_BITS;
end;

function bitOf(psn: Psn): Bit;
begin
  return psn % LANE_BITS;
end;

function postMatches(lane: Lane): boolean;
begin
  return POST_FORWARDS_EVERY_LANE | lane = 0;
end;

function wordKnown(word: Word): boolean;
begin
  return !isundefined(word[0]);
end;

function contextKnown(context: Context): boolean;
begin
  return !isundefined(context.state);
end;

function zeroWord(): Word;
var word: Word;
begin
  for b: Bit do
    word[b] := false;
  end;
  return word;
end;

function pending(b: Bank): boolean;
begin
  return b.inputValid | b.queueFill > 0;
end;

-- a descriptor needs an ACK entry and a report entry, posts take none
function entriesFree(b: Bank): boolean;
begin
  return b.ackFill + b.ackReserved < ACK_DEPTH
         & b.reportFill + b.reportReserved < REPORT_DEPTH;
end;

-- reference, one op at a time in program order

procedure referencePost(var slot: Reference; op: Op);
begin
  slot.state := OPEN;
  slot.generation := op.generation;
  slot.expected := op.count;
  slot.received := 0;
  for p: Psn do
    slot.bits[p] := false;
  end;
end;

procedure referenceDescriptor(var slot: Reference; op: Op; var window: Word;
                              var duplicate: boolean; var stale: boolean;
                              var completes: boolean; var count: Received);
begin
  duplicate := false;
  stale := false;
  completes := false;
  undefine count;
  window := zeroWord();

  if slot.state = IDLE then
    stale := true;
    return;
  end;
  if slot.generation != op.generation then
    stale := true;
    return;
  end;

  if slot.state = DONE | slot.bits[op.psn] then
    duplicate := true;
  else
    slot.bits[op.psn] := true;
    slot.received := slot.received + 1;
    if slot.received = slot.expected then
      completes := true;
      count := slot.received;
      slot.state := DONE;
      undefine slot.expected;
      undefine slot.received;
    end;
  end;

  for b: Bit do
    if laneOf(op.psn) * LANE_BITS + b < PSN_COUNT then
      window[b] := slot.bits[laneOf(op.psn) * LANE_BITS + b];
    end;
  end;
end;


-- one clock cycle

procedure cycle(var b: Bank; arrival: boolean; issueValid: boolean; issueOp: Op;
                ackReady: boolean; reportReady: boolean);
var
  contextNew: Context;
  completes: boolean;
  referenceWindow: Word;
  referenceDuplicate: boolean;
  referenceStale: boolean;
  referenceCompletes: boolean;
  referenceCount: Received;
  nextAckFill: 0..ACK_DEPTH + 1;
  nextAckReserved: 0..ACK_DEPTH + 1;
  nextReportFill: 0..REPORT_DEPTH + 1;
  nextReportReserved: 0..REPORT_DEPTH + 1;

  forwardedContext: Context;
  forwardedWord: Word;
  lane: Lane;
  nextMemory: MemoryStage;
  nextRead: ReadStage;
  nextWrite: WriteStage;
  nextHold: HoldStage;
begin
  alias
    readStage: b.readStage;
    memoryStage: b.memoryStage;
    writeStage: b.writeStage;
    holdStage: b.holdStage
  do

  undefine contextNew;
  completes := false;

  -- output FIFOs drain
  nextAckFill := b.ackFill;
  nextAckReserved := b.ackReserved;
  nextReportFill := b.reportFill;
  nextReportReserved := b.reportReserved;
  if ackReady & b.ackFill > 0 then
    nextAckFill := nextAckFill - 1;
  end;
  if reportReady & b.reportFill > 0 then
    nextReportFill := nextReportFill - 1;
  end;

  -- M: count, completion test, ACK, compare with the reference
  if memoryStage.valid then
    alias op: memoryStage.op do
      if op.kind = POST then
        contextNew.state := OPEN;
        contextNew.generation := op.generation;
        contextNew.expected := op.count;
        contextNew.received := 0;
        referencePost(b.reference[op.row], op);
      else
        if memoryStage.writes then
          contextNew := memoryStage.context;
          if !memoryStage.duplicate then
            contextNew.received := contextNew.received + 1;
            completes := contextNew.received = contextNew.expected;
          end;
        elsif memoryStage.source then
          contextNew := memoryStage.context;
        end;

        referenceDescriptor(b.reference[op.row], op, referenceWindow, referenceDuplicate,
                            referenceStale, referenceCompletes, referenceCount);
        assert memoryStage.window = referenceWindow "ACK window differs from the reference";
        assert memoryStage.duplicate = referenceDuplicate "ACK duplicate flag differs from the reference";
        assert memoryStage.stale = referenceStale "ACK stale flag differs from the reference";
        assert completes = referenceCompletes "ACK completes flag differs from the reference";
        if completes then
          assert contextNew.received = referenceCount "report count differs from the reference";
          assert contextNew.generation = b.reference[op.row].generation
            "report generation differs from the reference";
          contextNew.state := DONE;
          undefine contextNew.expected;
          undefine contextNew.received;
          b.ingressOpen[op.row] := false;
        end;

        -- ACK entry, and a report entry or the reservation back
        assert nextAckFill < ACK_DEPTH "ACK FIFO overflow";
        nextAckFill := nextAckFill + 1;
        nextAckReserved := nextAckReserved - 1;
        if completes then
          assert nextReportFill < REPORT_DEPTH "report FIFO overflow";
          nextReportFill := nextReportFill + 1;
          nextReportReserved := nextReportReserved - 1;
        elsif REPORT_RETURNED_AT_M then
          nextReportReserved := nextReportReserved - 1;
        end;
      end;
    end;
  end;

  -- R: forward from M, W and the hold register, then set the bit
  undefine nextMemory;
  nextMemory.valid := false;
  if readStage.valid then
    alias op: readStage.op do
      nextMemory.valid := true;
      nextMemory.op := op;
      if op.kind = POST then
        nextMemory.writes := true;
        nextMemory.source := true;
        nextMemory.bitmapWrite := zeroWord();
      else
        lane := laneOf(op.psn);

        -- context, newest first
        if memoryStage.valid & memoryStage.source & memoryStage.op.row = op.row then
          forwardedContext := contextNew;
        elsif writeStage.source & writeStage.row = op.row then
          forwardedContext := writeStage.contextWrite;
        elsif HOLD_FORWARDING & holdStage.source & holdStage.row = op.row then
          forwardedContext := holdStage.contextWrite;
        else
          forwardedContext := readStage.contextRead;
        end;

        -- bitmap lane, newest first; a post matches every lane
        if memoryStage.valid & memoryStage.source & memoryStage.op.row = op.row
           & (memoryStage.op.kind = POST & postMatches(lane)
              | memoryStage.op.kind = DESCRIPTOR & laneOf(memoryStage.op.psn) = lane) then
          forwardedWord := memoryStage.bitmapWrite;
        elsif writeStage.source & writeStage.row = op.row
              & (writeStage.kind = POST & postMatches(lane)
                 | writeStage.kind = DESCRIPTOR & writeStage.lane = lane) then
          forwardedWord := writeStage.bitmapWrite;
        else
          forwardedWord := readStage.bitmapRead;
        end;

        -- one write qualifier for the write enables and the forwarding match
        nextMemory.stale := true;
        if b.rowValid[op.row] then
          assert contextKnown(forwardedContext) "context read of a row written at the same edge was used";
          nextMemory.stale := forwardedContext.state = IDLE
                              | forwardedContext.generation != op.generation;
        end;
        nextMemory.writes := !nextMemory.stale & forwardedContext.state = OPEN;
        nextMemory.source := nextMemory.writes | !FORWARD_QUALIFIED;

        -- flags and window
        nextMemory.duplicate := false;
        nextMemory.window := zeroWord();
        if !nextMemory.stale then
          assert wordKnown(forwardedWord) "bitmap read of a row written at the same edge was used";
          nextMemory.duplicate := forwardedContext.state = DONE | forwardedWord[bitOf(op.psn)];
          nextMemory.window := forwardedWord;
          if nextMemory.writes then
            nextMemory.window[bitOf(op.psn)] := true;
          end;
        end;

        -- write data, kept only for a forwarding source
        if nextMemory.source then
          if wordKnown(forwardedWord) then
            nextMemory.bitmapWrite := forwardedWord;
            nextMemory.bitmapWrite[bitOf(op.psn)] := true;
          end;
          nextMemory.context := forwardedContext;
        end;
      end;
    end;
  end;

  -- S: SRAM reads sampled at this edge, a row written at the same edge reads unknown
  undefine nextRead;
  nextRead.valid := false;
  if issueValid then
    nextRead.valid := true;
    nextRead.op := issueOp;
    if issueOp.kind = DESCRIPTOR then
      lane := laneOf(issueOp.psn);
      if !(memoryStage.valid & memoryStage.writes & memoryStage.op.row = issueOp.row
           & (memoryStage.op.kind = POST | laneOf(memoryStage.op.psn) = lane)) then
        nextRead.bitmapRead := b.bitmapMemory[lane][issueOp.row];
      end;
      if !(writeStage.source & writeStage.writes & writeStage.row = issueOp.row) then
        nextRead.contextRead := b.contextMemory[issueOp.row];
      end;
      nextAckReserved := nextAckReserved + 1;
      nextReportReserved := nextReportReserved + 1;
    end;
  end;

  -- W and the hold register
  undefine nextWrite;
  nextWrite.source := false;
  if memoryStage.valid & memoryStage.source then
    nextWrite.source := true;
    nextWrite.writes := memoryStage.writes;
    nextWrite.kind := memoryStage.op.kind;
    nextWrite.row := memoryStage.op.row;
    if memoryStage.op.kind = DESCRIPTOR then
      nextWrite.lane := laneOf(memoryStage.op.psn);
    end;
    nextWrite.bitmapWrite := memoryStage.bitmapWrite;
    nextWrite.contextWrite := contextNew;
  end;

  undefine nextHold;
  nextHold.source := false;
  if writeStage.source then
    nextHold.source := true;
    nextHold.row := writeStage.row;
    nextHold.contextWrite := writeStage.contextWrite;
  end;

  -- edge: bitmap write at the end of M, context write at the end of W
  if memoryStage.valid & memoryStage.writes then
    if memoryStage.op.kind = POST then
      for l: Lane do
        b.bitmapMemory[l][memoryStage.op.row] := zeroWord();
      end;
    else
      b.bitmapMemory[laneOf(memoryStage.op.psn)][memoryStage.op.row] := memoryStage.bitmapWrite;
    end;
  end;
  if writeStage.source & writeStage.writes then
    b.contextMemory[writeStage.row] := writeStage.contextWrite;
  end;

  -- edge: a post makes its row valid as it leaves R
  if ROW_VALID_AFTER_R & readStage.valid & readStage.op.kind = POST then
    b.rowValid[readStage.op.row] := true;
  end;
  if !ROW_VALID_AFTER_R & writeStage.source & writeStage.kind = POST then
    b.rowValid[writeStage.row] := true;
  end;

  -- edge: queue, input register and op credit
  if issueValid then
    b.credits := b.credits + 1;
    if b.queueFill > 0 then
      b.queueFill := b.queueFill - 1;
    else
      assert b.inputValid "issue with nothing queued";
      b.inputValid := false;
    end;
  end;
  if b.inputValid then
    assert b.queueFill < QUEUE_DEPTH "op queue overflow";
    b.queueFill := b.queueFill + 1;
  end;
  b.inputValid := arrival;
  if arrival then
    assert b.credits > 0 "op sent without a credit";
    b.credits := b.credits - 1;
  end;

  -- edge: pipeline registers and FIFO counts
  readStage := nextRead;
  memoryStage := nextMemory;
  writeStage := nextWrite;
  holdStage := nextHold;

  assert nextAckFill + nextAckReserved <= ACK_DEPTH "ACK FIFO overbooked";
  assert nextReportFill + nextReportReserved <= REPORT_DEPTH "report FIFO overbooked";
  b.ackFill := nextAckFill;
  b.ackReserved := nextAckReserved;
  b.reportFill := nextReportFill;
  b.reportReserved := nextReportReserved;

  end;
end;


-- environment: an op may arrive, the queue head may issue, readies are free

ruleset arrival: boolean; ackReady: boolean; reportReady: boolean do

  -- nothing to issue, or a descriptor at the head waits for output entries
  rule "no issue"
    (BACKPRESSURE | ackReady & reportReady)
    & (!arrival | bank.credits > 0) & (!pending(bank) | !entriesFree(bank))
  ==>
  var none: Op;
  begin
    undefine none;
    cycle(bank, arrival, false, none, ackReady, reportReady);
  end;

  ruleset row: Row; generation: Generation; psn: Psn do
    rule "issue descriptor"
      (BACKPRESSURE | ackReady & reportReady)
      & (!arrival | bank.credits > 0) & pending(bank) & entriesFree(bank)
    ==>
    var op: Op;
    begin
      undefine op;
      op.kind := DESCRIPTOR;
      op.row := row;
      op.generation := generation;
      op.psn := psn;
      cycle(bank, arrival, true, op, ackReady, reportReady);
    end;
  end;

  -- the top sends a post only for a slot that is not open
  ruleset row: Row; generation: Generation; count: Count do
    rule "issue post"
      (BACKPRESSURE | ackReady & reportReady)
      & (!arrival | bank.credits > 0) & pending(bank) & !bank.ingressOpen[row]
    ==>
    var op: Op;
    begin
      undefine op;
      op.kind := POST;
      op.row := row;
      op.generation := generation;
      op.count := count;
      bank.ingressOpen[row] := true;
      cycle(bank, arrival, true, op, ackReady, reportReady);
    end;
  end;

end;


-- reset: rows idle, SRAM contents unknown

startstate "reset"
begin
  undefine bank;
  bank.credits := QUEUE_DEPTH;
  for r: Row do
    bank.ingressOpen[r] := false;
    bank.rowValid[r] := false;
    bank.reference[r].state := IDLE;
  end;
  bank.inputValid := false;
  bank.queueFill := 0;
  bank.readStage.valid := false;
  bank.memoryStage.valid := false;
  bank.writeStage.source := false;
  bank.holdStage.source := false;
  bank.ackFill := 0;
  bank.ackReserved := 0;
  bank.reportFill := 0;
  bank.reportReserved := 0;
end;


-- credits

invariant "ops held by the bank match the credits"
  bank.credits + bank.queueFill + (bank.inputValid ? 1 : 0) = QUEUE_DEPTH;

-- Deadlock: the issue test is the only stall. With nothing more issued and
-- both readies high, a descriptor held at the queue head must get its output
-- entries within ENTRY_WAIT cycles.

function headGetsEntries(): boolean;
var
  copy: Bank;
  none: Op;
begin
  if !pending(bank) | entriesFree(bank) then
    return true;
  end;
  copy := bank;
  undefine none;
  for i: 1..ENTRY_WAIT do
    cycle(copy, false, false, none, true, true);
    if entriesFree(copy) then
      return true;
    end;
  end;
  return false;
end;

invariant "held descriptor gets its output entries within ENTRY_WAIT cycles"
  headGetsEntries();

-- cases that must occur

cover "stale descriptor one ahead of a live one on its row and lane"
  bank.memoryStage.valid & bank.memoryStage.op.kind = DESCRIPTOR & bank.memoryStage.stale
  & bank.readStage.valid & bank.readStage.op.kind = DESCRIPTOR
  & bank.readStage.op.row = bank.memoryStage.op.row
  & laneOf(bank.readStage.op.psn) = laneOf(bank.memoryStage.op.psn)
  & bank.reference[bank.readStage.op.row].state = OPEN
  & bank.reference[bank.readStage.op.row].generation = bank.readStage.op.generation;

cover "bitmap read of a row written at the same edge"
  bank.readStage.valid & bank.readStage.op.kind = DESCRIPTOR
  & bank.rowValid[bank.readStage.op.row] & !wordKnown(bank.readStage.bitmapRead);

cover "context read of a row written at the same edge"
  bank.readStage.valid & bank.readStage.op.kind = DESCRIPTOR
  & bank.rowValid[bank.readStage.op.row] & !contextKnown(bank.readStage.contextRead);

cover "context forwarded from the hold register"
  bank.readStage.valid & bank.readStage.op.kind = DESCRIPTOR
  & bank.holdStage.source & bank.holdStage.row = bank.readStage.op.row
  & !(bank.writeStage.source & bank.writeStage.row = bank.readStage.op.row)
  & !(bank.memoryStage.valid & bank.memoryStage.source
      & bank.memoryStage.op.row = bank.readStage.op.row);

cover "descriptor forwarded from the post ahead of it"
  bank.readStage.valid & bank.readStage.op.kind = DESCRIPTOR
  & bank.memoryStage.valid & bank.memoryStage.op.kind = POST
  & bank.memoryStage.op.row = bank.readStage.op.row;

cover "descriptor completes its message"
  bank.memoryStage.valid & bank.memoryStage.op.kind = DESCRIPTOR
  & bank.memoryStage.writes & !bank.memoryStage.duplicate
  & bank.memoryStage.context.received + 1 = bank.memoryStage.context.expected;

cover "duplicate on a done slot"
  bank.memoryStage.valid & bank.memoryStage.op.kind = DESCRIPTOR
  & !bank.memoryStage.stale & !bank.memoryStage.writes;

cover "descriptor held back by full output FIFOs"
  pending(bank) & !entriesFree(bank);
