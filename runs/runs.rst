Runs
====

Every run of the flow that decided something, in order. Timing is at SS with 5% OCV and 30 ps of
setup uncertainty, with ideal clocks before the clock tree. Hold is the worst hold slack at FF.
Overflow is the placer's final density overflow, or the global router's where the run reached it.
DRC is the detailed router's last count of violations. Area is the standard-cell area at the stage
reached. From run 11 on, timing is ``signoff``'s, on its own extraction, where the run was signed
off.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - tpa_bank
     - floorplan, stopped (FLW-0002)
     -
     -
     -
     -
     -
     -
     -
     - bank-floorplan-grant-latches
   * - 2
     - tpa_bank
     - detailed placement
     - -111.0
     - -35.7
     - -20.3
     -
     -
     - 25,315
     - 3,867
     - bank-place-grant-loop
   * - 3
     - tpa_bank
     - detailed placement
     - -1.1
     - -0.002
     - -18.8
     - 0.099
     -
     - 24,857
     - 3,787
     - bank-place-grant-loop
   * - 4
     - jadraque_tpa
     - detailed placement
     - +56.1
     - 0
     - +3.2
     - 0.099
     -
     - 63,827
     - 9,214
     - top-place-first
   * - 5
     - tpa_bank
     - detailed placement
     - -10.0
     - -0.878
     - -2.3
     - 0.0996
     -
     - 15,498
     - 3,052
     - clock-gating
   * - 6
     - tpa_bank
     - detailed placement
     - -3.4
     - -0.035
     - -2.4
     - 0.099
     -
     - 15,551
     - 3,060
     - clock-gating
   * - 7
     - jadraque_tpa
     - detailed placement
     - +74.8
     - 0
     - -1.3
     - 0.0996
     -
     - 56,249
     - 8,344
     - clock-gating
   * - 8
     - tpa_bank
     - clock tree, stopped (RSZ-0025)
     - -23.6
     -
     - -39.8
     -
     -
     -
     -
     - bank-clock-tree-hold
   * - 9
     - tpa_bank
     - clock tree
     - +4.4
     - 0
     - +1.1
     -
     -
     - 20,530
     - 3,704
     - bank-clock-tree-hold-repair

   * - 10
     - tpa_bank
     - clock tree
     - +5.4
     - 0
     - +4.3
     -
     -
     - 17,175
     - 3,362
     - bank-clock-tree-scan-by-branch
   * - 11
     - tpa_bank
     - GDS and whole sign-off (OPEN)
     - +4.3
     - 0
     - +5.8
     - none
     - 35
     - 17,481
     - 3,394
     - bank-route-first
   * - 12
     - jadraque_tpa
     - global routing
     - +0.4
     - 0
     - +9.8
     - none
     -
     - 61,262
     - 9,075
     - top-band-and-clock
   * - 13
     - jadraque_tpa
     - GDS and whole sign-off (open)
     - -58.3
     - -0.68
     - +2.5
     - none
     - 29
     - 60,953
     - 9,040
     - top-clock-trunk, top-signoff-first
   * - 14
     - tpa_bank
     - GDS and whole sign-off (PASS)
     - +4.3
     - 0
     - +5.8
     - none
     - 0
     - 17,481
     - 3,394
     - bank-route-passes
   * - 15
     - jadraque_tpa
     - global route (scratch, on the partition's clock-tree views)
     - +14.3
     - 0
     - +9.2
     - none
     -
     - 60,925
     - 9,042
     - top-eco-and-grid
   * - 16
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +4.3
     - 0
     - +5.8
     - none
     - 0
     - 17,481
     - 3,394
     - clean-rebuild
   * - 16
     - jadraque_tpa
     - GDS and whole sign-off (FAIL), from a clean checkout
     - +15.3
     - 0
     - -9.3 (-19.3 at SS)
     - none
     - 0
     - 60,889
     - 9,038
     - clean-rebuild
   * - 17
     - jadraque_tpa
     - ECO, finish, GDS and whole sign-off on run 16's routed database
     - +15.3
     - 0
     - -9.3 (-19.3 at SS)
     - none
     - 0
     - 60,889
     - 9,038
     - top-eco-patches
   * - 18
     - jadraque_tpa
     - ECO with 205 buffers, stopped twice in its detailed route
     - +15.3 (flow, before the route)
     -
     - +10.0 (flow, before the route)
     -
     - 729 and 1,038
     -
     -
     - top-eco-buffers
   * - 19
     - jadraque_tpa
     - ECO by Vt exchange, SDC read after the SPEF; the database of run 17 byte for byte
     - +15.3
     - 0
     - -9.3 (-19.3 at SS)
     - none
     - 0
     - 60,889
     - 9,038
     - top-eco-buffers
   * - 20
     - tpa_bank
     - GDS and whole sign-off (FAIL), from a clean checkout
     - -3.6
     - -0.015
     - +5.5
     - none
     - 0
     - 17,593
     - 3,404
     - closure-build
   * - 20
     - jadraque_tpa
     - detailed routing, first pass, stopped
     - +40.0
     - 0
     - +10.0
     - none
     - 24,163
     - 61,263
     - 9,067
     - closure-build
   * - 21
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +13.4
     - 0
     - +7.8
     - none
     - 0
     - 17,748
     - 3,354
     - closure-build
   * - 25
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +11.9
     - 0
     - +6.8
     - none
     - 0
     - 17,717
     - 3,352
     - port-budgets
   * - 25
     - jadraque_tpa
     - ECO, stopped in the GDS stage, not signed off
     - +13.7
     - 0
     - +1.1
     - none
     - 0
     - 61,594
     - 9,126
     - port-budgets
   * - 25b
     - jadraque_tpa
     - from global route on run 25's partition: GDS and sign-off
     - +11.3
     - 0
     - -0.9
     - none
     - 0
     - 61,972
     - 9,195
     - port-budgets
   * - 26
     - tpa_bank
     - global route, stopped: 147 outputs over the 80 ps slew limit
     - -6.9
     - -0.007
     - +0.7
     - none
     -
     -
     -
     - port-budgets
   * - 27
     - tpa_bank
     - global route, stopped: ``fr_live`` hold left at +2.1 ps
     - +0.6
     - 0
     - +2.1
     - none
     -
     - 17,795
     - 3,375
     - port-budgets
   * - 28
     - tpa_bank
     - GDS and whole sign-off (FAIL: electrical, ``rt_data[78]`` 80.9 ps against 80 ps), from a clean checkout
     - +16.1
     - 0
     - +5.2
     - none
     - 0
     -
     - 3,375
     - port-budgets
   * - 29
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +16.1
     - 0
     - +5.2
     - none
     - 0
     - 17,796
     - 3,375
     - port-budgets
   * - 29
     - jadraque_tpa
     - GDS and whole sign-off (PASS), from a clean checkout
     - +39.4
     - 0
     - +6.8
     - none
     - 0
     - 70,962
     - 10,169
     - port-budgets
   * - 30
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +15.0
     - 0
     - +5.1
     - none
     - 0
     -
     - 3,375
     - port-budgets
   * - 30
     - jadraque_tpa
     - GDS and whole sign-off (PASS), from a clean checkout
     - +11.1
     - 0
     - +8.1
     - none
     - 0
     - 71,558
     - 10,250
     - port-budgets
   * - 31
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +15.0
     - 0
     - +5.1
     - none
     - 0
     -
     - 3,375
     - port-budgets
   * - 31
     - jadraque_tpa
     - GDS and whole sign-off (PASS), from a clean checkout
     - +11.1
     - 0
     - +8.1
     - none
     - 0
     - 71,558
     - 10,250
     - port-budgets
   * - 32
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +15.0
     - 0
     - +5.1
     - none
     - 0
     - 17,799
     - 3,375
     - release-1.2
   * - 32
     - jadraque_tpa
     - GDS and whole sign-off (PASS), from a clean checkout
     - +32.8
     - 0
     - +10.5
     - none
     - 0
     - 71,669
     - 10,263
     - release-1.2
   * - 33
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +15.0
     - 0
     - +5.1
     - none
     - 0
     - 17,799
     - 3,375
     - reset-and-dispatch
   * - 33
     - jadraque_tpa
     - GDS and whole sign-off (FAIL on slack alone), from a clean checkout
     - -5.0
     - -0.010
     - +7.7
     - none
     - 0
     - 73,072
     - 10,561
     - reset-and-dispatch
   * - 34
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +15.0
     - 0
     - +5.1
     - none
     - 0
     - 17,799
     - 3,375
     - release-1.3
   * - 34
     - jadraque_tpa
     - GDS and whole sign-off (FAIL on electrical alone), from a clean checkout
     - +29.3
     - 0
     - +2.3
     - none
     - 0
     - 73,109
     - 10,445
     - release-1.3
   * - 35
     - tpa_bank
     - ECO stage again (unchanged database) and whole sign-off (PASS)
     - +15.0
     - 0
     - +5.1
     - none
     - 0
     - 17,799
     - 3,375
     - release-1.3
   * - 35
     - jadraque_tpa
     - ECO stage with slew buffers, GDS and whole sign-off (PASS), on run 34's routed database
     - +29.3
     - 0
     - +2.6
     - none
     - 0
     - 73,111
     - 10,445
     - release-1.3
   * - 36
     - tpa_bank
     - GDS and whole sign-off (PASS), from a clean checkout
     - +15.0
     - 0
     - +5.1
     - none
     - 0
     - 17,799
     - 3,375
     - release-1.3
   * - 36
     - jadraque_tpa
     - GDS and whole sign-off (PASS), from a clean checkout
     - +29.3
     - 0
     - +2.6
     - none
     - 0
     - 73,111
     - 10,445
     - release-1.3

Runs 1 to 4 used flow commit 1322762 with earlier bank RTL (run 3 with the RTL of 443e57a).
Runs 5 to 7 used flow commit b242c13 and RTL 443e57a. Run 8 used the clock script of commit 887434d,
and run 9 the clock stage of the commit that adds its record.
Run 10 used commit 6e3791a. Runs 11 and 12 used the flow of the commit that adds the record
bank-route-first, with the partition's stages before routing adopted from run 10, and the top's
band and clock of commit 3715ab5.
Run 13 used commit d276a38, built on run 11's partition views. Run 14 used the flow of the commit
that adds its record, with the partition's stages before detailed routing adopted from run 11
(their inputs differ from run 11's only in ``route_iterations``, which those stages do not read).
Run 15 used the flow of commit 38242c5 (global-route margins of 40 ps setup and 20% slew and
capacitance, three-cut stacks under the M7 straps) on the partition's clock-tree views, with 6
threads; it stopped at global route and served to judge the margins and to try the ECO stage.
Run 16 is ``make -j2 signoff`` in a fresh clone of commit 0a8562a, with later commits pulled in
before the stages that read them (runs/clean-rebuild.rst); its partition is what a clean
checkout of c8c4068 builds, and its top was routed and signed off after a restart on 3b9dfae,
which changes only documents.
Run 17 used the flow of commit ae60b3f, whose ECO script rewords one comment of the script that
ran, on run 16's routed top and partition, in a build of its own.
Run 18 used the ECO stage of commits 8f1a8eb (18a) and 65197f6 (18b) on run 16's routed top, and
run 19 the flow of commit 7256fc5, in the same build as run 17; run 19's figures are those of top
sign-off run 5 on run 17, whose database it reproduced.
Run 20 is ``make -j2 -k signoff`` in a fresh clone of 4932c96, stopped in the top's detailed
routing; run 21 is ``make signoff-bank`` in a fresh clone of facadc2, which adds the partition's
fanout bound and ECO stage (runs/closure-build.rst). Run 22 is ``make -j2 -k signoff`` in a fresh clone
of 5db3135 (router layers); its partition signed off, its top had not ended at the record.
Run 23 is ``make -j2 -k signoff`` in a fresh clone of c408866: both levels routed and checked in
2 h 33 min, the top failing only on stale pending rows. Run 24 is the same in a fresh clone of
a2a9e38, the release commit: ``SIGNOFF PASS`` at both levels in 2 h 39 min (runs/closure-build.rst).
Run 25 is ``make -j2 -k signoff`` in a fresh clone of 7ff6d79 (partition port budgets as a
contract, pin limits in the partition's views, slew margins at every repair): its partition
signed off, and ``make`` was stopped in the top's GDS stage; the top's figures are its ECO
stage's (runs/port-budgets.rst).
Run 25b is the top of 2a78675 routed again from global route in a copy of run 25's build, with
its earlier stages held by ``make -o`` (runs/port-budgets.rst).
Runs 26 and 27 are ``make -j2 -k signoff`` in fresh clones of a29a573 and 3e81366, each stopped
after the partition's global route on a miss that its reports showed (runs/port-budgets.rst).
Run 28 is the same in a fresh clone of 1009423, stopped after the partition's sign-off failed on
one output's slew.
Run 29 is the same in a fresh clone of 98e2fa1: both levels ``SIGNOFF PASS`` in 2 h 59 min; the
own checks insertion delay, budgets and the hand-off check failed (runs/port-budgets.rst).
Run 30 is the same in a fresh clone of e4e5148, the release 1.1 commit: both levels ``SIGNOFF
PASS`` in 3 h 38 min; of the own checks only budgets failed, on one item (runs/port-budgets.rst).
Run 31 is run 30 repeated in a fresh clone of 2742119 (the flow and constraints of e4e5148) on a
new machine, with ``signoff`` 1.6d: the same verdicts and figures; its databases served to take
apart the one budget item that run 30 left open (runs/port-budgets.rst).
Run 32 is ``make -j2 -k signoff`` in a fresh clone of 592d8b0 (release 1.2: the top's layer RC
fitted to run 31's extraction, margins from the residual, the partition's setup budgets in the
top's stages): both levels ``SIGNOFF PASS`` and every own check passed, ``make budgets`` included,
in 3 h 4 min (runs/release-1.2.rst). Run 31's databases served the correlation
(runs/correlation.rst).
Run 33 is ``make -j2 -k signoff`` in a fresh clone of ced9b92 (the top's reset gating and one job
register per walker): the partition ``SIGNOFF PASS``; the top ``SIGNOFF FAIL`` on slack alone,
-5.0 ps of setup at SS on a path that the job registers made; every own check passed but flat
timing, on the same path (runs/reset-and-dispatch.rst).
Run 34 is the same in a fresh clone of cd6cb63 (the round robin's next two walkers registered).
It was stopped during the top's clock-tree stage and started again in the same clone and build,
so that stage ran twice and every other stage once: the partition ``SIGNOFF PASS``; the top
``SIGNOFF FAIL`` on electrical alone, two partition inputs 2 to 3% over their 300 ps slew limit;
every own check passed (runs/release-1.3.rst).
Run 35 is ``make -j2 -k signoff`` at c84115c (slew buffers in the ECO stage) in a fresh clone whose
``build/`` is a copy of run 34's. Both levels' ECO stages ran again. The partition's wrote the
database that it wrote in run 34, so only the top's later stages followed, then sign-off of both
levels and every own check (runs/release-1.3.rst).
Run 36 is ``make -j2 -k signoff`` in a fresh clone of 1177f9e (release 1.3, the design of
c84115c) with an empty ``build/``: both levels ``SIGNOFF PASS`` and every own check passed in
4 h 21 min, with the same databases as runs 34 and 35 (runs/release-1.3.rst).
