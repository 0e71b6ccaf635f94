Correlation of the estimates with extraction, and the top's repair margins
==========================================================================

This record measures how far the flow's wire estimates lie from the extracted wires, fits the
global-route estimate's layer RC to the extraction, and takes the top's repair margins from
what is left. It also records how the top's stages read the partition's port budgets.

Flow run 31: correlation
------------------------

Run 31 is the clean build of release 1.1 (e4e5148's flow and constraints; runs/runs.rst). On its
databases, ``scripts/correlation.tcl`` was run in one openroad session per level, mode and corner
(the commands that ``make correlation`` runs), and ``scripts/correlation.py`` fitted and tabled
the figures:

- **global-route estimate**: ``5_1_global_route.odb``, its wires estimated from the global routes
  with the platform's layer RC, and at SS each net's length on each layer as the estimate counts
  it (every layer but one given a negligible capacitance, that one 1 fF/um);
- **clock-tree stage's estimate**: ``4_cts.odb``, estimated from placement with the flow's RC per
  um (the platform's signal average, and M5's layer RC for clock wires);
- **extraction**: ``5_route.odb``, the detailed-routed database, which has the global-route
  database's netlist, with ``5_2_eco_routed.spef``, the ECO stage's extraction of it by the
  kit's rules file, the one that the final stage also uses. Sign-off's own SPEF of the run was
  not compared net by net.

Endpoint slacks and clock arrivals were read at SS (setup) and FF (hold), one corner a session.
Each level's layer RC was then fitted by least squares to each signal net's extracted wire
capacitance and resistance against its lengths on each layer, and the global-route estimate was
run again with the fitted RC for the residual error (the "fitted RC" columns).

The two generated sections below hold every table. What they show:

- **Signal wires at the top.** The platform's RC underestimates resistance on M2 (46.2 against
  82.5 ohm/um fitted) and capacitance on the long nets: nets of 100 to 200 um extracted at 1.167
  times their estimate, and the wire delay to their loads at SS came out 5.6 ps longer on average
  (26.1 against 31.7 ps). With the fitted RC the long nets' ratio is 1.008.
- **Endpoints at the top.** For endpoints under 100 ps of extracted setup slack, the
  global-route estimate was a median 45.2 ps above the extracted slack with the platform's RC
  (95th percentile 65.1 ps), and 4.1 ps (27.8 ps) with the fitted RC. Hold at FF, endpoints under
  50 ps: 99th percentile 8.5 ps with the platform's RC, 9.9 ps with the fitted one, and 99.9th
  percentile 11.2 and 14.6 ps.
- **Clock.** The global-route estimate puts the top's tree 21.0 to 33.4 ps later than extracted
  at SS with the platform's RC, branch by branch, and 40.4 to 55.3 ps later with the fitted RC;
  the top level's own clock pins (the eight partition clock pins and one register) 10.5 and
  27.8 ps later. The tree's nets carry the rule of double
  width and spacing on M4 and above, which the estimate does not see: their extracted
  capacitance is 0.85 of the estimate. The clock-tree stage's own estimate from placement is
  closer, 9.0 to 18.6 ps late.
- **Partition.** The platform's RC already estimates the partition closely: for endpoints under
  100 ps, estimated less extracted setup slack spreads from -8.4 to +10.7 ps (5th to 95th
  percentile), and -13.5 to +13.1 ps with the fitted RC, which also puts its clock a further 6 ps
  late. The partition therefore keeps the platform's RC (its settings name no wire_rc_file).

Two other fits of the top were measured on the same databases and not adopted:

- fitted capacitance with the platform's resistance on M4 to M7: setup residual median +30.2 ps,
  95th percentile +49.0 ps;
- fitted capacitance with the platform's resistance on every layer: +35.1 and +52.8 ps.

The fit for the estimate from placement (one RC per um for signal and for clock wires) is
reported in the tables but not used: with its clock RC (45.0 ohm/um, from the extracted
resistance per um of estimated length), the clock-tree stage's estimate put the top's tree 67.6 to
98.2 ps later than its extraction at SS. The flow keeps M5's RC for clock wires there.

.. include:: correlation_jadraque_tpa.rst

.. include:: correlation_tpa_bank.rst

Flow run 31: margins
--------------------

Each of the top's repair margins is taken from the residual error of its own stage's estimate on
flow run 31, plus a guard band. The settings (flow/jadraque_tpa/setup.tcl) give each reason.

