-- Bowfell-IQM messages: link partner, block and arbiter for one port and VC

const
  NumSlots: 4;
  MaxInFlight: 3;
  ResHdr: 1;
  ResDataPosted: 1;
  ResDataCompletion: 1;
  PoolHdr: 2;
  PoolData: 1;
  QueueHdrCap: 2;
  QueueDataCap: 2;
  CommitLimit: 31;
  HdrModulus: 4;
  DataModulus: 4;
  StampModulus: 4;
  ReqCredits: 2;

  -- The arbiter may return a request credit at any time after the request.
  -- We tie the return to the grant in the three-TLP run to keep it within
  -- a few minutes, and check independent returns with two TLPs.
  CreditWithGrant: true;

  -- Arbiter that never grants non-posted requests nor returns their
  -- credits, to show that posted TLPs and completions still drain.
  NpGrantsWithheld: false;

type
  Slot: scalarset(NumSlots);
  Id: scalarset(2);
  Position: 0..NumSlots-1;
  Count: 0..NumSlots;
  Class: 0..2;
  HdrCounter: 0..HdrModulus-1;
  DataCounter: 0..DataModulus-1;
  Stamp: 0..StampModulus-1;
  Phase: enum {Idle, Stored, Eligible, Requested, Granted};

  Tlp: record
    phase: Phase;
    class: Class;
    data: 0..1;
    ro: boolean;
    ido: boolean;
    id: Id;
    stamp: Stamp;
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
  queues: array[Class] of Queue;
  partner: array[Class] of Partner;
  egress: array[Position] of Slot;
  egressCount: Count;

  postedArrivals: Stamp;
  postedGrants: Stamp;
  postedWaiting: Count;
  idoId: Id;
  idoMixed: boolean;

  requestCredits: array[Class] of 0..ReqCredits;
  arbiterPending: array[Class] of Count;
  arbiterOwed: array[Class] of 0..ReqCredits;

-- Credit arithmetic

function ResData(c: Class): 0..1;
begin
  if c = 0 then return ResDataPosted; endif;
  if c = 2 then return ResDataCompletion; endif;
  return 0;
end;

function HdrDistance(a: HdrCounter; b: HdrCounter): HdrCounter;
begin
  return (a + HdrModulus - b) % HdrModulus;
end;

function DataDistance(a: DataCounter; b: DataCounter): DataCounter;
begin
  return (a + DataModulus - b) % DataModulus;
end;

function PoolHdrUsed(): 0..3 * PoolHdr;
var total: 0..3 * PoolHdr;
begin
  total := 0;
  for c: Class do total := total + queues[c].borrowedHdr; end;
  return total;
end;

function PoolDataUsed(): 0..3 * PoolData;
var total: 0..3 * PoolData;
begin
  total := 0;
  for c: Class do total := total + queues[c].borrowedData; end;
  return total;
end;

-- Quarter cells, 7 per header credit and 1 per data credit
function Committed(): 0..100;
var total: 0..100;
begin
  total := 0;
  for c: Class do
    total := total + 7 * (ResHdr + queues[c].borrowedHdr) + ResData(c) + queues[c].borrowedData;
  end;
  return total;
end;

function StoredHdr(c: Class): Count;
var total: Count;
begin
  total := 0;
  for s: Slot do
    if tlps[s].phase != Idle then
      if tlps[s].class = c then total := total + 1; endif;
    endif;
  end;
  return total;
end;

function StoredData(c: Class): 0..NumSlots;
var total: 0..NumSlots;
begin
  total := 0;
  for s: Slot do
    if tlps[s].phase != Idle then
      if tlps[s].class = c then total := total + tlps[s].data; endif;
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
function PartnerMaySend(c: Class; d: 0..1): boolean;
begin
  return HdrDistance(partner[c].limitHdr, (partner[c].consumedHdr + 1) % HdrModulus) <= HdrModulus / 2
       & DataDistance(partner[c].limitData, (partner[c].consumedData + d) % DataModulus) <= DataModulus / 2;
end;

-- Ordering

