const
  PAGES: 4;
  OTHERS: 2;
  WINDOW: 16;
  LATEST: 6;
  GAP: true;
  RECHECK: true;

type
  page_t: 0..PAGES-1;
  index_t: 0..PAGES;
  phys_t: enum { OLD, SPARE };
  kind_t: enum { NEW, REQUESTED };
  engine_t: enum { IDLE, PICK, WAIT, CHECK, WRITE, DONE };

  stage_r: record
    valid: boolean;
    other: boolean;
    page: page_t;
    phys: phys_t;
    requested: boolean;
    cancel: boolean;
  end;

  -- first word on offer and the registered decision
  first_r: record
    valid: boolean;
    other: boolean;
    page: page_t;
    ready: boolean;
    requested: boolean;
  end;

  refetch_r: record
    present: boolean;
    taking: boolean;
    next: index_t;
    last_known: boolean;
    last: page_t;
  end;

var
  -- save dma
  dma_valid: boolean;
  dma_other: boolean;
  dma_page: page_t;
  dma_kind: kind_t;
  new_next: index_t;
  others_left: 0..OTHERS;
  request_head: index_t;
  request_issued: index_t;

  -- top
  i0: first_r;
  i1: stage_r;
  r: stage_r;
  l1: stage_r;
  l2: stage_r;
  s1: stage_r;
  map_phys: phys_t;
  refetch: refetch_r;
  engine: engine_t;
  failed: boolean;
  failed_page: page_t;

  -- partition
  p1: stage_r;
  p2: stage_r;
  redirect_pending: boolean;
  redirect_applied: boolean;
  window: 0..WINDOW;
  range_high: page_t;
  range_sent: boolean;

  -- observation only
  in_old: array [page_t] of boolean;
  spare_next: index_t;

