-- Bowfell-IQM pipeline: allocator, link writes, queue table, walker and chase, one rule per clock edge

const
  Banks: 2;
  CellsPerBank: 4;
  NumCells: Banks * CellsPerBank;
  NumQueues: 1;
  MaxCells: 4;
  CellLimit: 4;
  ReqCredits: 2;
  QueueDepth: 3;
  GrantDepth: 2;

  -- Rejected alternatives, set by the run script to show that the checks fire
  PickIgnoresReadBank: false;
  EligibleAtEndOfTlp: false;
  FreeLastCellAtRead: false;
  EnqueueBeforeDequeue: false;
  TwoCellFirstEntry: true;

type
  Cell: 0..NumCells-1;
  Bank: 0..Banks-1;
  Queue: 0..NumQueues-1;
  Length: 1..MaxCells;
  Index: 0..MaxCells;
  CellCount: 0..NumCells;
  Kind: enum {Middle, FirstEntry, LastEntry};
  Mode: enum {Empty, Known, WalkLast, WalkFirst};

  Descriptor: record
    queue: Queue;
    first: Cell;
    second: Cell;
    last: Cell;
    count: Length;
  end;

  -- One link macro entry. The kind and owner (first cell of the TLP the
  -- entry belongs to) are not stored in the design, they check the readers.
  Entry: record
    next: Cell;
    last: Cell;
    count: Length;
    kind: Kind;
    owner: Cell;
  end;

  -- tag is the first cell of the TLP whose eligibility waits for the write
  Write: record
    cell: Cell;
    entry: Entry;
    tag: Cell;
  end;

  QueueRow: record
    stored: CellCount;
    eligible: CellCount;
    tail: Cell;
    waiting: array[0..NumCells-1] of Cell;
    waitingCount: CellCount;
    mode: Mode;
    cursor: Descriptor;
    table: array[0..ReqCredits-1] of Descriptor;
    tableCount: 0..ReqCredits;
    heldCount: Length;
  end;

  State: record
    free: array[Cell] of boolean;
    prefetch: array[Bank] of Cell;
    owner: array[Cell] of Cell;
    index: array[Cell] of Length;
    link: array[Cell] of Entry;
    committed: CellCount;

    writes: array[0..QueueDepth-1] of Write;
    writeCount: 0..QueueDepth;

    inOpen: boolean;
    inQueue: Queue;
    inLength: Length;
    inIndex: Index;
    inFirst: Cell;
    inSecond: Cell;
    inPrevious: Cell;

    queues: array[Queue] of QueueRow;

    grants: array[0..GrantDepth-1] of Descriptor;
    grantCount: 0..GrantDepth;

    chaseValid: boolean;
    chaseDescriptor: Descriptor;
    chaseCell: Cell;
    chaseIndex: Length;

    readValid: boolean;
    readCell: Cell;
    readOwner: Cell;
    readIndex: Length;
    readLast: boolean;
    readQueue: Queue;
  end;

var
  s: State;

function BankOf(c: Cell): Bank;
begin
  return c / CellsPerBank;
end;

function Owned(): CellCount;
var total: CellCount;
begin
  total := 0;
  for c: Cell do
    if !isundefined(s.owner[c]) then total := total + 1; endif;
  end;
  return total;
end;

function Prefetched(c: Cell): boolean;
begin
  for b: Bank do
    if !isundefined(s.prefetch[b]) then
      if s.prefetch[b] = c then return true; endif;
    endif;
  end;
  return false;
end;

procedure PushWrite(var n: State; c: Cell; kind: Kind; next: Cell; last: Cell; count: Length; owner: Cell; tag: Cell);
begin
  assert n.writeCount < QueueDepth "link write queue overflows";
  n.writes[n.writeCount].cell := c;
  n.writes[n.writeCount].entry.kind := kind;
  n.writes[n.writeCount].entry.owner := owner;
  n.writes[n.writeCount].entry.next := next;
  if kind = FirstEntry then n.writes[n.writeCount].entry.last := last; endif;
  if kind = LastEntry then n.writes[n.writeCount].entry.count := count; endif;
  n.writes[n.writeCount].tag := tag;
  n.writeCount := n.writeCount + 1;
end;

-- One clock edge. start is 0 for no new TLP, else the new TLP's cells; more
-- sends the open TLP's next cell; pick is the offered bank the write takes
-- when both are usable; grant is 0 for none, else queue grant - 1; late holds
-- back eligibility, which the design may take up to 8 cycles to reach.

