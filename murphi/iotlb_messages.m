-- IOTLB message protocol

const
  PORTS: 2;
  PASIDS: 3;
  IDS: 2;
  WAYS: 2;
  SLICES: 1;
  REQS: 2;
  WINDOW: 2;
  QUEUE: 2;
  MISSQ: 1;
  LANDING: 1;
  WALKER: 1;
  INVS: 0;
  RESETS: 1;
  TO_WALKER: 2;
  FROM_WALKER: 6;

type
  Port: scalarset(PORTS);
  Pasid: scalarset(PASIDS);
  Ctx: scalarset(IDS);
  ReqIndex: scalarset(REQS);
  Way: 0..WAYS-1;
  Slice: 0..SLICES-1;
  Access: 0..1;
  Gen: 0..INVS;
  MissIndex: 0..MISSQ-1;
  WindowPos: 0..WINDOW-1;
  WindowCount: 0..WINDOW;
  QueuePos: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  CreditCount: 0..LANDING;
  WalkerCount: 0..WALKER;
  WalkerSlot: 0..WALKER-1;

  ReqState: enum { R_IDLE, R_WAITCTX, R_WINDOW, R_QUEUE, R_MISS, R_LAND };
  Status: enum { S_HIT, S_FILL, S_FAULT };
  Request: record
    state: ReqState;
    port: Port;
    pasid: Pasid;
    vpn: Slice;
    access: Access;
    way: Way;
    ctx: Ctx;
    need: Gen;
    status: Status;
    rpasid: Pasid;
    rgen: Gen;
  end;

  EntryState: enum { T_INVALID, T_PENDING, T_VALID };
  CtxEntry: record
    state: EntryState;
    pasid: Pasid;
    id: Ctx;
  end;
  IdState: enum { I_FREE, I_ACTIVE, I_FLUSHING };

  QueueKind: enum { Q_LOOKUP, Q_INVALIDATE };
  QueueEntry: record
    kind: QueueKind;
    req: ReqIndex;
  end;

  MissState: enum { M_FREE, M_NEED, M_SENT, M_ANSWER };
  MissEntry: record
    state: MissState;
    ctx: Ctx;
    access: Access;
    closed: boolean;
    noinstall: boolean;
    waiters: array [ReqIndex] of boolean;
    fault: boolean;
    pasid: Pasid;
    gen: Gen;
  end;

  TlbEntry: record
    valid: boolean;
    pasid: Pasid;
    gen: Gen;
  end;

  FlushState: enum { F_IDLE, F_INPASS, F_SWEPT };
  AckState: enum { A_IDLE, A_INPASS, A_DONE };

  LinkEdge: enum { W_LINK_UP, W_LINK_DOWN };

  FromWalkerKind: enum { B_ACK_UP, B_ACK_DOWN, B_CREDIT, B_FILL };
  FromWalker: record
    kind: FromWalkerKind;
    slice: Slice;
    entry: MissIndex;
    fault: boolean;
    pasid: Pasid;
    gen: Gen;
  end;

  WalkItem: record
    valid: boolean;
    slice: Slice;
    entry: MissIndex;
    pasid: Pasid;
    access: Access;
    gen: Gen;
  end;

  LinkState: enum { L_WAIT_ACK_LOW, L_WAIT_ACK_HIGH, L_UP };
  InvKind: enum { V_ALL, V_PASID, V_PAGE, V_RANGE };
  InvState: enum { N_IDLE, N_DRAIN, N_WAIT_OP, N_WAIT_CLEAR, N_WAIT_CLEAR_LOW, N_WAIT_RANGE, N_WAIT_RANGE_LOW };

