The reset at the ports and the job registers: RTL change after release 1.2
==========================================================================

Two faults at the block's ports were found after release 1.2, both in the top's RTL. This record
gives their cause and repair, the runs that show them, and flow run 33, the clean build of the
repaired RTL, whose top misses setup by 5.0 ps on a path that the repair made. That path is
mended in the RTL at cd6cb63, which release 1.3 lays out.

Cause and repair
----------------

**tess_ready and triN_valid after rst_n falls.** Both were cleared only by the synchronous reset,
so they stayed high from the assertion of ``rst_n`` to the next rising edge of ``clk``, and a
handshake completed at that edge while the logic behind the port was already in reset. Both are
now gated by the synchronized reset, which asserts with the pin (ced9b92). ``rst_n`` must also
stay low across at least one rising edge, since the banks' reset registers take the reset only at
clock edges. That is a stated limit of the interface, not a repair.

**A full walker held back the other walkers' jobs.** The distributor kept one two-entry job queue
for all walkers, which popped only at its head. A job for a walker whose own queue was full
therefore held back every later job, and the decode kept taking beats while the head was blocked.
Each walker now has one job register in the distributor, and a beat whose job would go to an
occupied register is held in the input register (ced9b92). With one walker enabled, the interior
job of a beat waits in the register of its stitch job and is rebuilt from it once that is taken.

The top bench has a run for each fault (4838f1b), written from the interface specification and
seen to fail on the RTL before the repair. The sign-off tool takes twelve runs at most, so each
follows an existing run after a reset (``+test=reset +then=reset_async``, ``+test=backpressure
+then=job_stall``).

.. list-table:: RTL before and after the repair (Verilator, the committed case vectors)
   :header-rows: 1

   * - Figure
     - fefe145 (RTL of 443e57a)
     - ced9b92
   * - ``reset_async``
     - fails: ``just after rst_n fell: tess_ready 1, triangle valid 0001, all must be low``;
       ``transfer on tess tri0 at rising edge 1 with rst_n low``
     - passes, ``tess_ready`` high 3 edges after ``rst_n`` rose
   * - ``job_stall``
     - fails: ``walker 1 job 9 (beat 78) has 0 of 24 triangles 1000 cycles after the input
       stopped``, and walkers 2 and 3 alike
     - passes, 102 beats accepted (the bound is 102)
   * - Workload run, committed draw
     - 66,881 triangles in 23,223 cycles, 2.880 per cycle
     - 20,646 cycles, 3.239 per cycle
   * - ``make workload-draws``, 100 other draws
     - 2.859 to 2.890, mean 2.875
     - 3.216 to 3.249, mean 3.235
   * - ``FIGURE req_to_data_max_cycles``
     - 8
     - 8
   * - Top cells after synthesis
     - 57,656
     - 58,812
   * - Top mutants (``signoff run --only ...,mutants``)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20, the same seven survivors

The sustained figure rose because the shared queue had also stalled the input in normal traffic,
whenever a long job kept one walker's queue full.

Flow run 33
-----------

``make -j2 -k signoff`` in a fresh clone of ced9b92 with an empty ``build/``, 13 threads a level,
``signoff`` 1.6d, from 15:18 to 19:45 (the top's sign-off ran alongside the start of run 34).
``make`` exits with Error 2.

- ``SIGNOFF PASS tpa_bank: 27 passed``: setup +15.0 ps, hold +5.1 ps, 8.99 mW, as in run 32. The
  partition's inputs did not change.
- ``SIGNOFF FAIL jadraque_tpa: 27 passed; failed: slack``. Setup at SS -5.0 ps, three of 24,347
  endpoints, -9.9 ps in all. Hold +7.7 ps at FF. 95.7 mW. Every other check passed, DRC, LVS,
  routing, mutants and gate-level simulation included.
- Own checks: ``make flat-timing`` fails on the same path (-5.0 ps setup at SS, hold +5.4 ps at
  FF). ``make budgets`` passes at SS and FF on every group of all eight partitions. Insertion
  delay, scan shift (partition 5 passed, top 17 passed), four-state, layout metrics (step loop
  SLVT share 2.1%, grant loop 17.0%), request to data (4 to 7 cycles on every bank) and the
  hand-off check (761 of 761) pass.

The failing path starts at ``last_walker[0]`` in the dispatch, runs through the round robin's
``next_enabled`` twice (for the second walker), the job-register room check, the beat decode and
the push, and ends at a job register's clock-gate enable, 30 cells deep and all SLVT. The
global-route estimate was -9.9 ps, and the ECO stage's Vt exchange had no cell left to exchange:

::

    eco: before the repair, worst slew 300.2 ps against 320.0 ps at u_walker1/u_step/_2601_/A, setup -5.0 ps, hold 7.7 ps
    eco: round 1, 5 paths under the margin, 0 cells exchanged, 0 given back for hold, setup -5.0 ps, hold 7.7 ps
    fail setup/func/SS: -0.004963 ns (at least 0), u_distributor/u_dispatch/last_walker[0]_reg/QN
      to u_distributor/u_dispatch/clock_gate_2/ENA; 3 of 24347 endpoints miss, by 0.009944 ns in all

An exchange of ``last_walker[0]_reg`` for its SLVT twin on run 33's ECO database was tried in a
scratch session. ``replace_cell`` left the flop as it was, and the slack stayed at -5.0 ps. The
cause was not taken further.

The tri valid outputs' worst setup path now starts at the reset synchronizer and passes the new
gate (flat +89.2 ps at SS against +229.9 ps in run 32). The assertion path from ``rst_n`` through
the synchronizer's asynchronous clear to ``tess_ready`` takes 227.9 ps at SS on run 33's wires,
read with OpenSTA's preset and clear arcs switched on, which sign-off leaves off. An assertion of
``rst_n`` closer than that to a rising edge can therefore still see a transfer at that edge. The
bench asserts it 250 ps before the edge, in zero-delay simulation.

The repair at cd6cb63
---------------------

``first_walker`` and ``second_walker`` are now registers, loaded each cycle with the walkers that
follow the next ``last_walker`` under the next enable set. The candidates for no push, one push
and two pushes are formed ahead of the push, so the room check and the clock-gate enables start
from flops. Two assertions hold the registers equal to the round robin of ``last_walker`` and
``walker_enable``. Every bench run passes with the same cycle counts (workload 20,646 cycles). The top's mutant
check (``signoff run --only lock,design,bench,coverage,mutants``) passes with 26 of 30 and 16 of
20: beside the seven survivors of ced9b92 it leaves bit 0 of ``previous + 2`` stuck at 0 in the
no-push candidate of the first walker, which only enables with a disabled walker between two
enabled ones can reach, and no run sends them.

The ``config_gaps`` run (23391e0) sends such enables and catches that mutant, so the top's
mutant check is back at 26 of 30 and 17 of 20. The layout of cd6cb63 closes setup at +29.3 ps
(flow run 34), and release 1.3 signs it off (runs/release-1.3.rst).
