Rebuild from a clean checkout (run 16)
======================================

``make -j2 signoff`` ran in a fresh clone with an empty ``build/``, on 15 cores, starting at
09:45 on commit 0a8562a. Later commits were pulled into the clone while it ran, each before the
first stage that reads what it changed:

- 38242c5 (the top's floorplan) and abf4d72, f100382, c8c4068 (the top's ECO stage): before the
  top's floorplan and ECO stages;
- 067a236 (the partition's RTL back at its frozen state, and the top bench): before the partition's
  sign-off. Both levels' synthesized netlists from that RTL are byte-identical to those the run
  had made (MD5 b48b43a8... for ``tpa_bank``, 6d798435... for ``jadraque_tpa``, from a scratch
  synthesis at 067a236).

Of those commits only 067a236 touches an input of the partition's stages, its RTL, and the
netlist synthesized from it is the same file; every later stage reads that netlist. The partition
is therefore as a clean checkout of c8c4068 builds it.

Partition
---------

.. list-table:: Partition stages (8 threads)
   :header-rows: 1

   * - Stage
     - Ended
   * - synthesis, floorplan, placement
     - 09:52
   * - clock tree
     - 09:58
   * - global route
     - 10:07
   * - detailed route (7 passes: 10,859, 1,848, 1,376, 35, 3, 3, 0 violations)
     - 11:59
   * - finish, GDS, LEF and one Liberty view per corner, each in a session of its own
     - 12:03

The detailed router's counts are those of flow run 14, pass for pass. The partition's whole
``signoff`` run (partition sign-off run 5) then took nine minutes:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  routing      6 of 6 items passed, 244 s
   PASS  rtl          6 of 6 items passed, 441 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  drc          3 of 3 items passed, 516 s
   figures: ... wire_length_um=1.4933e+05 power_mw=8.8728 period_ns=1 setup_slack_ns=0.004342
            hold_slack_ns=0.005774 timed_endpoints=21806 ...
   SIGNOFF PASS tpa_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of partition sign-off run 4, and its ``--record`` left ``runs/signoff.csv``
unchanged. The lock check is not applicable in the clone, which has no lock beside it; CI compares
the lock.

Top
---

The top's floorplan started at 12:04, on the routed partition's views, with 14 threads.

.. list-table:: Top stages (14 threads), setup at SS and hold at FF from each stage's report
   :header-rows: 1

   * - Stage
     - Ended
     - Setup (ps)
     - Hold (ps)
   * - floorplan
     - 12:06
     -
     -
   * - global placement
     - 12:22
     - -3.7
     - -11.4
   * - detailed placement
     - 12:26
     - -0.2
     - -1.4
   * - clock tree
     - 12:38
     - +7.9
     - +2.9
   * - global route, with its repair
     - 12:54
     - +27.7
     - +7.2

At global route the repair, now aiming 40 ps above zero and 20% under the slew and capacitance
limits, found 221 slew violations (187 cells resized, 44 buffers in 144 nets) and 525 endpoints
under the margin, which it took to +40.4 ps with 83 resized cells (63 of them by Vt) and 48
buffers. Hold repair then put in 1,392 buffers, and setup ended at +27.7 ps; run 13 had ended its
global route at +0.0 ps. No congestion report was written. 60,889 cells, 41.6% of the core, 0.6%
SLVT. Detailed routing started at 12:55.

.. list-table:: Top detailed routing (14 threads; ``route_iterations 7``), against run 13 (8 threads)
   :header-rows: 1

   * - Pass
     - Violations
     - Time
     - Run 13
   * - 0
     - 24,900
     - 34 min
     - 28,896 in 49 min
   * - 1
     - 4,159
     - 56 min
     - 4,978 in 69 min
   * - 2
     - 3,071
     - 40 min
     - 3,850
   * - 3
     - 121
     - 19 min
     - 270
   * - 4
     - 0
     - 6 min
     - 48

The first three passes ran in the first attempt and were repeated in the second (see below); the
counts and times above are the second attempt's, whose first three passes gave the same counts.
The router stopped at zero violations after the fifth pass, in 2 h 35 min, where run 13 on 8
threads had left 29 after six passes in 3 h 49 min.

Interruption and restart
~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt was stopped during the fourth pass, at 15:25, with the machine's other runs.
``make -j2 -k signoff`` was started again at 15:43 in the same clone, pulled to commit 3b9dfae,
which changes only documents. The stamps held: both levels' synthesis ran again and gave the same
netlists, the partition's stages and the top's stages up to global route were not repeated, and
detailed routing restarted from the global-route database. The partition's ``signoff`` ran again
(partition sign-off run 6, ``SIGNOFF PASS``, 26 passed, the same figures).

ECO, finish and GDS
~~~~~~~~~~~~~~~~~~~

Detailed routing ended at 18:31. On the extracted wires the top had +15.3 ps setup and -2.0 ps hold
(its worst corner, SS), and 16 pins over the slew limit. The ECO stage gave 10 drivers their
faster-Vt twins; 6 pins stayed over, all on nets driven by flops, which this version leaves alone.
No setup round was needed with the 10 ps margin, and the SLVT share stayed at 0.6%.

.. code-block:: text

   stage 5_2_eco_routed  setup_wns_ps 15.3  hold_wns_ps -2.0
   eco: 16 pins over their slew limit before the repair
   eco: 10 drivers exchanged for a faster Vt against slew, 0 given back for hold
   eco: 6 pins over their slew limit after it
   eco: 0 cells exchanged for a faster Vt against setup

Finish and GDS followed by 19:08.

Top sign-off run 3
~~~~~~~~~~~~~~~~~~

``signoff run --record signoff/jadraque_tpa.toml`` on the final database took 40 minutes and gave
``SIGNOFF FAIL``: 19 checks passed.

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 203 s
           fail pending/*: nothing fails under the pending row jadraque_tpa:equiv: remove the row
   FAIL  gatesim      24 of 25 items passed, 487 s
           fail pending/*: nothing fails under the pending row jadraque_tpa:gatesim: remove the row
   OPEN  electrical   11 of 13 items passed, 604 s
           fail slew/func/SS: 6 pins over; worst u_walker3/u_rob/rows[1][156]_reg/SI 0.3868 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed, 612 s
           fail hold/func/SS: -0.019297 ns (at least 0), scan_in[5] to u_walker1/u_rob/rows[0][97]_reg/SI
   FAIL  lvs          6 of 7 items passed, 1190 s
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 113.517 um, ...
   PASS  ir           2 of 2 items passed, 1255 s
   FAIL  rtl          6 of 7 items passed, 1444 s
           fail pending/*: nothing fails under the pending row jadraque_tpa:rtl: remove the row
   OPEN  routing      5 of 18 items passed, 1639 s
           fail rules/Min_Area/M2: 10781 in build/signoff/jadraque_tpa/routing/violations.txt: ...
   OPEN  drc          2 of 7 items passed, 2377 s
           fail rule/V1.M2.EN.2: 27722 of 'enclosure of V1 by M2 on one side : 5nm' ...
   SIGNOFF FAIL jadraque_tpa (not signed off): 19 passed; failed: gatesim, equiv, rtl, lvs;
           open: size, routing, drc, slack, electrical

Three checks that had failed on flow run 13 now pass, and failed here only on their stale pending
rows. The gate-level simulation passes 24 of 24 tests on the synthesized and the final netlist,
with the bench that keeps assertions off until reset has reached every register. The RTL and
netlist comparisons pass, with the partitions' ``scan_in`` pins under ``[[inserted]]``. The grid's
V6 spacing markers (29,372 in run 13) are gone, and static IR drop passes with the three-cut stacks.

Setup passes at every corner in both modes (+15.3 ps at SS). Hold misses on two scan-input
endpoints by up to 19.3 ps at SS; the flow had seen -2.0 ps there (runs/top-eco-patches.rst gives
the cause). The block draws 93.0 mW on the bench workload.

Routing and DRC failed on thousands of corner-spacing, minimum-area and V1 enclosure markers
although the router had ended at zero violations. The ECO stage had extracted parasitics on the
database that it then saved, and extraction drops the router's patches: the routed database's DEF
has 100,867 patch shapes, the final DEF none. Flow run 17 (runs/top-eco-patches.rst) repeats the
ECO stage with the extraction in a session of its own.

Own checks
~~~~~~~~~~

The project's scripts then ran on both levels' final data:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, top
     - 16 of 16 chains, 53,297 flops through the partitions: pass
   * - clock insertion, SS
     - trunk 152.4 to 162.9 ps (limit 200), partitions 259.9 to 261.7 ps from their pins (limit
       350, target 250), top flops -31.4 to +34.8 ps against the partitions' flop mean of
       407.6 ps (window -50 to +45), block pin to any flop 442.4 ps (limit 595): pass
   * - layout metrics
     - channels 4.08 um at most, SLVT 0.6% at the top, 2.3% in the partition, 12.3% in the grant
       loop and 2.1% in the step loop: pass
   * - four-state simulation, request-to-data table, partition scan shift
     - pass
   * - flat timing
     - setup +3.6 ps at SS in func; hold -6.4 ps at FF in both modes on the scan-input path above;
       SRAM read address and enable 17.6 ps against 20 ps: fail

What did not run
~~~~~~~~~~~~~~~~

``make signoff`` ended with status 2, on the top's verdict and the flat timing. The routed top's
picture was made later, from run 17's database.