procedure clear_stage(var stage: stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

function matches(stage: stage_r; fire: boolean): boolean;
begin
  return fire & stage.valid & !stage.other & stage.page >= failed_page;
end;

function moved(stage: stage_r; fire: boolean): stage_r;
var next: stage_r;
begin
  next := stage;
  if matches(stage, fire) then
    next.cancel := true;
  end;
  return next;
end;

function taken_now(): boolean;
begin
  return dma_valid & i0.valid & i0.ready;
end;

function taken_kind(kind: kind_t): 0..1;
begin
  if taken_now() then
    if !dma_other & dma_kind = kind then
      return 1;
    end;
  end;
  return 0;
end;

function taken_other(): 0..1;
begin
  if taken_now() then
    if dma_other then
      return 1;
    end;
  end;
  return 0;
end;

function save_done(): boolean;
begin
  return !dma_valid & new_next = PAGES & others_left = 0
       & request_head = request_issued
       & !i0.valid & !i1.valid & !r.valid & !l1.valid & !l2.valid & !s1.valid
       & !p1.valid & !p2.valid
       & (engine = IDLE | (engine = DONE & range_sent & !refetch.taking));
end;

startstate "reset"
begin
  dma_valid := false;
  undefine dma_other;
  undefine dma_page;
  undefine dma_kind;
  new_next := 0;
  others_left := OTHERS;
  request_head := 0;
  request_issued := 0;

  undefine i0;
  i0.valid := false;
  clear_stage(i1);
  clear_stage(r);
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(s1);
  map_phys := OLD;
  undefine refetch;
  refetch.present := false;
  refetch.taking := false;
  engine := IDLE;
  failed := false;
  undefine failed_page;

  clear_stage(p1);
  clear_stage(p2);
  redirect_pending := false;
  redirect_applied := false;
  window := 0;
  undefine range_high;
  range_sent := false;

  for p: page_t do
    in_old[p] := false;
  end;
  undefine spare_next;
end;

-- one core clock cycle, with the dma's action, the room flags behind the
-- admission decision, a fail of a page in a tracker entry and the dma
-- taking a refetch request as its inputs

ruleset action: 0..3; room: boolean; fail: index_t; take: boolean do
rule "clock"
  (fail = PAGES | (engine = IDLE & !failed & in_old[fail]))
  & (action != 1 | ((!dma_valid | taken_now())
                    & (request_head + taken_kind(REQUESTED) < request_issued
                       | new_next + taken_kind(NEW) < PAGES)))
  & (action != 2 | (dma_valid & !taken_now() & dma_kind = NEW
                    & request_head < request_issued))
  & (action != 3 | ((!dma_valid | taken_now())
                    & request_head + taken_kind(REQUESTED) = request_issued
                    & others_left > taken_other()))
  & (!take | (refetch.present && refetch.last_known && request_issued <= refetch.last))
==>
var accepted: boolean;
var lookup_next: boolean;
var lookup_access: boolean;
var top_fire: boolean;
var part_fire: boolean;
var offset: 0..WINDOW;
var next_i0: first_r;
var next_i1: stage_r;
var next_r: stage_r;
var next_p2: stage_r;
var next_refetch: refetch_r;
begin
  top_fire := engine = WRITE;
  part_fire := redirect_pending;
  lookup_next := i0.valid & i0.ready;
  lookup_access := i1.valid;
  next_refetch := refetch;

  -- i0 to i1, taken with the lpn and decision registered a cycle earlier
  accepted := dma_valid & i0.valid & i0.ready;
  clear_stage(next_i1);
  if accepted then
    if dma_other != i0.other then
      error "first word taken under the lpn of the word it replaced";
    end;
    if !dma_other then
      if dma_page != i0.page then
        error "first word taken under the lpn of the word it replaced";
      end;
    end;
    next_i1.valid := true;
    next_i1.other := i0.other;
    if !i0.other then
      next_i1.page := i0.page;
    end;
    next_i1.requested := i0.requested;
    next_i1.cancel := false;
    cover "page taken in the redirect cycle" top_fire & !i0.other;
  end;

  -- i1 addresses the map and is checked against the refetch record
  if top_fire & i1.valid then
    error "map written in a cycle with a first word in i1";
  end;
  next_r := i1;
  if i1.valid & !i1.other then
    next_r.phys := map_phys;
    if i1.requested then
      if !refetch.taking | refetch.next != i1.page then
        error "requested page taken out of order";
      end;
      next_refetch.next := refetch.next + 1;
      if refetch.last_known & refetch.next = refetch.last then
        next_refetch.taking := false;
      end;
    elsif RECHECK & refetch.taking & i1.page >= failed_page then
      next_r.cancel := true;
      cover "new page cancelled at the map read" true;
    end;
  end;

  -- top compare, then partition input and tracker entry
  cover "page cancelled in r" matches(r, top_fire);
  cover "page cancelled in l1" matches(l1, top_fire);
  cover "page cancelled in l2" matches(l2, top_fire);
  cover "page cancelled in p1" matches(p1, part_fire);

  -- the page_ ports are driven from s1, so a page in s1 in the redirect
  -- cycle leaves uncancelled and is caught in p1 a cycle later
  next_p2 := moved(p1, part_fire);

  if part_fire then
    for p: page_t do
      if p >= failed_page & in_old[p] then
        in_old[p] := false;
        cover "later page cancelled in its tracker entry" p > failed_page;
        if p > range_high then
          range_high := p;
        end;
      end;
    end;
  end;

  -- range collection at the partition input
  if p1.valid & !p1.other & (p1.cancel | matches(p1, part_fire)) then
    if window = 0 & !part_fire then
      error "cancelled page reached the channel outside its collection window";
    end;
    offset := part_fire ? 0 : WINDOW - window;
    cover "cancelled page reached the channel at the latest arrival" offset = LATEST;
    if offset > LATEST then
      error "cancelled page reached the channel after the latest arrival";
    end;
    if p1.page > range_high then
      range_high := p1.page;
    end;
  end;

  if next_p2.valid & !next_p2.other & !next_p2.cancel then
    if next_p2.phys = OLD then
      if redirect_applied | part_fire then
        if next_p2.page >= failed_page then
          error "page entered the tracker uncancelled with the old block";
        end;
      end;
      if in_old[next_p2.page] then
        error "page entered the tracker twice";
      end;
      in_old[next_p2.page] := true;
    else
      if next_p2.page != spare_next then
        error "page sent to the spare out of page order";
      end;
      spare_next := spare_next + 1;
    end;
  end;

  if part_fire then
    redirect_applied := true;
    window := WINDOW - 1;
  elsif window > 0 then
    window := window - 1;
    if window = 0 then
      range_sent := true;
      next_refetch.last_known := true;
      next_refetch.last := range_high;
      request_issued := failed_page;
      request_head := failed_page;
    end;
  end;

  p2 := next_p2;
  p1 := s1;
  s1 := moved(l2, top_fire);
  l2 := moved(l1, top_fire);
  l1 := moved(r, top_fire);
  r := next_r;
  i1 := next_i1;
  redirect_pending := top_fire;

  -- redirect engine
  switch engine
  case PICK:
    cover "engine waits for the map port" lookup_access;
    if !lookup_access then
      engine := WAIT;
    end;
  case WAIT:
    engine := CHECK;
  case CHECK:
    if map_phys != OLD then
      error "stale check failed on the first fail";
    end;
    -- hold while dma_ready may let a first word into i1 in the write cycle
    cover "engine holds for a first word" lookup_next;
    if !lookup_next then
      engine := WRITE;
    end;
  case WRITE:
    map_phys := SPARE;
    next_refetch.present := true;
    next_refetch.taking := true;
    next_refetch.next := failed_page;
    next_refetch.last_known := false;
    spare_next := failed_page;
    range_high := failed_page;
    engine := DONE;
  end;
  if fail < PAGES then
    failed := true;
    failed_page := fail;
    engine := PICK;
  end;

  -- intake decision for the word on offer, from the record as it stands
  undefine next_i0;
  next_i0.valid := dma_valid & !accepted;
  if next_i0.valid then
    next_i0.other := dma_other;
    next_i0.requested := false;
    if dma_other then
      next_i0.ready := room;
    else
      next_i0.page := dma_page;
      if refetch.taking then
        next_i0.requested := refetch.last_known & refetch.next = dma_page;
        next_i0.ready := room & next_i0.requested;
      else
        next_i0.ready := room;
      end;
    end;
  end;
  i0 := next_i0;
  refetch := next_refetch;

  -- refetch requests to the dma
  if take then
    request_issued := request_issued + 1;
  end;

  -- save dma
  if accepted then
    if dma_other then
      others_left := others_left - 1;
    elsif dma_kind = REQUESTED then
      request_head := request_head + 1;
    else
      new_next := new_next + 1;
    end;
    dma_valid := false;
    undefine dma_other;
    undefine dma_page;
    undefine dma_kind;
  end;
  switch action
  case 1:
    dma_valid := true;
    dma_other := false;
    if request_head < request_issued then
      dma_page := request_head;
      dma_kind := REQUESTED;
    elsif new_next = PAGES then
      error "dma has no page to offer";
    else
      dma_page := new_next;
      dma_kind := NEW;
    end;
  case 2:
    cover "new page withdrawn for a requested one" true;
    if GAP then
      dma_valid := false;
      undefine dma_other;
      undefine dma_page;
      undefine dma_kind;
    else
      dma_other := false;
      dma_page := request_head;
      dma_kind := REQUESTED;
    end;
  case 3:
    dma_valid := true;
    dma_other := true;
    undefine dma_page;
    dma_kind := NEW;
  end;
end;
end;

rule "save complete"
  save_done()
==>
begin
end;

-- properties

invariant "every page ends in its block, in order"
  !save_done()
  | forall p: page_t do
      (failed & p >= failed_page) ? (!in_old[p] & spare_next = PAGES) : in_old[p]
    end;

liveness "the save completes"
  save_done();
