-- IOTLB slice pipeline

const
  WAYS: 2;
  SETS: 2;
  CTXS: 2;
  PAGES: 2;
  QUEUE: 2;
  MISSQ: 2;
  LANDING: 2;
  OPEN_CYCLES: 3;
  REQUESTS: 3;

type
  Way: 0..WAYS-1;
  SetIndex: 0..SETS-1;
  Ctx: 0..CTXS-1;
  Page: 0..PAGES-1;
  Access: 0..1;
  Perm: 0..1;
  QueuePos: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  MissIndex: 0..MISSQ-1;
  Credits: 0..LANDING;
  OpenCount: 0..OPEN_CYCLES;
  Waiters: 0..REQUESTS;

  Kind: enum { K_NONE, K_LOOKUP, K_INVALIDATE, K_READ, K_WRITE, K_SWEEP };
  Op: record
    kind: Kind;
    ctx: Ctx;
    page: Page;
    access: Access;
    entry: MissIndex;
    set: SetIndex;
    hit: boolean;
  end;

  Tag: record
    ctx: Ctx;
    page: Page;
    perm: Perm;
  end;

  MissState: enum { M_FREE, M_WALK, M_FILLED, M_READ, M_READY, M_WRITE, M_OPEN };
  MissEntry: record
    state: MissState;
    ctx: Ctx;
    page: Page;
    access: Access;
    closed: boolean;
    noinstall: boolean;
    waiters: Waiters;
    fault: boolean;
    perm: Perm;
    way: Way;
    open: OpenCount;
  end;

  Event: enum { E_NONE, E_FLUSH, E_CLEAR };

var
  -- request queue and stages
  queue: array [QueuePos] of Op;
  queue_count: QueueCount;
  stage3: Op;
  stage4: Op;

  -- tag macro, valid and pseudo-LRU flops (all pages share set 0)
  tag: array [Way] of Tag;
  valid: array [Way] of boolean;
  plru: Way;

  missq: array [MissIndex] of MissEntry;

  -- sweep
  flush_mask: array [Ctx] of boolean;
  in_pass: array [Ctx] of boolean;
  swept: array [Ctx] of boolean;
  pass_on: boolean;
  pass_tail: boolean;
  pointer: SetIndex;
  refused: 0..4;

  -- environment
  credits: Credits;
  issued: 0..REQUESTS;
  flushed: boolean;
  cleared: boolean;
  outstanding: 0..REQUESTS;
  finished: boolean;

function Allowed(perm: Perm; a: Access): boolean;
begin
  return perm = 1 | a = 0;
end;

function CtxHeld(c: Ctx): boolean;
begin
  for i: QueuePos do
    if i < queue_count then
      if queue[i].ctx = c then return true; end;
    end;
  end;
  if stage3.kind != K_NONE & stage3.kind != K_SWEEP then
    if stage3.ctx = c then return true; end;
  end;
  if stage4.kind != K_NONE & stage4.kind != K_SWEEP then
    if stage4.ctx = c then return true; end;
  end;
  for m: MissIndex do
    if missq[m].state != M_FREE then
      if missq[m].ctx = c then return true; end;
    end;
  end;
  return false;
end;

function LookupsInFlight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if stage3.kind = K_LOOKUP then n := n + 1; end;
  if stage4.kind = K_LOOKUP then n := n + 1; end;
  return n;
end;

function FreeEntries(): 0..MISSQ;
var n: 0..MISSQ;
begin
  n := 0;
  for m: MissIndex do
    if missq[m].state = M_FREE then n := n + 1; end;
  end;
  return n;
end;

function Idle(): boolean;
begin
  return queue_count = 0 & stage3.kind = K_NONE & stage4.kind = K_NONE & !pass_on &
    forall m: MissIndex do missq[m].state = M_FREE endforall &
    forall c: Ctx do flush_mask[c] -> swept[c] endforall;
