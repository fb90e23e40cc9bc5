Run 19: whole sign-off from a clean checkout
============================================

A clean clone of commit c202ab8 with an empty build folder ran ``make signoff
SIGNOFF_RUN_OPTIONS=--record`` at four layout threads: synthesis, the layout
to GDS, every own check and the whole sign-off command, in 59 minutes (31 of
them in the sign-off command, DRC 1,834 s of that). The figures went to
``runs/signoff.csv``. The layout is run 17's flow with the ECO's repair of the
nets behind constant ports. Detailed placement and the clock tree are the
same as runs 16 and 17 (``6_detail.def`` sha256 452163aa...).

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
     - +1.249 / 0
     - +0.002
     -
     -
     -
     - 13 s
   * - Clock tree
     - +0.931 / 0
     - +0.105
     -
     -
     -
     - 30 s
   * - Global route (estimate)
     - -1.526 / -185.5
     - +0.101
     -
     - 0 before repair, 0 after
     -
     - 23 s
   * - Detailed route
     - +0.019 / 0
     - +0.042
     -
     -
     - 0
     - 141 s
   * - ECO round 1 (repair)
     - -0.035
     - +0.110
     - 84 / 35
     -
     - 0
     -
   * - ECO round 2 (repair)
     - -0.581
     - +0.115
     - 64 / 21
     -
     - 0
     -
   * - ECO round 3 (sizing)
     - +0.113 / 0
     - +0.115
     - 0 / 0
     -
     - 0
     - 1,091 s for the ECO
   * - Sign-off
     - +0.113 / 0
     - +0.115
     - 0 / 0
     -
     - 0
     -

.. code-block:: text

   PASS  design, size, structure, equiv, bench, antenna, crossings, placement, coverage, grid,
         macros, parasitics, electrical, slack, corners, gatesim, power, mutants, rtl, ir,
         exceptions, clocks, constrained, sdc, routing, lvs, drc (1834 s), goals
   N/A   lock         (the clone has no locked files beside it to compare)
   figures: setup_slack_ns=0.113374 hold_slack_ns=0.115218 power_mw=125.43 ir_drop_pct=0.189
            clock_latency_ns=4.068 clock_skew_ns=0.500 clock_slew_ps=127.7 utilisation_pct=46.6
            mutants_percent=96.7 control_mutants_percent=100 lines_percent=99.3 branches_percent=98.3
            synth_cells=51915 drc_violations=0 router_violations=0 die_area_um2=6.6409e+06
   SIGNOFF PASS csi_agg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's
folder. ``signoff lock`` in the working checkout at the same commit printed
``LOCK PASS``. The die area goal (6,641,000 um2 at most) passed at
6,640,914 um2.

The own checks, run first by the same target:

.. code-block:: text

   check_floorplan: PASS                                             (6 broken copies fail)
   clock_report: clk_core insertion 4.513 ns over 3.50 ns            (skew 0.304 ns)
   6_detail: setup WNS 1.249 ns ... margin 1.00 ns met
   scan shift: 19 passed, 0 failed                                   (16 chains, 3 broken copies)
   xcheck: 2 passed, 0 failed
   rc_correlation: per-layer constants chosen on this layout reach nom 68.6%, max 67.3%, min 73.3% within 10%
   rc_correlation: FAIL, nom 63.5% within 10%, max 66.0% within 10%, min 66.5% within 10% (needs 90%)
   signoff: failed: check-clock rc-correlation

Against run 16, setup fell from +0.224 to +0.113 ns and hold from +0.133 to
+0.115 ns. The ECO repairs setup to a margin of 0.1 ns, and run 16 had reached
its margin through the sizing at global route, which the flow no longer does
(run 17). Power, IR drop, coverage and mutants are unchanged.

The clock insertion and the RC correlation stay open with the causes of runs
10, 11 and 17, so ``make signoff`` exits with an error although the sign-off
command passes.