ruleset start: 0..MaxCells; more: boolean; queue: Queue; pick: Bank; grant: 0..NumQueues; late: boolean do
  rule "clock edge"
    !(start > 0 & more)
    & (start > 0 -> (!s.inOpen & s.committed + start <= CellLimit))
    & (more -> s.inOpen)
    & (start = 0 & !more -> queue = 0 & pick = 0)
    & (grant > 0 -> s.queues[grant - 1].tableCount > 0)
    & (late -> exists k: Queue do s.queues[k].waitingCount > 0 end)
  ==>
  var n: State;
      chaseBank: 0..Banks;
      readBank: 0..Banks;
      walked: boolean;
      requested: boolean;
      written: array[Bank] of boolean;
      usable: array[Bank] of boolean;
      w: Cell;
      q: Queue;
      i: Index;
      length: Length;
      found: boolean;
      kept: 0..QueueDepth;
      blocked: boolean;
  begin
    n := s;

    -- data read and free
    readBank := Banks;
    if s.readValid then
      readBank := BankOf(s.readCell);
      assert !isundefined(s.owner[s.readCell]) "egress reads a free cell";
      assert s.owner[s.readCell] = s.readOwner & s.index[s.readCell] = s.readIndex
        "egress cell out of order or from another TLP";
      q := s.readQueue;

      -- A last cell whose entry the walker still has to read is freed by
      -- the walker instead, since a reallocated cell gets a new entry.
      if s.readLast & !FreeLastCellAtRead
         & s.queues[q].mode = WalkLast & s.queues[q].cursor.last = s.readCell then
        n.queues[q].heldCount := s.readIndex;
      else
        n.free[s.readCell] := true;
        undefine n.owner[s.readCell];
        undefine n.index[s.readCell];
        undefine n.link[s.readCell];
        if s.readLast then n.committed := n.committed - s.readIndex; endif;
      endif;
    endif;

    -- chase and link stage
    chaseBank := Banks;
    undefine n.readCell;
    undefine n.readOwner;
    undefine n.readIndex;
    undefine n.readQueue;
    n.readValid := false;
    n.readLast := false;
    if s.chaseValid then
      n.readValid := true;
      n.readCell := s.chaseCell;
      n.readOwner := s.chaseDescriptor.first;
      n.readIndex := s.chaseIndex;
      n.readQueue := s.chaseDescriptor.queue;
      n.readLast := s.chaseIndex = s.chaseDescriptor.count;
    endif;

    if s.chaseValid & s.chaseIndex < s.chaseDescriptor.count then
      if s.chaseIndex = 1 then
        n.chaseCell := s.chaseDescriptor.second;
      elsif s.chaseIndex + 1 = s.chaseDescriptor.count then
        n.chaseCell := s.chaseDescriptor.last;
      else
        chaseBank := BankOf(s.chaseCell);
        assert !isundefined(s.link[s.chaseCell].kind) "chase reads a link entry before it is written";
        assert s.link[s.chaseCell].kind = Middle & s.link[s.chaseCell].owner = s.chaseDescriptor.first
          "chase reads a link entry of another TLP or format";
        n.chaseCell := s.link[s.chaseCell].next;
      endif;
      n.chaseIndex := s.chaseIndex + 1;
    elsif s.grantCount > 0 then
      n.chaseValid := true;
      n.chaseDescriptor := s.grants[0];
      n.chaseCell := s.grants[0].first;
      n.chaseIndex := 1;
      for j: 0..GrantDepth-1 do
        if j + 1 < s.grantCount then n.grants[j] := s.grants[j + 1]; endif;
      end;
      n.grantCount := s.grantCount - 1;
      undefine n.grants[n.grantCount];
    else
      n.chaseValid := false;
      undefine n.chaseDescriptor;
      undefine n.chaseCell;
      undefine n.chaseIndex;
    endif;

    -- walker, one link read per edge, losing to the chase on its bank
    walked := false;
    for k: Queue do
      if !walked then
        if s.queues[k].mode = WalkLast & s.queues[k].eligible > s.queues[k].tableCount then
          if BankOf(s.queues[k].cursor.last) != chaseBank then
            walked := true;
            alias e: s.link[s.queues[k].cursor.last] do
              assert !isundefined(e.kind) "walker reads a last-cell entry before it is written";
              assert e.kind = LastEntry & e.owner = s.queues[k].cursor.first
                "walker reads a last-cell entry of another TLP or format";
              if !isundefined(n.queues[k].heldCount) then
                n.free[s.queues[k].cursor.last] := true;
                undefine n.owner[s.queues[k].cursor.last];
                undefine n.index[s.queues[k].cursor.last];
                undefine n.link[s.queues[k].cursor.last];
                n.committed := n.committed - n.queues[k].heldCount;
                undefine n.queues[k].heldCount;
              endif;
              undefine n.queues[k].cursor;
              n.queues[k].cursor.queue := k;
              n.queues[k].cursor.first := e.next;
              n.queues[k].cursor.count := e.count;
              if e.count = 1 then
                n.queues[k].cursor.second := e.next;
                n.queues[k].cursor.last := e.next;
                n.queues[k].mode := Known;
              else
                n.queues[k].mode := WalkFirst;
              endif;
            end;
          endif;
        elsif s.queues[k].mode = WalkFirst then
          if BankOf(s.queues[k].cursor.first) != chaseBank then
            walked := true;
            alias e: s.link[s.queues[k].cursor.first] do
              assert !isundefined(e.kind) "walker reads a first-cell entry before it is written";
              assert e.kind = FirstEntry & e.owner = s.queues[k].cursor.first
                "walker reads a first-cell entry of another TLP or format";
              n.queues[k].cursor.second := e.next;
              n.queues[k].cursor.last := e.last;
              n.queues[k].mode := Known;
            end;
          endif;
        endif;
      endif;
    end;

    -- request, one per edge
    requested := false;
    for k: Queue do
      if !requested & s.queues[k].mode = Known
         & s.queues[k].eligible > s.queues[k].tableCount
         & s.queues[k].tableCount < ReqCredits then
        requested := true;
        n.queues[k].table[s.queues[k].tableCount] := s.queues[k].cursor;
        n.queues[k].tableCount := s.queues[k].tableCount + 1;
        n.queues[k].mode := WalkLast;
      endif;
    end;

    -- grant dequeues the oldest requested TLP
    if grant > 0 then
      q := grant - 1;
      assert n.grantCount < GrantDepth "grant FIFO overflows";
      n.grants[n.grantCount] := n.queues[q].table[0];
      n.grantCount := n.grantCount + 1;
      for j: 0..ReqCredits-1 do
        if j + 1 < n.queues[q].tableCount then n.queues[q].table[j] := n.queues[q].table[j + 1]; endif;
      end;
      n.queues[q].tableCount := n.queues[q].tableCount - 1;
      undefine n.queues[q].table[n.queues[q].tableCount];
      n.queues[q].stored := n.queues[q].stored - 1;
      n.queues[q].eligible := n.queues[q].eligible - 1;
      if n.queues[q].stored = 0 then
        assert n.queues[q].mode = WalkLast & n.queues[q].tableCount = 0 "queue empties with a TLP left to request";
        n.queues[q].mode := Empty;
        undefine n.queues[q].cursor;
        undefine n.queues[q].tail;
      endif;
    endif;

    -- link write queue, oldest entry of each bank
    for b: Bank do written[b] := false; end;
    kept := 0;
    for j: 0..QueueDepth-1 do
      if j < s.writeCount then
        if !written[BankOf(s.writes[j].cell)] then
          written[BankOf(s.writes[j].cell)] := true;
          assert !isundefined(n.owner[s.writes[j].cell]) & n.owner[s.writes[j].cell] = s.writes[j].entry.owner
            "link entry written into a cell of another TLP";
          n.link[s.writes[j].cell] := s.writes[j].entry;
        else
          n.writes[kept] := s.writes[j];
          kept := kept + 1;
        endif;
      endif;
    end;
    for j: 0..QueueDepth-1 do
      if j >= kept then undefine n.writes[j]; endif;
    end;
    n.writeCount := kept;

    -- eligibility: entries left the write queue by the previous edge
    for k: Queue do
      if s.queues[k].waitingCount > 0 then
        blocked := late;
        if !EligibleAtEndOfTlp then
          for j: 0..QueueDepth-1 do
            if j < s.writeCount then
              if s.writes[j].tag = s.queues[k].waiting[0] then blocked := true; endif;
            endif;
          end;
        endif;
        if !blocked then
          n.queues[k].eligible := n.queues[k].eligible + 1;
          for j: 0..NumCells-1 do
            if j + 1 < s.queues[k].waitingCount then n.queues[k].waiting[j] := s.queues[k].waiting[j + 1]; endif;
          end;
          n.queues[k].waitingCount := s.queues[k].waitingCount - 1;
          undefine n.queues[k].waiting[n.queues[k].waitingCount];
        endif;
      endif;
    end;

    -- ingress write, against the registered read bank of this edge
    if start > 0 | more then
      for b: Bank do
        usable[b] := !isundefined(s.prefetch[b]) & (PickIgnoresReadBank | b != readBank);
      end;
      assert usable[0] | usable[1] "ingress cell finds no offered cell outside the read bank";
      if !usable[pick] then
        w := s.prefetch[1 - pick];
      else
        w := s.prefetch[pick];
      endif;
      assert BankOf(w) != readBank "ingress write and egress read hit one bank";
      undefine n.prefetch[BankOf(w)];

      if start > 0 then
        n.inOpen := true;
        n.inQueue := queue;
        n.inLength := start;
        n.inFirst := w;
        n.committed := n.committed + start;
        i := 1;
      else
        i := s.inIndex + 1;
      endif;
      n.inIndex := i;
      length := n.inLength;
      q := n.inQueue;
      n.owner[w] := n.inFirst;
      n.index[w] := i;
      if i = 2 then n.inSecond := w; endif;

      -- middle entry of the previous cell
      if i >= 3 & i - 1 <= length - 2 then
        PushWrite(n, s.inPrevious, Middle, w, w, 1, n.inFirst, n.inFirst);
      endif;
      n.inPrevious := w;

      -- end of TLP
      if i = length then
        if length >= 2 & (TwoCellFirstEntry | length >= 3) then
          PushWrite(n, n.inFirst, FirstEntry, n.inSecond, w, 1, n.inFirst, n.inFirst);
        endif;
        if n.queues[q].stored > 0 | (EnqueueBeforeDequeue & s.queues[q].stored > 0) then
          PushWrite(n, s.queues[q].tail, LastEntry, n.inFirst, w, length, s.owner[s.queues[q].tail], n.inFirst);
        else
          assert n.queues[q].mode = Empty "empty queue with a walker in progress";
          n.queues[q].mode := Known;
          n.queues[q].cursor.queue := q;
          n.queues[q].cursor.first := n.inFirst;
          n.queues[q].cursor.second := length = 1 ? n.inFirst : n.inSecond;
          n.queues[q].cursor.last := w;
          n.queues[q].cursor.count := length;
        endif;
        n.queues[q].tail := w;
        n.queues[q].stored := n.queues[q].stored + 1;
        n.queues[q].waiting[n.queues[q].waitingCount] := n.inFirst;
        n.queues[q].waitingCount := n.queues[q].waitingCount + 1;

        n.inOpen := false;
        undefine n.inQueue;
        undefine n.inLength;
        n.inIndex := 0;
        undefine n.inFirst;
        undefine n.inSecond;
        undefine n.inPrevious;
      endif;
    endif;

    -- prefetch refill, find-first over the bitmap of the edge
    for b: Bank do
      if isundefined(n.prefetch[b]) then
        found := false;
        for c: Cell do
          if !found & BankOf(c) = b & s.free[c] then
            found := true;
            n.prefetch[b] := c;
            n.free[c] := false;
          endif;
        end;
      endif;
    end;

    s := n;
  end;
