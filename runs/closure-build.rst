Closure build (flow runs 20 and 21)
===================================

Flow run 20 is ``make -j2 -k signoff`` in a fresh clone of commit 4932c96 with an empty
``build/``, on 15 cores, started at 04:38. It carries five changes against run 16, each aimed at
one class of miss:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Change
   * - Port hold (top)
     - ``load_stage`` sets the wire parasitics before the SDC, and every stage after the clock
       tree reads the SDC again once its wires are estimated or annotated, so that
       ``at_mean_arrival`` picks its reference register on the wires that repair works on
   * - Slew (top)
     - a scan hop longer than 60 um gets BUFx2 repeaters where the chains are stitched (the bound is
       derived in ``flow/common/scan.tcl`` from the 320 ps limit)
   * - SRAM margin (partition)
     - the partition's stages time the SRAM inputs with 50 ps of setup uncertainty at the SRAM
       clock pins in place of 30 ps, so that repair works to the 20 ps margin; views and sign-off
       read the SDC alone
   * - Router time (both)
     - the clock tree's double-spacing rule is kept on M4 and above only, where the tree is routed
   * - Setup after hold repair (both)
     - the global-route stage repairs setup once more after its hold buffers and legalization,
       and the partition aims 5 ps above zero there

Two earlier starts of the same build were stopped. The first crashed in the partition's
global-route stage on a stale path object of the new port report (fixed in 5a1ea48). The second
reached the partition's global route at -7.9 ps setup, after its repair had stood at +0.2 ps
before the hold buffers. It was stopped to add the second setup round (4932c96).

Partition (run 20)
------------------

.. list-table:: Partition stages, 13 threads (``scripts/stage_times.py``)
   :header-rows: 1

   * - Stage
     - Time
     - Run 16, 8 threads
   * - synthesis to clock tree
     - 17 min
     - 13 min
   * - global route, with two setup rounds
     - 11 min
     - 9 min
   * - detailed route
     - 74 min (7 passes: 10,369, 1,582, 1,290, 41, 6, 6, 0)
     - 112 min (7 passes: 10,859, 1,848, 1,376, 35, 3, 3, 0)
   * - finish, GDS and views
     - 3 min
     - 4 min

The router's first pass is dominated by M2: 2,889 end-of-line keep-out, 1,505 recheck and 874
short markers of 10,369, where the scan flops' pins crowd at 69.7% utilization. The clock rules'
change moved the first pass only from 10,859 to 10,369 markers in the partition; most of the
time gained came from the five extra threads.

The global-route stage's port report shows the reference register moving by less than 3 ps in
the partition, whose tree is small (``build/tpa_bank/reports/5_1_global_route_ports.rpt``):

.. code-block:: text

   loaded: scan_in in min ff 8.1 ps scan_in[0] to g_queue[2].u_queue/entry_data[1][16]_reg/SI
   wires:  scan_in in min ff 7.8 ps scan_in[0] to g_queue[2].u_queue/entry_data[1][16]_reg/SI
   loaded: rt in min ff 4.5 ps rt_turn[0] to rt_turn_q[0]_reg/D
   wires:  rt in min ff 4.2 ps rt_turn[0] to rt_turn_q[0]_reg/D

Partition sign-off run 8 (in the build) gave ``SIGNOFF FAIL`` with 25 checks passed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 108 s
           fail slew/func/SS: 3 pins over; worst g_queue[0].u_queue/place2054/A 0.3307 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst g_queue[0].u_queue/_2506_/A2 0.3277 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 110 s
           fail setup/func/SS: -0.003553 ns (at least 0), rq_row_q[14]_reg/QN to u_rows/count[0][90]_reg/D;
                10 of 10756 endpoints miss, by 0.01487 ns in all
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=5612 ... setup_slack_ns=-0.003553 hold_slack_ns=0.005517

Setup on the grant loop fell 3.6 ps short. The FF slew misses are on one net: placement's repair
buffer ``g_queue[0].u_queue/place1976`` (BUFx10, SLVT) drives 55 queue select pins spread over
32 x 27 um, and its farthest pins see 165 ps of wire delay and 326 ps of slew at FF, with 17 ps
at the buffer's output. No Vt exchange mends a wire, so the partition's repair now splits every
net above 32 loads (facadc2). On the same routed database the ECO stage, now run at both levels,
exchanged 403 cells on 101 paths for their faster twins (setup +10.7 ps, hold +5.2 ps, SLVT 5.2%)
and 2 slew drivers, and 9 pins stayed over the slew limit.

