const
  BANKS: 2;
  WALKERS: 2;
  ROWS: 4;
  QUEUE_DEPTH: 1;
  ROB_ROWS: 2;
  JOB_SLOTS: 1;
  MAX_PAIRS: 2;
  MAX_RING: 1;
  MAX_READS: 6;
  THRESHOLD: 0;

type
  bank_t: 0..BANKS-1;
  walker_t: 0..WALKERS-1;
  row_t: 0..ROWS-1;
  pointer_t: 0..2*ROWS-1;
  tag_t: 0..ROB_ROWS-1;
  pair_t: 0..MAX_PAIRS-1;
  pairs_t: 1..MAX_PAIRS;
  count_t: 0..3;
  ring_index_t: 0..MAX_RING;
  read_index_t: 0..MAX_READS-1;
  read_count_t: 0..MAX_READS;
  slot_t: 0..QUEUE_DEPTH-1;
  job_slot_t: 0..JOB_SLOTS-1;
  job_count_t: 0..JOB_SLOTS;
  credit_t: 0..QUEUE_DEPTH;
  free_t: -2*ROWS..ROWS;

  kind_t: enum { normal, line, point };

  -- a row records the base of its ring (with the wrap bit) and its pair index
  record_t: record
    base: pointer_t;
    pair: pair_t;
  end;

  ring_t: record
    base: pointer_t;
    lane: bank_t;
    pairs: pairs_t;
    kind: kind_t;
    double: boolean;
  end;

  job_t: record
    interior: boolean;
    outer: ring_t;
    inner: ring_t;
  end;

  read_t: record
    outer: boolean;
    pair: pair_t;
  end;

  write_t: record
    valid: boolean;
    pointer: pointer_t;
    count: count_t;
    data: record_t;
  end;

  entry_state_t: enum { empty, waiting };

  entry_t: record
    state: entry_state_t;
    row: row_t;
    tag: tag_t;
  end;

  bank_state_t: record
    live: array [row_t] of boolean;
    count: array [row_t] of count_t;
    data: array [row_t] of record_t;
    write_pointer: pointer_t;
    free_pointer: pointer_t;
    queue: array [walker_t] of array [slot_t] of entry_t;
  end;

  rob_state_t: enum { free, reserved, filled };

  rob_row_t: record
    state: rob_state_t;
    data: record_t;
  end;

  walker_state_t: record
    jobs: array [job_slot_t] of job_t;
    job_count: job_count_t;
    fetch_job: job_count_t;
    fetch_index: read_index_t;
    use_index: read_index_t;
    rob: array [tag_t] of rob_row_t;
    rob_head: tag_t;
    rob_tail: tag_t;
    credit: array [bank_t] of credit_t;
  end;

  phase_t: enum { header, rings };

  distributor_t: record
    phase: phase_t;
    last_ring: ring_index_t;
    ring: ring_index_t;
    in_ring: boolean;
    next_pair: pair_t;
    current: ring_t;
    previous: ring_t;
    pending: array [0..1] of job_t;
    pending_count: 0..2;
    last_walker: walker_t;
    write_pointer: pointer_t;
    inflight: boolean;
    inflight_base: pointer_t;
  end;

var
  distributor: distributor_t;
  writes: array [bank_t] of write_t;
  banks: array [bank_t] of bank_state_t;
  walkers: array [walker_t] of walker_state_t;

-- geometry
function span(pairs: pairs_t; lane: bank_t): 1..ROWS;
begin
  return (pairs - 1 + lane) / BANKS + 1;
end;

function bank_of(ring: ring_t; m: pair_t): bank_t;
begin
  return (m + ring.lane) % BANKS;
end;

function pointer_of(ring: ring_t; m: pair_t): pointer_t;
begin
  return (ring.base + (m + ring.lane) / BANKS) % (2*ROWS);
end;

function distance(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + 2*ROWS - earlier) % (2*ROWS);
end;

-- reads of one pair over every job of the patch
function reads_of(ring: ring_t; r: ring_index_t; k: ring_index_t; m: pair_t): count_t;
var c: count_t;
begin
  c := 0;
  if r < k then
    c := c + 1;
  end;
  if r >= 1 then
    if ring.kind = line then
      c := c + 2;
    else
      c := c + 1;
    end;
  end;
  if r = k & ring.kind = normal then
    c := c + 1;
    if ring.double & m = ring.pairs - 1 then
      c := c + 1;
    end;
  end;
  return c;
