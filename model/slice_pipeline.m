-- ============================================================================
-- slice_pipeline.m : slice and join pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule choices
-- ----------------------------------------------------------------------------

const
  TAGS              : 2;      -- demand tags of the one modelled port
  PAIR_ENTRIES      : 2;      -- pair-tracking entries per slice
  GENERATIONS       : 2;      -- hold data slots, one per tag
  MAX_REMAPS        : 2;
  MAX_INVALIDATIONS : 2;
  FAULT             : 0;      -- page-table value that is a walk fault

  -- A pair in its join cycle during the invalidation allocates stale
  STALE_AT_JOIN     : true;
  -- The fill-bus compare of cycle 3 hits only a fresh miss-table entry
  BUS_HIT_FRESH     : true;
  -- An invalidation wins over a fill write in the same cycle
  INVALIDATE_WINS   : true;
  -- The join reports an old hold half to the home slice as not recorded
  OLD_NOT_RECORDED  : true;

type
  Tag       : 0..TAGS-1;
  Kind      : 0..1;           -- 0 pixel page, 1 header page
  Value     : 0..1;
  Gen       : 0..GENERATIONS-1;
  Entry     : 0..PAIR_ENTRIES-1;
  Count     : 0..3;
  FillKind  : 0..2;           -- fill on the bus: 0 pixel, 1 header, 2 none

  Outcome   : enum { HIT, RECORDED, NOT_RECORDED, FROM_HOLD };
  MissState : enum { FREE, SENT, FILLED };

  -- A half that is looked up leads when its generation is defined
  Half : record
    lookup    : boolean;
    generation: Gen;
    outcome   : Outcome;
    value     : Value;
  end;

  Pair : record
    valid     : boolean;
    tag       : Tag;
    replay    : boolean;
    stale     : boolean;
    early     : boolean;      -- accepted before the last invalidation
    answered  : boolean;      -- answered by the join, replay discarded
    halves    : array [Kind] of Half;
  end;

  HoldSlot : record
    present   : boolean;
    current   : boolean;      -- cleared by an invalidation, so the data is old
    value     : Value;
  end;

  Hold : record
    tag       : boolean;      -- one page of each kind, so the tag is a match bit
    generation: Gen;
    slots     : array [Gen] of HoldSlot;
  end;

  MissEntry : record
    state     : MissState;
    stale     : boolean;
    value     : Value;        -- walk answer, kept from the fill on
  end;

  PairEntry : record
    used      : boolean;
    mask      : array [Tag] of boolean;
    stale     : boolean;
    arrived   : array [Kind] of boolean;
    values    : array [Kind] of Value;
  end;

-- Slice 0 owns the pixel page, slice 1 the header page
var
  page_table    : array [Kind] of Value;
  remap_pending : boolean;
  remaps        : Count;
  invalidations : Count;
  since_inv     : Count;      -- cycles since the invalidation, 3 for long ago

  tag_busy      : array [Tag] of boolean;
  replay_wait   : array [Tag] of boolean;
  tag_checked   : array [Tag] of boolean;   -- accepted after the last remap was invalidated
  holds         : array [Kind] of Hold;
  decode        : Pair;
  candidate     : Pair;
  stage3        : Pair;
  stage4        : Pair;
  stage5        : Pair;

  sram_valid    : array [Kind] of boolean;
  sram_value    : array [Kind] of Value;
  miss          : array [Kind] of MissEntry;
  walk_value    : array [Kind] of Value;
  read_done     : boolean;    -- pixel fill: set read, write pending
  pairs         : array [Kind] of array [Entry] of PairEntry;
  bus_held      : FillKind;   -- fill of the previous cycle
  bus_held_value: Value;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_pair(var pair : Pair);
begin
  pair.valid := false;
  undefine pair.tag;
  undefine pair.replay;
  undefine pair.stale;
  undefine pair.early;
  undefine pair.answered;
  undefine pair.halves;
end;