end;

startstate
begin
  undefine s;
  -- Reset loads each bank's prefetch with its cell 0, so the ingress can
  -- write in the first cycle after reset.
  for c: Cell do s.free[c] := true; end;
  for b: Bank do
    s.prefetch[b] := b * CellsPerBank;
    s.free[b * CellsPerBank] := false;
  end;
  s.committed := 0;
  s.writeCount := 0;
  s.inOpen := false;
  s.inIndex := 0;
  for k: Queue do
    s.queues[k].stored := 0;
    s.queues[k].eligible := 0;
    s.queues[k].waitingCount := 0;
    s.queues[k].mode := Empty;
    s.queues[k].tableCount := 0;
  end;
  s.grantCount := 0;
  s.chaseValid := false;
  s.readValid := false;
  s.readLast := false;
end;

-- Ownership

invariant "every cell is free, prefetched or owned, exactly one of them"
  forall c: Cell do
    (s.free[c] ? 1 : 0) + (Prefetched(c) ? 1 : 0) + (isundefined(s.owner[c]) ? 0 : 1) = 1
  end;

invariant "prefetched cells sit in their own bank"
  forall b: Bank do
    isundefined(s.prefetch[b]) | BankOf(s.prefetch[b]) = b
  end;

invariant "a held last cell waits for its own walker"
  forall k: Queue do
    isundefined(s.queues[k].heldCount) | s.queues[k].mode = WalkLast
  end;

invariant "owned cells within the committed cells"
  Owned() <= s.committed & s.committed <= CellLimit;

-- Queue table

invariant "queue counts ordered"
  forall k: Queue do
    s.queues[k].tableCount <= s.queues[k].eligible
    & s.queues[k].eligible + s.queues[k].waitingCount = s.queues[k].stored
    & ((s.queues[k].stored = 0) = (s.queues[k].mode = Empty))
  end;

-- Progress while cells are free

liveness "every TLP leaves and the buffer empties"
  !s.inOpen & s.committed = 0 & s.grantCount = 0 & !s.chaseValid & !s.readValid
  & (forall k: Queue do s.queues[k].stored = 0 end);