end;

-- fetch order of a job
function read_total(job: job_t): read_count_t;
var n: read_count_t;
begin
  if job.interior then
    n := job.outer.pairs;
    if job.outer.double then
      n := n + 1;
    end;
  else
    n := job.outer.pairs + job.inner.pairs;
    if job.inner.kind = line then
      n := n + job.inner.pairs;
    end;
  end;
  return n;
end;

function read_at(job: job_t; i: read_index_t): read_t;
var
  list: array [read_index_t] of read_t;
  n: read_count_t;
begin
  n := 0;
  list[n].outer := true;
  list[n].pair := 0;
  n := n + 1;
  if job.interior then
    if job.outer.pairs = 2 then
      list[n].outer := true;
      list[n].pair := 1;
      n := n + 1;
    end;
    if job.outer.double then
      list[n].outer := true;
      list[n].pair := job.outer.pairs - 1;
      n := n + 1;
    end;
  else
    list[n].outer := false;
    list[n].pair := 0;
    n := n + 1;
    if job.outer.pairs = 2 then
      list[n].outer := true;
      list[n].pair := 1;
      n := n + 1;
    end;
    if job.inner.pairs = 2 then
      list[n].outer := false;
      list[n].pair := 1;
      n := n + 1;
    end;
    if job.inner.kind = line then
      for p: pair_t do
        if MAX_PAIRS - 1 - p < job.inner.pairs then
          list[n].outer := false;
          list[n].pair := MAX_PAIRS - 1 - p;
          n := n + 1;
        end;
      end;
    end;
  end;
  return list[i];
end;

function ring_of(job: job_t; read: read_t): ring_t;
begin
  if read.outer then
    return job.outer;
  end;
  return job.inner;
end;

