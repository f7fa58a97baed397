-- Moshi-OSP: pairing, scheduling and retention of one partition, cycle by cycle

const
  -- sizes
  SLOTS: 2;
  RECORDS: 4;
  ENTRIES: 3;
  CHAIN_LIMIT: 2;
  QUEUE_DEPTH: 4;
  DIEPLANES: 2;

  -- workload: TLC scaled to two bit-pages, block b on die-plane b mod DIEPLANES
  BLOCKS: 2;
  WORDLINES: 2;
  PAGES: 2;

  -- Statuses of block FAIL_BLOCK may fail. A number past the last block turns failures off.
  FAIL_BLOCK: 9;

  -- the plan pulses dsc_freed on a program status and an entry return too
  FREED_ON_STATUS: true;

  -- Choices where the plan is silent. The sequencer's record read waits for
  -- the pairing loop's write. The early record count sees the sequencer's
  -- frees of its cycle. A freed pulse in the cycle of a defer, or anywhere
  -- during its offer, keeps the descriptor unmarked.
  RECORD_PORT_STALL: true;
  FORWARD_FREES: false;
  GATHER_FREED_WINS: false;
  GATHER_FREED_DURING_OFFER: false;

  CHECK_LIVENESS: true;

  -- derived
  DESCS: BLOCKS * WORDLINES * PAGES;
  NONE: DESCS;

type
  BlockId: 0..BLOCKS - 1;
  WordlineId: 0..WORDLINES - 1;
  PageId: 0..PAGES - 1;
  PageCount: 0..PAGES;
  DescId: 0..DESCS - 1;
  DescChoice: 0..DESCS;
  DiePlane: 0..DIEPLANES - 1;
  DiePlaneChoice: 0..DIEPLANES;
  SlotId: scalarset(SLOTS);
  RecordId: scalarset(RECORDS);
  EntryId: scalarset(ENTRIES);
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  RecordCount: 0..RECORDS;
  EntryCount: 0..ENTRIES;

  QueueEntry: record
    desc: DescId;
    mark: boolean;
  end;
  Answer: enum { NO_ANSWER, ACCEPT, DEFER };

  Slot: record
    valid: boolean;
    block: BlockId;
    wordline: WordlineId;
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
  DiePlaneState: enum { DP_IDLE, DP_TRANSFER, DP_PROGRAM, DP_VERIFY };
  DiePlaneEntry: record
    state: DiePlaneState;
    entry: EntryId;
  end;

  -- sequencer: reads one record a cycle, then confirms
  Sequencer: record
    busy: boolean;
    slot: SlotId;
    entry: EntryId;
    page: PageCount;
    handle: array [PageId] of DescId;
  end;

  Operation: record
    busy: boolean;
    verify: boolean;
    block: BlockId;
    wordline: WordlineId;
  end;
  StatusRegister: record
    valid: boolean;
    dieplane: DiePlane;
    verify: boolean;
    fail: boolean;
  end;
  Scoreboard: record
    valid: boolean;
    handle: array [PageId] of DescId;
    later: boolean;
    verified: boolean;
    failed: boolean;
    returning: boolean;
  end;
  Stage: enum { W_NONE, W_ISSUED, W_PROGRAMMED, W_VERIFY_ISSUED, W_VERIFIED };
  History: record
    stage: Stage;
    failed: boolean;
  end;

var
  sent: array [DescId] of boolean;
  released: array [DescId] of boolean;
  sentPages: array [BlockId] of array [WordlineId] of PageCount;

  -- gather, with its offer register
  queue: array [QueueIndex] of QueueEntry;
  queueCount: QueueCount;
  offering: boolean;
  offerDesc: DescId;
  offerPulse: boolean;
  freedDuringOffer: boolean;

  -- partition edge and pairing stages
  edgeValid: boolean;
  edgeDesc: DescId;
  pairValid: boolean;
  pairDesc: DescId;
  pairPredecessor: boolean;
  pairRecords: RecordCount;
  answerOut: Answer;
  freedOut: boolean;

  -- partition tables
  slot: array [SlotId] of Slot;
  pool: array [RecordId] of PoolRecord;
  reserved: RecordCount;
  entry: array [EntryId] of Entry;
  dieplane: array [DiePlane] of DiePlaneEntry;
  sequencer: Sequencer;
  status: StatusRegister;
  returnValid: boolean;
  returnEdge: EntryId;

  -- flash interface and top
  operation: array [DiePlane] of Operation;
  board: array [EntryId] of Scoreboard;
  history: array [BlockId] of array [WordlineId] of History;
  parity: boolean;

