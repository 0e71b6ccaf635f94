Partition port budgets: causes of the misses and the release 1.1 build
======================================================================

``make budgets`` on flow run 23 (commit c408866) missed 27 group budgets at SS and 5 at FF, while
flat slack was positive on every group. This record takes the worst flat path of each group that
missed and the same path in the partition's own timing and in the top's own timing, and names
where they part. All three were timed in ``sta`` on run 23's routed databases:

* flat: both levels' final netlists and SPEF, the top's ``func`` SDC (as ``make flat-timing``);
* partition: ``tpa_bank``'s final netlist and SPEF with its ``func`` SDC of run 23;
* top: ``jadraque_tpa``'s final netlist and SPEF with the partition's routed views and the top's
  ``func`` SDC, as sign-off times the top.

Slacks are in ps, setup at SS and hold at FF. The partition's own slack is against the budgets of
run 23 (``rq_*`` 700, ``wr_*`` 600, ``rt_*`` 700 ps and so on).

Side by side
------------

.. list-table:: Worst flat path of each missed group against each level's own timing (run 23)
   :header-rows: 1
   :widths: 16 30 9 9 9 27

   * - Group, miss
     - Flat path
     - Flat
     - Partition's own
     - Top's own
     - Where they part
   * - ``rq_*``, partition's share, -42.5 to -80.1
     - ``u_walker3/u_fetch/rq_valid_reg`` to ``u_bank3/rq_valid_q[3]_reg``
     - +181.5
     - +50.1 (from ``rq_valid[3]``)
     - +285.4
     - The pin's net and its driver: ``u_crossbar/_4272_`` (AND3x1) drives 36.1 fF and
       reaches the pin at a 504.7 ps slew, after 72 ps of wire. The input hold buffer
       ``hold3743`` then takes 155.4 ps, against 83.8 ps in the partition's own timing, whose
       BUFx4 gives 13.3 ps. The top's view has a scalar setup time (-63.7 ps) written at a
       sharp edge, so neither level sees the difference. The split also charged the trunk's
       on-chip variation to the partition: ``u_bank3/clk`` 173.4 ps late and 150.1 ps early.
   * - ``wr_*``, partition's share, -34.0
     - ``u_distributor/u_write/wr_data[65]_reg`` to ``u_bank3/wr_data_q[65]_reg``
     - +235.1
     - +92.0 (from ``wr_data[65]``)
     - +363.4
     - The pin's net and its driver: ``place5281`` (BUFx2) drives 51.6 fF and reaches the pin
       at a 494 ps slew after 161 ps of wire. ``hold3872`` takes 198.2 ps flat against 90.9 ps
       in the partition's own timing. The trunk as for ``rq_*``.
   * - ``rt_valid rt_walker* rt_tag* rt_data*``, top's share -42.6, partition's -31.4
     - ``u_bank7/u_return/rt_valid_reg`` to the enable of ``u_walker3/u_rob/clock_gate_1``
     - +21.7
     - +110.4 (worst ``rt_*``, ``rt_tag[1]``, with a 5 fF load)
     - +20.6
     - The top's part of the return path (4:1 multiplexer, reorder buffer and a clock gate's
       80 ps enable setup) is 742.6 ps on ``u_bank7``, more than the 700 ps budget, and the
       crossing has only 21.7 ps of flat slack. On the partition's side, the net from its
       output buffer to the top's first cell counts with the partition, and the top's nets on
       the partition's outputs are up to 31 fF where the partition's constraints loaded them
       with 5 fF. The trunk's variation was charged to the partition as above.
   * - ``scan_out*``, top's share, -192.8
     - ``u_bank3/g_queue[1].u_queue/entry_row[1][22]_reg`` to the block's port ``scan_out[11]``
     - +145.6
     - +375.1 (worst ``scan_out``, ``scan_out[0]``)
     - (as flat; the path is the top's from the pin on)
     - A group timed in a mode where it carries no data. In ``func`` the path ends at the
       block's own scan port, whose output delay is the block's 400 ps, so the top's part was
       the block's 400 ps and 192.8 ps of wire across the band, against a budget of 400 ps.
   * - ``fr_*``, top's share of hold, -23.9 at FF
     - ``u_bank4/u_rows/free_ptr[7]_reg`` to ``u_distributor/u_free/fr_ptr_q[39]_reg``
     - +16.2
     - +54.5 (worst ``fr_*``, ``fr_live``)
     - +24.0
     - The reference clock: the distributor's register is clocked at 289.1 ps at FF, late in
       the balance window, against the partitions' mean of about 250 ps. With a zero minimum
       delay, the partition may change ``fr_*`` 10 ps after its mean, which leaves the top less
       than the capture's hold. The partition's real output comes 224.7 ps after its clock
       pin, so both levels' own timing passes.
   * - ``scan_out*``, partition's share of hold, -0.5 at FF
     - ``u_bank2/g_queue[1].u_queue/entry_data[0][356]_reg`` through ``scan_out``, the band and
       ``scan_in`` to ``entry_data[0][358]_reg``
     - +86.3
     - +42.1 (worst ``scan_out``)
     - (as flat)
     - The reference clock: the split charged the trunk's variation at FF (16 to 18 ps) to the
       partition. Split with the trunk on the top's side, the partition's part has +17.3 ps.

What changed
------------

Each cause was met where it arose, and the budgets were derived again from the parts above
(specification, Partition port budgets):

* The split in ``scripts/budgets.tcl`` now takes each partition's mean flop clock inside the
  partition, from its clock pin, plus the clock pin's arrival on the other side. The top's own
  timing against the view already charges the trunk's variation to the top (commit 64e2670).
  Its bad case still fails: with ``rq_*`` given the whole cycle, all eight partitions fail
  with "partition over its 0 ps".
* The partition's view states a ``max_transition`` of 300 ps on every input and a
  ``max_capacitance`` of 30 fF on every output. Tried on run 23's placed top, 1,124 partition
  pins were over 320 ps (the worst 656 ps), which no check of either level had seen;
  ``repair_design`` with the limits in the view mended all of them with 656 buffers in 279
  nets.
* The partition's constraints load its outputs with 30 fF, where they had 5 fF.
* The first build with the 30 fF load (started from 64e2670, stopped in the partition's detailed
  routing) showed that the repair inside timing-driven global placement had buffered the net
  of ``fr_ptr[1]``, which also feeds the partition's own logic, and left the cells on a net of
  the port's name. The written netlist then drove ``fr_ptr[1]`` twice, and the scan trace in CI
  stopped on it. The output nets are now left alone during global placement, until
  ``buffer_ports`` gives each output its own buffer (commit 7ff6d79).
* The budgets: ``rq_*`` 600 ps, ``wr_*`` 550 ps, ``fr_*`` 550 ps with a -50 ps minimum,
  ``rt_*`` 760 ps with a -10 ps minimum, ``scan_in`` 450 ps and ``scan_out`` 650 ps in
  ``func``, and the scan ports 4.5 ns in ``shift``.

On run 23's databases, the new split and budgets leave one group missing at SS and one at FF:

* ``rt_*`` at SS: the top's share by 5.9 ps and the partition's by 67.7 ps;
* ``fr_*`` at FF: the partition's share of hold by up to 21.1 ps, which the partition's own
  hold repair now has to add.

Each was then measured on the build below.

Flow run 25: clean build of 7ff6d79
-----------------------------------

``make -j2 -k signoff`` in a fresh clone of 7ff6d79 with an empty ``build/``, 13 threads a level,
from 03:12. The partition was built and signed off; the top was routed and through its ECO stage
when ``make`` was stopped at 05:41, in the top's GDS stage. The command that stopped a second clean
build (of 2a78675, started a minute before, below) matched this run's ``make`` as well. The top
was therefore not signed off in this run. ``make budgets`` was then run in the same clone on the
final databases of both levels, and the top's ECO had already shown two capacitance misses that
sign-off would have failed (below).

.. list-table:: Flow run 25 by stage (``scripts/stage_times.py``)
   :header-rows: 1

   * - Level
     - Stage
     - Time
   * - ``tpa_bank``
     - synthesis to clock tree
     - 7.1 min
   * - ``tpa_bank``
     - global route
     - 6.2 min
   * - ``tpa_bank``
     - detailed route (7 passes: 5,987, 1,038, 851, 15, 5, 5, 0)
     - 40.2 min
   * - ``tpa_bank``
     - finish, GDS and views
     - 1.8 min
   * - ``jadraque_tpa``
     - floorplan to clock tree
     - 19.8 min
   * - ``jadraque_tpa``
     - global route
     - 13.7 min
   * - ``jadraque_tpa``
     - detailed route (7 passes: 14,570, 2,438, 1,887, 39, 1, 1, 0)
     - 46.5 min
   * - ``jadraque_tpa``
     - ECO and finish
     - 6 min

The partition's detailed routing shared the machine with the CI run and the analysis sessions
of this record, and took 40 min against 23 min in run 23.

Partition
^^^^^^^^^

``SIGNOFF PASS tpa_bank: 27 passed``. Setup +11.9 ps at SS, hold +6.8 ps at FF, 8.92 mW,
3,352.5 um2 of cells (run 23: +10.4 ps, +4.4 ps, 8.86 mW, 3,351.9 um2).

Slew and hold before and after the ECO stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From the ECO stage's log (``eco: before the repair`` and ``eco: after the repair``), on the
extracted routed wires. Hold is the worst over the corners, setup at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slew before
     - Pins over, before
     - Worst slew after
     - Setup before, after
     - Hold before, after
   * - ``tpa_bank``
     - 294.7 ps against 320 (``g_queue[1].u_queue/place2463/A``)
     - 0
     - 294.7 ps
     - +3.9, +11.8 ps
     - +6.8, +6.8 ps
   * - ``jadraque_tpa``
     - 326.7 ps against 320 (``u_walker1/u_step/_3712_/A2``)
     - 4 (run 23: 47)
     - 319.7 ps (``u_walker0/u_step/_2796_/A``)
     - -10.2, +13.7 ps
     - +1.1, +1.1 ps

With the repair 10% below the limits at placement, after the clock tree and at global route, the
partition's routed wires landed 25 ps under the slew limit and its ECO stage exchanged no driver
against slew. With 20% on the top, 4 pins were still over on its routed wires (47 in run 23), 2
drivers were exchanged, and the top landed at 319.7 ps again. The top's ECO stage also left two
partition output nets over the views' new 30 fF limit, which exchanging a driver cannot mend:
``u_bank7/rt_data[10]`` at 32.06 fF and ``u_bank0/rt_data[24]`` at 31.31 fF. The routed wires came
out up to 33% above the global route's estimate, so commit 2a78675 sets the top's repair at global
route 35% below both limits.

Budgets
^^^^^^^

``make budgets`` on run 25's final databases: 9 items fail at SS and 7 at FF (run 23: 27 and 5).

.. generated by scripts/budget_compare.py from the CSV files of make budgets

.. list-table:: Least margin of each budget group over the eight partitions, run 23 against run 25 (ps)
   :header-rows: 1

   * - Group
     - Check
     - Budget, run 23
     - Top
     - Partition
     - Budget, run 25
     - Top
     - Partition
   * - ``fr_*``
     - setup
     - 600 / 400
     - +378.2 (bank 7)
     - +6.1 (bank 6)
     - 550 / 450
     - +368.0 (bank 3)
     - +86.7 (bank 6)
   * - ``rq_*``
     - setup
     - 700 / 300
     - +224.4 (bank 3)
     - -80.1 (bank 3)
     - 600 / 400
     - +130.4 (bank 7)
     - +52.2 (bank 3)
   * - ``rst_n``
     - setup
     - 600 / 400
     - +265.4 (bank 4)
     - +14.6 (bank 4)
     - 600 / 400
     - +253.2 (bank 0)
     - +79.2 (bank 4)
   * - ``rt_turn*``
     - setup
     - 600 / 400
     - +184.9 (bank 7)
     - +34.9 (bank 7)
     - 600 / 400
     - +119.7 (bank 7)
     - +82.3 (bank 2)
   * - ``rt_valid rt_walker* rt_tag* rt_data*``
     - setup
     - 700 / 300
     - -42.6 (bank 7)
     - -31.4 (bank 2)
     - 760 / 240
     - +19.6 (bank 3)
     - -39.4 (bank 7)
   * - ``scan_en scan_in*``
     - setup
     - 400 / 600
     - +27.1 (bank 3)
     - +270.1 (bank 3)
     - 450 / 550
     - -65.6 (bank 3)
     - +259.4 (bank 3)
   * - ``scan_out*``
     - setup
     - 400 / 600
     - -192.8 (bank 3)
     - +285.3 (bank 2)
     - 650 / 350
     - +74.0 (bank 3)
     - +64.6 (bank 7)
   * - ``wr_*``
     - setup
     - 600 / 400
     - +236.8 (bank 7)
     - -34.0 (bank 3)
     - 550 / 450
     - +165.1 (bank 3)
     - +91.1 (bank 3)
   * - ``fr_*``
     - hold
     - min 0
     - -23.9 (bank 4)
     - +12.0 (bank 1)
     - min -50
     - +24.3 (bank 4)
     - -25.2 (bank 3)
   * - ``rq_*``
     - hold
     - min 0
     - +37.5 (bank 4)
     - +8.7 (bank 4)
     - min 0
     - +28.5 (bank 4)
     - +19.0 (bank 1)
   * - ``rst_n``
     - hold
     - min 0
     - +70.7 (bank 3)
     - +43.4 (bank 3)
     - min 0
     - +41.3 (bank 7)
     - +53.9 (bank 7)
   * - ``rt_turn*``
     - hold
     - min 0
     - +81.9 (bank 0)
     - +4.1 (bank 4)
     - min 0
     - +41.7 (bank 0)
     - +25.4 (bank 3)
   * - ``rt_valid rt_walker* rt_tag* rt_data*``
     - hold
     - min 0
     - +17.2 (bank 4)
     - +3.5 (bank 3)
     - min -10
     - +23.7 (bank 6)
     - +7.8 (bank 3)
   * - ``scan_en scan_in*``
     - hold
     - min 0
     - +47.0 (bank 0)
     - +22.7 (bank 4)
     - min 0
     - +32.8 (bank 1)
     - +21.6 (bank 0)
   * - ``scan_out*``
     - hold
     - min 0
     - +48.6 (bank 4)
     - -0.5 (bank 2)
     - min 0
     - +36.5 (bank 4)
     - +20.6 (bank 1)
   * - ``wr_*``
     - hold
     - min 0
     - +41.3 (bank 1)
     - +1.5 (bank 0)
     - min 0
     - +6.2 (bank 0)
     - +19.6 (bank 0)

3 groups miss in run 25.

Three groups still miss:

* ``rt_*`` at SS, on the partition's side, by 8.7 to 39.4 ps on all eight partitions. The
  top's side now holds with at least 19.6 ps, and the crossing's worst flat slack went from 21.7
  to 58.7 ps. In the partition's own timing the return outputs pass with 12.0 ps: the output buffer
  (``output3422``, BUFx2) drives the 30 fF in 86 ps at a 164 ps slew. In flat timing the net
  from the pin to the top's first cell is added, at that slew.
* ``scan_en scan_in*`` at SS on ``u_bank3``, the top's side, by 65.6 ps. The flat path is not a
  block port's: it runs from ``u_walker0/u_step/inner_reuse[16]_reg``, the last scan register of a
  top chain, through six repeaters across the die into ``u_bank3``'s ``scan_in``. The top's part
  is 515.6 ps, against the 450 ps derived from the block port alone.
* ``fr_*`` at FF, on the partition's side of the -50 ps minimum, by 2.5 to 25.2 ps on seven
  partitions. The partition's own timing passes the same minimum with 26.7 ps: its outputs carry
  30 fF for hold as for setup, and ``fr_live`` takes 83.3 ps from its register's clock there,
  against 51.7 ps in flat timing (``u_bank1``), where the top's net is 2.2 fF.

Flow run 25b: the top of 2a78675 from global route
---------------------------------------------------

A copy of run 25's build, in a fresh clone of 2a78675, with the top's stages before global route
held as they were (``make -o`` on their databases): the partition is run 25's, and the top was
routed again from its clock tree with the repair at global route 35% below the slew and
capacitance limits. Global route from 05:43, detailed routing in 7 passes (14,788, 2,488, 1,944,
85, 1, 1, 0) to 07:01, ECO and finish by 07:04.

* Slew and capacitance: no pin over either limit on the routed wires. The worst slew was
  295.4 ps against 320 ps before the ECO stage (``u_walker3/u_step/_2995_/A``) and after it, with
  no driver exchanged: 24.6 ps of room, where run 25 had landed at 319.7 ps.
* Setup: -4.0 ps on the routed wires, +11.3 ps after the ECO stage exchanged 79 cells.
* Hold: -0.9 ps at FF on the routed wires, on a scan hop between two walkers
  (``u_walker1/u_fetch/u_stepper/inner_segments[6]_reg`` to the scan input of
  ``u_walker0/u_fetch/outer_row[4]_reg``), after a repair at global route that aimed 10 ps above
  zero and left +8.2 ps estimated at worst. The ECO stage adds no hold buffer, so the top's
  sign-off fails on it. Commit 4b71af5 sets the top's hold repair at global route 20 ps above
  zero.
* ``make budgets`` (``scripts/budgets.tcl`` run directly in ``sta`` on the final databases): the
  same three groups as run 25 miss, 9 items at SS and 7 at FF; the partition's share of ``rt_*``
  by up to 25.9 ps, the top's share of ``u_bank3``'s ``scan_in`` by 85.4 ps and the partition's
  share of the ``fr_*`` hold by up to 25.2 ps at FF. The partition is run 25's, so only the
  top's side moved.

Top sign-off on run 25b: ``SIGNOFF FAIL jadraque_tpa (not signed off): 27 passed; failed:
slack``. The one miss is that scan hop, -0.9 ps of hold at FF in both modes, 1 of 23,957
endpoints. Electrical passes 13 of 13 with the partition views' pin limits in force, and setup is
+11.3 ps at SS; power 93.6 mW (run 23: 92.8 mW), 9,195 um2 of cells, 661,376 um of wire.

Second attempt
--------------

The three misses have one cause each, from the reports above, and the partition's constraints
change accordingly (ae591e7):

* the outputs carry 30 fF for setup and 1 fF for hold (``set_load -max`` and ``-min``), so that
  the partition's hold repair sees its fastest outputs as the top's shortest nets give them;
* every output drives its net with at most 80 ps of slew (``set_max_transition``), so that the
  top's wire from the pin adds little to the partition's share of the return crossing;
* ``scan_en scan_in*`` has 600 ps in ``func``, the top's chain hop across the die (515.6 ps)
  with a margin, and the partition 400 ps, of which it used 290.6.

The top's side changes twice: 2a78675 repairs 35% below the slew and capacitance limits at
global route (run 25b above), and 4b71af5 repairs hold 20 ps above zero there.

``signoff --only sdc`` passes on the partition's new constraints (20 of 20). A trial of the partition to global route with
them, on 3 threads in a build of its own, found 151 output slews over the limit at placement and
ended global route at -6.9 ps setup on one endpoint and +0.7 ps hold. Flow run 26 showed that
those 151 were not repaired (below).

Flow runs 26 and 27: two clean builds stopped after the partition's global route
---------------------------------------------------------------------------------

Both are ``make -j2 -k signoff`` in a fresh clone with an empty ``build/``, stopped by hand once
the partition's global-route reports showed a miss that sign-off would fail or that left no
margin. Neither reached detailed routing of the partition's final netlist.

Run 26, a29a573. The partition's global route ended at -6.9 ps setup and +0.7 ps hold, as the
trial had. The setup path ends at ``rt_data[10]``: its port buffer, a BUFx2, drives the 30 fF at
208 ps of slew, 107.5 ps of delay. A timing session on the placed database (its SDC, estimated
wires) listed all 147 outputs over the SDC's 80 ps output slew limit, at 188 to 193 ps, after
placement's ``repair_design`` had reported "Found 151 slew violations" and inserted 9 buffers:
the repair does not resize a port buffer for a limit set on the output port, and the later
setup repair left them too. Sign-off judges the limit, so the partition would have failed
electrical. With the port buffers exchanged in that session, the worst output slew was:

.. list-table::
   :header-rows: 1

   * - Port buffer
     - Worst output slew (ps)
     - Outputs over 80 ps
   * - BUFx2
     - 192.8
     - 147
   * - BUFx3
     - 132.1
     - 147
   * - BUFx4f
     - 101.6
     - 147
   * - BUFx6f
     - 72.2
     - 0
   * - BUFx8
     - 61.8
     - 0

3e81366 gives the partition's outputs BUFx8 port buffers (the setting ``output_buffer_cell``;
the top keeps BUFx2).