function outstanding(w: walker_t; b: bank_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for s: slot_t do
    if banks[b].queue[w][s].state != empty then
      n := n + 1;
    end;
  end;
  return n;
end;

-- admission
function free_rows(): free_t;
var used: pointer_t;
begin
  used := 0;
  for b: bank_t do
    if banks[b].free_pointer != banks[b].write_pointer
       & distance(distributor.write_pointer, banks[b].free_pointer) > used then
      used := distance(distributor.write_pointer, banks[b].free_pointer);
    end;
  end;
  if distributor.inflight & distance(distributor.write_pointer, distributor.inflight_base) > used then
    used := distance(distributor.write_pointer, distributor.inflight_base);
  end;
  return ROWS - used;
end;

-- the free pointer is moved to its resting place at once, because its walk of one row
-- a cycle is checked in the bank pipeline model
procedure settle_free_pointer(b: bank_t);
begin
  while banks[b].free_pointer != banks[b].write_pointer
        & !banks[b].live[banks[b].free_pointer % ROWS] do
    banks[b].free_pointer := (banks[b].free_pointer + 1) % (2*ROWS);
  end;
end;

procedure send_write(ring: ring_t; m: pair_t);
var b: bank_t;
begin
  b := bank_of(ring, m);
  assert !writes[b].valid "write channel overrun";
  writes[b].valid := true;
  writes[b].pointer := pointer_of(ring, m);
  writes[b].count := reads_of(ring, distributor.ring, distributor.last_ring, m);
  writes[b].data.base := ring.base;
  writes[b].data.pair := m;
end;

-- the model has no time, so the in-flight window stays open until the last write of
-- every ring allocated in it has reached its bank
procedure close_window();
begin
  if distributor.inflight & !distributor.in_ring
     & forall b: bank_t do !writes[b].valid end then
    distributor.inflight := false;
    undefine distributor.inflight_base;
  end;
end;

procedure push_job(interior: boolean);
var n: 0..1;
begin
  n := distributor.pending_count;
  distributor.pending[n].interior := interior;
  if interior then
    distributor.pending[n].outer := distributor.current;
    undefine distributor.pending[n].inner;
  else
    distributor.pending[n].outer := distributor.previous;
    distributor.pending[n].inner := distributor.current;
  end;
  distributor.pending_count := n + 1;
end;

procedure end_ring();
begin
  if distributor.ring >= 1 then
    push_job(false);
  end;
  if distributor.ring = distributor.last_ring & distributor.current.kind = normal then
    push_job(true);
  end;
  distributor.in_ring := false;
  undefine distributor.next_pair;
  close_window();
  if distributor.ring = distributor.last_ring then
    distributor.phase := header;
    undefine distributor.ring;
    undefine distributor.last_ring;
    undefine distributor.current;
    undefine distributor.previous;
  else
    distributor.ring := distributor.ring + 1;
  end;
end;

function ring_allowed(r: ring_index_t; k: ring_index_t; kind: kind_t; pairs: pairs_t; double: boolean): boolean;
begin
  if kind = normal & pairs != 2 then
    return false;
  end;
  if kind = point & pairs != 1 then
    return false;
  end;
  if r < k then
    return kind = normal & !double;
  end;
  if k = 0 then
    return kind = normal;
  end;
  return kind = normal | !double;
end;

-- every pointer is kept relative to the distributor's write pointer, so that the states
-- that differ only by a rotation of the rows are stored once
function shifted(p: pointer_t; n: pointer_t): pointer_t;
begin
  return (p + 2*ROWS - n) % (2*ROWS);
end;

procedure shift_ring(var ring: ring_t; n: pointer_t);
begin
  if !isundefined(ring.base) then
    ring.base := shifted(ring.base, n);
  end;
end;

procedure shift_job(var job: job_t; n: pointer_t);
begin
  shift_ring(job.outer, n);
  shift_ring(job.inner, n);
end;

procedure rebase(n: pointer_t);
var
  live: array [row_t] of boolean;
  count: array [row_t] of count_t;
  data: array [row_t] of record_t;
  old: row_t;
begin
  distributor.write_pointer := shifted(distributor.write_pointer, n);
  if distributor.inflight then
    distributor.inflight_base := shifted(distributor.inflight_base, n);
  end;
  shift_ring(distributor.current, n);
  shift_ring(distributor.previous, n);
  for i: 0..1 do
    if i < distributor.pending_count then
      shift_job(distributor.pending[i], n);
    end;
  end;

  for b: bank_t do
    if writes[b].valid then
      writes[b].pointer := shifted(writes[b].pointer, n);
      writes[b].data.base := shifted(writes[b].data.base, n);
    end;
    banks[b].write_pointer := shifted(banks[b].write_pointer, n);
    banks[b].free_pointer := shifted(banks[b].free_pointer, n);

    for row: row_t do
      old := (row + n) % ROWS;
      live[row] := banks[b].live[old];
      count[row] := banks[b].count[old];
      if banks[b].live[old] then
        data[row] := banks[b].data[old];
        data[row].base := shifted(data[row].base, n);
      else
        undefine data[row];
      end;
    end;
    banks[b].live := live;
    banks[b].count := count;
    for row: row_t do
      if live[row] then
        banks[b].data[row] := data[row];
      else
        undefine banks[b].data[row];
      end;
    end;

    for w: walker_t do
      for s: slot_t do
        if banks[b].queue[w][s].state = waiting then
          banks[b].queue[w][s].row := (banks[b].queue[w][s].row + ROWS - n % ROWS) % ROWS;
        end;
      end;
    end;
  end;

  for w: walker_t do
    for j: job_slot_t do
      if j < walkers[w].job_count then
        shift_job(walkers[w].jobs[j], n);
      end;
    end;
    for t: tag_t do
      if walkers[w].rob[t].state = filled then
        walkers[w].rob[t].data.base := shifted(walkers[w].rob[t].data.base, n);
      end;
    end;
  end;
end;

startstate
begin
  undefine distributor;
  distributor.phase := header;
  distributor.in_ring := false;
  distributor.pending_count := 0;
  distributor.last_walker := WALKERS - 1;
  distributor.write_pointer := 0;
  distributor.inflight := false;

  for b: bank_t do
    undefine writes[b];
    writes[b].valid := false;
    undefine banks[b];
    for row: row_t do
      banks[b].live[row] := false;
      banks[b].count[row] := 0;
    end;
    banks[b].write_pointer := 0;
    banks[b].free_pointer := 0;
    for w: walker_t do
      for s: slot_t do
        banks[b].queue[w][s].state := empty;
      end;
    end;
  end;

  for w: walker_t do
    undefine walkers[w];
    walkers[w].job_count := 0;
    walkers[w].fetch_job := 0;
    walkers[w].fetch_index := 0;
    walkers[w].use_index := 0;
    for t: tag_t do
      walkers[w].rob[t].state := free;
    end;
    walkers[w].rob_head := 0;
    walkers[w].rob_tail := 0;
    for b: bank_t do
      walkers[w].credit[b] := QUEUE_DEPTH;
    end;
  end;
end;

-- tessellator stream
ruleset k: ring_index_t do
  rule "patch header"
    distributor.phase = header & distributor.pending_count = 0
  ==>
  begin
    distributor.phase := rings;
    distributor.last_ring := k;
    distributor.ring := 0;
  end;
end;

ruleset kind: kind_t; pairs: pairs_t; double: boolean do
  rule "first beat of a ring"
    distributor.phase = rings & !distributor.in_ring & distributor.pending_count = 0
    & ring_allowed(distributor.ring, distributor.last_ring, kind, pairs, double)
    & free_rows() >= span(pairs, distributor.ring % BANKS) + THRESHOLD
    & !writes[distributor.ring % BANKS].valid
  ==>
  var ring: ring_t;
  begin
    ring.base := distributor.write_pointer;
    ring.lane := distributor.ring % BANKS;
    ring.pairs := pairs;
    ring.kind := kind;
    ring.double := double;

    if distributor.ring >= 1 then
      distributor.previous := distributor.current;
    end;
    distributor.current := ring;
    distributor.write_pointer := (ring.base + span(pairs, ring.lane)) % (2*ROWS);

    if !distributor.inflight then
      distributor.inflight := true;
      distributor.inflight_base := ring.base;
    end;

    send_write(ring, 0);
    if pairs = 1 then
      end_ring();
    else
      distributor.in_ring := true;
      distributor.next_pair := 1;
    end;

    rebase(distributor.write_pointer);
  end;
end;

rule "next beat of a ring"
  distributor.in_ring & distributor.pending_count = 0
  & !writes[bank_of(distributor.current, distributor.next_pair)].valid
==>
begin
  send_write(distributor.current, distributor.next_pair);
  if distributor.next_pair = distributor.current.pairs - 1 then
    end_ring();
  else
    distributor.next_pair := distributor.next_pair + 1;
  end;
end;

-- job dispatch, strict round robin
rule "dispatch job"
  distributor.pending_count > 0
  & walkers[(distributor.last_walker + 1) % WALKERS].job_count < JOB_SLOTS
==>
var w: walker_t;
begin
  w := (distributor.last_walker + 1) % WALKERS;
  walkers[w].jobs[walkers[w].job_count] := distributor.pending[0];
  walkers[w].job_count := walkers[w].job_count + 1;
  distributor.last_walker := w;
  distributor.pending[0] := distributor.pending[1];
  undefine distributor.pending[1];
  distributor.pending_count := distributor.pending_count - 1;
end;

-- bank
ruleset b: bank_t do
  rule "write lands"
    writes[b].valid
  ==>
  var row: row_t;
  begin
    row := writes[b].pointer % ROWS;
    assert !banks[b].live[row] "write to a live row";

    banks[b].live[row] := true;
    banks[b].count[row] := writes[b].count;
    banks[b].data[row] := writes[b].data;

    if banks[b].free_pointer = banks[b].write_pointer then
      banks[b].free_pointer := writes[b].pointer;
    end;
    banks[b].write_pointer := (writes[b].pointer + 1) % (2*ROWS);
    settle_free_pointer(b);

    undefine writes[b];
    writes[b].valid := false;
    close_window();
  end;

  ruleset w: walker_t do
    ruleset s: slot_t do
      rule "grant and return"
        banks[b].queue[w][s].state = waiting
        & banks[b].live[banks[b].queue[w][s].row]
      ==>
      var
        row: row_t;
        t: tag_t;
      begin
        row := banks[b].queue[w][s].row;
        t := banks[b].queue[w][s].tag;
        assert banks[b].count[row] > 0 "count underflow";
        assert walkers[w].rob[t].state = reserved "return to a reorder row that waits for nothing";

        walkers[w].rob[t].state := filled;
        walkers[w].rob[t].data := banks[b].data[row];
        walkers[w].credit[b] := walkers[w].credit[b] + 1;

        banks[b].count[row] := banks[b].count[row] - 1;
        if banks[b].count[row] = 0 then
          banks[b].live[row] := false;
          undefine banks[b].data[row];
          settle_free_pointer(b);
        end;

        undefine banks[b].queue[w][s];
        banks[b].queue[w][s].state := empty;
      end;
    end;
  end;
end;

-- walker
function fetch_bank(w: walker_t): bank_t;
var
  job: job_t;
  read: read_t;
begin
  job := walkers[w].jobs[walkers[w].fetch_job];
  read := read_at(job, walkers[w].fetch_index);
  return bank_of(ring_of(job, read), read.pair);
end;

ruleset w: walker_t do
  rule "issue request"
    walkers[w].fetch_job < walkers[w].job_count
    & walkers[w].rob[walkers[w].rob_tail].state = free
    & walkers[w].credit[fetch_bank(w)] > 0
  ==>
  var
    job: job_t;
    read: read_t;
    ring: ring_t;
    b: bank_t;
    placed: boolean;
  begin
    job := walkers[w].jobs[walkers[w].fetch_job];
    read := read_at(job, walkers[w].fetch_index);
    ring := ring_of(job, read);
    b := bank_of(ring, read.pair);

    placed := false;
    for s: slot_t do
      if !placed & banks[b].queue[w][s].state = empty then
        banks[b].queue[w][s].state := waiting;
        banks[b].queue[w][s].row := pointer_of(ring, read.pair) % ROWS;
        banks[b].queue[w][s].tag := walkers[w].rob_tail;
        placed := true;
      end;
    end;
    assert placed "request into a full queue";

    walkers[w].credit[b] := walkers[w].credit[b] - 1;
    walkers[w].rob[walkers[w].rob_tail].state := reserved;
    walkers[w].rob_tail := (walkers[w].rob_tail + 1) % ROB_ROWS;

    if walkers[w].fetch_index + 1 = read_total(job) then
      walkers[w].fetch_job := walkers[w].fetch_job + 1;
      walkers[w].fetch_index := 0;
    else
      walkers[w].fetch_index := walkers[w].fetch_index + 1;
    end;
  end;

  rule "use pair"
    walkers[w].rob[walkers[w].rob_head].state = filled
  ==>
  var
    job: job_t;
    read: read_t;
    ring: ring_t;
  begin
    job := walkers[w].jobs[0];
    read := read_at(job, walkers[w].use_index);
    ring := ring_of(job, read);
    assert walkers[w].rob[walkers[w].rob_head].data.base = ring.base
      & walkers[w].rob[walkers[w].rob_head].data.pair = read.pair "pair from another ring or position";

    undefine walkers[w].rob[walkers[w].rob_head];
    walkers[w].rob[walkers[w].rob_head].state := free;
    walkers[w].rob_head := (walkers[w].rob_head + 1) % ROB_ROWS;

    if walkers[w].use_index + 1 = read_total(job) then
      for j: job_slot_t do
        if j < JOB_SLOTS - 1 then
          walkers[w].jobs[j] := walkers[w].jobs[j + 1];
        end;
      end;
      undefine walkers[w].jobs[JOB_SLOTS - 1];
      walkers[w].job_count := walkers[w].job_count - 1;
      walkers[w].fetch_job := walkers[w].fetch_job - 1;
      walkers[w].use_index := 0;
    else
      walkers[w].use_index := walkers[w].use_index + 1;
    end;
  end;
end;

invariant "count set exactly on live rows"
  forall b: bank_t do forall row: row_t do
    banks[b].live[row] = (banks[b].count[row] > 0)
  end end;

invariant "credits cover outstanding requests"
  forall w: walker_t do forall b: bank_t do
    walkers[w].credit[b] + outstanding(w, b) = QUEUE_DEPTH
  end end;