var
  -- clients and requests in flight
  req: array [ReqIndex] of Request;
  older: array [ReqIndex] of array [ReqIndex] of boolean;
  page_gen: array [Pasid] of array [Slice] of Gen;
  stopped: boolean;

  -- context table and ID life cycle
  table: array [Way] of CtxEntry;
  id_state: array [Ctx] of IdState;
  owner: array [Ctx] of Pasid;
  flush_mask: array [Ctx] of boolean;
  top_done: array [Slice] of array [Ctx] of boolean;
  hold: array [Ctx] of array [Slice] of boolean;

  -- issue windows
  window: array [Port] of array [WindowPos] of ReqIndex;
  window_count: array [Port] of WindowCount;

  -- slices
  queue: array [Slice] of array [QueuePos] of QueueEntry;
  queue_count: array [Slice] of QueueCount;
  missq: array [Slice] of array [MissIndex] of MissEntry;
  tlb: array [Slice] of array [Ctx] of TlbEntry;
  flush: array [Slice] of array [Ctx] of FlushState;
  range_state: array [Slice] of AckState;
  clear_state: array [Slice] of AckState;
  inv_done: array [Slice] of boolean;
  rsp_credit: array [Slice] of CreditCount;
  rsp_credit_wire: array [Slice] of CreditCount;

  -- walker link
  link: LinkState;
  ack_view: boolean;
  walk_credit: WalkerCount;
  to_walker: array [0..TO_WALKER-1] of LinkEdge;
  to_walker_count: 0..TO_WALKER;
  from_walker: array [0..FROM_WALKER-1] of FromWalker;
  from_walker_count: 0..FROM_WALKER;
  walker_ack: boolean;
  walker: array [WalkerSlot] of WalkItem;

  -- invalidation
  inv_chan_valid: boolean;
  inv_chan_kind: InvKind;
  inv_chan_pasid: Pasid;
  inv_chan_vpn: Slice;
  invs_issued: 0..INVS;
  inv_state: InvState;
  inv_kind: InvKind;
  inv_pasid: Pasid;
  inv_vpn: Slice;
  inv_ctx: Ctx;
  clear_req: boolean;
  range_req: boolean;

  resets: 0..RESETS;
  in_reset: boolean;

-- page 0 is read-only, page 1 read-write
function Allowed(v: Slice; a: Access): boolean;
begin
  return v = 1 | a = 0;
end;

function QueueHolds(s: Slice; c: Ctx): boolean;
begin
  for i: QueuePos do
    if i < queue_count[s] then
      if queue[s][i].kind = Q_LOOKUP then
        if req[queue[s][i].req].ctx = c then return true; end;
      elsif inv_ctx = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a lookup that hits or merges needs no free miss entry
function Mergeable(s: Slice; r: ReqIndex): boolean;
begin
  if tlb[s][req[r].ctx].valid & Allowed(s, req[r].access) then return true; end;
  return exists m: MissIndex do
    missq[s][m].state != M_FREE & !missq[s][m].closed &
    missq[s][m].ctx = req[r].ctx & missq[s][m].access = req[r].access
  endexists;
end;

function SliceDone(s: Slice; c: Ctx): boolean;
begin
  if flush[s][c] != F_SWEPT then return false; end;
  if QueueHolds(s, c) then return false; end;
  for m: MissIndex do
    if missq[s][m].state != M_FREE & missq[s][m].ctx = c then return false; end;
  end;
  return true;
end;

function SliceBusy(s: Slice): boolean;
begin
  if queue_count[s] > 0 | inv_done[s] then return true; end;
  if clear_req | range_req | clear_state[s] != A_IDLE | range_state[s] != A_IDLE then return true; end;
  for m: MissIndex do
    if missq[s][m].state != M_FREE then return true; end;
  end;
  for c: Ctx do
    if flush_mask[c] & flush[s][c] != F_SWEPT then return true; end;
    if !flush_mask[c] & flush[s][c] != F_IDLE then return true; end;
  end;
  return false;
end;

function ClockOn(s: Slice): boolean;
begin
  return SliceBusy(s)
    | rsp_credit_wire[s] > 0
    | rsp_credit[s] < LANDING;
end;

function LandingCount(s: Slice): 0..REQS;
var n: 0..REQS;
begin
  n := 0;
  for r: ReqIndex do
    if req[r].state = R_LAND then
      if req[r].vpn = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function Outstanding(): boolean;
begin
  return exists r: ReqIndex do req[r].state != R_IDLE endexists;
end;

function TableFind(p: Pasid): boolean;
begin
  return exists w: Way do table[w].state != T_INVALID & table[w].pasid = p endexists;
end;

procedure FreeRequest(r: ReqIndex);
begin
  for r2: ReqIndex do
    older[r][r2] := false;
    older[r2][r] := false;
  end;
  undefine req[r];
  req[r].state := R_IDLE;
end;

procedure WindowRemove(p: Port; i: WindowPos);
begin
  for j: WindowPos do
    if j >= i & j + 1 < window_count[p] then
      window[p][j] := window[p][j + 1];
    end;
  end;
  window_count[p] := window_count[p] - 1;
  undefine window[p][window_count[p]];
end;

