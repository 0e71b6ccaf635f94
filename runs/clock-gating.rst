Clock gating in synthesis
=========================

The first top synthesis gave 66,201 cells against the specification's ceiling of 32,000 (the size
check allows 48,000). Most of the excess was hold multiplexers in front of registers with an
enable, since the kit has no enable flop and its flops have only an inverted output. Synthesis now
runs Yosys's ``clockgate`` with the kit's ``ICGx1_ASAP7_75t_R`` on every group of at least eight
registers that share an enable, and the scan step joins each inserted gate's SE pin to
``scan_en`` so that gated registers shift. The SRAM wrapper's own gates are left as they are.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
   * - tpa_bank (logic cells without buffers and ties)
     - 24,935 (22,845)
     - 14,719 (13,641)
   * - bank request queue, each of four
     - 4,714
     - 2,160
   * - jadraque_tpa (logic cells)
     - 66,194 (58,773)
     - 57,656 (52,000)
   * - distributor
     - 7,832
     - 6,034
   * - walker skid buffer, each
     - 2,758
     - 1,786
   * - walker job queue, each
     - 835
     - 412
   * - walker reorder buffer, each
     - 5,104
     - 5,144

The reorder buffer did not shrink, because its hold path had already been folded into the
return-lane select. 8,683 of the top's cells are inverters, most of them on the inverted flop
outputs. The top stays over its ceiling at 52,000 logic cells, which is listed as open.

With the partition's standard-cell area now 2,547 um2, below the 3,150 um2 at which two stacked
SRAMs make the columns too tall, the SRAMs stand side by side on the west edge. The partition is
96.2 x 58.3 um and the top die 257.4 x 250.0 um (aspect 1.03).

``scan_en`` was left free in the flow so that hold repair sees the shift paths. At one cycle its
fanout became the partition's worst path (run 5, -10.0 ps). The flow's sessions (not the sign-off
SDC) give paths from ``scan_en`` ten cycles for setup and keep hold on the launch edge, which is
the 10 ns shift period at which the pin changes. Run 6 then placed at -3.4 ps.

.. code-block:: text

   stage 3_place
   cells 15551
   utilization_pct 62.6
   slvt_pct 0.6
   setup_wns_ps -3.4
   hold_wns_ps -2.4

In run 6 the grant loop's worst path runs from a request port register through the live lookup
and the grant into a count register (-3.4 ps, 2 of 29 cells SLVT). The request port register to
the SRAM ``raddr_in`` pins has +51.8 ps and a queue entry to them +53.0 ps, with no SLVT cell. At
the top (run 7) the walker's step loop has +123.7 ps and its copy in the fetch sequencer +85.2 ps,
both without SLVT. QUEUE_DEPTH stays at 8: with clock gating no depth reaches 22,000 cells (12
gives 20,657), and a walker never has more than the eight requests its reorder buffer can hold,
so entries past eight could never be used.
