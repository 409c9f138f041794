-- ============================================================================
-- pair_protocol.m : pair tracking and walk link protocol model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS             : 2;
  TAGS              : 1;     -- demand pairs in flight per port
  PAGES             : 1;     -- pages of each kind
  SLICES            : 2;
  PAIR_ENTRIES      : 2;     -- pair-tracking entries per slice
  MISS_ENTRIES      : 2;     -- miss-table entries per slice
  CREDITS           : 1;
  LOOKAHEAD_RESERVE : 0;
  FILL_PLACES       : 2;
  MAX_REMAPS        : 1;
  MAX_INVALIDATIONS : 1;
  MAX_LOOKAHEAD     : 1;     -- lookahead pairs over the whole run
  MAX_LINK_RESETS   : 1;
  FAULT             : 0;     -- page-table value that is a walk fault

type
  Port      : scalarset(PORTS);
  Tag       : scalarset(TAGS);
  Kind      : 0..1;          -- 0 pixel, 1 header
  Vpn       : 0..PAGES-1;
  SliceId   : 0..SLICES-1;
  PairSlot  : scalarset(PAIR_ENTRIES);
  Value     : 0..1;
  Count     : 0..4;
  WalkSlot  : 0..FILL_PLACES-1;
  MmuSlot   : scalarset(FILL_PLACES);

  Outcome   : enum { HIT, RECORDED, NOT_RECORDED };
  MissState : enum { FREE, WAITING, SENT, FILLED };
  PairState : enum { IDLE, ISSUED, FLIGHT, TRACKED };

  Half : record
    outcome : Outcome;
    value   : Value;
  end;

  Pair : record
    state     : PairState;
    pixel     : Vpn;
    header    : Vpn;
    checked   : boolean;     -- accepted after the last remap was invalidated
    stale     : boolean;     -- an invalidation fell between lookup and allocation
    halves    : array [Kind] of Half;
  end;

  MissEntry : record
    state     : MissState;
    lookahead : boolean;
    stale     : boolean;
    value     : Value;
  end;

  PairEntry : record
    used      : boolean;
    port      : Port;
    pixel     : Vpn;
    header    : Vpn;
    mask      : array [Tag] of boolean;
    lookahead : boolean;
    stale     : boolean;
    arrived   : array [Kind] of boolean;
    values    : array [Kind] of Value;
  end;

  Walk : record
    used      : boolean;
    kind      : Kind;
    vpn       : Vpn;
    lookahead : boolean;
      value     : Value;
  end;

var
  page_table    : array [Kind] of array [Vpn] of Value;
  remap_pending : boolean;
  remaps        : Count;
  invalidations : Count;
  link_resets   : Count;
  lookaheads    : Count;

  demand        : array [Port] of array [Tag] of Pair;
  lookahead     : array [Port] of Pair;

  sram_valid    : array [Kind] of array [Vpn] of boolean;
  sram_value    : array [Kind] of array [Vpn] of Value;
  miss          : array [Kind] of array [Vpn] of MissEntry;
  pairs         : array [SliceId] of array [PairSlot] of PairEntry;

  link_up       : boolean;
  credits       : Count;
  credit_return : Count;
  places        : Count;
  requests      : array [MmuSlot] of Walk;    -- sent, not yet taken by the MMU
  at_mmu        : array [MmuSlot] of Walk;    -- taken by the MMU, walk in progress
  fill_fifo     : array [WalkSlot] of Walk;   -- in order, slot 0 leaves first

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function owner(kind : Kind; vpn : Vpn) : SliceId;
begin
  return (kind + vpn) % SLICES;
end;

function home(pair : Pair) : SliceId;
begin
  return owner(0, pair.pixel);
end;

function page_of(pair : Pair; kind : Kind) : Vpn;
begin
  if kind = 0 then return pair.pixel; else return pair.header; endif;
end;

function entries_in(kind : Kind; vpn : Vpn) : Count;
var n : Count;
begin
  n := 0;
  for k : Kind do for v : Vpn do
    if owner(k, v) = owner(kind, vpn) & miss[k][v].state != FREE then n := n + 1; endif;
  endfor; endfor;
  return n;
end;

function lookahead_misses(kind : Kind; vpn : Vpn) : Count;
var n : Count;
begin
  n := 0;
  for k : Kind do for v : Vpn do
    if owner(k, v) = owner(kind, vpn) & miss[k][v].state != FREE & miss[k][v].lookahead then
      n := n + 1;
    endif;
  endfor; endfor;
  return n;
end;