procedure clear_entry(var entry : PairEntry);
begin
  entry.used := false;
  for t : Tag do entry.mask[t] := false; endfor;
  undefine entry.stale;
  undefine entry.arrived;
  undefine entry.values;
end;

procedure free_miss(kind : Kind);
begin
  miss[kind].state := FREE;
  undefine miss[kind].stale;
  undefine miss[kind].value;
  undefine walk_value[kind];
  if kind = 0 then read_done := false; endif;
end;

procedure check(checked : boolean; pixel : Value; header : Value);
begin
  if checked then
    assert pixel = page_table[0] "pixel translation older than the invalidation";
    assert header = page_table[1] "header translation older than the invalidation";
  endif;
end;

-- A follower accepted after the last invalidation that sees old data
function takes_old(pair : Pair) : boolean;
var gen : Gen;
begin
  if !pair.valid then return false; endif;
  if pair.replay | pair.early then return false; endif;
  for k : Kind do
    if !pair.halves[k].lookup then
      gen := pair.halves[k].generation;
      if holds[k].slots[gen].present & !holds[k].slots[gen].current then return true; endif;
    endif;
  endfor;
  return false;
end;

-- A leader's slot still needed by a follower that has not joined
function slot_waited(kind : Kind; gen : Gen) : boolean;
begin
  return (decode.valid & !decode.replay & !decode.halves[kind].lookup &
          decode.halves[kind].generation = gen) |
         (candidate.valid & !candidate.replay & !candidate.halves[kind].lookup &
          candidate.halves[kind].generation = gen) |
         (stage3.valid & !stage3.replay & !stage3.halves[kind].lookup &
          stage3.halves[kind].generation = gen);
end;

function fill_possible(bus : FillKind) : boolean;
begin
  if bus = 2 then return true; endif;
  return miss[bus].state = SENT;
end;

function waiting() : boolean;
begin
  return exists t : Tag do replay_wait[t] endexists;
end;

function completion_ready() : boolean;
begin
  return exists s : Kind do exists e : Entry do
    pairs[s][e].used & pairs[s][e].arrived[0] & pairs[s][e].arrived[1]
  endexists endexists;
end;

-- ----------------------------------------------------------------------------
-- Cycle 3: one half against SRAM, miss table and fill bus
-- ----------------------------------------------------------------------------

procedure look_up(var half : Half; kind : Kind; bus : FillKind; bus_value : Value);
var bus_hit : boolean;
begin
  bus_hit := bus = kind & miss[kind].state = SENT &
             (!BUS_HIT_FRESH | !miss[kind].stale);
  undefine half.value;
  if sram_valid[kind] then
    half.outcome := HIT;
    half.value := sram_value[kind];
  elsif miss[kind].state = FILLED then
    half.outcome := HIT;
    half.value := miss[kind].value;
  elsif bus_hit then
    half.outcome := HIT;
    half.value := bus_value;
  elsif miss[kind].state != FREE then
    if miss[kind].stale then
      half.outcome := NOT_RECORDED;
    else
      half.outcome := RECORDED;
    endif;
  else
    half.outcome := RECORDED;
    miss[kind].state := SENT;
    miss[kind].stale := false;
    walk_value[kind] := page_table[kind];
  endif;
end;

-- ----------------------------------------------------------------------------
-- Cycle 5: allocation in the home slice
-- ----------------------------------------------------------------------------

procedure allocate(pair : Pair; bus : FillKind; bus_value : Value; var tracked : boolean);
var home : Kind;
    placed : boolean;
