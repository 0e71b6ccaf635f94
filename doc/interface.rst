Jadraque-TPA interface specification
====================================

The block has one input stream from the tessellator and four triangle streams to primitive setup,
all valid/ready and all on ``clk``. The bank partition ``tpa_bank`` has its own ports, which the
top drives and which the bank testbench drives directly. This document gives what is seen at these
ports, fully enough to verify the block and the partition from it.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``tess_valid``
     - in
     - 1
     - A beat is offered
   * - ``tess_ready``
     - out
     - 1
     - Registered, gated low by the reset from its assertion
   * - ``tess_data``
     - in
     - 168
     - Beat, formats below
   * - ``tri0_valid`` to ``tri3_valid``
     - out
     - 1 each
     - Registered, gated low by the reset from its assertion
   * - ``tri0_ready`` to ``tri3_ready``
     - in
     - 1 each
     -
   * - ``tri0_data`` to ``tri3_data``
     - out
     - 208 each
     - Registered triangle, format below
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, connected by the flow's chain insertion

Valid/ready rules
-----------------

A transfer happens at a rising edge of ``clk`` at which valid and ready are both high. A source
holds valid high and its data stable until the transfer. A ``triN_valid`` never falls without a
transfer, except at reset. The block's ready and valid outputs do not depend combinationally on
any input other than ``rst_n``. The four triangle streams are independent, and a stall of one of them stalls the
others only once the input stream has to wait for that walker.

Beat formats
------------

The kind of a beat is ``tess_data[167:166]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Beat
   * - ``2'b00``
     - Point pair
   * - ``2'b01``
     - Patch header
   * - ``2'b10``
     - Configuration
   * - ``2'b11``
     - Reserved, accepted and dropped

Point record
~~~~~~~~~~~~

A point record is 64 bits. The block copies it into the triangles without looking into it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - u, fixed point
   * - [47:24]
     - v, fixed point
   * - [63:48]
     - Point index

Point pair
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:0]
     - Point A, ring position 2m
   * - [127:64]
     - Point B, ring position 2m + 1
   * - [128]
     - B valid, 0 on the last beat of a ring with an odd point count
   * - [134:129]
     - Ring r (0 to 32)
   * - [141:135]
     - Pair index m (0 to 127)
   * - [157:142]
     - Patch tag
   * - [165:158]
     - Reserved, zero

Patch header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [6:0]
     - Outer edge 0 segments (1 to 64)
   * - [13:7]
     - Outer edge 1 segments
   * - [20:14]
     - Outer edge 2 segments
   * - [27:21]
     - Outer edge 3 segments (quad only, zero for a triangle)
   * - [34:28]
     - Inside segments U, or n for a triangle (1 to 64)
   * - [41:35]
     - Inside segments V (quad only)
   * - [42]
     - Domain, 0 triangle and 1 quad
   * - [58:43]
     - Patch tag
   * - [165:59]
     - Reserved, zero

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Bits
     - Field
     - Reset value
   * - [3:0]
     - Walker enable, bit w for walker w
     - ``4'b1111``
   * - [10:4]
     - Reclamation threshold in rows, clamped to 94
     - 0
   * - [165:11]
     - Reserved, ignored
     -

Triangle format
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:0]
     - Vertex 0
   * - [127:64]
     - Vertex 1
   * - [191:128]
     - Vertex 2
   * - [207:192]
     - Patch tag of the patch header

The vertices are the point records of the stitch rule in the specification's order: an outer step
gives (O[o], O[o+1], I[i]) and an inner step gives (O[o], I[i+1], I[i]).

Stream contract
---------------

The tessellator guarantees the following, and the block does not check it.

* Every patch is a header followed by all point pairs of ring 0, then ring 1 and so on to ring K,
  in ring order and in pair order m = 0, 1, 2 and so on.
* Configuration and reserved beats may come between any two beats.
* A beat never spans two rings.
* The ring geometry follows from the header as the specification gives it, and the ring and pair
  fields of every beat agree with it.
* A triangle has n = 1 only with all outer edges 1, and otherwise n >= 2.
* A quad has U >= V >= 1, and outer edges 1 and 3 are 1 when V = 1.

Every walker's triangle sequence follows from the stream alone, because jobs go to the enabled
walkers in strict round robin. The testbench checks each ``triN_data`` stream against the
reference model's sequence for that walker, triangle by triangle, and checks that no extra
triangle appears.

Reset at the ports
------------------

``rst_n`` may be asserted at any time, also in mid-traffic, and must stay low across at least one
rising edge of ``clk``. From the assertion until the internal reset is released, which is two
rising edges after ``rst_n`` rises, ``tess_ready`` and every ``triN_valid`` are low and no transfer
takes place on any port. Both fall with ``rst_n`` itself, without waiting for a clock edge.
Everything in flight is lost: beats accepted before the reset, rows in the banks, jobs and
triangles not yet transferred. The configuration returns to its reset values.

``tess_ready`` rises at the third rising edge after ``rst_n`` rises. After the release the block
expects a patch header as the first point-related beat. A beat offered in the first cycle after
the release is held by the source until then and is accepted at the fourth edge, and the stream
continues normally from it.

Latency contract
----------------

The testbench measures the request-to-data latency through the ports. Let A be the edge at which
the beat that dispatches a job is accepted (``tess_valid`` and ``tess_ready`` high). On an idle
walker, one whose job queue is empty and whose previous job has emitted its last triangle, the
job's first outer request loads the walker's request register at edge A + 3 and its first inner
request at edge A + 4. This holds when the distributor takes the beat at edge A + 1, the edge after
it is accepted. A beat that waits in the input or skid register, for the job register of a walker
it dispatches to or behind another beat that waits, moves both requests later by the edges it
waits. The triangle that first uses both first pairs is valid at ``triN_valid``
two edges after the later of the two pairs loads the reorder buffer.

