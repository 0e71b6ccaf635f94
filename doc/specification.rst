Jadraque-TPA specification
==========================

Jadraque-TPA is the tessellation-output primitive assembler of one geometry cluster. It takes
the tessellator's stream of domain points, two points per beat, and returns four streams of
triangles. Points are written into eight banks of two-port SRAM. Four walkers read them back ring
by ring and stitch each pair of neighbouring rings into triangles, and a request and return
crossbar joins the walkers to the banks. The GPU carries six of these blocks, one per cluster.

The block runs on one clock, ``clk``, at 1.0 GHz in the functional mode and at 100 MHz in scan
shift. It is built in ASAP7 on two levels. The bank partition ``tpa_bank`` is hardened once and
placed eight times, and the top ``jadraque_tpa`` holds the distributor, the walkers, the crossbar,
the reset synchronizer and the clock trunk. Ports and formats are given in the interface
specification.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top module and sign-off configuration
     - ``jadraque_tpa``
   * - Partition module and sign-off configuration
     - ``tpa_bank``, instances ``u_bank0`` to ``u_bank7``
   * - Walkers
     - ``tpa_walker``, instances ``u_walker0`` to ``u_walker3``
   * - Other top units
     - ``tpa_distributor`` (``u_distributor``), ``tpa_crossbar`` (``u_crossbar``),
       ``tpa_reset_sync`` (``u_reset_sync``)
   * - SRAM macro and its wrapper
     - ``fakeregfile_128x64`` (ASAP7 platform), ``tpa_sram``
   * - Clock gate wrapper
     - ``tpa_clock_gate`` (ICGx1_ASAP7_75t_R with SE tied low)
   * - Clock
     - port ``clk``, SDC clock ``core_clk`` at every level
   * - Reset
     - ``rst_n``, active low, asynchronous at the block pin and synchronous at the partition pin
   * - Modes
     - ``func`` (1.0 ns) and ``shift`` (10 ns), each with its own SDC
   * - Corners
     - SS (0.63 V, 100 C) with maximum RC, TT, and FF with minimum RC
   * - Sizing parameter
     - ``QUEUE_DEPTH``, request queue depth per walker in each bank, 4 to 12, planned 8, set to 8

``QUEUE_DEPTH`` is a parameter of ``tpa_bank`` and ``tpa_walker`` with a default of 8 and is never
overridden at an instance.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Level
     - Contents
   * - Distributor
     - top
     - Input register and skid, beat decode, header state, ring geometry and reference counts, row
       allocator with admission, write fan-out to the eight banks through the same number of
       pipeline stations for every bank, job dispatch with one job register per walker,
       configuration
   * - Bank (x8)
     - partition
     - Two ``fakeregfile_128x64`` behind ``tpa_sram``, one request queue of ``QUEUE_DEPTH`` entries
       per walker, one-cycle grant with the SRAM read issue, a reference count and a live bit per
       row, write pointer W_b, free pointer F_b, return register
   * - Walker (x4)
     - top
     - Job queue of two descriptors, fetch sequencer with per-bank credits, request register,
       reorder buffer of 8 rows, step machine with the reuse store, output register with a
       two-entry skid buffer
   * - Crossbar
     - top
     - Request fan-out from four walkers to eight banks, turn counter, return multiplexers
   * - Reset synchronizer
     - top
     - Two-stage synchronizer for ``rst_n``

Data flow
---------

Beats and rings
~~~~~~~~~~~~~~~

A patch arrives as a header beat followed by the point pairs of ring 0, ring 1 and so on up to
the innermost ring K. Every ring is sent in pair order m = 0, 1, 2 and so on, and a pair beat
carries the points at ring positions 2m (point A) and 2m+1 (point B). A ring with an odd point
count ends with a beat whose point B is marked invalid, and a beat never spans two rings.
Configuration and reserved beats may come between any two beats. A point record is 64 bits and is
copied without being looked into.

Ring geometry
~~~~~~~~~~~~~

The ring geometry follows from the header alone. Positions run around a ring from corner 0, edge
after edge.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Domain
     - Innermost ring K
     - Ring 0 edges
     - Ring k (k >= 1) edges
   * - Triangle, inside n
     - floor(n/2), 0 when n = 1
     - (e0, e1, e2)
     - every edge n - 2k
   * - Quad, inside U >= V
     - floor(V/2)
     - (e0, e1, e2, e3)
     - (U - 2k, V - 2k, U - 2k, V - 2k)

A ring is one of three kinds. A normal ring is a closed loop of S points, S being the sum of its
edges, and corner e lies at the sum of the edges before e. A quad ring with V - 2k = 0 and
U - 2k = L > 0 is a line of L + 1 points at positions 0 to L. A ring whose edges are all zero is a
single centre point. A ring of p points takes P = ceil(p/2) beats.

The innermost ring encloses area when it is normal. This happens for a triangle ring with edges
(1, 1, 1) and for a quad strip with edges (a, 1, b, 1), where a = b except in a single-ring patch,
which has a = e0 and b = e2. The tessellator guarantees that n = 1 occurs only with all outer
edges 1, that U >= V >= 1, and that outer edges 1 and 3 are 1 when V = 1.

Storage mapping
~~~~~~~~~~~~~~~

A pair is stored as one row of a bank, point A in SRAM A (row bits [63:0]) and point B in SRAM B
(bits [127:64]). Pair m of ring r is stored in

* bank (m + r) mod 8,
* row (base_r + (m + (r mod 8)) div 8) mod 128.

A ring takes span = (P - 1 + (r mod 8)) div 8 + 1 rows from base_r in every bank, although some
banks leave the first or the last of them unused. Starting each ring one bank further on keeps
the first outer and the first inner read of a stitch in different banks. The block stores
8 x 128 x 2 = 2,048 points.

Jobs
~~~~

A patch gives the following jobs, in this order:

* stitch(r - 1, r) for r = 1 to K, with ring r - 1 as the outer and ring r as the inner ring,
  dispatched when the last beat of ring r is accepted,
* interior(K) if ring K encloses area, dispatched when the last beat of ring K is accepted, after
  stitch(K - 1, K).

Jobs are given to the enabled walkers in strict round robin. The distributor keeps the number of
the walker that received the last job (3 after reset) and gives the next job to the next enabled
walker after it. The triangle sequence of every walker therefore follows from the input stream
alone, and the testbench checks it triangle by triangle.

