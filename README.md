# Jadraque-TPA

Jadraque-TPA is the tessellation-output primitive assembler of one geometry cluster of a desktop
GPU. It takes the tessellator's stream of domain points, two per beat, stores them in eight banks
of two-port SRAM, and four stitching walkers join each pair of neighbouring rings into triangles,
which leave on four 208-bit valid/ready streams to primitive setup. It is built in ASAP7 at
1.0 GHz as two levels: the bank partition `tpa_bank` (two `fakeregfile_128x64` each), hardened
once and placed eight times, and the top `jadraque_tpa` with the distributor, the walkers, the
crossbar and the clock trunk.

![routed top](runs/jadraque_tpa_routed.png)

The RTL was frozen at commit 443e57a, at which the workload run sustained 2.88 triangles per
cycle. Later RTL changes need a reason from a report, a review or a failing test. Release 1.3
carries three such changes to the top (runs/reset-and-dispatch.rst):

- `tess_ready` and every `triN_valid` are gated by the synchronized reset, so that no transfer
  completes between the assertion of `rst_n` and the next clock edge (ced9b92).
- Each walker has a job register of its own in the distributor, so that a job for a busy walker
  no longer holds back the jobs of idle ones (ced9b92). This also raised the workload run from
  2.880 to 3.239 triangles per cycle.
- The round robin's next two walkers are registered, taking it off the path into the job
  registers (cd6cb63).

The top bench turns the partition's protocol assertions off (`$assertoff`) until the reset has
passed the top's synchronizer and the partitions' reset registers, since from a random start they
judge state that reset has not yet reached.

## Releases

| Release | Commit | Build | `tpa_bank` | `jadraque_tpa` | Own checks | Record |
|---|---|---|---|---|---|---|
| 1.0 | a2a9e38 | flow run 24, clean, 2 h 39 min | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | all but `make budgets` (27 items at SS, 5 at FF) | runs/releases.rst |
| 1.1 | e4e5148 | flow run 30, clean, 3 h 38 min (run 31 repeated it) | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | all but `make budgets` (1 item at SS) | runs/releases.rst |
| 1.2 | 592d8b0 | flow run 32, clean, 3 h 4 min | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | all, `make budgets` included | runs/release-1.2.rst |
| 1.3 | 1177f9e | flow run 36, clean, 4 h 21 min | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | all, `make budgets` included | runs/release-1.3.rst |

Release 1.3 is commit 1177f9e. Flow run 36, `make -j2 -k signoff` in a fresh clone of it with an
empty `build/`, gave `SIGNOFF PASS` at both levels, passed every own check and exited 0 in 4 h
21 min. Its RTL, bench, constraints, flow and scripts are those of c84115c; the commits between
change only documents, `runs/` and their pictures. The commits after 1177f9e change documents
and `runs/`, and add `make reset-assert` (73f82d0: its target, script and bad case), which the
build does not run. Every
ECO script is a stage of the flow and ran in that build; none is kept outside it. The picture
above is run 36's top.

## Targets and results of release 1.3

