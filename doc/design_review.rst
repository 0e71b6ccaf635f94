Jadraque-TPA design review
==========================

The plan was reviewed before design work began by working concrete cases through it. R1 to
R10 are the faults found then. S1 to S3 were found in a second review of the plan, and M1 was
found by the protocol models. Each fault is fixed in the
specification, and the last column names the run that covers it. Testbench runs are named by
their ``+test=`` argument, with "bank" for the bank testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one free pointer per bank and no wrap bit, full and empty looked alike after reset. A
       factor-64 quad with every triangle stream stalled wrapped W back onto ring 0. Banks that
       small patches never reach kept a pointer that never moved, so ``tess_ready`` stayed low for
       good after about 43 factor-4 triangle patches.
     - high
     - 8-bit pointers with a wrap bit and a live flag. The distributor counts only live banks and
       its own bases in flight.
     - ``reset``, ``full``, ``small``, bank ``free_pointer``, bank assertion on writes to a row
       with a count
   * - R2
     - A factor-2 triangle patch ends in a one-beat centre ring, and its job could reach a far
       bank with the read before the write. The read returned an older ring's point or
       decremented a zero count, and the row never freed.
     - high
     - A live bit per row. The grant holds a request until its row is written, and a count
       underflow is an assertion.
     - bank ``first_write``, ``small``, ``degenerate``
   * - R3
     - The centre line of a quad with inside factors 64 and 2 is used on the top and again on the
       bottom edge, but its count was 1, so the first read freed it.
     - high
     - A line is read once per pass and its rows carry a count of 2.
     - ``degenerate``
   * - R4
     - A threshold of 100 rows admits ring 0 of a factor-64 quad but never ring 1, and the packet
       that would lower it waits behind ring 1. Enables of 0000, or a walker disabled in
       mid-job, stopped the stream the same way.
     - medium
     - Threshold clamped to 94, all-zero enables ignored, a disabled walker finishes its jobs,
       packets take effect at the next header.
     - ``config``
   * - R5
     - A pipeline station on one bank's return delivered its row a cycle late, onto a walker that
       two other banks already served, and the latency margin counted a station in one
       direction only (8 + 2 = 10 cycles).
     - medium
     - The SRAM output bypasses into the return register at the walker's turn (4 to 7 cycles).
       Stations go on every bank alike, or a bank's turn is advanced by its stations.
     - ``latency``, crossbar assertion of two returns per walker, flat timing on ``rq_`` and ``rt_``
   * - R6
     - Pair 0 of every ring was in bank 0, so each stitch opened with two reads of one bank and
       lost four cycles.
     - medium
     - Pair m of ring r goes to bank (m + r) mod 8.
     - ``latency``, ``workload``
   * - R7
     - Returns cannot be refused, and with a stalled triangle stream a walker kept issuing until
       its buffer overflowed. A buffer sized by the credits would need 64 rows, and the top's
       estimate of 16,000 cells was low even with 8.
     - high
     - A reorder-buffer row (8 per walker) is reserved with each request. The top's size is
       corrected after the first synthesis.
     - ``backpressure``, cell count per unit at the first synthesis
   * - R8
     - A 200 ps trunk, a partition at its 350 ps limit and a 50 ps balance window added up to
       600 ps against 595 ps.
     - medium
     - Top flops balanced within -50 and +45 ps, partition target 250 ps. The triangle outputs
       were also reported short, but port delays count from the mean clock arrival at the port
       registers, so that part was no fault.
     - insertion delay report at both levels, flat timing at SS on ``tri*`` and ``tess_ready``
   * - R9
     - A 10% derate does not turn the typical-only SRAM view into an SS view. With the kit's
       factor of 1.45 it hid 75 ps on SRAM output paths and 18 ps on the grant loop.
     - medium
     - The derate stays in the SDC and the design keeps 75 ps and 20 ps of extra slack. Figures
       resting on the view are marked as estimates.
     - flat timing at SS through ``raddr_in``, ``ren_in`` and ``rdata_out`` of all 16 SRAMs
   * - R10
     - With free-running clocks each SRAM draws 5.4 mW, 86 mW for 16, against 24 mW in the IR
       split.
     - medium
     - The wrapper gates the read clock with the grant and the write clock with the write valid,
       about 0.85 mW per SRAM.
     - power on the ``workload`` activity, static IR drop at both levels
   * - S1
     - Nothing triangulated the area inside the innermost ring, and a patch with a single ring
       produced no job, so the stream hung behind it.
     - high
     - An interior job for an innermost ring that encloses area, with its read in the count.
     - ``degenerate`` (triangle n = 1, 1 x 1 quad, quad 2 x 1)
   * - S2
     - A bank could return two rows of one walker in a different order than requested, and the
       walker had nothing to tell them apart.
     - high
     - Every request carries its reorder-buffer index as a tag, which comes back with the return.
     - bank ``fairness``, bank ``random``, ``random``
   * - S3
     - The release flags that the walker sent did not agree with the counts for a degenerate
       quad centre, so a row freed early or never.
     - high
     - Every granted read releases once, and the count is the number of reads of the row,
       including both passes of a line and the pair read for both rows of an interior strip.
     - ``degenerate``, message model
   * - M1
     - A bank that receives no write while W moves on by 128 to 255 rows stops F_b on the first
       new row with the wrap bit of the previous lap. Admission then fails until a row frees that
       only the next ring can free.
     - high
     - A write to a bank that holds no live row loads F_b with the written row.
     - bank pipeline model, ``idle_bank`` (fails with the reload removed: ``tess_ready`` stays
       low with ring 1 of the 8 x 8 quad waiting)