procedure QueuePop(s: Slice);
begin
  for j: QueuePos do
    if j + 1 < queue_count[s] then
      queue[s][j] := queue[s][j + 1];
    end;
  end;
  queue_count[s] := queue_count[s] - 1;
  undefine queue[s][queue_count[s]];
end;

procedure SendToWalker(k: LinkEdge);
begin
  assert to_walker_count < TO_WALKER "to-walker channel overflow";
  to_walker[to_walker_count] := k;
  to_walker_count := to_walker_count + 1;
end;

procedure SendFromWalker(k: FromWalkerKind);
begin
  assert from_walker_count < FROM_WALKER "from-walker channel overflow";
  undefine from_walker[from_walker_count];
  from_walker[from_walker_count].kind := k;
  from_walker_count := from_walker_count + 1;
end;

procedure FreeMiss(s: Slice; m: MissIndex);
begin
  undefine missq[s][m];
  missq[s][m].state := M_FREE;
end;

procedure Respond(s: Slice; r: ReqIndex; st: Status; p: Pasid; g: Gen);
begin
  assert rsp_credit[s] > 0 "response sent without a landing-buffer credit";
  rsp_credit[s] := rsp_credit[s] - 1;
  undefine req[r].ctx;
  req[r].state := R_LAND;
  req[r].status := st;
  if st = S_FAULT then
    undefine req[r].rpasid;
    undefine req[r].rgen;
  else
    req[r].rpasid := p;
    req[r].rgen := g;
  end;
end;

procedure ResetBlock();
begin
  for r: ReqIndex do FreeRequest(r); end;
  for w: Way do undefine table[w]; table[w].state := T_INVALID; end;
  for c: Ctx do
    id_state[c] := I_FREE;
    undefine owner[c];
    flush_mask[c] := false;
    for s: Slice do
      top_done[s][c] := false;
      hold[c][s] := false;
    end;
  end;
  for p: Port do
    undefine window[p];
    window_count[p] := 0;
  end;
  for s: Slice do
    undefine queue[s];
    queue_count[s] := 0;
    for m: MissIndex do FreeMiss(s, m); end;
    for c: Ctx do
      undefine tlb[s][c];
      tlb[s][c].valid := false;
      flush[s][c] := F_IDLE;
    end;
    range_state[s] := A_IDLE;
    clear_state[s] := A_IDLE;
    inv_done[s] := false;
    rsp_credit[s] := LANDING;
    rsp_credit_wire[s] := 0;
  end;
  link := L_WAIT_ACK_LOW;
  walk_credit := 0;
  inv_state := N_IDLE;
  undefine inv_kind;
  undefine inv_pasid;
  undefine inv_vpn;
  undefine inv_ctx;
  clear_req := false;
  range_req := false;
end;

startstate "power up"
begin
  undefine req;
  for r: ReqIndex do
    req[r].state := R_IDLE;
    for r2: ReqIndex do older[r][r2] := false; end;
  end;
  for p: Pasid do
    for v: Slice do page_gen[p][v] := 0; end;
  end;
  stopped := false;
  undefine table;
  undefine owner;
  undefine window;
  undefine queue;
  undefine missq;
  undefine tlb;
  undefine to_walker;
  undefine from_walker;
  undefine walker;
  to_walker_count := 0;
  from_walker_count := 0;
  ResetBlock();
  ack_view := false;
  walker_ack := false;
  for i: WalkerSlot do walker[i].valid := false; end;
  inv_chan_valid := false;
  undefine inv_chan_kind;
  undefine inv_chan_pasid;
  undefine inv_chan_vpn;
  invs_issued := 0;
  resets := 0;
  in_reset := false;
end;

------------------------------------------------------------------------
-- clients

