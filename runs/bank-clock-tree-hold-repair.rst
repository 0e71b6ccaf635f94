Partition clock tree with hold repair
=====================================

The first clock tree (run 8) stopped on ``RSZ-0025``. That message is the end-of-run check of the
setup repair at the 70% utilization cap, so hold repair never started.

The tree builder gives the 64 inserted clock gates and the two SRAM wrapper gates a tree of their
own from ``clk``, and puts the 849 ungated flops on a second tree behind three balancing buffers.
The two share only the port (CRPR 0.00 between them), so the 5% derates count on the whole
latency of every path between a gated and an ungated register. The scan chains, ordered by
location, cross between the two trees all the time. That left 3,551 hold violations at FF, most
on scan inputs by up to about 22 ps.

The clock stage now repairs setup with an 85% cap and then repairs hold with the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which are barred everywhere else. Hold repair runs with a 5 ps
margin and a 30% buffer limit. Setup is repaired once more after legalization, keeping the hold
cells.

.. code-block:: text

   [INFO RSZ-0046] Found 3551 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3589 hold buffers.
   stage 4_cts
   cells 20530
   utilization_pct 75.8
   setup_wns_ps 4.4
   hold_wns_ps 1.1

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - flop insertion delay (late arrival)
     - 237.0 to 281.6 ps
     - 141.7 to 164.1 ps
   * - SRAM clock pins
     - 273.5 to 278.0 ps
     - 154.7 to 158.5 ps
   * - spread of flop arrivals
     - 44.6 ps
     - 22.4 ps
   * - setup WNS
     - +4.4 ps
     - +142.2 ps
   * - hold WNS
     - +9.5 ps
     - +1.1 ps

Insertion stays under the 350 ps limit but over the 250 ps target. The 3,589 hold cells add 9.3%
of area and take the core to 75.8%, which has not been routed yet. The lasting fix is one trunk
for the gated branches and the free flops, or chains ordered within each gate branch. Either
would remove most of these cells, and it is the next change to the clock and scan scripts.

The stage's own latency report pairs the FF minimum with the SS maximum, so its "157 ps skew" is
not a skew. The figures above come from one-corner sessions on the final database.
