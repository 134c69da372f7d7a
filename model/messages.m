-- Bowfell-IQM messages: link partner, block and arbiter, one port and VC or two linked stations

const
  NumSlots: 4;
  MaxInFlight: 3;
  NumIds: 2;
  ResHdr: 1;
  ResDataPosted: 1;
  ResDataCompletion: 1;
  PoolHdr: 2;
  PoolData: 1;
  PostedHdrCap: 2;
  QueueHdrCap: 2;
  QueueDataCap: 2;
  CommitLimit: 31;
  HdrModulus: 4;
  DataModulus: 4;
  ReqCredits: 2;

  -- A marked TLP skips the stamp test after SkipAfter more posted grants,
  -- so at most HoldBound after its arrival. That comes before the distance
  -- can wrap at StampModulus - PostedHdrCap, as 32 + 96 stays below 256 - 96
  -- in the design.
  StampModulus: 8;
  MarkInterval: 2;
  SkipAfter: PostedHdrCap;
  HoldBound: MarkInterval + SkipAfter;

  -- The arbiter may return a request credit at any time after the request.
  -- We tie the return to the grant in the three-TLP run to keep it within
  -- a few minutes, and check independent returns with two TLPs.
  CreditWithGrant: true;

  -- Arbiter that never grants non-posted requests nor returns their
  -- credits, to show that posted TLPs and completions still drain.
  NpGrantsWithheld: false;

  -- Two stations of two ports each, with port 1 of station 0 linked to
  -- port 2 of station 1. Ports 0 and 3 face end points that always take
  -- their TLPs. That run sends posted TLPs only.
  Stations: 1;
  PortsPerStation: 1;
  PostedOnly: false;

  -- Rejected alternatives, set by the run script to show that the checks fire
  OwnSlot: true;
  MarkStored: true;
  GrantSeenLater: false;

type
  Station: 0..Stations-1;
  Port: 0..Stations*PortsPerStation-1;
  Slot: scalarset(NumSlots);
  Id: scalarset(NumIds);
  Position: 0..NumSlots-1;
  Count: 0..NumSlots;
  Class: 0..2;
  HdrCounter: 0..HdrModulus-1;
  DataCounter: 0..DataModulus-1;
  Stamp: 0..StampModulus-1;
  Phase: enum {Idle, Stored, Eligible, Requested, Granted};

  -- mark counts the posted grants left until the stamp test is skipped. For
  -- the checks, waited counts the posted grants since arrival, and older the
  -- posted TLPs that arrived before and are not yet granted (undefined at 0).
  Tlp: record
    phase: Phase;
    port: Port;
    class: Class;
    data: 0..1;
    ro: boolean;
    ido: boolean;
    id: Id;
    stamp: Stamp;
    mark: 0..SkipAfter;
    waited: 0..HoldBound;
    older: 1..PostedHdrCap;
    ahead: array[Slot] of boolean;
  end;

  Queue: record
    list: array[Position] of Slot;
    count: Count;
    borrowedHdr: 0..PoolHdr;
    borrowedData: 0..PoolData;
    allocatedHdr: HdrCounter;
    allocatedData: DataCounter;
    receivedHdr: HdrCounter;
    receivedData: DataCounter;
  end;

  Partner: record
    limitHdr: HdrCounter;
    limitData: DataCounter;
    consumedHdr: HdrCounter;
    consumedData: DataCounter;
    updateHdr: HdrCounter;
    updateData: DataCounter;
  end;

var
  tlps: array[Slot] of Tlp;
  queues: array[Port] of array[Class] of Queue;
  partner: array[Port] of array[Class] of Partner;
  egress: array[Station] of array[Position] of Slot;
  egressCount: array[Station] of Count;

  postedArrivals: array[Port] of Stamp;
  postedGrants: array[Port] of Stamp;
  postedWaiting: array[Port] of Count;
  markPhase: array[Port] of 0..MarkInterval-1;
  idoId: array[Port] of Id;
  idoMixed: array[Port] of boolean;

  requestCredits: array[Station] of array[Class] of 0..ReqCredits;
  arbiterOwed: array[Station] of array[Class] of 0..ReqCredits;
  arbiterPending: array[Port] of array[Class] of Count;
  grantsOnTheWay: array[Port] of array[Class] of Count;

