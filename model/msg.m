-- Moshi-OSP: descriptors, programs and retention of one channel, as messages

const
  -- sizes
  SLOTS: 2;
  RECORDS: 6;
  ENTRIES: 3;
  CHAIN_LIMIT: 2;
  QUEUE_DEPTH: 4;
  DIEPLANES: 2;
  REJECT_CREDITS: 1;

  -- Blocks below QLC_BLOCKS have three bit-pages a wordline (QLC scaled) and
  -- the others two (TLC scaled). Block b programs on die-plane b mod DIEPLANES.
  BLOCKS: 3;
  WORDLINES: 2;
  QLC_BLOCKS: 1;

  -- Statuses of block FAIL_BLOCK may fail. A number past the last block turns failures off.
  FAIL_BLOCK: 0;

  -- Faulty descriptors for wordline 0 of block QLC_BLOCKS, in this order: a
  -- second bit-page 0, a bit-page 2 in TLC mode and a bit-page 1 in QLC mode.
  FAULTS: 0;

  -- FTL bound rules 1 to 3, true where the FTL keeps the rule
  BOUND_PARTLY_SENT: true;
  BOUND_WHOLE_WORDLINE: true;
  BOUND_OPEN_BLOCKS: true;
  OPEN_BLOCK_LIMIT: 2;

  -- partition rules as planned
  RESERVE_RECORDS: true;
  PREDECESSOR_RULE: true;
  CHAIN_RULE: true;
  VERIFY_ENABLE: true;

  -- choices where the plan is silent
  PREDECESSOR_AFTER_STATUS: false;
  REJECT_RETAINED: false;
  REJECT_HOLDS_OFFER: false;

  CHECK_LIVENESS: false;

  -- derived
  PAGES_MAX: 3;
  GOOD: BLOCKS * WORDLINES * PAGES_MAX;
  DESCS: GOOD + FAULTS;
  FAULT_BLOCK: QLC_BLOCKS;
  GATHER_DEPTH: 3;

type
  BlockId: 0..BLOCKS - 1;
  WordlineId: 0..WORDLINES - 1;
  PageId: 0..PAGES_MAX - 1;
  PageCount: 0..PAGES_MAX;
  DescId: 0..DESCS - 1;
  DiePlane: 0..DIEPLANES - 1;
  SlotId: scalarset(SLOTS);
  RecordId: scalarset(RECORDS);
  EntryId: scalarset(ENTRIES);
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  RecordCount: 0..RECORDS;
  EntryCount: 0..ENTRIES;

  -- gather
  QueueEntry: record
    desc: DescId;
    mark: boolean;
  end;
  GatherMessage: enum { ACCEPT, DEFER, FREED };

  -- partition tables
  Slot: record
    valid: boolean;
    block: BlockId;
    wordline: WordlineId;
    qlc: boolean;
    mask: array [PageId] of boolean;
    pointer: array [PageId] of RecordId;
  end;
  PoolRecord: record
    used: boolean;
    desc: DescId;
  end;
  EntryState: enum { E_FREE, E_PROGRAMMING, E_WAITING, E_VERIFY_PENDING, E_VERIFYING, E_VERIFIED };
  Entry: record
    state: EntryState;
    block: BlockId;
    wordline: WordlineId;
  end;
  DiePlaneState: enum { DP_IDLE, DP_PROGRAM, DP_VERIFY };
  DiePlaneEntry: record
    state: DiePlaneState;
    entry: EntryId;
  end;

  -- flash interface controller
  Operation: record
    busy: boolean;
    verify: boolean;
    block: BlockId;
    wordline: WordlineId;
  end;
  Status: record
    dieplane: DiePlane;
    verify: boolean;
    fail: boolean;
  end;

  -- retention events and returns
  RetKind: enum { RET_WRITE, RET_PROGRAMMED, RET_LATER, RET_VERIFIED, RET_REJECT };
  RetEvent: record
    kind: RetKind;
    entry: EntryId;
    fail: boolean;
    desc: DescId;
    qlc: boolean;
    handle: array [PageId] of DescId;
  end;
  Scoreboard: record
    valid: boolean;
    qlc: boolean;
    handle: array [PageId] of DescId;
    programmed: boolean;
    later: boolean;
    verified: boolean;
    failed: boolean;
  end;

  -- wordline history seen at the flash side
  Stage: enum { W_NONE, W_ISSUED, W_PROGRAMMED, W_VERIFY_ISSUED, W_VERIFIED };
  History: record
    stage: Stage;
    failed: boolean;
  end;