SRAM read address
~~~~~~~~~~~~~~~~~

The partition's own timing of its routed database with the SDC alone and its extraction, at SS
(``set_case_analysis 0 scan_en``, the flat run's setting of the partition's ports left out):

.. list-table::
   :header-rows: 1

   * - SRAM input
     - Run 16 (flat 17.6 ps)
     - Run 20
   * - ``u_sram_a/raddr_in``
     - 17.1 ps, from ``rq_row_q[2]_reg``
     - 26.5 ps, from ``rq_row_q[0]_reg``
   * - ``u_sram_b/raddr_in``
     - 30.6 ps
     - 34.8 ps
   * - write inputs
     - 474 ps
     - 362 ps

The worst read address path starts at the request register and runs through the row select
into ``raddr_in[6]``. The flat run, which needs the top's final database, did not run in this
build.

Area
~~~~

``make area-shares`` splits utilization by what put the cells in. On run 20's partition, from
floorplan to the final database, in points of utilization:

.. list-table::
   :header-rows: 1

   * - Share
     - Floorplan
     - Final
   * - synthesized logic (growth is repair's sizing)
     - 52.2
     - 54.6
   * - scan flops (SDFH over the DFFHQN that synthesis chose)
     - 0
     - 7.9
   * - clock tree
     - 0
     - 1.6
   * - repair buffers (placement, global route)
     - 0
     - 3.9
   * - hold buffers (219 at the clock tree, 364 at global route)
     - 0
     - 1.2
   * - port buffers
     - 0
     - 0.5
   * - scan repeaters (42)
     - 0
     - 0.1

The scan flops are the largest share of the 17.5 points that the partition grows by.

Partition (run 21)
------------------

``make signoff-bank`` in a fresh clone of facadc2 with an empty ``build/``, started at 06:36
beside the top's stages of run 20, with the same 13 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to clock tree
     - 8 min
   * - global route
     - 11 min
   * - detailed route
     - 58 min (5 passes: 10,345, 1,656, 1,343, 11, 0)
   * - ECO, finish and GDS
     - 5 min

Repair split the nets above 32 loads, the ECO stage found no pin over its slew limit and
exchanged 15 cells on the one path under its 10 ps margin. Partition sign-off run 9 gives
``SIGNOFF PASS``:

.. code-block:: text

   figures: ... die_area_um2=5612 ... cell_area_um2=3353.7 ... power_mw=8.8787 period_ns=1
            setup_slack_ns=0.013364 hold_slack_ns=0.007775 timed_endpoints=21806 ...
   SIGNOFF PASS tpa_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

On run 21 the SRAM read address has 52.9 ps at ``u_sram_a`` and 56.4 ps at ``u_sram_b`` by the
partition's own timing above (SDC alone, extracted, SS). Utilization is 68.7% (run 20 69.7%, run
16 69.5%): synthesized logic 55.1 points, scan flops 7.9, repair buffers 2.6, clock tree 1.4,
hold buffers 1.1 (214 at the clock tree, 333 at global route), port buffers 0.5, scan repeaters
(46) 0.1.

Top (run 20)
------------

The top's stages ran on run 20's partition views, beside partition run 21, and from 07:10 at a
lower priority than it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold
   * - floorplan, placement (79 scan repeaters)
     - 18 min
     - +33.1 ps
     - -1.4 ps
   * - clock tree (1,170 hold buffers)
     - 9 min
     - +6.1 ps
     - +1.0 ps
   * - global route (1,337 hold buffers)
     - 20 min
     - +40.0 ps
     - +10.0 ps

At global route the reference register chosen on the wires lies about 5 ps later than the one
chosen when the stage was loaded, and every input port's hold falls by that much before repair
(``build/jadraque_tpa/reports/5_1_global_route_ports.rpt``):

