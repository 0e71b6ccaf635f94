Runs
====

Every run of the flow that decided something, in order. Timing is at SS with 5% OCV and 30 ps of
setup uncertainty, with ideal clocks before the clock tree. Hold is the worst hold slack at FF.
Overflow is the placer's final density overflow (no global route has run yet). No run has reached
routing, so no DRC count exists yet. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - tpa_bank
     - floorplan, stopped (FLW-0002)
     -
     -
     -
     -
     -
     -
     -
     - bank-floorplan-grant-latches
   * - 2
     - tpa_bank
     - detailed placement
     - -111.0
     - -35.7
     - -20.3
     -
     -
     - 25,315
     - 3,867
     - bank-place-grant-loop
   * - 3
     - tpa_bank
     - detailed placement
     - -1.1
     - -0.002
     - -18.8
     - 0.099
     -
     - 24,857
     - 3,787
     - bank-place-grant-loop
   * - 4
     - jadraque_tpa
     - detailed placement
     - +56.1
     - 0
     - +3.2
     - 0.099
     -
     - 63,827
     - 9,214
     - top-place-first
   * - 5
     - tpa_bank
     - detailed placement
     - -10.0
     - -0.878
     - -2.3
     - 0.0996
     -
     - 15,498
     - 3,052
     - clock-gating
   * - 6
     - tpa_bank
     - detailed placement
     - -3.4
     - -0.035
     - -2.4
     - 0.099
     -
     - 15,551
     - 3,060
     - clock-gating
   * - 7
     - jadraque_tpa
     - detailed placement
     - +74.8
     - 0
     - -1.3
     - 0.0996
     -
     - 56,249
     - 8,344
     - clock-gating
   * - 8
     - tpa_bank
     - clock tree, stopped (RSZ-0025)
     - -23.6
     -
     - -39.8
     -
     -
     -
     -
     - bank-clock-tree-hold
   * - 9
     - tpa_bank
     - clock tree
     - +4.4
     - 0
     - +1.1
     -
     -
     - 20,530
     - 3,704
     - bank-clock-tree-hold-repair

Runs 1 to 4 used flow commit 1322762 with earlier bank RTL (run 3 with the RTL of 443e57a).
Runs 5 to 7 used flow commit b242c13 and RTL 443e57a. Run 8 used the clock script of commit 887434d,
and run 9 the clock stage of the commit that adds its record.