-- Ports and routes

function StationOf(p: Port): Station;
begin
  return p / PortsPerStation;
end;

function Linked(p: Port): boolean;
begin
  return Stations = 2 & (p = 1 | p = 2);
end;

-- A TLP from an end point crosses its station and the link into the other station.
function Forwarded(p: Port): boolean;
begin
  return Stations = 2 & !Linked(p);
end;

function NextHop(p: Port): Port;
begin
  if p = 0 then return 2; endif;
  return 1;
end;

-- Credit arithmetic

function Sent(c: Class): boolean;
begin
  return !PostedOnly | c = 0;
end;

function ResHdrOf(c: Class): 0..1;
begin
  if !Sent(c) then return 0; endif;
  return ResHdr;
end;

function ResData(c: Class): 0..1;
begin
  if !Sent(c) then return 0; endif;
  if c = 0 then return ResDataPosted; endif;
  if c = 2 then return ResDataCompletion; endif;
  return 0;
end;

function HdrCap(c: Class): 0..PostedHdrCap + QueueHdrCap;
begin
  if c = 0 then return PostedHdrCap; endif;
  return QueueHdrCap;
end;

function HdrDistance(a: HdrCounter; b: HdrCounter): HdrCounter;
begin
  return (a + HdrModulus - b) % HdrModulus;
end;

function DataDistance(a: DataCounter; b: DataCounter): DataCounter;
begin
  return (a + DataModulus - b) % DataModulus;
end;

function PoolHdrUsed(st: Station): 0..12 * PoolHdr;
var total: 0..12 * PoolHdr;
begin
  total := 0;
  for p: Port do
    if StationOf(p) = st then
      for c: Class do total := total + queues[p][c].borrowedHdr; end;
    endif;
  end;
  return total;
end;

function PoolDataUsed(st: Station): 0..12 * PoolData;
var total: 0..12 * PoolData;
begin
  total := 0;
  for p: Port do
    if StationOf(p) = st then
      for c: Class do total := total + queues[p][c].borrowedData; end;
    endif;
  end;
  return total;
end;

-- Quarter cells, 7 per header credit and 1 per data credit
function Committed(st: Station): 0..200;
var total: 0..200;
begin
  total := 0;
  for p: Port do
    if StationOf(p) = st then
      for c: Class do
        total := total + 7 * (ResHdrOf(c) + queues[p][c].borrowedHdr) + ResData(c) + queues[p][c].borrowedData;
      end;
    endif;
  end;
  return total;
end;

function HdrCommitted(): 0..100;
var total: 0..100;
begin
  total := 0;
  for p: Port do
    for c: Class do total := total + ResHdrOf(c); end;
  end;
  for st: Station do total := total + PoolHdrUsed(st); end;
  return total;
end;

function StoredHdr(p: Port; c: Class): Count;
var total: Count;
begin
  total := 0;
  for s: Slot do
    if tlps[s].phase != Idle then
      if tlps[s].port = p & tlps[s].class = c then total := total + 1; endif;
    endif;
  end;
  return total;
end;

function StoredData(p: Port; c: Class): 0..NumSlots;
var total: 0..NumSlots;
begin
  total := 0;
  for s: Slot do
    if tlps[s].phase != Idle then
      if tlps[s].port = p & tlps[s].class = c then total := total + tlps[s].data; endif;
    endif;
  end;
  return total;
end;

function InFlight(): Count;
var total: Count;
begin
  total := 0;
  for s: Slot do
    if tlps[s].phase != Idle then total := total + 1; endif;
  end;
  return total;
end;

-- Partner side of the PCIe credit test, on its own modulo counters
function PartnerMaySend(p: Port; c: Class; d: 0..1): boolean;
begin
  return HdrDistance(partner[p][c].limitHdr, (partner[p][c].consumedHdr + 1) % HdrModulus) <= HdrModulus / 2
       & DataDistance(partner[p][c].limitData, (partner[p][c].consumedData + d) % DataModulus) <= DataModulus / 2;
end;

-- Ordering

