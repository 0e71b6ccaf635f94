Top ECO: port timing on the routed wires, and buffers that did not route (runs 18 and 19)
=========================================================================================

Top sign-off run 5 (flow run 17) left hold at -19.3 ps at SS on two scan-input endpoints
(``scan_in[5]`` through its port buffer into ``u_walker1/u_rob/rows[0][97]_reg/SI``) and slew at
338.2 ps on three pins of one net behind an SLVT flop. The flow's own figure for that hold path
had been -2.0 ps.

Port timing
-----------

The SDC times every port against the register nearest the mean clock arrival
(``at_mean_arrival``), which it chooses while the SDC is read. ``load_stage`` reads the SDC before
it sets the wire parasitics, and the ECO stage read its SPEF after that, so the register was
chosen on a clock tree without its wires: ``u_walker3/u_step/inner_reuse[13]_reg``, which on the
extracted wires is clocked at 366.7 ps at SS, where the mean is 349.4 ps. Every input port's hold
was then counted 17 ps too well.

The ECO stage now reads the libraries, the routed database, the wire settings and the SPEF first,
and the SDC after them. On the routed database of run 16 it reports:

.. code-block:: text

   eco: ports of core_clk are timed against u_walker1/u_skid/spare1[89]_reg/CLK
   stage 5_2_eco_routed  setup_wns_ps 15.3  hold_wns_ps -19.1

where sign-off gave -19.3 ps. The stages before the ECO still read the SDC before their
parasitics, so global-route hold repair under-counts the ports in the same way; changing
``load_stage`` changes an input of every stage of both levels and needs a rebuild.

Buffers with an incremental route (run 18, stopped twice)
---------------------------------------------------------

``flow/stages/eco_buffers.tcl`` adds what Vt exchange cannot: hold buffers
(``repair_timing -hold``, 10 ps margin) and, for a net still over its slew limit, one buffer at
its loads' centre (``insert_buffer``, clock nets left out). Every placed cell is locked while the
new cells are legalised, and the stage stops with FLW-0031 if a placed cell moves. The nets at the
new cells lose their wires, ``global_route -end_incremental`` guides them, and
``detailed_route`` follows.

On the top it added 205 cells: 1 against slew (the two loads of ``u_walker3/u_rob/_0151_``) and
204 against hold (the resizer reports 205 endpoints under the margin and 191 hold buffers). The
flow then read +15.3 ps setup and +10.0 ps hold before the detailed route, with two pins still
over the slew limit on the split net, whose old wire the SPEF still gives it.

The routed database holds the global-route guides of every net, and the detailed router routes
every net that has guides. On a small routed ASAP7 block (the flow's gcd example), one buffer and
a full set of guides made track assignment handle 1,467 vertical and 922 horizontal wires; with
the guides of every net that still had wires cleared, 88 and 61. Both ended at zero violations
after four passes.

.. list-table:: Detailed routing after the ECO buffers on the top (14 threads; 18c and 18d below)
   :header-rows: 1

   * - Trial
     - Nets with guides
     - Pass 0 markers (time)
     - Pass 1 markers (time)
     - Stopped
   * - 18a: only new and split nets
     - 412
     - 1,057 (22.5 min)
     - 729 (27.8 min)
     - in pass 2, at 727
   * - 18b: also every net with a guide within 2 um of a new cell
     - 412 + 18,881
     - 1,038 (30.7 min)
     -
     - at the start of pass 1

In both trials pass 0 left 221 M1 and about 500 M2 spacing markers, and in 18a pass 1 changed
neither (221 and 494). Giving 18,881 neighbouring nets back their guides did not change them.

The router writes its marker report only at the end of the stage, so a third trial (18c, the
stage of 18b in a scratch build, with ``route_iterations`` at 1) ran two passes and wrote it:
1,038 markers after pass 0 and 727 after pass 1, 716 of them metal spacing (221 on M1).

.. list-table:: Nets named in the 727 markers of trial 18c
   :header-rows: 1

   * - Net
     - Markers
   * - a clock tree's root net (``clknet_0_*``)
     - 518
   * - the trunk's delay nets, the clock port's nets
     - 29
   * - a clock gate's output net (the net that a ``clknet_0_`` tree is built on)
     - 163
   * - other nets (one on the split slew net)
     - 17

552 of them pair the net with VDD or VSS, on M1 and M2. Of the 314 signal nets that the markers
name, 184 are clock nets, and 172 of those carry the tree's non-default rules (``CTS_NDR_*``,
double spacing; 197 nets carry one, in the global-route database as in the routed one); the rest
are mostly the clock nets' neighbours. Few markers come from the new cells (two name a net that
the ECO made, one the split slew net). As it seems, the router, read into a new session, measures
the clock nets' existing wires by their non-default spacing and does not mend them, although the first detailed route ended at zero and sign-off's
routing and DRC checks pass on the same wires.

Trial 18d, again in the scratch build, took the rules off the nets that keep their wires
(``setNonDefaultRule NULL``) before the detailed route: 95 of the 197 nets, since the other 102
lie within 2 um of a new cell and keep their guides and rules. Pass 0 then left 846 markers
(23.2 min), with metal spacing down from 221 to 157 on M1 and from 502 to 375 on M2, about in
proportion to the nets that lost their rules. Pass 1 left 536 (18c: 727), with 157 and 367 of
them spacing on M1 and M2, which it again barely changed. The next trial takes the rules off every clock net
before the ECO's route; it was not made, since with finish, GDS and sign-off it takes longer than
was left. Neither 18c nor 18d changed the committed stage.

A run to the end of the seven passes takes about three and a half hours here and was not made.

The stage's check that no placed cell moves was seen to fail on the small block, with the stage
of commit 8f1a8eb, L cells, an 80 ps slew limit and a repair utilization of 100% (so that its hold
buffers fit), and ``FLOW_EDIT_LEGALISED=tests/cases/eco_moved_cell.tcl``, which moves one cell by
one site after legalisation:

.. code-block:: text

   eco test: moved _271_
   eco: _271_ changed its place, outline or pins
   [ERROR FLW-0031] legalising the ECO's buffers moved 1 placed instances

Run 19
------

``eco_buffers`` is set to 0, so the ECO stage repairs by Vt exchange only, as in run 17, with the
SDC read after the SPEF. Run 19 is ``make build/jadraque_tpa/6_final.gds`` with the committed flow
(commit 7256fc5), in the build that holds run 16's routed top and partition.

.. code-block:: text

   eco: ports of core_clk are timed against u_walker1/u_skid/spare1[89]_reg/CLK
   stage 5_2_eco_routed  setup_wns_ps 15.3  hold_wns_ps -19.1
   eco: 16 pins over their slew limit before the repair
   eco: 14 drivers exchanged for a faster Vt against slew, 0 given back for hold
   eco: 3 pins over their slew limit after it
   eco: 0 cells exchanged for a faster Vt against setup
   saved build/jadraque_tpa/5_2_eco.odb

The database it saved has the MD5 sum of run 17's (``8eedca0e4a18bed3304af26309b003cd``), so the
finish stage's content stamp did not change, ``make`` ran neither finish nor GDS again, and top
sign-off run 5, the flat runs and the own checks on run 17 stand for the committed flow. The hold
floor of the Vt exchanges is now -19.1 ps in place of -2.0 ps, and no exchange was given back in
either run.