end;

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.kind := K_NONE;
end;

procedure FreeEntry(m: MissIndex);
begin
  undefine missq[m];
  missq[m].state := M_FREE;
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  ClearOp(stage3);
  ClearOp(stage4);
  undefine tag;
  for w: Way do valid[w] := false; end;
  plru := 0;
  for m: MissIndex do FreeEntry(m); end;
  for c: Ctx do
    flush_mask[c] := false;
    in_pass[c] := false;
    swept[c] := false;
  end;
  pass_on := false;
  pass_tail := false;
  pointer := 0;
  refused := 0;
  credits := LANDING;
  issued := 0;
  flushed := false;
  cleared := false;
  outstanding := 0;
  finished := false;
end;

------------------------------------------------------------------------
-- one clock cycle, with the inputs chosen freely

-- input 0 is idle, 1 to 8 a lookup, 9 to 12 a page invalidate
ruleset input: 0..12; fill_choice: 0..2 * MISSQ; event: Event do
  rule "cycle"
    !finished &
    (input != 0 -> (issued < REQUESTS & queue_count < QUEUE)) &
    (fill_choice != 0 -> missq[(fill_choice - 1) / 2].state = M_WALK) &
    (event = E_FLUSH -> !flushed) &
    (event = E_CLEAR -> !cleared)
  ==>
  var grant: Op;
  var next3: Op;
  var next4: Op;
  var wants_sweep: boolean;
  var found: boolean;
  var w: Way;
  var answered: boolean;
  var answer_credit: boolean;
  var pop: boolean;
  var valid_next: array [Way] of boolean;
  var plru_next: Way;
  var installed_way: Way;
  var installed: boolean;
  var fill: 0..MISSQ;
  var fill_perm: Perm;
  begin
    if fill_choice = 0 then
      fill := MISSQ;
      fill_perm := 0;
    else
      fill := (fill_choice - 1) / 2;
      fill_perm := (fill_choice - 1) % 2;
    end;

    valid_next := valid;
    plru_next := plru;
    installed := false;
    pop := false;
    ClearOp(grant);

    -- arbitrate the slot
    wants_sweep := pass_on & !pass_tail;
    found := false;
    if wants_sweep & refused = 3 then
      grant.kind := K_SWEEP;
      found := true;
    end;
    for m: MissIndex do
      if !found & missq[m].state = M_READY then
        grant.kind := K_WRITE;
        grant.entry := m;
        grant.ctx := missq[m].ctx;
        grant.page := missq[m].page;
        found := true;
      end;
    end;
    for m: MissIndex do
      if !found & missq[m].state = M_FILLED then
        grant.kind := K_READ;
        grant.entry := m;
        grant.ctx := missq[m].ctx;
        grant.page := missq[m].page;
        found := true;
      end;
    end;
    if !found & queue_count > 0 then
      if queue[0].kind = K_INVALIDATE |
         (FreeEntries() > LookupsInFlight() & credits > LookupsInFlight()) then
        grant := queue[0];
        pop := true;
        found := true;
      end;
    end;
    if !found & wants_sweep then
      grant.kind := K_SWEEP;
      found := true;
    end;
    if grant.kind = K_SWEEP then
      grant.set := pointer;
      refused := 0;
      if pointer = SETS - 1 then pass_tail := true; end;
    elsif wants_sweep then
      if refused = 3 then error "sweep refused four slots in a row"; end;
      refused := refused + 1;
    end;

    -- issue the install write into the tag macro at the address edge
    if grant.kind = K_WRITE then
      alias e: missq[grant.entry] do
        tag[e.way].ctx := e.ctx;
        tag[e.way].page := e.page;
        tag[e.way].perm := e.perm;
        e.state := M_WRITE;
      end;
    end;
    if grant.kind = K_READ then
      missq[grant.entry].state := M_READ;
    end;

    -- read the set and the valid and pseudo-LRU bits, write them at the end
    next3 := stage3;
    switch stage3.kind
    case K_LOOKUP:
      next3.hit := false;
      for v: Way do
        if valid[v] & tag[v].ctx = stage3.ctx & tag[v].page = stage3.page &
           Allowed(tag[v].perm, stage3.access) then
          next3.hit := true;
          plru_next := WAYS - 1 - v;
        end;
      end;
    case K_INVALIDATE:
      for v: Way do
        if valid[v] & tag[v].ctx = stage3.ctx & tag[v].page = stage3.page then
          valid_next[v] := false;
        end;
      end;
      for m: MissIndex do
        if missq[m].state != M_FREE then
          if missq[m].ctx = stage3.ctx & missq[m].page = stage3.page then
            missq[m].noinstall := true;
            missq[m].closed := true;
          end;
        end;
      end;
    case K_READ:
      alias e: missq[stage3.entry] do
        found := false;
        for v: Way do
          if !found & valid[v] & tag[v].ctx = e.ctx & tag[v].page = e.page then
            found := true;
            e.way := v;
          end;
        end;
        for v: Way do
          if !found & !valid[v] then
            found := true;
            e.way := v;
          end;
        end;
        if !found then e.way := plru; end;
        e.state := M_READY;
      end;
    case K_WRITE:
      alias e: missq[stage3.entry] do
        w := e.way;
        if !e.noinstall & !flush_mask[e.ctx] then
          valid_next[w] := true;
          plru_next := WAYS - 1 - w;
          installed := true;
          installed_way := w;
        else
          valid_next[w] := false;
        end;
        e.state := M_OPEN;
        e.open := OPEN_CYCLES;
      end;
    case K_SWEEP:
      if stage3.set = 0 then
        for v: Way do
          if valid[v] & in_pass[tag[v].ctx] then valid_next[v] := false; end;
        end;
      end;
      if stage3.set = SETS - 1 then
        for c: Ctx do
          if in_pass[c] then
            in_pass[c] := false;
            swept[c] := true;
          end;
        end;
        pass_on := false;
        pass_tail := false;
      end;
    else
    end;

    -- answer hits from the hit register, else one miss-queue entry
    answered := false;
    if grant.kind = K_LOOKUP then
      answer_credit := credits > LookupsInFlight() + 1;
    else
      answer_credit := credits > LookupsInFlight();
    end;
    next4 := next3;
    if stage4.kind = K_LOOKUP then
      if stage4.hit then
        assert credits > 0 "hit without a reserved response credit";
        credits := credits - 1;
        outstanding := outstanding - 1;
        answered := true;
      else
        found := false;
        for m: MissIndex do
          if !found & missq[m].state != M_FREE & !missq[m].closed &
             missq[m].ctx = stage4.ctx & missq[m].page = stage4.page &
             missq[m].access = stage4.access then
            found := true;
            missq[m].waiters := missq[m].waiters + 1;
          end;
        end;
        if !found then
          for v: Way do
            if valid[v] & tag[v].ctx = stage4.ctx & tag[v].page = stage4.page &
               Allowed(tag[v].perm, stage4.access) then
              error "lookup walks a page that was installed after it read the set";
            end;
          end;
        end;
        for m: MissIndex do
          if !found & missq[m].state = M_FREE then
            found := true;
            missq[m].state := M_WALK;
            missq[m].ctx := stage4.ctx;
            missq[m].page := stage4.page;
            missq[m].access := stage4.access;
            missq[m].closed := false;
            missq[m].noinstall := false;
            missq[m].waiters := 1;
          end;
        end;
        if !found then error "miss with no free miss-queue entry"; end;
      end;
    end;
    for m: MissIndex do
      if !answered & answer_credit & missq[m].state = M_OPEN & missq[m].waiters > 0 then
        answered := true;
        credits := credits - 1;
        outstanding := outstanding - 1;
        missq[m].waiters := missq[m].waiters - 1;
      end;
    end;

    -- close the open window and free answered entries
    for m: MissIndex do
      if missq[m].state = M_OPEN then
        if missq[m].open > 0 then
          missq[m].open := missq[m].open - 1;
        elsif missq[m].waiters = 0 then
          FreeEntry(m);
        end;
      end;
    end;

    -- store the walker's fill in its entry
    if fill < MISSQ then
      alias e: missq[fill] do
        e.fault := !Allowed(fill_perm, e.access);
        e.perm := fill_perm;
        if e.fault | e.noinstall then
          e.state := M_OPEN;
          e.open := 0;
        else
          e.state := M_FILLED;
        end;
      end;
    end;

    -- advance the stages
    stage4 := next4;
    stage3 := grant;
    valid := valid_next;
    plru := plru_next;
    if pop then
      for j: QueuePos do
        if j + 1 < queue_count then queue[j] := queue[j + 1]; end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
    if grant.kind = K_SWEEP then
      if pointer = SETS - 1 then pointer := 0; else pointer := pointer + 1; end;
    end;

    -- start a pass for IDs that are flushing and not yet in one
    if !pass_on &
       exists c: Ctx do flush_mask[c] & !swept[c] & !in_pass[c] endexists then
      for c: Ctx do
        if flush_mask[c] & !swept[c] then in_pass[c] := true; end;
      end;
      pass_on := true;
      pointer := 0;
    end;

    -- check the install against the ways that are now valid
    if installed then
      for v: Way do
        if v != installed_way & !valid[v] & plru = installed_way then
          error "pseudo-LRU points at the way just installed while another is invalid";
        end;
      end;
    end;

    -- take the inputs
    if input != 0 then
      undefine queue[queue_count];
      if input <= 8 then
        queue[queue_count].kind := K_LOOKUP;
        queue[queue_count].ctx := (input - 1) / 4;
        queue[queue_count].page := ((input - 1) / 2) % 2;
        queue[queue_count].access := (input - 1) % 2;
        outstanding := outstanding + 1;
      else
        queue[queue_count].kind := K_INVALIDATE;
        queue[queue_count].ctx := (input - 9) / 2;
        queue[queue_count].page := (input - 9) % 2;
        queue[queue_count].access := 0;
      end;
      queue_count := queue_count + 1;
      issued := issued + 1;
    end;
    -- return a landing-buffer credit every cycle, the client never stalls
    if credits < LANDING then credits := credits + 1; end;
    if event = E_FLUSH then
      flush_mask[0] := true;
      flushed := true;
    end;

    -- clear every valid bit, which wins over a write at the same edge
    if event = E_CLEAR then
      for v: Way do valid[v] := false; end;
      for m: MissIndex do
        if missq[m].state != M_FREE then
          missq[m].noinstall := true;
          missq[m].closed := true;
        end;
      end;
      cleared := true;
    end;
  end;
end;

rule "all requests answered"
  !finished & issued = REQUESTS & Idle() & credits = LANDING
==>
begin
  finished := true;
end;

rule "stay finished"
  finished
==>
begin
  finished := false;
  issued := REQUESTS;
end;

------------------------------------------------------------------------
-- properties

invariant "no two valid ways hold one page"
  forall v: Way do forall v2: Way do
    (v != v2 & valid[v] & valid[v2]) ->
    !(tag[v].ctx = tag[v2].ctx & tag[v].page = tag[v2].page)
  endforall endforall;

invariant "a swept ID with no holder has no valid entry"
  forall c: Ctx do
    (flush_mask[c] & swept[c] & !CtxHeld(c)) ->
    forall v: Way do !(valid[v] & tag[v].ctx = c) endforall
  endforall;

invariant "every lookup is answered"
  Idle() -> outstanding = 0;

invariant "sweep refusals stay below four"
  refused <= 3;