-- descriptor fields

function blockOf(d: DescId): BlockId;
begin
  return d / (WORDLINES * PAGES);
end;

function wordlineOf(d: DescId): WordlineId;
begin
  return (d / PAGES) % WORDLINES;
end;

function pageOf(d: DescId): PageId;
begin
  return d % PAGES;
end;

function isLast(w: WordlineId): boolean;
begin
  return w = WORDLINES - 1;
end;

function dieplaneOf(b: BlockId): DiePlane;
begin
  return b % DIEPLANES;
end;

function hasProgrammed(b: BlockId; w: WordlineId): boolean;
begin
  return history[b][w].stage != W_NONE & history[b][w].stage != W_ISSUED;
end;

-- FTL bound: whole wordlines in order, at most SLOTS partly sent, at most
-- CHAIN_LIMIT blocks open

function partlySentCount(): 0..BLOCKS * WORDLINES;
var
  n: 0..BLOCKS * WORDLINES;
begin
  n := 0;
  for b: BlockId do
    for w: WordlineId do
      if sentPages[b][w] > 0 & sentPages[b][w] < PAGES then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function openBlocks(): 0..BLOCKS;
var
  n: 0..BLOCKS;
begin
  n := 0;
  for b: BlockId do
    if sentPages[b][0] > 0 & !forall p: PageId do released[(b * WORDLINES + WORDLINES - 1) * PAGES + p] endforall then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function maySend(d: DescId): boolean;
var
  b: BlockId;
  w: WordlineId;
begin
  b := blockOf(d);
  w := wordlineOf(d);
  if sent[d] then
    return false;
  endif;
  if w > 0 then
    if sentPages[b][w - 1] < PAGES then
      return false;
    endif;
  endif;
  if w = 0 & sentPages[b][0] = 0 & openBlocks() >= CHAIN_LIMIT then
    return false;
  endif;
  return sentPages[b][w] > 0 | partlySentCount() < SLOTS;
end;

function finished(): boolean;
begin
  return forall d: DescId do released[d] endforall;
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

function predecessorPresent(d: DescId): boolean;
var
  b: BlockId;
  w: WordlineId;
begin
  b := blockOf(d);
  w := wordlineOf(d);
  if w = 0 then
    return true;
  endif;
  return (exists s: SlotId do slot[s].valid & slot[s].block = b & slot[s].wordline = w - 1 endexists) |
         (exists e: EntryId do entry[e].state != E_FREE & entry[e].block = b & entry[e].wordline = w - 1 endexists);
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
  return slot[s].valid & forall p: PageId do slot[s].mask[p] endforall;
end;

function slotReady(s: SlotId): boolean;
var
  b: BlockId;
  w: WordlineId;
begin
  if !slotComplete(s) then
    return false;
  endif;
  b := slot[s].block;
  w := slot[s].wordline;
  if sequencer.busy then
    return false;
  endif;
  if dieplane[dieplaneOf(b)].state != DP_IDLE then
    return false;
  endif;
  if exists e: EntryId do entry[e].state = E_VERIFY_PENDING & dieplaneOf(entry[e].block) = dieplaneOf(b) endexists then
    return false;
  endif;
  if w > 0 then
    return programmedEntry(b, w - 1);
  endif;
  return waitingEntries() < CHAIN_LIMIT;
end;

-- every sent handle has one holder (gather queue, record, scoreboard or buffer manager)
function ownersAgree(): boolean;
var
  n: array [DescId] of 0..5;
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
      if !(offering & offerDesc = queue[i].desc & answerOut = ACCEPT) then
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
    if board[e].valid & !board[e].verified then
      for p: PageId do
        n[board[e].handle[p]] := n[board[e].handle[p]] + 1;
      endfor;
    endif;
  endfor;
  return forall d: DescId do n[d] = 0 & !sent[d] | n[d] = 1 & sent[d] endforall;