var
  -- FTL and buffer manager
  sent: array [DescId] of boolean;
  sentPages: array [BlockId] of array [WordlineId] of PageCount;
  released: array [DescId] of boolean;

  -- gather
  queue: array [QueueIndex] of QueueEntry;
  queueCount: QueueCount;
  offering: boolean;
  offerPending: boolean;
  offerDesc: DescId;
  toGather: array [0..GATHER_DEPTH - 1] of GatherMessage;
  toGatherCount: 0..GATHER_DEPTH;

  -- partition
  slot: array [SlotId] of Slot;
  pool: array [RecordId] of PoolRecord;
  reserved: RecordCount;
  entry: array [EntryId] of Entry;
  dieplane: array [DiePlane] of DiePlaneEntry;
  credits: 0..REJECT_CREDITS;
  heldReject: DescId;

  -- flash interface
  operation: array [DiePlane] of Operation;

  -- top scoreboard
  board: array [EntryId] of Scoreboard;
  creditsReturning: 0..REJECT_CREDITS;

  history: array [BlockId] of array [WordlineId] of History;
  rejectSeen: boolean;

-- descriptor fields

function isFault(d: DescId): boolean;
begin
  return d >= GOOD;
end;

function blockOf(d: DescId): BlockId;
begin
  if isFault(d) then
    return FAULT_BLOCK;
  endif;
  return d / (WORDLINES * PAGES_MAX);
end;

function wordlineOf(d: DescId): WordlineId;
begin
  if isFault(d) then
    return 0;
  endif;
  return (d / PAGES_MAX) % WORDLINES;
end;

-- faulty descriptors follow the good ones
function pageOf(d: DescId): PageId;
begin
  if isFault(d) then
    if d - GOOD = 0 then
      return 0;
    elsif d - GOOD = 1 then
      return 2;
    else
      return 1;
    endif;
  endif;
  return d % PAGES_MAX;
end;

function qlcOf(d: DescId): boolean;
begin
  if isFault(d) then
    return d - GOOD = 2;
  endif;
  return blockOf(d) < QLC_BLOCKS;
end;

function pagesOf(qlc: boolean): PageCount;
begin
  if qlc then
    return 3;
  endif;
  return 2;
end;

function blockPages(b: BlockId): PageCount;
begin
  return pagesOf(b < QLC_BLOCKS);
end;

function descOf(b: BlockId; w: WordlineId; p: PageId): DescId;
begin
  return (b * WORDLINES + w) * PAGES_MAX + p;
end;

function inWorkload(d: DescId): boolean;
begin
  return isFault(d) | pageOf(d) < blockPages(blockOf(d));
end;

function isLast(w: WordlineId): boolean;
begin
  return w = WORDLINES - 1;
end;

function dieplaneOf(b: BlockId): DiePlane;
begin
  return b % DIEPLANES;
end;

-- FTL view

function pagesSent(b: BlockId; w: WordlineId): PageCount;
begin
  return sentPages[b][w];
end;

function partlySent(b: BlockId; w: WordlineId): boolean;
begin
  return pagesSent(b, w) > 0 & pagesSent(b, w) < blockPages(b);
end;

function partlySentCount(): 0..BLOCKS * WORDLINES;
var
  n: 0..BLOCKS * WORDLINES;