.. code-block:: text

   loaded: ports of core_clk timed against u_walker3/u_rob/rows[0][109]_reg/CLK
   loaded: scan_in in min ff 6.3 ps scan_in[8] to u_walker0/u_rob/rows[1][29]_reg/SI
   loaded: tess in min ff 4.4 ps tess_data[56] to u_distributor/u_input/beat_data[56]_reg/D
   loaded: tri in min ff 9.2 ps tri0_ready to u_walker0/u_skid/out_valid_reg/D
   wires: ports of core_clk timed against u_walker2/u_skid/spare1[189]_reg/CLK
   wires: scan_in in min ff 1.1 ps scan_in[8] to u_walker0/u_rob/rows[1][29]_reg/SI
   wires: tess in min ff -0.8 ps tess_data[56] to u_distributor/u_input/beat_data[56]_reg/D
   wires: tri in min ff 4.0 ps tri0_ready to u_walker0/u_skid/out_valid_reg/D

Hold repair then worked on the second set of figures, where run 16 had worked on the first.
Whether sign-off's hold at the ports now passes is not known: the top was not routed to the end.

The router's first pass took 53 minutes and left 24,163 violations (run 16: 24,900). Taking the
tree's rule off M1 to M3 therefore did not change the first pass. As in the partition, M2
dominates: 8,823 end-of-line keep-out, 2,822 recheck and 1,958 short markers, then M3 with 1,907
recheck and 1,065 shorts.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1420      0    306      0    169      0     38      0      3      0      0
   Metal Spacing       45    566      0    319      0    384      0    321      0     76      0      3
   Recheck              8   2822      0   1907      0    582      0    118      0     16      0      2
   Short                0   1958     91   1065     10    209     49    250      4      9      6     30
   eolKeepOut           0   8823      0    983      0    651      0    142      0     39      0      0

What did not run
----------------

