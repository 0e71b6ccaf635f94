Jadraque-TPA integration notes
==============================

Jadraque-TPA is delivered as one hard block, ``jadraque_tpa``, with its eight ``tpa_bank``
partitions and their 16 SRAMs placed inside it. The GPU carries six of these blocks, one per
geometry cluster, each between its cluster's tessellator and primitive setup. Where the six are
placed, the clock spine that balances them with their neighbours and the routing between the
clusters are part of chip integration and lie outside this block.

Tables marked as generated are written by ``make integration-tables`` from the reports of the
final build, and each names the run or commit that made it. Other figures measured on a layout
name the run that measured them.

Outline and pins
----------------

The die is 272.6 x 250.0 um (68,157 um2, aspect ratio 1.091), as measured by top sign-off on flow
run 36. The partitions stand in two columns of four with a band of 74.5 um between them
that holds the top's logic. The partitions keep at least 2.16 um from the die edge, and the
channels between the partitions of a column are at most 4.08 um wide (``make layout-metrics`` on
flow run 36) and hold no cells. Standard cells are placed in the band only, 1.08 um clear
of the partitions.

Every signal pin lies on the north or the south edge, within the band's width, and is spread
evenly over its span in the order given.

.. list-table:: Block pins
   :header-rows: 1
   :widths: 12 36 14 38

   * - Edge
     - Pins
     - Layer
     - Span
   * - North
     - ``tess_data``, ``tess_ready``, ``tess_valid``
     - M5
     - From 1 um inside the band's west edge to 1 um west of the die's middle
   * - North
     - ``clk``
     - M5
     - Within 1 um of the die's middle
   * - North
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - From 1 um east of the die's middle to 1 um inside the band's east edge
   * - South
     - ``tri0_*`` to ``tri3_*``
     - M5 and M7, alternating
     - From 1 um inside the band's west edge to 1 um inside its east edge
   * - East, west
     - none
     -
     -
   * - Whole die
     - ``VDD``, ``VSS``
     - M9
     - Straps of the block's grid (see Power)

The block routes signals on M1 to M7 and uses M8 and M9 for power only. It is built in R0 and may
be placed R0, MX, MY or R180. A rotation by 90 degrees would turn its routing and power layers
across the chip's. The partitions are placed R0 in the west column and MY in the east column, so
that every partition's pin edge faces the band. Inside the block the partitions route on M1 to M6
and the top routes over them on M7.

Clock
-----

The block has one clock, ``clk`` (SDC clock ``core_clk``), at 1.0 GHz in the ``func`` mode and at
100 MHz in the ``shift`` mode. No clock is generated or divided inside. One buffer at the north
edge drives both of the top's trees. The partition trunk runs down the middle of the band to the
partition clock pins, which sit in the middle of each partition's pin edge. The top's own flops
are balanced to the partitions' flops by the second tree.

.. list-table:: Clock limits
   :header-rows: 1
   :widths: 60 40

   * - Insertion delay
     - Limit
   * - Block pin to a partition clock pin (trunk)
     - 200 ps
   * - Partition clock pin to any flop or SRAM
     - 350 ps (target 250 ps)
   * - Block pin to any flop or SRAM
     - 595 ps
   * - Top flops against the mean of the partitions' flops
     - -50 ps to +45 ps

The port budgets below count from the mean clock arrival at the block's port registers, which are
top flops. The tessellator and primitive setup must therefore balance their own flops to the
mean of the top's flops on the same spine (row ``top``, column Mean flop, late arrivals at SS).
The table below is generated. A partition's pin is taken at the first cell inside it on the
clock net, so the wire across the partition edge counts in the trunk.

.. include:: integration_figures.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

Power
-----

The block's grid has VDD and VSS straps on M8 and M9, each 1.6 um wide with 1.6 um between them
at a 21.6 um pitch, and the supply pins are the M9 straps. M7 straps (0.544 um at a 10.8 um
pitch) carry the supply down to the standard-cell rails and to the partitions' M6 supply pins.
The chip grid connects to the M9 straps.

The static IR-drop limit of 2% per rail covers the block alone and is shared as 0.6% inside each
partition and 1.4% in the top, because the drops of the two levels add. The drop of the chip grid
up to the block's M9 pins comes on top of it. Each SRAM is taken at 1.5 mW for IR drop. The block
draws 95.8 mW on the top testbench's workload (top sign-off on flow run 36). The following table is
generated.

