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
* The budgets: ``rq_*`` 600 ps, ``wr_*`` 550 ps, ``fr_*`` 550 ps with a -50 ps minimum,
  ``rt_*`` 760 ps with a -10 ps minimum, ``scan_in`` 450 ps and ``scan_out`` 650 ps in
  ``func``, and the scan ports 4.5 ns in ``shift``.

On run 23's databases, the new split and budgets leave one group missing at SS and one at FF:

* ``rt_*`` at SS: the top's share by 5.9 ps and the partition's by 67.7 ps;
* ``fr_*`` at FF: the partition's share of hold by up to 21.1 ps, which the partition's own
  hold repair now has to add.

Each was then measured on the build below.
