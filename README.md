# Jadraque-TPA

Jadraque-TPA is the tessellation-output primitive assembler of one geometry cluster of a desktop
GPU. It takes the tessellator's stream of domain points, two per beat, stores them in eight banks
of two-port SRAM, and four stitching walkers join each pair of neighbouring rings into triangles,
which leave on four 208-bit valid/ready streams to primitive setup. It is built in ASAP7 at
1.0 GHz as two levels: the bank partition `tpa_bank` (two `fakeregfile_128x64` each), hardened
once and placed eight times, and the top `jadraque_tpa` with the distributor, the walkers, the
crossbar and the clock trunk.

![routed top](runs/jadraque_tpa_routed.png)

The partition `tpa_bank` is signed off: flow run 21, `make signoff-bank` from a clean checkout of
facadc2, gives `SIGNOFF PASS` with 27 checks passed (partition sign-off run 9, +13.4 ps setup at
SS, +7.8 ps hold at FF, runs/closure-build.rst). The block as a whole is not signed off. The
closure build (flow run 20, from a clean checkout of 4932c96) changed the flow at the cause of
each of the top's misses: every stage now reads the SDC on its own wires, so that the ports are
timed against the register that sign-off picks; scan hops are bounded at 60 um with repeaters;
the partition's stages work to the SRAM's 20 ps margin; and global route repairs setup again after
its hold buffers. Its partition missed setup by 3.6 ps and slew on one 55-load net, which run 21
answers with a fanout bound and the ECO stage at both levels. Its top reached the router's first
pass (24,163 violations, 53 min) and was stopped there, so the top's last whole sign-off is still
run 5 on flow run 17 (`SIGNOFF OPEN`, 26 passed, hold -19.3 ps and slew 338 ps open), made by the
flow before these changes. A whole `make signoff` takes about seven hours here, against the five
asked.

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

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, workload mix | at least 2.88 triangles per cycle (fixed at RTL freeze) | 2.88 | top bench `workload` in `signoff --only bench`, RTL of 443e57a (frozen); the same in the CI dry run on 067a236 |
| Request to data per bank, no contention | at most 9 cycles | 4 to 7 on every bank, mean 5.0 to 5.4 | `make req-to-data`, commit 42a78c2 |
| Bank rq_ to rt_ latency | 2 to 5 cycles | 2 to 5 | partition `signoff` runs 4 and 5 (runs/signoff.csv) |
| Line and branch coverage, both levels | at least 90% | 100% and 100% | `signoff --only coverage` in CI |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 28 of 30 and 18 of 20 | partition `signoff` runs 4 to 7 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 26 of 30 and 17 of 20 (no margin) | top `signoff` runs 3 and 5; `signoff --only lock,design,bench,coverage,mutants` on 5e24730 |
| Partition setup and hold, extracted, 5% OCV | no negative slack | +13.4 ps setup at SS, +7.8 ps hold at FF, both modes | partition `signoff` run 9 on flow run 21 (run 20: -3.6 ps, runs/closure-build.rst) |
| Top setup and hold | no negative slack | setup +15.3 ps at SS; hold -19.3 ps at SS (-9.3 ps at FF) on 2 scan-input endpoints, both modes (the ECO stage's own report: -19.1 ps); flat on both levels +3.6 ps setup at SS, -6.4 ps hold at FF on the same path: hold missed | top `signoff` runs 4 and 5 on flow run 17, whose ECO database run 19 reproduced; `make flat-timing` on run 17 |
| SRAM read address and enable, flat | 20 ps of margin | flat 17.6 ps on runs 16 and 17: missed; the partition's own timing of its read address is 52.9 ps on run 21 (26.5 ps on run 20, 17.1 ps on run 16); flat not yet run on it | `make flat-timing` on runs 16 and 17; partition timing in runs/closure-build.rst |
| Partition utilization at floorplan | 52% | 52.1% (68.7% after routing on run 21: scan flops 7.9 points, repair buffers 2.6, clock tree 1.4, hold 1.1) | `make layout-metrics` on runs 16 and 17; `make area-shares` on run 21 |
| Die aspect ratio | at most 1.25 | 1.085 (271.2 x 250.0 um) | top `signoff` run 5 |
| Plain top channels | at most 12 um | 4.08 um at most | `make layout-metrics` on runs 16 and 17 |
| SLVT share | at most 25% of cells, and of each loop | partition 2.3%, top 0.6%, grant loop 12.3%, step loop 2.1% | `make layout-metrics` on run 17 |
| Partition cells | ceiling 44,000 | 14,717 synthesized, 17,748 placed | partition `signoff` run 9 on flow run 21 |
| Top cells | ceiling 116,000 | 57,656 synthesized | top `signoff --only size` on flow run 20 |
| Partition clock insertion | 350 ps (target 250) | 259.9 to 261.7 ps from the pin to the latest flop at SS, above the target | `make insertion-delay` on runs 16 and 17 |
| Top trunk to a partition pin | 200 ps | 152.4 to 162.9 ps at SS | `make insertion-delay` on runs 16 and 17 |
| Top flops against the partitions' flops | -50 to +45 ps | -31.4 to +34.8 ps against their mean of 407.6 ps at SS (-29.9 to +25.6 ps at FF) | `make insertion-delay` on runs 16 and 17 |
| Block pin to any flop or SRAM | 595 ps | 442.4 ps at SS | `make insertion-delay` on runs 16 and 17 |
| Partition power on its bench workload | | 8.87 mW, the SRAMs 0.512 and 0.514 mW (budget 1.5 mW each) | partition `signoff` runs 4 to 7 (`power/instances.tsv`) |
| Static IR drop | 0.6% partition, 1.4% top | 0.39% partition (2.76 mV); 1.05% top (7.35 mV) | partition `signoff` runs 4 to 7; top `signoff` runs 3 and 5 |
| Block power on the top bench workload | | 93.0 mW (each partition at 8.87 mW from its own run) | top `signoff` runs 3 and 5 |
| DRC | no class of error beyond a stock block's | partition clean (18,063 markers in 14 classes that stock blocks break too); top: none outside the 18 classes that stock blocks break too (79,063 markers in those, on 140 of 700 windows) | partition `signoff` runs 4 to 7; top `signoff` runs 4 and 5 |
| Routing and LVS | no marker, no short | partition: none (7 detailed-routing passes, the last at 0 violations); top: none (5 passes, the last at 0 violations) | partition `signoff` runs 4 to 7; top `signoff` runs 4 and 5 on flow run 17 |
| Partition outline | 5,556 to 5,668 um2 | 5,612 um2 | partition `signoff` run 9 |
| `make signoff` from a clean checkout | at most 5 hours | about 7 hours by stage (partition 1 h 45 min, top about 5 h): missed | runs 16, 20 and 21 |
| Scan shift through every chain | every chain | partition 4 of 4; top 16 of 16 (53,297 flops, through the partitions' chains) | `make scan-shift-bank` and `make scan-shift-top` on the final netlists of runs 16 and 17 |

Top `signoff` run 5 is the whole run recorded in `runs/signoff.csv`, on flow run 17's final
database with the partition of run 16, after the partition's run 7 in the same build. Run 4,
before it, had failed only on two stale pending rows and on `levels`, since that build had no
partition run of its own. The flat scripts (`make insertion-delay`, `make
flat-timing`) read both levels' final databases and their own extraction. Run 17 reran only the
top's ECO, finish and GDS stages. Run 19 repeated the ECO stage with the committed flow and wrote
the same database byte for byte (MD5 8eedca0e...), so `make` found finish and GDS up to date and
every content stamp of both levels matches the committed files.

## Open items and known weaknesses

- The top has not been routed to the end with the flow of 4932c96 and later. Its hold at the
  scan inputs, its slew and the flat timing are known only from flow run 17, before the changes.
- The router's first pass leaves about 24,000 violations at the top and 10,000 in the partition,
  most of them M2 end-of-line keep-out, recheck and shorts. Taking the clock tree's double
  spacing off M1 to M3 did not change the count. The marker locations of the first pass have not
  been written yet, so the cause is not yet tied to the SRAM pins, the partition pins, the grid or
  the band. A whole `make signoff` takes about seven hours against the five asked. Flow run 22
  (5db3135) cut the partition's detailed routing from 58 to about 24 minutes by keeping M2 free for
  pin access at global route (runs/closure-build.rst); the top is not yet measured with it.

- The partition routes at 69.5% utilization and needs seven detailed-routing passes (1 h 43 min
  on 8 threads). Run 11's four passes left 25 markers and 7 shorts; `route_iterations` is now 8,
  and the router stops at zero violations after the seventh pass.
- The partition's own finish report used to time hold at -34 ps into the SRAM write data at FF,
  where `signoff` gave +5.8 ps: extraction had annotated one corner only. The finish stage now
  reads the extracted SPEF into every corner, and its report gives +6.6 ps hold at FF on the
  same database.
- The top misses hold on two scan-input endpoints, by 19.3 ps at SS, 12.3 ps at TT and 9.3 ps at
  FF, in both modes: `scan_in[5]` runs through its port buffer straight into the first flop of a
  chain in `u_walker1`. The flat run shows -6.4 ps at FF on the same path.
  - Cause: `load_stage` reads the SDC before it sets the wire parasitics, and `at_mean_arrival`
    chooses its reference register while the SDC is read. It chose one 17 ps later at SS than
    sign-off's, so hold repair at global route under-counted every input port by about that
    much, and saw -2.0 ps on this path.
  - The ECO stage now reads the SDC after the SPEF and reports -19.1 ps, but Vt exchange cannot
    add delay and its buffers are off (below). Fixing `load_stage` changes an input of every stage
    of both levels and needs a rebuild of both (run 16 took about nine and a half hours).
- Slew is over the 320 ps limit on three pins of one net at SS (worst 338.2 ps): the flop
  `u_walker3/u_rob/rows[0][373]_reg` drives a scan input across the walker. The ECO stage gave the
  flop its SLVT twin (386.8 ps before); no larger flop has the same outline. A buffer at the
  loads needs the ECO's buffers, which are off (below).
- The ECO stage used to extract on the database that it saved, which dropped the router's 100,867
  patches and left thousands of corner-spacing, minimum-area and enclosure markers in top sign-off
  run 3. Its extraction now runs in a session of its own, and routing and LVS pass in top runs 4 and 5.
- The ECO stage repairs slew and setup on the extracted wires by Vt exchange only, so that no net
  is routed again. It stops if any instance changes place, outline or pins, as
  `tests/cases/eco_moved_cell.tcl` shows on a small routed ASAP7 block.
  - Its buffers (`flow/stages/eco_buffers.tcl`, off) add 204 hold buffers and 1 slew buffer on
    the top, legalised around the locked cells. Routed nets more than 2 um from a new cell lose
    their guides, so that the router leaves their wires.
  - In two trials the router still had about 1,000 markers after its first pass, among them 221 M1
    and about 500 M2 spacing markers, which the first trial's second pass did not change. A third
    trial wrote the router's marker report after two passes (727 markers): 710 name a net of the
    clock tree, mostly against VDD or VSS, and 172 of the clock nets named carry the tree's
    double-spacing rules. The other 17 name other nets, a few of them at the new cells. A fourth
    trial took the rules off the 95 rule-carrying nets that keep their wires, and M1 and M2 spacing
    markers after the first pass fell from 221 and 502 to 157 and 375. Taking the rules off every
    clock net before the ECO's route is the next trial (runs/top-eco-buffers.rst).
  - With the same case file, `FLOW_EDIT_LEGALISED` makes the buffers' own check (FLW-0031) stop
    the stage on the small block.
- The SRAM read address and enable reach the SRAM with 17.6 ps of margin in the flat run, against
  the 20 ps that the specification asks.
- `make signoff` from a clean checkout (flow run 16, runs/clean-rebuild.rst) rebuilt both levels
  to GDS and ran both sign-offs and the project's own checks. It took about nine and a half hours
  over two attempts (the first was stopped in the top's detailed routing), longer than a working
  day here. Its top sign-off failed on stale pending rows and on
  the lost patches, both since answered by run 17.
- In one CI dry run, on a machine busy with other runs, `signoff`'s mutant check stopped with
  `prlimit: failed to execute .../mutants/bench0/test=collide.sh: Text file busy`: it ran a bench
  script that it had just written. The next dry run (commit 067a236, 13 passed, 0 failed, 21 min)
  passed. The fault lies in the tool, and CI fails whenever it recurs.
- The partition's power comes from its own bench's workload, 81 ns long.
- The top passes the mutant bar with no margin, and no stream within the contract reaches any of
  its seven survivors, so no further test can raise the figure. Two need a queue's eighth slot,
  which takes eight unreturned reads of one walker in one bank, and the read order puts at most
  five reads in a row into one bank. The densest runs, `crowd` and `degenerate`, fill four slots
  of one queue, and both mutants, made by hand, pass all twelve runs. The others need a request
  that reaches its bank before its row is written, a write that meets a release of its row, a
  bank 0 left unwritten while W moves on by 128 rows, or a walker out of credits with a free
  reorder-buffer row, and none of these occurs at the top. The specification's section on
  mutants that survive gives each argument. The same seven survived again on 5e24730.
- In the four-state simulation the bank's assertions report X row addresses from queue entries
  that were never written (X-pessimism of the grant's look-ahead select). No control output is
  unknown, and the block passes traffic.
- SRAM timing rests on the typical-only view with a 10% derate, so every SRAM figure is an
  estimate.
- With `QUEUE_DEPTH` = 8 and eight reorder-buffer rows, a walker's per-bank credit never decides
  a request; the credits matter only at depths below 8.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels, then the project's own checks |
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