.. include:: integration_figures.rst
   :start-after: .. begin ir
   :end-before: .. end ir

Reset
-----

``rst_n`` is active low. Its assertion is asynchronous and its release is synchronized inside the
block by two stages, so it may come from any source that is glitch-free. ``rst_n`` must stay low
across at least one rising edge of ``clk``. A pulse while the clock is stopped, or a power-up with
the clock idle until after the release, leaves the partitions out of reset, because they take the
synchronized reset through two registers that have none. Every register then reaches its reset
state by the fourth edge of ``clk`` after ``rst_n`` rises. ``tess_ready`` and every ``triN_valid``
fall with ``rst_n`` and stay low until the block leaves reset, so no transfer is accepted. The fall
comes through the synchronizer's asynchronous clear, a path that sign-off does not time: at SS
``tess_ready`` falls 324.4 ps after ``rst_n`` and the ``triN_valid`` 398.9 to 408.6 ps after it
(``make reset-assert`` on flow run 36). An assertion closer than that to a rising edge of ``clk``
can therefore still meet one transfer at that edge.
Everything in flight is lost, and the tessellator must restart with a patch header. The block has
one clock domain, so there is no partial reset.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at 100 MHz with
``scan_en`` high. ``scan_en`` must be low in functional operation. Chain c enters partition
c mod 8 on its chain 2 (c div 8), leaves it into chain 2 (c div 8) + 1 of the same partition, and
drives ``scan_out[c]``. The flow adds the top's own flops to the chains. The SRAMs are not on
the chains, and their clock gates keep their test enable tied low. The chain lengths below are
generated from the final netlists.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

SRAM views
----------

The SRAM ``fakeregfile_128x64`` comes from the ASAP7 platform with a typical view only, which is
read into every corner. The kit has no layout for it, so its cell is empty in the block's GDS, and
the chip must supply the SRAM layout. Every figure below rests on the typical view and is an
estimate.

.. list-table:: SRAM timing and power (estimates)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Derate in the SDC, cell delays and checks
     - 10% (5% for the standard cells)
   * - Clock to output and setup after the derate
     - 240 ps and 55 ps
   * - Clock to output and setup designed to at SS
     - 315 ps and 73 ps
   * - Extra margin asked by flat timing at SS
     - 75 ps after ``rdata_out``, 20 ps before every input
   * - Power per SRAM at the sustained rate, clocks gated
     - about 0.85 mW
   * - Power per SRAM taken for IR drop
     - 1.5 mW

The typical-to-SS figures scale the view's 218 ps and 50 ps by the 1.45 that the kit's flops
lose from TT to SS. A view characterized at SS and FF would replace these estimates.

Port budgets
------------

At the block pins the following is assumed outside the block. Minimum delays are zero.

.. list-table:: Block port budgets
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Modes
     - Outside the block
   * - ``tess_valid``, ``tess_data``, ``tess_ready``
     - ``func``
     - 400 ps input and output delay
   * - ``tri*_valid``, ``tri*_data``, ``tri*_ready``
     - ``func``
     - 500 ps input and output delay, 10 fF load
   * - every other port
     - ``func``, ``shift``
     - 40% of the period, driven by BUFx4_ASAP7_75t_L, 5 fF load

The delays count from the mean clock arrival at the port registers. ``rst_n`` is bounded to one
cycle into the reset synchronizer, whose removal is not checked.

Inside the block, each partition port group has a budget in the partition's ``func`` constraints,
as the specification derives it in its section Partition port budgets. ``make budgets`` splits
every flat path through a partition pin at the budget's time, counted from the partition's mean
flop clock inside it plus its clock pin's arrival on the other side, so that the trunk's on-chip
variation counts with the top, as the top's own timing against the view counts it. The margins in
the top's share and in the partition's share add up to the flat slack. The net that crosses the
pin counts with the side that drives it. A group misses its budget when either share has a
negative margin. The partition's view limits the slew at its inputs to 300 ps and the load on its
outputs to 30 fF, and the top's repair and sign-off hold its nets to both. The following tables
are generated.

.. include:: integration_figures.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

Request-to-data latency
-----------------------

A walker's read of a bank takes 4 to 7 cycles without contention, against the limit of 9
cycles, as the specification's section Latency derives. The table is generated from the
testbench's request probes.

