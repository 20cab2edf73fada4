-- ============================================================================
-- c2c_messages.m    Link, tracker and home node message protocol
-- ============================================================================

const
  ENTRIES             : 2;
  LINES               : 1;
  SLOTS               : 2;
  LINK_DEPTH          : 2;
  QUEUE_DEPTH         : 3;

  -- Rule switches. The values below are the rules that the model passes with.
  -- run.sh changes them one at a time to repeat each counterexample.
  CREDIT_RULE         : 1;  -- 1 R rises at a home RetryAck, 0 at its PCrdGrant
  RSD_PLACED          : 1;  -- 1 read waits for RespSepData placed, 0 restored
  DATA_FIRST          : 1;  -- 1 remote sends owed write data before AllowRetry 0
  SNOOP_LINES         : 1;  -- 1 snoop data has its own buffer, 0 a write line
  RESERVE             : 0;  -- tracker reserve threshold of the ECO, 0 in the base
  RESERVE_RULE        : 1;  -- 1 class 1 judged on F - R, 0 on F alone
  BROKEN_FREE         : 0;  -- 1 frees a read on its last beat, ignoring RespSepData
  DBID_FIRST          : 1;  -- 1 a write's RetryAck waits for the own DBIDResp
  ACK_FROM_REMOTE     : 1;  -- 1 requester's CompAck passed on, 0 gateway makes it
  COPYBACK_AFTER_DBID : 1;  -- 1 copy-back data follows the home DBIDResp, 0 own
  RESEND_STORE        : 1;  -- 1 own-credit resend kept, 0 home RetryAck passed on
  CHECK_CLAIM         : 1;  -- 1 checks the reservation invariants
  CHECK_ACK           : 1;  -- 1 checks the link at each CompAck, 0 leaves it to snoops
  CHECK_HANDOUT       : 1;  -- 1 checks data handed out, 0 leaves it to write-backs

-- ============================================================================
-- Types
-- ============================================================================

type
  Entry           : scalarset(ENTRIES);
  Line            : scalarset(LINES);
  Slot            : scalarset(SLOTS);
  Class           : 0..1;
  SlotCount       : 0..SLOTS;
  EntryCount      : 0..ENTRIES;
  LineCount       : 0..LINES;
  LinkIndex       : 0..LINK_DEPTH-1;
  LinkCount       : 0..LINK_DEPTH;
  QueueIndex      : 0..QUEUE_DEPTH-1;
  QueueCount      : 0..QUEUE_DEPTH;
  ReadIndex       : 0..2*ENTRIES-1;
  ReadCount       : 0..2*ENTRIES;
  ClaimCount      : 0..ENTRIES+2*SLOTS+2*QUEUE_DEPTH+LINK_DEPTH;
  Beats           : 0..2;

  -- ReadUnique, CleanUnique, WriteBackFull, WriteUniqueFull
  Op              : enum { READ, CLEAN, WBACK, WUNIQUE };

  -- link_rx, one flit per container
  FlitKind        : enum { F_REQ, F_WDATA, F_SNPRSP, F_SNPDATA, F_ACK };
  LinkFlit        : record
                      kind     : FlitKind;
                      slot     : Slot;
                      op       : Op;
                      retry    : boolean;   -- AllowRetry
                      credit   : boolean;   -- gateway credit bit
                      line     : Line;
                      dirty    : boolean;   -- copy-back data of the home's line,
                      fresh    : boolean;   -- and whether it is the latest value
                    end;

  -- remote requesters, and the remote socket's copy of the home's line
  RemoteState     : enum { RS_IDLE, RS_WAIT, RS_ACK, RS_RETRY_GW, RS_RETRY_HN };
  Remote          : record
                      state    : RemoteState;
                      op       : Op;
                      target   : boolean;   -- request to the home's line
                      again    : boolean;   -- sent with AllowRetry 0
                      dbid     : boolean;
                      line     : Line;
                      comp     : boolean;
                      beats    : Beats;     -- read beats placed on the link
                      got      : boolean;   -- read data delivered
                      sep      : boolean;
                      respSep  : boolean;
                      homeDone : boolean;   -- the home node has its CompAck
                      owes     : array [Line] of boolean;
                    end;
  CopyState       : enum { C_I, C_UC, C_UD };

  -- tracker and inbound buffer
  TrackerEntry    : record
                      valid    : boolean;
                      gen      : boolean;
                      slot     : Slot;
                      op       : Op;
                      line     : Line;
                      beats    : Beats;     -- read beats placed
                      sep      : boolean;   -- DataSepResp restored
                      respSep  : boolean;   -- RespSepData restored
                      sepOut   : boolean;   -- RespSepData placed
                      comp     : boolean;
                      dbid     : boolean;
                      sent     : boolean;   -- write data left on TXDAT
                      retried  : boolean;   -- home RetryAck on a write, data not in
                      dbidOut  : boolean;   -- own DBIDResp placed
                    end;
  LineUse         : enum { L_FREE, L_WRITE, L_SNOOP };
  WriteLine       : record
                      use      : LineUse;
                      entry    : Entry;
                      data     : boolean;
                      drop     : boolean;
                      dirty    : boolean;
                      fresh    : boolean;
                    end;
  ResendState     : enum { RE_FREE, RE_RESERVED, RE_USED, RE_WAITING };
  ResendSlot      : record
                      state    : ResendState;
                      entry    : Entry;
                    end;

  -- outbound sources
  ReadBeat        : record
                      slot     : Slot;
                      entry    : Entry;
                      sep      : boolean;
                    end;
  RspKind         : enum { K_COMP, K_RESPSEP, K_RETRY, K_GRANT, K_DBID, K_COMPDBID };
  RspItem         : record
                      kind     : RspKind;
                      slot     : Slot;
                      entry    : Entry;
                      op       : Op;
                    end;
  OwnKind         : enum { O_DBID, O_RETRY, O_GRANT };
  OwnItem         : record
                      kind     : OwnKind;
                      slot     : Slot;
                      line     : Line;
                      cls      : Class;
                      entry    : Entry;
                      gen      : boolean;
                    end;

  -- mesh, by TxnID
  Request         : record
                      pend     : boolean;
                      slot     : Slot;
                      gen      : boolean;
                      op       : Op;
                      retry    : boolean;
                    end;
  HomeState       : enum { HS_NONE, HS_PEND, HS_RESP, HS_RETRY };
  HomeTransaction : record
                      state    : HomeState;
                      slot     : Slot;
                      gen      : boolean;
                      op       : Op;
                      retry    : boolean;
                      comp     : boolean;   -- RXRSP and RXDAT in flight
                      dbid     : boolean;
                      compdbid : boolean;
                      respSep  : boolean;
                      retryack : boolean;
                      beats    : Beats;
                      sep      : boolean;
                    end;

  -- home node, by its own DBID, for the one line
  AddrState       : enum { A_FREE, A_TXN, A_SNOOP };
  HomeLine        : record
                      state    : AddrState;
                      entry    : Entry;     -- open transaction, for checks only
                      gen      : boolean;
                      target   : boolean;   -- the transaction is to the line
                      needAck  : boolean;
                      needData : boolean;
                      ack      : boolean;   -- TXRSP and TXDAT in flight
                      data     : boolean;
                      dirty    : boolean;   -- write data on TXDAT
                      fresh    : boolean;
                      ackSlot  : Slot;      -- CompAck sent before the requester
                      ackLive  : boolean;   -- had its completion, for checks only
                    end;
  SnoopState      : enum { SN_IDLE, SN_OUT, SN_RSP, SN_DATA };