end;

-- buffer manager receives one release word
procedure release(d: DescId; p: PageId; failed: boolean);
var
  b: BlockId;
  w: WordlineId;
begin
  b := blockOf(d);
  w := wordlineOf(d);
  assert sent[d] & !released[d] "handle released twice or never sent";
  assert pageOf(d) = p "release word names the wrong bit-page";
  assert history[b][w].stage = W_VERIFIED "release before verify";
  assert isLast(w) | hasProgrammed(b, w + 1) "release before the next wordline programmed";
  assert failed = history[b][w].failed "release code differs from the statuses";
  released[d] := true;
end;

startstate "reset"
begin
  for d: DescId do
    sent[d] := false;
    released[d] := false;
  endfor;
  for b: BlockId do
    for w: WordlineId do
      sentPages[b][w] := 0;
      history[b][w].stage := W_NONE;
      history[b][w].failed := false;
    endfor;
  endfor;
  undefine queue;
  queueCount := 0;
  offering := false;
  undefine offerDesc;
  offerPulse := false;
  freedDuringOffer := false;
  edgeValid := false;
  undefine edgeDesc;
  pairValid := false;
  undefine pairDesc;
  undefine pairPredecessor;
  undefine pairRecords;
  answerOut := NO_ANSWER;
  freedOut := false;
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
  undefine sequencer;
  sequencer.busy := false;
  undefine status;
  status.valid := false;
  returnValid := false;
  undefine returnEdge;
  undefine operation;
  for dp: DiePlane do
    operation[dp].busy := false;
  endfor;
  undefine board;
  for e: EntryId do
    board[e].valid := false;
  endfor;
  parity := false;
end;

-- One clock edge. The environment picks a descriptor at desc_, a die-plane
-- whose operation ends and its result, and an entry that the top returns.
-- Each unit reads the registers as they were before the edge, except that the
-- early checks see the pairing loop's own update, which the partition forwards.

