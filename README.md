# Jadraque-TPA

Jadraque-TPA is the tessellation-output primitive assembler of one geometry cluster of a desktop
GPU. It takes the tessellator's stream of domain points, two per beat, stores them in eight banks
of two-port SRAM, and four stitching walkers join each pair of neighbouring rings into triangles,
which leave on four 208-bit valid/ready streams to primitive setup. It is built in ASAP7 at
1.0 GHz as two levels: the bank partition `tpa_bank` (two `fakeregfile_128x64` each), hardened
once and placed eight times, and the top `jadraque_tpa` with the distributor, the walkers, the
crossbar and the clock trunk.

![routed top](runs/jadraque_tpa_routed.png)

The partition `tpa_bank` is signed off: its whole `signoff` run 4 gives `SIGNOFF PASS` (27
checks pass; runs/bank-route-passes.rst), and run 5, on the partition rebuilt by `make signoff`
from a clean checkout (flow run 16), gives `SIGNOFF PASS` with the same figures
(runs/clean-rebuild.rst). The block as a whole is not signed off. The top is
rebuilt on the routed partition's views with its own clock trunk (runs/top-clock-trunk.rst),
detail-routed with 29 router markers left, and streamed to GDS. Its whole `signoff` run 2 gives
`SIGNOFF OPEN`: 21 checks pass, and setup (-58 ps), slew, the gate-level simulation, the RTL and
netlist comparisons, routing, DRC and size stay open (runs/top-signoff-first.rst). The clock tree now meets every insertion-delay limit in the
flat run. Every open item is listed with its figure in `signoff/pending`.

The top's flow has changed since run 13, for the misses of its sign-off run 2: the repair at
global route keeps margins (40 ps setup, 20% under the slew and capacitance limits), an ECO stage
repairs slew and setup on the extracted wires by Vt exchange alone, and the grid's stacks have a
cut pitch and three cuts a level (runs/top-eco-and-grid.rst). A rebuild from a clean checkout
(flow run 16, runs/clean-rebuild.rst) took the top with these to global route at +27.7 ps setup
and +7.2 ps hold, where run 13 had +0.0 ps; its detailed routing had not ended when the run was
stopped, so no routed top has the changes yet, and the top's figures below are still run 13's.

