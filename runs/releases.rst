Releases 1.0 and 1.1: builds and verdicts
=========================================

The history of the first two releases, moved here from the README, which keeps only their
verdicts. Each run is recorded in runs/runs.rst and in the record that it names.

The frozen RTL
--------------

The RTL is frozen at commit 443e57a. One later change was made and taken back: the top's
gate-level simulation stopped in every test at the first clock edge on the partition's protocol
assertions, which from a random start judged state that reset had not yet reached. Commit
b995362 started the partition's reset register at 0 in simulation only (inside
``ifndef SYNTHESIS``), and ``signoff --only gatesim`` on flow run 13's netlists then passed 24 of
24 tests (that run's report was lost with the machine). ``signoff``'s design check rejects an
ifdef on a tool outside assertions (``rtl/tool_switches``), so the RTL is back at its frozen
state, and the top bench instead turns the assertions off (``$assertoff``) until the reset has
passed the top's synchronizer and the partitions' reset registers. With that bench, ``signoff``'s
gate-level check passes 24 of 24 tests on the top (top sign-off runs 3 and 4).

Release 1.0
-----------

Release 1.0 is commit a2a9e38: the RTL of 443e57a (frozen) and the flow of 5db3135. Flow run 24,
``make signoff`` from a clean checkout of a2a9e38 with an empty ``build/``, built both levels to
GDS, gave ``SIGNOFF PASS`` at both and ran the project's own checks in 2 h 39 min
(runs/closure-build.rst, Clean build and Release build). Of those checks only the port-budget
check failed. Flow run 23, the same build of c408866, gave the same figures; its top failed only
on two rows of ``signoff/pending`` that named misses which no longer occurred, and a2a9e38
removed them.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Run
   * - ``tpa_bank``
     - ``SIGNOFF PASS``, 27 passed
     - partition sign-off in flow run 24
   * - ``jadraque_tpa``
     - ``SIGNOFF PASS``, 28 passed
     - top sign-off in flow run 24

``make budgets`` missed 27 items at SS and 5 at FF on flow run 23.

Release 1.1
-----------

Release 1.1, commit e4e5148, makes the partition's port budgets a contract that both levels
meet, so that a partition revision that uses its whole share, or a top closed against the stated
shares, cannot break a path that passes only because the other side has slack to spare. Its
clean build, flow run 30, signed off both levels and passed every own check but one item of
``make budgets``: the top's share of the return crossing on ``u_bank3``, 13.7 ps over, with
21.3 ps of flat slack. After four changes aimed at that group it stayed in ``signoff/pending``
with its figure and its cause, and ``make signoff`` exited non-zero on it.

The cause, read on flow run 31's databases: the top's BUFx8 at ``u_bank3``'s ``rt_tag[1]`` pin
drives 39.4 fF across the band to the crossbar, with 64.1 ps of wire and a 196.4 ps slew at the
far end, and the top's repair left that net alone. The top was timed against the partition's
view, in which ``u_bank3``'s outputs arrive 35.0 ps before the budget's split; its own timing of
the path was +11.1 ps, its worst setup path, and -17.5 ps with the outputs at their budgeted
arrival. No other split would serve, since the worst top part (773.7 ps, ``u_bank3``) and the
worst partition part (233.6 ps, ``u_bank6``) add up to more than the 970 ps left after the
uncertainty. At global route the estimate gave the same path +44.3 ps with the budgeted arrival,
since it put 28.0 fF on the net that routes to 39.4 fF (runs/port-budgets.rst, Flow run 31).

What changed against 1.0 (specification, Partition port budgets; runs/port-budgets.rst):

- The budget split charges the trunk's on-chip variation to the top, as the top's own timing
  against the partition's view already does (``scripts/budgets.tcl``).
- The partition's views limit the slew at its inputs to 300 ps and the load on its outputs to
  30 fF, and the top's repair and sign-off hold its nets to both. On run 23's placed top, 1,124
  partition inputs had been over 320 ps, up to 656 ps, which no check saw.
- The partition's constraints load its outputs with 30 fF for setup and 1 fF for hold, and hold
  them to 80 ps of slew; every budget is derived again from the parts of its crossing, with a
  margin on each side; shift mode has its own scan budgets; the scan ports in ``func`` are
  budgeted, not false paths.
- Repair at placement, after the clock tree and at global route works below the slew and
  capacitance limits: 10% on the partition; 20%, 20% and 35% on the top.
- Global placement leaves the output nets alone, since its repair had split ``fr_ptr[1]`` into a
  netlist that drove it twice.
- The partition's outputs have BUFx8 port buffers; global route puts a delay cell ahead of a
  port buffer where an output stays under the hold margin; the ECO stage exchanges the driver of
  an output port over its own slew limit.
- The top repairs hold 20 ps above zero at global route.
- ``make signoff`` also builds the hand-off views and runs their check.
- The top's clock tree puts a delay buffer ahead of a branch whose flops all come more than
  15 ps early at the clock-tree stage (run 29: -50.8 ps against the -50 ps window).
- The partition's view limits ``scan_en`` to 60 ps (run 29: the hand-off check's ``scan_en``
  setup arc 23.9 ps short at 130 ps).