function PostedUngranted(): Count;
var total: Count;
begin
  total := 0;
  for s: Slot do
    if tlps[s].phase != Idle & tlps[s].phase != Granted then
      if tlps[s].class = 0 then total := total + 1; endif;
    endif;
  end;
  return total;
end;

function Held(s: Slot): boolean;
var distance: Stamp;
begin
  if tlps[s].class = 0 then return false; endif;
  distance := (tlps[s].stamp + StampModulus - postedGrants) % StampModulus;
  return distance >= 1 & distance <= postedWaiting;
end;

-- Queue lists

function Cursor(c: Class): Count;
var position: Count;
begin
  position := 0;
  while position < queues[c].count do
    if tlps[queues[c].list[position]].phase != Requested then return position; endif;
    position := position + 1;
  end;
  return position;
end;

function Occurrences(s: Slot): 0..2 * NumSlots;
var total: 0..2 * NumSlots;
begin
  total := 0;
  for c: Class do
    for i: Position do
      if i < queues[c].count then
        if queues[c].list[i] = s then total := total + 1; endif;
      endif;
    end;
  end;
  for i: Position do
    if i < egressCount then
      if egress[i] = s then total := total + 1; endif;
    endif;
  end;
  return total;
end;

function PhaseRank(p: Phase): 0..5;
begin
  switch p
    case Stored: return 1;
    case Eligible: return 2;
    case Requested: return 3;
  else
    return 0;
  endswitch;
end;

procedure Advertise(c: Class; hdr: 0..1; data: 0..1);
begin
  queues[c].allocatedHdr := (queues[c].allocatedHdr + hdr) % HdrModulus;
  queues[c].allocatedData := (queues[c].allocatedData + data) % DataModulus;
  if hdr + data > 0 then
    partner[c].updateHdr := queues[c].allocatedHdr;
    partner[c].updateData := queues[c].allocatedData;
  endif;
end;

-- Every decision compares counters only as differences, so we shift each
-- queue's counters to put its received count at zero, and the posted counters
-- to put the grant count at zero. This removes states that differ only in the
-- counters' absolute values.
procedure Normalize();
var hdr: HdrCounter;
    data: DataCounter;
    grants: Stamp;
begin
  for c: Class do
    hdr := queues[c].receivedHdr;
    data := queues[c].receivedData;
    queues[c].receivedHdr := 0;
    queues[c].receivedData := 0;
    queues[c].allocatedHdr := HdrDistance(queues[c].allocatedHdr, hdr);
    queues[c].allocatedData := DataDistance(queues[c].allocatedData, data);
    partner[c].consumedHdr := HdrDistance(partner[c].consumedHdr, hdr);
    partner[c].consumedData := DataDistance(partner[c].consumedData, data);
    partner[c].limitHdr := HdrDistance(partner[c].limitHdr, hdr);
    partner[c].limitData := DataDistance(partner[c].limitData, data);
    if !isundefined(partner[c].updateHdr) then
      partner[c].updateHdr := HdrDistance(partner[c].updateHdr, hdr);
      partner[c].updateData := DataDistance(partner[c].updateData, data);
    endif;
  end;

  grants := postedGrants;
  postedGrants := 0;
  postedArrivals := (postedArrivals + StampModulus - grants) % StampModulus;
  for s: Slot do
    if tlps[s].phase != Idle then
      if tlps[s].class != 0 then
        tlps[s].stamp := (tlps[s].stamp + StampModulus - grants) % StampModulus;
      endif;
    endif;
  end;
end;

-- Link partner sends a TLP, the block takes it at its end of TLP