function PostedUngranted(p: Port): Count;
var total: Count;
begin
  total := 0;
  for s: Slot do
    if tlps[s].phase != Idle & tlps[s].phase != Granted then
      if tlps[s].port = p & tlps[s].class = 0 then total := total + 1; endif;
    endif;
  end;
  return total;
end;

function Held(s: Slot): boolean;
var distance: Stamp;
    p: Port;
begin
  if tlps[s].class = 0 then return false; endif;
  if !isundefined(tlps[s].mark) then
    if tlps[s].mark = 0 then return false; endif;
  endif;
  p := tlps[s].port;
  distance := (tlps[s].stamp + StampModulus - postedGrants[p]) % StampModulus;
  return distance >= 1 & distance <= postedWaiting[p];
end;

-- Queue lists

function Cursor(p: Port; c: Class): Count;
var position: Count;
begin
  position := 0;
  while position < queues[p][c].count do
    if tlps[queues[p][c].list[position]].phase != Requested then return position; endif;
    position := position + 1;
  end;
  return position;
end;

function Occurrences(s: Slot): 0..2 * NumSlots;
var total: 0..2 * NumSlots;
begin
  total := 0;
  for p: Port do
    for c: Class do
      for i: Position do
        if i < queues[p][c].count then
          if queues[p][c].list[i] = s then total := total + 1; endif;
        endif;
      end;
    end;
  end;
  for st: Station do
    for i: Position do
      if i < egressCount[st] then
        if egress[st][i] = s then total := total + 1; endif;
      endif;
    end;
  end;
  return total;
end;

function PhaseRank(ph: Phase): 0..5;
begin
  switch ph
    case Stored: return 1;
    case Eligible: return 2;
    case Requested: return 3;
  else
    return 0;
  endswitch;
end;

-- Shared request slots that the arbiter holds for n requested TLPs of a queue
function SharedSlots(n: Count): Count;
begin
  if OwnSlot & n > 0 then return n - 1; endif;
  return n;
end;

function ArbiterShared(st: Station; c: Class): 0..4 * NumSlots;
var total: 0..4 * NumSlots;
begin
  total := 0;
  for p: Port do
    if StationOf(p) = st then total := total + SharedSlots(arbiterPending[p][c]); endif;
  end;
  return total;
end;

procedure Advertise(p: Port; c: Class; hdr: 0..1; data: 0..1);
begin
  queues[p][c].allocatedHdr := (queues[p][c].allocatedHdr + hdr) % HdrModulus;
  queues[p][c].allocatedData := (queues[p][c].allocatedData + data) % DataModulus;
  if hdr + data > 0 then
    partner[p][c].updateHdr := queues[p][c].allocatedHdr;
    partner[p][c].updateData := queues[p][c].allocatedData;
  endif;
end;

-- Every decision compares counters only as differences, so we shift each
-- queue's counters to put its received count at zero, and the posted counters
-- to put the grant count at zero. This removes states that differ only in the
-- counters' absolute values. The mark phase is kept, since marks fall at
-- fixed grant counts.
procedure Normalize();
var hdr: HdrCounter;
    data: DataCounter;
    grants: Stamp;
begin
  for p: Port do
    for c: Class do
      hdr := queues[p][c].receivedHdr;
      data := queues[p][c].receivedData;
      queues[p][c].receivedHdr := 0;
      queues[p][c].receivedData := 0;
      queues[p][c].allocatedHdr := HdrDistance(queues[p][c].allocatedHdr, hdr);
      queues[p][c].allocatedData := DataDistance(queues[p][c].allocatedData, data);
      partner[p][c].consumedHdr := HdrDistance(partner[p][c].consumedHdr, hdr);
      partner[p][c].consumedData := DataDistance(partner[p][c].consumedData, data);
      partner[p][c].limitHdr := HdrDistance(partner[p][c].limitHdr, hdr);
      partner[p][c].limitData := DataDistance(partner[p][c].limitData, data);
      if !isundefined(partner[p][c].updateHdr) then
        partner[p][c].updateHdr := HdrDistance(partner[p][c].updateHdr, hdr);
        partner[p][c].updateData := DataDistance(partner[p][c].updateData, data);
      endif;
    end;

    grants := postedGrants[p];
    postedGrants[p] := 0;
    postedArrivals[p] := (postedArrivals[p] + StampModulus - grants) % StampModulus;
    for s: Slot do
      if !isundefined(tlps[s].stamp) then
        if tlps[s].port = p then
          tlps[s].stamp := (tlps[s].stamp + StampModulus - grants) % StampModulus;
        endif;
      endif;
    end;
  end;