begin
  tracked := false;
  if pair.halves[0].lookup then home := 0; else home := 1; endif;
  if (pair.halves[0].outcome = HIT | pair.halves[0].outcome = FROM_HOLD) &
     (pair.halves[1].outcome = HIT | pair.halves[1].outcome = FROM_HOLD) then
    tracked := true;
    return;
  endif;
  if pair.halves[0].outcome = NOT_RECORDED | pair.halves[1].outcome = NOT_RECORDED then
    return;
  endif;

  -- Merge
  for e : Entry do
    if !tracked & pairs[home][e].used & !pairs[home][e].stale then
      pairs[home][e].mask[pair.tag] := true;
      tracked := true;
    endif;
  endfor;
  if tracked then return; endif;

  -- Allocate, capturing the fills of this cycle and the last
  placed := false;
  for e : Entry do
    if !placed & !pairs[home][e].used then
      placed := true;
      tracked := true;
      pairs[home][e].used := true;
      pairs[home][e].mask[pair.tag] := true;
      pairs[home][e].stale := pair.stale;
      for k : Kind do
        if pair.halves[k].outcome = HIT | pair.halves[k].outcome = FROM_HOLD then
          pairs[home][e].arrived[k] := true;
          pairs[home][e].values[k] := pair.halves[k].value;
        elsif bus = k then
          pairs[home][e].arrived[k] := true;
          pairs[home][e].values[k] := bus_value;
        elsif bus_held = k then
          pairs[home][e].arrived[k] := true;
          pairs[home][e].values[k] := bus_held_value;
        else
          pairs[home][e].arrived[k] := false;
          undefine pairs[home][e].values[k];
        endif;
      endfor;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for k : Kind do
    page_table[k] := 1;
    sram_valid[k] := false;
    undefine sram_value[k];
    free_miss(k);
    holds[k].tag := false;
    holds[k].generation := 0;
    for g : Gen do
      holds[k].slots[g].present := false;
      holds[k].slots[g].current := false;
      undefine holds[k].slots[g].value;
    endfor;
    for e : Entry do clear_entry(pairs[k][e]); endfor;
  endfor;
  remap_pending := false;
  remaps := 0;
  invalidations := 0;
  since_inv := 3;
  for t : Tag do
    tag_busy[t] := false;
    replay_wait[t] := false;
    undefine tag_checked[t];
  endfor;
  clear_pair(decode);
  clear_pair(candidate);
  clear_pair(stage3);
  clear_pair(stage4);
  clear_pair(stage5);
  read_done := false;
  bus_held := 2;
  undefine bus_held_value;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

