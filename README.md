# Jadraque-TPA

Jadraque-TPA is the tessellation-output primitive assembler of one geometry cluster of a desktop
GPU. It takes the tessellator's stream of domain points, two per beat, stores them in eight banks
of two-port SRAM, and four stitching walkers join each pair of neighbouring rings into triangles,
which leave on four 208-bit valid/ready streams to primitive setup. It is built in ASAP7 at
1.0 GHz as two levels: the bank partition `tpa_bank` (two `fakeregfile_128x64` each), hardened
once and placed eight times, and the top `jadraque_tpa` with the distributor, the walkers, the
crossbar and the clock trunk.

![routed top](runs/jadraque_tpa_routed.png)

Both levels are signed off. Flow run 24, `make signoff` from a clean checkout of a2a9e38 with an
empty `build/`, built both levels to GDS, gave `SIGNOFF PASS` at both and ran the project's own
checks in 2 h 39 min (runs/closure-build.rst, Clean build and Release build). Of those checks only the port-budget
check fails (open items). Flow run 23, the same build of c408866, gave the same figures; its top
failed only on two rows of `signoff/pending` that named misses which no longer occur, and
a2a9e38 removes them.

Release 1.1, which makes the partition port budgets a contract that both levels meet, is commit
e4e5148. Its clean build, flow run 30, gave `SIGNOFF PASS` at both levels in 3 h 38 min, and every
own check passed but one budget item, which stays open in `signoff/pending`, so `make signoff`
still exits non-zero (section Release 1.1, below). Flow run 31, the same build on a new machine,
repeated run 30's figures, and on its databases the cause of that item is taken apart
(runs/port-budgets.rst, Flow run 31).

