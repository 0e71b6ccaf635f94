Partition placement and the grant loop
======================================

Two placements of ``tpa_bank`` at SS with 5% OCV, 30 ps of setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Bank RTL
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - SLVT
   * - first version
     - detailed placement
     - -111.0
     - -35.7
     - -20.3
     - 25,315
     - 58.5%
     - 5.1%
   * - grant row resolved ahead
     - detailed placement
     - -1.1
     - -0.002
     - -18.8
     - 24,857
     - 58.2%
     - 0.1%

In the first run every failing path went from a request port register through the 128-way live
lookup, the queue's candidate logic and the grant into the live bits and counts.

.. code-block:: text

   Startpoint: read_row_q[2]_reg
   Endpoint: u_rows/live[67]_reg
     ...  362.18 ^ u_rows/_6835_/Y (AO21x2_ASAP7_75t_SL)
     ...  600.33 ^ g_queue[3].u_queue/_8333_/Y (OR2x2_ASAP7_75t_SL)
     ...  780.43 v u_grant/_179_/Y (OA31x2_ASAP7_75t_SL)

The lookup and the grant were in series. The grant row is now resolved for all 16 outcomes of
the four live lookups in parallel with them, and the lookups only select among the results at
the end. A second lookup that masked stale entries was removed from the path. In the second run
the worst path is the same loop into a count register, and it closes without help from SLVT.

.. code-block:: text

   Startpoint: rq_row_q[2]_reg
   Endpoint: u_rows/count[0][33]_reg
     ...  420.89 v place1679/Y (BUFx2_ASAP7_75t_SL)
     ...  665.85 v u_grant/_0963_/Y (AO32x2_ASAP7_75t_SL)
     ...  942.75 ^ u_rows/count[0][33]_reg/D (SDFHx1_ASAP7_75t_L)

The request port register to the SRAM ``raddr_in`` pins has +63 ps, a queue entry to the SRAM
+72 ps, and the SRAM output paths +540 ps. These rest on the typical-only SRAM view with the
10% derate and are estimates. Hold was not repaired at this stage (no clock tree yet).