.. list-table:: The top's repair margins
   :header-rows: 1

   * - Margin
     - Runs 30 and 31
     - From this change
     - Residual error (flow run 31)
     - Guard band
   * - Setup at global route
     - 40 ps
     - 33 ps
     - 95th percentile of estimated less extracted slack, endpoints under 100 ps, fitted RC:
       27.8 ps
     - 5 ps; the ECO stage mends the rest on the extracted wires
   * - Hold at global route
     - 20 ps
     - 20 ps
     - 99.9th percentile of estimated less extracted hold slack at FF, endpoints under 50 ps,
       fitted RC: 14.6 ps
     - 5 ps, since the ECO stage adds no hold buffer
   * - Slew and capacitance at global route
     - 35%
     - 25%
     - 99th percentile of extracted over estimated capacitance, nets of 25 um and over, fitted
       RC: 1.218
     - 3 points; the ECO stage cannot mend capacitance
   * - Slew and capacitance at placement and clock tree
     - 20%
     - 20%
     - median of extracted over estimated capacitance, nets of 25 um and over, clock-tree
       stage: 1.120
     - 8 points; global route repairs every net again with its own margin
   * - Hold at the clock tree
     - 5 ps
     - 6 ps
     - 95th percentile of the clock-tree stage's estimated less extracted hold slack at FF,
       endpoints under 50 ps: 6.0 ps
     - none; global route repairs hold again
   * - Setup at placement and the clock tree
     - 0 and 5 ps
     - 0 and 5 ps
     - the clock-tree stage's estimate spreads from -22.8 to +56.3 ps about the extracted slack
       (5th to 95th percentile), wider than a margin could carry
     - none; global route repairs setup again
   * - Setup in the ECO stage
     - 10 ps
     - 10 ps
     - the ECO stage works on the extracted wires; not derived from this correlation
     - kept

The hold margin at global route stays at 20 ps. Its earlier reason (a single scan hop at -0.9 ps
in flow run 25b after a repair at 10 ps) is replaced by the residual above. With the platform's
RC the same percentile was 11.2 ps, so the fitted RC, chosen for setup, costs hold margin: it
estimates the tree later than the platform's RC does, and more so on some branches than on
others.

The delay pad on the top's tree (flow/jadraque_tpa/clock.tcl) stays: its reason, a clock-tree
stage's estimate later than the routed tree, still holds on run 31 (9.0 to 18.6 ps at SS).

Budgets in the top's stages
---------------------------

From this change the top's stages after the clock tree time each partition port at its setup
budget (flow/jadraque_tpa/setup.tcl, ``flow_constraints``): a partition output arrives at its
clock pin's arrival plus the partition's early mean register clock inside it, plus the cycle less
the setup uncertainty and the top's share; a partition input is required at its clock pin's
arrival plus the late mean inside it plus the top's share. The shares, cycle and uncertainty are
read from the partition's SDC; the mean inside is written by the partition's views, one file per
corner (``tpa_bank_CORNER_clock.tcl``). On run 31's partition those files give 212.4 and 247.7 ps
at SS (early and late) and 124.9 and 144.2 ps at FF, against the 214.6 and 250.2 ps, 127.9 and
147.5 ps that make budgets measured inside the flat design; the views' figure comes from the
partition's own timing with its SDC's driving cell on the clock pin.

With these constraints read on run 31's routed top (extracted wires, one corner a session), the
top's slack at each partition pin was set against make budgets' margin in the top's share of the
same run. The figures are the range over the eight partitions of the top's reading less make
budgets' margin:

.. list-table:: The top's reading against make budgets, flow run 31
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF
   * - ``rt_*`` return outputs
     - -2.9 to +2.4 ps (u_bank3: -12.0 against -13.7)
     - -8.6 to -7.8 ps
   * - ``fr_*`` outputs
     - -26.3 to +0.5 ps
     - -8.2 to +7.3 ps
   * - ``scan_out*`` outputs
     - -8.4 to +12.8 ps
     - -38.1 to -3.5 ps
   * - ``wr_*``, ``rq_*``, ``rt_turn*``, ``rst_n`` inputs
     - +16.4 to +18.2 ps
     - +22.9 to +25.0 ps
   * - ``scan_en``, ``scan_in*`` inputs
     - -53.0 to +17.9 ps
     - -13.6 to -13.1 ps

The inputs read 16.4 to 18.2 ps more setup slack than make budgets gives: OpenSTA credits the
clock path that the launching top register shares with the partition's clock pin, where make
budgets' split takes the clock pin's early arrival with no such credit. The stages therefore
tighten every input's required time by 18.5 ps. The scan inputs differ more because the flow
frees ``scan_en`` and gives its paths ten cycles (flow/common/session.tcl).

The minimum budgets are not given to the stages. An SDC delay has one value for all corners, and
the flow's sessions time SS, TT and FF together. With the hold budgets set from FF, where hold
binds, run 31's global-route database read -118.7 ps of hold with the three corners loaded, and
+2.4 ps with FF alone: the FF figures put a partition output's earliest arrival about 100 ps too
early at SS. Set from SS, they would hide hold at FF. Hold at the partition ports is left to make
budgets at FF, which on run 31 gave the top's share at least 19.9 ps of margin.

On run 31's global-route database, with the fitted RC and the setup budgets, the top's own timing
of the ``rt_*`` return crossing was +16.5 ps on u_bank3 and +1.8 ps on u_bank7 at SS, so the
global-route repair at its 33 ps margin works on both; with the platform's RC and the view alone
it had read +44.3 ps on u_bank3 (runs/port-budgets.rst, Flow run 31).
