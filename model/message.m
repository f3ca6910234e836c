const
  DIES: 2;
  SLOTS: 2;
  PAGES: 3;
  BLOCKS: 2;
  SPARES: 2;
  HALVES: 2;
  FAILS: 3;
  STREAM: BLOCKS * PAGES;
  ENTRIES: DIES * SLOTS;
  RECORDS: FAILS;
  REQUESTS: 4;
  SEQ_LIMIT: 15;
  WITHDRAW: true;
  IN_ORDER: true;
  OLDEST_FAIL: true;
  CHAIN_COMMIT: true;
  LOST_ONCE: true;

type
  die_t: 0..DIES-1;
  page_t: 0..PAGES-1;
  block_t: 0..BLOCKS-1;
  phys_t: 0..BLOCKS+SPARES-1;
  entry_t: 0..ENTRIES-1;
  half_t: 0..HALVES-1;
  record_t: 0..RECORDS-1;
  request_t: 0..REQUESTS-1;
  seq_t: 0..SEQ_LIMIT;
  count_t: 0..SEQ_LIMIT+1;

  lpn_t: record
    block: block_t;
    page: page_t;
  end;

  entry_state_t: enum { FREE, OPEN, FAILED, REPORTED, DONE };

  entry_r: record
    state: entry_state_t;
    lpn: lpn_t;
    phys: phys_t;
    seq: seq_t;
    cancelled: boolean;
    cancel_at_fl: boolean;
    passed: boolean;
  end;

  status_kind_t: enum { PASS, FAIL, DROPPED };

  status_r: record
    entry: entry_t;
    kind: status_kind_t;
  end;

  die_r: record
    array_busy: boolean;
    array_entry: entry_t;
    cache_busy: boolean;
    cache_entry: entry_t;
  end;

  map_r: record
    lost: boolean;
    phys: phys_t;
    lost_page: page_t;
  end;

  -- journal record and the intake's refetch record in one
  record_r: record
    block: block_t;
    old: phys_t;
    new: phys_t;
    failed: page_t;
    last: page_t;
    next_accept: 0..PAGES;
    next_request: 0..PAGES;
    superseded: boolean;
    stamped: boolean;
    stamp: count_t;
    committed: boolean;
    joined: boolean;
  end;

  offer_t: enum { IDLE, NEW, REQUESTED };

  flash_r: record
    written: boolean;
    passed: boolean;
    lpn: lpn_t;
  end;

var
  pool_size: 1..SPARES;
  fails_left: 0..FAILS;

  -- save dma
  new_next: 0..STREAM;
  offer: offer_t;
  offer_lpn: lpn_t;
  dma_queue: array [request_t] of lpn_t;
  dma_count: 0..REQUESTS;

  -- top
  map: array [block_t] of map_r;
  spare_free: array [phys_t] of boolean;
  records: array [record_t] of record_r;
  record_count: 0..RECORDS;
  next_seq: count_t;
  released: array [seq_t] of boolean;
  commit_count: count_t;
  report_pending: boolean;
  report_entry: entry_t;

  -- partition core side
  entries: array [entry_t] of entry_r;

  -- partition flash side
  halves: array [half_t] of entry_t;
  half_count: 0..HALVES;
  dies: array [die_t] of die_r;
  status: array [entry_t] of status_r;
  status_count: 0..ENTRIES;

  -- observation only
  flash: array [phys_t] of array [page_t] of flash_r;
  lost_count: array [block_t] of array [page_t] of 0..3;
  lost_dropped: array [block_t] of array [page_t] of boolean;

-- fixed layout

function home_die(block: block_t): die_t;
begin
  return block;
end;

-- block 2 is on die 1 and block 3 on die 0, and the pool lists them in
-- that order of erase count
function phys_die(phys: phys_t): die_t;
begin
  if phys = 0 | phys = 3 then
    return 0;
  else
    return 1;
  end;
end;

function stream_lpn(index: 0..STREAM-1): lpn_t;
var lpn: lpn_t;
begin
  lpn.block := index % BLOCKS;
  lpn.page := index / BLOCKS;
  return lpn;
end;

function same_lpn(a: lpn_t; b: lpn_t): boolean;
begin
  return a.block = b.block & a.page = b.page;
end;

-- expected place of a page

function is_lost(lpn: lpn_t): boolean;
begin
  return map[lpn.block].lost & lpn.page >= map[lpn.block].lost_page;
end;

function location(lpn: lpn_t): phys_t;
var phys: phys_t;
begin
  phys := lpn.block;
  for r: record_t do
    if r < record_count then
      if records[r].block = lpn.block & records[r].failed <= lpn.page then
        phys := records[r].new;
      end;
    end;
  end;
  return phys;
