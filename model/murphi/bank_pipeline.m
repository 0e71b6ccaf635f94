const
  WALKERS: 2;
  ROWS: 3;
  QUEUE_DEPTH: 2;
  TAGS: 2;
  MAX_COUNT: 2;
  THRESHOLD: 0;

  -- cycles from a row's allocation to its write on the wr_ port, at most
  WRITE_DELAY: 1;

  -- cycles that the allocator keeps the oldest base of a new ring in its free-space sum
  INFLIGHT_WINDOW: 3;

  -- 1: a write that reaches a bank with no live row moves the free pointer to that row
  RELOAD_FREE_POINTER: 1;

type
  walker_t: 0..WALKERS-1;
  row_t: 0..ROWS-1;
  pointer_t: 0..2*ROWS-1;
  slot_t: 0..QUEUE_DEPTH-1;
  tag_t: 0..TAGS-1;
  count_t: 0..3;
  credit_t: 0..QUEUE_DEPTH;
  window_t: 0..INFLIGHT_WINDOW;
  delay_t: 0..WRITE_DELAY;

  -- a row records the pointer (with the wrap bit) at which it was written
  record_t: pointer_t;

  entry_state_t: enum { empty, unread, issued, held };

  entry_t: record
    state: entry_state_t;
    row: row_t;
    tag: tag_t;
    data: record_t;
  end;

  bank_t: record
    write_valid: boolean;
    write_pointer_q: pointer_t;
    write_count: count_t;
    write_data: record_t;

    request_valid: array [walker_t] of boolean;
    request_row: array [walker_t] of row_t;
    request_tag: array [walker_t] of tag_t;

    turn: walker_t;

    live: array [row_t] of boolean;
    count: array [row_t] of count_t;
    sram: array [row_t] of record_t;

    queue: array [walker_t] of array [slot_t] of entry_t;

    read_valid: boolean;
    read_walker: walker_t;
    read_slot: slot_t;
    read_data: record_t;

    return_valid: boolean;
    return_walker: walker_t;
    return_tag: tag_t;
    return_data: record_t;

    write_pointer: pointer_t;
    free_pointer: pointer_t;
  end;

  outstanding_t: record
    busy: boolean;
    expected: record_t;
  end;

  environment_t: record
    write_pointer: pointer_t;
    window: window_t;
    window_base: pointer_t;
    pending: boolean;
    pending_pointer: pointer_t;
    pending_count: count_t;
    pending_age: delay_t;
    reads_left: array [row_t] of count_t;
    expected: array [row_t] of record_t;
    credit: array [walker_t] of credit_t;
    tags: array [walker_t] of array [tag_t] of outstanding_t;
  end;

var
  bank: bank_t;
  environment: environment_t;

function distance(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + 2*ROWS - earlier) % (2*ROWS);
end;

function fr_live(): boolean;
begin
  return bank.free_pointer != bank.write_pointer;
end;

-- distributor's admission for one more row
function admitted(): boolean;
var used: pointer_t;
begin
  used := 0;
  if fr_live() then
    used := distance(environment.write_pointer, bank.free_pointer);
  end;
  if environment.window > 0 & distance(environment.write_pointer, environment.window_base) > used then
    used := distance(environment.write_pointer, environment.window_base);
  end;
  return used + 1 + THRESHOLD <= ROWS;
end;

function free_tag(w: walker_t): boolean;
begin
  return exists t: tag_t do !environment.tags[w][t].busy end;
end;

function lowest_free_tag(w: walker_t): tag_t;
begin
  for t: tag_t do
    if !environment.tags[w][t].busy then
      return t;
    end;
  end;
  error "no free tag";
end;

function lowest_empty_slot(w: walker_t): slot_t;
begin
  for s: slot_t do
    if bank.queue[w][s].state = empty then
      return s;
    end;
  end;
  error "request into a full queue";
end;

-- a request choice is 0 for none or 1 + the row
function request_legal(w: walker_t; choice: 0..ROWS; other: 0..ROWS): boolean;
var needed: count_t;
begin
  if choice = 0 then
    return true;
  end;
  needed := 1;
  if other = choice then
    needed := 2;
  end;
  return environment.reads_left[choice - 1] >= needed
         & environment.credit[w] > 0 & free_tag(w);