ruleset p: Port; pa: Pasid; v: Slice; a: Access; victim: Way do
  rule "accept request"
    !stopped & !in_reset & inv_state = N_IDLE & window_count[p] < WINDOW &
    exists r: ReqIndex do req[r].state = R_IDLE endexists &
    (TableFind(pa) | table[victim].state != T_PENDING)
  ==>
  var found: boolean;
  var r: ReqIndex;
  begin
    found := false;
    for r2: ReqIndex do
      if !found & req[r2].state = R_IDLE then
        found := true;
        r := r2;
      end;
    end;
    req[r].port := p;
    req[r].pasid := pa;
    req[r].vpn := v;
    req[r].access := a;
    req[r].need := page_gen[pa][v];
    for r2: ReqIndex do
      if req[r2].state != R_IDLE & req[r2].port = p then older[r2][r] := true; end;
    end;
    window[p][window_count[p]] := r;
    window_count[p] := window_count[p] + 1;

    -- look up the context table
    found := false;
    for w: Way do
      if !found & table[w].state = T_VALID & table[w].pasid = pa then
        found := true;
        req[r].state := R_WINDOW;
        req[r].ctx := table[w].id;
      elsif !found & table[w].state = T_PENDING & table[w].pasid = pa then
        found := true;
        req[r].state := R_WAITCTX;
        req[r].way := w;
      end;
    end;

    -- enter a new PASID in an invalid way, else evict the victim
    if !found & exists w: Way do table[w].state = T_INVALID endexists then
      for w: Way do
        if !found & table[w].state = T_INVALID then
          found := true;
          table[w].state := T_PENDING;
          table[w].pasid := pa;
          req[r].state := R_WAITCTX;
          req[r].way := w;
        end;
      end;
    end;
    if !found then
      id_state[table[victim].id] := I_FLUSHING;
      undefine table[victim].id;
      table[victim].state := T_PENDING;
      table[victim].pasid := pa;
      req[r].state := R_WAITCTX;
      req[r].way := victim;
    end;
  end;
end;

ruleset r: ReqIndex do
  rule "take response"
    req[r].state = R_LAND
  ==>
  begin
    if req[r].status = S_FAULT then
      if Allowed(req[r].vpn, req[r].access) then error "fault response for an allowed access"; end;
    else
      if !Allowed(req[r].vpn, req[r].access) then error "translation returned for a forbidden access"; end;
      if req[r].rpasid != req[r].pasid then error "response carries another PASID's translation"; end;
      if req[r].rgen < req[r].need then error "response carries a translation removed by an invalidation"; end;
    end;
    rsp_credit_wire[req[r].vpn] := rsp_credit_wire[req[r].vpn] + 1;
    FreeRequest(r);
  end;
end;

rule "stop traffic"
  !stopped
==>
begin
  stopped := true;
end;

rule "quiet"
  stopped & !Outstanding()
==>
begin
end;

------------------------------------------------------------------------
-- context IDs

ruleset w: Way; c: Ctx do
  rule "bind ID"
    table[w].state = T_PENDING & id_state[c] = I_FREE
  ==>
  begin
    id_state[c] := I_ACTIVE;
    owner[c] := table[w].pasid;
    table[w].state := T_VALID;
    table[w].id := c;
    for r: ReqIndex do
      if req[r].state = R_WAITCTX then
        if req[r].way = w then
          req[r].state := R_WINDOW;
          undefine req[r].way;
          req[r].ctx := c;
        end;
      end;
    end;
  end;
end;

-- flush_mask stays low long enough after a release for every slice to reset its sweep state
ruleset c: Ctx do
  rule "raise flush mask"
    id_state[c] = I_FLUSHING & !flush_mask[c] &
    forall s: Slice do !top_done[s][c] & flush[s][c] = F_IDLE endforall
  ==>
  begin
    flush_mask[c] := true;
  end;
end;

ruleset c: Ctx do
  rule "release ID"
    id_state[c] = I_FLUSHING & flush_mask[c] &
    forall s: Slice do top_done[s][c] & !hold[c][s] endforall &
    !exists r: ReqIndex do req[r].state = R_WINDOW & req[r].ctx = c endexists
  ==>
  begin
    id_state[c] := I_FREE;
    undefine owner[c];
    flush_mask[c] := false;
  end;
end;

-- the done reports reach the top through a register, so the top sees an old sample
rule "sample done reports"
  exists s: Slice do exists c: Ctx do
    top_done[s][c] != SliceDone(s, c) | hold[c][s]
  endexists endexists
==>
begin
  for s: Slice do
    for c: Ctx do
      top_done[s][c] := SliceDone(s, c);
      hold[c][s] := false;
    end;
  end;
end;

------------------------------------------------------------------------
-- request crossbar

ruleset p: Port; i: WindowPos do
  rule "send request to slice"
    i < window_count[p] & req[window[p][i]].state = R_WINDOW &
    queue_count[req[window[p][i]].vpn] < QUEUE &
    !exists j: WindowPos do
      j < i & req[window[p][j]].state = R_WINDOW & req[window[p][j]].vpn = req[window[p][i]].vpn
    endexists
  ==>
  var r: ReqIndex;
  var s: Slice;
  begin
    r := window[p][i];
    s := req[r].vpn;
    queue[s][queue_count[s]].kind := Q_LOOKUP;
    queue[s][queue_count[s]].req := r;
    queue_count[s] := queue_count[s] + 1;
    hold[req[r].ctx][s] := true;
    req[r].state := R_QUEUE;

    -- a request still waiting for its ID is passed and loses its place
    for r2: ReqIndex do
      if older[r2][r] & req[r2].state = R_WAITCTX then older[r2][r] := false; end;
    end;
    WindowRemove(p, i);
  end;