The RTL is frozen at commit 443e57a, at which the workload run sustains 2.88 triangles per cycle.
Later RTL changes need a reason from a report, a review or a failing test. One was made and taken
back: the top's gate-level simulation stopped in every test at the first clock edge on the
partition's protocol assertions, which from a random start judged state that reset had not yet
reached. Commit b995362 started the partition's reset register at 0 in simulation only (inside
`ifndef SYNTHESIS`), and `signoff --only gatesim` on flow run 13's netlists then passed 24 of 24
tests (that run's report was lost with the machine). `signoff`'s design check rejects an ifdef on a
tool outside assertions (`rtl/tool_switches`), so the RTL is back at its frozen state, and the top
bench instead turns the assertions off (`$assertoff`) until the reset has passed the top's
synchronizer and the partitions' reset registers. With that bench, `signoff`'s gate-level check
passes 24 of 24 tests on the top (top sign-off runs 3 and 4).

## Release 1.0

Release 1.0 is commit a2a9e38: the RTL of 443e57a (frozen) and the flow of 5db3135. Its clean
build is flow run 24.

| Level | Verdict | Run |
|---|---|---|
| `tpa_bank` | `SIGNOFF PASS`, 27 passed | partition sign-off in flow run 24 |
| `jadraque_tpa` | `SIGNOFF PASS`, 28 passed | top sign-off in flow run 24 |

The project's budget check (`make budgets`) fails, as listed under open items. The figures below
are from flow run 23, whose sources differ from a2a9e38 only in `signoff/pending`; flow run 24
repeated them (runs/closure-build.rst).

## Release 1.1 (e4e5148, one budget item open)

Release 1.1 makes the partition's port budgets a contract that both levels meet, so that a partition
revision that uses its whole share, or a top closed against the stated shares, cannot break a path
that passes today only because the other side has slack to spare. Its commit is e4e5148; the commits
after it change only documents, `runs/` and one line of wording in the table generator
`scripts/budget_compare.py`. Its clean build, flow run 30, signs off both levels and passes every
own check but one item of `make budgets`: the top's share of the return crossing on `u_bank3`, 13.7
ps over, with 21.3 ps of flat slack. After four changes aimed at that group it stays in
`signoff/pending` with its figure and its cause, and `make signoff` exits non-zero on it.

The cause, read on flow run 31's databases: the top's BUFx8 at `u_bank3`'s `rt_tag[1]` pin drives
39.4 fF across the band to the crossbar, with 64.1 ps of wire and a 196.4 ps slew at the far
end, and the top's repair leaves that net alone. The top is timed against the partition's view,
in which `u_bank3`'s outputs arrive 35.0 ps before the budget's split; its own timing of the
path is +11.1 ps, its worst setup path, and -17.5 ps with the outputs at their budgeted arrival.
The top was closed against what the partition delivers rather than its share. No other split
would serve, since the worst top part (773.7 ps, `u_bank3`) and the worst partition part (233.6
ps, `u_bank6`) add up to more than the 970 ps left after the uncertainty. A top flow that gives
each partition output its budgeted arrival would make the top's repair work to its share; that
is the next change, and it needs a clean build. At global route alone it would not act: there the
estimate gives the same path +44.3 ps with the budgeted arrival, since it puts 28.0 fF on the net
that routes to 39.4 fF, so the repair of the return crossing would have to use the extracted
wires (ECO stage) or a corrected estimate (runs/port-budgets.rst, Flow run 31).

What changes against 1.0 (specification, Partition port budgets; runs/port-budgets.rst):

- The budget split charges the trunk's on-chip variation to the top, as the top's own timing
  against the partition's view already does (`scripts/budgets.tcl`); the bad case still fails.
- The partition's views limit the slew at its inputs to 300 ps and the load on its outputs to
  30 fF, and the top's repair and sign-off hold its nets to both. On run 23's placed top, 1,124
  partition inputs had been over 320 ps, up to 656 ps, which no check saw.
- The partition's constraints load its outputs with 30 fF for setup and 1 fF for hold, and hold
  them to 80 ps of slew; every budget is derived again from the parts of its crossing, with a
  margin on each side; shift mode has its own scan budgets; the scan ports in `func` are
  budgeted, not false paths.
- Repair at placement, after the clock tree and at global route works below the slew and
  capacitance limits: 10% on the partition; 20%, 20% and 35% on the top.
- Global placement leaves the output nets alone, since its repair had split `fr_ptr[1]` into a
  netlist that drove it twice.
- The partition's outputs have BUFx8 port buffers (the flow's repair does not resize a port
  buffer for an output's slew limit); global route puts a delay cell ahead of a port buffer where
  an output stays under the hold margin; the ECO stage exchanges the driver of an output port over
  its own slew limit.
- The top repairs hold 20 ps above zero at global route.
- `make signoff` also builds the hand-off views and runs their check.
- The top's clock tree puts a delay buffer ahead of a branch whose flops all come more than
  15 ps early at the clock-tree stage, since the routed clock wires come out about 20 ps faster
  than that stage's estimate (run 29: -50.8 ps against the -50 ps window).
- The partition's view limits `scan_en` to 60 ps, since its first cell inside is a delay cell
  whose delay grows with the slew (run 29: the hand-off check's `scan_en` setup arc 23.9 ps short
  at 130 ps).
- The top buffers each partition's `rt_*` outputs at the pin, so that the wire across the band is
  the top's; the partition repairs its `fr_*` outputs to 30 ps of hold at global route.

| Build | Commit | `tpa_bank` | `jadraque_tpa` | `make budgets` |
|---|---|---|---|---|
| flow run 25, clean | 7ff6d79 | `SIGNOFF PASS`, 27 passed | routed, not signed off: two partition output nets at 32.06 and 31.31 fF against the views' 30 fF | 9 items missed at SS, 7 at FF (run 23: 27 and 5) |
| flow run 25b, the top from global route on run 25's partition | 2a78675 | run 25's | `SIGNOFF FAIL`, 27 passed; failed: slack (hold -0.9 ps at FF on 1 of 23,957 endpoints); electrical passes with the pin limits | the same three groups, 9 and 7 items |
| flow run 29, clean | 98e2fa1 | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | 8 items missed at SS, 5 at FF |
| flow run 30, clean, release 1.1 | e4e5148 | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | 1 item missed at SS, none at FF |
| flow run 31, clean, on a new machine | 2742119 (the flow of e4e5148) | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | 1 item missed at SS, none at FF: the same item and figure |

Flow run 30 is `make -j2 -k signoff` in a fresh clone of e4e5148 with an empty `build/`, 14:30 to
18:08 (runs/port-budgets.rst, Flow run 30):

- `SIGNOFF PASS tpa_bank: 27 passed`: setup +15.0 ps, hold +5.1 ps at FF, worst slew 74.1 ps
  against its outputs' 80 ps (ECO stage log), 8.99 mW.
- `SIGNOFF PASS jadraque_tpa: 28 passed`: setup +11.1 ps, hold +8.1 ps at FF, worst slew 313.8
  ps against 320 ps (ECO stage log), 94.9 mW.
- Own checks passed: flat timing (+15.0 ps setup at SS, +5.4 ps hold at FF), insertion delay
  (top early -29.1 ps, late +31.9 ps at SS), scan shift, four-state, layout metrics, request to
  data, and the hand-off check (761 of 761 arcs within 2%).
- Failed: `make budgets`, 1 item at SS: the top's share of `rt_valid rt_walker* rt_tag* rt_data*`
  on `u_bank3`, 13.7 ps over its 760 ps. The partition's share of that group, which missed on all
  eight in run 29, passes by at least 6.4 ps, and the `fr_*` hold passes by at least 9.5 ps.

The figures of run 29, below, are kept for the record; its three failures are taken apart in
runs/port-budgets.rst (Causes of run 29's three failures).

Flow run 29 is `make -j2 -k signoff` in a fresh clone of 98e2fa1 with an empty `build/`, 09:19 to
12:18 (runs/port-budgets.rst, Flow run 29). Both levels signed off:

- `SIGNOFF PASS tpa_bank: 27 passed`: setup +16.1 ps, hold +5.2 ps at FF, worst slew 75.4 ps
  against its outputs' 80 ps, 8.99 mW.
- `SIGNOFF PASS jadraque_tpa: 28 passed`: setup +39.4 ps, hold +6.8 ps at FF, worst slew 312.8
  ps against 320 ps, no pin over either limit of the partition views, 94.4 mW.

Flat timing (+16.1 ps setup at SS, +5.2 ps hold at FF), scan shift, four-state, layout metrics
and request to data passed. Three own checks failed, so `make` exited non-zero:

- `make budgets`: 8 items at SS, 5 at FF (run 23: 27 and 5). The partition's share of the
  return crossing (`rt_*`) is over its 240 ps by 9.6 to 26.5 ps on all eight partitions, and its
  share of the `fr_*` hold under its -50 ps by 1.6 to 5.7 ps on five. Flat slack is positive on
  every group. Three changes have been aimed at each group (the split and pin limits, run 25; the
  output load and slew limit; the port buffers and the output hold cell, run 29); the figures and
  what is known of the cause are in `signoff/pending`.
- `make handoff-check`: 760 of 761 arcs within 2%; the `scan_en` setup arc is 23.9 ps (2.4%)
  under the flat path. Not analyzed yet.
- `make insertion-delay`: one top flop 50.8 ps early against the partitions' mean, window 50 ps.
  Not analyzed yet.

Runs 26 to 28 were clean builds of earlier commits of this release, each stopped on a miss that
its reports showed: all 147 partition outputs over their slew limit (run 26), `fr_live` hold left
at +2.1 ps at global route (run 27), and one output over its slew limit on the routed wires,
which failed the partition's sign-off (run 28).

## Targets and results

Figures are from flow run 23 (clean build of c408866, runs/closure-build.rst) unless a row
names another run. Flow run 30 is the clean build of release 1.1, e4e5148, and flow run 29 that
of its earlier candidate 98e2fa1 (runs/port-budgets.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, workload mix | at least 2.88 triangles per cycle (fixed at RTL freeze) | 2.88 | top sign-off bench and `make req-to-data` (workload) in flow run 23; RTL of 443e57a |
| Request to data per bank, no contention | at most 9 cycles | 4 to 7 on every bank, mean 5.0 to 5.4 (crowded: up to 13) | `make req-to-data` in flow run 23 |
| Bank rq_ to rt_ latency | 2 to 5 cycles | at most 5 | partition sign-off bench in flow run 23 |
| Line and branch coverage, both levels | at least 90% | 100% and 100% | sign-off of both levels in flow run 23 |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 28 of 30 and 18 of 20 | partition sign-off in flow run 23 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 26 of 30 and 17 of 20 (no margin) | top sign-off in flow run 23 |
| Partition setup and hold, extracted, 5% OCV | no negative slack | +15.0 ps setup at SS, +5.1 ps hold at FF, both modes (run 23: +10.4 and +4.4) | partition sign-off in flow run 30 |
| Top setup and hold | no negative slack | +11.1 ps setup at SS, +8.1 ps hold at FF, both modes (run 29: +39.4 and +6.8; run 23: +20.6 and +1.8) | top sign-off in flow run 30 |
| Flat setup and hold, both levels | no negative slack | +15.0 ps setup at SS, +5.4 ps hold at FF, both modes (run 23: +10.4 and +1.8) | `make flat-timing` in flow run 30 |
| SRAM read address and enable, flat | 20 ps of margin | 52.4 ps | `make flat-timing` in flow run 23 |
| Slew, capacitance, fanout | within the Liberty and SDC limits | no miss at either level; the top's worst slew is 313.8 ps against 320 ps (run 23: 319.7), the partition's worst output slew 74.1 ps against 80 ps, both from the ECO stage's log | sign-off of both levels and the ECO stage in flow run 30 |
| Partition utilization at floorplan | 52% | 52.1% (68.6% routed: scan flops 7.9 points, repair buffers 2.6, clock tree 1.4, hold 1.1, ports 0.5) | `make layout-metrics` and `make area-shares` on flow run 23 |
| Die aspect ratio | at most 1.25 | 1.085 (271.2 x 250.0 um) | top sign-off in flow run 23 |
| Top outline | at most 68,480 um2 | 67,806 um2 | top sign-off in flow run 23 |
| Partition outline | 5,556 to 5,668 um2 | 5,612 um2 | partition sign-off in flow run 23 |
| Plain top channels | at most 12 um | 4.08 um at most | `make layout-metrics` in flow run 23 |
| SLVT share | at most 25% of cells, and of each loop | partition 2.1%, top 0.6%, grant loop 14.8%, step loop 3.2% | `make layout-metrics` in flow run 23 |
| Partition cells | ceiling 44,000 | 14,717 synthesized, 17,734 placed | partition sign-off in flow run 23 |
| Top cells | ceiling 116,000 | 57,656 synthesized, 61,284 placed | top sign-off in flow run 23 |
| Partition clock insertion | 350 ps (target 250) | 268.5 to 270.8 ps from the pin to the latest flop at SS, above the target | `make insertion-delay` in flow run 23 |
| Top trunk to a partition pin | 200 ps | 160.0 to 175.6 ps at SS | `make insertion-delay` in flow run 23 |
| Top flops against the partitions' flops | -50 to +45 ps | -29.1 to +31.9 ps against their mean of 418.2 ps at SS (run 29: -50.8, missed by one flop; run 23: -23.8 to +41.0) | `make insertion-delay` in flow run 30 |
| Block pin to any flop or SRAM | 595 ps | 461.0 ps at SS | `make insertion-delay` in flow run 23 |
| Partition power on its bench workload | | 8.86 mW, the SRAMs 0.502 and 0.504 mW (budget 1.5 mW each) | partition sign-off in flow run 23 (`power/instances.tsv`) |
| Static IR drop | 0.6% partition, 1.4% top | 0.41% partition (2.86 mV); 1.05% top (7.34 mV) | sign-off of both levels in flow run 23 |
| Block power on the top bench workload | | 94.9 mW (run 23: 92.8 mW) | top sign-off in flow run 30 |
| DRC | no class of error beyond a stock block's | none at either level; partition 18,507 markers in 14 rules that stock blocks break too, top 79,978 in 19 such rules (on 140 of 700 windows) | sign-off of both levels in flow run 23 |
| Routing and LVS | no marker, no short | none at either level (partition 7 detailed-routing passes, top 8, each ending at 0 violations) | sign-off of both levels in flow run 23 |
| `make signoff` from a clean checkout | at most 5 hours | 2 h 33 min (run 23), 2 h 39 min (run 24), 2 h 59 min with the hand-off views and check (run 29, exit non-zero on three own checks), 3 h 38 min (run 30, exit non-zero on one budget item), 4 h 5 min (run 31, the same, on a slower machine) | flow runs 23, 24, 29, 30 and 31 |
| Scan shift through every chain | every chain | partition 4 of 4 chains; top 16 of 16 (53,297 flops, through the partitions' chains) | `make scan-shift-bank` and `make scan-shift-top` in flow run 23 |
| Hand-off Liberty against flat timing | each input arc within 2% at SS | 761 of 761 on runs 23, 30 and 31 (run 29: 760 of 761, `scan_en` setup 23.9 ps short, mended in e4e5148) | `make handoff-check` in flow runs 23, 29, 30 and 31 |
| Port budgets of the partition SDC against flat timing | each budget met | **1 item missed at SS, none at FF** on release 1.1 (runs 30 and 31): the top's share of `rt_*` on `u_bank3`, 13.7 ps over; 27 and 5 on release 1.0's constraints (run 23); 9 and 7 on 7ff6d79's (run 25); 8 and 5 on 98e2fa1's (run 29) | `make budgets` in flow runs 23, 25, 29, 30 and 31 |

Request to data per bank, in cycles, without contention (limit 9), from `make req-to-data` on
c408866 in flow run 23 and on the release commit a2a9e38 in flow run 24, which gave the same lines: the `latency` run (one job at a time) and the `workload` run. Only
requests with no other request to their bank in flight until their data returned are counted.

| Bank | Least | Greatest | Mean | Least, workload | Greatest, workload | Mean, workload |
|---|---|---|---|---|---|---|
| 0 | 4 | 7 | 5.4 | 4 | 7 | 5.2 |
| 1 | 4 | 7 | 5.4 | 4 | 7 | 5.3 |
| 2 | 4 | 7 | 5.4 | 4 | 7 | 5.2 |
| 3 | 4 | 7 | 5.3 | 4 | 7 | 5.2 |
| 4 | 4 | 7 | 5.3 | 4 | 7 | 5.2 |
| 5 | 4 | 7 | 5.3 | 4 | 7 | 5.2 |
| 6 | 4 | 7 | 5.3 | 4 | 7 | 5.0 |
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

- `make budgets` fails on release 1.1 (runs 30 and 31) on one item: the top's share of `rt_*`
  on `u_bank3`, 13.7 ps over its 760 ps, with 21.3 ps of flat slack. The cause is the top's net
  from the buffer at `u_bank3`'s `rt_tag[1]` pin to the crossbar (39.4 fF, 64.1 ps of wire), which the top's
  repair leaves alone because it times the partition's outputs at their actual arrival, 35.0 ps
  before the budget (section Release 1.1). The top's flow does not yet give partition outputs
  their budgeted arrival. On release 1.0 (run 23) 27 items missed at SS and 5 at FF, on run 29 8
  and 5. The tables are in the integration notes and runs/port-budgets.rst.
- Why the flat split measured the `fr_*` hold about 20 ps below the partition's own timing in
  run 29 (two clock references, 14.7 ps apart on `u_bank1`) is not taken apart; the partition's
  30 ps output hold margin at global route covers it (run 30: at least +9.5 ps in the split).
- The top's hold repair at global route, 20 ps above zero since 4b71af5, inserted 10,411 hold
  buffers in run 30 (run 29: 6,329; run 23: 1,586), and global route took 67.4 minutes (run 29:
  41.6); the top's hold at FF landed at +8.1 ps.
- The top's setup at sign-off fell from +39.4 ps (run 29) to +11.1 ps (run 30) with the buffers
  at the `rt_*` pins. Its worst path is the `u_bank3` return path above, into the enable of
  `u_walker3/u_rob/clock_gate_1`, where the pin buffer adds a stage (34.6 ps) and the wire to the
  crossbar stays as long; on that crossing flat slack fell from 69.3 ps (run 29) to 21.3 ps.
- The partition's view states one setup figure per input, written at its driving cell's edge;
  the hand-off check passes with `scan_en` held to 60 ps, but any input driven near the 300 ps
  limit carries the same kind of error (about 0.24 ps a ps through a delay cell).
- The ECO stage's buffers (`flow/stages/eco_buffers.tcl`) stay off: the routed build needs none.
  In the trials on flow run 17 (runs/top-eco-buffers.rst) the router left about 1,000 markers
  after its first pass, most on clock nets against the supplies.
- The top passes the mutant bar with no margin, and no stream within the contract reaches any of
  its seven survivors, so no further test can raise the figure. Two need a queue's eighth slot,
  which takes eight unreturned reads of one walker in one bank, and the read order puts at most
  five reads in a row into one bank. The densest runs, `crowd` and `degenerate`, fill four slots
  of one queue, and both mutants, made by hand, pass all twelve runs. The others need a request
  that reaches its bank before its row is written, a write that meets a release of its row, a
  bank 0 left unwritten while W moves on by 128 rows, or a walker out of credits with a free
  reorder-buffer row, and none of these occurs at the top. The specification's section on
  mutants that survive gives each argument. The same seven survived in flow run 23.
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
| `make model` | runs the two Murphi protocol models (outside CI, about five minutes) |
| `make place-bank`, `make place-top` | synthesis, floorplan, power grid and placement of each level |
| `make route-tpa_bank`, `make gds-tpa_bank`, `make views-tpa_bank` | the partition's routing, its GDS and its hand-off views (LEF, Liberty per corner) |
| `make req-to-data`, `make scan-shift-bank`, `make layout-metrics`, `make insertion-delay`, `make flat-timing`, `make budgets` | the project's own checks, each with a `-bad` case where it has one; the flat ones write their full reports into `build/flat` |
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
- `runs/`: the table of runs and a record of each run that decided something
