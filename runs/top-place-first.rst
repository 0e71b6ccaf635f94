First top placement, and the size of the top
============================================

``jadraque_tpa`` was floorplanned and placed on abstract views of the bank taken from its
placed database (an earlier bank RTL than the final one of the day).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - floorplan
     - +69.8
     - 0
     -
     - 66,245
     - 8,500
     - 40.9%
   * - global placement
     - +59.0
     - 0
     -
     - 62,734
     - 9,128
     - 43.9%
   * - detailed placement
     - +56.1
     - 0
     - +3.2
     - 63,827
     - 9,214
     - 44.3%

The die is 267.5 x 303.0 um (aspect 0.883) with a band of 57 um between the columns. Timing
closes, but the top synthesized to 66,201 cells, twice the planned ceiling of 32,000.

.. code-block:: text

    66201  8.5E+03 jadraque_tpa
     5104  694.606   tpa_walker_rob$jadraque_tpa.u_walker0.u_rob
     2758  370.245   tpa_walker_skid$jadraque_tpa.u_walker0.u_skid
     3190  401.431   tpa_walker_step$jadraque_tpa.u_walker0.u_step

Most of the excess is hold multiplexers in front of registers with an enable. The kit has no
enable flop and its flops have only an inverted output, so each such bit costs about four
cells. The reorder buffers (1,024 bits per walker) and the output skid buffers (624 bits per
walker) are loaded once per entry, which suits clock gating. The next synthesis gates those
registers with the kit's ICG cell.