end;

-- an allocation choice is 0 for none, a count for a write with that count, or
-- MAX_COUNT + 1 for a row that belongs to another bank
function allocation_legal(choice: 0..MAX_COUNT + 1; issue: boolean): boolean;
begin
  if choice = 0 then
    return true;
  end;
  if environment.pending & !issue then
    return false;
  end;
  return admitted();
end;

function issue_legal(issue: boolean): boolean;
begin
  if !environment.pending then
    return !issue;
  end;
  return issue | environment.pending_age < WRITE_DELAY;
end;

-- every pointer is kept relative to the allocator's write pointer, so that the states
-- that differ only by a rotation of the rows are stored once
function shifted(p: pointer_t): pointer_t;
begin
  return (p + 2*ROWS - 1) % (2*ROWS);
end;

function row_shifted(r: row_t): row_t;
begin
  return (r + ROWS - 1) % ROWS;
end;

procedure rebase();
var
  old_bank: bank_t;
  old_environment: environment_t;
  from: row_t;
begin
  old_bank := bank;
  old_environment := environment;

  if bank.write_valid then
    bank.write_pointer_q := shifted(bank.write_pointer_q);
    bank.write_data := shifted(bank.write_data);
  end;
  for w: walker_t do
    if bank.request_valid[w] then
      bank.request_row[w] := row_shifted(bank.request_row[w]);
    end;
    for s: slot_t do
      if bank.queue[w][s].state != empty then
        bank.queue[w][s].row := row_shifted(bank.queue[w][s].row);
      end;
      if bank.queue[w][s].state = held then
        bank.queue[w][s].data := shifted(bank.queue[w][s].data);
      end;
    end;
  end;
  for r: row_t do
    from := (r + 1) % ROWS;
    bank.live[r] := old_bank.live[from];
    bank.count[r] := old_bank.count[from];
    if old_bank.live[from] then
      bank.sram[r] := shifted(old_bank.sram[from]);
    else
      undefine bank.sram[r];
    end;
    environment.reads_left[r] := old_environment.reads_left[from];
    if isundefined(old_environment.expected[from]) then
      undefine environment.expected[r];
    else
      environment.expected[r] := shifted(old_environment.expected[from]);
    end;
  end;
  if bank.read_valid then
    bank.read_data := shifted(bank.read_data);
  end;
  if bank.return_valid then
    bank.return_data := shifted(bank.return_data);
  end;
  bank.write_pointer := shifted(bank.write_pointer);
  bank.free_pointer := shifted(bank.free_pointer);

  environment.write_pointer := shifted(environment.write_pointer);
  if environment.window > 0 then
    environment.window_base := shifted(environment.window_base);
  end;
  if environment.pending then
    environment.pending_pointer := shifted(environment.pending_pointer);
  end;
  for w: walker_t do
    for t: tag_t do
      if environment.tags[w][t].busy then
        environment.tags[w][t].expected := shifted(environment.tags[w][t].expected);
      end;
    end;
  end;
end;

startstate
begin
  undefine bank;
  bank.write_valid := false;
  for w: walker_t do
    bank.request_valid[w] := false;
    for s: slot_t do
      bank.queue[w][s].state := empty;
    end;
  end;
  bank.turn := 0;
  for row: row_t do
    bank.live[row] := false;
    bank.count[row] := 0;
  end;
  bank.read_valid := false;
  bank.return_valid := false;
  bank.write_pointer := 0;
  bank.free_pointer := 0;

  undefine environment;
  environment.write_pointer := 0;
  environment.window := 0;
  environment.pending := false;
  for row: row_t do
    environment.reads_left[row] := 0;
  end;
  for w: walker_t do
    environment.credit[w] := QUEUE_DEPTH;
    for t: tag_t do
      environment.tags[w][t].busy := false;
    end;
  end;
end;