end;

-- The block takes a TLP at its end of TLP: credit check, storage, ordering
-- stamp, enqueue and the pool borrow, in one step
procedure Arrive(p: Port; c: Class; d: 0..1; ro: boolean; ido: boolean; id: Id);
var slot: Slot;
    found: boolean;
    pass: boolean;
    st: Station;
begin
  partner[p][c].consumedHdr := (partner[p][c].consumedHdr + 1) % HdrModulus;
  partner[p][c].consumedData := (partner[p][c].consumedData + d) % DataModulus;

  -- credit check
  assert HdrDistance(queues[p][c].allocatedHdr, queues[p][c].receivedHdr) >= 1
       & DataDistance(queues[p][c].allocatedData, queues[p][c].receivedData) >= d
    "TLP sent within credits fails the block's credit check";
  queues[p][c].receivedHdr := (queues[p][c].receivedHdr + 1) % HdrModulus;
  queues[p][c].receivedData := (queues[p][c].receivedData + d) % DataModulus;

  -- storage
  found := false;
  for s: Slot do
    if !found & tlps[s].phase = Idle then
      slot := s;
      found := true;
    endif;
  end;
  assert found "TLP sent within credits finds no free buffer space";

  tlps[slot].phase := Stored;
  tlps[slot].port := p;
  tlps[slot].class := c;
  tlps[slot].data := d;
  tlps[slot].ro := ro;
  tlps[slot].ido := ido;
  if c = 0 | ido then tlps[slot].id := id; endif;

  -- reference ordering: the older posted TLPs this one must follow
  for s: Slot do
    tlps[slot].ahead[s] := false;
    if c != 0 & s != slot & tlps[s].phase != Idle then
      if tlps[s].port = p & tlps[s].class = 0 & !(c = 2 & ro) & !(ido & tlps[s].id != id) then
        tlps[slot].ahead[s] := true;
      endif;
    endif;
  end;

  -- stamp and posted counters
  if c = 0 then
    if postedWaiting[p] = 0 then
      idoId[p] := id;
      idoMixed[p] := false;
    elsif idoId[p] != id then
      idoMixed[p] := true;
    endif;
    postedArrivals[p] := (postedArrivals[p] + 1) % StampModulus;
    postedWaiting[p] := postedWaiting[p] + 1;
  else
    pass := (c = 2 & ro) | (ido & (postedWaiting[p] = 0 | (!idoMixed[p] & idoId[p] != id)));
    if pass then
      tlps[slot].stamp := postedGrants[p];
    else
      tlps[slot].stamp := postedArrivals[p];
    endif;
    tlps[slot].waited := 0;
    if postedWaiting[p] > 0 then tlps[slot].older := postedWaiting[p]; endif;
  endif;

  queues[p][c].list[queues[p][c].count] := slot;
  queues[p][c].count := queues[p][c].count + 1;

  -- borrow from the pool, all or nothing
  st := StationOf(p);
  if PoolHdrUsed(st) + 1 <= PoolHdr
   & PoolDataUsed(st) + d <= PoolData
   & ResHdrOf(c) + queues[p][c].borrowedHdr + 1 <= HdrCap(c)
   & ResData(c) + queues[p][c].borrowedData + d <= QueueDataCap
   & Committed(st) + 7 + d <= CommitLimit then
    queues[p][c].borrowedHdr := queues[p][c].borrowedHdr + 1;
    queues[p][c].borrowedData := queues[p][c].borrowedData + d;
    Advertise(p, c, 1, d);
  endif;
end;

-- The last cell has been sent and freed
procedure Depart(slot: Slot);
var p: Port;
    c: Class;
    d: 0..1;
    repayHdr: 0..1;
    repayData: 0..1;