begin
  n := 0;
  for b: BlockId do
    for w: WordlineId do
      if partlySent(b, w) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function blockStarted(b: BlockId): boolean;
begin
  return pagesSent(b, 0) > 0;
end;

function blockClosed(b: BlockId): boolean;
begin
  return forall p: PageId do
    p >= blockPages(b) | released[descOf(b, WORDLINES - 1, p)]
  endforall;
end;

function openBlocks(): 0..BLOCKS;
var
  n: 0..BLOCKS;
begin
  n := 0;
  for b: BlockId do
    if blockStarted(b) & !blockClosed(b) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function mayGoodSend(d: DescId): boolean;
var
  b: BlockId;
  w: WordlineId;
begin
  b := blockOf(d);
  w := wordlineOf(d);
  if w > 0 then
    if pagesSent(b, w - 1) = 0 then
      return false;
    endif;
    if BOUND_WHOLE_WORDLINE & pagesSent(b, w - 1) < blockPages(b) then
      return false;
    endif;
  endif;
  if BOUND_PARTLY_SENT & pagesSent(b, w) = 0 & partlySentCount() >= SLOTS then
    return false;
  endif;
  if BOUND_OPEN_BLOCKS & !blockStarted(b) & openBlocks() >= OPEN_BLOCK_LIMIT then
    return false;
  endif;
  return true;
end;

-- a faulty descriptor is sent only while its wordline is partly sent
function maySend(d: DescId): boolean;
begin
  if sent[d] | !inWorkload(d) then
    return false;
  endif;
  if isFault(d) then
    return partlySent(FAULT_BLOCK, 0);
  endif;
  return mayGoodSend(d);
end;

function hasProgrammed(b: BlockId; w: WordlineId): boolean;
begin
  return history[b][w].stage != W_NONE & history[b][w].stage != W_ISSUED;
end;

function finished(): boolean;
begin
  return forall d: DescId do
    !inWorkload(d) | released[d] | (isFault(d) & !sent[d])
  endforall;
end;

-- partition queries

function freeRecords(): RecordCount;
var
  n: RecordCount;
begin
  n := 0;
  for r: RecordId do
    if !pool[r].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function waitingEntries(): EntryCount;
var
  n: EntryCount;
begin
  n := 0;
  for e: EntryId do
    if entry[e].state = E_WAITING then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function inSlot(b: BlockId; w: WordlineId): boolean;
begin
  return exists s: SlotId do slot[s].valid & slot[s].block = b & slot[s].wordline = w endexists;
end;

function heldEntry(b: BlockId; w: WordlineId): boolean;
begin
  return exists e: EntryId do
    entry[e].state != E_FREE & entry[e].block = b & entry[e].wordline = w &
    (!PREDECESSOR_AFTER_STATUS | entry[e].state != E_PROGRAMMING)
  endexists;
end;

function retained(b: BlockId; w: WordlineId): boolean;
begin
  return exists e: EntryId do entry[e].state != E_FREE & entry[e].block = b & entry[e].wordline = w endexists;
end;

function programmedEntry(b: BlockId; w: WordlineId): boolean;
begin
  return exists e: EntryId do
    entry[e].state != E_FREE & entry[e].state != E_PROGRAMMING &
    entry[e].block = b & entry[e].wordline = w
  endexists;
end;

function slotComplete(s: SlotId): boolean;
begin
  return slot[s].valid & forall p: PageId do p >= pagesOf(slot[s].qlc) | slot[s].mask[p] endforall;
end;

function verifyPendingOn(dp: DiePlane): boolean;
begin
  return exists e: EntryId do
    entry[e].state = E_VERIFY_PENDING & dieplaneOf(entry[e].block) = dp
  endexists;
end;

function acceptInFlight(): boolean;
begin
  return exists i: 0..GATHER_DEPTH - 1 do i < toGatherCount & toGather[i] = ACCEPT endexists;