ruleset c: Class; d: 0..1; ro: boolean; ido: boolean; id: Id do
  rule "partner sends a TLP"
    d = (c = 1 ? 0 : 1)
    & (ro -> (c = 2 & !ido))
    & (ido -> c != 0)
    & PartnerMaySend(c, d)
    & InFlight() < MaxInFlight
  ==>
  var slot: Slot;
      found: boolean;
      pass: boolean;
  begin
    partner[c].consumedHdr := (partner[c].consumedHdr + 1) % HdrModulus;
    partner[c].consumedData := (partner[c].consumedData + d) % DataModulus;

    -- credit check
    assert HdrDistance(queues[c].allocatedHdr, queues[c].receivedHdr) >= 1
         & DataDistance(queues[c].allocatedData, queues[c].receivedData) >= d
      "TLP sent within credits fails the block's credit check";
    queues[c].receivedHdr := (queues[c].receivedHdr + 1) % HdrModulus;
    queues[c].receivedData := (queues[c].receivedData + d) % DataModulus;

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
    tlps[slot].class := c;
    tlps[slot].data := d;
    tlps[slot].ro := ro;
    tlps[slot].ido := ido;
    if c = 0 | ido then tlps[slot].id := id; endif;

    -- reference ordering: the older posted TLPs this one must follow
    for s: Slot do
      tlps[slot].ahead[s] := false;
      if c != 0 & s != slot & tlps[s].phase != Idle then
        if tlps[s].class = 0 & !(c = 2 & ro) & !(ido & tlps[s].id != id) then
          tlps[slot].ahead[s] := true;
        endif;
      endif;
    end;

    -- stamp and posted counters
    if c = 0 then
      if postedWaiting = 0 then
        idoId := id;
        idoMixed := false;
      elsif idoId != id then
        idoMixed := true;
      endif;
      postedArrivals := (postedArrivals + 1) % StampModulus;
      postedWaiting := postedWaiting + 1;
    else
      pass := (c = 2 & ro) | (ido & (postedWaiting = 0 | (!idoMixed & idoId != id)));
      if pass then
        tlps[slot].stamp := postedGrants;
      else
        tlps[slot].stamp := postedArrivals;
      endif;
    endif;

    queues[c].list[queues[c].count] := slot;
    queues[c].count := queues[c].count + 1;

    -- borrow from the pool, all or nothing
    if PoolHdrUsed() + 1 <= PoolHdr
     & PoolDataUsed() + d <= PoolData
     & ResHdr + queues[c].borrowedHdr + 1 <= QueueHdrCap
     & ResData(c) + queues[c].borrowedData + d <= QueueDataCap
     & Committed() + 7 + d <= CommitLimit then
      queues[c].borrowedHdr := queues[c].borrowedHdr + 1;
      queues[c].borrowedData := queues[c].borrowedData + d;
      Advertise(c, 1, d);
    endif;
    Normalize();
  end;
end;

-- Link entries stored, oldest first within a queue

ruleset c: Class; i: Position do
  rule "TLP becomes eligible"
    i < queues[c].count
    & tlps[queues[c].list[i]].phase = Stored
    & (i = 0 | tlps[queues[c].list[i = 0 ? 0 : i - 1]].phase != Stored)
  ==>
  begin
    tlps[queues[c].list[i]].phase := Eligible;
    Normalize();
  end;
end;

-- Requester

ruleset c: Class do
  rule "request issued"
    Cursor(c) < queues[c].count
    & tlps[queues[c].list[Cursor(c)]].phase = Eligible
    & !Held(queues[c].list[Cursor(c)])
    & requestCredits[c] > 0
  ==>
  begin
    tlps[queues[c].list[Cursor(c)]].phase := Requested;
    requestCredits[c] := requestCredits[c] - 1;
    assert arbiterOwed[c] < ReqCredits "arbiter receives a request beyond the request credits";
    arbiterPending[c] := arbiterPending[c] + 1;
    arbiterOwed[c] := arbiterOwed[c] + 1;
    Normalize();
  end;
end;

-- Arbiter grants, and the block dequeues on grant