end;

------------------------------------------------------------------------
-- slice pipeline, one atomic step per slot

ruleset s: Slice do
  rule "lookup"
    queue_count[s] > 0 & queue[s][0].kind = Q_LOOKUP & rsp_credit[s] > 0 &
    (exists m: MissIndex do missq[s][m].state = M_FREE endexists |
     Mergeable(s, queue[s][0].req))
  ==>
  var r: ReqIndex;
  var c: Ctx;
  var done: boolean;
  begin
    r := queue[s][0].req;
    c := req[r].ctx;
    if exists r2: ReqIndex do
      older[r2][r] & req[r2].vpn = s & req[r2].state = R_QUEUE
    endexists then
      error "requests to one slice left a port out of order";
    end;
    QueuePop(s);
    done := false;

    -- treat a hit inside an active range sweep as a miss and clear it
    if range_state[s] = A_INPASS & tlb[s][c].valid & inv_ctx = c then
      undefine tlb[s][c];
      tlb[s][c].valid := false;
    end;

    if tlb[s][c].valid & Allowed(s, req[r].access) then
      Respond(s, r, S_HIT, tlb[s][c].pasid, tlb[s][c].gen);
      done := true;
    end;

    -- merge with an open entry of the same context, page and access type
    for m: MissIndex do
      if !done & missq[s][m].state != M_FREE & !missq[s][m].closed &
         missq[s][m].ctx = c & missq[s][m].access = req[r].access then
        missq[s][m].waiters[r] := true;
        req[r].state := R_MISS;
        done := true;
      end;
    end;

    for m: MissIndex do
      if !done & missq[s][m].state = M_FREE then
        missq[s][m].state := M_NEED;
        missq[s][m].ctx := c;
        missq[s][m].access := req[r].access;
        missq[s][m].closed := false;
        missq[s][m].noinstall := false;
        for r2: ReqIndex do missq[s][m].waiters[r2] := false; end;
        missq[s][m].waiters[r] := true;
        req[r].state := R_MISS;
        done := true;
      end;
    end;
  end;
end;

ruleset s: Slice do
  rule "page invalidate op"
    queue_count[s] > 0 & queue[s][0].kind = Q_INVALIDATE
  ==>
  begin
    QueuePop(s);
    undefine tlb[s][inv_ctx];
    tlb[s][inv_ctx].valid := false;
    for m: MissIndex do
      if missq[s][m].state != M_FREE then
        if missq[s][m].ctx = inv_ctx then
          missq[s][m].noinstall := true;
          missq[s][m].closed := true;
        end;
      end;
    end;
    if inv_done[s] then error "inv_done pulse overrun"; end;
    inv_done[s] := true;
  end;
end;

ruleset s: Slice; m: MissIndex; r: ReqIndex do
  rule "answer from miss entry"
    missq[s][m].state = M_ANSWER & missq[s][m].waiters[r] & rsp_credit[s] > 0
  ==>
  begin
    if missq[s][m].fault then
      Respond(s, r, S_FAULT, missq[s][m].pasid, missq[s][m].gen);
    else
      Respond(s, r, S_FILL, missq[s][m].pasid, missq[s][m].gen);
    end;
    missq[s][m].waiters[r] := false;
    if forall r2: ReqIndex do !missq[s][m].waiters[r2] endforall then
      FreeMiss(s, m);
    end;
  end;
end;

------------------------------------------------------------------------
-- slice sweep, clear and range

ruleset s: Slice do
  rule "sweep pass"
    (exists c: Ctx do flush_mask[c] & flush[s][c] = F_IDLE endexists |
     range_req & range_state[s] = A_IDLE)
  ==>
  begin
    for c: Ctx do
      if flush_mask[c] & flush[s][c] = F_IDLE then flush[s][c] := F_INPASS; end;
    end;
    if range_req & range_state[s] = A_IDLE then range_state[s] := A_INPASS; end;

    -- sweep the slice's one set
    for c: Ctx do
      if flush[s][c] = F_INPASS | (range_state[s] = A_INPASS & inv_ctx = c) then
        undefine tlb[s][c];
        tlb[s][c].valid := false;
      end;
      if flush[s][c] = F_INPASS then flush[s][c] := F_SWEPT; end;
    end;
    if range_state[s] = A_INPASS then range_state[s] := A_DONE; end;
  end;
