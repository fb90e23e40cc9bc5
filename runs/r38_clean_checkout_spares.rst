Run 38: clean-checkout sign-off of the spare-cell build
=======================================================

A clean clone of commit 5d89eb8 with an empty build folder ran ``make signoff
SIGNOFF_RUN_OPTIONS=--record`` at four layout threads. The synthesized
netlist is release 1.4's (``bceebf8346b5ad58``), the stitched placement is
release 1.4's (``5_stitch.def`` ``38984ad8772306d1``), and the final layout
repeated trial E of run 37 byte for byte (``final.def``
``27ed0cd326049a23``, ``final.gds`` ``9b27751cd67bbec0``, first 16
hexadecimal digits of SHA-256).

Layout and own checks
---------------------

.. code-block:: text

   spares: 238 clusters, 9 of them in holes of the lattice
   6_detail: setup WNS 1.235 ns TNS 0.000 ns (slow), hold WNS 0.002 ns TNS 0.000 ns (fast), margin 1.00 ns met
   7_cts: clk_core insertion 3.240 ns, earliest 2.900 ns, skew 0.341 ns over 7536 sinks at slow
   7_cts: setup WNS 0.895 ns TNS 0.000 ns (slow), hold WNS 0.101 ns TNS 0.000 ns (fast), margin 0.50 ns met
   8_grt: global route overflow 0 / after repair 0
   eco clock: 292 padded leaves, median output arrival 3.038 ns, late above 3.198 ns
   eco ports: 192 pins buffered, 100 already with one cell within 20.0 um
   eco upsize: 8 clock leaves split
   10_final: setup WNS 0.284 ns TNS 0.000 ns (slow), hold WNS 0.139 ns TNS 0.000 ns (fast), margin 0.00 ns met
   final: 0 registers without a clock besides 476 spare flops
   final: clk_core insertion 3.207 ns, earliest 2.743 ns, skew 0.464 ns over 7536 sinks at slow
   spares: 0 faults, farthest logic cell 146.9 um (buf8)

``check-floorplan``, ``check-clock`` (its new bad input with one register's
clock cut failed as it must), ``check-clock-routed``, ``check-margin``,
``scan-shift-final``, ``xcheck`` and ``spares-report`` passed.
``rc-correlation`` failed as before: 64.6, 67.9 and 67.5% of nets over
100 um within 10% at nom, max and min, against 90% (71.2, 70.1 and 75.8%
with constants chosen on this layout).

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, equiv, bench, crossings, coverage, placement, grid, macros,
         antenna, parasitics, electrical, gatesim, slack (45 of 45), corners, power, mutants, rtl,
         ir, exceptions, clocks (22 of 22), constrained (19 of 19), sdc, routing, lvs, goals
   FAIL  drc          3 of 4 items passed, 2742 s
         fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (3005.29, 368.48) in csi_agg,
         (3005.29, 368.31) in csi_agg
   figures: cell_area_um2=7.3489e+05 power_mw=131.04 setup_slack_ns=0.28695 hold_slack_ns=0.13888
   SIGNOFF FAIL csi_agg (not signed off): 27 passed; failed: drc

The two markers sit on ``SET_B`` of the spare flop ``spare_east_20_dffr1_0``
(``sdfstp_1``, orientation S), where the router dropped an mcon
(``L1M1_PR`` at 3,005.225, 368.390 um) on the pin's li1 beside the cell's
own mcon. The cell's LEF does not show that mcon, so the router's own check
passed, and the deck read the two as one contact longer than 0.17 um. The
fix is a scripted stage on the routed database (``flow/eco_fix.tcl``) that
mirrors the cell in place; on the same layout the net then ended on the
pin's met1 shape, with no router violation and unchanged slack. Run 39
rebuilt the layout from that stage.

The run was stopped during ``views-check``, after the hand-off views had
been written, since its layout was to be replaced. Its chip trial, flat
timing and drop shares did not run.
