Run 16: whole sign-off passes
=============================

The layout was rebuilt with the split clock leaf's net named after the leaf's
net (commit 0d843b5, 4 threads), and ``make signoff
SIGNOFF_RUN_OPTIONS=--record`` ran every own check and the whole sign-off
command (34 minutes for the command). The figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Slew / load misses, clock leaves over 0.22 ns
     - Overflow (gcells)
     - Router violations
   * - Detailed placement
     - +1.249 / 0
     - +0.002
     - 
     - 
     - 
   * - Clock tree
     - +0.931 / 0
     - +0.105
     - 
     - 
     - 
   * - Global route
     - -1.243 / -64.2
     - +0.101
     - 
     - 7 before repair, 1,028 after
     - 
   * - Detailed route
     - +0.067 / 0
     - +0.042
     - 
     - 
     - 0
   * - ECO round 1 (repair)
     - -0.652
     - +0.133
     - 67 / 23, 1
     - 
     - 0
   * - ECO round 2 (repair)
     - +0.192
     - +0.133
     - 45 / 17, 1
     - 
     - 0
   * - ECO round 3 (sizing, one leaf split)
     - +0.223 / 0
     - +0.133
     - 0 / 0, 0
     - 
     - 0
   * - Sign-off
     - +0.224 / 0
     - +0.133
     - 0 / 0
     - 
     - 0

.. code-block:: text

   PASS  structure, equiv, crossings, antenna, parasitics, electrical, corners, slack, placement,
         bench, coverage, grid, macros, gatesim, power, rtl, exceptions, clocks, constrained, sdc,
         ir, mutants, routing, lvs, drc (1791 s), size, design, lock, goals
   figures: setup_slack_ns=0.224 hold_slack_ns=0.133 power_mw=125.47 ir_drop_pct=0.189
            clock_latency_ns=4.042 clock_skew_ns=0.517 clock_slew_ps=127.4 utilisation_pct=46.7
            mutants_percent=96.7 control_mutants_percent=100 lines_percent=99.3 branches_percent=98.3
            synth_cells=51915 drc_violations=0 router_violations=0
   SIGNOFF PASS csi_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks, run first by the same target:

.. code-block:: text

   check_floorplan: PASS
   clock_report: clk_core insertion 4.513 ns over 3.50 ns            (skew 0.304 ns)
   6_detail: setup WNS 1.249 ns ... margin 1.00 ns met
   scan shift: 19 passed, 0 failed                                   (16 chains, 3 broken copies)
   xcheck: 2 passed, 0 failed
   rc_correlation: FAIL, nom 62.7% within 10%, max 64.8% within 10%, min 65.7% within 10% (needs 90%)
   signoff: failed: check-clock rc-correlation

The clock insertion and the RC correlation stay open with the causes given in
runs 10 and 11, so ``make signoff`` exits with an error although the sign-off
command passes. The clock pin slew that failed in run 14 now reads 127 ps at
the typical corner.
