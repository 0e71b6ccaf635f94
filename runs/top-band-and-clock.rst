Top band and clock tree
=======================

The first global route of the top, on the band of run 7 (60.6 um, 56% of its rows filled),
overflowed at the walkers' reorder buffers and the crossbar in the middle of the band. Its extra
iterations took 1.5 to 2 minutes each and were stopped after 15, and the tree builder's
non-default rules were dropped on the reorder buffers' clock nets to make room. The band is now
sized for 42% of the row area (74.5 um, die 271.2 x 250.0 um, aspect 1.085), and global placement
is routability-driven at the top. Global routing then ended without overflow in 20 minutes,
repair included.

The first clock tree of the top left the partition pins at 221 to 239 ps at SS. The clock port's
driver (BUFx4) fed 120 um of wire to the tree's root at the middle of the die, which arrived with
109 ps of slew, and the branches down the band reached 100 ps of slew before their leaf buffers.
A BUFx16f now drives the wire next to the pin, and the tree is buffered every 40 um with buffers
up to BUFx16f. On the 60.6 um band that gave 184 to 199 ps at the leaf buffers, and on the wider
band 194 to 225 ps at the partition pins.

The tree builder balances the top's flops against the partitions' Liberty clock tree path
(241.6 ps at SS in the views of the partition's clock-tree stage) with chains of delay buffers in
front of the clock gates. Its own delay estimate differs from the timer's, and the deep gated
branches of the reorder buffers come out latest.

.. list-table:: Clock arrival at SS with placement parasitics, wide band
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - partition clock pins (8)
     - 194 to 225
   * - top flops (11,179), minimum, median, maximum
     - 444, 499, 588
   * - top flops, 10th and 90th percentile
     - 462 and 573

.. code-block:: text

   stage 4_cts
   cells 59804
   utilization_pct 41.1
   slvt_pct 0.4
   setup_wns_ps 5.7
   hold_wns_ps 2.4
   stage 5_1_global_route
   cells 61262
   setup_wns_ps 0.4
   hold_wns_ps 9.8

The trunk misses its 200 ps allocation by up to 25 ps, and the reorder buffers' flops lie up to
about 130 ps after the partitions' flops (about 455 ps), against a window of +45 ps. The next step
is a trim of the delay chains after the tree, branch by branch, and a trunk built down the band
with one tap per row of partitions.