end;

ruleset s: Slice; c: Ctx do
  rule "flush mask seen low"
    !flush_mask[c] & flush[s][c] != F_IDLE
  ==>
  begin
    if flush[s][c] = F_INPASS then error "flush_mask fell before the slice was done"; end;
    flush[s][c] := F_IDLE;
  end;
end;

ruleset s: Slice do
  rule "clear"
    clear_req & clear_state[s] = A_IDLE
  ==>
  begin
    for c: Ctx do
      undefine tlb[s][c];
      tlb[s][c].valid := false;
    end;
    for m: MissIndex do
      if missq[s][m].state != M_FREE then
        missq[s][m].noinstall := true;
        missq[s][m].closed := true;
      end;
    end;
    clear_state[s] := A_DONE;
  end;
end;

ruleset s: Slice do
  rule "clear ack falls"
    !clear_req & clear_state[s] = A_DONE
  ==>
  begin
    clear_state[s] := A_IDLE;
  end;
end;

ruleset s: Slice do
  rule "range ack falls"
    !range_req & range_state[s] = A_DONE
  ==>
  begin
    range_state[s] := A_IDLE;
  end;
end;

------------------------------------------------------------------------
-- response crossbar

ruleset s: Slice do
  rule "response credit reaches slice"
    rsp_credit_wire[s] > 0
  ==>
  begin
    if !ClockOn(s) then error "response credit lost at a stopped slice clock"; end;
    rsp_credit_wire[s] := rsp_credit_wire[s] - 1;
    if rsp_credit[s] = LANDING then error "response credit overflow"; end;
    rsp_credit[s] := rsp_credit[s] + 1;
  end;
end;

------------------------------------------------------------------------
-- walker interface

ruleset s: Slice; m: MissIndex do
  rule "send walk"
    missq[s][m].state = M_NEED & link = L_UP & walk_credit > 0
  ==>
  var c: Ctx;
  var placed: boolean;
  begin
    c := missq[s][m].ctx;
    if id_state[c] = I_FREE then error "walk sent for a free context ID"; end;
    walk_credit := walk_credit - 1;
    if !walker_ack then error "walk request while the link is down"; end;
    placed := false;
    for i: WalkerSlot do
      if !placed & !walker[i].valid then
        placed := true;
        walker[i].valid := true;
        walker[i].slice := s;
        walker[i].entry := m;
        walker[i].pasid := owner[c];
        walker[i].access := missq[s][m].access;
        walker[i].gen := page_gen[owner[c]][s];
      end;
    end;
    if !placed then error "walk request without a walker credit"; end;
    missq[s][m].state := M_SENT;
  end;
end;

rule "raise link request"
  !in_reset & link = L_WAIT_ACK_LOW & !ack_view
==>
begin
  SendToWalker(W_LINK_UP);
  link := L_WAIT_ACK_HIGH;
end;

rule "block takes walker message"
  from_walker_count > 0
==>
var msg: FromWalker;
begin
  msg := from_walker[0];
  for i: 0..FROM_WALKER-1 do
    if i + 1 < from_walker_count then from_walker[i] := from_walker[i + 1]; end;
  end;
  from_walker_count := from_walker_count - 1;
  undefine from_walker[from_walker_count];

  switch msg.kind
  case B_ACK_UP:
    if ack_view then error "ack rose twice"; end;
    ack_view := true;

    -- count the credits right behind the acknowledge
    if link = L_WAIT_ACK_HIGH then link := L_UP; end;
  case B_ACK_DOWN:
    if !ack_view then error "ack fell twice"; end;
    ack_view := false;
  case B_CREDIT:
    if link = L_UP then
      if walk_credit = WALKER then error "walker credit overflow"; end;
      walk_credit := walk_credit + 1;
    end;
  case B_FILL:
    if link = L_UP then
      if walk_credit = WALKER then error "walker credit overflow"; end;
      walk_credit := walk_credit + 1;

      -- store the fill in its entry and install it unless barred
      alias e: missq[msg.slice][msg.entry] do
        if e.state != M_SENT then error "fill for an entry that is not outstanding"; end;
        e.state := M_ANSWER;
        e.fault := msg.fault;
        if msg.fault then
          undefine e.pasid;
          undefine e.gen;
        else
          e.pasid := msg.pasid;
          e.gen := msg.gen;
          if !e.noinstall & !flush_mask[e.ctx] then
            tlb[msg.slice][e.ctx].valid := true;
            tlb[msg.slice][e.ctx].pasid := msg.pasid;
            tlb[msg.slice][e.ctx].gen := msg.gen;
          end;
        end;
      end;
    end;
  end;
