`timescale 1ns/1ps

module jadraque_tpa_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_TRIANGLES = 65536;
  localparam int MAX_JOBS = 4096;
  localparam int PHASES = 4;
  localparam int BANKS = 8;
  localparam int WALKERS = 4;
  localparam int STALL_LIMIT = 20000;
  localparam int RUN_LIMIT = 1000000;
  localparam int READY_LOW_LIMIT = 5000;
  localparam int FILL_CYCLES = 2000;
  localparam int PRESSURE_CYCLES = 500;
  localparam int GAP_CYCLES = 4;
  localparam int LATENCY_LIMIT = 9;
  localparam int RESET_CYCLES = 6;
  localparam int DRAIN_CYCLES = 64;
  localparam int MAX_FAILURES = 10;
  localparam int STALLED_WALKER_JOBS = 3;
  localparam int JOB_STALL_CYCLES = 1000;
  localparam real PIN_MARGIN_NS = 0.01;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic tess_valid = 1'b0;
  logic [167:0] tess_data = '0;
  wire tess_ready;

  logic [3:0] tri_ready = 4'b0000;
  wire [3:0] tri_valid;
  wire [207:0] tri0_data;
  wire [207:0] tri1_data;
  wire [207:0] tri2_data;
  wire [207:0] tri3_data;

  wire [15:0] scan_out;

  jadraque_tpa dut (
    .clk(clk),
    .rst_n(rst_n),
    .tess_valid(tess_valid),
    .tess_ready(tess_ready),
    .tess_data(tess_data),
    .tri0_valid(tri_valid[0]),
    .tri0_ready(tri_ready[0]),
    .tri0_data(tri0_data),
    .tri1_valid(tri_valid[1]),
    .tri1_ready(tri_ready[1]),
    .tri1_data(tri1_data),
    .tri2_valid(tri_valid[2]),
    .tri2_ready(tri_ready[2]),
    .tri2_data(tri2_data),
    .tri3_valid(tri_valid[3]),
    .tri3_ready(tri_ready[3]),
    .tri3_data(tri3_data),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // case data
  logic [167:0] beats [MAX_BEATS];
  logic [207:0] expected0 [MAX_TRIANGLES];
  logic [207:0] expected1 [MAX_TRIANGLES];
  logic [207:0] expected2 [MAX_TRIANGLES];
  logic [207:0] expected3 [MAX_TRIANGLES];
  logic [63:0] jobs [MAX_JOBS];
  logic [31:0] meta [5];
  string case_name = "";
  int beat_count = 0;
  int expected_count [WALKERS] = '{default: 0};
  int job_count = 0;

  // run state
  event stepped;
  string test = "";
  int unsigned random_state = 32'h1;
  int failures = 0;
  int cycle = 0;
  int release_cycle = 0;
  int low_edges = 0;
  bit judged = 1'b0;
  bit hold_reset = 1'b1;
  bit ready_in_reset = 1'b0;
  int last_progress = 0;

  // source state
  bit source_on = 1'b0;
  int valid_percent = 100;
  int beat_next = 0;
  int beat_limit = MAX_BEATS;
  bit beat_pending = 1'b0;
  int first_accept_cycle = -1;
  int ready_low_run = 0;

  // sink state
  int ready_percent [WALKERS] = '{default: 100};
  bit hold_ready_low = 1'b0;
  int received [WALKERS] = '{default: 0};
  bit stalled [WALKERS] = '{default: 1'b0};
  logic [207:0] held [WALKERS];
  int last_triangle_cycle = -1;

  // sampled before each edge
  logic observed_tess_ready;
  logic [3:0] observed_valid;
  logic [207:0] observed_data [WALKERS];

  // latency measurement
  int latency_pass = 0;
  int job_accept [MAX_JOBS];
  int job_open [WALKERS] = '{default: -1};
  int job_bound [MAX_JOBS][PHASES];
  string job_excluded [MAX_JOBS];

`ifdef REQUEST_PROBES
  // request-to-data probes on the walkers' request registers and return lanes
  // they reach inside the design, so they are built only with REQUEST_PROBES and never into a netlist run
  localparam int ROB_ROWS = 8;

  typedef struct {
    int minimum;
    int maximum;
    longint total;
    int count;
  } latency_t;

  int probe_limit = LATENCY_LIMIT;
  bit probe_open [WALKERS][ROB_ROWS];
  bit probe_crowded [WALKERS][ROB_ROWS];
  int probe_issue [WALKERS][ROB_ROWS];
  int probe_bank [WALKERS][ROB_ROWS];
  int bank_open [BANKS];
  latency_t alone [BANKS];
  latency_t crowded [BANKS];