begin
  p := tlps[slot].port;
  c := tlps[slot].class;
  d := tlps[slot].data;

  for s: Slot do
    assert !tlps[slot].ahead[s] "TLP leaves ahead of an older posted TLP it must follow";
  end;

  -- repay the pool first, advertise the rest
  repayHdr := queues[p][c].borrowedHdr > 0 ? 1 : 0;
  repayData := queues[p][c].borrowedData >= d ? d : 0;
  queues[p][c].borrowedHdr := queues[p][c].borrowedHdr - repayHdr;
  queues[p][c].borrowedData := queues[p][c].borrowedData - repayData;
  Advertise(p, c, 1 - repayHdr, d - repayData);

  for s: Slot do
    if tlps[s].phase != Idle then tlps[s].ahead[slot] := false; endif;
  end;
  undefine tlps[slot];
  tlps[slot].phase := Idle;
end;

-- The block dequeues the oldest requested TLP of a queue on its grant
procedure Dequeue(p: Port; c: Class);
var slot: Slot;
    d: 0..1;
    id: Id;
    st: Station;
begin
  assert queues[p][c].count > 0 "grant for a queue with no TLP";
  slot := queues[p][c].list[0];
  assert tlps[slot].phase = Requested "grant for a queue with no requested TLP";

  for i: Position do
    if i + 1 < queues[p][c].count then
      queues[p][c].list[i] := queues[p][c].list[i + 1];
    endif;
  end;
  queues[p][c].count := queues[p][c].count - 1;
  undefine queues[p][c].list[queues[p][c].count];
  tlps[slot].phase := Granted;

  -- posted grants count down the marks, and every MarkInterval of them
  -- mark the TLPs then stored in the other two queues
  if c = 0 then
    postedGrants[p] := (postedGrants[p] + 1) % StampModulus;
    postedWaiting[p] := postedWaiting[p] - 1;
    if postedWaiting[p] = 0 then
      undefine idoId[p];
      idoMixed[p] := false;
    endif;
    for s: Slot do
      if tlps[s].phase = Stored | tlps[s].phase = Eligible then
        if tlps[s].port = p & tlps[s].class != 0 then
          if !isundefined(tlps[s].waited) then
            if tlps[s].waited < HoldBound then tlps[s].waited := tlps[s].waited + 1; endif;
          endif;
          if !isundefined(tlps[s].older) then
            if tlps[s].older = 1 then
              undefine tlps[s].older;
            else
              tlps[s].older := tlps[s].older - 1;
            endif;
          endif;
          if !isundefined(tlps[s].mark) then
            if tlps[s].mark > 0 then tlps[s].mark := tlps[s].mark - 1; endif;
          endif;

          -- A TLP that skips the stamp test needs neither its stamp nor the check count.
          if !isundefined(tlps[s].mark) then
            if tlps[s].mark = 0 then
              undefine tlps[s].stamp;
              undefine tlps[s].waited;
            endif;
          endif;
        endif;
      endif;
    end;
    markPhase[p] := (markPhase[p] + 1) % MarkInterval;
    if MarkStored & markPhase[p] = 0 then
      for s: Slot do
        if tlps[s].phase = Stored | tlps[s].phase = Eligible then
          if tlps[s].port = p & tlps[s].class != 0 & isundefined(tlps[s].mark) then
            tlps[s].mark := SkipAfter;
          endif;
        endif;
      end;
    endif;
  endif;

  -- An end point takes the TLP from the egress. Over the link, the egress
  -- sends it into the other station at once, since the grant waited for
  -- credits there.
  if Forwarded(p) then
    d := tlps[slot].data;
    id := tlps[slot].id;
    Depart(slot);
    Arrive(NextHop(p), c, d, false, false, id);
  else
    st := StationOf(p);
    egress[st][egressCount[st]] := slot;
    egressCount[st] := egressCount[st] + 1;
  endif;
end;

-- Link partner sends a TLP

ruleset p: Port; c: Class; d: 0..1; ro: boolean; ido: boolean; id: Id do
  rule "partner sends a TLP"
    !Linked(p)
    & Sent(c)
    & d = (c = 1 ? 0 : 1)
    & (ro -> (c = 2 & !ido))
    & (ido -> c != 0)
    & PartnerMaySend(p, c, d)
    & InFlight() < MaxInFlight
  ==>
  begin
    Arrive(p, c, d, ro, ido, id);
    Normalize();
  end;
