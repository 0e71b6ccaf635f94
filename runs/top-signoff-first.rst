Top: first whole sign-off run and flat checks
=============================================

Top sign-off run 1 (``signoff run --record signoff/jadraque_tpa.toml``) ran on run 13's final
database and GDS, with the partition of run 14 (views and GDS), in 47 minutes. Its verdict was
FAIL, since ``signoff/pending`` still held rows for many checks that now pass: antenna,
placement, grid, structure, crossings, macros, parasitics, corners, power, IR drop, exceptions,
clocks, constraints, SDC, LVS, levels, goals and record. Those rows are removed. The checks left
open are listed with their figures in ``signoff/pending``. Run 2, with those rows removed, gave
the same figures and:

.. code-block:: text

   SIGNOFF OPEN jadraque_tpa (not signed off): 21 passed; open: gatesim, size, equiv, rtl, routing, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Run 1's open checks:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 77 s
           fail cells: 52000 cells (at most 48000), buffers and ties aside; 32000 planned [open: 57,664 synthesized cells (52,000 without buffers and ties) against at most 48,000 (1.5 x 32,000); clock ga
   PASS  design       14 of 14 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  bench        15 of 15 items passed, 112 s
   OPEN  electrical   7 of 13 items passed, 425 s
           fail slew/func/SS: 403 pins over; worst place5362/Y 0.4382 ns (at most 0.32), u_distributor/u_write/_0520_/Y 0.4327 ns (at most 0.32) [open: no whole run on the detail-routed database yet]
   OPEN  gatesim      0 of 24 items passed, 429 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: tpa_bank_rows.v:80: Assertion failed in jadraque_tpa_tb.dut.u_u_bank7.u_rows: write to row 93 with a nonzero count; see 
   OPEN  slack        35 of 36 items passed, 435 s
           fail setup/func/SS: -0.058255 ns (at least 0), u_bank7/rt_tag[0] to u_walker0/u_rob/clock_gate_1/ENA; 87 of 23957 endpoints miss, by 0.6818 ns in all [open: not yet judged on extracted parasit
   OPEN  equiv        5 of 6 items passed, 570 s
           fail macros: 16 of 1552 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0], u_bank7/scan_in[2], u_bank6/scan_in[0], u_bank6/scan_in[2], u_bank5/scan_in[0] and 11 more [open: 
   PASS  mutants      2 of 2 items passed, 1083 s
   OPEN  rtl          4 of 6 items passed, 1245 s
           fail registers: 4708 of 10479 registers' next states differ from the RTL: u_walker0.u_rob.rows[1][0], u_walker0.u_rob.rows[1][100], u_walker0.u_rob.rows[1][101], u_walker0.u_rob.rows[1][102], 
           fail macros: 16 of 1552 macro inputs differ from the RTL: u_bank7/scan_in[0], u_bank7/scan_in[2], u_bank6/scan_in[0], u_bank6/scan_in[2], u_bank5/scan_in[0] and 11 more [open: no whole run on 
   OPEN  routing      5 of 6 items passed, 1952 s
           fail rules/Metal_Spacing/M3: 29 in /var/cache/jadraque/build/signoff/jadraque_tpa/routing/violations.txt: VSS and net6427 at 164.997 184.656 um, VSS and net6446 at 164.889 222.456 um, VSS and 
   OPEN  drc          3 of 4 items passed, 2811 s
           fail rule/V6.S.1-2-3: 29372 of 'Min. spacing between V6 : 45nm' at (154.41, 109.62) in jadraque_tpa, (154.35, 108.00) in jadraque_tpa, (154.15, 108.00) in jadraque_tpa and 29369 more; stock bl
   figures: ... synth_cells=57656 die_area_um2=67806 ... power_mw=93.043 period_ns=1
            setup_slack_ns=-0.058255 hold_slack_ns=0.00254 ... die_aspect_ratio=1.085

IR drop is 1.05% (7.35 mV) against 1.4%, and the block draws 93.0 mW on the top bench's workload,
each partition counted at the 8.87 mW of its own run.

Flat checks
-----------

``make insertion-delay`` (``scripts/insertion_delay.tcl``, both levels' final databases and
their own extraction), SS:

.. code-block:: text

   clock insertion at ss, late arrivals in ps from the block pin clk
   level      sinks     pin  earliest    latest    from pin
   u_bank0     5269   157.3     373.0     417.4       260.2
   u_bank1     5269   160.8     377.7     422.2       261.3
   u_bank2     5269   168.6     385.2     429.6       261.0
   u_bank3     5269   167.4     383.2     427.5       260.2
   u_bank4     5269   156.8     372.3     416.7       259.9
   u_bank5     5269   161.3     378.4     422.8       261.6
   u_bank6     5269   168.5     385.0     429.5       261.0
   u_bank7     5269   167.1     382.8     427.2       260.1
   top        11179       -     366.8     447.8           -
   PASS top balance early: -46.4 ps, u_distributor/u_decode/second_data[29]_reg/CLK at 366.8 against the partition flops' mean of 413.2, window -50
   PASS top balance late: +34.6 ps, u_walker3/u_rob/rows[1][110]_reg/CLK at 447.8 against the partition flops' mean of 413.2, window +45
   PASS block: 447.8 ps from clk to u_walker3/u_rob/rows[1][110]_reg/CLK, limit 595

Every partition, trunk, window and block limit passes at SS and at FF. The partitions' flops lie
260 ps past their pin, above the 250 ps target and within the 350 ps limit.

``make flat-timing`` (``scripts/flat_timing.tcl``):

.. code-block:: text

   func_ss: wns -69.8 tns -2371.3
   func_ff: wns 2.5 tns 0.0
   shift_ss: wns 5501.5 tns 0.0
   shift_ff: wns 2.5 tns 0.0
   FAIL group core_clk: -69.8 from u_bank7/u_return/rt_tag[0]_reg/QN to u_walker0/u_rob/clock_gate_1/ENA
   FAIL SRAM raddr_in and ren_in: 17.6 against 20 from u_bank5/rq_row_q[2]_reg/QN to u_bank5/u_sram/u_sram_a/raddr_in[6]
   FAIL u_bank7 rt_: -69.8 against 0 from u_bank7/u_return/rt_tag[0]_reg/QN to u_walker0/u_rob/clock_gate_1/ENA

``make scan-shift-top`` shifts a pattern through all 16 chains (53,297 flops, through the
partitions' chains) of the final netlists and passes. ``make layout-metrics`` passes on the final
databases: channels at most 4.08 um, SLVT share 0.4% at the top, 2.3% in the partition and 12.3%
in the grant loop.