Each walker has a job queue of two entries, which holds its running job and the next one, and one
job register in the distributor ahead of it. A job waits in its walker's register while that
walker's queue is full, and jobs for other walkers go past it. A beat whose job would go to a
walker whose register is still occupied is held in the input register with its row write, one
more beat may be taken into the skid register, and ``tess_ready`` is then low until the register
is free. With one walker enabled, the interior job of a beat waits in the register behind the
stitch job of the same beat. A job counts as finished once its last triangle has entered the
walker's output register or skid, which hold three triangles. A walker whose triangle stream is
stalled therefore holds at most three unfinished jobs (the running one, the next one and the one
in its register), or four when it is the only enabled walker and its register holds both jobs of
one beat, and the input stops at the latest on the beat after the one that dispatches one more.
Jobs dispatched by earlier beats are not held back.

Stitch rule
~~~~~~~~~~~

A row is a list of s + 1 points with s segments (s >= 0). An outer row O of so segments is
stitched with an inner row I of si segments in so + si steps, starting with o = 0 and i = 0::

    repeat so + si times
        if (2o + 1) * si <= (2i + 1) * so
            emit (O[o], O[o+1], I[i]);  o = o + 1      outer step
        else
            emit (O[o], I[i+1], I[i]);  i = i + 1      inner step

In incremental form D starts at so - si, an outer step is taken while D >= 0 and subtracts 2si,
and an inner step adds 2so.

A stitch job takes the edges e = 0 to E - 1 in order (E = 3 for a triangle, 4 for a quad) and
stitches outer row e of ring r - 1 with inner row e of ring r. The rows are:

* row e of a normal ring, positions c[e] to c[e] + s[e], where position S is position 0,
* the inner rows of a line, points 0 to L on edge 0, point L alone on edge 1, points L down to 0
  on edge 2 and point 0 alone on edge 3,
* the inner row of a point, point 0 with no segments on every edge.

An interior job on ring K is one stitch of row A, positions 0 to a, as the outer row, with row B,
positions S - 1 down to a + 1, as the inner row. For the triangle ring (1, 1, 1), a = 1 and b = 0,
so row A is positions 0 and 1 and row B is position 2. For a strip (a, 1, b, 1), S = a + b + 2. A
job makes the sum of so + si over its rows in triangles, and every triangle carries the patch tag
of its patch.

Reads and reference counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

A walker reads one pair, one bank row, per request, in exactly the order in which it first uses
the pairs.

* At the start of a job it reads pair 0 of the outer row, then the first pair of the inner row
  (pair 0, or pair (S - 1) div 2 for row B of an interior job).
* At each step, when the advancing row enters a point whose pair is not the row's current pair,
  it reads that pair. A step makes at most one read.
* Position S of a normal ring is position 0. The first point of every ring is kept in the reuse
  store at the start of the job and is never read again.
* A line is read twice, in rising pair order along edge 0 and in falling order along edge 2.
  Edge 2 starts by reading the pair that holds point L again, although it was the last one read,
  and this read comes before any read of the first step of edge 2. Edges 1 and 3 read nothing.
* A point is read once, at the start of the job, and serves every edge.

Every pair of each row of a job is therefore read once, with two exceptions. A line is read twice
per pair, and in the interior job of a strip with an even a, the pair that holds positions a and
a + 1 is read twice (for row A and for row B).

Every granted read releases its row once, and no release flag is carried. The count written with a
row is the number of reads that will be made of it::

    count = (r < K ? 1 : 0)                                   outer of stitch(r, r+1)
          + (r >= 1 ? (ring r is a line ? 2 : 1) : 0)         inner of stitch(r-1, r)
          + (r == K and ring K encloses area
               ? 1 + (a even and m == a/2 ? 1 : 0) : 0)       interior(K)

Counts lie between 1 and 3 and take 2 bits. One count is kept per row, because both slots of a row
are always read together.

Allocation and admission
~~~~~~~~~~~~~~~~~~~~~~~~

The distributor keeps an 8-bit write pointer W (row and wrap bit), 0 after reset. A ring is
allocated at its first beat with base_r = W[6:0], and W then advances by the span. It is admitted
only when free >= span + threshold, where

::

    free = 128 - max( (W - F_b) mod 256 over the banks b with fr_live = 1,
                      (W - base) mod 256 over the bases still in flight )

With no live bank and nothing in flight, free is 128. While a ring is not admitted, ``tess_ready``
is low.

A base is in flight for D cycles after its allocation. The distributor obtains the in-flight term
as W less the value that W had D cycles earlier, which is the oldest base allocated within the
window. D covers the time from an allocation until its first write shows in the distributor's
copy of ``fr_live``, with one cycle spare.

Each bank keeps a write pointer W_b (the last row written plus one) and a free pointer F_b, both
8 bits and 0 after reset. A row is live from its write until its count reaches zero. Each cycle
F_b advances by one while F_b differs from W_b and row F_b[6:0] is not live. A write that reaches a
bank with F_b = W_b after that cycle's advance, which holds no live row, also loads F_b with the
written row and its wrap bit.
Without this load, a bank that received no write while W moved on by 128 to 255 rows would stop
F_b on the first new row with the wrap bit of the previous lap (see Protocol models). The bank
reports ``fr_ptr`` = F_b and ``fr_live`` = (F_b != W_b). Rows can therefore free out of order
within a bank while allocation stays a ring buffer, and a full, empty or wrapped buffer is told
apart by the wrap bit and the live flag.

Bank pipeline
~~~~~~~~~~~~~

Every partition port is registered inside the partition. The ``wr_`` and ``rq_`` inputs are
captured in port registers, and the outputs come from registers.

* A write in the ``wr_`` port register is written to both SRAMs at the next edge. The same edge sets
  the row's live bit, loads its count from ``wr_count`` and sets W_b to ``wr_row`` + 1.
* A request in the ``rq_`` port register enters its walker's queue at the next edge, in the lowest
  free slot. It can be granted in the cycle in which it is in the port register.
* The grant makes one read per cycle. Candidates are the unread entries whose row is live,
  including those in the port register. The walker whose return turn comes next is taken first,
  then the following walkers in cyclic order, and within a walker the lowest slot wins (a
  port-register entry counts as the lowest free slot). The grant drives the address and read
  enable of both SRAMs, which capture them at the next edge. That edge also decrements the row's
  count and clears its live bit when the count reaches zero.