end;

rule "walker takes message"
  to_walker_count > 0
==>
var msg: LinkEdge;
begin
  msg := to_walker[0];
  for i: 0..TO_WALKER-1 do
    if i + 1 < to_walker_count then to_walker[i] := to_walker[i + 1]; end;
  end;
  to_walker_count := to_walker_count - 1;
  undefine to_walker[to_walker_count];

  switch msg
  case W_LINK_DOWN:
    for i: WalkerSlot do
      undefine walker[i];
      walker[i].valid := false;
    end;
    if walker_ack then
      walker_ack := false;
      SendFromWalker(B_ACK_DOWN);
    end;
  case W_LINK_UP:
    if walker_ack then error "link request rose twice"; end;
    walker_ack := true;
    SendFromWalker(B_ACK_UP);
    for i: WalkerSlot do SendFromWalker(B_CREDIT); end;
  end;
end;

ruleset i: WalkerSlot do
  rule "walker returns fill"
    walker[i].valid & walker_ack
  ==>
  begin
    SendFromWalker(B_FILL);
    alias f: from_walker[from_walker_count - 1] do
      f.slice := walker[i].slice;
      f.entry := walker[i].entry;
      f.fault := !Allowed(walker[i].slice, walker[i].access);
      if !f.fault then
        f.pasid := walker[i].pasid;
        f.gen := walker[i].gen;
      end;
    end;
    undefine walker[i];
    walker[i].valid := false;
  end;
end;

------------------------------------------------------------------------
-- invalidations

ruleset k: InvKind; p: Pasid; v: Slice do
  rule "issue invalidation"
    !stopped & !inv_chan_valid & invs_issued < INVS & (k = V_PAGE | v = 0)
  ==>
  begin
    inv_chan_valid := true;
    inv_chan_kind := k;
    inv_chan_pasid := p;
    inv_chan_vpn := v;
    invs_issued := invs_issued + 1;
  end;
end;

-- software has changed the page table before the invalidation is accepted
rule "accept invalidation"
  !in_reset & inv_chan_valid & inv_state = N_IDLE
==>
begin
  for p: Pasid do
    for v: Slice do
      if inv_chan_kind = V_ALL | (p = inv_chan_pasid & (inv_chan_kind != V_PAGE | v = inv_chan_vpn)) then
        page_gen[p][v] := page_gen[p][v] + 1;
      end;
    end;
  end;
  inv_kind := inv_chan_kind;
  inv_pasid := inv_chan_pasid;
  inv_vpn := inv_chan_vpn;
  inv_chan_valid := false;
  undefine inv_chan_kind;
  undefine inv_chan_pasid;
  undefine inv_chan_vpn;
  inv_state := N_DRAIN;
end;

rule "act on invalidation"
  inv_state = N_DRAIN & !Outstanding()
==>
var found: boolean;
begin
  found := false;
  for w: Way do
    if table[w].state = T_VALID & table[w].pasid = inv_pasid then
      found := true;
      inv_ctx := table[w].id;
    elsif table[w].state = T_PENDING & table[w].pasid = inv_pasid then
      error "pending context during an invalidation";
    end;
  end;

  switch inv_kind
  case V_ALL:
    clear_req := true;
    inv_state := N_WAIT_CLEAR;
  case V_PASID:
    if found then
      id_state[inv_ctx] := I_FLUSHING;
      for w: Way do
        if table[w].state = T_VALID & table[w].pasid = inv_pasid then
          undefine table[w];
          table[w].state := T_INVALID;
        end;
      end;
    end;
    inv_state := N_IDLE;
  case V_PAGE:
    if found then
      inv_state := N_WAIT_OP;
    else
      inv_state := N_IDLE;
    end;
  case V_RANGE:
    if found then
      range_req := true;
      inv_state := N_WAIT_RANGE;
    else
      inv_state := N_IDLE;
    end;
  end;
  if inv_state = N_IDLE then
    undefine inv_kind;
    undefine inv_pasid;
    undefine inv_vpn;
    undefine inv_ctx;
  end;
end;

