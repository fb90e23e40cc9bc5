Run 32: release 1.3
===================

Release 1.3 is commit beefa62. Its layout is run 29's build, a clean
checkout of 03398db rebuilt to the same bytes as release 1.2 (run 29). No
file that the layout's stages read differs between 03398db and beefa62: the
changes lie in the views' scripts, the clock check's make rule, the chip
trial and the documents. Run 32 ran on that build, in its clone, in this
order:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Step
     - Commit
     - Result
   * - ``signoff run signoff/csi_agg.toml --release``
     - 77ba0f3
     - ``SIGNOFF PASS csi_agg: 29 passed``, recorded figures 19 of 19
       within 2%, 44 minutes
   * - ``make views``, ``make views-check``
     - 77ba0f3
     - 18 views written and every one read back, every bad input failed,
       8 and 15 minutes of sessions
   * - ``make trial``
     - beefa62
     - the trial from synthesis to GDS on those views, 69 seconds
   * - ``make trial-signoff CHIP_TRIAL_SIGNOFF_OPTIONS=--record``
     - beefa62
     - ``SIGNOFF PASS chip_trial: 28 passed``, 27 minutes; its 17 figures
       are now in ``runs/signoff.csv``
   * - ``make trial-flat``
     - beefa62
     - 28 of 3,468 pin arcs over 20 ps (run 31), 7 minutes

Between 77ba0f3 and beefa62 only the chip trial's files, the make file's
sign-off and CI rules and documents changed, so the block's release run and
the views hold for beefa62.

The block
---------

.. code-block:: text

   PASS  design, size, structure, equiv, bench, crossings, coverage, placement, antenna, grid,
         gatesim, macros, parasitics, electrical, corners, slack, power, mutants, rtl, ir,
         exceptions, clocks, constrained, sdc, routing, lvs, drc, goals
   PASS  record       19 of 19 items passed
   figures: setup_slack_ns=0.3396 hold_slack_ns=0.096745 power_mw=130.71 synth_cells=51915
   SIGNOFF PASS csi_agg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The views
---------

The views check compared every arc of the 295 signal pins of each model and
each merged model with the block's own timing at three corners in both
modes (largest difference 4.6 ps, 0 misses), read the netlist with each
corner's SPEF and each mode's SDC back to the sign-off's slack exactly
(``slack: PASS``), found the GDS equal to the flow's final GDS byte for
byte, and read the abstract back: 295 signal pins with antenna figures equal
to the layout's, met5 96.0% free and obstructed only on the 30 straps. The
mean ``clk_core`` register arrival of the hand-off netlist with its SPEF,
with the 5% derate, is 3.054, 1.760 and 1.209 ns at ss, tt and ff.

The chip trial
--------------

.. code-block:: text

   PASS  size, structure, crossings, equiv, antenna, placement, rtl, grid, parasitics, corners,
         slack (45 of 45), clocks, electrical, constrained, exceptions, sdc, design, routing,
         macros, drc, lvs, bench, coverage, power, ir, gatesim, mutants, levels
         note: black boxes, not checked inside: csi_agg (passed in build/signoff/csi_agg/report.json)
         note: each csi_agg counts with the 130.7 mW of its own run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chip_trial: 28 passed; not applicable: lock, frozen, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Chip trial
   * - Setup slack, func, at ss / tt / ff (ns)
     - +1.555 / +4.339 / +5.378
   * - Hold slack, func, at ss / tt / ff (ns)
     - +0.182 / +0.115 / +0.025
   * - Setup slack, shift, at ss (ns)
     - +14.340
   * - Cells of its own, placed (synthesized)
     - 820 (168), 9,139 um2
   * - Wire, of it on met5 (um)
     - 97,740, 49,118
   * - Power at the block's workload (mW)
     - 132.05, of it 130.7 in the block
   * - Static drop, with the die fed at its east and west edges
     - 2.21% (39.8 mV), limit 3%
   * - Clock skew, clock pin slew at typical
     - 0.299 ns, 86 ps
   * - Mutants caught, all logic and control
     - 26 of 30 (86.7%), 16 of 20 (80%)
   * - Coverage, lines and branches
     - 99.4% and 98.5%

The trial is a trial of the hand-off, not a product. Not run on it: DRC and
LVS inside the block at this level (its own run checked the same GDS), and
density. Releases 1.0 (c202ab8), 1.1 (030251d) and 1.2 (b9100a0) are
unchanged commits and stay buildable as they are.