* The read data appear after that edge. The return register loads, for the walker whose turn it
  is, the lowest-numbered entry holding data. If there is none and the SRAM output belongs to that
  walker, the SRAM output goes straight into the return register. Otherwise the SRAM output is
  stored in its entry. An entry is freed when it loads the return register.
* The turn input ``rt_turn`` is registered. With t_q its registered value, the return register
  loaded at the end of the cycle serves walker t_q, and the grant in that cycle prefers walker
  t_q + 1.
* A read and a write of the same row in one cycle return the old record and release it, and the
  write completes. The protocol never does this, and only the bank testbench drives it. The old
  record is returned in RTL simulation. In the layout this rests on the SRAM's behaviour when both
  clocks rise together, which its view does not state, and on the skew between ``rclk`` and
  ``wclk``, which is not checked. The same read-before-write property is what the streaming
  block-reversal scheme of the reference document on HGW dataflow architectures (section 2.5.3.2)
  relies on to write a new block into the slots being read out.

The bank asserts that a write lands only on a row whose count is zero after that cycle's release,
that no count underflows, that no unwritten row is granted and that no request enters a full
queue.

Walker and crossbar
~~~~~~~~~~~~~~~~~~~

The fetch sequencer runs a copy of the step decision ahead of the step machine to produce the
read order above, and may run into the next job while the step machine finishes the current one.
It issues at most one request per cycle, and only with a credit for the bank (``QUEUE_DEPTH`` per
bank, returned when a return from that bank reaches the walker) and a free reorder-buffer row. The
tag of a request is the index of its reorder-buffer row, which is allocated in order. Because the
row is reserved at the request, a return is never refused, even while the triangle stream is
stalled. The step machine makes one decision per cycle and emits one triangle per cycle when its
data and the output have room.

The crossbar's turn counter T (2 bits, 0 after reset) advances every cycle. In cycle T, the return
register of bank b serves walker (T + b) mod 4, so walker w receives from banks (w - T) mod 4
(lane 0) and (w - T) mod 4 + 4 (lane 1). Each lane is a 4:1 multiplexer selected by T, and the
walker registers its lanes. ``rt_turn`` of every bank is driven one cycle ahead to allow for the
bank's input register. The request fan-out is wiring only.

Configuration
-------------

A configuration beat carries the walker enables and the reclamation threshold. After reset all
four walkers are enabled and the threshold is 0. A packet takes effect at the next patch header,
so the patch in progress keeps the old setting. A packet whose enables are all zero is ignored as
a whole, and a threshold above 94 rows is clamped to 94. A walker that is disabled finishes the
jobs it already holds. Each of these rules keeps a setting from stopping the stream in a way that
only a reset could undo.

Reset
-----

``rst_n`` is asserted low and is asynchronous at the block pin. It must stay low across at least
one rising edge of ``clk``, because the reset registers of the banks (``bank_rst_n`` in the top and
one in each partition) have no reset of their own and take it only at clock edges. The
synchronizer asserts the internal reset at once and releases it two edges after the pin rises. The top registers the
synchronized reset once more for the banks, and each bank registers it again inside, so the banks
leave reset two cycles after the top logic. The first write reaches a bank port no earlier than
three cycles after the first beat is accepted, which is later than that.

A reset that meets this rule returns every register that needs one to its reset state. Every row is free, every queue
is empty, F_b = W_b = 0, W = 0, the return registers are empty, the turn counter is 0, the walkers
hold no job and the configuration returns to its reset values. Point data and triangles in flight
are lost, and the stream restarts with a patch header. Datapath registers are not reset.

No port accepts a transfer while the logic behind it is in reset. ``tess_ready`` and every
``triN_valid`` are gated by the synchronized reset, so they are low from the assertion of ``rst_n``,
before any clock edge, until the internal reset is released, and a partition takes no ``wr_`` or
``rq_`` transfer while it is in reset. The block has one clock
domain, so a reset of that domain alone is the reset of the whole block.

Scan
----

The scan ports are declared in the RTL and the flow inserts the chains. Each partition has four
chains, and its ``scan_out`` is tied to 0 in the RTL. Block chain c (0 to 15) enters bank c mod 8
on chain 2 (c div 8), leaves it into chain 2 (c div 8) + 1 of the same bank, and drives
``scan_out[c]``. The flow adds the top's own flops to the chains. Flops that share a clock branch
(one clock gate's, or the free registers') are stitched together, in the order of the branches'
centres and by location within a branch, so that few shift paths join branches that share
nothing but the port. No chain ends on the first stage of a synchronizer.

Latency
-------

Without contention, a read takes the following edges.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 0
     - Walker request register loads
   * - 1
     - Bank ``rq_`` port register loads
   * - 2
     - Both SRAMs capture the row address granted in the cycle before
   * - 3 to 6
     - Bank return register loads at the walker's turn, after 0 to 3 cycles of wait
   * - 4 to 7
     - Walker reorder buffer loads

Request to data is therefore 4 to 7 cycles for every bank, against the limit of 9. The two spare
cycles are held for one pipeline station in each direction on the farthest banks, if flat timing
needs them. A station is then added to every bank alike, or the ``rt_turn`` of a bank with a
return station is advanced by one cycle, so that every walker still receives from exactly two
banks in each cycle.

A job's first outer request loads the request register at edge A + 3 on an idle walker and the
first inner request at edge A + 4, where A is the edge at which the beat that dispatches the job
is accepted. The distributor decodes and allocates at A + 1, loading the walker's job register,
and loads the walker's job queue at A + 2. A beat that is held (see Jobs) moves these edges later
by the cycles it is held. The contract that the testbench measures is given in the interface specification.

Throughput
----------

A walker makes at most one triangle per cycle, so the block peaks at four. The input stream of two
points per cycle limits small patches (factor-8 quads to about 3.0 triangles per cycle), so the
sustained figure is stated for a mix of larger patches. The workload is the following sequence,
repeated 40 times:

* quad 16 x 16,
* triangle 15,
* quad 24 x 12,
* triangle 9,
* quad 8 x 8.

Every outer edge is drawn uniformly within a quarter of the inside factor along it (U on edges 0
and 2, V on edges 1 and 3). The stream carries no configuration or reserved beat, ``tess_valid``
is always high and every ``triN_ready`` is always high. The sustained figure must be at least 2.75
triangles per cycle at the chosen ``QUEUE_DEPTH``, and the testbench prints it as
``FIGURE triangles_per_cycle``. It divides the triangles by the cycles from the edge that accepts
the first beat to the edge at which the last triangle transfers, both included.

