`timescale 1ns/1ps

module tpa_bank_tb;

  localparam int ROWS = 128;
  localparam int WALKERS = 4;
  localparam int TAGS = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int HISTORY = 64;
  localparam int RESET_CYCLES = 6;
  localparam int STALL_LIMIT = 2000;
  localparam int RUN_LIMIT = 200000;
  localparam int SETTLE_LIMIT = 300;
  localparam int MAX_FAILURES = 10;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic wr_valid = 1'b0;
  logic [7:0] wr_row = '0;
  logic [1:0] wr_count = '0;
  logic [127:0] wr_data = '0;
  wire [7:0] fr_ptr;
  wire fr_live;

  logic [3:0] rq_valid = '0;
  logic [27:0] rq_row = '0;
  logic [11:0] rq_tag = '0;

  logic [1:0] rt_turn = '0;
  wire rt_valid;
  wire [1:0] rt_walker;
  wire [2:0] rt_tag;
  wire [127:0] rt_data;

  wire [3:0] scan_out;

  tpa_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .wr_valid(wr_valid),
    .wr_row(wr_row),
    .wr_count(wr_count),
    .wr_data(wr_data),
    .fr_ptr(fr_ptr),
    .fr_live(fr_live),
    .rq_valid(rq_valid),
    .rq_row(rq_row),
    .rq_tag(rq_tag),
    .rt_turn(rt_turn),
    .rt_valid(rt_valid),
    .rt_walker(rt_walker),
    .rt_tag(rt_tag),
    .rt_data(rt_data)
  );

  // run state
  event stepped;
  string test = "";
  int unsigned random_state = 32'h1;
  int failures = 0;
  int cycle = 0;
  int low_edges = 0;
  bit was_low = 1'b1;
  bit judged = 1'b0;
  bit hold_reset = 1'b1;
  int last_progress = 0;

  // inputs for the next edge
  bit plan_write = 1'b0;
  int plan_write_pointer = 0;
  int plan_write_count = 0;
  logic [127:0] plan_write_data = '0;
  bit plan_request [WALKERS] = '{default: 1'b0};
  int plan_request_row [WALKERS] = '{default: 0};
  int plan_request_tag [WALKERS] = '{default: 0};
  bit plan_junk = 1'b0;

  // turn schedule
  bit turn_random = 1'b0;
  int turn_history [HISTORY] = '{default: 0};

  // row generations
  int gen_pointer [ROWS];
  int gen_serial [ROWS];
  int gen_count [ROWS];
  logic [127:0] gen_data [ROWS];
  bit gen_written [ROWS];
  int gen_requested [ROWS];
  int gen_returned [ROWS];
  int serial_next = 0;
  int write_pointer = 0;

  // requests in flight
  bit busy [WALKERS][TAGS];
  bit awaiting [WALKERS][TAGS];
  int busy_row [WALKERS][TAGS];
  int busy_serial [WALKERS][TAGS];
  logic [127:0] busy_data [WALKERS][TAGS];
  int busy_cycle [WALKERS][TAGS];
  int busy_expected [WALKERS][TAGS];
  int outstanding [WALKERS] = '{default: 0};
  int most_outstanding [WALKERS] = '{default: 0};
  int returns [WALKERS] = '{default: 0};
  int worst_latency = 0;
  int last_latency = 0;

  // sampled before each edge
  logic observed_valid;
  logic [1:0] observed_walker;
  logic [2:0] observed_tag;
  logic [127:0] observed_data;
  logic [7:0] observed_pointer;
  logic observed_live;
  logic [7:0] previous_pointer = '0;

  // traffic generator
  bit engine_on = 1'b0;
  bit engine_allocate = 1'b1;
  int engine_alloc = 0;
  int engine_write = 0;
  int engine_read = 0;
  int engine_limit = 0;
  int write_percent = 100;
  int request_percent = 100;
  bit [3:0] walker_mask = 4'b1111;

  task automatic finish_run();
    if (failures > 0)
      $display("BENCH FAIL: %0d errors in run %s", failures, test);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= MAX_FAILURES)
      finish_run();
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_row();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic int turn_for(input int edge_number);
    return edge_number % WALKERS;
  endfunction

  // latency of one read per walker in mask, all requested at one edge onto written rows of an idle bank
  function automatic int expected_latency(input int walker, input int request_edge, input bit [3:0] mask);
    bit [3:0] waiting;
    int grant_edge;
    waiting = mask;
    grant_edge = request_edge;
    for (int c = 0; c < WALKERS; c++) begin
      int first;
      first = (turn_for(request_edge + c) + 1) % WALKERS;
      for (int k = 0; k < WALKERS; k++) begin
        int candidate;
        candidate = (first + k) % WALKERS;
        if (waiting[candidate]) begin
          waiting[candidate] = 1'b0;
          if (candidate == walker)
            grant_edge = request_edge + c + 1;
          break;
        end
      end
    end
    for (int n = grant_edge + 1; n <= grant_edge + WALKERS; n++)
      if (turn_for(n - 1) == walker)
        return n - request_edge;
    return -1;
  endfunction

  function automatic bit row_done(input int row);
    return gen_pointer[row] < 0 || (gen_written[row] && gen_returned[row] >= gen_count[row]);
  endfunction

  task automatic clear_rows();
    for (int r = 0; r < ROWS; r++) begin
      gen_pointer[r] = -1;
      gen_serial[r] = -1;
      gen_count[r] = 0;
      gen_written[r] = 1'b0;
      gen_requested[r] = 0;
      gen_returned[r] = 0;
    end
    for (int w = 0; w < WALKERS; w++) begin
      outstanding[w] = 0;
      for (int t = 0; t < TAGS; t++) begin
        busy[w][t] = 1'b0;
        awaiting[w][t] = 1'b0;
      end
    end
    write_pointer = 0;
    previous_pointer = '0;
    engine_alloc = 0;
    engine_write = 0;
    engine_read = 0;
    engine_limit = RUN_LIMIT;
    engine_allocate = 1'b1;
  endtask

  task automatic allocate(input int pointer, input int count, input logic [127:0] data);
    int row;
    row = pointer % ROWS;
    gen_pointer[row] = pointer % 256;
    gen_serial[row] = serial_next;
    gen_count[row] = count;
    gen_data[row] = data;
    gen_written[row] = 1'b0;
    gen_requested[row] = 0;
    gen_returned[row] = 0;
    serial_next++;
  endtask

  // plans
  task automatic plan_row_write(input int pointer);
    int row;
    row = pointer % ROWS;
    plan_write = 1'b1;
    plan_write_pointer = pointer % 256;
    plan_write_count = gen_count[row];
    plan_write_data = gen_data[row];
  endtask

  task automatic plan_new_write(input int pointer, input int count, input logic [127:0] data);
    plan_write = 1'b1;
    plan_write_pointer = pointer % 256;
    plan_write_count = count;
    plan_write_data = data;
  endtask

  task automatic plan_read(input int walker, input int pointer, input int tag);
    plan_request[walker] = 1'b1;
    plan_request_row[walker] = pointer % ROWS;
    plan_request_tag[walker] = tag;
  endtask

  function automatic int free_tag(input int walker);
    for (int t = 0; t < TAGS; t++)
      if (!busy[walker][t] && !(plan_request[walker] && plan_request_tag[walker] == t))
        return t;
    return -1;
  endfunction

  // one clock cycle
  task automatic sample();
    observed_valid = rt_valid;
    observed_walker = rt_walker;
    observed_tag = rt_tag;
    observed_data = rt_data;
    observed_pointer = fr_ptr;
    observed_live = fr_live;
  endtask

  task automatic drive();
    int turn;
    rst_n = !hold_reset;

    turn = turn_random ? int'(next_random() % WALKERS) : turn_for(cycle);
    rt_turn = 2'(turn);
    turn_history[cycle % HISTORY] = turn;

    if (plan_junk) begin
      wr_valid = 1'b1;
      wr_row = 8'(8'h30 + next_random() % 16);
      wr_count = 2'(1 + next_random() % 3);
      wr_data = random_row();
      rq_valid = 4'b1111;
      for (int w = 0; w < WALKERS; w++) begin
        rq_row[7 * w +: 7] = 7'(next_random() % 8);
        rq_tag[3 * w +: 3] = 3'(next_random());
      end
      return;
    end

    wr_valid = plan_write;
    wr_row = plan_write ? 8'(plan_write_pointer) : 8'(next_random());
    wr_count = plan_write ? 2'(plan_write_count) : 2'(next_random());
    wr_data = plan_write ? plan_write_data : random_row();
    for (int w = 0; w < WALKERS; w++) begin
      rq_valid[w] = plan_request[w];
      rq_row[7 * w +: 7] = plan_request[w] ? 7'(plan_request_row[w]) : 7'(next_random());
      rq_tag[3 * w +: 3] = plan_request[w] ? 3'(plan_request_tag[w]) : 3'(next_random());
    end
  endtask

  task automatic check_return();
    int w;
    int t;
    int row;
    int latency;
    if (!observed_valid)
      return;
    w = int'(observed_walker);
    t = int'(observed_tag);
    if (w != turn_history[(cycle - 2) % HISTORY]) begin
      fail($sformatf("return for walker %0d outside its turn (turn %0d)", w, turn_history[(cycle - 2) % HISTORY]));
      return;
    end
    if (!busy[w][t]) begin
      fail($sformatf("return for walker %0d tag %0d that was never requested", w, t));
      return;
    end
    row = busy_row[w][t];
    if (awaiting[w][t]) begin
      fail($sformatf("walker %0d tag %0d row %0d returned before the row was written", w, t, row));
      return;
    end
    if (observed_data !== busy_data[w][t])
      fail($sformatf("walker %0d tag %0d row %0d: expected %h, seen %h", w, t, row, busy_data[w][t], observed_data));

    latency = cycle - 1 - busy_cycle[w][t];
    if (busy_expected[w][t] >= 0) begin
      if (latency != busy_expected[w][t])
        fail($sformatf("walker %0d row %0d: latency %0d cycles, expected %0d", w, row, latency, busy_expected[w][t]));
      if (latency > worst_latency)
        worst_latency = latency;
      last_latency = latency;
    end

    busy[w][t] = 1'b0;
    outstanding[w]--;
    returns[w]++;
    if (busy_serial[w][t] == gen_serial[row])
      gen_returned[row]++;
    last_progress = cycle;
  endtask

  task automatic check_pointer();
    int advance;
    advance = int'(8'(observed_pointer - previous_pointer));
    if (advance > ROWS) begin
      fail($sformatf("fr_ptr moved back from %h to %h", previous_pointer, observed_pointer));
    end else begin
      for (int k = 0; k < advance; k++) begin
        int pointer;
        int row;
        pointer = int'(8'(previous_pointer + k));
        row = pointer % ROWS;
        if (int'(8'(write_pointer - pointer)) == 0 || int'(8'(write_pointer - pointer)) > ROWS)
          fail($sformatf("fr_ptr passed row %h ahead of the last write %h", pointer, write_pointer));
        else if (gen_pointer[row] == pointer && gen_requested[row] < gen_count[row])
          fail($sformatf("fr_ptr passed row %h with %0d of %0d reads still to come", pointer,
                         gen_count[row] - gen_requested[row], gen_count[row]));
      end
    end
    previous_pointer = observed_pointer;
  endtask

  task automatic take_request(input int walker);
    int t;
    int row;
    t = plan_request_tag[walker];
    row = plan_request_row[walker];
    if (busy[walker][t])
      fail($sformatf("bench reuses tag %0d of walker %0d", t, walker));
    if (outstanding[walker] >= QUEUE_DEPTH)
      fail($sformatf("bench overfills the queue of walker %0d", walker));
    if (gen_pointer[row] < 0 || gen_requested[row] >= gen_count[row])
      fail($sformatf("bench reads row %0d beyond its count", row));
    busy[walker][t] = 1'b1;
    busy_row[walker][t] = row;
    busy_serial[walker][t] = gen_serial[row];
    busy_cycle[walker][t] = cycle;
    busy_expected[walker][t] = -1;
    awaiting[walker][t] = !gen_written[row];
    busy_data[walker][t] = gen_data[row];
    gen_requested[row]++;
    outstanding[walker]++;
    if (outstanding[walker] > most_outstanding[walker])
      most_outstanding[walker] = outstanding[walker];
  endtask

  task automatic take_write();
    int row;
    row = plan_write_pointer % ROWS;
    if (gen_pointer[row] != plan_write_pointer || gen_written[row])
      allocate(plan_write_pointer, plan_write_count, plan_write_data);
    gen_written[row] = 1'b1;
    for (int w = 0; w < WALKERS; w++)
      for (int t = 0; t < TAGS; t++)
        if (busy[w][t] && awaiting[w][t] && busy_serial[w][t] == gen_serial[row])
          awaiting[w][t] = 1'b0;
    write_pointer = int'(8'(plan_write_pointer + 1));
  endtask

  task automatic account();
    bit in_reset;

    // the bank registers rst_n once, so the first edge with the pin high is still in reset
    in_reset = !rst_n || was_low;
    was_low = !rst_n;

    if (!rst_n) begin
      low_edges++;
      if (low_edges >= 3) begin
        judged = 1'b1;
        if (observed_valid !== 1'b0)
          fail("rt_valid is not low in reset");
      end
      if (low_edges >= 4 && (observed_pointer !== 8'h00 || observed_live !== 1'b0))
        fail($sformatf("fr_ptr %h fr_live %b in reset", observed_pointer, observed_live));
      last_progress = cycle;
      return;
    end
    low_edges = 0;
    if (!judged)
      return;

    if ($isunknown(observed_valid) || $isunknown(observed_live) || $isunknown(observed_pointer))
      fail("unknown rt_valid, fr_live or fr_ptr after reset");

    check_return();
    check_pointer();

    if (!in_reset) begin
      for (int w = 0; w < WALKERS; w++)
        if (plan_request[w])
          take_request(w);
      if (plan_write)
        take_write();
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no return for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run exceeds %0d cycles", RUN_LIMIT));
      finish_run();
    end
  endtask

  task automatic engine_plan();
    int planned [ROWS];
    if (!engine_on)
      return;
    for (int r = 0; r < ROWS; r++)
      planned[r] = 0;

    // allocation ahead of the writes
    while (engine_allocate && engine_alloc < engine_limit && engine_alloc - engine_read < 24 && engine_alloc - engine_write < 4 &&
           row_done(engine_alloc % ROWS)) begin
      allocate(engine_alloc, 1 + int'(next_random() % 3), random_row());
      engine_alloc++;
    end

    // writes in ring order
    if (engine_write < engine_alloc && chance(write_percent)) begin
      plan_row_write(engine_write);
      engine_write++;
    end

    // reads from the oldest rows, some ahead of their write
    while (engine_read < engine_alloc && gen_requested[engine_read % ROWS] >= gen_count[engine_read % ROWS])
      engine_read++;
    for (int k = 0; k < WALKERS; k++) begin
      int w;
      int tag;
      int span;
      int pointer;
      int row;
      w = (k + cycle) % WALKERS;
      tag = free_tag(w);
      span = engine_alloc - engine_read;
      if (!walker_mask[w] || tag < 0 || span == 0 || !chance(request_percent))
        continue;
      pointer = engine_read + int'(next_random() % (span < 8 ? span : 8));
      row = pointer % ROWS;
      if (gen_requested[row] + planned[row] < gen_count[row]) begin
        plan_read(w, pointer, tag);
        planned[row]++;
      end
    end
  endtask

  // inputs change and outputs are read at the falling edge, half a cycle away from every design edge
  // a task is copied into every caller, so the per-cycle work stays in one process
  always @(negedge clk) begin
    engine_plan();
    cycle++;
    sample();
    drive();
    account();
    plan_write = 1'b0;
    plan_junk = 1'b0;
    for (int w = 0; w < WALKERS; w++)
      plan_request[w] = 1'b0;
    ->stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  // run helpers
  task automatic reset_bank();
    hold_reset = 1'b1;
    repeat (RESET_CYCLES)
      step();
    clear_rows();
    hold_reset = 1'b0;
    step();
  endtask

  function automatic bit all_returned();
    for (int w = 0; w < WALKERS; w++)
      if (outstanding[w] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_returns();
    while (!all_returned())
      step();
  endtask

  task automatic read_row(input int walker, input int pointer);
    int tag;
    tag = free_tag(walker);
    while (tag < 0) begin
      step();
      tag = free_tag(walker);
    end
    plan_read(walker, pointer, tag);
    step();
  endtask

  task automatic expect_free(input int pointer, input bit live);
    int waited;
    waited = 0;
    while ((observed_pointer !== 8'(pointer) || observed_live !== live) && waited < SETTLE_LIMIT) begin
      step();
      waited++;
    end
    if (observed_pointer !== 8'(pointer) || observed_live !== live)
      fail($sformatf("fr_ptr %h fr_live %b, expected %h and %b", observed_pointer, observed_live, 8'(pointer), live));
  endtask

  task automatic hold_free(input int pointer, input bit live, input int cycles);
    repeat (cycles) begin
      step();
      if (observed_pointer !== 8'(pointer) || observed_live !== live)
        fail($sformatf("fr_ptr %h fr_live %b, expected to stay %h and %b", observed_pointer, observed_live,
                       8'(pointer), live));
    end
  endtask

  task automatic engine_drain();
    int waited;
    engine_allocate = 1'b0;
    write_percent = 100;
    request_percent = 100;
    walker_mask = 4'b1111;
    waited = 0;
    while ((engine_write < engine_alloc || engine_read < engine_alloc || !all_returned()) && waited < 4 * SETTLE_LIMIT) begin
      step();
      waited++;
    end
    engine_on = 1'b0;
    if (!all_returned() || engine_read < engine_alloc)
      fail("traffic did not drain");
    expect_free(engine_alloc, 1'b0);
  endtask

  // tests
  task automatic test_collide();
    for (int p = 0; p < 4; p++) begin
      allocate(p, 1, random_row());
      plan_row_write(p);
      step();
    end
    repeat (4)
      step();
    for (int p = 0; p < 3; p++)
      read_row(0, p);
    wait_returns();
    expect_free(3, 1'b1);

    // read and rewrite row 3 in one cycle
    plan_read(1, 3, 5);
    plan_new_write(3, 2, random_row());
    step();
    wait_returns();
    hold_free(3, 1'b1, 20);
    read_row(2, 3);
    read_row(3, 3);
    wait_returns();
    expect_free(4, 1'b0);
  endtask

  task automatic test_first_write();
    // before, with and after the write
    allocate(0, 3, random_row());
    plan_read(0, 0, 0);
    step();
    repeat (20)
      step();
    if (!awaiting[0][0])
      fail("read of an unwritten row returned");
    plan_row_write(0);
    plan_read(1, 0, 0);
    step();
    plan_read(2, 0, 0);
    step();
    wait_returns();
    expect_free(1, 1'b0);

    // one cycle before the write
    allocate(1, 1, random_row());
    plan_read(3, 1, 1);
    step();
    plan_row_write(1);
    step();
    wait_returns();
    expect_free(2, 1'b0);
  endtask

  task automatic test_queue_full();
    // a full queue waiting for its rows
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      allocate(p, 1, random_row());
      plan_read(0, p, QUEUE_DEPTH - 1 - p);
      step();
    end
    repeat (20)
      step();
    if (outstanding[0] != QUEUE_DEPTH)
      fail($sformatf("%0d of %0d reads outstanding before the writes", outstanding[0], QUEUE_DEPTH));
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      plan_row_write(p);
      step();
    end
    wait_returns();
    expect_free(QUEUE_DEPTH, 1'b0);

    // one walker kept at full depth
    engine_alloc = QUEUE_DEPTH;
    engine_write = QUEUE_DEPTH;
    engine_read = QUEUE_DEPTH;
    engine_on = 1'b1;
    walker_mask = 4'b0100;
    repeat (600)
      step();
    if (most_outstanding[2] != QUEUE_DEPTH)
      fail($sformatf("walker 2 reached %0d outstanding reads", most_outstanding[2]));
    engine_drain();
  endtask

  task automatic test_fairness();
    int start [WALKERS];
    int total;
    engine_on = 1'b1;
    repeat (300)
      step();
    for (int w = 0; w < WALKERS; w++)
      start[w] = returns[w];
    repeat (2000)
      step();
    total = 0;
    for (int w = 0; w < WALKERS; w++) begin
      start[w] = returns[w] - start[w];
      total += start[w];
    end
    $display("returns in 2000 cycles: %0d %0d %0d %0d", start[0], start[1], start[2], start[3]);
    for (int w = 0; w < WALKERS; w++)
      if (4 * start[w] < total - total / 25 || 4 * start[w] > total + total / 25)
        fail($sformatf("walker %0d got %0d of %0d returns", w, start[w], total));
    engine_drain();
  endtask

  task automatic test_latency();
    int pointer;
    int latencies [WALKERS];
    bit [3:0] masks [5];
    pointer = 0;
    masks = '{4'b1111, 4'b0101, 4'b1010, 4'b0011, 4'b1001};
    for (int w = 0; w < WALKERS; w++) begin
      for (int phase = 0; phase < WALKERS; phase++) begin
        int tag;
        allocate(pointer, 1, random_row());
        plan_row_write(pointer);
        step();
        repeat (3)
          step();
        while ((cycle + 1) % WALKERS != phase)
          step();
        tag = free_tag(w);
        plan_read(w, pointer, tag);
        step();
        busy_expected[w][tag] = expected_latency(w, cycle, 4'b0001 << w);
        wait_returns();
        latencies[phase] = last_latency;
        pointer++;
      end
      $display("walker %0d latency by request phase: %0d %0d %0d %0d", w, latencies[0], latencies[1], latencies[2],
               latencies[3]);
    end
    if (worst_latency < 2 || worst_latency > 5)
      fail($sformatf("worst latency %0d outside 2 to 5 cycles", worst_latency));
    $display("FIGURE rq_to_rt_max_cycles %0d", worst_latency);

    // several walkers in one cycle, granted in turn order
    foreach (masks[m]) begin
      for (int phase = 0; phase < WALKERS; phase++) begin
        int tags [WALKERS];
        int first;
        first = pointer;
        for (int w = 0; w < WALKERS; w++) begin
          if (masks[m][w]) begin
            allocate(pointer, 1, random_row());
            plan_row_write(pointer);
            step();
            pointer++;
          end
        end
        repeat (3)
          step();
        while ((cycle + 1) % WALKERS != phase)
          step();
        for (int w = 0; w < WALKERS; w++) begin
          if (masks[m][w]) begin
            tags[w] = free_tag(w);
            plan_read(w, first, tags[w]);
            first++;
          end
        end
        step();
        for (int w = 0; w < WALKERS; w++)
          if (masks[m][w])
            busy_expected[w][tags[w]] = expected_latency(w, cycle, masks[m]);
        wait_returns();
      end
    end
    expect_free(pointer, 1'b0);
  endtask

  task automatic test_free_pointer();
    for (int p = 0; p < 10; p++) begin
      allocate(p, 1, random_row());
      plan_row_write(p);
      step();
    end
    expect_free(0, 1'b1);

    // a freed row behind a live one
    read_row(0, 3);
    wait_returns();
    hold_free(0, 1'b1, 20);
    for (int p = 0; p < 3; p++)
      read_row(1, p);
    wait_returns();
    expect_free(4, 1'b1);
    for (int p = 4; p < 10; p++)
      read_row(2, p);
    wait_returns();
    expect_free(10, 1'b0);

    // stream up to row 127, which stays live
    engine_alloc = 10;
    engine_write = 10;
    engine_read = 10;
    engine_limit = 127;
    engine_on = 1'b1;
    while (engine_alloc < engine_limit)
      step();
    engine_drain();
    if (observed_pointer !== 8'd127)
      fail("fr_ptr did not stop at row 127");
    allocate(127, 2, random_row());
    plan_row_write(127);
    step();
    read_row(0, 127);
    for (int p = 128; p < 141; p++) begin
      allocate(p, 1, random_row());
      plan_row_write(p);
      step();
      read_row(1, p);
    end
    wait_returns();
    hold_free(127, 1'b1, 20);
    read_row(3, 127);
    wait_returns();
    expect_free(141, 1'b0);

    // on through row 255 and back to wrap 0
    engine_alloc = 141;
    engine_write = 141;
    engine_read = 141;
    engine_limit = 256 + 20;
    engine_allocate = 1'b1;
    engine_on = 1'b1;
    while (engine_alloc < engine_limit)
      step();
    engine_drain();
    if (observed_pointer !== 8'd20)
      fail("fr_ptr did not return to wrap 0");
  endtask

  task automatic test_reset();
    engine_on = 1'b1;
    write_percent = 70;
    request_percent = 60;
    repeat (300)
      step();

    // junk on every port while in reset
    engine_on = 1'b0;
    hold_reset = 1'b1;
    repeat (RESET_CYCLES) begin
      plan_junk = 1'b1;
      step();
    end
    if (observed_pointer !== 8'h00 || observed_live !== 1'b0)
      fail($sformatf("fr_ptr %h fr_live %b at the end of reset", observed_pointer, observed_live));
    clear_rows();
    hold_reset = 1'b0;
    plan_junk = 1'b1;
    step();

    // access in the first cycle out of reset
    allocate(0, 2, random_row());
    plan_row_write(0);
    plan_read(0, 0, 3);
    step();
    plan_read(1, 0, 6);
    step();
    wait_returns();
    expect_free(1, 1'b0);

    engine_alloc = 1;
    engine_write = 1;
    engine_read = 1;
    engine_allocate = 1'b1;
    engine_on = 1'b1;
    write_percent = 100;
    request_percent = 100;
    repeat (300)
      step();
    engine_drain();
  endtask

  task automatic test_random();
    turn_random = 1'b1;
    engine_on = 1'b1;
    for (int burst = 0; burst < 40; burst++) begin
      write_percent = 20 + int'(next_random() % 81);
      request_percent = 20 + int'(next_random() % 81);
      walker_mask = 4'(1 + next_random() % 15);
      repeat (100)
        step();
    end
    turn_random = 1'b0;
    engine_drain();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "collide";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    $display("run %s seed %0d", test, seed);

    clear_rows();
    reset_bank();
    case (test)
      "collide": test_collide();
      "first_write": test_first_write();
      "queue_full": test_queue_full();
      "fairness": test_fairness();
      "latency": test_latency();
      "free_pointer": test_free_pointer();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20)
      step();
    finish_run();
  end

endmodule