If T is the edge at which that triangle is first valid, the two first pairs have loaded the
reorder buffer by edge T - 2, and the request-to-data latency of the job's first reads is at most
T - A - 5 cycles. Without contention it must be at most 9 cycles for every bank. The latency run
prints one line per bank and ``FIGURE req_to_data_max_cycles N``.

At the partition, a request that loads the ``rq_`` port register at edge e, for a live row of an
otherwise idle bank, loads the return register at edge e + 2 to e + 5, depending on the turn.

Where requests meet
-------------------

The table gives the outcome wherever two requests or transfers can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read and write of one row in one cycle (bank ports)
     - The read returns the old record and releases it, and the write completes. The row then
       holds the new record, its count is ``wr_count`` and it is live. The write is legal only if
       the row's count is zero after the release, so the old count must have been 1. The protocol
       never does this, and only the bank testbench drives it.
   * - Two walkers with unread requests in one bank
     - One read is granted per cycle. The walker whose return turn comes next is served first,
       then the following walkers in cyclic order, and within a walker the lowest queue slot goes
       first.
   * - Two walkers reading the same row
     - Both reads are granted, in the grant order above, and each releases the row once.
   * - Returns from one bank
     - Bank b returns only to walker (T + b) mod 4 in cycle T. A walker's returns from one bank
       come in the order of the queue slots that hold their data, not in request order.
   * - Order of a walker's returns
     - Free. Every return carries the tag of its request (``rt_tag`` = the ``rq_tag`` of the
       request), and the walker files it in its reorder buffer by that tag. A walker receives at
       most two returns in a cycle, one on each lane, each from a bank whose turn it is.
   * - Read of a row that is not yet written
     - The request is held in its queue until the row's write has landed, and is then granted. It
       is never granted in the cycle in which the write is in the ``wr_`` port register. No error is
       flagged.
   * - Request into a full queue
     - Never happens, because a walker holds ``QUEUE_DEPTH`` credits per bank and gets one back
       only when a return from that bank reaches it. The bank asserts it.
   * - Triangle stream stalled while returns arrive
     - Every return is accepted, because its reorder-buffer row was reserved with the request.
       The walker stops issuing requests when no row is free.
   * - Configuration beat in mid-stream
     - Takes effect at the next patch header. The patch in progress keeps the old setting.
   * - Configuration with enables ``4'b0000``
     - Ignored as a whole, the threshold in it too.
   * - Threshold above 94
     - Clamped to 94.
   * - Walker disabled while it holds jobs
     - It finishes every job it holds. Later jobs go to the next enabled walker in round-robin
       order.
   * - Reset in mid-traffic
     - Everything in flight is lost and the stream restarts with a header (see Reset at the
       ports).
   * - Job queue of the next walker full
     - The job waits in that walker's job register in the distributor, and the jobs of later beats
       for other walkers go ahead. A beat whose job would go to a walker whose job register is
       still occupied waits in the input register, one more beat may be taken, and ``tess_ready``
       is then low until the register is free. The job is never given to another walker.
   * - Storage full
     - A ring is admitted at its first beat only when the free rows cover its span and the
       threshold. Its first beat waits in the input register, one more beat may be taken, and
       ``tess_ready`` is then low until the ring is admitted.

tpa_bank ports
--------------

Every port of the partition is registered inside it. The ``wr_`` and ``rq_`` inputs are captured in
port registers, ``rst_n`` is registered once, and every output comes from a register. The behaviour
behind these ports is given in the specification under Bank pipeline.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous, registered once inside
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, tied to 0 in the RTL, connected by chain insertion
   * - ``wr_valid``
     - in
     - 1
     - Write a row
   * - ``wr_row``
     - in
     - 8
     - Row [6:0] and wrap bit [7]
   * - ``wr_count``
     - in
     - 2
     - Reference count of the row (1 to 3)
   * - ``wr_data``
     - in
     - 128
     - Point A [63:0] and point B [127:64]
   * - ``fr_ptr``
     - out
     - 8
     - Free pointer F_b, the oldest row that may still be live, with its wrap bit
   * - ``fr_live``
     - out
     - 1
     - F_b differs from W_b, so the bank may hold a live row
   * - ``rq_valid``
     - in
     - 4
     - Request from walker w on bit w
   * - ``rq_row``
     - in
     - 28
     - Row of lane w at [7w+6:7w]
   * - ``rq_tag``
     - in
     - 12
     - Reorder-buffer index of lane w at [3w+2:3w]
   * - ``rt_turn``
     - in
     - 2
     - Walker served by the return register load at the second edge after the value is
       presented
   * - ``rt_valid``
     - out
     - 1
     - The return register holds a row
   * - ``rt_walker``
     - out
     - 2
     - Walker that the return is for
   * - ``rt_tag``
     - out
     - 3
     - Tag of the request
   * - ``rt_data``
     - out
     - 128
     - The row

The top drives ``rt_turn`` of bank b with (T + b + 2) mod 4 in cycle T, so that the return register
of bank b holds a row for walker (T + b) mod 4 in cycle T. A write sets the row's live bit, loads
its count and sets W_b to ``wr_row`` + 1 at the edge after its port register loads. A partition
holds ``rt_valid`` and ``fr_live`` low from the second rising edge at which ``rst_n`` is low, and
takes a ``wr_`` or ``rq_`` input from the second rising edge at which ``rst_n`` is high.