The workload case in the test vectors is one draw of the outer edges (seed 101 of the reference
model's vector generator). The figure fixed at RTL freeze, 2.88, is that draw's, and ``make
workload-draws`` runs it with 100 other draws. With the RTL of the freeze, the other draws gave
2.859 to 2.890 (mean 2.875). With one job register per walker, the committed draw gives 3.239 and
the other draws give 3.216 to 3.249 (mean 3.235).

Floorplan
---------

The eight partitions stand in two columns of four, with the top's logic in a vertical band
between them. The left column is placed R0 with its crossbar edge facing east, and the right
column MY with the same edge facing west, so all eight face the band. Mirroring keeps the routing
directions and the M6 power straps of the partition unchanged, which a rotation would not.

The tessellator pins and ``clk`` are on the north edge above the band, and the triangle pins on
the south edge below it. The distributor sits at the north end of the band. The walkers and the
crossbar sit in its middle, level with the boundary between the second and third rows of
partitions, and the triangle output stages lie towards its south end. The channels between the
partitions of a column carry no cells and are 4 um wide, against the limit of 12 um for a plain
top channel.

Inside a partition both SRAMs stand on the outer edge, one above the other, with their pin edges
facing the logic and the crossbar edge. The request queues and the grant lie between the SRAM pins
and the port edge, and the reference counts next to the SRAMs. The partition's signal pins are on
its crossbar edge, with ``clk`` in the middle of it.

Clock
-----

``clk`` enters at the north edge, where one buffer drives both trees of the top. The partition
trunk runs down the middle of the band: a buffer at the middle of the partition rows, one for each
half, and one at each row, which drives the two partition clock pins on either side of it. The
top's own flops and clock gates hang on a second tree, built by the tree builder from the same
buffer and balanced to the partitions' flops by chains of delay buffers. Those chains are trimmed
once the tree is built, so that no top flop lies late of the window below. A branch whose flops
all come more than 15 ps early of the partitions' expected mean, measured on the placement's
estimated wires, then gets a delay buffer (BUFx4) ahead of it, since the routed clock wires come
out faster than that estimate: in flow run 29, without these pads, the top's flops arrived about
20 ps earlier on the routed wires than at the clock-tree stage, and the earliest fell 50.8 ps
short of the partitions' mean at SS. On that run's placed top the pads (20 of them) took the
earliest top flop from -28.1 to -11.5 ps at the clock-tree stage. The SRAM clock pins join the
register tree of their partition.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Insertion delay
     - Budget
   * - Partition clock pin to any flop or SRAM (limit)
     - 350 ps
   * - Partition clock pin to any flop or SRAM (target)
     - 250 ps
   * - Block pin to a partition clock pin (trunk)
     - 200 ps
   * - Block pin to any flop or SRAM (limit)
     - 595 ps
   * - Top flops against the partitions' flops
     - -50 ps to +45 ps

The partitions' flops arrive at about 415 ps at SS (a mean of 413.2 ps in the flat run of the
routed levels). The top's own flops are balanced to them within the window above, because most
top paths start or end in a partition.

Power
-----

Partitions carry their grid on M1, M2, M5 and M6, with the supply pins on M6. The top builds its
grid from M7 straps over the partitions' M6 pins and from M8 and M9, which carry power only. In
the band, the M2 rails reach the M7 straps through stacked vias of three cuts a level at a 78 nm
pitch, which keeps the stacks' M3 and M5 pads to about 0.2 um and the V6 cuts 46 nm apart.

The static IR-drop limit of 2% per rail is shared out as 0.6% inside a partition and 1.4% in the
top, because the drops of the two levels add. Each SRAM is taken at 1.5 mW. The SRAM wrapper gates
the read clock with the grant and the write clock with the write valid. The Liberty charges
2.7 pJ per cycle on each SRAM clock, so an SRAM with both clocks running free would draw 5.4 mW,
and gating brings this to about 0.85 mW at the sustained rate (an estimate, resting on the
typical-only SRAM view).

Layers and timing
-----------------

Partitions route signals on M1 to M6 and the top on M1 to M7.

The period is 1.0 ns at SS with 5% OCV, 30 ps of setup and 10 ps of hold uncertainty, and hold is
also checked at FF. Scan shift runs at 10 ns. Tessellator ports have 400 ps and triangle ports 500
ps outside the block, counted from the mean clock arrival at the port registers, because the
cluster's neighbours balance to the same trunk. Scan ports have 40% of the period in both modes.
SLVT cells may make up at most 25% of the cells. The top repairs timing at global route with 40 ps
of setup margin, since its routed wires across the band cost about 60 ps against the estimate, and
35% below the slew and capacitance limits, since its routed wires came out up to 33% above the
estimate in flow run 25; at placement and after the clock tree it repairs 20% below them. The
partition repairs 10% below them at all three. After routing both levels repair slew and setup by
exchanging cells for their faster-Vt twins, which keep outline and pins, within 20% SLVT. Flops
take a twin only where their own output breaks the slew limit. A net that is still over its slew
limit after that gets one buffer at the centre of its load pins, and the nets that the buffer
splits are routed again incrementally. The parasitics for this repair are extracted in a separate
session, because extraction removes the router's patch shapes from the database that it runs on.

The bank's grant with its SRAM read issue and the walker's step decision are loops that cannot be
pipelined, and each must close in one cycle within the SLVT share.

The SRAM view is typical only, and sign-off derates it by 10% to 240 ps clock to output and 55 ps
setup. The SRAM paths are designed to 315 ps clock to output and 73 ps setup, as derived below,
and every figure that rests on these values is an estimate.