Every figure comes from flow run 36 (release 1.3, 1177f9e) unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, workload mix | at least 2.88 triangles per cycle (fixed at RTL freeze) | 3.239 (100 other draws of the outer edges 3.216 to 3.249, mean 3.235) | top sign-off bench and `make req-to-data`; the draws by `make workload-draws` on ced9b92, whose bench cycles cd6cb63 and 1177f9e repeat |
| Request to data per bank, no contention | at most 9 cycles | 4 to 7 on every bank, mean 5.1 to 5.4 (crowded: up to 13) | `make req-to-data` |
| Bank rq_ to rt_ latency | 2 to 5 cycles | at most 5 | partition sign-off bench |
| Line and branch coverage, both levels | at least 90% | 100% and 100% | sign-off of both levels |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 28 of 30 and 18 of 20 | partition sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 control | 26 of 30 and 17 of 20 (no margin on the first) | top sign-off |
| Partition setup and hold, extracted, 5% OCV | no negative slack | +15.0 ps setup at SS, +5.1 ps hold at FF, both modes | partition sign-off |
| Top setup and hold | no negative slack | +29.3 ps setup at SS, +2.6 ps hold at FF, both modes (release 1.2: +32.8 and +10.5) | top sign-off |
| Flat setup and hold, both levels | no negative slack | +15.0 ps setup at SS, +5.4 ps hold at FF, both modes | `make flat-timing` |
| SRAM read address and enable, flat | 20 ps of margin | 40.0 ps | `make flat-timing` |
| Port budgets of the partition SDC against flat timing | each budget met | every group of every partition, at SS and at FF | `make budgets` |
| Slew, capacitance, fanout | within the Liberty and SDC limits | no miss at either level; the top's worst slew at a partition input 299.2 ps against 300 ps (`u_bank7/wr_data[77]`), elsewhere 319.5 ps against 320 ps | sign-off of both levels |
| Partition utilization at floorplan | 52% | 52.1% (72.8% routed, sign-off's figure) | `make layout-metrics` and partition sign-off |
| Die aspect ratio | at most 1.25 | 1.091 (272.6 x 250.0 um) | top sign-off |
| Top outline | at most 68,480 um2 | 68,157 um2 | top sign-off |
| Partition outline | 5,556 to 5,668 um2 | 5,612 um2 | partition sign-off |
| Plain top channels | at most 12 um | 4.08 um at most | `make layout-metrics` |
| SLVT share | at most 25% of cells, and of each loop | partition 4.1%, top 0.5%, grant loop 17.0%, step loop 3.3% | `make layout-metrics` |
| Partition cells | ceiling 44,000 | 14,717 synthesized, 17,799 placed | partition sign-off |
| Top cells | ceiling 116,000 | 58,954 synthesized, 73,111 placed, of them 11,887 hold cells | top sign-off; hold cells counted in the final netlist |
| Partition clock insertion | 350 ps (target 250) | 263.9 to 265.5 ps from the pin to the latest flop at SS, above the target | `make insertion-delay` |
| Top trunk to a partition pin | 200 ps | 164.1 to 168.2 ps at SS | `make insertion-delay` |
| Top flops against the partitions' flops | -50 to +45 ps | -32.7 to +33.6 ps against their mean of 417.4 ps at SS | `make insertion-delay` |
| Block pin to any flop or SRAM | 595 ps | 451.0 ps at SS | `make insertion-delay` |
| Partition power on its bench workload | | 8.99 mW | partition sign-off |
| Block power on the top bench workload | | 95.8 mW | top sign-off |
| Static IR drop | 0.6% partition, 1.4% top | 0.35% partition (2.47 mV); 1.16% top (8.13 mV) | sign-off of both levels |
| DRC | no class of error beyond a stock block's | none at either level; partition 18,665 markers in 15 rules and top 80,709 in 16 rules, all of rules that stock blocks break too | sign-off of both levels |
| Routing and LVS | no marker, no short | none at either level | sign-off of both levels |
| `make signoff` from a clean checkout | at most 5 hours | 4 h 21 min (`make -j2 -k signoff`, 13 threads a stage, with CI alongside for 31 of them) | flow run 36 |
| Scan shift through every chain | every chain | partition 5 passed, 0 failed (4 of 4 chains); top 17 passed, 0 failed (16 of 16 chains, 53,493 flops, through the partitions' chains) | `make scan-shift-bank` and `make scan-shift-top` |
| Hand-off Liberty against flat timing | each input arc within 2% at SS | 761 of 761 | `make handoff-check` |

Request to data per bank, in cycles, without contention (limit 9), from `make req-to-data` on
flow run 36: the `latency` run (one job at a time) and the `workload` run. Only requests with no
other request to their bank in flight until their data returned are counted.

| Bank | Least | Greatest | Mean | Least, workload | Greatest, workload | Mean, workload |
|---|---|---|---|---|---|---|
| 0 | 4 | 7 | 5.4 | 4 | 7 | 5.2 |
| 1 | 4 | 7 | 5.4 | 4 | 7 | 5.3 |
| 2 | 4 | 7 | 5.4 | 4 | 7 | 5.1 |
| 3 | 4 | 7 | 5.3 | 4 | 7 | 5.1 |
| 4 | 4 | 7 | 5.3 | 4 | 7 | 5.1 |
| 5 | 4 | 7 | 5.3 | 4 | 7 | 5.2 |
| 6 | 4 | 7 | 5.3 | 4 | 7 | 5.1 |
| 7 | 4 | 7 | 5.3 | 4 | 7 | 5.2 |

This table and the top bench's `FIGURE req_to_data_max_cycles` count different spans, so they
can be checked against each other. The table counts each request alone, from the edge at which
the walker's request register loads to the edge at which its data loads the reorder buffer (the
specification's section Latency: 4 to 7). The bench's figure (8 in `runs/signoff.csv`) is measured
through the ports only, for a job's first two reads: from the edge at which the first (outer)
request loads, A + 3, to the edge at which the later of the two reads has loaded the reorder
buffer, T - 2, that is T - A - 5 (interface specification, Latency contract). The second (inner)
request loads one edge after the first, so the figure is the inner read's latency plus that one
cycle: 7 + 1 = 8 where the inner read takes the longest turn wait. Both are held to 9.

## Open items and known weaknesses

- The top's hold at FF is thin: +2.6 ps at sign-off (flow run 36), on the input path from
  `tri1_ready` into `u_walker1`'s skid register (release 1.2: +10.5 ps at its worst path). The
  global route of flow run 36 ended at +1.6 ps after its repair, whose 20 ps margin it did not
  reach.
- Why the global-route repair, with its 25% slew margin, left two partition inputs 2 to 3% over
  their limit on the routed wires (flow runs 34 and 36) is not taken apart. The ECO stage's slew buffers
  mend such nets after routing.
- The assertion of `rst_n` reaches `tess_ready` 324.4 ps later at SS and the `triN_valid` 398.9
  to 408.6 ps later (`make reset-assert` on flow run 36's final databases, through the
  synchronizer's asynchronous clear, which sign-off does not time). An assertion closer than that
  to a rising edge can still see a transfer at that edge.
- A read and a write of one row in one cycle return the old record in RTL simulation. In the
  layout that rests on the SRAM's behaviour when both its clocks rise together, which its view
  does not state, and on the skew between its `rclk` and `wclk`, which nothing checks.

- The top's stages are given the partition's setup budgets only. An SDC delay has one value for
  every corner, and the flow's sessions time SS, TT and FF together, so hold budgets set from FF
  put about 100 ps of false hold misses at SS (runs/correlation.rst, Budgets in the top's
  stages). Hold at the partition ports is judged by `make budgets` at FF, which passes on run 32
  with at least 16.6 ps in the top's share. Per-corner hold-budget views of the partition, read
  as its early library at each corner, would give the stages both.
- The top's hold repair at global route still works 20 ps above zero and the top holds 11,426
  hold cells (run 23: 1,586 added at global route). 10,381 of them serve scan inputs, on hops
  inside a walker or the distributor. The fitted RC, taken for setup, estimates the tree later
  and unevenly by branch, so its hold residual tail (21.2 ps at worst on scan inputs) keeps the
  margin up; with the platform's RC the tail was 11.2 ps. The repair stops short of its margin
  (`RSZ-0064`: +10.1 ps at global route on run 32, +10.5 ps on the extracted wires).
- The GRT estimate puts the top's tree 40 to 55 ps later than extracted with the fitted RC (21 to
  33 ps with the platform's), since it does not see the tree's rule of double width and spacing.
  The clock-tree stage's estimate is within 9 to 19 ps.
- The return crossing's top share passes by 23.3 ps at least on flow run 36 (run 32: 10.5 ps on
  `u_bank3`, mended behind the crossbar by a clock-gate enable's driver sized up). On run 32 the
  net across the band still carried 33.7 fF into the crossbar's AO222 (131.6 ps with its wire).
- The top's reading of the budgets credits the clock path that a top register shares with the
  partition's clock pin; the stages take 18.5 ps off every input's required time for it, a
  figure measured on run 31, not derived per path.
- The partition keeps the platform's RC: the fit did not narrow its residual.
- Why the flat split measured the `fr_*` hold about 20 ps below the partition's own timing in
  run 29 (two clock references, 14.7 ps apart on `u_bank1`) is not taken apart; the partition's
  30 ps output hold margin at global route covers it (run 32: at least +9.7 ps in the split).
- The partition's view states one setup figure per input, written at its driving cell's edge;
  the hand-off check passes with `scan_en` held to 60 ps, but any input driven near the 300 ps
  limit carries the same kind of error (about 0.24 ps a ps through a delay cell).
- The ECO stage's hold buffers (`flow/stages/eco_buffers.tcl`, `eco_hold_buffers`) stay off, so
  the ECO stage adds no hold cell. In the trials on flow run 17 (runs/top-eco-buffers.rst) the
  router left about 1,000 markers after its first pass with 204 of them. Its slew buffers are on
  and run where the Vt exchange leaves a pin over its limit (two buffers in flow run 36).
- The top passes the mutant bar with no margin, and no stream within the contract reaches any of
  its seven survivors, so no further test can raise the figure. The specification's section on
  mutants that survive gives each argument.
- In one CI dry run, on a machine busy with other runs, `signoff`'s mutant check stopped with
  `prlimit: failed to execute .../mutants/bench0/test=collide.sh: Text file busy`: it ran a bench
  script that it had just written. Later dry runs passed. The fault lies in the tool, and CI fails
  whenever it recurs.
- The partition's power comes from its own bench's workload, 81 ns long.
- In the four-state simulation the bank's assertions report X row addresses from queue entries
  that were never written (X-pessimism of the grant's look-ahead select). No control output is
  unknown, and the block passes traffic.
- SRAM timing rests on the typical-only view with a 10% derate, so every SRAM figure is an
  estimate.
- With `QUEUE_DEPTH` = 8 and eight reorder-buffer rows, a walker's per-bank credit never decides
  a request; the credits matter only at depths below 8.
- Each level's SPEF in the hand-off is the one extraction, copied for each corner: the kit's rules
  serve the slow and the fast corner alike.

## Using the repository

The tools come with the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the installed `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from it counts as signed off. pytest is installed from PyPI by `.ci/run`, and
Rumur from Debian's packages for `make model`.

| Command | What it does |
|---|---|
| `make check` | the landing checks that CI runs (`.ci/run` calls it): model tests, the four-state reset simulation, both benches with coverage and mutants, `tpa_bank` through global placement with its early sign-off, floorplan check and scan shift simulation (and the cases that must fail), and the top's early sign-off on its netlist; it ends with a line `N passed, N failed` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make workload-draws` | the workload run on the committed draw and 100 other draws of its outer edges |
| `make model` | runs the two Murphi protocol models (outside CI, about five minutes) |
| `make place-bank`, `make place-top` | synthesis, floorplan, power grid and placement of each level |
| `make route-tpa_bank`, `make gds-tpa_bank`, `make views-tpa_bank` | the partition's routing, its GDS and its hand-off views (LEF, Liberty per corner) |
| `make req-to-data`, `make scan-shift-bank`, `make layout-metrics`, `make insertion-delay`, `make flat-timing`, `make budgets` | the project's own checks, each with a `-bad` case where it has one; the flat ones write their full reports into `build/flat` |
| `make reset-assert` | the delay from the assertion of `rst_n` through the reset synchronizer's clear to `tess_ready` and every `triN_valid` at SS, on the final databases (a figure with no bar, which sign-off does not time; `make reset-assert-bad` must fail) |
| `make correlation CORRELATION_RUN='flow run N'` | the global-route and clock-tree-stage estimates against the extracted wires of both levels, the fitted layer RC and its residual, in `build/correlation` |
| `make report-excerpts RUN='flow run N'`, `make integration-tables RUN='flow run N'` | the excerpts of the flat reports for `runs/` and the generated tables of `doc/integration.rst`, from the reports of the final build |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels, then the project's own checks and the hand-off views with their check |
| `make handoff` | the views for chip integration in `build/handoff`, from the final databases (see the integration notes, Hand-off views) |
| `make handoff-check`, `make handoff-check-bad`, `make handoff-gds-bad` | the top's SS Liberty against the flat timing of both levels, and the cases that must fail (an edited arc, a partition shape moved) |

`build/` holds every result and is never committed. The flow saves a database after each stage
and redoes a stage only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, budgets and sizes
- `doc/interface.rst`: ports, formats and the outcome wherever requests meet
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs, a record of each run that decided something, and the release
  history (runs/releases.rst)