end;

function resolved(lpn: lpn_t): boolean;
var phys: phys_t;
begin
  if is_lost(lpn) then
    return lost_count[lpn.block][lpn.page] > 0 | lost_dropped[lpn.block][lpn.page];
  end;
  phys := location(lpn);
  return flash[phys][lpn.page].passed & same_lpn(flash[phys][lpn.page].lpn, lpn);
end;

function is_lost_page(block: block_t; page: page_t): boolean;
var lpn: lpn_t;
begin
  lpn.block := block;
  lpn.page := page;
  return is_lost(lpn);
end;

function passed_in_place(block: block_t; page: page_t): boolean;
var lpn: lpn_t;
begin
  lpn.block := block;
  lpn.page := page;
  return !is_lost(lpn) & resolved(lpn);
end;

-- refetch records

function open_record(block: block_t): 0..RECORDS;
begin
  for r: record_t do
    if r < record_count then
      if records[r].block = block & records[r].next_accept <= records[r].last then
        return r;
      end;
    end;
  end;
  return RECORDS;
end;

function admissible(lpn: lpn_t): boolean;
var r: 0..RECORDS;
var group_free: boolean;
begin
  r := open_record(lpn.block);
  if r < RECORDS then
    if records[r].next_accept != lpn.page then
      return false;
    end;
  end;
  group_free := exists s: entry_t do
    s / SLOTS = home_die(lpn.block) & entries[s].state = FREE
  end;
  return half_count < HALVES & group_free;
end;

-- release and count in issue order

