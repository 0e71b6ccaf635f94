Jadraque-TPA integration notes
==============================

Jadraque-TPA is delivered as one hard block, ``jadraque_tpa``, with its eight ``tpa_bank``
partitions placed inside it. The GPU carries six of these blocks, one per geometry cluster, each
between its cluster's tessellator and primitive setup. Where the six are placed, the clock spine
that balances them with their neighbours and the routing between the clusters are part of chip
integration and lie outside this block.

Outline and pins
----------------

The die is planned at 256 x 306 um and is corrected after the first synthesis (see the
specification, Sizes after the first synthesis). The tessellator pins and ``clk`` are on the north
edge and the triangle pins on the south edge. Signals use M1 to M7. M8
and M9 carry power only, and the supply pins are on M9.

Clock
-----

The block has one clock, ``clk`` (SDC clock ``core_clk``), at 1.0 GHz in the ``func`` mode and at
100 MHz in the ``shift`` mode. No clock is generated or divided inside. The insertion delay from
the block pin to any flop or SRAM is at most 595 ps, and the block's own flops arrive at about
450 ps. The tessellator and primitive setup are expected to balance to the same spine, because the
port budgets below count from the mean clock arrival at the port registers.

Reset
-----

``rst_n`` is active low. Its assertion is asynchronous and its release is synchronized inside the
block by two stages, so it may come from any source that is glitch-free. Every register reaches its
reset state by the fourth edge of ``clk`` after ``rst_n`` rises, provided the clock runs, because
the partitions take the synchronized reset through two more registers. While the block is in
reset, ``tess_ready`` and every ``triN_valid`` are low, and no transfer is accepted. Everything in
flight is lost, and the tessellator must restart with a patch header. The block has one clock
domain, so there is no partial reset.

Port budgets
------------

At the block pins the following is assumed outside the block.

.. list-table::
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

The delays count from the mean clock arrival at the port registers. The budgets of the partition
ports inside the block are given in the specification's table Partition port budgets.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at 100 MHz with
``scan_en`` high. Each chain passes through one partition and the top's own flops. ``scan_en`` must
be low in functional operation. The SRAMs are not on the chains, and their clock gates keep their
test enable tied low.

Power
-----

The static IR-drop limit of 2% per rail covers the block alone, 0.6% in each partition and 1.4% in
the top. The drop of the chip grid up to the block's M9 pins comes on top of it. Each of the 16
SRAMs is taken at 1.5 mW for IR drop. The SRAM clocks are gated with their read and write enables,
which brings each SRAM to about 0.85 mW at the sustained rate (an estimate on the typical-only SRAM
view).

Hand-off views
--------------

The Makefile builds the following views from the routed database of each level.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of ``jadraque_tpa`` with the eight partitions and 16 SRAMs merged
   * - LEF
     - Abstract with the outline, pins and routing blockages up to M9
   * - Liberty
     - Timing model of the block, one file for each corner (SS, TT and FF)
   * - Netlist
     - Verilog netlist of the top, with ``tpa_bank`` as a separate module and the SRAMs as cells
   * - SPEF
     - Parasitics of the top and of ``tpa_bank``, from one set of extraction rules, which the kit
       gives for one corner only
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes

The SRAM macro ``fakeregfile_128x64`` and the standard cells are taken from the ASAP7 platform,
which the chip must read for its own views.

Sign-off status
---------------

The block is not signed off. The partition is routed and streamed to GDS, its views (LEF,
Liberty per corner, netlist and SPEF) are written from the routed database, and its whole
sign-off run passes. The top is built on those views with its own partition clock trunk, routed
and streamed to GDS; its whole sign-off run misses setup by 58 ps after routing, slew, the
gate-level simulation, the RTL comparison, the V6 spacing of its grid in the band and its cell
ceiling, and 29 routing markers are left. The top synthesizes to 57,656 cells against the
ceiling of 32,000 in the specification's limits. Every open item stands with its figure in the
sign-off folder's list of open items.