Derivation of sizes and margins
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Derivation
   * - Partition core, 100 x 72 um
     - 22,000 cells at 0.15 um2 give 3,300 um2 of standard cells, and at 52% utilization they
       need 6,350 um2. The two SRAMs (8.36 x 33.6 um each, 562 um2 together) and their keep-outs
       bring the core to about 7,100 um2. A height of 72 um holds the two SRAMs stacked
       (67.2 um).
   * - Band width, 50 um
     - Each partition has 339 signal ports (``wr_`` 139, ``fr_`` 9, ``rq_`` 44, ``rt_`` 136,
       clock, reset and scan 11), 2,712 in all. The widest cross-section of the band, level with
       the fourth row, carries about 1,500 vertical wires: the 840 triangle signals, the ``rq_``
       and ``rt_`` buses of the two fourth-row partitions (2 x 180) and their ``wr_`` and ``fr_``
       buses (2 x 148). The vertical layers M3, M5 and M7 give 64 tracks per um. With half of them
       left to the cells' own wiring and the power straps, 1,500 wires need 47 um. The band's
       cells would fit in less.
   * - Die, 256 x 306 um
     - Width 2 x 100 + 50 and height 4 x 72 + 3 x 4, with 3 um of margin on every side. The
       aspect ratio is 306 / 256 = 1.20, against the limit of 1.25.
   * - Row budget, 128 rows
     - The largest ring, the outer ring of a quad with 64 segments on each edge, has 256 points
       (128 pairs) and spans at most (127 + 7) div 8 + 1 = 17 rows. Four walkers on consecutive
       ring pairs hold five rings and the distributor writes a sixth, 6 x 17 = 102 rows.
   * - Threshold clamp, 94 rows
     - 128 - 2 x 17. The ring that waits for its next stitch and the ring being admitted always
       fit beside the largest threshold, so no threshold can stop the stream.
   * - SRAM margins (estimate)
     - The kit's flops are 1.45 times slower at SS than at TT. The SRAM view's typical figures
       (218 ps and 50 ps before the 10% derate) scale to 315 ps clock to output and 73 ps setup.
       Against the derated 240 ps and 55 ps, SRAM output paths keep 75 ps and SRAM input paths
       20 ps of slack at SS beyond sign-off's figure.
   * - Insertion budget, 595 ps
     - 200 ps of trunk, 350 ps inside a partition at its limit and the +45 ps edge of the balance
       window give 595 ps. With the 250 ps target, the worst flop is at 495 ps.
   * - SRAM power for IR drop
     - 16 SRAMs at 1.5 mW are 24 mW, against 86 mW with free-running clocks.

Partition port budgets
----------------------

Every partition port is registered inside the partition. A port budget splits each path that
crosses a partition pin into the top's share and the partition's share of the cycle. The input
and output delays of the partition's constraints are the top's share, counted from the mean clock
arrival at the partition's registers; the rest of the cycle, less the clock uncertainty, is the
partition's. Both levels must close their own part within their share, so that either can change
without breaking the other. ``make budgets`` checks the split against flat timing across both
routed levels, at SS for setup and at FF for hold, on all eight instances.

How the split is measured
~~~~~~~~~~~~~~~~~~~~~~~~~

* The net that crosses a partition pin belongs to the side that drives it, so the split lies at
  the first cells past the pin: inside the partition for an input, in the top for an output.
* The reference is the partition's mean register clock, measured inside the partition from its
  clock pin, plus the clock pin's own arrival taken on the other side: late mean inside from the
  early pin, early mean inside from the late pin. The partition's own timing starts its clock at
  its pin and cannot see the top's trunk. The top's own timing against the partition's view
  times every port against the clock pin's late arrival for one check and its early arrival for
  the other, so the trunk's on-chip variation is the top's. In flow run 23 it came to 22 to 24 ps
  at SS and 16 to 18 ps at FF at the eight clock pins.
