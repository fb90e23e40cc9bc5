Run 40: release sign-off of release 1.5
=======================================

``signoff run signoff/csi_agg.toml --release -j 12 --out
build/signoff/csi_agg_release`` ran on run 39's build (the layout of
efe5918, ``final.def`` ``69766558a2b11648``), with the figures that run 39
recorded in ``runs/signoff.csv``. It took 46 minutes, most of it in DRC.

.. code-block:: text

   N/A   lock         there is no locked folder beside the clone, so nothing was compared
   PASS  design, size, structure, equiv, bench, crossings, coverage, antenna, placement, grid,
         macros, parasitics, electrical, gatesim, slack (45 of 45), corners, power, mutants, rtl,
         ir, exceptions, clocks (22 of 22), sdc, constrained (19 of 19), routing, lvs, drc, goals
   PASS  record       19 of 19 items passed, 0 s
   figures: cell_area_um2=7.3489e+05 power_mw=131.04 setup_slack_ns=0.28695 hold_slack_ns=0.1388
   SIGNOFF PASS csi_agg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock compares the project with a locked folder that the checkout does
not hold, so it had nothing to judge here, as in runs 36 and 39.