The top's detailed routing was still in its second pass when the build was stopped, so the top's
ECO, finish, GDS and sign-off, and the flat timing, insertion delay, budgets, top scan shift,
layout metrics and hand-off check did not run on this build. The five-hour target for a whole
``make signoff`` was not met. On run 20's figures the partition takes about 1 h 45 min and the
top about 5 h (placement to global route 47 min, routing about 2.5 h on the run 16 figures, ECO
to GDS about 40 min, sign-off 40 min). The marker locations of the first pass were not written
(the router's report is written only at its end), so the cause of the M2 markers is not yet tied
to the SRAM pins, the partition pins, the grid or the band.

Router layers (flow run 22)
---------------------------

Flow run 22 is ``make -j2 -k signoff`` in a fresh clone of 5db3135 with an empty ``build/``, 13
threads a level. Global route now takes 0.5 of M2's capacity, 0.35 of M3's and 0.15 of M4 and
above, in place of a flat 0.25, so that M2 is left to pin access. The router writes its markers
after every pass.

.. list-table:: Partition detailed routing, 13 threads
   :header-rows: 1

   * - Run
     - Passes (violations)
     - Time
   * - 21 (flat 0.25)
     - 10,345, 1,656, 1,343, 11, 0
     - 58 min
   * - 22
     - 8,986, 1,418, 987, 16, 2, 2, 0
     - about 24 min (5.1, 7.2, 6.5, 4.1, 0.7, 0.2 min and the last pass)

First pass of run 22: M2 end-of-line keep-out 2,283 (run 20: 2,889), recheck 1,580, shorts 484.
Global route ended at +5.8 ps setup and +8.7 ps hold, 68.6% utilization. Partition sign-off in
this build: ``SIGNOFF PASS tpa_bank: 27 passed``, setup +10.4 ps, hold +4.4 ps, 8.86 mW, die
5,612 um2. The top's stages were still running when this record was written; the change is not
yet measured at the top.


Clean build (flow run 23)
-------------------------

Flow run 23 is ``make -j2 -k signoff`` in a fresh clone of c408866 with an empty ``build/``, 13
threads a level, started at 17:29. Its flow is that of run 22 (5db3135). Stage times are from
``scripts/stage_times.py``:

.. list-table:: Flow run 23 by stage
   :header-rows: 1

   * - Level
     - Stage
     - Time
   * - ``tpa_bank``
     - synthesis to clock tree
     - 5.5 min
   * - ``tpa_bank``
     - global route
     - 5.2 min
   * - ``tpa_bank``
     - detailed route (7 passes: 8,986, 1,418, 987, 16, 2, 2, 0)
     - 23.4 min
   * - ``tpa_bank``
     - ECO, finish, GDS and views
     - 3 min
   * - ``jadraque_tpa``
     - synthesis (beside the partition) and floorplan to clock tree
     - 15 min
   * - ``jadraque_tpa``
     - global route
     - 9.8 min
   * - ``jadraque_tpa``
     - detailed route (8 passes: 21,062, 2,764, 2,098, 84, 3, 1, 1, 0)
     - 42.7 min
   * - ``jadraque_tpa``
     - ECO and finish
     - 6 min
   * - ``jadraque_tpa``
     - GDS
     - 10.8 min
   * - both
     - top sign-off (beside the own checks), from 19:33
     - 29 min

The top's GDS was written at 19:32, 2 h 3 min after the start, and ``make`` ended at about
20:02, 2 h 33 min after it (the partition's sign-off and the own checks ran beside the top's
stages). Run 20 had needed 53 minutes for the top router's first pass alone; the layer
adjustments of run 22 bring the whole top detailed routing to 43 minutes.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS tpa_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL jadraque_tpa (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's two failures say only that its pending rows were stale::

    FAIL  electrical   13 of 14 items passed, 281 s
            fail pending/*: nothing fails under the pending row jadraque_tpa:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 283 s
            fail pending/*: nothing fails under the pending row jadraque_tpa:slack: remove the row

Commit a2a9e38 removes both rows. ``signoff run signoff/jadraque_tpa.toml --only
slack,electrical`` on run 23's databases with that commit's ``signoff/pending`` then gives
``PASS electrical 13 of 13`` and ``PASS slack 36 of 36``. Run 24 is the clean build of a2a9e38.

The project's own checks on run 23: four-state (passed, and the run without a reset failed as it
must), request to data (4 to 7 cycles on every bank, 2.880 triangles per cycle), layout metrics
(every item passed), partition scan shift (5 passed, 0 failed), top scan shift (17 passed, 0
failed), insertion delay (every item passed) and flat timing (every group passed) passed.
``make budgets`` failed on 27 group budgets at SS and 5 at FF (below).

Each class, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run 17, top sign-off run 5 and flat)
     - Run 23
   * - Top hold
     - -19.3 ps at SS, -9.3 ps at FF on ``scan_in[5]``
     - +20.5 ps at SS, +14.5 ps at TT, +1.8 ps at FF, both modes; the worst path is inside
       ``u_walker3/u_step`` (``outer_point[5]_reg`` to ``outer_reuse[5]_reg``), so no scan input
       is below those figures; their own slack was not reported
   * - Top slew
     - 338.2 ps against 320 ps on a scan hop in ``u_walker3``
     - no pin over its limit; worst 319.7 ps at ``u_distributor/u_write/_0596_/Y`` at SS (0.3 ps
       of margin). The ECO stage exchanged 45 drivers for a faster Vt against 47 pins over the
       limit on the routed wires; it added no buffer
   * - Top setup
     - +15.3 ps at SS
     - +20.6 ps at SS
   * - Flat hold
     - -6.4 ps at FF on ``scan_in[5]``
     - +1.8 ps at FF, func and shift
   * - Flat setup
     - +3.6 ps at SS (``u_bank7`` into ``u_walker0``'s clock gate)
     - +10.4 ps at SS (inside ``u_bank0``, ``rq_row_q[2]_reg`` to ``u_rows/count[0][3]_reg``);
       that ``rt_`` path into ``u_walker3``'s clock gate has +21.7 ps
   * - SRAM read address and enable, flat
     - 17.6 ps against 20 ps
     - 52.4 ps (``u_bank2/rq_row_q[2]_reg`` to ``u_sram_a/raddr_in[6]``)
   * - Routing
     - top first pass 24,163 in 53 min, whole route about 2.5 h
     - top first pass 21,062 in 10 min, whole route 43 min, 0 violations
   * - ``make signoff`` time
     - about 7 h by stage (runs 16, 20, 21)
     - 2 h 33 min

At global route the top's port report timed the scan inputs at -0.9 ps at SS and -0.0 ps at FF
against the register chosen on the wires (``u_walker2/u_rob/rows[0][283]_reg``), and at +18.9 ps
against the one chosen at loading, so hold repair worked on the first figure; global route then
ended at +40.5 ps setup and +9.2 ps hold against a 10 ps margin.

.. list-table:: Port hold at FF in run 23: global route's port report before its repair, against flat timing of the final databases (ps)
   :header-rows: 1

   * - Path
     - Global route, register chosen at loading
     - Global route, register chosen on the wires
     - Flat, final
   * - ``scan_in`` into the first flops
     - +9.3 (``scan_in[13]``)
     - -0.0 (``scan_in[13]``)
     - not reported by group; every endpoint of the top is at +1.8 or more in sign-off
   * - ``tess_data`` in
     - +15.4
     - +6.2
     - not reported by group
   * - ``tri*_ready`` in
     - +22.6 (``tri1_ready``)
     - +13.3 (``tri1_ready``)
     - +14.3 (``tri1_ready``)
   * - ``tess_ready`` and ``tri*`` out
     - +40.1
     - +49.4
     - +40.3 (``tess_ready``)

On the one input group that flat timing reports and that global route's repair left alone,
``tri*_ready``, the figure on the wires (+13.3 ps) lies 1.0 ps from the final flat figure, and
the one at loading 8.3 ps above it. The outputs changed with routing and are not comparable in
the same way.

Hold repair and area
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Hold buffers (logs of run 23; ``make area-shares`` for the points)
   :header-rows: 1

   * - Level
     - Clock tree stage
     - Global route stage
     - In the final netlist
     - Points of utilization
   * - ``tpa_bank``
     - 214 at 203 endpoints
     - 321 at 321 endpoints
     - 535
     - 1.12
   * - ``jadraque_tpa``
     - 895 at 959 endpoints
     - 1,586 at 1,650 endpoints
     - 1,784 (setup repair removed the rest)
     - 1.17

The partition grows from 52.15 points of logic at the floorplan to 55.10 routed; scan flops add
7.86 points, repair buffers 2.56, the clock tree 1.42, hold buffers 1.12, port buffers 0.50 and
the scan repeaters 0.07. The top's points are of its core less the partitions: logic 34.17, scan
flops 3.75, repair 1.43, hold 1.17, clock tree 0.84, ports 0.35.

Budgets
~~~~~~~

``make budgets`` splits each flat path at the partition's mean flop clock and compares the two
parts with the partition SDC's input and output delays. Flat slack is positive on every group,
but 27 group budgets miss at SS and 5 at FF. The largest: the top's part of ``u_bank3``'s
``scan_out*`` is 192.8 ps over its 400 ps; the partition's part of every ``rq_*`` group is 42.5
to 80.1 ps over its 300 ps, on the hold buffers at the partition's inputs; the top's part of
``u_bank4``'s ``fr_*`` misses its 0 ps minimum by 23.9 ps at FF. The full tables are in the
integration notes, Budgets; ``signoff/pending`` lists the class.

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-check`` on run 23's final databases (in the same clone, after a2a9e38 was
pulled; the hand-off's inputs are unchanged by it) wrote, for each level, the GDS, the LEF
abstract, Liberty at SS, TT and FF (each in an OpenROAD run of its own), the netlist without
physical cells, SPEF per corner and the ``func`` and ``shift`` SDC; the top's folder also holds
the partition's netlist and SPEF. The GDS check found the partition's 114 cells in the top's GDS
as in its own, at 8 placements. ``make handoff-check`` then gave::

    setup and hold arcs of jadraque_tpa_ss.lib against the flat timing at ss, in ps
    PASS arcs within 2.0% of the flat paths: 761 of 761

Release build (flow run 24)
---------------------------

Flow run 24 is ``make -j2 -k signoff`` in a fresh clone of a2a9e38 with an empty ``build/``, 13
threads a level, from 20:12 to 22:52 (2 h 39 min; the hand-off views and a CI dry run ran beside
it for its first 40 minutes). Its stages gave the same router counts (partition 8,986 to 0 in 7
passes, top 21,062 to 0 in 8) and the same sign-off figures as run 23 (top setup +20.6 ps, hold
+1.8 ps, 92.8 mW). Its verdicts::

    SIGNOFF PASS tpa_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jadraque_tpa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Four-state, request to data (2.880 triangles per cycle), layout metrics, scan shift (partition 5
passed, top 17 passed), insertion delay and flat timing passed; ``make budgets`` failed on the same
27 group budgets at SS and 5 at FF as run 23, so ``make signoff`` ended with an error after every
other check had run. ``runs/signoff.csv`` holds the top's figures of this run.
