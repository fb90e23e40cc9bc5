Run 23: whole sign-off of release 1.1 from a clean checkout
===========================================================

A clean clone of commit 030251d with an empty build folder ran ``make signoff
SIGNOFF_RUN_OPTIONS=--record`` at four layout threads: synthesis, the layout
to GDS, every own check and the whole sign-off command, in 77 minutes
(35 of them in the sign-off command, DRC 2,055 s of that). The figures
went to ``runs/signoff.csv``. The layout is run 22's flow.

The clone rebuilt run 22's layout to the same bytes: ``6_detail.def``
(sha256 f1435a66...), ``9_eco.def`` (cc96a94e...) and the final DEF
(5ac71281...) equal those of the working build, which was built at another
time under another load. The ECO, which had cut its first route at a
wall-clock limit, no longer departs between builds.

Repeatability
-------------

A clean checkout of release 1.0's design and flow, rebuilt as a new user
would, had routed to the same database as run 19 but ended the ECO at setup
+0.130 ns against +0.113 ns. From one copy of run 19's ``9_route.odb`` the
old ECO scripts repeated the router's passes exactly until the 480 s
wall-clock limit cut the first route, and where it cut followed the
machine's load:

.. list-table::
   :header-rows: 1

   * - ECO from run 19's routed database, old scripts
     - Cut of route 1
     - Round 1 slew / load, setup (ns)
     - Final setup (ns)
     - Router wire (um)
   * - Run 19 (quiet machine)
     - after 54 passes, 5 violations left
     - 84 / 35, -0.035
     - +0.113
     - 4,792,860
   * - Two runs side by side (loaded machine)
     - after 36 passes, 7 left
     - 81 / 35, -0.059
     - +0.130
     - 4,789,200
   * - Four threads on two cores
     - after 29 passes, 8 left
     - 84 / 35, -0.031
     - +0.167
     - 4,795,171

Repair, sizing and extraction gave the same figures from the same route
state. Without the limit (commit 7af5d57) the first route reaches no
violations in one call, and five ECO runs from the same database, at four
threads side by side, at four threads on two cores and at eight threads,
gave the same ``9_eco.def`` (sha256 25084280...), netlist, SPEF and reports,
in 1,290 to 2,137 s. Run 23 then repeated the working build of run 22 byte
for byte through the final DEF. The spread that the limit gave, 54 ps of
setup, is gone; no step was found that still departs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Slew / load misses
     - Overflow (gcells)
     - Router violations
     - Wall time
   * - Detailed placement
     - +1.262 / 0
     -
     -
     -
     -
     - 16 s
   * - Clock tree
     - +0.967 / 0
     - +0.102
     -
     -
     -
     - 61 s
   * - Global route (estimate, antennas only)
     - -2.368 / -100.3
     - +0.079
     -
     - 0 before repair, 0 after
     -
     - 40 s
   * - Detailed route
     - -0.076 / -0.076
     - +0.027
     -
     -
     - 0
     - 220 s
   * - ECO round 1 (repair)
     - +0.209
     - +0.123
     - 66 / 31
     -
     - 0
     -
   * - ECO round 2 (repair)
     - +0.172
     - +0.123
     - 51 / 18
     -
     - 0
     -
   * - ECO round 3 (sizing)
     - +0.298 / 0
     - +0.123
     - 0 / 0
     -
     - 0
     - 1,603 s for the ECO
   * - Sign-off
     - +0.301 / 0
     - +0.125
     - 0 / 0
     -
     - 0
     -

The own checks, each run once on a bad input that had to fail first:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Result
     - Figure
   * - ``check-floorplan``
     - pass
     - outline, macros, pins by edge, layers, 16 chains of at most 752 flops
   * - ``check-clock``
     - fail
     - ``clk_core`` insertion 3.722 ns over 3.50 ns, skew 0.355 ns. Every
       macro's read registers within 0.035 ns ahead of and 0.129 ns behind
       its ``clk1``. A tree with ``u_bank0``'s ``clk1`` delayed failed with
       the registers 8.939 ns ahead, and a placement without a tree failed
   * - ``check-margin``
     - pass
     - +1.262 ns after placement against 1.0 ns
   * - ``scan-shift-final``
     - pass
     - a pattern through all 16 chains of the routed netlist, through the
       gate copies, 19 runs
   * - ``xcheck``
     - pass
     - four-state run of the RTL; the copy without a reset failed
   * - ``rc-correlation``
     - fail
     - 65.2%, 68.5% and 67.5% within 10% at nom, max and min, against 90%

Sign-off:

.. code-block:: text

   N/A   lock         (the clone has no locked files beside it to compare)
   PASS  design, size, structure, bench, equiv, antenna, crossings, placement, coverage, grid,
         macros, parasitics, electrical, gatesim, slack, corners, power, mutants, rtl, ir,
         exceptions, constrained, clocks, sdc, routing, lvs, drc (2055 s), goals
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.30103 hold_slack_ns=0.12474 power_mw=131.54 ir_drop_pct=0.189
            clock_latency_ns=3.171 clock_skew_ns=0.548 clock_slew_ps=91.9 utilisation_pct=46.8
            mutants_percent=96.7 control_mutants_percent=100 lines_percent=99.3 branches_percent=98.3
            synth_cells=51915 drc_violations=0 router_violations=0 die_area_um2=6.6409e+06
   SIGNOFF PASS csi_agg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Against release 1.0 (run 19) the sign-off reads the mean ``clk_core``
arrival at the registers 0.897 ns earlier at ``ss_100C_1v60`` (3.171 against
4.068 ns), the worst clock pin slew lower (91.9 against 127.7 ps), setup
0.188 ns higher, and power 6.1 mW higher (131.54 against 125.43 mW), all of
it in the clock network (25.70 against 19.51 mW). Its own skew figure, over
every way and edge with derates, rose from 0.500 to 0.548 ns.

The lock check had nothing to compare in a clone outside the project's
folder. ``signoff lock`` in the working checkout at the same commit printed
``LOCK PASS``.