- The top buffers each partition's ``rt_*`` outputs at the pin, so that the wire across the band
  is the top's; the partition repairs its ``fr_*`` outputs to 30 ps of hold at global route.

.. list-table:: Builds of release 1.1
   :header-rows: 1

   * - Build
     - Commit
     - ``tpa_bank``
     - ``jadraque_tpa``
     - ``make budgets``
   * - flow run 25, clean
     - 7ff6d79
     - ``SIGNOFF PASS``, 27 passed
     - routed, not signed off: two partition output nets at 32.06 and 31.31 fF against the
       views' 30 fF
     - 9 items missed at SS, 7 at FF (run 23: 27 and 5)
   * - flow run 25b, the top from global route on run 25's partition
     - 2a78675
     - run 25's
     - ``SIGNOFF FAIL``, 27 passed; failed: slack (hold -0.9 ps at FF on 1 of 23,957
       endpoints)
     - the same three groups, 9 and 7 items
   * - flow run 29, clean
     - 98e2fa1
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
     - 8 items missed at SS, 5 at FF
   * - flow run 30, clean, release 1.1
     - e4e5148
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
     - 1 item missed at SS, none at FF
   * - flow run 31, clean, on a new machine
     - 2742119 (the flow of e4e5148)
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
     - 1 item missed at SS, none at FF: the same item and figure

Runs 26 to 28 were clean builds of earlier commits of this release, each stopped on a miss that
its reports showed: all 147 partition outputs over their slew limit (run 26), ``fr_live`` hold
left at +2.1 ps at global route (run 27), and one output over its slew limit on the routed
wires, which failed the partition's sign-off (run 28).

Flow run 29
~~~~~~~~~~~

``make -j2 -k signoff`` in a fresh clone of 98e2fa1 with an empty ``build/``, 09:19 to 12:18
(runs/port-budgets.rst, Flow run 29). Both levels signed off:

- ``SIGNOFF PASS tpa_bank: 27 passed``: setup +16.1 ps, hold +5.2 ps at FF, worst slew 75.4 ps
  against its outputs' 80 ps, 8.99 mW.
- ``SIGNOFF PASS jadraque_tpa: 28 passed``: setup +39.4 ps, hold +6.8 ps at FF, worst slew
  312.8 ps against 320 ps, 94.4 mW.

Flat timing (+16.1 ps setup at SS, +5.2 ps hold at FF), scan shift, four-state, layout metrics
and request to data passed. Three own checks failed:

- ``make budgets``: 8 items at SS, 5 at FF. The partition's share of the return crossing
  (``rt_*``) was over its 240 ps by 9.6 to 26.5 ps on all eight partitions, and its share of the
  ``fr_*`` hold under its -50 ps by 1.6 to 5.7 ps on five.
- ``make handoff-check``: 760 of 761 arcs within 2%; the ``scan_en`` setup arc 23.9 ps (2.4%)
  under the flat path.
- ``make insertion-delay``: one top flop 50.8 ps early against the partitions' mean, window
  50 ps.

Flow run 30
~~~~~~~~~~~

``make -j2 -k signoff`` in a fresh clone of e4e5148 with an empty ``build/``, 14:30 to 18:08
(runs/port-budgets.rst, Flow run 30):

- ``SIGNOFF PASS tpa_bank: 27 passed``: setup +15.0 ps, hold +5.1 ps at FF, worst slew 74.1 ps
  against its outputs' 80 ps (ECO stage log), 8.99 mW.
- ``SIGNOFF PASS jadraque_tpa: 28 passed``: setup +11.1 ps, hold +8.1 ps at FF, worst slew
  313.8 ps against 320 ps (ECO stage log), 94.9 mW; 10,411 hold buffers at global route, which
  took 67.4 minutes.
- Own checks passed: flat timing (+15.0 ps setup at SS, +5.4 ps hold at FF), insertion delay
  (top early -29.1 ps, late +31.9 ps at SS), scan shift, four-state, layout metrics, request to
  data, and the hand-off check (761 of 761 arcs within 2%).
- Failed: ``make budgets``, 1 item at SS, as above.

Flow run 31
~~~~~~~~~~~

Run 30 repeated in a fresh clone of 2742119 (the flow and constraints of e4e5148) on a new
machine, 19:05 to 23:10, 4 h 5 min: every figure of run 30 came out the same
(runs/port-budgets.rst, Flow run 31).