end;

-- every sent handle has one holder (gather queue, record, scoreboard or buffer manager)
function ownersAgree(): boolean;
var
  n: array [DescId] of 0..4;
begin
  for d: DescId do
    if released[d] then
      n[d] := 1;
    else
      n[d] := 0;
    endif;
  endfor;
  for i: QueueIndex do
    if i < queueCount then
      if !(offering & offerDesc = queue[i].desc & acceptInFlight()) then
        n[queue[i].desc] := n[queue[i].desc] + 1;
      endif;
    endif;
  endfor;
  for r: RecordId do
    if pool[r].used then
      n[pool[r].desc] := n[pool[r].desc] + 1;
    endif;
  endfor;
  for e: EntryId do
    if board[e].valid then
      for p: PageId do
        if p < pagesOf(board[e].qlc) then
          n[board[e].handle[p]] := n[board[e].handle[p]] + 1;
        endif;
      endfor;
    endif;
  endfor;
  return forall d: DescId do n[d] = 0 & !sent[d] | n[d] = 1 & sent[d] endforall;
end;

-- messages

procedure sendGather(m: GatherMessage);
begin
  if m = FREED & toGatherCount > 0 then
    if toGather[toGatherCount - 1] = FREED then
      return;
    endif;
  endif;
  assert toGatherCount < GATHER_DEPTH "gather message queue overflow";
  toGather[toGatherCount] := m;
  toGatherCount := toGatherCount + 1;
end;

-- buffer manager receives one release word
procedure release(d: DescId; p: PageId; rejected: boolean; failed: boolean);
var
  b: BlockId;
  w: WordlineId;
begin
  b := blockOf(d);
  w := wordlineOf(d);
  assert sent[d] "release of a handle never sent";
  assert !released[d] "handle released twice";
  assert pageOf(d) = p "release word names the wrong bit-page";
  released[d] := true;
  if rejected then
    rejectSeen := true;
    assert isFault(d) | (FAULTS > 0 & b = FAULT_BLOCK & w = 0) "good descriptor rejected";
  else
    assert history[b][w].stage = W_VERIFIED | (!VERIFY_ENABLE & history[b][w].stage = W_PROGRAMMED)
      "release before verify";
    assert isLast(w) | hasProgrammed(b, w + 1) "release before the next wordline programmed";
    assert failed = history[b][w].failed "release code differs from the statuses";
  endif;
end;

-- partition takes an entry back, which frees nothing that a descriptor waits for
procedure takeEntry(e: EntryId);
begin
  assert entry[e].state = E_VERIFIED "return of an entry not verified";
  undefine entry[e];
  entry[e].state := E_FREE;
end;

-- top scoreboard takes a retention event in the cycle it is sent
procedure sendTop(event: RetEvent);
var
  e: EntryId;
begin
  if event.kind = RET_REJECT then
    release(event.desc, pageOf(event.desc), true, false);
    creditsReturning := creditsReturning + 1;
    return;
  endif;

  e := event.entry;
  switch event.kind
  case RET_WRITE:
    assert !board[e].valid "write to an entry in use";
    board[e].valid := true;
    board[e].qlc := event.qlc;
    board[e].handle := event.handle;
    board[e].programmed := false;
    board[e].later := false;
    board[e].verified := false;
    board[e].failed := false;
  case RET_PROGRAMMED:
    assert board[e].valid & !board[e].programmed "programmed event for an entry not written";
    board[e].programmed := true;
    board[e].failed := board[e].failed | event.fail;
  case RET_LATER:
    assert board[e].valid & board[e].programmed & !board[e].later "later event out of turn";
    board[e].later := true;
  case RET_VERIFIED:
    assert board[e].valid & board[e].later & !board[e].verified "verified event out of turn";
    board[e].verified := true;
    board[e].failed := board[e].failed | event.fail;
  endswitch;

  -- release every bit-page in order, then return the entry
  if board[e].valid & board[e].later & board[e].verified then
    for p: PageId do
      if p < pagesOf(board[e].qlc) then
        release(board[e].handle[p], p, false, board[e].failed);
      endif;
    endfor;
    undefine board[e];
    board[e].valid := false;
    takeEntry(e);
  endif;
