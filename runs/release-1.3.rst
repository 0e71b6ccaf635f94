Release 1.3: the reset gating, one job register per walker, and slew buffers in the ECO stage
=============================================================================================

Release 1.3 carries the top's RTL repairs made after release 1.2 (runs/reset-and-dispatch.rst)
into the layout. Against release 1.2 it changes:

- **Top RTL.** ``tess_ready`` and every ``triN_valid`` are gated by the synchronized reset, each
  walker has one job register in the distributor (ced9b92), and the round robin's next two
  walkers are registered (cd6cb63). The partition's RTL is unchanged.
- **Top bench.** The runs ``reset_async`` and ``job_stall`` (4838f1b) and ``config_gaps``
  (23391e0), each after an existing run within the same simulation.
- **ECO stage.** Where a pin is still over its slew limit after the Vt exchange, the stage puts
  the net's loads behind one buffer at the centre of the load pins and routes the split nets
  again incrementally (c84115c). The hold buffers of the same script stay off.

The partition's flow, constraints and RTL did not change, and its final netlist is that of
release 1.2 by MD5 (runs/flat-reports.rst).

Release 1.3 is commit 1177f9e, and its build is flow run 36, from an empty ``build/``. The
layout was first made in two runs, 34 and 35, which are recorded below it.

Flow run 36: the clean build of 1177f9e
---------------------------------------

``make -j2 -k signoff`` in a fresh clone of 1177f9e with an empty ``build/``, 13 threads a level,
``signoff`` 1.6d, from 02:35 to 06:56: **4 h 21 min**, exit status 0. CI (``.ci/run`` on 73f82d0)
ran alongside from 02:49 to 03:20. 1177f9e has the RTL, bench, constraints, flow and scripts of
c84115c.

- ``SIGNOFF PASS tpa_bank: 27 passed``: setup +15.0 ps, hold +5.1 ps at FF, 8.99 mW.
- ``SIGNOFF PASS jadraque_tpa: 28 passed``: setup +29.3 ps at SS, hold +2.6 ps at FF, 95.8 mW,
  73,111 cells, die 68,157 um2 (aspect 1.091). The worst slew at a partition input is 299.2 ps
  against 300 ps (``u_bank7/wr_data[77]``), and elsewhere 319.5 ps against 320 ps.
- Mutants: partition 28 of 30 and 18 of 20, top 26 of 30 and 17 of 20, with the seven survivors
  that the specification lists.
- Own checks, all passed: flat timing +15.0 ps setup at SS and +5.4 ps hold at FF (both modes),
  the SRAM read address and enable 40.0 ps against 20 ps; ``make budgets`` at SS and FF on every
  group of all eight partitions; insertion delay; scan shift (partition 5 passed, top 17 passed,
  53,493 flops on 16 chains); four-state; layout metrics (grant loop 17.0% SLVT, step loop
  3.3%); request to data (4 to 7 cycles on every bank, ``FIGURE req_to_data_max_cycles 8``,
  3.239 triangles per cycle); the hand-off check (761 of 761).

The build repeats runs 34 and 35 stage for stage. Leaving out lines of time and memory and the
clone's path, every stage log of both levels up to the top's detailed route equals run 34's (the
partition's synthesis log has one more line in run 34, where ABC read its cached library), and
the top's ECO, finish and GDS logs equal run 35's: the Vt exchange leaves ``u_bank7/wr_data[88]`` and ``u_bank7/wr_row[4]`` over
their limit, and the stage puts two buffers on their nets:

::

    eco: before the repair, worst slew 320.2 ps against 300.0 ps at u_bank7/wr_data[88], setup 24.5 ps, hold 1.4 ps
    eco: 2 pins over their slew limit after it
    eco: 3 loads of net5574 moved behind a buffer at (174.38, 111.85)
    eco: 2 loads of net5709 moved behind a buffer at (174.38, 88.43)
    eco: 2 buffers against slew, 0 against hold, 2 nets to route again

The final netlists of both levels equal run 35's by MD5, and the top's SPEF differs from run
35's in its date line only.

