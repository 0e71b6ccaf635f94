First partition clock tree
==========================

The first clock tree of ``tpa_bank`` put the two SRAM clock pins of each wrapper gate on one
``ICGx1`` output (53 fF), whose 0.8 ns slew clocked the SRAMs at 805 ps. A ``BUFx12`` now follows
each wrapper gate. The tree builder did not place the SRAM clock pins on its macro tree here, so
no disconnection was needed.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Value
     - Budget
   * - flop insertion delay
     - 208 to 279 ps (304 ps on the fall edge)
     - 250 ps target, 350 ps limit
   * - SRAM clock pin arrival
     - 271 ps
     -
   * - skew
     - 71 ps
     -
   * - setup after the tree, before repair
     - -23.6 ps (+0.03 ps after repair)
     -
   * - hold after the tree
     - -39.8 ps, 1,668 endpoints (1,482 on scan inputs)
     -

Hold repair stopped at once:

.. code-block:: text

   [ERROR RSZ-0025] Max utilization reached.

The tree took the core to 68.3% against the 70% cap. With the cap at 80% in a scratch run, repair
inserted 3,579 buffers (+6.6% area) and stopped on ``RSZ-0060`` at -14.2 ps. The partition grew
from 52% at the floorplan to 62% at placement, mostly from the scan flops. The next attempt needs
more room in the partition core, or chains stitched within each clock-gate branch so that the
shift paths stop crossing the tree. Both change the partition's outline and so the top's, and
are the next decision. Building the tree with ``-no_insertion_delay`` was worse (235 ps of skew,
-109 ps of hold).