-- ============================================================================
-- State
-- ============================================================================

var
  remote         : array [Slot] of Remote;
  remoteSnoop    : boolean;
  remoteCopy     : CopyState;
  gatewayCredits : array [Class] of SlotCount;
  homeCredits    : SlotCount;

  link           : array [LinkIndex] of LinkFlit;
  linkCount      : LinkCount;

  tracker        : array [Entry] of TrackerEntry;
  line           : array [Line] of WriteLine;
  reserve        : SlotCount;                  -- R
  waiting        : array [Class] of SlotCount; -- retried, not yet granted
  snoopBuffer    : 0..1;
  resend         : ResendSlot;

  readQueue      : array [ReadIndex] of ReadBeat;
  readCount      : ReadCount;
  rspQueue       : array [QueueIndex] of RspItem;
  rspCount       : QueueCount;
  ownQueue       : array [QueueIndex] of OwnItem;
  ownCount       : QueueCount;
  snoopQueue     : 0..1;

  req            : array [Entry] of Request;
  homeTxn        : array [Entry] of HomeTransaction;
  homeGrants     : SlotCount;
  home           : HomeLine;
  snoop          : SnoopState;
  localOwner     : boolean;                    -- a local requester holds the line
  memoryFresh    : boolean;                    -- memory holds the latest value

-- ============================================================================
-- Procedures
-- ============================================================================

function classOf(op: Op): Class;
begin
  if op = WBACK then return 0; else return 1; endif;
end;

function isWrite(op: Op): boolean;
begin
  return op = WBACK | op = WUNIQUE;
end;

-- Copy-back data follows the home node's DBIDResp. With the switch at 0 a
-- copy-back write gets the gateway's own DBIDResp, as a WriteUnique does.
function copyBack(op: Op): boolean;
begin
  return op = WBACK & COPYBACK_AFTER_DBID = 1;
end;

function ownDbid(op: Op): boolean;
begin
  return isWrite(op) & !copyBack(op);
end;

function expCompAck(op: Op): boolean;
begin
  return op = READ | op = CLEAN;
end;