function walks_for(kind : Kind; vpn : Vpn) : Count;
var n : Count;
begin
  n := 0;
  for m : MmuSlot do
    if requests[m].used & requests[m].kind = kind & requests[m].vpn = vpn then n := n + 1; endif;
    if at_mmu[m].used & at_mmu[m].kind = kind & at_mmu[m].vpn = vpn then n := n + 1; endif;
  endfor;
  for w : WalkSlot do
    if fill_fifo[w].used & fill_fifo[w].kind = kind & fill_fifo[w].vpn = vpn then n := n + 1; endif;
  endfor;
  return n;
end;

function walks_in_flight() : Count;
var n : Count;
begin
  n := 0;
  for m : MmuSlot do
    if requests[m].used then n := n + 1; endif;
    if at_mmu[m].used then n := n + 1; endif;
  endfor;
  for w : WalkSlot do
    if fill_fifo[w].used then n := n + 1; endif;
  endfor;
  return n;
end;

function requests_queued() : Count;
var n : Count;
begin
  n := 0;
  for m : MmuSlot do
    if requests[m].used then n := n + 1; endif;
  endfor;
  return n;
end;

function lookahead_entries(s : SliceId) : Count;
var n : Count;
begin
  n := 0;
  for e : PairSlot do
    if pairs[s][e].used & pairs[s][e].lookahead then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_walk(var walk : Walk);
begin
  walk.used := false;
  undefine walk.kind;
  undefine walk.vpn;
  undefine walk.lookahead;
  undefine walk.value;
end;

procedure clear_pair(var pair : Pair);
begin
  pair.state := IDLE;
  undefine pair.pixel;
  undefine pair.header;
  undefine pair.checked;
  undefine pair.stale;
  undefine pair.halves;
end;

procedure clear_entry(var entry : PairEntry);
begin
  entry.used := false;
  undefine entry.port;
  undefine entry.pixel;
  undefine entry.header;
  for t : Tag do entry.mask[t] := false; endfor;
  undefine entry.lookahead;
  undefine entry.stale;
  undefine entry.arrived;
  undefine entry.values;
end;

procedure free_miss(kind : Kind; vpn : Vpn);
begin
  miss[kind][vpn].state := FREE;
  undefine miss[kind][vpn].lookahead;
  undefine miss[kind][vpn].stale;
  undefine miss[kind][vpn].value;
end;

-- Data check of a response
procedure respond(pair : Pair; pixel : Value; header : Value);
begin
  if pair.checked then
    assert pixel = page_table[0][pair.pixel] "pixel translation walked before the invalidation";
    assert header = page_table[1][pair.header] "header translation walked before the invalidation";
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slice lookup (cycle 3) of one half
-- ----------------------------------------------------------------------------

procedure look_up(var half : Half; kind : Kind; vpn : Vpn; is_lookahead : boolean);
begin
  undefine half.value;
  if sram_valid[kind][vpn] then
    half.outcome := HIT;
    half.value := sram_value[kind][vpn];
  elsif miss[kind][vpn].state = FILLED then
    half.outcome := HIT;
    half.value := miss[kind][vpn].value;
  elsif miss[kind][vpn].state != FREE then
    if miss[kind][vpn].stale then
      half.outcome := NOT_RECORDED;
    else
      half.outcome := RECORDED;
      if !is_lookahead then miss[kind][vpn].lookahead := false; endif;
    endif;
  elsif entries_in(kind, vpn) >= MISS_ENTRIES then
    half.outcome := NOT_RECORDED;
  elsif is_lookahead & lookahead_misses(kind, vpn) >= MISS_ENTRIES / 2 then
    half.outcome := NOT_RECORDED;
  else
    half.outcome := RECORDED;
    miss[kind][vpn].state := WAITING;
    miss[kind][vpn].lookahead := is_lookahead;
    miss[kind][vpn].stale := false;
  endif;
end;

procedure look_up_pair(var pair : Pair; is_lookahead : boolean);
begin
  look_up(pair.halves[0], 0, pair.pixel, is_lookahead);
  look_up(pair.halves[1], 1, pair.header, is_lookahead);
  pair.stale := false;
  pair.state := FLIGHT;
end;

-- ----------------------------------------------------------------------------
-- Allocation in the home slice (cycle 5)
-- ----------------------------------------------------------------------------