Run 27, 3e81366. Placement found 4 slew misses in place of 151, and global route ended at
+0.6 ps setup on the grant loop (``rq_row_q[7]_reg`` to ``u_rows/live[48]_reg``, as on earlier
builds) and +2.1 ps hold, against a repair margin of 10 ps. The hold path is
``u_rows/free_live_reg`` to ``fr_live``: flop, inverter, port buffer, pin, with 273.2 ps of setup
to spare, and hold repair had stopped with RSZ-0064 without buffering it: it does not buffer the
net between a port buffer and its pin. A delay cell (HB1xp67) ahead of the port buffer, inserted
in a session on that database inside an incremental global route, took ``fr_live`` to +14.6 ps,
with setup at +245.1 ps. 2995eb8 does this in the global-route stage for every output under the
margin (``repair_output_hold`` in ``flow/common/session.tcl``), one delay cell at a time and at
most four, and logs each.

A clean build of 2995eb8 ended the partition's global route at +1.3 ps setup and +6.7 ps hold,
with one delay cell ahead of ``fr_live``'s port buffer (+2.1 ps, then +13.6 ps), and was stopped
in the partition's detailed routing so that ``make signoff`` would also build the hand-off views
and run their check (1009423).

Flow run 28: clean build of 1009423, stopped after the partition's sign-off
---------------------------------------------------------------------------

