Partition routing, GDS and the first whole sign-off run
=======================================================

The partition of run 10 was globally routed with repair on global-route parasitics, detailed
routed, filled, extracted and streamed to GDS, and its views were written from the routed
database, one corner a session. Global routing ended without overflow. Detailed routing at 69.5%
utilization is slow here, and most of its violations are end-of-line keep-out and shorts on M2,
where the scan flops' pins crowd. A first attempt with up to 64 passes and no progress report
ran for an hour in its second pass and was stopped, and the stage now ends after four passes
(iterations 0 to 3).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10859.     pass 0, 24 min
   [INFO DRT-0199]   Number of violations = 1848.      pass 1
   [INFO DRT-0199]   Number of violations = 1376.      pass 2
   [INFO DRT-0199]   Number of violations = 35.        pass 3

   stage 6_final (OpenRCX, one set of rules)
   cells 17481
   utilization_pct 69.5
   slvt_pct 2.3
   setup_wns_ps 50.6
   hold_wns_ps -34.0

The first whole ``signoff`` run failed only because ``signoff/pending`` still held rows of checks
that now pass. With those rows removed, the second run gave OPEN, with these figures:

.. code-block:: text

   setup_slack_func_SS_ns 0.004342    hold_slack_func_FF_ns 0.005773
   clock_arrival_core_clk_func_SS_ns 0.2446    clock_skew_ns 0.0393
   power_mw 8.873 (bench workload, 81 ns)    u_sram/u_sram_a 0.512 mW, u_sram/u_sram_b 0.514 mW
   ir_drop_pct 0.394 (limit 0.6)
   drc_violations 0 (18048 markers in classes that stock blocks break too)
   router_violations 25    shorts 7 (routing), 5 (lvs)

The flow's own final report and ``signoff`` disagree on hold. The flow's report, on its own
extraction with one session holding all three corners, gives -34 ps at FF into the SRAM write
data, where the SRAM's 50 ps hold check carries the 10% derate. ``signoff``, one corner a
session, gives +5.8 ps. Only the second is the sign-off figure. The cause of the difference has
not been found yet.