ruleset c: Class do
  rule "arbiter grants"
    arbiterPending[c] > 0 & !(NpGrantsWithheld & c = 1)
  ==>
  var slot: Slot;
  begin
    arbiterPending[c] := arbiterPending[c] - 1;
    if CreditWithGrant then
      arbiterOwed[c] := arbiterOwed[c] - 1;
      requestCredits[c] := requestCredits[c] + 1;
    endif;

    assert queues[c].count > 0 "grant for a queue with no TLP";
    slot := queues[c].list[0];
    assert tlps[slot].phase = Requested "grant for a queue with no requested TLP";

    for i: Position do
      if i + 1 < queues[c].count then
        queues[c].list[i] := queues[c].list[i + 1];
      endif;
    end;
    queues[c].count := queues[c].count - 1;
    undefine queues[c].list[queues[c].count];

    tlps[slot].phase := Granted;
    egress[egressCount] := slot;
    egressCount := egressCount + 1;

    if c = 0 then
      postedGrants := (postedGrants + 1) % StampModulus;
      postedWaiting := postedWaiting - 1;
      if postedWaiting = 0 then
        undefine idoId;
        idoMixed := false;
      endif;
    endif;
    Normalize();
  end;

  rule "arbiter returns a request credit"
    !CreditWithGrant & arbiterOwed[c] > 0 & !(NpGrantsWithheld & c = 1)
  ==>
  begin
    arbiterOwed[c] := arbiterOwed[c] - 1;
    assert requestCredits[c] < ReqCredits "request credit returned beyond the reset value";
    requestCredits[c] := requestCredits[c] + 1;
    Normalize();
  end;
end;

-- Egress sends the oldest granted TLP and frees it

rule "TLP departs"
  egressCount > 0
==>
var slot: Slot;
    c: Class;
    d: 0..1;
    repayHdr: 0..1;
    repayData: 0..1;
begin
  slot := egress[0];
  c := tlps[slot].class;
  d := tlps[slot].data;

  for s: Slot do
    assert !tlps[slot].ahead[s] "TLP leaves ahead of an older posted TLP it must follow";
  end;

  for i: Position do
    if i + 1 < egressCount then egress[i] := egress[i + 1]; endif;
  end;
  egressCount := egressCount - 1;
  undefine egress[egressCount];

  -- repay the pool first, advertise the rest
  repayHdr := queues[c].borrowedHdr > 0 ? 1 : 0;
  repayData := queues[c].borrowedData >= d ? d : 0;
  queues[c].borrowedHdr := queues[c].borrowedHdr - repayHdr;
  queues[c].borrowedData := queues[c].borrowedData - repayData;
  Advertise(c, 1 - repayHdr, d - repayData);

  for s: Slot do
    if tlps[s].phase != Idle then tlps[s].ahead[slot] := false; endif;
  end;
  undefine tlps[slot];
  tlps[slot].phase := Idle;
  Normalize();
end;

-- UpdateFC carries cumulative counters, so a newer one may overwrite an older

ruleset c: Class do
  rule "partner takes UpdateFC"
    !isundefined(partner[c].updateHdr)
  ==>
  begin
    assert HdrDistance(partner[c].updateHdr, partner[c].limitHdr) <= HdrModulus / 2
         & DataDistance(partner[c].updateData, partner[c].limitData) <= DataModulus / 2
      "UpdateFC moves the partner's limit backwards";
    partner[c].limitHdr := partner[c].updateHdr;
    partner[c].limitData := partner[c].updateData;
    undefine partner[c].updateHdr;
    undefine partner[c].updateData;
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
  for c: Class do
    undefine queues[c].list;
    queues[c].count := 0;
    queues[c].borrowedHdr := 0;
    queues[c].borrowedData := 0;
    queues[c].allocatedHdr := ResHdr % HdrModulus;
    queues[c].allocatedData := ResData(c) % DataModulus;
    queues[c].receivedHdr := 0;
    queues[c].receivedData := 0;
    partner[c].limitHdr := 0;
    partner[c].limitData := 0;
    partner[c].consumedHdr := 0;
    partner[c].consumedData := 0;
    partner[c].updateHdr := queues[c].allocatedHdr;
    partner[c].updateData := queues[c].allocatedData;
    requestCredits[c] := ReqCredits;
    arbiterPending[c] := 0;
    arbiterOwed[c] := 0;
  end;
  undefine egress;
  egressCount := 0;
  postedArrivals := 0;
  postedGrants := 0;
  postedWaiting := 0;
  undefine idoId;
  idoMixed := false;
end;

-- Ownership