procedure clock(send: DescChoice; done: DiePlaneChoice; fail: boolean; giveBack: boolean; back: EntryId);
  var
    answer: Answer;
    freed: boolean;
    wasOffering: boolean;
    offerNow: boolean;
    edgeNow: boolean;
    edgeNowDesc: DescId;
    st: StatusRegister;
    retValid: boolean;
    ret: EntryId;
    ready: array [SlotId] of boolean;
    freeEntry: boolean;
    verifyStart: array [EntryId] of boolean;
    sequencerWasBusy: boolean;
    nextFreed: boolean;
    nextAnswer: Answer;
    portWrite: boolean;
    hit: boolean;
    open: boolean;
    placed: boolean;
    found: boolean;
    at: SlotId;
    d: DescId;
    b: BlockId;
    w: WordlineId;
    p: PageId;
    e: EntryId;
    dp: DiePlane;
    oldest: QueueIndex;
  begin
    -- registers before the edge
    answer := answerOut;
    freed := freedOut;
    wasOffering := offering;
    offerNow := offerPulse;
    edgeNow := edgeValid;
    if edgeValid then
      edgeNowDesc := edgeDesc;
    endif;
    st := status;
    retValid := returnValid;
    if returnValid then
      ret := returnEdge;
    endif;
    sequencerWasBusy := sequencer.busy;
    for s: SlotId do
      ready[s] := slotReady(s);
    endfor;
    freeEntry := exists g: EntryId do entry[g].state = E_FREE endexists;
    for v: EntryId do
      verifyStart[v] := entry[v].state = E_VERIFY_PENDING &
                        dieplane[dieplaneOf(entry[v].block)].state = DP_IDLE;
    endfor;
    nextFreed := false;
    nextAnswer := NO_ANSWER;
    portWrite := false;

    -- pairing loop: match, pick and update in one cycle
    if pairValid then
      d := pairDesc;
      b := blockOf(d);
      w := wordlineOf(d);
      p := pageOf(d);
      hit := false;
      for s: SlotId do
        if slot[s].valid & slot[s].block = b & slot[s].wordline = w then
          hit := true;
          at := s;
        endif;
      endfor;
      open := false;
      if !hit then
        open := (exists s: SlotId do !slot[s].valid endexists) & pairRecords >= PAGES & pairPredecessor;
        if open then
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
          for q: PageId do
            slot[at].mask[q] := false;
          endfor;
          reserved := reserved + PAGES;
        endif;
      endif;
      if hit | open then
        assert !slot[at].mask[p] "duplicate bit-page in normal traffic";
        assert reserved > 0 "write without a reserved record";
        placed := false;
        for r: RecordId do
          if !placed & !pool[r].used then
            placed := true;
            pool[r].used := true;
            pool[r].desc := d;
            slot[at].pointer[p] := r;
          endif;
        endfor;
        assert placed "record pool overdrawn";
        reserved := reserved - 1;
        slot[at].mask[p] := true;
        portWrite := true;
        nextAnswer := ACCEPT;
      else
        nextAnswer := DEFER;
      endif;
      pairValid := false;
      undefine pairDesc;
      undefine pairPredecessor;
      undefine pairRecords;
    endif;

    -- early checks on the descriptor at the edge register
    if edgeNow & !FORWARD_FREES then
      pairValid := true;
      pairDesc := edgeNowDesc;
      pairPredecessor := predecessorPresent(edgeNowDesc);
      pairRecords := freeRecords() - reserved;
    endif;

    -- sequencer: one record read a cycle, then the confirm frees slot and records
    if sequencerWasBusy then
      if sequencer.page < PAGES then
        if !(portWrite & RECORD_PORT_STALL) then
          assert !portWrite "record SRAM written and read in one cycle";
          sequencer.handle[sequencer.page] := pool[slot[sequencer.slot].pointer[sequencer.page]].desc;
          sequencer.page := sequencer.page + 1;
        endif;
      else
        e := sequencer.entry;
        b := slot[sequencer.slot].block;
        w := slot[sequencer.slot].wordline;
        dp := dieplaneOf(b);
        assert !operation[dp].busy "second operation on a die-plane";
        assert history[b][w].stage = W_NONE "wordline programmed twice";
        assert w = 0 | hasProgrammed(b, w - 1) "wordline programmed out of order";
        for q: PageId do
          assert blockOf(sequencer.handle[q]) = b & wordlineOf(sequencer.handle[q]) = w &
                 pageOf(sequencer.handle[q]) = q "program-setup with a wrong handle";
          undefine pool[slot[sequencer.slot].pointer[q]];
          pool[slot[sequencer.slot].pointer[q]].used := false;
        endfor;
        operation[dp].busy := true;
        operation[dp].verify := false;
        operation[dp].block := b;
        operation[dp].wordline := w;
        history[b][w].stage := W_ISSUED;
        dieplane[dp].state := DP_PROGRAM;

        -- retention write reaches the scoreboard
        assert !board[e].valid "write to an entry in use";
        board[e].valid := true;
        board[e].handle := sequencer.handle;
        board[e].later := false;
        board[e].verified := false;
        board[e].failed := false;
        board[e].returning := false;

        undefine slot[sequencer.slot];
        slot[sequencer.slot].valid := false;
        undefine sequencer;
        sequencer.busy := false;
        nextFreed := true;
      endif;
    endif;

    if edgeNow & FORWARD_FREES then
      pairValid := true;
      pairDesc := edgeNowDesc;
      pairPredecessor := predecessorPresent(edgeNowDesc);
      pairRecords := freeRecords() - reserved;
    endif;

    -- scheduler: verifies first, then one complete slot
    for v: EntryId do
      if verifyStart[v] & dieplane[dieplaneOf(entry[v].block)].state = DP_IDLE then
        dp := dieplaneOf(entry[v].block);
        assert !operation[dp].busy "second operation on a die-plane";
        assert hasProgrammed(entry[v].block, entry[v].wordline) "verify of a wordline not programmed";
        assert isLast(entry[v].wordline) | hasProgrammed(entry[v].block, entry[v].wordline + 1)
          "verify before the next wordline programmed";
        entry[v].state := E_VERIFYING;
        dieplane[dp].state := DP_VERIFY;
        dieplane[dp].entry := v;
        operation[dp].busy := true;
        operation[dp].verify := true;
        operation[dp].block := entry[v].block;
        operation[dp].wordline := entry[v].wordline;
        history[entry[v].block][entry[v].wordline].stage := W_VERIFY_ISSUED;
      endif;
    endfor;
    if freeEntry then
      found := false;
      for s: SlotId do
        if !found & ready[s] then
          found := true;
          placed := false;
          for g: EntryId do
            if !placed & entry[g].state = E_FREE then
              placed := true;
              e := g;
            endif;
          endfor;
          entry[e].state := E_PROGRAMMING;
          entry[e].block := slot[s].block;
          entry[e].wordline := slot[s].wordline;
          dp := dieplaneOf(slot[s].block);
          dieplane[dp].state := DP_TRANSFER;
          dieplane[dp].entry := e;
          sequencer.busy := true;
          sequencer.slot := s;
          sequencer.entry := e;
          sequencer.page := 0;
        endif;
      endfor;
    endif;

    -- status registered at the south edge in the last cycle
    if st.valid then
      dp := st.dieplane;
      e := dieplane[dp].entry;
      b := entry[e].block;
      w := entry[e].wordline;
      undefine dieplane[dp];
      dieplane[dp].state := DP_IDLE;
      if st.verify then
        entry[e].state := E_VERIFIED;
        assert board[e].valid & board[e].later & !board[e].verified "verified event out of turn";
        board[e].verified := true;
        board[e].failed := board[e].failed | st.fail;
        for q: PageId do
          release(board[e].handle[q], q, board[e].failed);
        endfor;
        board[e].returning := true;
      else
        board[e].failed := board[e].failed | st.fail;
        if w > 0 then
          for g: EntryId do
            if entry[g].state = E_WAITING & entry[g].block = b & entry[g].wordline = w - 1 then
              entry[g].state := E_VERIFY_PENDING;
              board[g].later := true;
            endif;
          endfor;
        endif;
        if isLast(w) then
          entry[e].state := E_VERIFY_PENDING;
          board[e].later := true;
        else
          entry[e].state := E_WAITING;
        endif;
        nextFreed := nextFreed | FREED_ON_STATUS;
      endif;
    endif;

    -- entry return registered at the north edge in the last cycle
    if retValid then
      assert entry[ret].state = E_VERIFIED "return of an entry not verified";
      undefine entry[ret];
      entry[ret].state := E_FREE;
      undefine board[ret];
      board[ret].valid := false;
      nextFreed := nextFreed | FREED_ON_STATUS;
    endif;

    -- gather: the partition's answer and freed pulse, both registered
    if answer != NO_ANSWER then
      assert wasOffering "answer with no offer";
      found := false;
      for i: QueueIndex do
        if i < queueCount then
          if queue[i].desc = offerDesc then
            found := true;
            oldest := i;
          endif;
        endif;
      endfor;
      assert found "answer for a descriptor not queued";
    endif;

    -- A freed pulse clears every mark and a defer marks its descriptor. The
    -- plan gives no order when both come in one cycle, so the mark wins here
    -- unless one of the gather rules under trial says otherwise.
    if freed then
      for i: QueueIndex do
        if i < queueCount then
          queue[i].mark := false;
        endif;
      endfor;
    endif;
    if answer = DEFER then
      if !(GATHER_FREED_WINS & freed) & !(GATHER_FREED_DURING_OFFER & (freed | freedDuringOffer)) then
        queue[oldest].mark := true;
      endif;
    elsif answer = ACCEPT then
      for i: QueueIndex do
        if i >= oldest & i < queueCount - 1 then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[queueCount - 1];
      queueCount := queueCount - 1;
    endif;
    if answer != NO_ANSWER then
      offering := false;
      undefine offerDesc;
      freedDuringOffer := false;
    elsif wasOffering & freed then
      freedDuringOffer := true;
    endif;

    -- gather: a new offer to an idle partition, oldest unmarked first
    offerPulse := false;
    if !wasOffering then
      found := false;
      for i: QueueIndex do
        if !found & i < queueCount then
          if !queue[i].mark then
            found := true;
            oldest := i;
          endif;
        endif;
      endfor;
      if found then
        offering := true;
        offerDesc := queue[oldest].desc;
        offerPulse := true;
      endif;
    endif;

    -- FTL at desc_
    if send != NONE then
      sent[send] := true;
      sentPages[blockOf(send)][wordlineOf(send)] := sentPages[blockOf(send)][wordlineOf(send)] + 1;
      queue[queueCount].desc := send;
      queue[queueCount].mark := false;
      queueCount := queueCount + 1;
    endif;

    -- partition edge registers
    edgeValid := offerNow;
    if offerNow then
      edgeDesc := offerDesc;
    else
      undefine edgeDesc;
    endif;
    answerOut := nextAnswer;
    freedOut := nextFreed;

    -- status from the flash interface, and an entry returned by the top
    undefine status;
    status.valid := false;
    if done < DIEPLANES then
      b := operation[done].block;
      w := operation[done].wordline;
      if operation[done].verify then
        history[b][w].stage := W_VERIFIED;
      else
        history[b][w].stage := W_PROGRAMMED;
      endif;
      if fail then
        history[b][w].failed := true;
      endif;
      status.valid := true;
      status.dieplane := done;
      status.verify := operation[done].verify;
      status.fail := fail;
      undefine operation[done];
      operation[done].busy := false;
    endif;
    returnValid := giveBack;
    undefine returnEdge;
    if giveBack then
      board[back].returning := false;
      returnEdge := back;
    endif;
  end;