end;

-- Link entries stored, oldest first within a queue

ruleset p: Port; c: Class; i: Position do
  rule "TLP becomes eligible"
    i < queues[p][c].count
    & tlps[queues[p][c].list[i]].phase = Stored
    & (i = 0 | tlps[queues[p][c].list[i = 0 ? 0 : i - 1]].phase != Stored)
  ==>
  begin
    tlps[queues[p][c].list[i]].phase := Eligible;
    Normalize();
  end;
end;

-- Requester: a queue with no requested and ungranted TLP uses its own slot

ruleset p: Port; c: Class do
  rule "request issued"
    Cursor(p, c) < queues[p][c].count
    & tlps[queues[p][c].list[Cursor(p, c)]].phase = Eligible
    & !Held(queues[p][c].list[Cursor(p, c)])
    & ((OwnSlot & Cursor(p, c) = 0) | requestCredits[StationOf(p)][c] > 0)
  ==>
  var slot: Slot;
      st: Station;
  begin
    slot := queues[p][c].list[Cursor(p, c)];
    st := StationOf(p);
    if !(OwnSlot & Cursor(p, c) = 0) then
      requestCredits[st][c] := requestCredits[st][c] - 1;
      assert arbiterOwed[st][c] < ReqCredits "arbiter receives a request beyond the request credits";
      arbiterOwed[st][c] := arbiterOwed[st][c] + 1;
    endif;
    tlps[slot].phase := Requested;
    undefine tlps[slot].stamp;
    undefine tlps[slot].mark;
    undefine tlps[slot].waited;
    undefine tlps[slot].older;
    arbiterPending[p][c] := arbiterPending[p][c] + 1;
    Normalize();
  end;
end;

-- Arbiter grants, toward the link only with credits of the other station.
-- With another request of the queue left, that one takes the queue's own
-- slot and the shared slot comes back as a credit.

ruleset p: Port; c: Class do
  rule "arbiter grants"
    arbiterPending[p][c] > 0
    & !(NpGrantsWithheld & c = 1)
    & (Forwarded(p) -> PartnerMaySend(NextHop(p), c, tlps[queues[p][c].list[0]].data))
  ==>
  var st: Station;
  begin
    st := StationOf(p);
    if CreditWithGrant & (!OwnSlot | arbiterPending[p][c] > 1) then
      arbiterOwed[st][c] := arbiterOwed[st][c] - 1;
      requestCredits[st][c] := requestCredits[st][c] + 1;
    endif;
    arbiterPending[p][c] := arbiterPending[p][c] - 1;
    if GrantSeenLater then
      grantsOnTheWay[p][c] := grantsOnTheWay[p][c] + 1;
    else
      Dequeue(p, c);
    endif;
    Normalize();
  end;

  rule "block takes a grant"
    grantsOnTheWay[p][c] > 0
  ==>
  begin
    grantsOnTheWay[p][c] := grantsOnTheWay[p][c] - 1;
    Dequeue(p, c);
    Normalize();
  end;
end;

ruleset st: Station; c: Class do
  rule "arbiter returns a request credit"
    !CreditWithGrant & arbiterOwed[st][c] > 0 & !(NpGrantsWithheld & c = 1)
  ==>
  begin
    arbiterOwed[st][c] := arbiterOwed[st][c] - 1;
    assert requestCredits[st][c] < ReqCredits "request credit returned beyond the reset value";
    requestCredits[st][c] := requestCredits[st][c] + 1;
    Normalize();
  end;
end;

-- Egress sends the oldest granted TLP to an end point and frees it

ruleset st: Station do
  rule "TLP departs"
    egressCount[st] > 0
  ==>
  var slot: Slot;
  begin
    slot := egress[st][0];
    for i: Position do
      if i + 1 < egressCount[st] then egress[st][i] := egress[st][i + 1]; endif;
    end;
    egressCount[st] := egressCount[st] - 1;
    undefine egress[st][egressCount[st]];
    Depart(slot);
    Normalize();
  end;