-- Tracked is false when the pair is replayed or dropped
procedure allocate(pair : Pair; p : Port; t : Tag; is_lookahead : boolean; var tracked : boolean);
var s : SliceId;
begin
  s := home(pair);
  tracked := false;
  if pair.halves[0].outcome = NOT_RECORDED | pair.halves[1].outcome = NOT_RECORDED then
    return;
  endif;

  -- Merge
  for e : PairSlot do
    if pairs[s][e].used & !pairs[s][e].stale & pairs[s][e].port = p &
       pairs[s][e].pixel = pair.pixel & pairs[s][e].header = pair.header then
      if !is_lookahead then
        pairs[s][e].mask[t] := true;
        pairs[s][e].lookahead := false;
      endif;
      tracked := true;
      return;
    endif;
  endfor;

  -- Allocate
  if is_lookahead & lookahead_entries(s) >= PAIR_ENTRIES / 2 then
    return;
  endif;
  for e : PairSlot do
    if !pairs[s][e].used then
      pairs[s][e].used := true;
      pairs[s][e].port := p;
      pairs[s][e].pixel := pair.pixel;
      pairs[s][e].header := pair.header;
      if !is_lookahead then pairs[s][e].mask[t] := true; endif;
      pairs[s][e].lookahead := is_lookahead;
      pairs[s][e].stale := pair.stale;
      for k : Kind do
        pairs[s][e].arrived[k] := pair.halves[k].outcome = HIT;
        if pair.halves[k].outcome = HIT then
          pairs[s][e].values[k] := pair.halves[k].value;
        else
          undefine pairs[s][e].values[k];
        endif;
      endfor;
      tracked := true;
      return;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for k : Kind do for v : Vpn do
    page_table[k][v] := 1;
    sram_valid[k][v] := false;
    undefine sram_value[k][v];
    free_miss(k, v);
  endfor; endfor;
  remap_pending := false;
  remaps := 0;
  invalidations := 0;
  link_resets := 0;
  lookaheads := 0;
  for p : Port do
    for t : Tag do clear_pair(demand[p][t]); endfor;
    clear_pair(lookahead[p]);
  endfor;
  for s : SliceId do for e : PairSlot do clear_entry(pairs[s][e]); endfor; endfor;
  link_up := true;
  credits := 0;
  credit_return := CREDITS;
  places := 0;
  for m : MmuSlot do
    clear_walk(requests[m]);
    clear_walk(at_mmu[m]);
  endfor;
  for w : WalkSlot do clear_walk(fill_fifo[w]); endfor;
end;

-- ----------------------------------------------------------------------------
-- Ports
-- ----------------------------------------------------------------------------

ruleset p : Port; t : Tag; pixel : Vpn; header : Vpn do
  rule "demand pair accepted"
    demand[p][t].state = IDLE
  ==>
    demand[p][t].state := ISSUED;
    demand[p][t].pixel := pixel;
    demand[p][t].header := header;
    demand[p][t].checked := !remap_pending;
  endrule;
endruleset;

ruleset p : Port; pixel : Vpn; header : Vpn do
  rule "lookahead pair formed"
    lookahead[p].state = IDLE & lookaheads < MAX_LOOKAHEAD
  ==>
    lookaheads := lookaheads + 1;
    lookahead[p].state := ISSUED;
    lookahead[p].pixel := pixel;
    lookahead[p].header := header;
    lookahead[p].checked := false;
  endrule;
endruleset;

ruleset p : Port; t : Tag do
  rule "demand lookup"
    demand[p][t].state = ISSUED
  ==>
    look_up_pair(demand[p][t], false);
    if demand[p][t].halves[0].outcome = HIT & demand[p][t].halves[1].outcome = HIT then
      respond(demand[p][t], demand[p][t].halves[0].value, demand[p][t].halves[1].value);
      clear_pair(demand[p][t]);
    endif;
  endrule;

  rule "demand allocation"
    demand[p][t].state = FLIGHT
  ==>
  var tracked : boolean;
  begin
    allocate(demand[p][t], p, t, false, tracked);
    if tracked then
      demand[p][t].state := TRACKED;
      undefine demand[p][t].halves;
      undefine demand[p][t].stale;
    else
      demand[p][t].state := ISSUED;
      undefine demand[p][t].halves;
      undefine demand[p][t].stale;
    endif;
  endrule;
endruleset;

ruleset p : Port; t : Tag do
  rule "lookahead allocation"
    lookahead[p].state = FLIGHT
  ==>
  var tracked : boolean;
  begin
    allocate(lookahead[p], p, t, true, tracked);
    clear_pair(lookahead[p]);
  endrule;
endruleset;

ruleset p : Port do
  rule "lookahead lookup"
    lookahead[p].state = ISSUED
  ==>
    look_up_pair(lookahead[p], true);
    if lookahead[p].halves[0].outcome = HIT & lookahead[p].halves[1].outcome = HIT then
      clear_pair(lookahead[p]);
    endif;
  endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Pair tracking: completions