invariant "every stored TLP is in exactly one list, a free slot in none"
  forall s: Slot do
    tlps[s].phase = Idle ? Occurrences(s) = 0 : Occurrences(s) = 1
  end;

invariant "queue lists hold their own class, oldest first, egress only granted TLPs"
  (forall c: Class do
     forall i: Position do
       i < queues[c].count ->
         (tlps[queues[c].list[i]].class = c
          & tlps[queues[c].list[i]].phase != Idle
          & tlps[queues[c].list[i]].phase != Granted
          & (i = 0 | PhaseRank(tlps[queues[c].list[i = 0 ? 0 : i - 1]].phase)
                     >= PhaseRank(tlps[queues[c].list[i]].phase)))
     end
   end)
  & (forall i: Position do
       i < egressCount -> tlps[egress[i]].phase = Granted
     end);

-- Credits

invariant "partner's available credits within the PCIe field rule and within the block's"
  forall c: Class do
    HdrDistance(partner[c].limitHdr, partner[c].consumedHdr) <= HdrModulus / 2
    & DataDistance(partner[c].limitData, partner[c].consumedData) <= DataModulus / 2
    & HdrDistance(partner[c].limitHdr, partner[c].consumedHdr)
      <= HdrDistance(queues[c].allocatedHdr, queues[c].receivedHdr)
    & DataDistance(partner[c].limitData, partner[c].consumedData)
      <= DataDistance(queues[c].allocatedData, queues[c].receivedData)
  end;

invariant "advertised and stored credits equal reservation plus borrowed"
  forall c: Class do
    HdrDistance(queues[c].allocatedHdr, queues[c].receivedHdr) + StoredHdr(c)
      = ResHdr + queues[c].borrowedHdr
    & DataDistance(queues[c].allocatedData, queues[c].receivedData) + StoredData(c)
      = ResData(c) + queues[c].borrowedData
  end;

invariant "pool, queue caps and committed space within their limits"
  PoolHdrUsed() <= PoolHdr
  & 3 * ResHdr + PoolHdrUsed() <= NumSlots
  & PoolDataUsed() <= PoolData
  & Committed() <= CommitLimit
  & (forall c: Class do
       ResHdr + queues[c].borrowedHdr <= QueueHdrCap
       & ResData(c) + queues[c].borrowedData <= QueueDataCap
     end);

-- Counters

invariant "partner consumed equals block received"
  forall c: Class do
    partner[c].consumedHdr = queues[c].receivedHdr
    & partner[c].consumedData = queues[c].receivedData
  end;

invariant "posted counters agree with the stored posted TLPs"
  (postedArrivals + StampModulus - postedGrants) % StampModulus = postedWaiting % StampModulus
  & postedWaiting = PostedUngranted();

invariant "IDO tracking covers every ungranted posted TLP"
  forall s: Slot do
    (tlps[s].phase != Idle & tlps[s].phase != Granted & !idoMixed)
      -> (tlps[s].class = 0 -> tlps[s].id = idoId)
  end;

invariant "request credits, arbiter queue and requested TLPs agree"
  forall c: Class do
    requestCredits[c] + arbiterOwed[c] = ReqCredits
    & arbiterPending[c] = Cursor(c)
  end;

-- Progress

liveness "buffer drains and every credit comes back"
  NpGrantsWithheld
  | (egressCount = 0
     & forall c: Class do
         queues[c].count = 0
         & queues[c].borrowedHdr = 0
         & queues[c].borrowedData = 0
         & isundefined(partner[c].updateHdr)
         & partner[c].limitHdr = queues[c].allocatedHdr
         & partner[c].limitData = queues[c].allocatedData
         & requestCredits[c] = ReqCredits
       end);

liveness "the partner can come to send a TLP of every class"
  forall c: Class do
    (NpGrantsWithheld & c = 1) | PartnerMaySend(c, c = 1 ? 0 : 1)
  end;

liveness "posted TLPs and completions drain while non-posted grants are withheld"
  forall s: Slot do
    tlps[s].phase = Idle | tlps[s].class = 1
  end;