end;

-- UpdateFC carries cumulative counters, so a newer one may overwrite an older

ruleset p: Port; c: Class do
  rule "partner takes UpdateFC"
    !isundefined(partner[p][c].updateHdr)
  ==>
  begin
    assert HdrDistance(partner[p][c].updateHdr, partner[p][c].limitHdr) <= HdrModulus / 2
         & DataDistance(partner[p][c].updateData, partner[p][c].limitData) <= DataModulus / 2
      "UpdateFC moves the partner's limit backwards";
    partner[p][c].limitHdr := partner[p][c].updateHdr;
    partner[p][c].limitData := partner[p][c].updateData;
    undefine partner[p][c].updateHdr;
    undefine partner[p][c].updateData;
    Normalize();
  end;
end;

-- Port enable: every queue advertises its reservation

startstate
begin
  for s: Slot do
    undefine tlps[s];
    tlps[s].phase := Idle;
  end;
  for p: Port do
    for c: Class do
      undefine queues[p][c].list;
      queues[p][c].count := 0;
      queues[p][c].borrowedHdr := 0;
      queues[p][c].borrowedData := 0;
      queues[p][c].allocatedHdr := ResHdrOf(c) % HdrModulus;
      queues[p][c].allocatedData := ResData(c) % DataModulus;
      queues[p][c].receivedHdr := 0;
      queues[p][c].receivedData := 0;
      partner[p][c].limitHdr := 0;
      partner[p][c].limitData := 0;
      partner[p][c].consumedHdr := 0;
      partner[p][c].consumedData := 0;
      undefine partner[p][c].updateHdr;
      undefine partner[p][c].updateData;
      if ResHdrOf(c) + ResData(c) > 0 then
        partner[p][c].updateHdr := queues[p][c].allocatedHdr;
        partner[p][c].updateData := queues[p][c].allocatedData;
      endif;
      arbiterPending[p][c] := 0;
      grantsOnTheWay[p][c] := 0;
    end;
    postedArrivals[p] := 0;
    postedGrants[p] := 0;
    postedWaiting[p] := 0;
    markPhase[p] := 0;
    undefine idoId[p];
    idoMixed[p] := false;
  end;
  for st: Station do
    undefine egress[st];
    egressCount[st] := 0;
    for c: Class do
      requestCredits[st][c] := ReqCredits;
      arbiterOwed[st][c] := 0;
    end;
  end;
end;

-- Ownership

invariant "every stored TLP is in exactly one list, a free slot in none"
  forall s: Slot do
    tlps[s].phase = Idle ? Occurrences(s) = 0 : Occurrences(s) = 1
  end;

invariant "queue lists hold their own port and class, oldest first, egress only granted TLPs"
  (forall p: Port do
     forall c: Class do
       forall i: Position do
         i < queues[p][c].count ->
           (tlps[queues[p][c].list[i]].port = p
            & tlps[queues[p][c].list[i]].class = c
            & tlps[queues[p][c].list[i]].phase != Idle
            & tlps[queues[p][c].list[i]].phase != Granted
            & (i = 0 | PhaseRank(tlps[queues[p][c].list[i = 0 ? 0 : i - 1]].phase)
                       >= PhaseRank(tlps[queues[p][c].list[i]].phase)))
       end
     end
   end)
  & (forall st: Station do
       forall i: Position do
         i < egressCount[st] -> tlps[egress[st][i]].phase = Granted
       end
     end);

-- Credits

invariant "partner's available credits within the PCIe field rule and within the block's"
  forall p: Port do
    forall c: Class do
      HdrDistance(partner[p][c].limitHdr, partner[p][c].consumedHdr) <= HdrModulus / 2
      & DataDistance(partner[p][c].limitData, partner[p][c].consumedData) <= DataModulus / 2
      & HdrDistance(partner[p][c].limitHdr, partner[p][c].consumedHdr)
        <= HdrDistance(queues[p][c].allocatedHdr, queues[p][c].receivedHdr)
      & DataDistance(partner[p][c].limitData, partner[p][c].consumedData)
        <= DataDistance(queues[p][c].allocatedData, queues[p][c].receivedData)
    end
  end;