-- ----------------------------------------------------------------------------

ruleset s : SliceId; e : PairSlot; t : Tag do
  rule "completion"
    pairs[s][e].used & pairs[s][e].arrived[0] & pairs[s][e].arrived[1] & pairs[s][e].mask[t]
  ==>
  var p : Port;
  begin
    p := pairs[s][e].port;
    assert demand[p][t].state = TRACKED "completion for a tag that is not waiting";
    assert demand[p][t].pixel = pairs[s][e].pixel & demand[p][t].header = pairs[s][e].header
      "completion for other pages";
    respond(demand[p][t], pairs[s][e].values[0], pairs[s][e].values[1]);
    clear_pair(demand[p][t]);
    pairs[s][e].mask[t] := false;
    if forall u : Tag do !pairs[s][e].mask[u] endforall then
      clear_entry(pairs[s][e]);
    endif;
  endrule;
endruleset;

ruleset s : SliceId; e : PairSlot do
  rule "lookahead entry done"
    pairs[s][e].used & pairs[s][e].arrived[0] & pairs[s][e].arrived[1] &
    forall u : Tag do !pairs[s][e].mask[u] endforall
  ==>
    clear_entry(pairs[s][e]);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Walk arbiter and walk link
-- ----------------------------------------------------------------------------

ruleset k : Kind; v : Vpn; w : MmuSlot do
  rule "walk granted"
    link_up & miss[k][v].state = WAITING & places < FILL_PLACES & !requests[w].used &
    credits > (miss[k][v].lookahead ? LOOKAHEAD_RESERVE : 0) &
    -- demand before lookahead
    (miss[k][v].lookahead ->
       !exists k2 : Kind do exists v2 : Vpn do
          miss[k2][v2].state = WAITING & !miss[k2][v2].lookahead endexists endexists)
  ==>
    assert walks_for(k, v) = 0 "second walk for one page";
    miss[k][v].state := SENT;
    credits := credits - 1;
    places := places + 1;
    requests[w].used := true;
    requests[w].kind := k;
    requests[w].vpn := v;
    requests[w].lookahead := miss[k][v].lookahead;
  endrule;
endruleset;

ruleset w : MmuSlot; m : MmuSlot do
  rule "MMU takes a request"
    link_up & requests[w].used & !at_mmu[m].used
  ==>
    at_mmu[m] := requests[w];
    clear_walk(requests[w]);
    credit_return := credit_return + 1;
  endrule;
endruleset;

-- The walk reads the page table when its fill is sent
ruleset m : MmuSlot do
  rule "MMU sends a fill"
    link_up & at_mmu[m].used
  ==>
  var placed : boolean;
  begin
    placed := false;
    for w : WalkSlot do
      if !placed & !fill_fifo[w].used then
        fill_fifo[w] := at_mmu[m];
        fill_fifo[w].value := page_table[at_mmu[m].kind][at_mmu[m].vpn];
        placed := true;
      endif;
    endfor;
    assert placed "fill FIFO overflow";
    clear_walk(at_mmu[m]);
  endrule;
endruleset;

rule "credit returned"
  link_up & credit_return > 0
==>
  credit_return := credit_return - 1;
  credits := credits + 1;
  assert credits <= CREDITS "more credits than the MMU queue";
endrule;

-- Fill bus: every slice and every waiting pair see the fill in one cycle
rule "fill on the bus"
  fill_fifo[0].used
==>
var k : Kind;
    v : Vpn;
    value : Value;
begin
  k := fill_fifo[0].kind;
  v := fill_fifo[0].vpn;
  value := fill_fifo[0].value;
  for w : WalkSlot do
    if w < FILL_PLACES - 1 then
      fill_fifo[w] := fill_fifo[w + 1];
    else
      clear_walk(fill_fifo[w]);
    endif;
  endfor;
  places := places - 1;

  assert miss[k][v].state = SENT "fill for a page with no walk sent";
  if miss[k][v].stale | value = FAULT then
    free_miss(k, v);
  else
    miss[k][v].state := FILLED;
    miss[k][v].value := value;
  endif;

  for s : SliceId do for e : PairSlot do
    if pairs[s][e].used & !pairs[s][e].arrived[k] &
       ((k = 0 & pairs[s][e].pixel = v) | (k = 1 & pairs[s][e].header = v)) then
      pairs[s][e].arrived[k] := true;
      pairs[s][e].values[k] := value;
    endif;
  endfor; endfor;

  -- Capture registers of pairs between lookup and allocation
  for p : Port do
    for t : Tag do
      if demand[p][t].state = FLIGHT & demand[p][t].halves[k].outcome = RECORDED &
         page_of(demand[p][t], k) = v then
        demand[p][t].halves[k].outcome := HIT;
        demand[p][t].halves[k].value := value;
      endif;
    endfor;
    if lookahead[p].state = FLIGHT & lookahead[p].halves[k].outcome = RECORDED &
       page_of(lookahead[p], k) = v then
      lookahead[p].halves[k].outcome := HIT;
      lookahead[p].halves[k].value := value;
    endif;
  endfor;