.. include:: integration_figures.rst
   :start-after: .. begin latency
   :end-before: .. end latency

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database into
``build/handoff/jadraque_tpa`` and ``build/handoff/tpa_bank``. The set of ``jadraque_tpa`` stands
for the whole block, partitions included, and is the one that chip integration reads. The set of
``tpa_bank`` holds the same views of the partition alone.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - Files
     - Contents
   * - GDS
     - ``jadraque_tpa.gds``
     - Layout of the block with the eight partitions merged. The 16 SRAM cells are empty, because
       the kit has no layout for them.
   * - LEF
     - ``jadraque_tpa.lef``
     - Abstract with the outline, pins and routing blockages up to M9
   * - Liberty
     - ``jadraque_tpa_ss.lib``, ``jadraque_tpa_tt.lib``, ``jadraque_tpa_ff.lib``
     - Timing model of the block for each corner, written on the partitions' own models and the
       top's extracted wires
   * - Netlist
     - ``jadraque_tpa.v``, ``tpa_bank.v``
     - Verilog netlists of the top and of the partition, without fillers, tap cells and decaps.
       The SRAMs and standard cells are leaf cells.
   * - SPEF
     - ``jadraque_tpa_<corner>.spef``, ``tpa_bank_<corner>.spef``
     - Parasitics of the top and of one partition, which is read under each of ``u_bank0`` to
       ``u_bank7``. The kit gives extraction rules for one corner only, so the three corners carry
       the same extraction.
   * - SDC
     - ``jadraque_tpa.func.sdc``, ``jadraque_tpa.shift.sdc``
     - Constraints for the ``func`` and ``shift`` modes

The Liberty models carry no driving cell, port delay or derate, which the chip's own constraints
give. They are written with ``scan_en`` free, so they hold the scan paths as well as the functional
ones. The setup arcs of ``scan_en`` are single-cycle arcs in the model, and the chip's constraints
must allow ``scan_en`` ten cycles of the functional clock, as the block's own timing does. The SDC files take their port delays
from the mean clock arrival at the port registers (``at_mean_arrival``), which is measured by the
SDC procedures of the installed ``signoff`` command, so they can be read only where that command is
installed.

Before the GDS is copied, every cell of the partition's own GDS is compared with the same cell in
the top's GDS, shape by shape. ``make handoff-check`` compares the setup and hold arcs of every
input port in the SS model with the flat timing of both levels at SS, with the driving cells,
port delays and derates left out as in the model. Every arc must agree with the worst flat path
from its port within 2%, and each one that does not is listed with that path.

Open items
----------

Flow run 36, the clean build of release 1.3, gives ``SIGNOFF PASS`` at both levels (27 and 28
passed) and passes every own check; the tables of this document are generated from it. The
earlier releases and their builds are in runs/releases.rst. The following stay open.

* The partition SDC's port budgets missed on 27 groups at SS and 5 at FF on release 1.0 (flow
  run 23), and on one item on release 1.1 (the top's share of ``rt_*`` on ``u_bank3``, 13.7 ps
  over, flow runs 30 and 31). On releases 1.2 and 1.3 (flow runs 32 and 36) every group of every
  partition meets its budget at SS and at FF. The top was closed with the partition's outputs at their budgeted
  arrival and its inputs at their budgeted required time, for setup, rather than at the view's
  (runs/release-1.2.rst); a top that integrates this partition should be closed the same way. Its
  stages do not see the minimum budgets, which ``make budgets`` judges at FF.
* The hand-off check passes on flow run 36 (761 of 761 arcs within 2%) with the partition's view
  holding ``scan_en`` to 60 ps; on flow run 29, at 130 ps, the ``scan_en`` setup arc was 23.9 ps
  short. The view's input arcs are written at its driving cell's edge, so an input driven near
  its 300 ps limit carries such an error.
* The partition's views of release 1.1 limit the slew at its inputs to 300 ps and the load on its
  outputs to 30 fF. A top built against release 1.0's views drives partition inputs at up to
  about 500 ps on its routed wires, over the kit's 320 ps, which no check of either level sees.
  On flow run 36 the top's worst slew at a partition input is 299.2 ps against 300 ps and
  elsewhere 319.5 ps against 320 ps (sign-off), and its worst hold at FF +2.6 ps.
* The SRAM views are typical only, so every SRAM figure is an estimate.