ruleset accept : boolean; bus : FillKind; invalidate : boolean do
  rule "cycle"
    fill_possible(bus) &
    (!invalidate | invalidations < MAX_INVALIDATIONS)
  ==>
  var bus_value : Value;
      tracked   : boolean;
      next      : Pair;
      ready     : boolean;
      done      : boolean;
      free_tag  : boolean;
      new_tag   : Tag;
      slot_used : array [Kind] of boolean;
      written   : array [Kind] of boolean;
      old       : array [Kind] of boolean;
      gen       : Gen;
  begin
    if bus != 2 then bus_value := walk_value[bus]; else undefine bus_value; endif;
    ready := !waiting() & !completion_ready();

    -- Cycle 5: allocation
    if stage5.valid then
      allocate(stage5, bus, bus_value, tracked);
      assert !(tracked & stage5.answered) "answered pair tracked again";
      if !tracked & !stage5.answered then replay_wait[stage5.tag] := true; endif;
      clear_pair(stage5);
    endif;

    -- Completion, one a cycle
    done := false;
    for s : Kind do for e : Entry do
      if !done & pairs[s][e].used & pairs[s][e].arrived[0] & pairs[s][e].arrived[1] then
        for t : Tag do
          if !done & pairs[s][e].mask[t] then
            done := true;
            assert tag_busy[t] & !replay_wait[t] "completion for a tag that is not waiting";
            check(tag_checked[t], pairs[s][e].values[0], pairs[s][e].values[1]);
            pairs[s][e].mask[t] := false;
            tag_busy[t] := false;
            undefine tag_checked[t];
          endif;
        endfor;
        if !exists t : Tag do pairs[s][e].mask[t] endexists then
          clear_entry(pairs[s][e]);
        endif;
      endif;
    endfor; endfor;

    -- Cycle 4: join and hold registers
    if stage4.valid then
      for k : Kind do
        old[k] := false;
        if stage4.halves[k].lookup then
          if !isundefined(stage4.halves[k].generation) then
            gen := stage4.halves[k].generation;
            if stage4.halves[k].outcome = HIT & stage4.halves[k].value != FAULT then
              holds[k].slots[gen].present := true;
              holds[k].slots[gen].value := stage4.halves[k].value;
            elsif holds[k].generation = gen then
              holds[k].tag := false;
            endif;
          endif;
        else
          gen := stage4.halves[k].generation;
          if holds[k].slots[gen].present then
            stage4.halves[k].outcome := FROM_HOLD;
            stage4.halves[k].value := holds[k].slots[gen].value;
            old[k] := !holds[k].slots[gen].current;
          else
            stage4.halves[k].outcome := NOT_RECORDED;
          endif;
        endif;
        undefine stage4.halves[k].generation;
      endfor;
      undefine stage4.early;

      if (!stage4.halves[0].lookup & stage4.halves[0].outcome = NOT_RECORDED) |
         (!stage4.halves[1].lookup & stage4.halves[1].outcome = NOT_RECORDED) then
        -- follower without data
        replay_wait[stage4.tag] := true;
        clear_pair(stage4);
      else
        if (stage4.halves[0].outcome = HIT | stage4.halves[0].outcome = FROM_HOLD) &
           (stage4.halves[1].outcome = HIT | stage4.halves[1].outcome = FROM_HOLD) then
          assert tag_busy[stage4.tag] "answer for a tag that is not waiting";
          check(tag_checked[stage4.tag], stage4.halves[0].value, stage4.halves[1].value);
          tag_busy[stage4.tag] := false;
          undefine tag_checked[stage4.tag];
          stage4.answered := true;
        else
          stage4.answered := false;
        endif;

        -- Old halves go to the home slice as not recorded
        if OLD_NOT_RECORDED then
          for k : Kind do
            if old[k] then
              stage4.halves[k].outcome := NOT_RECORDED;
              undefine stage4.halves[k].value;
            endif;
          endfor;
        endif;

        if stage4.answered &
           !(stage4.halves[0].outcome = NOT_RECORDED | stage4.halves[1].outcome = NOT_RECORDED) then
          clear_pair(stage4);
        elsif !stage4.halves[0].lookup & !stage4.halves[1].lookup then
          -- no home slice
          clear_pair(stage4);
        endif;
      endif;
    endif;

    -- Cycle 3: lookups, else the fill engines take the slot
    for k : Kind do
      slot_used[k] := false;
      written[k] := false;
    endfor;
    if stage3.valid then
      for k : Kind do
        if stage3.halves[k].lookup then
          look_up(stage3.halves[k], k, bus, bus_value);
          slot_used[k] := true;
        endif;
      endfor;
      stage3.stale := invalidate | since_inv <= 2;
    endif;
    for k : Kind do
      if !slot_used[k] & miss[k].state = FILLED then
        if k = 0 & !read_done then
          read_done := true;
        else
          sram_valid[k] := true;
          sram_value[k] := miss[k].value;
          written[k] := true;
          free_miss(k);
        endif;
      endif;
    endfor;

    -- Fill bus
    for k : Kind do
      if bus = k then
        assert miss[k].state = SENT "fill for a page with no walk";
        if miss[k].stale | bus_value = FAULT then
          free_miss(k);
        else
          miss[k].state := FILLED;
          miss[k].value := bus_value;
        endif;
        for s : Kind do for e : Entry do
          if pairs[s][e].used & !pairs[s][e].arrived[k] then
            pairs[s][e].arrived[k] := true;
            pairs[s][e].values[k] := bus_value;
          endif;
        endfor; endfor;
      endif;
    endfor;
    bus_held := bus;
    if bus != 2 then bus_held_value := bus_value; else undefine bus_held_value; endif;

    -- Cycle 0: acceptance and hold compare, replays first
    clear_pair(next);
    free_tag := false;
    for t : Tag do
      if !free_tag & !tag_busy[t] then free_tag := true; new_tag := t; endif;
    endfor;
    if waiting() then
      for t : Tag do
        if !next.valid & replay_wait[t] then
          next.valid := true;
          next.tag := t;
          next.replay := true;
          replay_wait[t] := false;
        endif;
      endfor;
      for k : Kind do
        next.halves[k].lookup := true;
        undefine next.halves[k].generation;
      endfor;
    elsif accept & ready & free_tag then
      next.valid := true;
      next.tag := new_tag;
      next.replay := false;
      next.early := false;
      tag_busy[new_tag] := true;
      tag_checked[new_tag] := !remap_pending;
      for k : Kind do
        next.halves[k].lookup := !holds[k].tag;
        if holds[k].tag then
          next.halves[k].generation := holds[k].generation;
        elsif invalidate then
          -- A leader in the clear cycle takes no tag and no generation
          undefine next.halves[k].generation;
        else
          gen := (holds[k].generation + 1) % GENERATIONS;
          assert !slot_waited(k, gen) "hold slot reused while a follower waits";
          holds[k].tag := true;
          holds[k].generation := gen;
          holds[k].slots[gen].present := false;
          holds[k].slots[gen].current := true;
          undefine holds[k].slots[gen].value;
          next.halves[k].generation := gen;
        endif;
      endfor;
    endif;

    -- Invalidation, applied at the end of the cycle
    if invalidate then
      invalidations := invalidations + 1;
      remap_pending := false;
      for k : Kind do
        if INVALIDATE_WINS | !written[k] then
          sram_valid[k] := false;
          undefine sram_value[k];
        endif;
        if miss[k].state = FILLED then
          free_miss(k);
        elsif miss[k].state = SENT then
          miss[k].stale := true;
        endif;
        holds[k].tag := false;
        for g : Gen do holds[k].slots[g].current := false; endfor;
        for e : Entry do
          if pairs[k][e].used then pairs[k][e].stale := true; endif;
        endfor;
      endfor;
      if STALE_AT_JOIN & stage4.valid then stage4.stale := true; endif;
      if next.valid & !next.replay then next.early := true; endif;
      if decode.valid & !decode.replay then decode.early := true; endif;
      if candidate.valid & !candidate.replay then candidate.early := true; endif;
      if stage3.valid & !stage3.replay then stage3.early := true; endif;
      since_inv := 1;
    elsif since_inv < 3 then
      since_inv := since_inv + 1;
    endif;

    -- Pipeline registers
    if stage4.valid then stage5 := stage4; endif;
    stage4 := stage3;
    stage3 := candidate;
    candidate := decode;
    decode := next;
  endrule;