function freeEntries(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: Entry do
    if !tracker[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function freeLines(): LineCount;
var n: LineCount;
begin
  n := 0;
  for l: Line do
    if line[l].use = L_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- home-retried writes still waiting for their data
function retriedEntries(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: Entry do
    if tracker[e].valid & tracker[e].retried then n := n + 1; endif;
  endfor;
  return n;
end;

function homeRetriesInFlight(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for e: Entry do
    if homeTxn[e].state = HS_RETRY & homeTxn[e].retryack then n := n + 1; endif;
  endfor;
  return n;
end;

-- Entries held by class 1, its gateway credits until their requests are
-- accepted, and its requests retried by a home node until they are accepted
-- again. A home-retried write still waiting for its data counts once, by its
-- credit, because its data frees the entry ahead of the request sent again.
function classOneClaims(): ClaimCount;
var n: ClaimCount;
begin
  n := gatewayCredits[1];
  for e: Entry do
    if tracker[e].valid then
      if classOf(tracker[e].op) = 1 & !tracker[e].retried then n := n + 1; endif;
    endif;
  endfor;
  for i: QueueIndex do
    if i < ownCount then
      if ownQueue[i].kind = O_GRANT & ownQueue[i].cls = 1 then n := n + 1; endif;
    endif;
    if i < rspCount then
      if rspQueue[i].kind = K_RETRY & classOf(rspQueue[i].op) = 1 then n := n + 1; endif;
    endif;
  endfor;
  for s: Slot do
    if remote[s].state = RS_RETRY_HN & classOf(remote[s].op) = 1 then n := n + 1; endif;
  endfor;
  for i: LinkIndex do
    if i < linkCount then
      if link[i].kind = F_REQ & !link[i].retry & classOf(link[i].op) = 1 then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function resendHolds(e: Entry): boolean;
begin
  return RESEND_STORE = 1 &
    (resend.state = RE_USED | resend.state = RE_WAITING) & resend.entry = e;
end;

-- Class 1 room above the reserve. A grant needs one entry more than a
-- request, because the RTL judges a request and a grant of one cycle on the
-- same count.
function classOneRoom(extra: 0..1): boolean;
begin
  if RESERVE_RULE = 1 then
    return freeEntries() >= reserve + RESERVE + extra;
  else
    return freeEntries() >= RESERVE;
  endif;
end;

function canAccept(f: LinkFlit): boolean;
var free: EntryCount;
    lines: LineCount;
begin
  free := freeEntries();
  lines := freeLines();
  if f.retry then
    if RESERVE > 0 & classOf(f.op) = 1 & !classOneRoom(0) then return false; endif;
    if !(free > reserve) then return false; endif;
    if isWrite(f.op) & !(lines > reserve) then return false; endif;
    return true;
  else
    return free >= 1 & (!isWrite(f.op) | lines >= 1);
  endif;
end;

-- completion placed on the link
function remoteComplete(s: Slot): boolean;
begin
  switch remote[s].op
  case READ:  return remote[s].beats = 2 & (!remote[s].sep | remote[s].respSep);
  case CLEAN: return remote[s].comp;
  else        return remote[s].comp & remote[s].dbid;
  endswitch;
  return false;
end;

-- completion at the requester
function remoteDelivered(s: Slot): boolean;
begin
  switch remote[s].op
  case READ:  return remote[s].got & (!remote[s].sep | remote[s].respSep);
  case CLEAN: return remote[s].comp;
  else        return remote[s].comp & remote[s].dbid & !remote[s].owes[remote[s].line];
  endswitch;
  return false;
end;

function noOwedData(): boolean;
begin
  return forall s: Slot do forall l: Line do !remote[s].owes[l] endforall endforall;
end;

function owesData(s: Slot): boolean;
begin
  return exists l: Line do remote[s].owes[l] endexists;
end;

-- one request to the home's line at a time, as one requester node sees it
function targetBusy(): boolean;
begin
  return exists s: Slot do
    (remote[s].state != RS_IDLE | owesData(s)) & remote[s].target
  endexists;
end;

-- A request may go to the home's line when the remote socket's copy allows
-- it. Any request may go to some other line.
function mayTarget(op: Op): boolean;
begin
  return !targetBusy() &
    (op = READ & remoteCopy = C_I | op = WBACK & remoteCopy = C_UD);
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure linkPush(f: LinkFlit);
begin
  assert linkCount < LINK_DEPTH "link_rx overflow";
  link[linkCount] := f;
  linkCount := linkCount + 1;
end;

procedure linkPop();
begin
  for i: LinkIndex do
    if i < linkCount - 1 then link[i] := link[i+1]; endif;
  endfor;
  linkCount := linkCount - 1;
  undefine link[linkCount];
end;

procedure readPush(s: Slot; e: Entry; sep: boolean);
begin
  readQueue[readCount].slot := s;
  readQueue[readCount].entry := e;
  readQueue[readCount].sep := sep;
  readCount := readCount + 1;
end;

procedure readPop();
begin
  for i: ReadIndex do
    if i < readCount - 1 then readQueue[i] := readQueue[i+1]; endif;
  endfor;
  readCount := readCount - 1;
  undefine readQueue[readCount];
end;

procedure rspPush(k: RspKind; s: Slot; e: Entry; op: Op);
begin
  undefine rspQueue[rspCount];
  rspQueue[rspCount].kind := k;
  if k != K_GRANT then
    rspQueue[rspCount].slot := s;
    rspQueue[rspCount].entry := e;
    rspQueue[rspCount].op := op;
  endif;
  rspCount := rspCount + 1;
end;

procedure rspPop();
begin
  for i: QueueIndex do
    if i < rspCount - 1 then rspQueue[i] := rspQueue[i+1]; endif;
  endfor;
  rspCount := rspCount - 1;
  undefine rspQueue[rspCount];
end;

procedure ownPush(item: OwnItem);
begin
  ownQueue[ownCount] := item;
  ownCount := ownCount + 1;
end;

procedure ownPop();
begin
  for i: QueueIndex do
    if i < ownCount - 1 then ownQueue[i] := ownQueue[i+1]; endif;
  endfor;
  ownCount := ownCount - 1;
  undefine ownQueue[ownCount];
end;

-- ============================================================================
-- Data of the home's line
-- ============================================================================

-- A new value of the line makes every copy of dirty data in flight stale.
procedure staleCopies();
begin
  for i: LinkIndex do
    if i < linkCount then
      if link[i].kind = F_WDATA & link[i].dirty then link[i].fresh := false; endif;
    endif;
  endfor;
  for l: Line do
    if line[l].use = L_WRITE & line[l].data then
      if line[l].dirty then line[l].fresh := false; endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Gateway tracker
-- ============================================================================

procedure checkOwner(e: Entry);
begin
  assert tracker[e].valid "mesh response for an unallocated entry";
  assert tracker[e].gen = homeTxn[e].gen "mesh response restored to the wrong owner";
end;

procedure freeLine(l: Line);
begin
  assert line[l].use != L_FREE "write line freed twice";
  undefine line[l];
  line[l].use := L_FREE;
end;

procedure freeEntry(e: Entry);
var g: boolean;
begin
  assert tracker[e].valid "tracker entry freed twice";
  if RESEND_STORE = 1 & resend.state != RE_FREE & resend.state != RE_RESERVED then
    if resend.entry = e then
      assert resend.state = RE_USED "entry freed while its resend slot waits";
      undefine resend;
      resend.state := RE_FREE;
    endif;
  endif;
  g := tracker[e].gen;
  undefine tracker[e];
  tracker[e].valid := false;
  tracker[e].gen := g;
end;

-- the gateway's own CompAck, made when the completion is placed
procedure sendCompAck(e: Entry);
begin
  assert CHECK_ACK = 0 | remoteComplete(tracker[e].slot)
    "CompAck sent before the completion is on the link";
  assert home.state = A_TXN & home.entry = e & home.gen = tracker[e].gen &
    home.needAck & !home.ack "CompAck that the home node does not expect";
  home.ack := true;
  home.ackSlot := tracker[e].slot;
  home.ackLive := !remoteComplete(tracker[e].slot);
end;

procedure tryFree(e: Entry);
var done: boolean;
begin
  if tracker[e].valid then
    switch tracker[e].op
    case READ:
      if BROKEN_FREE = 1 then
        done := tracker[e].beats = 2;
      elsif RSD_PLACED = 1 then
        done := tracker[e].beats = 2 & (!tracker[e].sep | tracker[e].sepOut);
      else
        done := tracker[e].beats = 2 & (!tracker[e].sep | tracker[e].respSep);
      endif;
    case CLEAN:
      done := tracker[e].comp;
    else
      done := tracker[e].comp & tracker[e].dbid & tracker[e].sent;
    endswitch;
    if done then
      if ACK_FROM_REMOTE = 0 & expCompAck(tracker[e].op) then sendCompAck(e); endif;
      freeEntry(e);
    endif;
  endif;
end;

-- called after each placement on the link
procedure remotePlaced(s: Slot);
begin
  if ACK_FROM_REMOTE = 0 & home.state = A_TXN & home.ack then
    if home.ackSlot = s & remoteComplete(s) then home.ackLive := false; endif;
  endif;
end;

procedure remoteFinish(s: Slot);
var owes: array [Line] of boolean;
    op: Op;
    target: boolean;
begin
  owes := remote[s].owes;
  op := remote[s].op;
  target := remote[s].target;
  undefine remote[s];
  remote[s].state := RS_IDLE;
  remote[s].owes := owes;
  if owesData(s) then
    remote[s].op := op;
    remote[s].target := target;
  endif;
end;

procedure remoteCheckDone(s: Slot);
begin
  if remote[s].state = RS_WAIT & remoteDelivered(s) then
    if ACK_FROM_REMOTE = 1 & expCompAck(remote[s].op) then
      remote[s].state := RS_ACK;
    else
      remoteFinish(s);
    endif;
  endif;
end;

procedure remoteStart(s: Slot; again: boolean);
begin
  remote[s].state := RS_WAIT;
  remote[s].again := again;
  remote[s].dbid := false;
  undefine remote[s].line;
  remote[s].comp := false;
  remote[s].beats := 0;
  remote[s].got := false;
  remote[s].sep := false;
  remote[s].respSep := false;
  remote[s].homeDone := false;
end;

procedure acceptRequest(e: Entry; l: Line);
var f: LinkFlit;
    item: OwnItem;
begin
  f := link[0];
  tracker[e].gen := !tracker[e].gen;
  tracker[e].valid := true;
  tracker[e].slot := f.slot;
  tracker[e].op := f.op;
  tracker[e].beats := 0;
  tracker[e].sep := false;
  tracker[e].respSep := false;
  tracker[e].sepOut := false;
  tracker[e].comp := false;
  tracker[e].dbid := false;
  tracker[e].sent := false;
  tracker[e].retried := false;
  tracker[e].dbidOut := false;

  if isWrite(f.op) then
    tracker[e].line := l;
    line[l].use := L_WRITE;
    line[l].entry := e;
    line[l].data := false;
    line[l].drop := false;
    if ownDbid(f.op) then
      undefine item;
      item.kind := O_DBID;
      item.slot := f.slot;
      item.line := l;
      item.entry := e;
      item.gen := tracker[e].gen;
      ownPush(item);
    endif;
  endif;

  -- request on TXREQ
  assert !req[e].pend "TxnID sent twice";
  req[e].pend := true;
  req[e].slot := f.slot;
  req[e].gen := tracker[e].gen;
  req[e].op := f.op;
  req[e].retry := f.retry | f.credit;

  -- P-credit used
  if !f.retry then
    assert reserve >= 1 "P-credit request with no entry reserved";
    reserve := reserve - 1;
    if f.credit & RESEND_STORE = 1 then
      assert resend.state = RE_RESERVED "gateway P-credit request with no resend slot";
      resend.state := RE_USED;
      resend.entry := e;
    endif;
  endif;

  linkPop();
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for s: Slot do
    undefine remote[s];
    remote[s].state := RS_IDLE;
    for l: Line do remote[s].owes[l] := false; endfor;
  endfor;
  remoteSnoop := false;
  remoteCopy := C_I;
  for c: Class do gatewayCredits[c] := 0; waiting[c] := 0; endfor;
  homeCredits := 0;

  undefine link;
  linkCount := 0;

  for e: Entry do
    undefine tracker[e];
    tracker[e].valid := false;
    tracker[e].gen := false;
    undefine req[e];
    req[e].pend := false;
    undefine homeTxn[e];
    homeTxn[e].state := HS_NONE;
  endfor;
  for l: Line do
    undefine line[l];
    line[l].use := L_FREE;
  endfor;
  reserve := 0;
  snoopBuffer := 0;
  undefine resend;
  resend.state := RE_FREE;

  undefine readQueue;
  readCount := 0;
  undefine rspQueue;
  rspCount := 0;
  undefine ownQueue;
  ownCount := 0;
  snoopQueue := 0;

  homeGrants := 0;
  undefine home;
  home.state := A_FREE;
  snoop := SN_IDLE;
  localOwner := false;
  memoryFresh := true;
end;

-- ============================================================================
-- Remote requesters
-- ============================================================================

ruleset s: Slot; op: Op; target: boolean do
  rule "remote sends request"
    remote[s].state = RS_IDLE & !owesData(s) & linkCount < LINK_DEPTH &
    (!target | mayTarget(op))
  ==>
  var f: LinkFlit;
  begin
    undefine f;
    f.kind := F_REQ;
    f.slot := s;
    f.op := op;
    f.retry := true;
    f.credit := false;
    linkPush(f);
    remoteStart(s, false);
    remote[s].op := op;
    remote[s].target := target;
  end;
endruleset;

ruleset s: Slot do
  rule "remote sends request again with a gateway P-credit"
    remote[s].state = RS_RETRY_GW & gatewayCredits[classOf(remote[s].op)] > 0 &
    linkCount < LINK_DEPTH & (DATA_FIRST = 0 | noOwedData())
  ==>
  var f: LinkFlit;
  begin
    gatewayCredits[classOf(remote[s].op)] := gatewayCredits[classOf(remote[s].op)] - 1;
    undefine f;
    f.kind := F_REQ;
    f.slot := s;
    f.op := remote[s].op;
    f.retry := false;
    f.credit := true;
    linkPush(f);
    remoteStart(s, true);
  end;

  rule "remote sends request again with a home P-credit"
    remote[s].state = RS_RETRY_HN & homeCredits > 0 &
    linkCount < LINK_DEPTH & (DATA_FIRST = 0 | noOwedData())
  ==>
  var f: LinkFlit;
  begin
    homeCredits := homeCredits - 1;
    undefine f;
    f.kind := F_REQ;
    f.slot := s;
    f.op := remote[s].op;
    f.retry := false;
    f.credit := false;
    linkPush(f);
    remoteStart(s, true);
  end;

  rule "remote sends CompAck"
    remote[s].state = RS_ACK & linkCount < LINK_DEPTH
  ==>
  var f: LinkFlit;
  begin
    undefine f;
    f.kind := F_ACK;
    f.slot := s;
    linkPush(f);
    remoteFinish(s);
  end;
endruleset;

-- Read data and snoops reach the requester on separate channels of the
-- remote socket, so either may arrive first. Data of other lines is
-- delivered as it is placed. The requester that takes the line either
-- keeps it clean or writes it.
ruleset s: Slot; write: boolean do
  rule "remote requester takes its read data"
    remote[s].state = RS_WAIT & remote[s].op = READ & remote[s].target &
    remote[s].beats = 2 & !remote[s].got
  ==>
  begin
    remote[s].got := true;
    assert remoteCopy = C_I "read data for a line that the remote socket holds";
    if write then
      remoteCopy := C_UD;
      memoryFresh := false;
      staleCopies();
    else
      remoteCopy := C_UC;
    endif;
    remoteCheckDone(s);
  end;
endruleset;

-- The data leaves in the state that the requester holds when it is sent.
ruleset s: Slot; l: Line do
  rule "remote sends write data"
    remote[s].owes[l] & linkCount < LINK_DEPTH
  ==>
  var f: LinkFlit;
  begin
    undefine f;
    f.kind := F_WDATA;
    f.slot := s;
    f.line := l;
    f.dirty := remote[s].target & remote[s].op = WBACK & remoteCopy = C_UD;
    if f.dirty then f.fresh := true; endif;
    if remote[s].target & remote[s].op = WBACK then remoteCopy := C_I; endif;
    linkPush(f);
    remote[s].owes[l] := false;
    if remote[s].state = RS_IDLE & !owesData(s) then
      undefine remote[s].op;
      undefine remote[s].target;
    endif;
    remoteCheckDone(s);
  end;
endruleset;

-- A dirty copy must go with the snoop response, a clean one may.
ruleset withData: boolean do
  rule "remote answers snoop"
    remoteSnoop & linkCount < LINK_DEPTH &
    (withData & remoteCopy != C_I | !withData & remoteCopy != C_UD)
  ==>
  var f: LinkFlit;
  begin
    undefine f;
    if withData then f.kind := F_SNPDATA; else f.kind := F_SNPRSP; endif;
    linkPush(f);
    remoteSnoop := false;
    remoteCopy := C_I;
  end;
endruleset;

-- ============================================================================
-- Gateway, link receive
-- ============================================================================

ruleset e: Entry; l: Line do
  rule "gateway accepts write"
    linkCount > 0 & link[0].kind = F_REQ & isWrite(link[0].op) &
    canAccept(link[0]) & !tracker[e].valid & line[l].use = L_FREE &
    ownCount < QUEUE_DEPTH
  ==>
  begin
    acceptRequest(e, l);
  end;
endruleset;

ruleset e: Entry do
  rule "gateway accepts read or dataless request"
    linkCount > 0 & link[0].kind = F_REQ & !isWrite(link[0].op) &
    canAccept(link[0]) & !tracker[e].valid
  ==>
  var l: Line;
  begin
    undefine l;
    acceptRequest(e, l);
  end;
endruleset;

rule "gateway retries request"
  linkCount > 0 & link[0].kind = F_REQ & link[0].retry &
  !canAccept(link[0]) & ownCount < QUEUE_DEPTH
==>
var item: OwnItem;
    c: Class;
begin
  c := classOf(link[0].op);
  undefine item;
  item.kind := O_RETRY;
  item.slot := link[0].slot;
  item.cls := c;
  ownPush(item);
  waiting[c] := waiting[c] + 1;
  linkPop();
end;

rule "gateway takes write data"
  linkCount > 0 & link[0].kind = F_WDATA
==>
var l: Line;
    e: Entry;
begin
  l := link[0].line;
  assert line[l].use = L_WRITE & !line[l].data "write data for a line not waiting for it";
  e := line[l].entry;
  assert tracker[e].valid & tracker[e].slot = link[0].slot "write data for another requester";
  if line[l].drop then
    freeLine(l);
    freeEntry(e);
  else
    line[l].data := true;
    line[l].dirty := link[0].dirty;
    if link[0].dirty then line[l].fresh := link[0].fresh; endif;
  endif;
  linkPop();
end;

rule "gateway passes CompAck to TXRSP"
  linkCount > 0 & link[0].kind = F_ACK
==>
begin
  assert home.state = A_TXN & home.needAck & !home.ack
    "CompAck that the home node does not expect";
  home.ack := true;
  linkPop();
end;

rule "gateway takes snoop response"
  linkCount > 0 & link[0].kind = F_SNPRSP
==>
begin
  assert snoop = SN_OUT "snoop response with no snoop outstanding";
  snoop := SN_RSP;
  linkPop();
end;

rule "gateway takes snoop data into its own buffer"
  SNOOP_LINES = 1 & linkCount > 0 & link[0].kind = F_SNPDATA & snoopBuffer = 0
==>
begin
  assert snoop = SN_OUT "snoop data with no snoop outstanding";
  snoopBuffer := 1;
  linkPop();
end;

ruleset l: Line do
  rule "gateway takes snoop data into a write line"
    SNOOP_LINES = 0 & linkCount > 0 & link[0].kind = F_SNPDATA &
    line[l].use = L_FREE
  ==>
  begin
    assert snoop = SN_OUT "snoop data with no snoop outstanding";
    line[l].use := L_SNOOP;
    linkPop();
  end;
endruleset;

-- ============================================================================
-- Gateway, P-credits
-- ============================================================================

ruleset c: Class do
  rule "gateway grants P-credit"
    waiting[c] > 0 & (c = 0 | waiting[0] = 0) &
    freeEntries() > reserve & freeLines() > reserve &
    (RESERVE = 0 | c = 0 | classOneRoom(1)) &
    (RESEND_STORE = 0 | resend.state = RE_FREE) &
    ownCount < QUEUE_DEPTH
  ==>
  var item: OwnItem;
  begin
    undefine item;
    item.kind := O_GRANT;
    item.cls := c;
    ownPush(item);
    waiting[c] := waiting[c] - 1;
    reserve := reserve + 1;
    if RESEND_STORE = 1 then resend.state := RE_RESERVED; endif;
  end;
endruleset;

rule "gateway passes home PCrdGrant"
  homeGrants > 0 & rspCount < QUEUE_DEPTH &
  !(RESEND_STORE = 1 & resend.state = RE_WAITING)
==>
var s: Slot;
    e: Entry;
    op: Op;
begin
  homeGrants := homeGrants - 1;
  undefine s;
  undefine e;
  undefine op;
  rspPush(K_GRANT, s, e, op);
  if CREDIT_RULE = 0 then reserve := reserve + 1; endif;
end;

-- The resend slot takes the grant and sends its request again, now on the
-- home node's credit.
rule "gateway sends again from the resend store"
  homeGrants > 0 & RESEND_STORE = 1 & resend.state = RE_WAITING
==>
var e: Entry;
begin
  homeGrants := homeGrants - 1;
  e := resend.entry;
  assert tracker[e].valid "resend slot without its entry";
  assert !req[e].pend "TxnID sent twice";
  req[e].pend := true;
  req[e].slot := tracker[e].slot;
  req[e].gen := tracker[e].gen;
  req[e].op := tracker[e].op;
  req[e].retry := false;
  resend.state := RE_USED;
end;

-- ============================================================================
-- Gateway, restore paths
-- ============================================================================

-- A home node's RetryAck to a write is restored only after the gateway's own
-- DBIDResp of that write has been placed, so that the requester never sees
-- the DBIDResp of an attempt that it has already given up.
function heldForOwnDbid(e: Entry): boolean;
begin
  return DBID_FIRST = 1 & tracker[e].valid & ownDbid(tracker[e].op) & !tracker[e].dbidOut;
end;

procedure homeClose(e: Entry);
begin
  if homeTxn[e].state = HS_RESP &
     !homeTxn[e].comp & !homeTxn[e].dbid & !homeTxn[e].compdbid &
     !homeTxn[e].respSep & homeTxn[e].beats = 0 then
    undefine homeTxn[e];
    homeTxn[e].state := HS_NONE;
  endif;
  if homeTxn[e].state = HS_RETRY & !homeTxn[e].retryack then
    undefine homeTxn[e];
    homeTxn[e].state := HS_NONE;
  endif;
end;

ruleset e: Entry do
  rule "gateway restores Comp"
    homeTxn[e].state = HS_RESP & homeTxn[e].comp & rspCount < QUEUE_DEPTH
  ==>
  begin
    homeTxn[e].comp := false;
    checkOwner(e);
    assert tracker[e].op != READ "Comp for a read";
    assert !tracker[e].comp "second Comp";
    rspPush(K_COMP, tracker[e].slot, e, tracker[e].op);
    if isWrite(tracker[e].op) then
      tracker[e].comp := true;
      tryFree(e);
    endif;
    homeClose(e);
  end;

  rule "gateway restores CompDBIDResp"
    homeTxn[e].state = HS_RESP & homeTxn[e].compdbid & rspCount < QUEUE_DEPTH
  ==>
  begin
    homeTxn[e].compdbid := false;
    checkOwner(e);
    assert isWrite(tracker[e].op) "CompDBIDResp for a read or dataless request";
    assert !tracker[e].comp & !tracker[e].dbid "second DBID or Comp";
    if copyBack(tracker[e].op) then
      rspPush(K_COMPDBID, tracker[e].slot, e, tracker[e].op);
    else
      rspPush(K_COMP, tracker[e].slot, e, tracker[e].op);
    endif;
    tracker[e].comp := true;
    tracker[e].dbid := true;
    tryFree(e);
    homeClose(e);
  end;

  rule "gateway restores DBIDResp"
    homeTxn[e].state = HS_RESP & homeTxn[e].dbid &
    (!copyBack(homeTxn[e].op) | rspCount < QUEUE_DEPTH)
  ==>
  begin
    homeTxn[e].dbid := false;
    checkOwner(e);
    assert isWrite(tracker[e].op) "DBIDResp for a read or dataless request";
    assert !tracker[e].dbid "second DBIDResp";
    if copyBack(tracker[e].op) then
      rspPush(K_DBID, tracker[e].slot, e, tracker[e].op);
    endif;
    tracker[e].dbid := true;
    tryFree(e);
    homeClose(e);
  end;

  rule "gateway restores RespSepData"
    homeTxn[e].state = HS_RESP & homeTxn[e].respSep & rspCount < QUEUE_DEPTH
  ==>
  begin
    homeTxn[e].respSep := false;
    checkOwner(e);
    assert tracker[e].op = READ "RespSepData for a write or dataless request";
    assert !tracker[e].respSep "second RespSepData";
    tracker[e].respSep := true;
    rspPush(K_RESPSEP, tracker[e].slot, e, tracker[e].op);
    tryFree(e);
    homeClose(e);
  end;

  rule "gateway restores read data"
    homeTxn[e].state = HS_RESP & homeTxn[e].beats > 0 & readCount < 2*ENTRIES
  ==>
  begin
    homeTxn[e].beats := homeTxn[e].beats - 1;
    checkOwner(e);
    assert tracker[e].op = READ "read data for a write or dataless request";
    if homeTxn[e].sep then tracker[e].sep := true; endif;
    readPush(tracker[e].slot, e, homeTxn[e].sep);
    homeClose(e);
  end;

  -- The home node's PCrdGrant follows its RetryAck on RXRSP, so it becomes
  -- available to the gateway only when the RetryAck has been taken.
  rule "gateway restores RetryAck"
    homeTxn[e].state = HS_RETRY & homeTxn[e].retryack & rspCount < QUEUE_DEPTH &
    !heldForOwnDbid(e) & !resendHolds(e)
  ==>
  var l: Line;
  begin
    homeTxn[e].retryack := false;
    homeGrants := homeGrants + 1;
    checkOwner(e);
    rspPush(K_RETRY, tracker[e].slot, e, tracker[e].op);
    if CREDIT_RULE = 1 then reserve := reserve + 1; endif;
    if isWrite(tracker[e].op) then
      l := tracker[e].line;
      if copyBack(tracker[e].op) | line[l].data then
        freeLine(l);
        freeEntry(e);
      else
        line[l].drop := true;
        tracker[e].retried := true;
      endif;
    else
      freeEntry(e);
    endif;
    homeClose(e);
  end;

  rule "gateway keeps RetryAck in the resend store"
    homeTxn[e].state = HS_RETRY & homeTxn[e].retryack & resendHolds(e)
  ==>
  begin
    homeTxn[e].retryack := false;
    homeGrants := homeGrants + 1;
    checkOwner(e);
    assert resend.state = RE_USED "second RetryAck for a resend slot";
    resend.state := RE_WAITING;
    homeClose(e);
  end;
endruleset;

-- ============================================================================
-- Gateway, mesh transmit
-- ============================================================================

ruleset l: Line do
  rule "gateway sends write data on TXDAT"
    line[l].use = L_WRITE & line[l].data & !line[l].drop &
    tracker[line[l].entry].dbid & !tracker[line[l].entry].sent
  ==>
  var e: Entry;
  begin
    e := line[l].entry;
    assert home.state = A_TXN & home.entry = e & home.gen = tracker[e].gen &
      home.needData & !home.data "write data that the home node does not expect";
    home.data := true;
    home.dirty := line[l].dirty;
    if line[l].dirty then home.fresh := line[l].fresh; endif;
    tracker[e].sent := true;
    freeLine(l);
    tryFree(e);
  end;

  rule "gateway sends snoop data on TXDAT from a write line"
    line[l].use = L_SNOOP
  ==>
  begin
    freeLine(l);
    snoop := SN_DATA;
  end;
endruleset;

rule "gateway sends snoop data on TXDAT"
  snoopBuffer = 1
==>
begin
  snoopBuffer := 0;
  snoop := SN_DATA;
end;

-- ============================================================================
-- Gateway, link transmit
-- ============================================================================

rule "gateway places read data"
  readCount > 0
==>
var s: Slot;
    e: Entry;
begin
  s := readQueue[0].slot;
  e := readQueue[0].entry;
  assert remote[s].state = RS_WAIT & remote[s].op = READ & remote[s].beats < 2
    "read data that the requester does not expect";
  remote[s].beats := remote[s].beats + 1;
  if readQueue[0].sep then remote[s].sep := true; endif;
  assert tracker[e].valid & tracker[e].slot = s "read data placed for a freed entry";
  tracker[e].beats := tracker[e].beats + 1;
  readPop();
  tryFree(e);
  remotePlaced(s);
  if !remote[s].target & remote[s].beats = 2 then
    remote[s].got := true;
    remoteCheckDone(s);
  endif;
end;

rule "gateway places restored response"
  rspCount > 0
==>
var s: Slot;
    e: Entry;
    item: RspItem;
begin
  item := rspQueue[0];
  rspPop();
  switch item.kind
  case K_GRANT:
    homeCredits := homeCredits + 1;
  case K_COMP:
    s := item.slot;
    assert remote[s].state = RS_WAIT & remote[s].op = item.op &
      item.op != READ & !remote[s].comp "Comp that the requester does not expect";
    remote[s].comp := true;
    if item.op = CLEAN then
      e := item.entry;
      assert tracker[e].valid & tracker[e].slot = s "Comp placed for a freed entry";
      tracker[e].comp := true;
      tryFree(e);
    endif;
    remotePlaced(s);
    remoteCheckDone(s);
  case K_DBID, K_COMPDBID:
    s := item.slot;
    e := item.entry;
    assert remote[s].state = RS_WAIT & remote[s].op = item.op & !remote[s].dbid &
      (item.kind = K_DBID | !remote[s].comp)
      "DBIDResp that the requester does not expect";
    assert tracker[e].valid & tracker[e].slot = s "DBIDResp placed for a freed entry";
    remote[s].dbid := true;
    remote[s].line := tracker[e].line;
    remote[s].owes[tracker[e].line] := true;
    if item.kind = K_COMPDBID then remote[s].comp := true; endif;
    remotePlaced(s);
  case K_RESPSEP:
    s := item.slot;
    assert remote[s].state = RS_WAIT & remote[s].op = READ & !remote[s].respSep
      "RespSepData that the requester does not expect";
    remote[s].respSep := true;
    if RSD_PLACED = 1 & BROKEN_FREE = 0 then
      e := item.entry;
      assert tracker[e].valid & tracker[e].slot = s "RespSepData placed for a freed entry";
      tracker[e].sepOut := true;
      tryFree(e);
    endif;
    remotePlaced(s);
    remoteCheckDone(s);
  case K_RETRY:
    s := item.slot;
    assert remote[s].state = RS_WAIT & !remote[s].comp & remote[s].beats = 0 &
      !remote[s].respSep "RetryAck that the requester does not expect";
    assert !remote[s].again "RetryAck for a request sent with AllowRetry 0";
    remote[s].state := RS_RETRY_HN;
  endswitch;
end;

rule "gateway places own response"
  ownCount > 0
==>
var s: Slot;
    item: OwnItem;
begin
  item := ownQueue[0];
  ownPop();
  switch item.kind
  case O_GRANT:
    gatewayCredits[item.cls] := gatewayCredits[item.cls] + 1;
  case O_DBID:
    s := item.slot;
    assert remote[s].state = RS_WAIT & isWrite(remote[s].op) & !remote[s].dbid
      "DBIDResp that the requester does not expect";
    remote[s].dbid := true;
    remote[s].line := item.line;
    remote[s].owes[item.line] := true;
    if tracker[item.entry].valid & tracker[item.entry].gen = item.gen then
      tracker[item.entry].dbidOut := true;
    endif;
  case O_RETRY:
    s := item.slot;
    assert remote[s].state = RS_WAIT & !remote[s].dbid
      "RetryAck that the requester does not expect";
    remote[s].state := RS_RETRY_GW;
  endswitch;
end;

rule "gateway places snoop"
  snoopQueue = 1
==>
begin
  snoopQueue := 0;
  assert !remoteSnoop "second snoop to one line";
  for s: Slot do
    assert !(remote[s].state = RS_WAIT & expCompAck(remote[s].op) & remote[s].homeDone)
      "snoop overtook the completion of its line";
  endfor;
  remoteSnoop := true;
end;

-- ============================================================================
-- Home node
-- ============================================================================

ruleset e: Entry do
  rule "home takes request"
    req[e].pend
  ==>
  begin
    assert homeTxn[e].state = HS_NONE "TxnID reused before all its responses arrived";
    homeTxn[e].state := HS_PEND;
    homeTxn[e].slot := req[e].slot;
    homeTxn[e].gen := req[e].gen;
    homeTxn[e].op := req[e].op;
    homeTxn[e].retry := req[e].retry;
    undefine req[e];
    req[e].pend := false;
  end;

  rule "home retries request"
    homeTxn[e].state = HS_PEND & homeTxn[e].retry
  ==>
  begin
    homeTxn[e].state := HS_RETRY;
    homeTxn[e].retryack := true;
  end;
endruleset;

procedure homeLineClose();
begin
  if home.state = A_TXN & !home.needAck & !home.needData & !home.ack & !home.data then
    undefine home;
    home.state := A_FREE;
  endif;
end;

-- CHI answers a copy-back write with CompDBIDResp only.
ruleset e: Entry; separate: boolean do
  rule "home opens transaction"
    homeTxn[e].state = HS_PEND & home.state = A_FREE &
    (homeTxn[e].op != CLEAN & homeTxn[e].op != WBACK | !separate)
  ==>
  begin
    homeTxn[e].state := HS_RESP;
    homeTxn[e].comp := false;
    homeTxn[e].dbid := false;
    homeTxn[e].compdbid := false;
    homeTxn[e].respSep := false;
    homeTxn[e].retryack := false;
    homeTxn[e].beats := 0;
    homeTxn[e].sep := false;
    home.state := A_TXN;
    home.entry := e;
    home.gen := homeTxn[e].gen;
    home.target := remote[homeTxn[e].slot].target;
    home.needAck := false;
    home.needData := false;
    home.ack := false;
    home.data := false;
    switch homeTxn[e].op
    case READ:
      homeTxn[e].beats := 2;
      homeTxn[e].sep := separate;
      homeTxn[e].respSep := separate;
      home.needAck := true;
      if home.target then
        assert CHECK_HANDOUT = 0 | memoryFresh "line handed out with stale data";
        localOwner := false;
      endif;
    case CLEAN:
      homeTxn[e].comp := true;
      home.needAck := true;
    else
      if separate then
        homeTxn[e].dbid := true;
        homeTxn[e].comp := true;
      else
        homeTxn[e].compdbid := true;
      endif;
      home.needData := true;
    endswitch;
  end;
endruleset;

rule "home takes CompAck"
  home.state = A_TXN & home.ack
==>
begin
  home.ack := false;
  home.needAck := false;
  if ACK_FROM_REMOTE = 0 then
    if home.ackLive then remote[home.ackSlot].homeDone := true; endif;
    undefine home.ackSlot;
    undefine home.ackLive;
  endif;
  homeLineClose();
end;

-- Copy-back data with Resp I updates nothing.
rule "home takes write data"
  home.state = A_TXN & home.data
==>
begin
  if home.target & home.dirty then
    assert home.fresh "stale write-back overwrote newer data";
    memoryFresh := true;
  endif;
  home.data := false;
  undefine home.dirty;
  undefine home.fresh;
  home.needData := false;
  homeLineClose();
end;

rule "home snoops remote socket"
  home.state = A_FREE & snoop = SN_IDLE
==>
begin
  home.state := A_SNOOP;
  snoop := SN_OUT;
  snoopQueue := 1;
end;

-- the local requester that asked for the snoop takes the line
rule "home takes snoop response"
  snoop = SN_RSP | snoop = SN_DATA
==>
begin
  assert home.state = A_SNOOP "snoop response with the line not snooped";
  if snoop = SN_DATA then memoryFresh := true; endif;
  assert CHECK_HANDOUT = 0 | memoryFresh "line handed out with stale data";
  localOwner := true;
  snoop := SN_IDLE;
  home.state := A_FREE;
end;

-- The local write goes through to memory, ordered by the home node like
-- any transaction to the line.
rule "local requester writes the line"
  localOwner & home.state = A_FREE
==>
begin
  memoryFresh := true;
  staleCopies();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "line owned by a local and a remote requester at once"
  !(localOwner & remoteCopy != C_I);

invariant "idle system holds no entry, line or credit"
  (forall s: Slot do remote[s].state = RS_IDLE endforall &
   linkCount = 0 & readCount = 0 & rspCount = 0 & ownCount = 0 &
   snoopQueue = 0 & snoop = SN_IDLE & !remoteSnoop & homeGrants = 0 &
   home.state = A_FREE &
   forall e: Entry do homeTxn[e].state = HS_NONE & !req[e].pend endforall)
  ->
  (forall e: Entry do !tracker[e].valid endforall &
   forall l: Line do line[l].use = L_FREE endforall &
   reserve = 0 & waiting[0] = 0 & waiting[1] = 0 & resend.state = RE_FREE &
   gatewayCredits[0] = 0 & gatewayCredits[1] = 0 & homeCredits = 0 & snoopBuffer = 0);

invariant "R exceeds F only by retried writes and RetryAcks on their way"
  CHECK_CLAIM = 0 |
  reserve <= freeEntries() + retriedEntries() +
             (CREDIT_RULE = 0 ? homeRetriesInFlight() : 0);

-- Class 1 may take one entry of the reserve, as a request accepted at the
-- threshold does.
invariant "class 1 entries and P-credits exceed the reserve limit"
  CHECK_CLAIM = 0 | RESERVE = 0 | classOneClaims() <= ENTRIES - RESERVE + 1;

invariant "P-credit request never waits at the head of link_rx"
  CHECK_CLAIM = 0 |
  !(linkCount > 0 & link[0].kind = F_REQ & !link[0].retry) | canAccept(link[0]);

cover "P-credit request from a home node at the head of link_rx"
  linkCount > 0 & link[0].kind = F_REQ & !link[0].retry & !link[0].credit;

cover "P-credit request from the gateway at the head of link_rx"
  linkCount > 0 & link[0].kind = F_REQ & !link[0].retry & link[0].credit;

cover "retried requests of both classes waiting for a grant"
  waiting[0] > 0 & waiting[1] > 0;

cover "home-retried write waiting for its data"
  exists e: Entry do tracker[e].valid & tracker[e].retried endexists;

cover "read waiting for its RespSepData to be placed"
  exists e: Entry do
    tracker[e].valid & tracker[e].op = READ & tracker[e].beats = 2 &
    tracker[e].sep & !tracker[e].sepOut
  endexists;

cover "write lines full of data while a snoop waits"
  snoop = SN_OUT & forall l: Line do line[l].use = L_WRITE & line[l].data endforall;

cover "snoop data held in its own buffer"
  snoopBuffer = 1;

-- With the reserve on, the tracker cannot fill at the model's size, because
-- class 0 has only WriteBackFull and one write line. Class 1 at its limit
-- stands in for it.
cover "tracker full, or class 1 at the reserve limit"
  RESERVE = 0 & freeEntries() = 0 |
  RESERVE > 0 & classOneClaims() = ENTRIES - RESERVE + 1;

cover "class 1 request sent again on a gateway P-credit"
  linkCount > 0 & link[0].kind = F_REQ & link[0].credit & classOf(link[0].op) = 1;

cover "read data of the line placed, not yet at the requester"
  exists s: Slot do
    remote[s].state = RS_WAIT & remote[s].target & remote[s].beats = 2 & !remote[s].got
  endexists;

cover "snoop took the line from a requester with a copy-back on its way"
  exists s: Slot do
    remote[s].state = RS_WAIT & remote[s].target & remote[s].op = WBACK &
    remoteCopy = C_I
  endexists;

cover "copy-back data of the line at the home node"
  home.state = A_TXN & home.data & home.target & home.dirty;

cover "resend slot waiting for the home node's PCrdGrant"
  resend.state = RE_WAITING;

cover "request sent again from the resend store"
  exists e: Entry do
    resendHolds(e) & resend.state = RE_USED & req[e].pend & !req[e].retry
  endexists;