end;

procedure sendTopSimple(k: RetKind; e: EntryId; f: boolean);
var
  event: RetEvent;
begin
  undefine event;
  event.kind := k;
  event.entry := e;
  event.fail := f;
  sendTop(event);
end;

-- partition takes a status at once, since chN_sts has no ready
procedure takeStatus(st: Status);
var
  dp: DiePlane;
  e: EntryId;
  b: BlockId;
  w: WordlineId;
begin
  dp := st.dieplane;
  if st.verify then
    assert dieplane[dp].state = DP_VERIFY "verify status with no verify in flight";
  else
    assert dieplane[dp].state = DP_PROGRAM "program status with no program in flight";
  endif;
  e := dieplane[dp].entry;
  b := entry[e].block;
  w := entry[e].wordline;
  undefine dieplane[dp];
  dieplane[dp].state := DP_IDLE;

  if st.verify then
    entry[e].state := E_VERIFIED;
    sendTopSimple(RET_VERIFIED, e, st.fail);
    return;
  endif;

  sendTopSimple(RET_PROGRAMMED, e, st.fail);
  if w > 0 then
    assert exists f: EntryId do
      entry[f].state = E_WAITING & entry[f].block = b & entry[f].wordline = w - 1
    endexists "predecessor not waiting for its successor";
    for f: EntryId do
      if entry[f].state = E_WAITING & entry[f].block = b & entry[f].wordline = w - 1 then
        entry[f].state := E_VERIFY_PENDING;
        sendTopSimple(RET_LATER, f, false);
      endif;
    endfor;
  endif;
  if isLast(w) then
    entry[e].state := E_VERIFY_PENDING;
    sendTopSimple(RET_LATER, e, false);
  else
    entry[e].state := E_WAITING;
  endif;
  sendGather(FREED);
end;

startstate "reset"
begin
  for d: DescId do
    sent[d] := false;
    released[d] := false;
  endfor;
  undefine queue;
  queueCount := 0;
  offering := false;
  offerPending := false;
  undefine offerDesc;
  undefine toGather;
  toGatherCount := 0;
  undefine slot;
  for s: SlotId do
    slot[s].valid := false;
  endfor;
  undefine pool;
  for r: RecordId do
    pool[r].used := false;
  endfor;
  reserved := 0;
  undefine entry;
  for e: EntryId do
    entry[e].state := E_FREE;
  endfor;
  undefine dieplane;
  for dp: DiePlane do
    dieplane[dp].state := DP_IDLE;
  endfor;
  credits := REJECT_CREDITS;
  undefine heldReject;
  undefine operation;
  for dp: DiePlane do
    operation[dp].busy := false;
  endfor;
  undefine board;
  for e: EntryId do
    board[e].valid := false;
  endfor;
  rejectSeen := false;
  creditsReturning := 0;
  for b: BlockId do
    for w: WordlineId do
      sentPages[b][w] := 0;
      history[b][w].stage := W_NONE;
      history[b][w].failed := false;
    endfor;
  endfor;
end;

-- FTL sends a descriptor into the gather queue

ruleset d: DescId do
  rule "FTL sends a descriptor"
    maySend(d) & queueCount < QUEUE_DEPTH
  ==>
  begin
    sent[d] := true;
    if !isFault(d) then
      sentPages[blockOf(d)][wordlineOf(d)] := sentPages[blockOf(d)][wordlineOf(d)] + 1;
    endif;
    queue[queueCount].desc := d;
    queue[queueCount].mark := false;
    queueCount := queueCount + 1;
  endrule;