The RTL is frozen at commit 443e57a, at which the workload run sustains 2.88 triangles per cycle.
Later RTL changes need a reason from a report, a review or a failing test. One was made and taken
back: the top's gate-level simulation stopped in every test at the first clock edge on the
partition's protocol assertions, which from a random start judged state that reset had not yet
reached. Commit b995362 started the partition's reset register at 0 in simulation only (inside
`ifndef SYNTHESIS`), and `signoff --only gatesim` on flow run 13's netlists then passed 24 of 24
tests (that run's report was lost with the machine). `signoff`'s design check rejects an ifdef on a
tool outside assertions (`rtl/tool_switches`), so the RTL is back at its frozen state, and the top
bench instead turns the assertions off (`$assertoff`) until the reset has passed the top's
synchronizer and the partitions' reset registers. `signoff`'s gate-level check has not yet run with
that bench.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, workload mix | at least 2.75 triangles per cycle | 2.88 | top bench `workload` in `signoff --only bench`, RTL of 443e57a (frozen); the same in the CI dry run on 067a236 |
| Request to data per bank, no contention | at most 9 cycles | 4 to 7 on every bank, mean 5.0 to 5.4 | `make req-to-data`, commit 42a78c2 |
| Bank rq_ to rt_ latency | 2 to 5 cycles | 2 to 5 | partition `signoff` runs 4 and 5 (runs/signoff.csv) |
| Line and branch coverage, both levels | at least 90% | 100% and 100% | `signoff --only coverage` in CI |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 28 of 30 and 18 of 20 | partition `signoff` runs 4 and 5 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 26 of 30 and 17 of 20 (no margin) | top `signoff` run 1; the same in the CI dry run on 067a236, with the bench's `$assertoff` |
| Partition setup and hold, extracted, 5% OCV | no negative slack | +4.3 ps setup at SS, +5.8 ps hold at FF, both modes | partition `signoff` runs 4 and 5 |
| Top setup and hold | no negative slack | setup -58.3 ps at SS in func (87 endpoints), hold +2.5 ps; flat on both levels -69.8 ps setup at SS, +2.5 ps hold at FF: missed | top `signoff` run 1 on flow run 13; `make flat-timing` |
| SRAM read address and enable, flat | 20 ps of margin | 17.6 ps: missed | `make flat-timing`, func at SS |
| Partition utilization at floorplan | 52% | 52.1% (69.5% after routing) | `make layout-metrics` on run 14 |
| Die aspect ratio | at most 1.25 | 1.085 (271.2 x 250.0 um) | run 13 |
| Plain top channels | at most 12 um | 4.08 um at most | `make layout-metrics` on runs 13 and 14 |
| SLVT share | at most 25% of cells, and of each loop | partition 2.3%, top 0.4%, grant loop 12.3% | `make layout-metrics` on runs 13 and 14 |
| Partition cells | ceiling 44,000 | 14,717 synthesized, 17,481 placed | partition `signoff` runs 4 and 5 |
| Top cells | ceiling 32,000 (size check at 48,000) | 57,656 synthesized (52,000 without buffers and ties): missed | top `signoff` run 1 |
| Partition clock insertion | 350 ps (target 250) | 259.9 to 261.6 ps from the pin to the latest flop at SS, above the target | `make insertion-delay` on runs 13 and 14 |
| Top trunk to a partition pin | 200 ps | 156.8 to 168.6 ps at SS | `make insertion-delay` on runs 13 and 14 |
| Top flops against the partitions' flops | -50 to +45 ps | -46.4 to +34.6 ps against their mean of 413.2 ps at SS (-36.8 to +22.9 ps at FF) | `make insertion-delay` on runs 13 and 14 |
| Block pin to any flop or SRAM | 595 ps | 447.8 ps at SS | `make insertion-delay` on runs 13 and 14 |
| Partition power on its bench workload | | 8.87 mW, the SRAMs 0.512 and 0.514 mW (budget 1.5 mW each) | partition `signoff` runs 4 and 5 (`power/instances.tsv`) |
| Static IR drop | 0.6% partition, 1.4% top | 0.39% partition (2.76 mV); 1.05% top (7.35 mV) | partition `signoff` runs 4 and 5; top `signoff` run 1 |
| Block power on the top bench workload | | 93.0 mW (each partition at 8.87 mW from its own run) | top `signoff` run 1 |
| DRC | no class of error beyond a stock block's | partition clean (18,063 markers in 14 classes that stock blocks break too); top: 29,372 V6 spacing markers in the band's grid: missed | partition `signoff` runs 4 and 5; top `signoff` run 1 |
| Routing and LVS | no marker, no short | partition: none (7 detailed-routing passes, the last at 0 violations); top: LVS clean, 29 router markers (M3 spacing to VSS): missed | partition `signoff` runs 4 and 5, flow run 14; top `signoff` run 1 |
| Scan shift through every chain | every chain | partition 4 of 4; top 16 of 16 (53,297 flops, through the partitions' chains) | `make scan-shift-bank` on run 11; `make scan-shift-top` on the final netlists of runs 13 and 14 |

Partition `signoff` run 4 is the whole run recorded in `runs/signoff.csv`, on the database of flow
run 14; run 2 was the one on run 11, which left routing shorts.
Top `signoff` runs 1 and 2 are whole runs on the top's final database (flow run 13, with the
partition of run 14); run 1 failed only on pending rows for checks that pass, and run 2, with
those rows removed, is the one recorded in `runs/signoff.csv`, with the same figures. The flat scripts (`make insertion-delay`, `make flat-timing`) read both
levels' final databases and their own extraction. The top's finish and GDS stages ran with
`make -o build/jadraque_tpa/5_route.odb`, on run 13's routed database: run 13 was built on the
partition's views from before its last routing passes (the LEF is the same, and the Liberty
values differ by 0.63 ps at most), so a plain `make` now rebuilds the top from its floorplan.

## Open items and known weaknesses

- The top synthesizes to 57,656 cells (52,000 without buffers and ties) against the size check's
  48,000. Clock gating of the enable registers brought it down from 66,201. Each walker holds
  about 2,200 flops, and the kit's flops have only an inverted output.
- The partition routes at 69.5% utilization and needs seven detailed-routing passes (1 h 43 min
  on 8 threads). Run 11's four passes left 25 markers and 7 shorts; `route_iterations` is now 8,
  and the router stops at zero violations after the seventh pass.
- The partition's own finish report used to time hold at -34 ps into the SRAM write data at FF,
  where `signoff` gave +5.8 ps: extraction had annotated one corner only. The finish stage now
  reads the extracted SPEF into every corner, and its report gives +6.6 ps hold at FF on the
  same database.