end;

ruleset k : Kind; v : Vpn do
  rule "fill written"
    miss[k][v].state = FILLED
  ==>
    assert !miss[k][v].stale "stale fill held for a write";
    sram_valid[k][v] := true;
    sram_value[k][v] := miss[k][v].value;
    free_miss(k, v);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Software: remap, invalidation and walk reset
-- ----------------------------------------------------------------------------

ruleset k : Kind; v : Vpn do
  rule "page table remapped"
    remaps < MAX_REMAPS
  ==>
    remaps := remaps + 1;
    page_table[k][v] := 1 - page_table[k][v];
    remap_pending := true;
    for p : Port do
      for t : Tag do
        if demand[p][t].state != IDLE then demand[p][t].checked := false; endif;
      endfor;
    endfor;
  endrule;
endruleset;

-- Applied and acknowledged together; pairs accepted later are checked
rule "invalidation"
  invalidations < MAX_INVALIDATIONS
==>
  invalidations := invalidations + 1;
  remap_pending := false;
  for k : Kind do for v : Vpn do
    sram_valid[k][v] := false;
    undefine sram_value[k][v];
    if miss[k][v].state = FILLED then
      free_miss(k, v);
    elsif miss[k][v].state != FREE then
      miss[k][v].stale := true;
    endif;
  endfor; endfor;
  for s : SliceId do for e : PairSlot do
    if pairs[s][e].used then pairs[s][e].stale := true; endif;
  endfor; endfor;
  -- A pair between its lookup and its allocation allocates a stale entry,
  -- because its captured halves may come from walks older than this.
  for p : Port do
    for t : Tag do
      if demand[p][t].state = FLIGHT then demand[p][t].stale := true; endif;
    endfor;
    if lookahead[p].state = FLIGHT then lookahead[p].stale := true; endif;
  endfor;
endrule;

-- The MMU drops every walk and starts again from no credits
rule "walk reset"
  link_up & link_resets < MAX_LINK_RESETS
==>
  link_resets := link_resets + 1;
  link_up := false;
  for m : MmuSlot do
    clear_walk(requests[m]);
    clear_walk(at_mmu[m]);
  endfor;
  for w : WalkSlot do clear_walk(fill_fifo[w]); endfor;
  credits := 0;
  credit_return := 0;
  -- The dropped fills release their places
  places := 0;
  for k : Kind do for v : Vpn do
    if miss[k][v].state = SENT then miss[k][v].state := WAITING; endif;
  endfor; endfor;
endrule;

rule "walk link up"
  !link_up
==>
  link_up := true;
  credit_return := CREDITS;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one walk per page"
  forall k : Kind do forall v : Vpn do
    walks_for(k, v) <= 1 &
    (walks_for(k, v) = 1 -> miss[k][v].state = SENT)
  endforall endforall;

invariant "every sent entry has its walk"
  link_up -> forall k : Kind do forall v : Vpn do
    miss[k][v].state = SENT -> walks_for(k, v) = 1
  endforall endforall;

invariant "fill places cover every walk"
  places = walks_in_flight() & places <= FILL_PLACES;

invariant "credits conserved"
  link_up -> credits + credit_return + requests_queued() = CREDITS;

invariant "no fault in a TLB"
  forall k : Kind do forall v : Vpn do
    sram_valid[k][v] -> sram_value[k][v] != FAULT
  endforall endforall;

invariant "no stale translation after the invalidation"
  !remap_pending -> forall k : Kind do forall v : Vpn do
    (sram_valid[k][v] -> sram_value[k][v] = page_table[k][v]) &
    (miss[k][v].state = FILLED -> miss[k][v].value = page_table[k][v])
  endforall endforall;

invariant "lookahead entries capped"
  forall s : SliceId do lookahead_entries(s) <= PAIR_ENTRIES / 2 endforall;

liveness "every demand pair completes"
  forall p : Port do forall t : Tag do demand[p][t].state = IDLE endforall endforall;