``make -j2 -k signoff`` in a fresh clone with an empty ``build/``, from 08:32. The partition's
global route repeated the figures above exactly; detailed routing took seven passes (9,025,
1,680, 1,008, 8, 2, 2, 0). Its ECO stage logged, on the extracted wires:

* before: worst slew 80.9 ps against 80.0 ps at ``rt_data[78]``, setup -6.9 ps, hold +5.2 ps;
* after: the same slew, setup +16.1 ps (279 cells exchanged for a faster Vt), hold +5.2 ps.

The stage had found the one pin over its limit and exchanged no driver: it took each violator
for a cell's pin, and ``rt_data[78]`` is a port, whose BUFx8 sits 10 um from the pin. Partition
sign-off: ``SIGNOFF FAIL tpa_bank (not signed off): 26 passed; failed: electrical``, on
``slew/func/SS`` and ``slew/shift/SS``, "1 pins over; worst rt_data[78] 0.08094 ns (at most
0.08)"; slack passed 36 of 36 (setup +16.1 ps, hold +5.2 ps), 8.99 mW. ``make`` was stopped there.

98e2fa1 has the stage take an output port's net from the port and exchange its driver. Run on a
copy of run 28's routed partition, the stage exchanged that one BUFx8 for its SLVT twin and
logged: after the repair, worst slew 75.4 ps against 80.0 ps at ``rt_data[11]``, setup +16.1 ps,
hold +5.2 ps. Flow run 29 is the clean build of 98e2fa1, from 09:19.