procedure free_entry_fields(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

procedure release(e: entry_t);
begin
  if entries[e].passed & !entries[e].cancelled
     & (is_lost(entries[e].lpn) | entries[e].phys != location(entries[e].lpn)) then
    error "page passed and released in a block that the map no longer gives";
  end;
  free_entry_fields(e);
end;

-- a done entry waits for its turn in issue order, unless the switch lets it
-- go at once with only the count kept in order
procedure finish(e: entry_t);
var moving: boolean;
begin
  if entries[e].state = FREE | entries[e].state = DONE then
    error "entry finished twice";
  end;
  entries[e].state := DONE;
  if IN_ORDER then
    return;
  end;

  released[entries[e].seq] := true;
  release(e);
  moving := true;
  while moving do
    if commit_count < next_seq then
      if released[commit_count] then
        released[commit_count] := false;
        commit_count := commit_count + 1;
      else
        moving := false;
      end;
    else
      moving := false;
    end;
  end;
end;

-- redirect broadcast, cancels every page of the block from the given page
-- in every entry that is not free and returns the highest page the owning
-- channel saw

function redirect(block: block_t; page: page_t; lost: boolean): page_t;
var high: page_t;
var q: page_t;
begin
  high := page;
  for e: entry_t do
    if entries[e].state != FREE then
      if entries[e].lpn.block = block & entries[e].lpn.page >= page then
        q := entries[e].lpn.page;

        -- lost pages in the partition are not counted
        if lost & entries[e].state != REPORTED then
          if !entries[e].cancelled then
            lost_dropped[block][q] := true;
          elsif !LOST_ONCE then
            lost_count[block][q] := lost_count[block][q] + 1;
          end;
        end;

        cover "page that passed cancelled while it waits for release"
          entries[e].state = DONE & entries[e].passed & !entries[e].cancelled & !lost;
        entries[e].cancelled := true;
        if entries[e].state = FAILED then
          entries[e].state := DONE;
        end;
        if q > high then
          high := q;
        end;
      end;
    end;
  end;
  return high;
end;

-- start

ruleset size: 1..SPARES do
startstate "reset"
begin
  pool_size := size;
  fails_left := FAILS;

  new_next := 0;
  offer := IDLE;
  undefine offer_lpn;
  undefine dma_queue;
  dma_count := 0;

  for b: block_t do
    map[b].lost := false;
    map[b].phys := b;
    undefine map[b].lost_page;
  end;
  for p: phys_t do
    spare_free[p] := p >= BLOCKS & p < BLOCKS + size;
  end;
  undefine records;
  record_count := 0;
  next_seq := 0;
  for s: seq_t do
    released[s] := false;
  end;
  commit_count := 0;
  report_pending := false;
  undefine report_entry;

  for e: entry_t do
    free_entry_fields(e);
  end;

  undefine halves;
  half_count := 0;
  for d: die_t do
    dies[d].array_busy := false;
    dies[d].cache_busy := false;
    undefine dies[d].array_entry;
    undefine dies[d].cache_entry;
  end;
  undefine status;
  status_count := 0;

  for p: phys_t do
    for q: page_t do
      flash[p][q].written := false;
      flash[p][q].passed := false;
      undefine flash[p][q].lpn;
    end;
  end;
  for b: block_t do
    for q: page_t do
      lost_count[b][q] := 0;
      lost_dropped[b][q] := false;
    end;
  end;
end;
end;

-- observation

function save_done(): boolean;
begin
  return new_next = STREAM & offer = IDLE & dma_count = 0
       & half_count = 0 & status_count = 0 & !report_pending
       & (forall e: entry_t do entries[e].state = FREE end)
       & (forall d: die_t do !dies[d].array_busy & !dies[d].cache_busy end)
       & (forall r: record_t do
            r >= record_count
            | (records[r].committed & records[r].next_request > records[r].last
               & records[r].next_accept > records[r].last)
          end);
end;

procedure check_commit(r: record_t);
var lpn: lpn_t;
begin
  lpn.block := records[r].block;
  for q: page_t do
    if q >= records[r].failed & q <= records[r].last then
      lpn.page := q;
      if !resolved(lpn) then
        error "journal record committed before its requested pages passed";
      end;
    end;
  end;
end;

-- save dma

rule "dma takes a refetch request"
  dma_count < REQUESTS
  & exists r: record_t do
      r < record_count & records[r].next_request <= records[r].last
    end
==>
var r: record_t;
var found: boolean;
begin
  found := false;
  for i: record_t do
    if !found & i < record_count then
      if records[i].next_request <= records[i].last then
        r := i;
        found := true;
      end;
    end;
  end;
  dma_queue[dma_count].block := records[r].block;
  dma_queue[dma_count].page := records[r].next_request;
  dma_count := dma_count + 1;
  records[r].next_request := records[r].next_request + 1;
end;

rule "dma offers a requested page"
  offer = IDLE & dma_count > 0
==>
begin
  offer := REQUESTED;
  offer_lpn := dma_queue[0];
end;

rule "dma offers a new page"
  offer = IDLE & dma_count = 0 & new_next < STREAM
==>
begin
  offer := NEW;
  offer_lpn := stream_lpn(new_next);
end;

rule "dma withdraws a new page"
  WITHDRAW & offer = NEW & dma_count > 0
==>
begin
  offer := IDLE;
  undefine offer_lpn;
  cover "new page withdrawn for a requested one" true;
end;

-- intake, lookup and issue

rule "intake takes the first word"
  offer != IDLE & admissible(offer_lpn)
==>
var lpn: lpn_t;
var seq: seq_t;
var cancel: boolean;
var r: 0..RECORDS;
var e: entry_t;
var found: boolean;
begin
  lpn := offer_lpn;
  if offer = REQUESTED then
    if !same_lpn(dma_queue[0], lpn) then
      error "dma offered a requested page out of order";
    end;
    for i: request_t do
      if i + 1 < dma_count then
        dma_queue[i] := dma_queue[i + 1];
      end;
    end;
    dma_count := dma_count - 1;
    undefine dma_queue[dma_count];
  else
    new_next := new_next + 1;
  end;
  offer := IDLE;
  undefine offer_lpn;

  if next_seq > SEQ_LIMIT then
    error "issue sequence beyond the model's range";
  end;
  seq := next_seq;
  next_seq := next_seq + 1;

  cancel := false;
  r := open_record(lpn.block);
  if r < RECORDS then
    records[r].next_accept := records[r].next_accept + 1;
    if records[r].next_accept > records[r].last then
      records[r].stamped := true;
      records[r].stamp := seq + 1;
    end;
    if records[r].superseded then
      cancel := true;
      cover "requested page of a superseded record taken and dropped" true;
    end;
  end;
  if map[lpn.block].lost then
    cancel := true;
    if !is_lost(lpn) then
      error "page below the lost page dropped";
    end;
    lost_count[lpn.block][lpn.page] := lost_count[lpn.block][lpn.page] + 1;
    cover "page of a lost block taken and dropped" true;
  end;

  found := false;
  for i: entry_t do
    if !found & i / SLOTS = home_die(lpn.block) & entries[i].state = FREE then
      e := i;
      found := true;
    end;
  end;
  if !found | half_count = HALVES then
    error "page taken without a free entry or staging half";
  end;
  entries[e].state := OPEN;
  entries[e].lpn := lpn;
  entries[e].phys := map[lpn.block].phys;
  entries[e].seq := seq;
  entries[e].cancelled := cancel;
  entries[e].cancel_at_fl := cancel;
  entries[e].passed := false;

  halves[half_count] := e;
  half_count := half_count + 1;
end;

-- sequencer and dies

ruleset h: half_t do
rule "sequencer takes the oldest half its die can take"
  h < half_count
  & (entries[halves[h]].cancel_at_fl | !dies[phys_die(entries[halves[h]].phys)].cache_busy)
  & (forall i: half_t do
       i >= h
       | !(entries[halves[i]].cancel_at_fl | !dies[phys_die(entries[halves[i]].phys)].cache_busy)
     end)
==>
var e: entry_t;
var d: die_t;
var phys: phys_t;
var page: page_t;
begin
  e := halves[h];
  if entries[e].state != OPEN then
    error "staged page without an open entry";
  end;
  for i: half_t do
    if i >= h & i + 1 < half_count then
      halves[i] := halves[i + 1];
    end;
  end;
  half_count := half_count - 1;
  undefine halves[half_count];

  if entries[e].cancel_at_fl then
    if status_count = ENTRIES then
      error "status fifo overflow";
    end;
    status[status_count].entry := e;
    status[status_count].kind := DROPPED;
    status_count := status_count + 1;
    return;
  end;

  phys := entries[e].phys;
  page := entries[e].lpn.page;
  for q: page_t do
    if q >= page & flash[phys][q].written then
      error "page programmed out of ascending order within its block";
    end;
  end;
  cover "cancelled page programmed before its mark reached the sequencer" entries[e].cancelled;
  flash[phys][page].written := true;
  flash[phys][page].lpn := entries[e].lpn;

  d := phys_die(phys);
  if dies[d].array_busy then
    dies[d].cache_busy := true;
    dies[d].cache_entry := e;
  else
    dies[d].array_busy := true;
    dies[d].array_entry := e;
  end;
end;
end;

ruleset d: die_t; pass: boolean do
rule "die finishes the page in its array"
  dies[d].array_busy & (pass | fails_left > 0)
==>
var e: entry_t;
begin
  e := dies[d].array_entry;
  if status_count = ENTRIES then
    error "status fifo overflow";
  end;
  status[status_count].entry := e;
  if pass then
    status[status_count].kind := PASS;
    flash[entries[e].phys][entries[e].lpn.page].passed := true;
  else
    status[status_count].kind := FAIL;
    fails_left := fails_left - 1;
  end;
  status_count := status_count + 1;

  if dies[d].cache_busy then
    dies[d].array_entry := dies[d].cache_entry;
    dies[d].cache_busy := false;
    undefine dies[d].cache_entry;
  else
    dies[d].array_busy := false;
    undefine dies[d].array_entry;
  end;
end;
end;

ruleset e: entry_t do
rule "cancel mark reaches the sequencer"
  entries[e].state = OPEN & entries[e].cancelled & !entries[e].cancel_at_fl
==>
begin
  entries[e].cancel_at_fl := true;
end;
end;

-- tracker

rule "tracker takes a status"
  status_count > 0
==>
var e: entry_t;
var kind: status_kind_t;
begin
  e := status[0].entry;
  kind := status[0].kind;
  for i: entry_t do
    if i + 1 < status_count then
      status[i] := status[i + 1];
    end;
  end;
  status_count := status_count - 1;
  undefine status[status_count];

  if entries[e].state != OPEN then
    error "status for an entry that is not open";
  end;

  switch kind
  case PASS:
    cover "page passed while a fail report waits" report_pending;
    entries[e].passed := true;
    finish(e);
  case DROPPED:
    if !entries[e].cancel_at_fl then
      error "drop status for a page that was not cancelled";
    end;
    finish(e);
  case FAIL:
    if entries[e].cancelled then
      finish(e);
    elsif report_pending | exists i: entry_t do entries[i].state = FAILED end then
      entries[e].state := FAILED;
      cover "fail waits for the report before it" true;
    else
      entries[e].state := REPORTED;
      report_pending := true;
      report_entry := e;
    end;
  end;
end;

-- the oldest waiting fail in issue order goes first, or the one in the
-- lowest entry when the switch is off
rule "tracker reports a waiting fail"
  !report_pending
  & exists e: entry_t do entries[e].state = FAILED end
==>
var chosen: entry_t;
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if entries[e].state = FAILED then
      if entries[e].cancelled then
        error "cancelled fail waits for a report";
      end;
      if !found then
        chosen := e;
        found := true;
      elsif OLDEST_FAIL & entries[e].seq < entries[chosen].seq then
        chosen := e;
      end;
    end;
  end;
  entries[chosen].state := REPORTED;
  report_pending := true;
  report_entry := chosen;
end;

rule "tracker releases the oldest entry"
  IN_ORDER
  & exists e: entry_t do entries[e].state = DONE & entries[e].seq = commit_count end
==>
begin
  for e: entry_t do
    if entries[e].state = DONE & entries[e].seq = commit_count then
      release(e);
    end;
  end;
  commit_count := commit_count + 1;
end;

-- redirect engine

rule "engine answers the fail report"
  report_pending
==>
var e: entry_t;
var lpn: lpn_t;
var old: phys_t;
var spare: phys_t;
var found: boolean;
var high: page_t;
var r: record_t;
begin
  e := report_entry;
  if entries[e].state != REPORTED then
    error "fail report for an entry that did not fail";
  end;
  lpn := entries[e].lpn;
  old := entries[e].phys;

  -- stale fail
  if map[lpn.block].lost | map[lpn.block].phys != old then
    report_pending := false;
    undefine report_entry;
    finish(e);
    return;
  end;

  -- spare on the failing die first, in pool order
  found := false;
  for s: phys_t do
    if !found & spare_free[s] & phys_die(s) = phys_die(old) then
      spare := s;
      found := true;
    end;
  end;
  for s: phys_t do
    if !found & spare_free[s] then
      spare := s;
      found := true;
    end;
  end;

  if !found then
    map[lpn.block].lost := true;
    map[lpn.block].lost_page := lpn.page;
    lost_count[lpn.block][lpn.page] := lost_count[lpn.block][lpn.page] + 1;
    high := redirect(lpn.block, lpn.page, true);
    cover "block lost with a record still taking pages" open_record(lpn.block) < RECORDS;
  else
    if record_count = RECORDS then
      error "journal beyond the model's range";
    end;
    cover "spare taken on another die" phys_die(spare) != phys_die(old);
    spare_free[spare] := false;
    map[lpn.block].phys := spare;
    high := redirect(lpn.block, lpn.page, false);

    for i: record_t do
      if i < record_count then
        if records[i].block = lpn.block & !records[i].committed then
          records[i].joined := true;
        end;
        if records[i].block = lpn.block & records[i].next_accept <= records[i].last then
          records[i].superseded := true;
          cover "requested page failed again" true;
          if records[i].last > high then
            high := records[i].last;
          end;
        end;
      end;
    end;

    r := record_count;
    record_count := record_count + 1;
    records[r].block := lpn.block;
    records[r].old := old;
    records[r].new := spare;
    records[r].failed := lpn.page;
    records[r].last := high;
    records[r].next_accept := lpn.page;
    records[r].next_request := lpn.page;
    records[r].superseded := false;
    records[r].stamped := false;
    undefine records[r].stamp;
    records[r].committed := false;
    records[r].joined := false;
  end;

  report_pending := false;
  undefine report_entry;
  finish(e);
end;

-- commit order

ruleset r: record_t do
rule "commit order commits a journal record"
  r < record_count & records[r].stamped & !records[r].committed
  & commit_count >= records[r].stamp
  & !(CHAIN_COMMIT & records[r].joined)
==>
begin
  records[r].committed := true;
  check_commit(r);
  if CHAIN_COMMIT then
    for i: record_t do
      if i < r & records[i].block = records[r].block & records[i].joined & !records[i].committed then
        records[i].committed := true;
        check_commit(i);
        cover "record committed with the record that replaced it" true;
      end;
    end;
  end;
end;
end;

rule "save complete"
  save_done()
==>
begin
end;

-- properties

invariant "an uncancelled page in flight is headed for its final place"
  forall e: entry_t do
    !(entries[e].state = OPEN | (entries[e].state = DONE & entries[e].passed))
    | entries[e].cancelled
    | (!is_lost(entries[e].lpn) & entries[e].phys = location(entries[e].lpn))
  end;

invariant "a lost page is counted once"
  forall b: block_t do forall q: page_t do lost_count[b][q] <= 1 end end;

-- a lost page that was in the partition when its block was lost is dropped
-- there and not counted, as LOST_COUNT is defined
invariant "every page ends in its final place or is counted lost"
  !save_done()
  | forall b: block_t do forall q: page_t do
      is_lost_page(b, q)
      ? (lost_count[b][q] = (lost_dropped[b][q] ? 0 : 1))
      : (lost_count[b][q] = 0 & !lost_dropped[b][q] & passed_in_place(b, q))
    end end;

liveness "the save completes"
  save_done();