ruleset allocation: 0..MAX_COUNT + 1; issue: boolean; request0: 0..ROWS; request1: 0..ROWS do
  rule "clock edge"
    allocation_legal(allocation, issue) & issue_legal(issue)
    & request_legal(0, request0, request1) & request_legal(1, request1, request0)
  ==>
  var
    next: bank_t;
    port_slot: array [walker_t] of slot_t;
    grant: boolean;
    grant_walker: walker_t;
    grant_slot: slot_t;
    grant_row: row_t;
    grant_port: boolean;
    found: boolean;
    served: walker_t;
    bypass: boolean;
    w: walker_t;
    row: row_t;
    choice: 0..ROWS;
    t: tag_t;
  begin
    next := bank;

    -- port register entries take the lowest free slot
    for v: walker_t do
      if bank.request_valid[v] then
        port_slot[v] := lowest_empty_slot(v);
      else
        undefine port_slot[v];
      end;
    end;

    -- grant, walker after the turn first, then lowest slot
    grant := false;
    for k: walker_t do
      w := (bank.turn + 1 + k) % WALKERS;
      if !grant then
        for s: slot_t do
          if !grant then
            if bank.queue[w][s].state = unread & bank.live[bank.queue[w][s].row] then
              grant := true;
              grant_walker := w;
              grant_slot := s;
              grant_row := bank.queue[w][s].row;
              grant_port := false;
            elsif bank.request_valid[w] & port_slot[w] = s & bank.live[bank.request_row[w]] then
              grant := true;
              grant_walker := w;
              grant_slot := s;
              grant_row := bank.request_row[w];
              grant_port := true;
            end;
          end;
        end;
      end;
    end;

    -- port register into the queue
    for v: walker_t do
      if bank.request_valid[v] then
        next.queue[v][port_slot[v]].state := unread;
        next.queue[v][port_slot[v]].row := bank.request_row[v];
        next.queue[v][port_slot[v]].tag := bank.request_tag[v];
      end;
    end;

    -- return register for the walker whose turn it is
    served := bank.turn;
    found := false;
    bypass := false;
    for s: slot_t do
      if !found & bank.queue[served][s].state = held then
        found := true;
        next.return_valid := true;
        next.return_walker := served;
        next.return_tag := bank.queue[served][s].tag;
        next.return_data := bank.queue[served][s].data;
        undefine next.queue[served][s];
        next.queue[served][s].state := empty;
      end;
    end;
    if !found & bank.read_valid & bank.read_walker = served then
      found := true;
      bypass := true;
      next.return_valid := true;
      next.return_walker := served;
      next.return_tag := bank.queue[served][bank.read_slot].tag;
      next.return_data := bank.read_data;
      undefine next.queue[served][bank.read_slot];
      next.queue[served][bank.read_slot].state := empty;
    end;
    if !found then
      undefine next.return_walker;
      undefine next.return_tag;
      undefine next.return_data;
      next.return_valid := false;
    end;

    -- read data not bypassed waits in its entry
    if bank.read_valid & !bypass then
      next.queue[bank.read_walker][bank.read_slot].state := held;
      next.queue[bank.read_walker][bank.read_slot].data := bank.read_data;
    end;

    -- sram read, release and count
    if grant then
      next.queue[grant_walker][grant_slot].state := issued;
      if grant_port then
        next.queue[grant_walker][grant_slot].row := grant_row;
        next.queue[grant_walker][grant_slot].tag := bank.request_tag[grant_walker];
      end;
      next.read_valid := true;
      next.read_walker := grant_walker;
      next.read_slot := grant_slot;
      next.read_data := bank.sram[grant_row];
      assert bank.count[grant_row] > 0 "count underflow";
      next.count[grant_row] := bank.count[grant_row] - 1;
      if next.count[grant_row] = 0 then
        next.live[grant_row] := false;
      end;
    else
      next.read_valid := false;
      undefine next.read_walker;
      undefine next.read_slot;
      undefine next.read_data;
    end;

    -- free pointer
    if bank.free_pointer != bank.write_pointer & !bank.live[bank.free_pointer % ROWS] then
      next.free_pointer := (bank.free_pointer + 1) % (2*ROWS);
    end;

    -- write, which completes after the same cycle's read
    if bank.write_valid then
      row := bank.write_pointer_q % ROWS;
      assert next.count[row] = 0 "write to a live row";
      next.sram[row] := bank.write_data;
      next.live[row] := true;
      next.count[row] := bank.write_count;
      next.write_pointer := (bank.write_pointer_q + 1) % (2*ROWS);
      if RELOAD_FREE_POINTER = 1 & bank.free_pointer = bank.write_pointer then
        next.free_pointer := bank.write_pointer_q;
      end;
    end;
    for r: row_t do
      if !next.live[r] then
        undefine next.sram[r];
      end;
    end;

    next.turn := (bank.turn + 1) % WALKERS;

    -- walkers take the return and get the credit back
    if bank.return_valid then
      w := bank.return_walker;
      t := bank.return_tag;
      assert environment.tags[w][t].busy "return for a tag that waits for nothing";
      assert environment.tags[w][t].expected = bank.return_data "record of another row";
      environment.tags[w][t].busy := false;
      undefine environment.tags[w][t].expected;
      environment.credit[w] := environment.credit[w] + 1;
    end;

    -- walker requests
    for v: walker_t do
      if v = 0 then
        choice := request0;
      else
        choice := request1;
      end;
      if choice > 0 then
        row := choice - 1;
        t := lowest_free_tag(v);
        environment.reads_left[row] := environment.reads_left[row] - 1;
        environment.credit[v] := environment.credit[v] - 1;
        environment.tags[v][t].busy := true;
        environment.tags[v][t].expected := environment.expected[row];
        next.request_valid[v] := true;
        next.request_row[v] := row;
        next.request_tag[v] := t;
      else
        next.request_valid[v] := false;
        undefine next.request_row[v];
        undefine next.request_tag[v];
      end;
    end;

    -- pending write onto the wr_ port
    if issue then
      next.write_valid := true;
      next.write_pointer_q := environment.pending_pointer;
      next.write_count := environment.pending_count;
      next.write_data := environment.pending_pointer;
      environment.pending := false;
      undefine environment.pending_pointer;
      undefine environment.pending_count;
      undefine environment.pending_age;
    else
      next.write_valid := false;
      undefine next.write_pointer_q;
      undefine next.write_count;
      undefine next.write_data;
      if environment.pending then
        environment.pending_age := environment.pending_age + 1;
      end;
    end;

    -- allocation, the oldest base kept while the window runs
    if environment.window > 0 then
      environment.window := environment.window - 1;
    end;
    if environment.window = 0 then
      undefine environment.window_base;
    end;
    if allocation > 0 then
      row := environment.write_pointer % ROWS;
      if allocation <= MAX_COUNT then
        assert environment.reads_left[row] = 0 "row allocated while reads of it remain";
        environment.pending := true;
        environment.pending_pointer := environment.write_pointer;
        environment.pending_count := allocation;
        environment.pending_age := 0;
        environment.reads_left[row] := allocation;
        environment.expected[row] := environment.write_pointer;
      end;
      if environment.window = 0 then
        environment.window_base := environment.write_pointer;
      end;
      environment.window := INFLIGHT_WINDOW;
      environment.write_pointer := (environment.write_pointer + 1) % (2*ROWS);
    end;
    for r: row_t do
      if environment.reads_left[r] = 0 & !(environment.pending & environment.pending_pointer % ROWS = r) then
        undefine environment.expected[r];
      end;
    end;

    bank := next;
    if allocation > 0 then
      rebase();
    end;
  end;
end;

invariant "live rows lie between the free and write pointers"
  forall r: row_t do
    bank.live[r] -> (r + ROWS - bank.free_pointer % ROWS) % ROWS < distance(bank.write_pointer, bank.free_pointer)
  end;

invariant "free pointer within one lap of the allocator"
  bank.free_pointer != bank.write_pointer -> distance(environment.write_pointer, bank.free_pointer) <= ROWS;

liveness "every request returns"
  forall w: walker_t do environment.credit[w] = QUEUE_DEPTH end;