endruleset;

ruleset k : Kind; walk_sees : boolean do
  rule "page table remapped"
    remaps < MAX_REMAPS
  ==>
    remaps := remaps + 1;
    page_table[k] := 1 - page_table[k];
    remap_pending := true;
    if walk_sees & miss[k].state = SENT then walk_value[k] := page_table[k]; endif;
    for t : Tag do
      if tag_busy[t] then tag_checked[t] := false; endif;
    endfor;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no fault in a TLB"
  forall k : Kind do sram_valid[k] -> sram_value[k] != FAULT endforall;

invariant "no stale translation after the invalidation"
  !remap_pending -> forall k : Kind do
    (sram_valid[k] -> sram_value[k] = page_table[k]) &
    forall g : Gen do
      (holds[k].slots[g].present & holds[k].slots[g].current) ->
        holds[k].slots[g].value = page_table[k]
    endforall
  endforall;

invariant "no pair accepted after the invalidation takes old data"
  !takes_old(decode) & !takes_old(candidate) & !takes_old(stage3) & !takes_old(stage4);

invariant "fresh pair entries hold current translations"
  !remap_pending -> forall s : Kind do forall e : Entry do forall k : Kind do
    (pairs[s][e].used & !pairs[s][e].stale & pairs[s][e].arrived[k]) ->
      pairs[s][e].values[k] = page_table[k]
  endforall endforall endforall;

liveness "every demand pair completes"
  forall t : Tag do !tag_busy[t] endforall;