`endif

  task automatic finish_run();
    if (failures > 0) begin
      $display("BENCH FAIL: %0d errors in run %s", failures, test);
      $fatal(1, "run %s failed", test);
    end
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

  function automatic logic [167:0] noise();
    logic [191:0] word;
    for (int i = 0; i < 6; i++)
      word[32 * i +: 32] = next_random();
    return word[167:0];
  endfunction

  function automatic logic [207:0] expected_triangle(input int walker, input int index);
    case (walker)
      0: return expected0[index];
      1: return expected1[index];
      2: return expected2[index];
      default: return expected3[index];
    endcase
  endfunction

  function automatic string describe(input logic [207:0] triangle);
    return $sformatf("tag %h points %h %h %h (%h)", triangle[207:192], triangle[63:48], triangle[127:112],
                     triangle[191:176], triangle);
  endfunction

  // case loading
  task automatic load_triangles(input int walker, input string file);
    int count;
    count = expected_count[walker];
    for (int i = 0; i <= count && i < MAX_TRIANGLES; i++) begin
      case (walker)
        0: expected0[i] = '1;
        1: expected1[i] = '1;
        2: expected2[i] = '1;
        default: expected3[i] = '1;
      endcase
    end
    case (walker)
      0: $readmemh(file, expected0);
      1: $readmemh(file, expected1);
      2: $readmemh(file, expected2);
      default: $readmemh(file, expected3);
    endcase
    if (count > 0 && expected_triangle(walker, count - 1) === '1)
      fail($sformatf("%s holds fewer than %0d triangles", file, count));
    if (count < MAX_TRIANGLES && expected_triangle(walker, count) !== '1)
      fail($sformatf("%s holds more than %0d triangles", file, count));
  endtask

  task automatic load_case(input string name);
    string prefix;
    int failures_before;
    prefix = {"tests/cases/", name};
    failures_before = failures;
    case_name = name;
    for (int i = 0; i < 5; i++)
      meta[i] = '1;
    $readmemh({prefix, ".meta.hex"}, meta);
    if (meta[4] === '1) begin
      fail($sformatf("cannot read %s.meta.hex", prefix));
      finish_run();
    end
    beat_count = int'(meta[0]);
    if (beat_count < 1 || beat_count >= MAX_BEATS) begin
      fail($sformatf("%s has %0d beats, the bench holds %0d", name, beat_count, MAX_BEATS - 1));
      finish_run();
    end
    for (int w = 0; w < WALKERS; w++) begin
      expected_count[w] = int'(meta[w + 1]);
      if (expected_count[w] >= MAX_TRIANGLES) begin
        fail($sformatf("%s has %0d triangles on walker %0d, the bench holds %0d", name, expected_count[w], w,
                       MAX_TRIANGLES - 1));
        finish_run();
      end
    end

    for (int i = 0; i <= beat_count; i++)
      beats[i] = '1;
    $readmemh({prefix, ".beats.hex"}, beats);
    if (beats[beat_count - 1] === '1 || beats[beat_count] !== '1) begin
      fail($sformatf("%s.beats.hex does not hold exactly %0d beats", prefix, beat_count));
      finish_run();
    end

    for (int w = 0; w < WALKERS; w++)
      load_triangles(w, $sformatf("%s.tri%0d.hex", prefix, w));
    if (failures > failures_before)
      finish_run();

    beat_next = 0;
    beat_pending = 1'b0;
    beat_limit = MAX_BEATS;
    first_accept_cycle = -1;
    last_triangle_cycle = -1;
    for (int w = 0; w < WALKERS; w++) begin
      received[w] = 0;
      stalled[w] = 1'b0;
      job_open[w] = -1;
    end
    $display("case %s: %0d beats, triangles %0d %0d %0d %0d", name, beat_count, expected_count[0],
             expected_count[1], expected_count[2], expected_count[3]);
  endtask

  task automatic load_jobs(input string name);
    string file;
    file = {"tests/cases/", name, ".jobs.hex"};
    for (int i = 0; i < MAX_JOBS; i++)
      jobs[i] = '1;
    $readmemh(file, jobs);
    job_count = 0;
    while (job_count < MAX_JOBS && jobs[job_count] !== '1)
      job_count++;
    if (job_count == 0 || job_count == MAX_JOBS) begin
      fail($sformatf("cannot read the jobs of %s", file));
      finish_run();
    end
    for (int j = 0; j < job_count; j++)
      for (int p = 0; p < PHASES; p++)
        job_bound[j][p] = -1;
  endtask

  // ring and pair of the beat that carried a point record
  function automatic int pair_of(input logic [63:0] point, input logic [15:0] tag, input int last_beat);
    for (int i = last_beat; i >= 0; i--) begin
      logic [167:0] beat;
      beat = beats[i];
      if (beat[167:166] == 2'b00 && beat[157:142] == tag &&
          (beat[63:0] == point || (beat[128] && beat[127:64] == point)))
        return int'({beat[134:129], beat[141:135]});
    end
    return -1;
  endfunction

  // the bound covers a job that starts alone, reads two banks and whose first triangle needs only those two pairs
  task automatic classify_jobs();
    for (int j = 0; j < job_count; j++) begin
      logic [207:0] first;
      int pairs [3];
      int distinct;
      first = expected_triangle(int'(jobs[j][17:16]), int'(jobs[j][47:24]));
      for (int v = 0; v < 3; v++)
        pairs[v] = pair_of(first[64 * v +: 64], first[207:192], int'(jobs[j][15:0]));
      distinct = 1 + int'(pairs[1] != pairs[0]) + int'(pairs[2] != pairs[0] && pairs[2] != pairs[1]);
      job_excluded[j] = "";
      if (pairs[0] < 0 || pairs[1] < 0 || pairs[2] < 0)
        fail($sformatf("job %0d: first triangle has a point that no beat carried", j));
      else if (j > 0 && jobs[j][15:0] == jobs[j - 1][15:0])
        job_excluded[j] = "second job of its beat";
      else if (jobs[j][20:18] == jobs[j][23:21])
        job_excluded[j] = "both first reads in one bank";
      else if (distinct > 2)
        job_excluded[j] = "first triangle needs a third pair";
    end
  endtask

  function automatic bit complete();
    if (beat_next < beat_count)
      return 1'b0;
    for (int w = 0; w < WALKERS; w++)
      if (received[w] < expected_count[w])
        return 1'b0;
    return 1'b1;
  endfunction

`ifdef REQUEST_PROBES
  function automatic latency_t add_sample(input latency_t stats, input int cycles);
    latency_t sum;
    sum = stats;
    sum.minimum = (stats.count == 0 || cycles < stats.minimum) ? cycles : stats.minimum;
    sum.maximum = (stats.count == 0 || cycles > stats.maximum) ? cycles : stats.maximum;
    sum.total = stats.total + longint'(cycles);
    sum.count = stats.count + 1;
    return sum;
  endfunction

  function automatic real mean_of(input latency_t stats);
    return stats.count == 0 ? 0.0 : real'(stats.total) / real'(stats.count);
  endfunction

  task automatic clear_probes();
    for (int w = 0; w < WALKERS; w++)
      for (int t = 0; t < ROB_ROWS; t++)
        probe_open[w][t] = 1'b0;
    for (int b = 0; b < BANKS; b++)
      bank_open[b] = 0;
  endtask

  // a request is crowded when another request to its bank is in flight at any time before its data returns
  task automatic probe();
    if (!rst_n) begin
      clear_probes();
      return;
    end

    // data arrival, written into the reorder buffer at the coming edge
    for (int w = 0; w < WALKERS; w++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int tag;
        int bank;
        int cycles;
        if (!dut.walker_ret_valid[2 * w + lane])
          continue;
        tag = int'(dut.walker_ret_tag[6 * w + 3 * lane +: 3]);
        bank = int'(dut.walker_ret_bank[6 * w + 3 * lane +: 3]);
        if (!probe_open[w][tag]) begin
          fail($sformatf("walker %0d receives tag %0d from bank %0d with no request open", w, tag, bank));
          continue;
        end
        if (bank != probe_bank[w][tag])
          fail($sformatf("walker %0d receives tag %0d from bank %0d, requested from bank %0d", w, tag, bank,
                         probe_bank[w][tag]));
        bank = probe_bank[w][tag];
        cycles = cycle - probe_issue[w][tag] + 1;
        if (probe_crowded[w][tag])
          crowded[bank] = add_sample(crowded[bank], cycles);
        else
          alone[bank] = add_sample(alone[bank], cycles);
        probe_open[w][tag] = 1'b0;
        bank_open[bank]--;
      end
    end

    // request issue, loaded into the request register at the last edge
    for (int w = 0; w < WALKERS; w++) begin
      int tag;
      int bank;
      if (!dut.walker_rq_valid[w])
        continue;
      tag = int'(dut.walker_rq_tag[3 * w +: 3]);
      bank = int'(dut.walker_rq_bank[3 * w +: 3]);
      if (probe_open[w][tag])
        fail($sformatf("walker %0d requests tag %0d again before its data returned", w, tag));
      probe_open[w][tag] = 1'b1;
      probe_crowded[w][tag] = bank_open[bank] > 0;
      probe_issue[w][tag] = cycle;
      probe_bank[w][tag] = bank;
      if (bank_open[bank] > 0)
        for (int other = 0; other < WALKERS; other++)
          for (int t = 0; t < ROB_ROWS; t++)
            if (probe_open[other][t] && probe_bank[other][t] == bank)
              probe_crowded[other][t] = 1'b1;
      bank_open[bank]++;
    end
  endtask

  task automatic report_probes();
    for (int b = 0; b < BANKS; b++) begin
      $display("REQ_TO_DATA bank %0d min %0d max %0d mean %0.1f count %0d crowded min %0d max %0d mean %0.1f count %0d",
               b, alone[b].minimum, alone[b].maximum, mean_of(alone[b]), alone[b].count, crowded[b].minimum,
               crowded[b].maximum, mean_of(crowded[b]), crowded[b].count);
      if (alone[b].count == 0)
        fail($sformatf("bank %0d has no uncrowded request-to-data sample", b));
      else if (alone[b].maximum > probe_limit)
        fail($sformatf("bank %0d request to data %0d cycles exceeds %0d", b, alone[b].maximum, probe_limit));
    end
  endtask
`endif

  // one clock cycle
  task automatic sample();
    observed_tess_ready = tess_ready;
    observed_valid = tri_valid;
    observed_data[0] = tri0_data;
    observed_data[1] = tri1_data;
    observed_data[2] = tri2_data;
    observed_data[3] = tri3_data;
  endtask

  task automatic drive();
    rst_n = !hold_reset;

    if (source_on && !beat_pending && beat_next < beat_count && beat_next < beat_limit && chance(valid_percent))
      beat_pending = 1'b1;
    tess_valid = beat_pending;
    tess_data = beat_pending ? beats[beat_next] : noise();

    for (int w = 0; w < WALKERS; w++)
      tri_ready[w] = (!hold_reset || ready_in_reset) && !hold_ready_low && chance(ready_percent[w]);
  endtask

  task automatic note_accept();
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
    if (test != "latency")
      return;
    for (int j = 0; j < job_count; j++) begin
      if (int'(jobs[j][15:0]) == beat_next) begin
        int walker;
        walker = int'(jobs[j][17:16]);
        if (job_open[walker] >= 0)
          fail($sformatf("job %0d starts on walker %0d while job %0d is measured", j, walker, job_open[walker]));
        job_open[walker] = j;
        job_accept[j] = cycle;
      end
    end
  endtask

  task automatic note_valid(input int walker);
    int j;
    j = job_open[walker];
    if (j < 0 || received[walker] != int'(jobs[j][47:24]))
      return;
    job_bound[j][latency_pass] = cycle - 1 - job_accept[j] - 5;
    job_open[walker] = -1;
  endtask

  task automatic check_streams();
    for (int w = 0; w < WALKERS; w++) begin
      if (observed_valid[w]) begin
        if (received[w] >= expected_count[w]) begin
          fail($sformatf("walker %0d offers a triangle beyond its %0d: %s", w, expected_count[w],
                         describe(observed_data[w])));
        end else begin
          if (stalled[w] && observed_data[w] !== held[w])
            fail($sformatf("walker %0d changed tri%0d_data while stalled", w, w));
          if (test == "latency")
            note_valid(w);
          if (tri_ready[w]) begin
            if (observed_data[w] !== expected_triangle(w, received[w]))
              fail($sformatf("walker %0d triangle %0d: expected %s, seen %s", w, received[w],
                             describe(expected_triangle(w, received[w])), describe(observed_data[w])));
            received[w]++;
            last_triangle_cycle = cycle;
            last_progress = cycle;
          end
        end
      end else if (stalled[w]) begin
        fail($sformatf("walker %0d dropped tri%0d_valid without a transfer", w, w));
      end
      stalled[w] = observed_valid[w] && !tri_ready[w];
      held[w] = observed_data[w];
    end
  endtask

  task automatic account();
    if (!rst_n) begin
      low_edges++;
      if (low_edges >= 3) begin
        judged = 1'b1;
        if (observed_tess_ready !== 1'b0)
          fail("tess_ready is not low in reset");
        if (observed_valid !== 4'b0000)
          fail($sformatf("triangle valid %b is not low in reset", observed_valid));
      end
      for (int w = 0; w < WALKERS; w++)
        stalled[w] = 1'b0;
      ready_low_run = 0;
      last_progress = cycle;
      return;
    end
    if (low_edges > 0) begin
      release_cycle = cycle;
      low_edges = 0;
    end
    if (!judged)
      return;

    if ($isunknown(observed_tess_ready) || $isunknown(observed_valid))
      fail($sformatf("unknown handshake after reset: tess_ready %b valid %b", observed_tess_ready, observed_valid));

    // the synchronizer releases two edges after the pin rises, and tess_ready follows one edge later
    if (cycle - release_cycle < 3 && observed_tess_ready)
      fail($sformatf("tess_ready high %0d edges after rst_n rose", cycle - release_cycle));

    // tessellator stream
    if (tess_valid && observed_tess_ready) begin
      note_accept();
      beat_pending = 1'b0;
      beat_next++;
      last_progress = cycle;
    end
    if (beat_next < beat_count && !observed_tess_ready)
      ready_low_run++;
    else
      ready_low_run = 0;

    // triangle streams
    check_streams();

    // watchdogs
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: beat %0d of %0d, triangles %0d %0d %0d %0d", STALL_LIMIT,
                     beat_next, beat_count, received[0], received[1], received[2], received[3]));
      finish_run();
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run exceeds %0d cycles", RUN_LIMIT));
      finish_run();
    end
  endtask

  // inputs change and outputs are read at the falling edge, half a cycle away from every design edge
  // a task is copied into every caller, so the per-cycle work stays in one process
  always @(negedge clk) begin
    cycle++;
    sample();
`ifdef REQUEST_PROBES
    probe();
`endif
    drive();
    account();
    ->stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  // run helpers
  task automatic reset_block();
    // the design's protocol assertions are off until the reset has passed the top's synchronizer
    // and the partitions' reset registers: from a random start, as in the gate-level runs, they
    // would judge state that reset has not yet reached. They are on again before reset is let go.
    $assertoff;
    hold_reset = 1'b1;
    source_on = 1'b0;
    repeat (RESET_CYCLES + 2)
      step();
    $asserton;
    hold_reset = 1'b0;
  endtask

  task automatic set_ready(input int percent);
    for (int w = 0; w < WALKERS; w++)
      ready_percent[w] = percent;
  endtask

  task automatic shuffle_ready();
    for (int w = 0; w < WALKERS; w++) begin
      case (next_random() % 5)
        0: ready_percent[w] = 0;
        1: ready_percent[w] = 30;
        2: ready_percent[w] = 60;
        3: ready_percent[w] = 90;
        default: ready_percent[w] = 100;
      endcase
    end
  endtask

  task automatic drain();
    set_ready(100);
    hold_ready_low = 1'b0;
    repeat (DRAIN_CYCLES)
      step();
  endtask

  function automatic bit ring_begins(input int index, input int ring);
    logic [167:0] beat;
    if (index >= beat_count)
      return 1'b0;
    beat = beats[index];
    return beat[167:166] == 2'b00 && int'(beat[134:129]) == ring && beat[141:135] == 7'd0;
  endfunction

  task automatic run_stream();
    int shuffle_at;
    int held_cycles;
    shuffle_at = 0;
    held_cycles = 0;
    while (!complete()) begin
      case (test)
        "backpressure": begin
          if (cycle - release_cycle < WALKERS * PRESSURE_CYCLES) begin
            set_ready(100);
            ready_percent[(cycle - release_cycle) / PRESSURE_CYCLES] = 0;
          end else begin
            set_ready(50);
          end
        end
        "random": begin
          if (cycle >= shuffle_at) begin
            shuffle_ready();
            valid_percent = chance(20) ? 10 : 30 + int'(next_random() % 71);
            shuffle_at = cycle + 64 + int'(next_random() % 448);
          end
        end
        "small", "idle_bank": begin
          if (ready_low_run >= READY_LOW_LIMIT) begin
            fail($sformatf("tess_ready low for %0d cycles with beat %0d of %0d waiting", READY_LOW_LIMIT,
                           beat_next, beat_count));
            finish_run();
          end
        end
        "crowd": begin
          // the last beat of each ring 0 is held back, so that the decode idles on it before ring 1 asks for rows
          if (ring_begins(beat_next + 1, 1) && held_cycles < GAP_CYCLES) begin
            valid_percent = 0;
            held_cycles++;
          end else begin
            valid_percent = 100;
            if (!ring_begins(beat_next + 1, 1))
              held_cycles = 0;
          end
        end
        "full": begin
          if (hold_ready_low && ready_low_run >= FILL_CYCLES) begin
            $display("tess_ready low for %0d cycles at beat %0d of %0d, triangle streams released", FILL_CYCLES,
                     beat_next, beat_count);
            hold_ready_low = 1'b0;
          end
          if (hold_ready_low && beat_next == beat_count) begin
            fail("the stream ended before the block filled");
            finish_run();
          end
        end
        default: ;
      endcase
      step();
    end
  endtask

  task automatic run_latency();
    load_case("latency");
    load_jobs("latency");
    classify_jobs();
    for (latency_pass = 0; latency_pass < PHASES; latency_pass++) begin
      reset_block();
      load_case("latency");
      source_on = 1'b1;
      for (int j = 0; j < job_count; ) begin
        int beat;
        int last;
        beat = int'(jobs[j][15:0]);
        last = j;
        while (last + 1 < job_count && int'(jobs[last + 1][15:0]) == beat)
          last++;

        // beats ahead of the dispatching one
        beat_limit = beat;
        while (beat_next < beat)
          step();
        repeat (4)
          step();

        // dispatching beat at the chosen phase
        while ((cycle + 1 - release_cycle) % PHASES != (j + latency_pass) % PHASES)
          step();
        beat_limit = beat + 1;
        while (beat_next <= beat)
          step();

        // wait for the jobs to finish
        for (int k = j; k <= last; k++) begin
          int walker;
          walker = int'(jobs[k][17:16]);
          while (received[walker] < int'(jobs[k][47:24]) + int'(jobs[k][63:48]))
            step();
        end
        j = last + 1;
      end
      beat_limit = MAX_BEATS;
      while (!complete())
        step();
    end
  endtask

  task automatic report_latency();
    int worst;
    int outer_worst [BANKS];
    int inner_worst [BANKS];
    int excluded_worst [BANKS];
    worst = -1;
    for (int b = 0; b < BANKS; b++) begin
      outer_worst[b] = -1;
      inner_worst[b] = -1;
      excluded_worst[b] = -1;
    end

    for (int j = 0; j < job_count; j++) begin
      int walker;
      int outer;
      int inner;
      int job_worst;
      string note;
      walker = int'(jobs[j][17:16]);
      outer = int'(jobs[j][20:18]);
      inner = int'(jobs[j][23:21]);
      job_worst = -1;
      for (int p = 0; p < PHASES; p++) begin
        if (job_bound[j][p] < 0)
          fail($sformatf("job %0d in phase %0d gave no measurement", j, p));
        job_worst = job_bound[j][p] > job_worst ? job_bound[j][p] : job_worst;
      end
      note = "";
      if (job_excluded[j] != "")
        note = {" (", job_excluded[j], ", not counted)"};
      $display("job %2d beat %3d walker %0d outer bank %0d inner bank %0d bound %0d %0d %0d %0d%s", j,
               int'(jobs[j][15:0]), walker, outer, inner, job_bound[j][0], job_bound[j][1], job_bound[j][2],
               job_bound[j][3], note);
      if (job_excluded[j] != "") begin
        excluded_worst[outer] = job_worst > excluded_worst[outer] ? job_worst : excluded_worst[outer];
      end else begin
        outer_worst[outer] = job_worst > outer_worst[outer] ? job_worst : outer_worst[outer];
        inner_worst[inner] = job_worst > inner_worst[inner] ? job_worst : inner_worst[inner];
        worst = job_worst > worst ? job_worst : worst;
      end
    end

    $display("bank  as outer  as inner  outer, not counted");
    for (int b = 0; b < BANKS; b++) begin
      $display("%4d  %8d  %8d  %8d", b, outer_worst[b], inner_worst[b], excluded_worst[b]);
      if (outer_worst[b] < 0 && inner_worst[b] < 0)
        fail($sformatf("bank %0d was not measured", b));
    end
    $display("FIGURE req_to_data_max_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("request to data bound %0d exceeds %0d cycles", worst, LATENCY_LIMIT));
  endtask

  task automatic run_reset();
    int total;
    int half;
    load_case("reset_a");
    source_on = 1'b1;
    valid_percent = 90;
    set_ready(80);
    total = expected_count[0] + expected_count[1] + expected_count[2] + expected_count[3];
    half = total / 2;
    while (received[0] + received[1] + received[2] + received[3] < half || observed_valid == 4'b0000)
      step();
    $display("reset asserted at cycle %0d after %0d of %0d triangles", cycle + 1,
             received[0] + received[1] + received[2] + received[3], total);

    hold_reset = 1'b1;
    repeat (RESET_CYCLES)
      step();
    load_case("reset_b");
    hold_reset = 1'b0;
    valid_percent = 100;
    step();
    if (!tess_valid)
      fail("first beat of reset_b not offered in the first cycle after reset");
    run_stream();
  endtask

  // pins read between edges
  task automatic check_outputs_low(input string moment);
    if (tess_ready !== 1'b0 || tri_valid !== 4'b0000)
      fail($sformatf("%s: tess_ready %b, triangle valid %b, all must be low", moment, tess_ready, tri_valid));
  endtask

  task automatic check_no_transfer(input int rising);
    string seen;
    seen = "";
    if (tess_valid && tess_ready !== 1'b0)
      seen = " tess";
    for (int w = 0; w < WALKERS; w++)
      if (tri_valid[w] !== 1'b0 && tri_ready[w])
        seen = {seen, $sformatf(" tri%0d", w)};
    if (seen != "")
      fail($sformatf("transfer on%s at rising edge %0d with rst_n low", seen, rising));
  endtask

  task automatic run_reset_async();
    load_case("reset_a");
    source_on = 1'b1;
    valid_percent = 100;
    set_ready(100);
    ready_percent[0] = 0;
    while (!(observed_valid[0] && observed_tess_ready && tess_valid))
      step();

    // assert between edges
    #(period_ns / 4.0);
    rst_n = 1'b0;
    hold_reset = 1'b1;
    ready_in_reset = 1'b1;
    $display("rst_n asserted at %0.3f ns, a quarter period after the falling edge, with triangle valid %b",
             $realtime, tri_valid);
    #(PIN_MARGIN_NS);
    check_outputs_low("just after rst_n fell");
    tri_ready[0] = 1'b1;
    ready_percent[0] = 100;
    #(period_ns / 4.0 - 2.0 * PIN_MARGIN_NS);
    check_outputs_low("just before the first rising edge with rst_n low");

    // every edge in reset, with every ready high and a beat offered
    for (int rising = 1; rising <= RESET_CYCLES; rising++) begin
      if (rising > 1) begin
        step();
        #(period_ns / 2.0 - PIN_MARGIN_NS);
      end
      check_no_transfer(rising);
    end

    // release at the next falling edge; account judges the edge at which tess_ready rises
    load_case("reset_b");
    ready_in_reset = 1'b0;
    hold_reset = 1'b0;
    step();
    while (!observed_tess_ready)
      step();
    $display("tess_ready high %0d edges after rst_n rose", cycle - release_cycle);
    run_stream();
  endtask

  task automatic run_job_stall();
    int held_job;
    int held_beat;
    int bound;
    int taken;
    string note;

    load_case("job_stall");
    load_jobs("job_stall");

    // the job that finds walker 0's job register taken
    held_job = -1;
    taken = 0;
    for (int j = 0; j < job_count && held_job < 0; j++) begin
      if (int'(jobs[j][17:16]) != j % WALKERS) begin
        fail($sformatf("job %0d of job_stall is on walker %0d, round robin gives %0d", j, jobs[j][17:16],
                       j % WALKERS));
        finish_run();
      end
      if (j % WALKERS == 0) begin
        taken++;
        if (taken > STALLED_WALKER_JOBS)
          held_job = j;
      end
    end
    if (held_job < 0) begin
      fail("job_stall gives walker 0 too few jobs");
      finish_run();
    end
    // the held beat waits in the input register, and one more beat in the skid register
    held_beat = int'(jobs[held_job][15:0]);
    bound = held_beat + 2;
    $display("walker 0 job %0d on beat %0d is held, at most %0d beats may be accepted", held_job, held_beat, bound);

    // stream 0 stalled
    source_on = 1'b1;
    valid_percent = 100;
    set_ready(100);
    ready_percent[0] = 0;
    while (ready_low_run < JOB_STALL_CYCLES) begin
      if (beat_next == beat_count) begin
        fail($sformatf("all %0d beats accepted with tri0_ready low, tess_ready never fell", beat_count));
        break;
      end
      step();
    end
    $display("tess_ready low for %0d cycles after %0d beats, triangles %0d %0d %0d %0d", ready_low_run, beat_next,
             received[0], received[1], received[2], received[3]);
    if (beat_next > bound)
      fail($sformatf("%0d beats accepted with tri0_ready low, at most %0d: walker 0's job %0d is on beat %0d",
                     beat_next, bound, held_job, held_beat));

    // jobs of the other walkers ahead of the held one
    for (int j = 0; j < held_job; j++) begin
      int walker;
      int first;
      int count;
      walker = j % WALKERS;
      first = int'(jobs[j][47:24]);
      count = int'(jobs[j][63:48]);
      if (walker == 0 || int'(jobs[j][15:0]) >= held_beat)
        continue;
      note = int'(jobs[j][15:0]) < beat_next ? "" : ", not accepted";
      if (received[walker] < first + count)
        fail($sformatf("walker %0d job %0d (beat %0d%s) has %0d of %0d triangles %0d cycles after the input stopped",
                       walker, j, int'(jobs[j][15:0]), note, received[walker] > first ? received[walker] - first : 0,
                       count, ready_low_run));
    end

    ready_percent[0] = 100;
    run_stream();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload", "backpressure", "config", "config_gaps", "degenerate", "small", "idle_bank", "random": begin
        load_case(name);
        source_on = 1'b1;
        run_stream();
        drain();
      end
      "stalls": begin
        load_case(name);
        source_on = 1'b1;
        valid_percent = 60;
        set_ready(70);
        run_stream();
        drain();
      end
      "full": begin
        load_case(name);
        source_on = 1'b1;
        hold_ready_low = 1'b1;
        run_stream();
        drain();
      end
      "latency": begin
        run_latency();
        drain();
        report_latency();
      end
      "reset": begin
        run_reset();
        drain();
      end
      "reset_async": begin
        run_reset_async();
        drain();
      end
      "job_stall": begin
        run_job_stall();
        drain();
      end
      "crowd": begin
        load_case("hotspot");
        source_on = 1'b1;
        run_stream();
        drain();
        reset_block();
        load_case("crowd");
        source_on = 1'b1;
        set_ready(20);
        run_stream();
        drain();
      end
      default: begin
        fail($sformatf("unknown test %s", name));
        finish_run();
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int seed;
    string then_test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    $display("run %s seed %0d", test, seed);
`ifdef REQUEST_PROBES
    void'($value$plusargs("req_to_data_limit=%d", probe_limit));
`endif

    // a second run after a reset, so that the sign-off list stays within its twelve entries
    reset_block();
    run_test(test);
    if ($value$plusargs("then=%s", then_test)) begin
      $display("then %s", then_test);
      reset_block();
      run_test(then_test);
    end

    if (test != "latency") begin
      int total;
      int cycles;
      total = expected_count[0] + expected_count[1] + expected_count[2] + expected_count[3];
      cycles = last_triangle_cycle - first_accept_cycle + 1;
      $display("case %s: %0d triangles in %0d cycles from the first accepted beat", case_name, total, cycles);
      if (test == "workload") begin
        $display("FIGURE cycles %0d", cycles);
        $display("FIGURE triangles_per_cycle %0.3f", real'(total) / real'(cycles));
      end
    end
`ifdef REQUEST_PROBES
    if (test == "latency" || test == "workload")
      report_probes();
`endif
    finish_run();
  end

endmodule