.. list-table:: Stage times, flow run 36 (``scripts/stage_times.py``)
   :header-rows: 1

   * - Stage
     - ``tpa_bank``
     - ``jadraque_tpa``
   * - synthesis
     - 0.7 min
     - 1.2 min
   * - floorplan
     - 0.4 min
     - 1.5 min
   * - global placement
     - 1.5 min
     - 11.0 min
   * - detailed placement
     - 1.3 min
     - 2.2 min
   * - clock tree
     - 2.2 min
     - 7.2 min
   * - global route
     - 6.9 min
     - 69.7 min
   * - detailed route
     - 31.5 min
     - 50.5 min
   * - ECO
     - (in the partition's route and finish)
     - 30.7 min, the incremental detailed route of the two split nets included
   * - finish
     - 0.4 min
     - 0.6 min
   * - GDS
     - 1.1 min
     - 15.6 min
   * - views
     - 2.0 min
     -

The top's floorplan waits for the partition's views, so the top's stages start at 03:25. After
the top's GDS at 06:37, its sign-off and the own checks ran to 06:56, beside the partition's
sign-off, which had run from 03:25.

``make reset-assert`` (73f82d0) on run 36's final databases, at SS with the preset and clear arcs
on, gives the delay from the fall of ``rst_n`` through the synchronizer's clear: 324.4 ps to
``tess_ready`` and 398.9 to 408.6 ps to the ``triN_valid``. ``make reset-assert-bad``, with the
arcs off, fails on every port as it must.

Flow run 34: the clean build of cd6cb63
---------------------------------------

``make -j2 -k signoff`` in a fresh clone of cd6cb63 with an empty ``build/``, 13 threads a level,
``signoff`` 1.6d. It was started at 19:35 and stopped at 20:50, when the machine stopped, during
the top's clock-tree stage. The same command was started again at 21:03 in the same clone and
build. The content stamps kept every finished stage, so the top's clock tree ran again from its
placement (21:04 to 21:16) and every later stage ran once. ``make`` ended at 00:35 with Error 2.

- ``SIGNOFF PASS tpa_bank: 27 passed``: setup +15.0 ps, hold +5.1 ps, as in run 32.
- ``SIGNOFF FAIL jadraque_tpa (not signed off): 27 passed; failed: electrical``. Setup +29.3 ps
  at SS, hold +2.3 ps at FF, 95.8 mW. The dispatch path of run 33 is gone from the worst paths.
- Two partition inputs exceed the view's input slew limit in both modes:

  ::

      fail slew/func/SS: 2 pins over; worst u_bank7/wr_data[88] 0.3103 ns (at most 0.3),
        u_bank7/wr_row[4] 0.3067 ns (at most 0.3)

- Own checks: flat timing, ``make budgets`` at SS and FF, insertion delay, scan shift, four-state,
  layout metrics, request to data and the hand-off check (761 of 761) pass.

.. list-table:: The top's stages, flow run 33 (ced9b92) against flow run 34 (cd6cb63)
   :header-rows: 1

   * - Stage
     - Run 33
     - Run 34
   * - Detailed placement, setup (ideal clocks)
     - -1.5 ps, on the dispatch path
     - +27.3 ps
   * - Clock tree, setup and hold
     - -1.8 and -0.6 ps
     - +5.9 and -1.5 ps
   * - Global route, setup and hold
     - -9.9 and +4.4 ps
     - +33.1 and +1.6 ps
   * - ECO stage, setup and hold (extracted)
     - -5.0 and +7.7 ps
     - +24.5 and +1.4 ps
   * - Sign-off, setup and hold
     - -5.0 and +7.7 ps
     - +29.3 and +2.3 ps

Both nets over the limit are write buses that the distributor drives down the column of banks 5
to 7. Each driver is an SLVT ``BUFx5`` near bank 5 with about 150 um of wire to bank 7, so the
slew rises from about 100 ps at the driver to 310 ps at the far pin, and the ECO stage's Vt
exchange had nothing left to exchange:

::

    eco: before the repair, worst slew 320.2 ps against 300.0 ps at u_bank7/wr_data[88], setup 24.5 ps, hold 1.4 ps
    eco: 2 drivers exchanged for a faster Vt against slew, 0 given back for hold
    eco: 2 pins over their slew limit after it

Why the global-route repair, with its 25% slew margin, left these two nets is not taken apart.

Flow run 35: the ECO stage with slew buffers
--------------------------------------------

c84115c makes the ECO stage place a buffer on each net that is still over its slew limit after
the Vt exchange, at the centre of its load pins, and route the split nets again. Its first trial
placed the buffer at the centre of the load cells, which for a partition lies 48 um inside it,
and was stopped before legalisation; the commit takes the pin positions.

Run 35 is ``make -j2 -k signoff`` at c84115c in a fresh clone whose ``build/`` is a copy of run
34's. The ECO script is an input of both levels' ECO stages, so both ran again. The partition's
found no pin over its limit, added nothing, and wrote the database that it wrote before, so no
later partition stage and no top stage before the ECO ran again. The top's ECO stage then gave:

::

    eco: 3 loads of net5574 moved behind a buffer at (174.38, 111.85)
    eco: 2 loads of net5709 moved behind a buffer at (174.38, 88.43)
    eco: 2 buffers against slew, 0 against hold, 2 nets to route again
    eco: 4 new or split nets and 539 neighbouring nets keep their guides for the detailed route

The incremental detailed route ended at 0 violations after three passes (98, 1 and 0 markers).

The top's ECO stage ran from 23:50 to 00:38, the top's finish and GDS followed, and ``make``
ended at 01:24 with exit status 0, after sign-off of both levels and every own check.

- ``SIGNOFF PASS tpa_bank: 27 passed``: setup +15.0 ps, hold +5.1 ps, 8.99 mW, as in runs 32 to
  34.
- ``SIGNOFF PASS jadraque_tpa: 28 passed``: setup +29.3 ps at SS, hold +2.6 ps at FF, 95.8 mW.
  The worst slew at a partition input is now 299.2 ps against 300 ps (``u_bank7/wr_data[77]``, a
  net that was under its limit in run 34 too), and elsewhere 319.5 ps against 320 ps.
- Mutants: partition 28 of 30 and 18 of 20, top 26 of 30 and 17 of 20, with the seven survivors
  that the specification lists. ``config_gaps`` catches the round robin's candidate mutant.
- Own checks: flat timing +15.0 ps setup at SS and +5.4 ps hold at FF, the SRAM read address and
  enable 40.0 ps against 20 ps; ``make budgets`` passes at SS and FF on every group of all eight
  partitions; insertion delay, scan shift (partition 5 passed, top 17 passed, 53,493 flops on 16
  chains), four-state, layout metrics, request to data (4 to 7 cycles on every bank,
  ``FIGURE req_to_data_max_cycles 8``, 3.239 triangles per cycle) and the hand-off check (761 of
  761) pass.

.. list-table:: The top, release 1.2 (flow run 32) against release 1.3 (flow run 36)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Workload run, committed draw
     - 2.880 triangles per cycle
     - 3.239
   * - Top cells, synthesized and placed
     - 57,656 and 71,669
     - 58,954 and 73,111
   * - Hold cells in the final netlist
     - 11,426
     - 11,887
   * - Cell area
     - 10,262.6 um2
     - 10,445.2 um2
   * - Die
     - 271.2 x 250.0 um, 67,806 um2
     - 272.6 x 250.0 um, 68,157 um2
   * - Sign-off setup at SS and hold at FF
     - +32.8 and +10.5 ps
     - +29.3 and +2.6 ps
   * - Power, top bench workload
     - 95.0 mW
     - 95.8 mW
   * - Static IR drop
     - 1.06% (7.45 mV)
     - 1.16% (8.13 mV)
   * - DRC markers, all of rules that stock blocks break too
     - 79,917 in 17 rules
     - 80,709 in 16 rules

The top's worst hold path, from ``tri1_ready`` into ``u_walker1``'s skid register, keeps only
2.6 ps at FF. The global route of runs 34 and 36 left hold at +1.6 ps after its repair, whose 20 ps margin
it did not reach, and the ECO stage adds no hold cell.

Not run or not checked
----------------------

- The cause of the two slew misses at global route (runs 34 and 36) is not taken apart; the ECO
  stage's slew buffers mend them after routing.
- ``make reset-assert`` was run from 73f82d0's script on run 36's databases, not by ``make
  signoff``, which does not run it.