* At the pins the top meets two limits, which the partition's view states and the top's repair
  and sign-off hold it to: at most 300 ps of slew at an input (``max_transition``, 20 ps under
  the kit's 320 ps) and at most 30 fF on an output (``max_capacitance``). Sign-off requires a
  driving cell on every input, so the partition's own timing takes its inputs from a BUFx4 with a
  sharp edge. The first cell's extra delay at 300 ps is therefore part of the inside margin
  below: the input hold buffer (HB4xp67) takes 153.5 ps at a 300 ps slew against 83.8 ps at
  13 ps. The scan enable is held to 60 ps: its first cell inside is such a delay cell, and the
  view's one setup figure for the pin, written at the driving cell's edge, came out 23.9 ps
  short of the flat timing when the top drove ``u_bank7/scan_en`` at 130 ps (flow run 29). At
  60 ps the error is about 8 ps, within the hand-off check's 2%.
* The partition's constraints load every output with 30 fF for setup and 1 fF for hold, about a
  pin alone, since the top's shortest nets on partition outputs are 2 fF. Each output drives its
  net with at most 80 ps of slew (``set_max_transition``), so that the top's wire from the pin,
  which counts with the partition, adds little to its share. In flow run 25, with 30 fF for
  hold too and no slew limit, the partition's own timing passed the free-row hold by 26.7 ps
  where the flat split missed by 25.2 ps, and the return outputs drove their 30 fF at 164 ps.
  Every output is driven by a BUFx8 port buffer: the flow's electrical repair does not resize a
  port buffer for an output's slew limit, and the kit's smallest buffer drove the 30 fF at up to
  193 ps on the placed partition, BUFx6f at 72 ps and BUFx8 at 62 ps.
* The top buffers every return output (``rt_*``) at the partition pin with a BUFx8, so that the
  partition drives a short stub and the wire across the band to the crossbar is the top's. The
  partition's own timing sees that wire only as its 30 fF, and in flow run 29 it took 27.1 ps
  from ``u_bank7``'s output buffer to ``u_crossbar/_2208_/A2``, which put the partition over its
  240 ps share of the return crossing on all eight instances, by 9.6 to 26.5 ps, while its own
  timing met the share.

Parts of a crossing at SS
~~~~~~~~~~~~~~~~~~~~~~~~~

* Clocks: the top's registers are balanced to the partitions' within -50 to +45 ps (section
  Clock). The partition's port registers hang on its ungated register branch, up to about
  35 ps early of its mean. The late-to-early spread inside a partition is 5% of about 250 ps
  each way, about 25 ps.
* Registers: clock to output 67 to 76 ps, setup 19 to 24 ps. The clock gates of the walkers'
  reorder buffers have an enable setup of up to 80 ps at a slow enable.
* Wire: the band is 50 um wide, and a partition's pins lie up to about 150 um from the walkers
  and the distributor at its middle. Unbuffered nets that long took 72 to 161 ps of wire delay
  in flow run 23 and reached the partitions at up to 505 ps of slew, before the pin limits
  existed.
* Uncertainty: 30 ps for setup and 10 ps for hold, in the partition's share.

Budgets in the func mode
~~~~~~~~~~~~~~~~~~~~~~~~

Each share is the worst instance's part of the path plus a margin. The measured parts are those
of the routed levels of flow run 23, split as above. The margin left on each side is listed with
it.

.. list-table:: Partition port budgets in the func mode (ps)
   :header-rows: 1
   :widths: 20 7 27 10 26 10

   * - Port group
     - Dir
     - Top's part (worst instance, run 23)
     - Top share
     - Partition's part (worst instance, run 23)
     - Inside share
   * - ``rq_valid``, ``rq_row``, ``rq_tag``
     - in
     - walker request register, crossbar decode, wire to the farthest bank: 499 (``u_bank3``)
     - 600 (+101)
     - input hold buffer, input buffer, request register: 357 at a 505 ps slew, about 320 at
       300 ps
     - 400 (+43 at 505 ps)
   * - ``wr_valid``, ``wr_row``, ``wr_count``, ``wr_data``
     - in
     - last write station and the wire to the farthest bank: 387 (``u_bank7``)
     - 550 (+164)
     - two input hold buffers, input buffer, write register: 411 at a 494 ps slew
     - 450 (+39)
   * - ``rt_turn``, ``rst_n``
     - in
     - turn counter or reset register and the wire: 438 and 357
     - 600 (+162, +243)
     - input hold buffer and the register: 342 and 363
     - 400 (+58, +37)
   * - ``scan_en``, ``scan_in``
     - in
     - a chain's hop from a top scan register across the die: 396 (``u_bank3``); 515.6 in flow
       run 25, through six repeaters from a walker
     - 600 (+84 on run 25)
     - hold buffers and the scan register: 307; 290.6 in flow run 25
     - 400 (+109 on run 25)
   * - ``fr_ptr``, ``fr_live``
     - out
     - up to about 300 um of wire to the distributor and its register: 245 (``u_bank7``)
     - 550 (+305)
     - free-row register, output buffer and the net to the top's first cell: 371
     - 450 (+79)
   * - ``rt_valid``, ``rt_walker``, ``rt_tag``, ``rt_data``
     - out
     - 4:1 return multiplexer, reorder buffer and its clock gates' enables: 766 (``u_bank7``)
     - 760 (-6)
     - return register, output buffer and the net to the crossbar: 308 (``u_bank2``)
     - 240 (-68)
   * - ``scan_out``
     - out
     - the block's own 400 ps at its scan ports and the band's wire: 616 (``u_bank3``)
     - 650 (+34)
     - last scan register and its output buffer: 291
     - 350 (+59)

The return crossing did not fit on the run 23 layout: the worst top part (766 ps) and the worst
partition part (308 ps) add up to more than the cycle, on different pins. Its budget gives the
top what its return paths need and the partition 240 ps. In flow run 25, with the pin limits in
the views, the top's part fell to at most 740 ps (+19.6 ps on ``u_bank3``) and the partition's to
at most 279 ps, still 39.4 ps over. Its output buffers then drove the 30 fF at a 164 ps slew, and
the 80 ps slew limit on the outputs takes most of that away. In flow run 29 the partition's share
was still over by up to 26.5 ps, 27.1 ps of it the top's wire to the crossbar; with the top's
buffers at the pins (flow run 30) the partition's share passes on all eight by at least 6.4 ps,
and the top's share misses on ``u_bank3`` by 13.7 ps, which stays open (flow runs 30 and 31). Its
cause is one net of the top: the buffer at ``u_bank3``'s ``rt_tag[1]`` pin drives 39.4 fF over the band to the
crossbar, 64.1 ps of wire with a 196.4 ps slew at the far end, and the top's repair leaves it,
since the top is timed against the partition's actual output arrival, 35.0 ps before the
budget's split; with the outputs at their budget, the top's own timing of that path is -17.5 ps.
The worst top part (773.7 ps on ``u_bank3``) and the worst partition part (233.6 ps on
``u_bank6``) add up to more than the 970 ps left after the uncertainty, so no other split would
serve. Release 1.2 closes the top against the shares: after the clock tree its stages time
every partition output at its budgeted arrival and every input at its budgeted required time,
for setup, from this SDC's budgets, and estimate the wires with layer RC fitted to the
extraction. In release 1.3 (flow run 36) the top's share of the return crossing passes on all
eight, by 23.3 ps at least, and every other group passes at SS and FF (integration notes, Port
budgets). The minimum budgets are not given to the top's stages, since one SDC value
serves every corner of its sessions; ``make budgets`` judges them at FF.

Minimum delays
~~~~~~~~~~~~~~

Minimum delays are zero, with two exceptions. A negative one is a time that the partition
guarantees after its mean clock before an output changes.

* ``fr_*``: -50 ps. The distributor's free-row registers sit late in the balance window (their
  clock at 289 ps at FF against the partitions' 250 ps). With a zero minimum the top's part of
  the hold missed by up to 40.5 ps at FF (``u_bank4``), while the partition's part had 29 ps to
  spare. The partition holds its free-row outputs 60 ps past its mean clock (50 ps and the
  10 ps of hold uncertainty). Its own hold repair adds the delay where a register and its
  output buffer are faster; it does so only with the 1 fF hold load above, since with 30 fF it
  saw the outputs 31.6 ps slower than the top's 2 fF nets make them (flow run 25). The flat
  split measured the free-row hold 19.7 ps below the partition's own timing in flow run 29
  (``fr_live`` of ``u_bank1``: +14.0 ps in the partition's sign-off at FF, -5.7 ps in the split),
  since each takes its own clock reference, so the partition's global-route repair holds the
  free-row outputs to 30 ps of hold rather than 10 ps. Which of the two references is off by
  how much has not been taken apart; that is an open item.
* ``rt_*``: -10 ps. The top's part of the return hold had 0.5 ps at FF with a zero minimum
  (``u_bank4``) and the partition's 21 ps.

Shift mode
~~~~~~~~~~

Scan shift runs at 10 ns. The scan ports' top share is the block's own 40% (4 ns) at its scan ports
plus the band's wire, which took 216 ps over the block's share in the func mode, or a chain's hop
from a top scan register (515.6 ps), and a margin: 4.5 ns. Inside, 5.5 ns holds a register, two
hold buffers and the uncertainty many times over. The other ports carry no data while shifting and
keep 40% of the cycle. The minimum delays are those of the func mode, since hold does not scale
with the period. ``make budgets`` splits the func mode only. The shift budgets are judged by the
partition's sign-off, and the paths through them by the flat timing in the shift mode.

Scan ports in the func mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the func mode the scan ports carry no data, but their paths are timed all the same:
``scan_out`` is driven by a functional register, and the kit's scan flops check their scan input
whatever the scan enable. They are budgeted like any other port, as above, and none of them is a
false path. The top's share of ``scan_out`` includes the block's own 400 ps at its scan ports,
and that of ``scan_in`` a chain's hop from a top scan register, so that the top keeps the chain's
wires across the band short enough for both.

Sizes after the first synthesis
-------------------------------

The first synthesis counted each unit with ``QUEUE_DEPTH`` = 8, and the plan was corrected where a
count stayed off. Utilization is the synthesized standard-cell area over the partition core less
the SRAM footprints. If the partition's standard-cell area comes out below about 3,150 um2, the
stacked SRAMs make the columns too tall, so the SRAMs go side by side and the partition becomes
wider and lower, keeping the die within 1.25.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Planned
     - First synthesis
     - With clock gating (current)
   * - Cells per partition
     - 22,000
     - 25,159
     - 14,719
   * - Standard-cell area per partition
     - 3,300 um2
     - 3,392 um2
     - 2,547 um2
   * - Cells at the top
     - 19,000 to 25,000 (first estimate 16,000)
     - 66,201
     - 57,656 (52,000 without buffers and ties)
   * - Partition core
     - 100 x 72 um, SRAMs stacked
     - 100.4 x 70.5 um, SRAMs stacked
     - 95.2 x 57.2 um, SRAMs side by side
   * - Die
     - 256 x 306 um
     - 267.5 x 303.0 um
     - 271.2 x 250.0 um (band of 74.5 um)

Synthesis gates every group of at least eight registers that share an enable with the kit's
``ICGx1_ASAP7_75t_R``, because the kit has no enable flop and a hold multiplexer with the inverter
for the flop's inverted output costs about three cells a bit. ``QUEUE_DEPTH`` stays at 8. No depth
from 4 to 12 reaches 22,000 cells with clock gating (12 gives 20,657), and a walker never has more
requests outstanding than its reorder buffer's eight rows, so entries past eight could never be
used. The planned partition is therefore corrected to about 15,000 cells.

The top's first estimate of 16,000 cells left out most of the walkers' reorder buffers, reuse
stores and output skid registers. Each walker holds about 2,200 flops (reorder buffer 1,024, output
register and skid buffer 624, row windows and reuse store 384, job queue 192), and with the
inverters on the flops' outputs a walker takes about 11,000 cells. The planned top is corrected to
about 58,000 cells. This is above the ceiling of 32,000 cells in the specification's limits, and
the miss is listed as open.

Protocol models
---------------

The slot reclamation and credit protocol between the distributor, the banks and the walkers is
checked in Murphi with two models in ``model/murphi``, run by ``make model`` with Rumur. Both run
at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Model
     - Size
     - States
     - Time
   * - ``messages.m``
     - 2 banks, 2 walkers, 4 rows per bank, queue depth 1, reorder buffer of 2, one job per walker,
       patches of up to two rings of up to two pairs
     - 4,565,464
     - 95 s
   * - ``bank_pipeline.m``
     - one bank, 2 walkers, 3 rows, queue depth 2, 2 tags per walker, counts 1 and 2
     - 503,156
     - 139 s

The times were measured on two threads. ``messages.m`` treats every transfer between the units as a
message and fails on a message that its receiver does not expect. It checks that no row is written
while live, that every read returns the record of its own ring and pair, that the walker files
returns by tag and uses them in order, that credits match the outstanding requests, and that no
state is reached in which nothing can move. ``bank_pipeline.m`` models one bank cycle by cycle with
the ``rq_`` and ``wr_`` port registers, the queues, the grant with its live-bit check and count
decrement, the return register with its bypass and turns, the counts, the live bits and both
pointers. Its environment allocates rows under the admission rule, writes them up to one cycle late
and requests them in any order, ahead of their write as well. It checks the bank's assertions, the
data and tag of every return, that the live rows lie between F_b and W_b, that F_b stays within one
lap of the allocator, and that every request can still return.

The bank model found one fault. A bank that receives no write while W moves on by 128 to 255 rows
keeps F_b = W_b from its last write. When a write reaches it again, F_b walks to the first live
row and stops there with the wrap bit of the previous lap, so ``fr_ptr`` lies more than 128 rows
behind W. Admission then fails until that row frees, which can need the next ring and so never
happens, or it passes wrongly when free is computed without a sign. A stream of single-triangle
patches, which use banks 0 and 1 only, followed by a patch whose ring 0 reaches bank 7, gives the
case at full size. The fix is the load of F_b on a write to a bank without a live row, given under
Allocation and admission. The counterexample is a testbench case.

The following was decided in writing the models and is left out of them:

* Pointers are kept relative to the distributor's write pointer, so that states that differ only
  by a rotation of the rows are stored once.
* The message model has no time. Its in-flight base is held from a ring's allocation until the
  last write of the ring has reached its bank, where the RTL holds it for D cycles. At full size
  the fixed window is enough, because W cannot move on by 128 - 2 x 17 rows before a write issued
  in that window is visible. In the bank model no window length between 1 and 3 cycles failed.
* The message model moves F_b to its resting row at once and merges the grant with the return,
  and returns from a bank may reach a walker in any order. The turn schedule and the one-row walk
  of F_b are covered by the bank model.
* The message model leaves out the threshold, which the two-ring size clamps to zero, the job
  queue's second entry (so the fetch sequencer never runs into the next job), rings with more
  than two pairs and the output stream. With two job entries or three rings it ran past five
  minutes.
* The bank model has two walkers with the turn alternating between them, where the block has
  four.

Verification
------------

The reference model (``model/tpa_model.py``) writes the vectors in ``tests/cases``, and the
self-checking top testbench compares every triangle of every walker with them in order. A
watchdog fails any run that makes no progress for 20,000 cycles. The bank has its own testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run (``+test=``)
     - Traffic
   * - ``workload``
     - The sustained mix, with ``tess_valid`` always high and every ``triN_ready`` high, printing
       ``FIGURE triangles_per_cycle``
   * - ``latency``
     - One job at a time on an idle block, in four start phases, printing a line per bank and
       ``FIGURE req_to_data_max_cycles``
   * - ``backpressure``
     - Each ``triN_ready`` held low for 500 cycles in turn, then random
   * - ``stalls``
     - Random gaps in ``tess_valid`` and random ready
   * - ``config``
     - Threshold 94 and 127, enables 0000 and 0001 sent in mid-patch, then a factor-64 quad
   * - ``config_gaps``
     - After ``config`` in its run. Enables 1011, 1101, 0101, 1010, 1001 and 1110 in turn and
       back again, with thresholds from 0 to 127, each followed by eleven patches from a triangle
       n = 1 to a 24 x 20 quad. Single triangles ahead of each configuration beat leave the last
       job on a chosen enabled walker, and a beat with enables 0000 within each setting must be
       ignored.
   * - ``reset``
     - Reset in mid-traffic, then a new stream offered in the first cycle after reset ends
   * - ``reset_async``
     - After ``reset`` in its run. ``rst_n`` is asserted a quarter period after a falling edge
       while a triangle waits on stream 0 and a beat is offered, and ``tri0_ready`` rises before
       the next rising edge. The ports are checked between the edges and at every edge in reset,
       and a new stream follows the release.
   * - ``degenerate``
     - Quads with inside factors (64, 2), (64, 3) and (2, 1) at threshold 0, a 1 x 1 quad,
       triangles n = 1 and n = 3, quads 4 x 2 and 2 x 2
   * - ``small``
     - 300 factor-4 triangle patches and factor-2 quads back to back, with a watchdog on
       ``tess_ready``
   * - ``full``
     - Factor-64 quads with every ``triN_ready`` low until ``tess_ready`` has been low for 2,000
       cycles
   * - ``job_stall``
     - After ``backpressure`` in its run. Triangle patches n = 7 with ``tri0_ready`` low until
       ``tess_ready`` has been low for 1,000 cycles. The jobs of walkers 1 to 3 ahead of walker
       0's fourth job must complete, and at most one beat past that job's beat may be accepted.
   * - ``idle_bank``
     - 130 single-triangle patches, which reach banks 0 and 1 only, then an 8 x 8 quad whose
       ring 0 reaches every bank, with a watchdog on ``tess_ready``
   * - ``crowd``
     - Jobs that end and start with two reads in one bank for every walker and bank, then, after a
       reset, quads whose waiting jobs hold most rows, at 20% ready, with the last beat of each
       ring 0 held back for four cycles
   * - ``random``
     - A random mix of patches with random stalls and backpressure

The top testbench runs must together take less than 40 s in Verilator. The sign-off tool takes
at most twelve runs, so ``reset_async``, ``job_stall`` and ``config_gaps`` follow ``reset``,
``backpressure`` and ``config`` after a reset within the same runs (``+then=``). The bank testbench has
the runs ``collide``, ``first_write``, ``queue_full``, ``fairness``, ``latency``, ``free_pointer``,
``reset`` and ``random``.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The mutant check draws 30 mutants over all modules and 20 more in control logic at each level.
With the runs above it passes at both levels: 28 of 30 and 18 of 20 in the partition, 26 of 30
and 17 of 20 at the top (sign-off of both levels on flow run 36). Every survivor in the table was
worked through against the specification, and no stream within the interface contract reaches
any of the seven at the top. The round robin's candidates are caught by ``config_gaps`` only, since a stuck bit in
the candidate two walkers on shows only when the walker between is disabled.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Level
     - Mutant
     - Why no run shows it
   * - partition
     - SRAM B read enable stuck at 1
     - The extra reads are never used, because a queue entry takes read data only in the cycle
       after its grant.
   * - partition
     - queue-full guard on a request stuck open
     - A request into a full queue cannot occur, because a walker holds one credit per entry.
   * - partition
     - a row count's reset value stuck (two mutants)
     - A write loads the count before the row can be granted, so the reset value is never read.
   * - top
     - a request's row compared with a write one bit short
     - The comparison decides only for a request that reaches its bank before its row is live.
       A pair accepted at edge A loads the ``wr_`` port register at edge A + 3 and is live from
       A + 4. The jobs dispatched by a ring's last pair load their first request into an ``rq_``
       port register at A + 4 at the earliest and their second at A + 5, and the first request
       reads an older pair, so every request at the top finds its row live. The bank testbench
       covers the case.
   * - top
     - bank 0's free-pointer reload on an empty bank
     - Ring 0 of every patch starts in bank 0, and a ring that does not reach bank 0 lies within
       one row of banks 1 to 7. An empty bank 0 is therefore written again at most eight rows
       past its W_b. Without the reload F_b walks there one row per cycle, which delays
       admission by at most as many cycles, and the exact cycle of admission is not specified.
       The bank testbench covers the reload after a long gap.
   * - top
     - a count update on a write lost for one row
     - It matters only when a write and a release meet on one row, which the top never does. A
       row is allocated again only after F_b of its bank has passed it, and F_b passes a row only
       after its last release has cleared the live bit. The bank testbench drives the case.
   * - top
     - a walker's credit check forced open, and the credits' reset inverted
     - A walker with a free reorder-buffer row always has a credit in every bank (eight rows,
       eight credits a bank), so the credit check never decides a request. A credit comes back
       when its return reaches the walker, which is before the return's row can be used and
       freed.
   * - top
     - a queue's slot 7 marked free, and a return taken from the neighbouring slot (two mutants)
     - No stream within the contract reaches slot 7. A request takes the lowest free slot and
       holds it until its return leaves the bank, so slot 7 needs eight unreturned reads of one
       walker in one bank. The reorder buffer reserves its eight rows in issue order and frees
       them in that order, so these would be the walker's last eight reads. The read order never
       puts eight reads in a row into one bank. Every job reads at least two banks, because a
       stitch starts in banks r - 1 and r, and an interior whose first two reads share a bank
       goes on to read all eight. A run of reads in one bank therefore covers at most the end of
       one job and the start of the next. Each read of the outer row is one bank on from the last
       and each read of the inner row one bank up or down, and only a line's second read of the
       pair that holds point L repeats a bank. A run thus takes at most one read from each row of
       a job, or two from the inner row of a line, which is three at the end of a job and two at
       the start of the next. The densest runs (``crowd`` and ``degenerate``) fill four slots of
       one queue. Both mutants, made by hand in a copy of the RTL, pass all twelve runs.