endruleset;

-- gather offers the oldest unmarked descriptor

rule "gather offers"
  !offering & exists i: QueueIndex do i < queueCount & !queue[i].mark endexists
==>
var
  found: boolean;
begin
  found := false;
  for i: QueueIndex do
    if !found & i < queueCount then
      if !queue[i].mark then
        found := true;
        offerDesc := queue[i].desc;
      endif;
    endif;
  endfor;
  offering := true;
  offerPending := true;
endrule;

rule "gather takes a partition message"
  toGatherCount > 0
==>
var
  m: GatherMessage;
  at: QueueIndex;
begin
  m := toGather[0];
  for i: 0..GATHER_DEPTH - 2 do
    if i + 1 < toGatherCount then
      toGather[i] := toGather[i + 1];
    else
      undefine toGather[i];
    endif;
  endfor;
  undefine toGather[GATHER_DEPTH - 1];
  toGatherCount := toGatherCount - 1;

  if m = FREED then
    for i: QueueIndex do
      if i < queueCount then
        queue[i].mark := false;
      endif;
    endfor;
  else
    assert offering & !offerPending "answer with no offer";
    for i: QueueIndex do
      if i < queueCount then
        if queue[i].desc = offerDesc then
          at := i;
        endif;
      endif;
    endfor;
    if m = DEFER then
      queue[at].mark := true;
    else
      for i: QueueIndex do
        if i >= at & i < queueCount - 1 then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[queueCount - 1];
      queueCount := queueCount - 1;
    endif;
    offering := false;
    undefine offerDesc;
  endif;
endrule;

-- partition answers an offer

rule "partition pairs an offer"
  offerPending
==>
var
  d: DescId;
  b: BlockId;
  w: WordlineId;
  p: PageId;
  hit: boolean;
  at: SlotId;
  reject: boolean;
  open: boolean;
  placed: boolean;
  event: RetEvent;
begin
  d := offerDesc;
  b := blockOf(d);
  w := wordlineOf(d);
  p := pageOf(d);
  offerPending := false;

  hit := false;
  for s: SlotId do
    if slot[s].valid & slot[s].block = b & slot[s].wordline = w then
      hit := true;
      at := s;
    endif;
  endfor;

  if hit then
    reject := slot[at].qlc != qlcOf(d) | p >= pagesOf(slot[at].qlc);
    if !reject then
      reject := slot[at].mask[p];
    endif;
  else
    reject := p >= pagesOf(qlcOf(d)) | (REJECT_RETAINED & retained(b, w));
  endif;

  if reject then
    if credits = 0 & REJECT_HOLDS_OFFER then
      heldReject := d;
    elsif credits = 0 then
      sendGather(DEFER);
    else
      credits := credits - 1;
      undefine event;
      event.kind := RET_REJECT;
      event.desc := d;
      sendTop(event);
      sendGather(ACCEPT);
    endif;
    return;
  endif;

  if !hit then
    open := exists s: SlotId do !slot[s].valid endexists;
    if RESERVE_RECORDS then
      open := open & freeRecords() - reserved >= pagesOf(qlcOf(d));
    else
      open := open & freeRecords() >= 1;
    endif;
    if PREDECESSOR_RULE & w > 0 then
      open := open & (inSlot(b, w - 1) | heldEntry(b, w - 1));
    endif;
    if !open then
      sendGather(DEFER);
      return;
    endif;
    placed := false;
    for s: SlotId do
      if !placed & !slot[s].valid then
        placed := true;
        at := s;
      endif;
    endfor;
    slot[at].valid := true;
    slot[at].block := b;
    slot[at].wordline := w;
    slot[at].qlc := qlcOf(d);
    for q: PageId do
      slot[at].mask[q] := false;
    endfor;
    if RESERVE_RECORDS then
      reserved := reserved + pagesOf(qlcOf(d));
    endif;
  elsif !RESERVE_RECORDS & freeRecords() = 0 then
    sendGather(DEFER);
    return;
  endif;

  placed := false;
  for r: RecordId do
    if !placed & !pool[r].used then
      placed := true;
      pool[r].used := true;
      pool[r].desc := d;
      slot[at].pointer[p] := r;
    endif;
  endfor;
  assert placed "record pool empty";
  if RESERVE_RECORDS then
    assert reserved > 0 "write without a reserved record";
    reserved := reserved - 1;
  endif;
  slot[at].mask[p] := true;
  sendGather(ACCEPT);