- The top misses setup after routing: -58.3 ps at SS in `signoff` run 1, -69.8 ps flat, on the
  `rt_` paths from the partitions across the crossbar into the walkers' clock-gate enables. Global
  routing estimated +0.0 ps. The routed wires across the band carry slews up to 438 ps (403 pins
  over the 320 ps limit at SS), since the flow repaired only on global-route parasitics. Two
  changes answer it, neither yet run on a routed top: the repair at global route now aims 40 ps
  above zero slack and 20% under the slew and capacitance limits (`flow/jadraque_tpa/setup.tcl`),
  and an ECO stage (`flow/stages/eco.tcl`) repairs slew and setup on the extracted wires by giving
  cells their faster-Vt twins, which keep the outline and pins, so that no net is routed again.
  An earlier form of that stage, which rerouted the changed nets, made the router assign every
  track again and ran as long as the first detailed route. The Vt stage stops if any instance
  changes its place, outline or pins; `tests/cases/eco_moved_cell.tcl` moves one cell, and the stage
  then failed with FLW-0030 (seen on a small routed ASAP7 block, not yet on the top).
- The SRAM read address and enable reach the SRAM with 17.6 ps of margin in the flat run, against
  the 20 ps that the specification asks.
- The top's gate-level simulation stopped in every test at the first clock edge in `signoff` run
  2, on the partition's protocol assertions from random starts. The bench now keeps assertions off
  until reset has reached every register (above); `signoff`'s gate-level check has not yet run with
  it.
- `signoff`'s RTL comparison of the top found 4,708 of 10,479 registers whose next state differed
  on run 13's netlists, and the netlist comparison 16 partition inputs: both came from the
  partitions' 16 `scan_in` pins, which scan stitching drives after synthesis and no `[[inserted]]`
  entry named. The entry now names them. On the same netlists the RTL comparison then proved
  11,128 of 11,128 registers, but that report was lost with the machine; both checks wait for the
  rebuilt top.
- The top's DRC found 29,372 V6 spacing markers in the band, where the core grid's stacked vias
  from M2 to M7 had no cut pitch. The floorplan now gives them a 78 nm pitch (46 nm between V6
  cuts on a scratch floorplan); no routed top has it yet.
- The top's detailed routing left 29 M3 spacing markers between signal wires and the grid's VSS
  shapes, beside the stacks from the M2 rails to the M7 straps, whose seven cuts a level made M3
  and M5 pads 0.5 um wide under every strap every 0.54 um. The stacks now have three cuts a level
  (pads 0.18 to 0.2 um); no routed top has them yet, and the top's static drop, 1.05% against
  1.4% before, must be measured again, since each stack's resistance rises by about half.
- The top was built on the partition's views from before its last routing passes (the Liberty
  values moved by 0.63 ps at most), and its finish and GDS stages ran on that routed database
  with `make -o`. A plain `make` rebuilds the top from its floorplan.
- `make signoff` from a clean checkout (flow run 16, runs/clean-rebuild.rst) rebuilt the partition
  and signed it off (`SIGNOFF PASS`) in 2 h 27 min. The top's part of that run had not ended when
  this was written; both levels from scratch take more than six hours here, mostly
  in the top's detailed routing (3 h 49 min on 8 threads in run 13).
- In one CI dry run, on a machine busy with other runs, `signoff`'s mutant check stopped with
  `prlimit: failed to execute .../mutants/bench0/test=collide.sh: Text file busy`: it ran a bench
  script that it had just written. The next dry run (commit 067a236, 13 passed, 0 failed, 21 min)
  passed. The fault lies in the tool, and CI fails whenever it recurs.
- The partition's power comes from its own bench's workload, 81 ns long.
- Two top mutants (a queue's eighth slot) survive, and the top passes the mutant bar with no
  margin. No stream within the contract reaches them. They need eight unreturned reads of one
  walker in one bank, which would be the walker's last eight reads, and the read order puts at
  most five reads in a row into one bank. The specification's section on mutants that survive
  gives the argument. The densest runs, `crowd` and `degenerate`, fill four slots of one queue,
  and both mutants, made by hand, pass all twelve runs. The bench already has the twelve runs
  that `signoff` allows, so a further test has to go into an existing run. The other survivors
  are explained in the same section.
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
| `make req-to-data`, `make scan-shift-bank`, `make layout-metrics`, `make insertion-delay`, `make flat-timing` | the project's own checks, each with a `-bad` case where it has one |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels, then the project's own checks |

`build/` holds every result and is never committed. The flow saves a database after each stage
and redoes a stage only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, budgets and sizes
- `doc/interface.rst`: ports, formats and the outcome wherever requests meet
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
