Top ECO without the router's patches lost (run 17)
==================================================

Top sign-off run 3, on the top that flow run 16 rebuilt from a clean checkout, failed routing and
DRC on thousands of markers, although the detailed router had ended at zero violations:

.. code-block:: text

   OPEN  routing      5 of 18 items passed, 1639 s
           fail rules/Corner_Spacing/M3: 4939 in build/signoff/jadraque_tpa/routing/violations.txt: ...
           fail rules/Min_Area/M2: 10781 in build/signoff/jadraque_tpa/routing/violations.txt: ...
   OPEN  drc          2 of 7 items passed, 2377 s
           fail rule/V1.M2.EN.2: 27722 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 2884 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Corner spacing, minimum area and via enclosure are what the router mends with patches, small
rectangles beside its wires. The DEF of the routed database has 100,867 of them (``RECT`` in the
``NETS`` section), the final DEF none. The ECO stage had extracted parasitics on the routed
database and then saved that database, and extraction drops the patches. The finish stage already
writes its database and DEF before it extracts, for the same reason, and flow run 13, which had no
ECO stage, kept them.

Fix
---

- The ECO stage's extraction runs in a session of its own (``flow/stages/eco_extract.tcl``) and
  writes the SPEF that the ECO session reads, so the database that the ECO saves has never been
  extracted.
- A flop that drives a slew miss may now take its SLVT twin. Flops had been left out of every
  exchange, and the six pins left over in run 16 were all on flop-driven scan nets.
- The give-back for hold collects its cells before it exchanges any, since OpenSTA's path objects
  do not survive an exchange.

Run 17 repeated the ECO, finish and GDS stages on run 16's routed database, with the flow of
commit ae60b3f, whose ECO script rewords one comment of the script that ran.

.. code-block:: text

   stage 5_2_eco_routed  setup_wns_ps 15.3  hold_wns_ps -2.0
   eco: 16 pins over their slew limit before the repair
   eco: 14 drivers exchanged for a faster Vt against slew, 0 given back for hold
   eco: 3 pins over their slew limit after it
   eco: 0 cells exchanged for a faster Vt against setup

The final DEF now has all 100,867 patches.

Results
-------

Top sign-off run 4 on this database passed routing (0 router violations), LVS and DRC (no marker
outside the 18 classes that stock blocks break too), where run 3 had failed all three. It failed
only on rows of ``signoff/pending`` that no longer fail (``lvs``, ``drc``) and on ``levels``: the
build it ran in had no partition sign-off run of its own, so the partitions' power was also left
out (22.0 mW for the block). The partition's run 7 in the same build (``SIGNOFF PASS``, 27 passed) and top run 5 followed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1201 s
   PASS  lvs          7 of 7 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 2742 s
   figures: ... power_mw=92.976 period_ns=1 setup_slack_ns=0.015272 hold_slack_ns=-0.019297 ...
   SIGNOFF OPEN jadraque_tpa (not signed off): 26 passed; open: size, slack, electrical

Static IR drop is 1.05% (7.35 mV) and the block draws 93.0 mW on the bench workload.

.. list-table:: Top sign-off before and after the ECO change
   :header-rows: 1

   * - Check
     - Run 3 (flow run 16)
     - Run 5 (flow run 17)
   * - routing, signoff's router check
     - 20,803 markers
     - 0
   * - DRC outside the stock classes
     - 31,209 markers
     - 0
   * - LVS, GDS against the database
     - 6 M2 pieces missing
     - pass
   * - slew over 320 ps at SS
     - 6 pins, worst 386.8 ps
     - 3 pins, worst 338.2 ps
   * - setup at SS
     - +15.3 ps
     - +15.3 ps
   * - hold at SS
     - -19.3 ps
     - -19.3 ps
   * - verdict
     - ``SIGNOFF FAIL``
     - ``SIGNOFF OPEN``, 26 passed

Hold on the scan inputs
-----------------------

Both runs miss hold on two scan-input endpoints, worst at SS by 19.3 ps, from ``scan_in[5]``
through its port buffer to the first flop of a chain in ``u_walker1``. The flow saw -2.0 ps on the
same path. The ports' delays count from a reference flop that the SDC's ``at_mean_arrival`` picks
when the SDC is read. The clock-tree stage reads the SDC again after the tree is propagated, but
every later stage reads it before ``set_propagated_clock``, so it saw ideal clocks and
picked ``u_walker3/u_step/inner_reuse[13]_reg`` (366.7 ps at SS), where sign-off picks a flop at
349.4 ps. Hold repair at global route therefore saw 17 ps more slack on every port path than
sign-off does. No Vt exchange adds 19 ps to a path whose only cell is the port buffer, and the
kit's RVT logic cells are not among the flow's libraries, so the ECO stage cannot mend it; a trial
that gave the capturing flop its SLVT twin did not improve the endpoint and was taken back. The
fix is for the stages after the tree to read the SDC again once the clocks are propagated. It
changes an input of every stage, so it needs a rebuild, which did not fit beside these runs.

What was not run
----------------

The top was not routed again, so the router's counts and the placement are run 16's.