invariant "advertised and stored credits equal reservation plus borrowed"
  forall p: Port do
    forall c: Class do
      HdrDistance(queues[p][c].allocatedHdr, queues[p][c].receivedHdr) + StoredHdr(p, c)
        = ResHdrOf(c) + queues[p][c].borrowedHdr
      & DataDistance(queues[p][c].allocatedData, queues[p][c].receivedData) + StoredData(p, c)
        = ResData(c) + queues[p][c].borrowedData
    end
  end;

invariant "pool, queue caps and committed space within their limits"
  (forall st: Station do
     PoolHdrUsed(st) <= PoolHdr
     & PoolDataUsed(st) <= PoolData
     & Committed(st) <= CommitLimit
   end)
  & (forall p: Port do
       forall c: Class do
         ResHdrOf(c) + queues[p][c].borrowedHdr <= HdrCap(c)
         & ResData(c) + queues[p][c].borrowedData <= QueueDataCap
       end
     end);

invariant "reservations and pools fit the buffer"
  HdrCommitted() <= NumSlots;

-- Counters

invariant "partner consumed equals block received"
  forall p: Port do
    forall c: Class do
      partner[p][c].consumedHdr = queues[p][c].receivedHdr
      & partner[p][c].consumedData = queues[p][c].receivedData
    end
  end;

invariant "posted counters agree with the stored posted TLPs"
  forall p: Port do
    (postedArrivals[p] + StampModulus - postedGrants[p]) % StampModulus = postedWaiting[p] % StampModulus
    & postedWaiting[p] = PostedUngranted(p)
  end;

invariant "IDO tracking covers every ungranted posted TLP"
  forall s: Slot do
    (tlps[s].phase != Idle & tlps[s].phase != Granted & tlps[s].class = 0)
      -> (idoMixed[tlps[s].port] | tlps[s].id = idoId[tlps[s].port])
  end;

invariant "request credits, arbiter queue and requested TLPs agree"
  (forall st: Station do
     forall c: Class do
       requestCredits[st][c] + arbiterOwed[st][c] = ReqCredits
     end
   end)
  & (forall p: Port do
       forall c: Class do
         arbiterPending[p][c] + grantsOnTheWay[p][c] = Cursor(p, c)
       end
     end);

invariant "arbiter holds a shared slot for every request credit taken"
  !CreditWithGrant
  | (forall st: Station do
       forall c: Class do
         arbiterOwed[st][c] = ArbiterShared(st, c)
       end
     end);

-- Order

invariant "no TLP is held once HoldBound posted grants have passed it"
  forall s: Slot do
    ((tlps[s].phase = Stored | tlps[s].phase = Eligible) & tlps[s].class != 0)
      -> (isundefined(tlps[s].waited) | tlps[s].waited < HoldBound | !Held(s))
  end;

invariant "a TLP is held only while an older posted TLP waits"
  forall s: Slot do
    ((tlps[s].phase = Stored | tlps[s].phase = Eligible) & tlps[s].class != 0 & Held(s))
      -> !isundefined(tlps[s].older)
  end;

-- Progress

liveness "buffer drains and every credit comes back"
  NpGrantsWithheld
  | ((forall st: Station do
        egressCount[st] = 0
        & forall c: Class do requestCredits[st][c] = ReqCredits end
      end)
     & forall p: Port do
         forall c: Class do
           queues[p][c].count = 0
           & queues[p][c].borrowedHdr = 0
           & queues[p][c].borrowedData = 0
           & isundefined(partner[p][c].updateHdr)
           & partner[p][c].limitHdr = queues[p][c].allocatedHdr
           & partner[p][c].limitData = queues[p][c].allocatedData
         end
       end);

liveness "the partner can come to send a TLP of every class"
  forall p: Port do
    forall c: Class do
      !Sent(c) | (NpGrantsWithheld & c = 1) | PartnerMaySend(p, c, c = 1 ? 0 : 1)
    end
  end;

liveness "posted TLPs and completions drain while non-posted grants are withheld"
  forall s: Slot do
    tlps[s].phase = Idle | tlps[s].class = 1
  end;
