# Jadraque-TPA

Jadraque-TPA is the tessellation-output primitive assembler of one geometry cluster of a desktop
GPU. It takes the tessellator's stream of domain points, two per beat, stores them in eight banks
of two-port SRAM, and four stitching walkers join each pair of neighbouring rings into triangles,
which leave on four 208-bit valid/ready streams to primitive setup. It is built in ASAP7 at
1.0 GHz as two levels: the bank partition `tpa_bank` (two `fakeregfile_128x64` each), hardened
once and placed eight times, and the top `jadraque_tpa` with the distributor, the walkers, the
crossbar and the clock trunk.

![placed top](runs/jadraque_tpa_placed.png)

The design is not signed off. Both levels are synthesized at full size and placed on their
planned floorplans, and the partition has a first clock tree. The top's tree, routing, GDS and
the whole sign-off run are the next work, and
every open item is listed with its figure in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, workload mix | at least 2.75 triangles per cycle | 2.88 | top bench `workload`, RTL of commit 443e57a |
| Request to data, worst bank, no contention | at most 9 cycles | at most 8 (bound from the ports, every bank first outer and first inner at least four times) | top bench `latency`, RTL of commit 443e57a |
| Bank rq_ to rt_ latency | 2 to 5 cycles | 2 to 5 | bank bench `latency`, RTL of commit 443e57a |
| Line and branch coverage, both levels | at least 90% | 100% and 100% | `signoff --only coverage`, RTL of commit 443e57a |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 28 of 30 and 18 of 20 | `signoff --only mutants`, commit a58e7dc |
| Mutants caught, top | 85% of 30, 70% of 20 control | 26 of 30 and 17 of 20 (no margin) | `signoff --only mutants`, commit a58e7dc |
| Partition worst setup slack at placement (SS, 5% OCV, ideal clocks) | no worse than -50 ps | -3.4 ps | run 6 in `runs/runs.rst` |
| Top worst setup slack at placement | no worse than -50 ps | +74.8 ps | run 7 in `runs/runs.rst` |
| Partition utilization at floorplan | 52% | 52.1% | run 6 in `runs/runs.rst` |
| Die aspect ratio | at most 1.25 | 1.03 (257.4 x 250.0 um) | run 7 in `runs/runs.rst` |
| Plain top channels | at most 12 um | 4.03 um between partitions in a column | run 7 in `runs/runs.rst` |
| SLVT share | at most 25% of cells | 0.6% partition, 0.0% top | runs 6 and 7 in `runs/runs.rst` |
| Partition cells | planned 22,000 (corrected to 15,000); ceiling 44,000 | 14,719 synthesized | `make synth-tpa_bank`, flow commit b242c13 |
| Top cells | ceiling 32,000 (size check at 48,000) | 57,664 (52,000 logic) synthesized: missed | `make synth-top`, flow commit b242c13 |
| Clock insertion | 350 ps in a partition (target 250), 595 ps from the block pin | partition 237 to 282 ps at SS; the top has no tree yet | run 9 in `runs/runs.rst` |
| Setup and hold with extracted parasitics, SS and FF | no negative slack | not routed yet | |
| Static IR drop | 0.6% partition, 1.4% top | not analysed yet | |
| DRC and LVS | no class of error beyond a stock block's | no GDS yet | |

## Open items and known weaknesses

- The top synthesizes to 57,664 cells (52,000 without buffers and ties) against the size check's
  48,000. Clock gating of the enable registers brought it down from 66,201. Each walker holds
  about 2,200 flops, and the kit's flops have only an inverted output.
- The partition's clock tree meets setup (+4.4 ps) and hold (+1.1 ps at FF), but only with 3,589
  hold cells on scan paths between the gated and the free clock trees, which take its core to
  75.8%. No level is routed or has a GDS yet, and no whole `signoff` run has been made.
  Flat timing, the scan shift simulation, the insertion-delay script, power and IR drop are not
  run yet.
- The request-to-data figure is measured from the ports: the first triangle's edge less the
  beat's acceptance edge less the fixed front and back latencies gives a bound on both first
  reads of a job. There is no per-bank table from internal probes yet.
- Two top mutants (a queue's eighth slot) survive without a proof that they are unreachable,
  and the top passes the mutant bar with no margin. The other survivors are explained in the
  specification's verification section.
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
| `make check` | the landing checks that CI runs (`.ci/run` calls it): model tests, the four-state reset simulation, both benches with coverage and mutants, `tpa_bank` through global placement with its early sign-off and floorplan check, and the top's early sign-off on its netlist; it ends with a line `N passed, N failed` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make model` | runs the two Murphi protocol models (outside CI, about five minutes) |
| `make place-bank`, `make place-top` | synthesis, floorplan, power grid and placement of each level |
| `make images` | layout pictures of the placed levels |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` (the stages after placement are not complete yet) |

`build/` holds every result and is never committed. The flow saves a database after each stage
and redoes a stage only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, budgets and sizes
- `doc/interface.rst`: ports, formats and the outcome wherever requests meet
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
