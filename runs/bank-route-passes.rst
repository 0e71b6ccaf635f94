Partition routing to convergence
================================

Run 11 bounded the partition's detailed routing to four passes, which left 35 violations and, in
``signoff``'s routing and LVS checks, 25 markers and 7 shorts on M2 and M3 (partition sign-off
run 2, OPEN).

A plain ``detailed_route`` on the routed database does not continue from its wires: it assigns
tracks again and routes from the guides. Run on run 11's database with four threads, its first
pass had reached 80% in 30 minutes with 384 violations, and was stopped.

Run 14 routed the partition again from run 11's global-route database (the same file, checked by
MD5) with up to nine passes on 8 threads. Its first four passes gave exactly the violation counts
of run 11, and the later ones closed the rest:

.. list-table:: Violations after each detailed-routing pass (``flow/tpa_bank/setup.tcl``: ``route_iterations 8``)
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 10,859
     - 1,848
     - 1,376
     - 35
     - 3
     - 3
     - 0

The router stopped at zero after the seventh pass, 1 h 43 min in all. The finish, GDS and views
stages then ran from it. The LEF is byte-identical to run 11's. The Liberty views differ from
run 11's by at most 0.63 ps at SS and 0.30 ps at FF in any table value; run 11's views were
written again from its database for this comparison, and came out identical to those the top
was built on (same MD5 as in the top's stage stamps).

Partition sign-off run 3 failed only because ``signoff/pending`` still held the rows for routing
and LVS, which now pass. With those rows removed, run 4 gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 244 s
   PASS  routing      6 of 6 items passed, 260 s
   PASS  drc          3 of 3 items passed, 519 s
   figures: ... setup_slack_ns=0.004342 hold_slack_ns=0.005774 timed_endpoints=21806 ...
   SIGNOFF PASS tpa_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The routed partition is in ``runs/tpa_bank_routed.png``.