Flow run 29: clean build of 98e2fa1
-----------------------------------

``make -j2 -k signoff`` in a fresh clone of 98e2fa1 with an empty ``build/``, from 09:19 to
12:18, **2 h 59 min**. ``make`` exited non-zero (``make: *** [Makefile:64: signoff] Error 2``):
both levels signed off, and three of the project's own checks failed.

Verdict lines, as printed:

* ``SIGNOFF PASS tpa_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
* ``SIGNOFF PASS jadraque_tpa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``

.. list-table:: Own checks in run 29
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - PASS: setup +16.1 ps at SS, hold +5.2 ps at FF (both modes); SRAM read address and enable
       49.0 ps at FF against 0 (the 20 ps margin is in the partition's stages)
   * - insertion delay
     - FAIL: top balance early -50.8 ps at SS, ``u_walker0/u_fetch/u_stepper/balance[4]_reg/CLK``
       at 367.2 ps against the partition flops' mean of 418.0 ps, window -50; late +35.6 ps; block
       pin to the latest flop 453.6 ps (limit 595)
   * - scan shift
     - PASS: partition 5 passed, top 17 passed
   * - four-state
     - PASS
   * - layout metrics
     - PASS
   * - request to data
     - PASS: ``FIGURE req_to_data_max_cycles 8``, 2.880 triangles per cycle
   * - budgets
     - FAIL: 8 items at SS, 5 at FF (below)
   * - hand-off views and check
     - views built; check FAIL, 760 of 761 arcs within 2%: ``scan_en`` setup, model 975.4 ps,
       flat 999.3 ps (-23.9 ps), flat path to ``u_bank7/g_queue[0].u_queue/entry_data[1][77]_reg/SE``

Stage times (``scripts/stage_times.py``), in minutes: partition synthesis 0.7, floorplan 0.3,
global placement 1.1, detailed placement 0.9, clock tree 1.8, global route 5.4, detailed route
26.9 (7 passes: 9,025, 1,680, 1,008, 8, 2, 2, 0), finish 0.3, GDS 0.9, views 1.6; top synthesis
0.9, floorplan 1.1, global placement 9.0, detailed placement 1.9, clock tree 6.2, global route
41.6, detailed route 40.5 (8 passes: 20,817, 2,771, 1,921, 64, 6, 2, 2, 0), ECO 3.4, finish 0.6,
GDS 14.7. Sign-off of both levels and the own checks ran beside and after the top's stages.

Partition: setup +16.1 ps, hold +5.2 ps at FF, worst slew 75.4 ps at ``rt_data[11]`` against its
80 ps, 8.99 mW, IR drop 0.35%, 17,796 cells, 3,374.7 um2. ECO stage: before, slew 80.9 ps at
``rt_data[78]`` (1 pin over), setup -6.9 ps, hold +5.2 ps; after, slew 75.4 ps (one BUFx8
exchanged for its SLVT twin, 279 cells exchanged against setup), setup +16.1 ps, hold +5.2 ps.

Top: setup +39.4 ps at SS; hold +31.7 ps at SS, +22.6 ps at TT, +6.8 ps at FF; worst slew
312.8 ps against 320 ps at ``u_walker0/u_step/_4815_/A``; worst partition output net 27.11 fF
against 30 fF (``u_bank7/rt_data[60]``); 94.4 mW; IR drop 1.06% (7.45 mV); 70,962 placed cells,
10,169.4 um2, 673,669 um of wire. The ECO stage found no pin over a limit and exchanged no
cell: before and after, slew 312.8 ps, setup +39.4 ps, hold +6.8 ps. The hold repair at global
route, 20 ps above zero, found 11,510 endpoints under it and inserted 6,329 hold buffers (591
at the clock tree), against 1,586 at global route in run 23; it stopped at +12.2 ps (RSZ-0064),
and global route took 41.6 min against 13.7 in run 25.

Budgets
^^^^^^^

``make budgets`` on run 29's final databases:

* SS, ``rt_valid rt_walker* rt_tag* rt_data*`` setup, the partition's share over its 240 ps on all
  eight partitions, by 9.6 ps (``u_bank4``) to 26.5 ps (``u_bank7``), with flat slack of 48.7 to
  167.7 ps. Each worst path ends at a cell of ``u_crossbar``. The net that crosses the pin counts
  with the partition, which drives it, so the top's wire from the pin to the crossbar's first
  cell is in the partition's share. Run 25: up to 39.4 ps over.
* FF, ``fr_*`` hold, the partition's share under its -50 ps minimum delay on ``u_bank0``, ``1``,
  ``4``, ``5`` and ``7``, by 1.6 to 5.7 ps, with flat slack of 37.1 to 101.5 ps. The worst path
  ends in ``u_distributor/u_free``. Run 25: up to 25.2 ps.
* ``scan_in`` on ``u_bank3`` and every other group pass at both corners.

These were read from the check's lines; the paths themselves were not taken apart in this run.

Before and after, run 23 (release 1.0's constraints) against run 29, generated by
``scripts/budget_compare.py``:


.. list-table:: Least margin of each budget group over the eight partitions, run 23 against run 29 (ps)
   :header-rows: 1

   * - Group
     - Check
     - Budget, run 23
     - Top
     - Partition
     - Budget, run 29
     - Top
     - Partition
   * - ``fr_*``
     - setup
     - 600 / 400
     - +378.2 (bank 7)
     - +6.1 (bank 6)
     - 550 / 450
     - +392.4 (bank 7)
     - +104.6 (bank 6)
   * - ``rq_*``
     - setup
     - 700 / 300
     - +224.4 (bank 3)
     - -80.1 (bank 3)
     - 600 / 400
     - +63.8 (bank 3)
     - +76.6 (bank 7)
   * - ``rst_n``
     - setup
     - 600 / 400
     - +265.4 (bank 4)
     - +14.6 (bank 4)
     - 600 / 400
     - +273.8 (bank 0)
     - +92.6 (bank 0)
   * - ``rt_turn*``
     - setup
     - 600 / 400
     - +184.9 (bank 7)
     - +34.9 (bank 7)
     - 600 / 400
     - +132.7 (bank 7)
     - +81.1 (bank 2)
   * - ``rt_valid rt_walker* rt_tag* rt_data*``
     - setup
     - 700 / 300
     - -42.6 (bank 7)
     - -31.4 (bank 2)
     - 760 / 240
     - +23.9 (bank 7)
     - -26.5 (bank 7)
   * - ``scan_en scan_in*``
     - setup
     - 400 / 600
     - +27.1 (bank 3)
     - +270.1 (bank 3)
     - 600 / 400
     - +124.7 (bank 7)
     - +120.6 (bank 7)
   * - ``scan_out*``
     - setup
     - 400 / 600
     - -192.8 (bank 3)
     - +285.3 (bank 2)
     - 650 / 350
     - +110.6 (bank 3)
     - +83.2 (bank 5)
   * - ``wr_*``
     - setup
     - 600 / 400
     - +236.8 (bank 7)
     - -34.0 (bank 3)
     - 550 / 450
     - +167.3 (bank 3)
     - +90.1 (bank 3)
   * - ``fr_*``
     - hold
     - min 0
     - -23.9 (bank 4)
     - +12.0 (bank 1)
     - min -50
     - +31.2 (bank 4)
     - -5.7 (bank 1)
   * - ``rq_*``
     - hold
     - min 0
     - +37.5 (bank 4)
     - +8.7 (bank 4)
     - min 0
     - +14.6 (bank 4)
     - +10.8 (bank 4)
   * - ``rst_n``
     - hold
     - min 0
     - +70.7 (bank 3)
     - +43.4 (bank 3)
     - min 0
     - +39.7 (bank 7)
     - +50.8 (bank 3)
   * - ``rt_turn*``
     - hold
     - min 0
     - +81.9 (bank 0)
     - +4.1 (bank 4)
     - min 0
     - +40.0 (bank 0)
     - +25.5 (bank 3)
   * - ``rt_valid rt_walker* rt_tag* rt_data*``
     - hold
     - min 0
     - +17.2 (bank 4)
     - +3.5 (bank 3)
     - min -10
     - +15.4 (bank 6)
     - +18.2 (bank 2)
   * - ``scan_en scan_in*``
     - hold
     - min 0
     - +47.0 (bank 0)
     - +22.7 (bank 4)
     - min 0
     - +42.3 (bank 1)
     - +26.0 (bank 1)
   * - ``scan_out*``
     - hold
     - min 0
     - +48.6 (bank 4)
     - -0.5 (bank 2)
     - min 0
     - +36.9 (bank 4)
     - +30.2 (bank 6)
   * - ``wr_*``
     - hold
     - min 0
     - +41.3 (bank 1)
     - +1.5 (bank 0)
     - min 0
     - +2.4 (bank 4)
     - +15.2 (bank 1)

2 groups miss in run 29.


Causes of run 29's three failures
---------------------------------

Each was taken apart on run 29's databases (``build/`` of that run) in sessions of ``sta`` and
``openroad`` run by hand; their scripts are not part of the repository.

* **Insertion delay, top balance early -50.8 ps.** The early flops are
  ``u_walker0/u_fetch/u_stepper/balance[*]_reg`` behind one clock gate. At the clock-tree stage,
  on the placement's estimated wires, the same flop was at 387.4 ps and the partition flops'
  expected mean at 415.5 ps (-28.1 ps); on the routed wires it came to 367.2 ps, about 20 ps
  earlier, while the partition pins came 6 to 11 ps earlier. The delay trim of the top's clock
  only takes delay away, so nothing lifted a branch that was early at the clock-tree stage.
  Fix (e4e5148): a delay pad (BUFx4) ahead of any branch whose flops all come more than 15 ps
  early of the expected mean at the clock-tree stage. On run 29's placed top it put 20 pads in
  and took the earliest top flop to -11.5 ps at that stage.
* **Hand-off check, ``scan_en`` setup 23.9 ps short.** The flat path to
  ``u_bank7/g_queue[0].u_queue/entry_data[1][77]_reg/SE`` enters ``u_bank7/scan_en`` at a 130.2 ps
  slew (a BUFx2 of the top's repair with seven loads) and meets an HB4xp67 delay cell first
  (127.6 ps). The partition's view states one setup figure for the pin, written at its driving
  cell's edge. On the routed partition alone, the arrival at that flop grows by 35.7 ps from an
  ideal edge to 130 ps of input slew, about 0.24 ps a ps. Fix (e4e5148): the view limits
  ``scan_en`` to 60 ps, and the top's repair and sign-off hold the pin to it.
* **Budgets, ``rt_*`` setup.** The worst path of ``u_bank7`` runs from its output buffer
  ``output3495`` (BUFx8, 21.6 fF, 45.3 ps) over 27.1 ps of the top's wire to
  ``u_crossbar/_2208_/A2``, which the split counts with the partition. Fix (e4e5148): a BUFx8 of
  the top at each ``rt_*`` pin, so that the partition drives a stub (1,056 buffers).
* **Budgets, ``fr_*`` hold.** ``u_bank1``'s worst path ends at ``u_distributor/u_free/_1044_/B``
  through ``fr_live[1]``: -5.7 ps in the split, +14.0 ps in the partition's own sign-off at FF,
  where the reference register is
  ``g_queue[3].u_queue/entry_data[0][477]_reg`` at 133.3 ps and the split's late mean inside the
  partition is 148.0 ps from the pin. Where that 14.7 ps comes from was not taken apart. Fix
  (e4e5148): global route repairs the ``fr_*`` outputs to 30 ps of hold, not 10 ps.

Flow run 30: clean build of e4e5148, the release 1.1 commit
-----------------------------------------------------------

``make -j2 -k signoff`` in a fresh clone of e4e5148 with an empty ``build/``, 14:30 to 18:08
(3 h 38 min). ``make`` exited with Error 2, on ``make budgets`` alone.

Verdict lines, as printed::

   SIGNOFF PASS tpa_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jadraque_tpa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: The project's own checks on run 30
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - PASS: setup +15.0 ps at SS, hold +5.4 ps at FF; SRAM read address and enable 40.0 ps at SS
       against 20
   * - insertion delay
     - PASS: top balance early -29.1 ps at SS
       (``u_walker3/u_step/u_stepper/inner_segments[6]_reg/CLK`` at 389.1 ps against the
       partition flops' mean of 418.2 ps), late +31.9 ps; at FF -26.5 and +21.4 ps
   * - scan shift
     - PASS: partition 5 passed, top 17 passed
   * - four-state
     - PASS
   * - layout metrics
     - PASS
   * - request to data
     - PASS: ``FIGURE req_to_data_max_cycles 8``, 2.880 triangles per cycle
   * - budgets
     - FAIL: 1 item at SS, none at FF (below)
   * - hand-off views and check
     - views built; check PASS, 761 of 761 arcs within 2%; ``scan_en`` setup, model 1060.9 ps
       against flat 1058.9 ps (run 29: 975.4 against 999.3)

Stage times (``scripts/stage_times.py``), in minutes: partition synthesis 0.6, floorplan 0.3,
global placement 1.0, detailed placement 0.9, clock tree 1.9, global route 5.9, detailed route
22.7, finish 0.3, GDS 0.7, views 1.4; top synthesis 0.9, floorplan 0.9, global placement 7.9,
detailed placement 2.0, clock tree 5.8, global route 67.4, detailed route 48.0, ECO 5.8,
finish 0.6, GDS 15.9. Sign-off of both levels and the own checks ran beside and after the top's
stages.

Partition: setup +15.0 ps, hold +5.1 ps at FF (``signoff``), 8.99 mW, 3,374.9 um2. ECO stage:
before, slew 81.3 ps at ``rt_data[78]`` against 80 ps, setup -7.0 ps, hold +4.9 ps; after, slew
74.1 ps, setup +15.0 ps, hold +4.9 ps. Global route put three delay cells ahead of ``fr_live``'s
port buffer and one ahead of ``fr_ptr[6]``'s (37.0 and 37.7 ps of hold in its estimate).

Top: setup +11.1 ps at SS and hold +8.1 ps at FF (``signoff``; run 29: +39.4 and +6.8); 94.9 mW;
71,558 cells, 10,250.4 um2, 675,691 um of wire. Placement put 1,056 BUFx8 at the ``rt_*`` pins;
the clock-tree stage needed no delay pad (earliest top flop -11.3 ps from the expected mean
there). ECO stage: before, slew 330.4 ps against 320 ps at ``u_walker3/u_step/_3017_/A``, setup
-2.1 ps, hold +8.1 ps; after, slew 313.8 ps, setup +11.1 ps, hold +8.1 ps. The hold repair at
global route inserted 10,411 hold buffers (run 29: 6,329), and global route took 67.4 min
(run 29: 41.6).

Budgets on run 30
^^^^^^^^^^^^^^^^^

* SS, ``rt_valid rt_walker* rt_tag* rt_data*`` setup, ``u_bank3``: the top's share over its 760 ps
  by 13.7 ps at ``partition_output_5268536/A``, with flat slack of 21.3 ps. The partition's share
  of the group now passes on all eight, by at least 6.4 ps (``u_bank6``); in run 29 it missed on
  all eight by up to 26.5 ps. The buffer at the pin moved the top's wire to the crossbar into
  the top's share, together with the buffer's own delay, and the flat slack of ``u_bank3``'s
  return crossing fell from 69.3 to 21.3 ps. The path was read from the check's line only; it was
  not taken apart.
* FF, ``fr_*`` hold passes on all eight, the partition's share by at least 9.5 ps (run 29: -5.7).
* Every other group passes at both corners.

Before and after, run 23 (release 1.0's constraints) against run 30, generated by
``scripts/budget_compare.py``:

.. generated by scripts/budget_compare.py from the CSV files of make budgets

.. list-table:: Least margin of each budget group over the eight partitions, run 23 against run 30 (ps)
   :header-rows: 1

   * - Group
     - Check
     - Budget, run 23
     - Top
     - Partition
     - Budget, run 30
     - Top
     - Partition
   * - ``fr_*``
     - setup
     - 600 / 400
     - +378.2 (bank 7)
     - +6.1 (bank 6)
     - 550 / 450
     - +392.2 (bank 3)
     - +109.3 (bank 2)
   * - ``rq_*``
     - setup
     - 700 / 300
     - +224.4 (bank 3)
     - -80.1 (bank 3)
     - 600 / 400
     - +144.3 (bank 3)
     - +65.5 (bank 7)
   * - ``rst_n``
     - setup
     - 600 / 400
     - +265.4 (bank 4)
     - +14.6 (bank 4)
     - 600 / 400
     - +273.7 (bank 0)
     - +101.6 (bank 0)
   * - ``rt_turn*``
     - setup
     - 600 / 400
     - +184.9 (bank 7)
     - +34.9 (bank 7)
     - 600 / 400
     - +72.5 (bank 7)
     - +78.6 (bank 2)
   * - ``rt_valid rt_walker* rt_tag* rt_data*``
     - setup
     - 700 / 300
     - -42.6 (bank 7)
     - -31.4 (bank 2)
     - 760 / 240
     - -13.7 (bank 3)
     - +6.4 (bank 6)
   * - ``scan_en scan_in*``
     - setup
     - 400 / 600
     - +27.1 (bank 3)
     - +270.1 (bank 3)
     - 600 / 400
     - +131.1 (bank 3)
     - +133.1 (bank 7)
   * - ``scan_out*``
     - setup
     - 400 / 600
     - -192.8 (bank 3)
     - +285.3 (bank 2)
     - 650 / 350
     - +102.1 (bank 2)
     - +85.0 (bank 5)
   * - ``wr_*``
     - setup
     - 600 / 400
     - +236.8 (bank 7)
     - -34.0 (bank 3)
     - 550 / 450
     - +113.9 (bank 3)
     - +80.0 (bank 3)
   * - ``fr_*``
     - hold
     - min 0
     - -23.9 (bank 4)
     - +12.0 (bank 1)
     - min -50
     - +19.9 (bank 4)
     - +9.5 (bank 0)
   * - ``rq_*``
     - hold
     - min 0
     - +37.5 (bank 4)
     - +8.7 (bank 4)
     - min 0
     - +29.9 (bank 4)
     - +11.7 (bank 4)
   * - ``rst_n``
     - hold
     - min 0
     - +70.7 (bank 3)
     - +43.4 (bank 3)
     - min 0
     - +38.8 (bank 7)
     - +49.8 (bank 6)
   * - ``rt_turn*``
     - hold
     - min 0
     - +81.9 (bank 0)
     - +4.1 (bank 4)
     - min 0
     - +42.8 (bank 0)
     - +24.9 (bank 5)
   * - ``rt_valid rt_walker* rt_tag* rt_data*``
     - hold
     - min 0
     - +17.2 (bank 4)
     - +3.5 (bank 3)
     - min -10
     - +30.8 (bank 6)
     - +17.0 (bank 0)
   * - ``scan_en scan_in*``
     - hold
     - min 0
     - +47.0 (bank 0)
     - +22.7 (bank 4)
     - min 0
     - +42.5 (bank 2)
     - +26.7 (bank 1)
   * - ``scan_out*``
     - hold
     - min 0
     - +48.6 (bank 4)
     - -0.5 (bank 2)
     - min 0
     - +32.9 (bank 4)
     - +30.4 (bank 1)
   * - ``wr_*``
     - hold
     - min 0
     - +41.3 (bank 1)
     - +1.5 (bank 0)
     - min 0
     - +29.9 (bank 0)
     - +13.5 (bank 0)

1 group misses in run 30.

Flow run 31: run 30 repeated on a new machine, and the ``u_bank3`` return path
------------------------------------------------------------------------------

Run 30's databases were lost with its machine. Flow run 31 is ``make -j2 -k signoff`` in a fresh
clone of 2742119 with an empty ``build/``; the flow and constraints of 2742119 are those of
e4e5148, since the commits between them change only documents and ``runs/``. ``signoff`` was
version 1.6d. It ran from 19:05 to 23:10 (4 h 5 min), slower than run 30 on every stage (the
partition's detailed route 31.7 min against 22.7); from 22:42 the analysis below and a trial run
shared the machine with its last steps.

Verdict lines, as printed::

   SIGNOFF PASS tpa_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jadraque_tpa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure that run 30's record gives came out the same: the partition's cell area
(3,374.86 um2) and power (8.99 mW), the top's 10,411 hold buffers at global route and its
71,558 cells, the top's setup (+11.1 ps) and hold (+8.1 ps) at sign-off, flat timing (+15.0 ps
setup at SS, +5.4 ps hold at FF), insertion delay (-29.1 and +31.9 ps at SS), scan shift (5/0
and 17/0), four-state, layout metrics, request to data (``FIGURE req_to_data_max_cycles 8``,
2.880 triangles per cycle), the hand-off check (761 of 761 arcs) and ``make budgets`` (the one
item below, the same figure). ``make`` exited with Error 2, on ``make budgets`` alone.

Stage times (``scripts/stage_times.py``), in minutes: partition synthesis 0.7, floorplan 0.4,
global placement 1.4, detailed placement 1.0, clock tree 2.4, global route 6.3, detailed route
31.7, finish 0.4, GDS 1.2, views 2.0; top synthesis 1.0, floorplan 1.5, global placement 11.2,
detailed placement 2.3, clock tree 6.4, global route 70.2, detailed route 53.7, ECO 6.3,
finish 0.7, GDS 17.2.

Cause of the return-crossing miss on ``u_bank3``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Read on run 31's final databases: ``make budgets``, then flat timing at SS
(``report_checks -through`` each partition's ``rt_*`` pins, with the clock paths expanded), the
top's own timing against the partition's view with run 31's SPEF, the partition's own timing on
its routed database, and the pin buffers' places on run 31's clock-tree database. The probes
were ``report_checks`` in OpenROAD and OpenSTA sessions that load the stage as the flow does;
they are not part of the flow.

* The worst return path of every partition ends at the enable of a walker's reorder-buffer clock
  gate (``u_rob/clock_gate_1/ENA``). The gate sits high in the clock tree: its clock arrives at
  247.6 ps at SS, against the partitions' mean register clock of 386 to 400 ps that the budgets
  count from, and its enable setup is 87.1 ps at the 175.5 ps slew that its ``NAND2x1`` driver
  gives it. These parts are the same for every partition.
* ``u_bank0`` and ``u_bank3`` both reach ``u_walker3/u_rob/clock_gate_1`` through the same
  crossbar cell (``u_crossbar/_1963_``, an AO222x2), with 97.9 and 21.3 ps of flat slack. The
  76.6 ps between them is:

  .. list-table:: The two worst return paths into ``u_walker3/u_rob/clock_gate_1``, flat at SS (ps)
     :header-rows: 1

     * - Part
       - ``u_bank0``
       - ``u_bank3``
       - Difference
     * - clock at the return register (``u_return/rt_tag[1]_reg/CLK``)
       - 415.2
       - 425.5
       - +10.3
     * - register, inverter and the partition's output buffer
       - 136.2
       - 135.8
       - -0.4
     * - the top's BUFx8 at the pin (``partition_output_*``) and its load
       - 33.7 (15.5 fF)
       - 34.6 (39.4 fF)
       - +0.9
     * - wire from that buffer to the crossbar cell, and the slew there
       - 14.2 (52.5)
       - 64.1 (196.4)
       - +49.9
     * - the crossbar cell (AO222x2) at that slew
       - 55.6
       - 71.6
       - +16.0
     * - the rest, crossbar to the gate's enable
       - 381.4
       - 381.4
       - 0
     * - flat slack
       - 97.9
       - 21.3
       - -76.6

* So the miss lies in one net of the top: the BUFx8 at ``u_bank3``'s ``rt_tag[1]`` pin drives
  39.4 fF over the band to the four walkers' slices of the crossbar, and the far end sees
  196.4 ps of slew. The
  pin buffers of ``u_bank3`` and ``u_bank7``, the two partitions at the south end of the die,
  lie 106 to 108 um from their crossbar loads on the average and up to 147 um; those of
  ``u_bank1`` and ``u_bank5``, 26 um and up to 64 um (run 31's clock-tree database). The net's
  slew is within the top's repair margin (35% under 320 ps, 208 ps), so the electrical repair
  leaves it alone.
* The top's repair does not see the budget. The top is timed against the partition's view, in
  which ``u_bank3``'s return outputs arrive when that partition's layout makes them arrive, 35.0
  ps before the budget's split on this pin (flat slack 21.3 ps = the partition's 35.0 ps - the
  top's 13.7 ps). In the top's own timing this path is +11.1 ps, the top's worst setup path
  (``signoff``: +11.1 ps). With the same outputs given their budgeted arrival, an input delay of
  428.0 ps from ``u_bank3/clk`` (596.3 ps, the split of ``make budgets``), the top's own timing
  gives -17.5 ps on the same path. The top was closed against what the partition delivers, not
  against its share, and nothing in its flow asked for more.
* The same path in the partition's own timing (the routed partition alone at SS, with its SDC,
  30 fF on the output and the ports timed against its register nearest the mean clock):
  ``u_return/rt_tag[1]_reg`` to ``rt_tag[1]`` is +45.0 ps against the 760 ps output delay,
  where the split gives the partition 35.0 ps on that pin. The 10.0 ps between them: its output
  buffer takes 57.4 ps into 30 fF there and 36.4 ps into the top's stub, 26.3 ps less in all
  from the launch clock to the pin; and the window from the launch register's clock to the end
  of the share is 207.0 ps there and 170.8 ps in the split, which counts from the early mean
  register clock while the launch register's clock is late. The partition's own timing thus
  meets its share with room on this pin, and the split agrees that it does.
* The buffers at the pins (e4e5148) cost the path one stage: flat slack on ``u_bank3``'s return
  crossing fell from 69.3 ps (run 29) to 21.3 ps, since the pin buffer adds its 34.6 ps and the
  wire to the crossbar stays as long, and the top's worst setup, now this path, from +39.4 to
  +11.1 ps. Run 29's databases are gone, so its worst top path was not compared.
* No split of the cycle serves all eight partitions with these layouts: the worst top part
  (773.7 ps, ``u_bank3``) and the worst partition part (233.6 ps, ``u_bank6``) add up to 1,007.3
  ps against the 970 ps left after the uncertainty. They lie on different pins and partitions,
  which is why flat slack is positive everywhere.

What would close it, not done in this release: close the top against the stated shares. The
top's flow, and not its sign-off or the views, would give every partition output its budgeted
arrival (an input delay from the partition's clock pin: the partition's early mean register
clock plus the cycle less the uncertainty and the top's share), so that repair at the clock
tree and at global route buffers the long return nets or strengthens the walkers' enable logic
until the top's share holds on every partition. The probe above shows that OpenSTA takes such a
delay on the view's output pins. The partition's early mean register clock would come from the
partition's routed database with its views. A repeater halfway along each south partition's
return nets, in place of the buffer at the pin, is the other way; both need a clean build.

Budgeted arrivals alone would not act at global route. On run 31's global-route database, with
``u_bank3``'s return outputs at their budgeted arrival (424.6 ps after the clock pin: the early
mean register clock inside, 214.6 ps, plus 1,000 - 30 - 760), the global-route estimate gives the
same path +44.3 ps, above the stage's 40 ps repair margin, against -17.5 ps on the extracted
wires. The 61.8 ps lie in the estimate: the net from the pin buffer to the crossbar is 28.0 fF
there and 39.4 fF routed (wire and crossbar cell 98.0 against 135.7 ps), the gate's clock
259.6 against 247.6 ps, and the slower slews after it about 10 ps more. A top closed to its
shares therefore needs that gap on the band's long nets closed too, or its repair of the
return crossing done on the extracted wires, at the ECO stage. A trial top with the budgeted
arrivals was started on run 31's partition and stopped during its global route once this
figure was read.
