Top clock: partition trunk and delay trim
==========================================

Run 13 rebuilt the top from synthesis on the routed partition's views (its LEF blocks the
partition's whole outline; that of the clock-tree stage left 0.43 um open at the north and south
edges). Its clock stage, ``flow/jadraque_tpa/clock.tcl``, differs from run 12 in three ways.

Partition trunk
---------------

In run 12 the partition pins hung on the tree builder's branches. Four of them shared a branch with
a chain of delay buffers meant for the top's flops, and arrived 20 to 45 ps after the others
(190 to 236 ps at SS with placement parasitics). A trace of each pin's clock path on the run 12
database showed the rest of the time in four BUFx16f stages after the port buffer, with a leaf
stage of 40 to 56 ps where one buffer drove two partition pins and top flops.

The pins now hang on a trunk of their own down the middle of the band: a buffer at the middle of
the four partition rows, one for each half, and one at each row, which drives the pins on either
side of it (37 um each way). Built of LVT buffers, this trunk reached all eight pins at 199 ps, at
the 200 ps limit. In SLVT (eight cells, the port buffer included), it reaches them at 172.0 to
172.4 ps.

Delay trim
----------

The tree builder balances the top's flops against the partitions' clock tree path in their
Liberty view (238.4 ps at SS) with chains of delay buffers ahead of the clock gates. Its own
estimate of the gated branches below differs from the timer's: in run 12 the reorder buffers'
flops lay 120 ps past the partitions' flops. After the tree is built, the stage now takes the
partition pins' mean arrival plus the view's clock tree path as the partitions' flops (410.6 ps)
and moves the loads of delay buffers up their chains, one stage a round for any flop, where every
flop below a load is later than 40 ps past that figure and none falls more than 20 ps before it.
The first try matched only delay buffers named at the top level, and missed the chains that the
builder had placed inside the walkers' skid buffers; the stage matches them by name anywhere.

Results
-------

.. list-table:: Clock arrival at SS with placement parasitics, after the clock-tree stage
   :header-rows: 1

   * - Sinks
     - Run 12
     - Run 13
   * - partition clock pins (8)
     - 194 to 225 ps
     - 172.0 to 172.4 ps
   * - top flops (11,179), earliest and latest
     - 444 and 588 ps
     - 385 and 451 ps
   * - delay buffers left
     - 49
     - 37

148 loads moved in eight rounds and 39 delay buffers were removed. The stage's own report:

.. code-block:: text

   stage 4_cts
   cells 59536
   utilization_pct 40.9
   slvt_pct 0.4
   setup_wns_ps 7.0
   hold_wns_ps 2.0

The partitions' flops lie 212 to 257 ps past their pin in the flat run on the routed partition
(runs/signoff.csv and the interim flat run), so the top's flops should sit near 425 ps. The flat
insertion-delay run on the routed top decides it.

Detailed routing
----------------

Run 13 then routed in six passes on 8 threads, 3 h 49 min in all, with a peak of 25 GB:

.. list-table:: Violations after each detailed-routing pass (``flow/jadraque_tpa/setup.tcl``: ``route_iterations 5``)
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 28,896
     - 4,978
     - 3,850
     - 270
     - 48
     - 29

All 29 that are left are M3 spacing between a signal net and VSS, in six columns about 10.8 um
apart across the band (x = 111.0, 121.9, 132.5, 143.4, 154.1 and 164.9 um): the signal wires pass
next to the grid's VSS shapes on M3. The report is ``build/jadraque_tpa/reports/5_route_drc.rpt``.