function inputsValid(send: DescChoice; done: DiePlaneChoice; fail: boolean): boolean;
begin
  return (send = NONE | maySend(send) & queueCount < QUEUE_DEPTH) &
         (done = DIEPLANES | operation[done].busy & (!fail | operation[done].block = FAIL_BLOCK)) &
         (done < DIEPLANES | !fail);
end;

ruleset send: DescChoice; done: DiePlaneChoice; fail: boolean do
  rule "clock"
    inputsValid(send, done, fail)
  ==>
  var
    none: EntryId;
  begin
    undefine none;
    clock(send, done, fail, false, none);
  endrule;
endruleset;

ruleset send: DescChoice; done: DiePlaneChoice; fail: boolean; back: EntryId do
  rule "clock with an entry return"
    inputsValid(send, done, fail) & board[back].valid & board[back].returning
  ==>
  begin
    clock(send, done, fail, true, back);
  endrule;
endruleset;


-- finished work keeps a rule to fire, so that only a real hang stutters
rule "finished"
  finished()
==>
begin
  parity := !parity;
endrule;

liveness "every handle is released"
  !CHECK_LIVENESS | finished();

invariant "one holder for every sent handle"
  ownersAgree();

invariant "reserved records exist"
  reserved <= freeRecords();

-- the pairing loop is about to defer on a stale record count, with a slot and its records free
function staleCount(): boolean;
begin
  return pairValid & pairRecords < PAGES & pairPredecessor &
         (exists s: SlotId do !slot[s].valid endexists) & freeRecords() - reserved >= PAGES &
         !(exists s: SlotId do
             slot[s].valid & slot[s].block = blockOf(pairDesc) & slot[s].wordline = wordlineOf(pairDesc)
           endexists);
end;

cover "stale record count defers a miss"
  FORWARD_FREES | staleCount();

invariant "no stale record count when frees are forwarded"
  !FORWARD_FREES | !staleCount();

-- a defer and a freed pulse reach the gather in one cycle
cover "defer and freed meet at the gather"
  GATHER_FREED_DURING_OFFER | FORWARD_FREES | !FREED_ON_STATUS | answerOut = DEFER & freedOut;

-- a marked descriptor could open a slot, and no freed pulse is on its way
function staleMark(): boolean;
begin
  return !freedOut & !offering & (exists i: QueueIndex do i < queueCount & queue[i].mark endexists) &
         (exists s: SlotId do !slot[s].valid endexists) & freeRecords() - reserved >= PAGES;
end;

cover "descriptor marked while it could be taken"
  GATHER_FREED_DURING_OFFER | FORWARD_FREES | !FREED_ON_STATUS | staleMark();

invariant "no stale mark when frees are forwarded or the gather drops the mark"
  !(GATHER_FREED_DURING_OFFER | FORWARD_FREES) | !staleMark();