endrule;

-- scheduler starts a verify, which goes before a new program

ruleset dp: DiePlane do
  rule "partition starts a verify"
    dieplane[dp].state = DP_IDLE & verifyPendingOn(dp)
  ==>
  var
    found: boolean;
  begin
    found := false;
    for e: EntryId do
      if !found & entry[e].state = E_VERIFY_PENDING & dieplaneOf(entry[e].block) = dp then
        found := true;
        if VERIFY_ENABLE then
          entry[e].state := E_VERIFYING;
          dieplane[dp].state := DP_VERIFY;
          dieplane[dp].entry := e;
          assert !operation[dp].busy "second operation on a die-plane";
          assert history[entry[e].block][entry[e].wordline].stage = W_PROGRAMMED "verify of a wordline not programmed";
          assert isLast(entry[e].wordline) | hasProgrammed(entry[e].block, entry[e].wordline + 1)
            "verify before the next wordline programmed";
          operation[dp].busy := true;
          operation[dp].verify := true;
          operation[dp].block := entry[e].block;
          operation[dp].wordline := entry[e].wordline;
          history[entry[e].block][entry[e].wordline].stage := W_VERIFY_ISSUED;
        else
          entry[e].state := E_VERIFIED;
          sendTopSimple(RET_VERIFIED, e, false);
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- scheduler starts a program

ruleset s: SlotId do
  rule "partition starts a program"
    slotComplete(s) &
    dieplane[dieplaneOf(slot[s].block)].state = DP_IDLE &
    !verifyPendingOn(dieplaneOf(slot[s].block)) &
    (slot[s].wordline = 0 | programmedEntry(slot[s].block, slot[s].wordline - 1)) &
    (slot[s].wordline > 0 | !CHAIN_RULE | waitingEntries() < CHAIN_LIMIT) &
    exists e: EntryId do entry[e].state = E_FREE endexists
  ==>
  var
    b: BlockId;
    w: WordlineId;
    dp: DiePlane;
    at: EntryId;
    found: boolean;
    event: RetEvent;
    h: DescId;
  begin
    b := slot[s].block;
    w := slot[s].wordline;
    dp := dieplaneOf(b);

    found := false;
    for e: EntryId do
      if !found & entry[e].state = E_FREE then
        found := true;
        at := e;
      endif;
    endfor;
    entry[at].state := E_PROGRAMMING;
    entry[at].block := b;
    entry[at].wordline := w;
    dieplane[dp].state := DP_PROGRAM;
    dieplane[dp].entry := at;

    -- program-setups carry the handles in bit-page order
    assert !operation[dp].busy "second operation on a die-plane";
    assert history[b][w].stage = W_NONE "wordline programmed twice";
    assert w = 0 | hasProgrammed(b, w - 1) "wordline programmed out of order";
    assert pagesOf(slot[s].qlc) = blockPages(b) "program with the wrong cell mode";
    undefine event;
    event.kind := RET_WRITE;
    event.entry := at;
    event.qlc := slot[s].qlc;
    for p: PageId do
      if p < pagesOf(slot[s].qlc) then
        h := pool[slot[s].pointer[p]].desc;
        assert blockOf(h) = b & wordlineOf(h) = w & pageOf(h) = p "program-setup with a wrong handle";
        event.handle[p] := h;
        undefine pool[slot[s].pointer[p]];
        pool[slot[s].pointer[p]].used := false;
      endif;
    endfor;
    operation[dp].busy := true;
    operation[dp].verify := false;
    operation[dp].block := b;
    operation[dp].wordline := w;
    history[b][w].stage := W_ISSUED;
    sendTop(event);

    undefine slot[s];
    slot[s].valid := false;
    sendGather(FREED);
  endrule;