rule "send page invalidate op"
  inv_state = N_WAIT_OP & queue_count[inv_vpn] < QUEUE &
  !exists s: Slice do exists i: QueuePos do
    i < queue_count[s] & queue[s][i].kind = Q_INVALIDATE
  endexists endexists &
  !exists s: Slice do inv_done[s] endexists
==>
begin
  undefine queue[inv_vpn][queue_count[inv_vpn]];
  queue[inv_vpn][queue_count[inv_vpn]].kind := Q_INVALIDATE;
  queue_count[inv_vpn] := queue_count[inv_vpn] + 1;
end;

ruleset s: Slice do
  rule "inv_done reaches top"
    inv_done[s]
  ==>
  begin
    if inv_state != N_WAIT_OP then error "unexpected inv_done"; end;
    inv_done[s] := false;
    inv_state := N_IDLE;
    undefine inv_kind;
    undefine inv_pasid;
    undefine inv_vpn;
    undefine inv_ctx;
  end;
end;

rule "all slices cleared"
  inv_state = N_WAIT_CLEAR & forall s: Slice do clear_state[s] = A_DONE endforall
==>
begin
  clear_req := false;
  inv_state := N_WAIT_CLEAR_LOW;
end;

rule "clear handshake ends"
  inv_state = N_WAIT_CLEAR_LOW & forall s: Slice do clear_state[s] = A_IDLE endforall
==>
begin
  inv_state := N_IDLE;
  undefine inv_kind;
  undefine inv_pasid;
  undefine inv_vpn;
  undefine inv_ctx;
end;

rule "all slices swept range"
  inv_state = N_WAIT_RANGE & forall s: Slice do range_state[s] = A_DONE endforall
==>
begin
  range_req := false;
  inv_state := N_WAIT_RANGE_LOW;
end;

rule "range handshake ends"
  inv_state = N_WAIT_RANGE_LOW & forall s: Slice do range_state[s] = A_IDLE endforall
==>
begin
  inv_state := N_IDLE;
  undefine inv_kind;
  undefine inv_pasid;
  undefine inv_vpn;
  undefine inv_ctx;
end;

------------------------------------------------------------------------
-- core reset alone, in mid-traffic

rule "core reset"
  !stopped & resets < RESETS
==>
begin
  resets := resets + 1;
  in_reset := true;
  if link != L_WAIT_ACK_LOW then SendToWalker(W_LINK_DOWN); end;
  ResetBlock();
end;

-- the minimum reset length covers the walker's reaction to ptw_link_req and the path back
rule "core reset ends"
  in_reset & from_walker_count = 0 &
  !exists i: 0..TO_WALKER-1 do i < to_walker_count & to_walker[i] = W_LINK_DOWN endexists
==>
begin
  in_reset := false;
end;

------------------------------------------------------------------------
-- properties

invariant "no entry under an ID that another PASID owns"
  forall s: Slice do forall c: Ctx do
    tlb[s][c].valid -> (id_state[c] != I_FREE & tlb[s][c].pasid = owner[c])
  endforall endforall;

invariant "no request holds a released or reused ID"
  forall r: ReqIndex do
    (req[r].state = R_WINDOW | req[r].state = R_QUEUE | req[r].state = R_MISS) ->
    (id_state[req[r].ctx] != I_FREE & req[r].pasid = owner[req[r].ctx])
  endforall;

invariant "no miss entry holds a released ID"
  forall s: Slice do forall m: MissIndex do
    missq[s][m].state != M_FREE -> id_state[missq[s][m].ctx] != I_FREE
  endforall endforall;

invariant "a pending context can always get an ID"
  forall w: Way do
    table[w].state = T_PENDING ->
    exists c: Ctx do id_state[c] != I_ACTIVE endexists
  endforall;

invariant "one ID per PASID"
  forall w: Way do forall w2: Way do
    (w != w2 & table[w].state != T_INVALID & table[w2].state != T_INVALID) ->
    (table[w].pasid != table[w2].pasid &
     (table[w].state = T_VALID & table[w2].state = T_VALID -> table[w].id != table[w2].id))
  endforall endforall;

invariant "active IDs are in the table"
  forall c: Ctx do
    id_state[c] = I_ACTIVE ->
    exists w: Way do table[w].state = T_VALID & table[w].id = c endexists
  endforall;

invariant "landing-buffer credits are conserved"
  forall s: Slice do
    rsp_credit[s] + rsp_credit_wire[s] + LandingCount(s) = LANDING
  endforall;
