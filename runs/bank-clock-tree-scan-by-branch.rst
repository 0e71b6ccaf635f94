Partition clock tree with chains stitched by clock branch
=========================================================

Run 9 met hold only with 3,589 delay cells, nearly all on scan shift paths between the gated and
the free clock trees. The tree builder gives the 64 clock gates a tree of their own from ``clk``
and the 849 free flops another, and the two share only the port, so the 5% derates count on the
whole latency of every path between them. A chain stitched purely by location crossed between
the trees at almost every step.

The stitcher now groups the scan flops by the net on their clock pin at global placement, which
is one clock gate's branch or the free registers. Branches are taken in the order of their
centres, and the flops of one branch follow the same 5 um serpentine as before, so a shift path
joins two branches only at the ends of a branch (65 branches in all). Nothing else changed from
run 9.

.. code-block:: text

   scan: 5265 flops swapped to SDFH
   scan: 64 clock gates enabled by scan_en
   scan: 65 clock branches
   [INFO RSZ-0046] Found 196 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 234 hold buffers.
   stage 4_cts
   cells 17175
   cell_area_um2 3361.6
   utilization_pct 68.8
   slvt_pct 1.8
   setup_wns_ps 5.4
   hold_wns_ps 4.3

Hold cells fell from 3,589 to 234 and utilization after the tree from 75.8% to 68.8%. The chains
are longer in wire, which placement-based timing of the shift paths does not penalize at 10 ns.