endruleset;

-- flash interface returns a status

ruleset dp: DiePlane; fail: boolean do
  rule "FIC returns a status"
    operation[dp].busy & (!fail | operation[dp].block = FAIL_BLOCK)
  ==>
  var
    b: BlockId;
    w: WordlineId;
    st: Status;
  begin
    b := operation[dp].block;
    w := operation[dp].wordline;
    if operation[dp].verify then
      history[b][w].stage := W_VERIFIED;
    else
      history[b][w].stage := W_PROGRAMMED;
    endif;
    if fail then
      history[b][w].failed := true;
    endif;
    st.dieplane := dp;
    st.verify := operation[dp].verify;
    st.fail := fail;
    undefine operation[dp];
    operation[dp].busy := false;
    takeStatus(st);
  endrule;
endruleset;

-- partition takes a reject credit back

rule "partition takes a credit"
  creditsReturning > 0
==>
var
  event: RetEvent;
begin
  assert credits < REJECT_CREDITS "credit returned twice";
  creditsReturning := creditsReturning - 1;
  if isundefined(heldReject) then
    credits := credits + 1;
    sendGather(FREED);
  else
    undefine event;
    event.kind := RET_REJECT;
    event.desc := heldReject;
    undefine heldReject;
    sendTop(event);
    sendGather(ACCEPT);
  endif;
endrule;

-- finished work stays finished, so that a state with no rule to fire is a deadlock

rule "finished"
  finished()
==>
begin
endrule;

-- properties

invariant "one holder for every sent handle"
  ownersAgree();

invariant "reserved records exist"
  reserved <= freeRecords();

invariant "a wordline is in one slot at most"
  forall s: SlotId do forall t: SlotId do
    s = t | !slot[s].valid | !slot[t].valid |
    slot[s].block != slot[t].block | slot[s].wordline != slot[t].wordline
  endforall endforall;

liveness "every handle is released"
  !CHECK_LIVENESS | finished();

-- under the open-block rule the chain limit never holds a wordline 0 back
invariant "chain limit idle while the FTL keeps rule 3"
  !BOUND_OPEN_BLOCKS | !CHAIN_RULE |
  !exists s: SlotId do
    slotComplete(s) & slot[s].wordline = 0 &
    dieplane[dieplaneOf(slot[s].block)].state = DP_IDLE &
    !verifyPendingOn(dieplaneOf(slot[s].block)) &
    (exists e: EntryId do entry[e].state = E_FREE endexists) &
    waitingEntries() >= CHAIN_LIMIT
  endexists;

cover "gather queue full and every descriptor deferred"
  queueCount = QUEUE_DEPTH & forall i: QueueIndex do queue[i].mark endforall;

cover "two open blocks hold entries on one die-plane"
  BLOCKS <= DIEPLANES |
  exists e: EntryId do exists f: EntryId do
    entry[e].state != E_FREE & entry[f].state != E_FREE & entry[e].block != entry[f].block &
    dieplaneOf(entry[e].block) = dieplaneOf(entry[f].block)
  endexists endexists;

cover "every retention entry in use"
  forall e: EntryId do entry[e].state != E_FREE endforall;

cover "wordline released with the fail code"
  FAIL_BLOCK >= BLOCKS |
  exists w: WordlineId do history[FAIL_BLOCK][w].failed & released[descOf(FAIL_BLOCK, w, 0)] endexists;

cover "rejected handle released"
  FAULTS = 0 | rejectSeen;
