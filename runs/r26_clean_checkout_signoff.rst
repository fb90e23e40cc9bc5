Run 26: clean-checkout sign-off of release 1.2
===============================================

A clean clone of commit b9100a0 with an empty build folder ran ``make signoff
SIGNOFF_RUN_OPTIONS=--record`` at four layout threads: synthesis, the layout
to GDS with the scripted core clock tree of run 25, the project's own checks,
and the whole sign-off command. It took 62 minutes 40 seconds. The sign-off
command passed (``SIGNOFF PASS``, 28 checks), and ``make signoff`` ended with
an error because one own check, the layer RC correlation, still fails.

First build
-----------

The first clean clone, of commit 0199e51, built the same layout and stopped
seven of sign-off's checks (slack, clocks, electrical, sdc, constrained,
corners, exceptions, and then power and ir) on its own extraction:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 70 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/ss_100C_1v60.spef line 58087, syntax error

The pads in front of clock gates took the gate's name, which holds escaped
brackets (``u_reg_file.g_rx\[0\]...``). The buffer's net kept the
backslashes and turned the brackets into underscores, and the SPEF names that
followed (``g_rx\_0\_``, 21 nets) stopped the timer's reader. Commit b9100a0
names those pads by number, and that run was stopped before its DRC.

Layout
------

.. code-block:: text

   6_detail: setup WNS 1.249 ns TNS 0.000 ns (slow), hold WNS 0.002 ns TNS 0.000 ns (fast), area 3015880 um2, margin 1.00 ns met
   7_cts: clk_core insertion 3.212 ns, earliest 2.881 ns, skew 0.331 ns over 7536 sinks at slow
   7_cts: setup WNS 0.909 ns TNS 0.000 ns (slow), hold WNS 0.101 ns TNS 0.000 ns (fast), area 3053637 um2, margin 0.50 ns met
   8_grt: global route overflow 0
   8_grt: global route overflow after repair 0
   9_route: setup WNS -0.011 ns TNS -0.011 ns (slow), hold WNS 0.057 ns TNS 0.000 ns (fast), area 3055708 um2, no margin reported
   9_eco after round 3: 0 slew and 0 load violations, 0 clock leaves over 0.22 ns, setup WNS 0.339 ns, hold WNS 0.097 ns
   10_final: routing violations 0
   10_final: setup WNS 0.339 ns TNS 0.000 ns (slow), hold WNS 0.097 ns TNS 0.000 ns (fast), area 3059321 um2, margin 0.00 ns met

Every stage met its margin. The tree stage took 348 s, detailed routing
181 s and the ECO 659 s.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - ``check-floorplan``
     - pass
     - and each broken copy fails
   * - ``check-clock``
     - pass
     - ``clk_core`` 3.212 ns insertion, 0.331 ns skew; every sink with an
       even count of inverters (6 to 10 on a path); read skew at most
       0.084 ns ahead and 0.180 ns behind ``clk1``. The tree without a tree
       stage, the delayed ``clk1`` and the inverted register clock fail
   * - ``check-margin``
     - pass
     - +1.249 ns after placement against 1.0 ns
   * - ``scan-shift-final``
     - pass
     - all 16 chains shift in the routed netlist; the cut and skipped
       chains fail as they must
   * - ``xcheck``
     - pass
     - and the copy without ``usb_valid``'s reset fails
   * - ``rc-correlation``
     - fail
     - 65.2, 67.7 and 67.9% of nets over 100 um within 10% at nom, max and
       min against 90%; constants chosen on this layout reach 71.1, 70.1
       and 75.7%

Mode ``shift``'s timing, read with ``scripts/stage_margin.tcl`` and the
shift constraints on copies of this build's databases (the commands of
``make shift-hold``):

.. code-block:: text

   7_cts: setup WNS 14.766 ns TNS 0.000 ns (slow), hold WNS 0.099 ns TNS 0.000 ns (fast), area 3053637 um2, margin 0.50 ns met
   9_eco: setup WNS 15.520 ns TNS 0.000 ns (slow), hold WNS 0.097 ns TNS 0.000 ns (fast), area 3059321 um2, margin 0.00 ns met

Sign-off
--------

.. code-block:: text

   N/A   lock         (the clone has no locked files beside it to compare)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design, size, structure, bench, equiv, crossings, placement, coverage, grid, antenna,
         macros, parasitics, electrical, slack (45 of 45), corners, gatesim, power, mutants, rtl,
         ir, clocks (22 of 22), exceptions, sdc, constrained, routing, lvs, drc (1990 s), goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.3396 hold_slack_ns=0.096745 power_mw=130.71 synth_cells=51915
            cell_area_um2=6.9933e+05 wire_length_um=4.8044e+06 timed_endpoints=73391
   SIGNOFF PASS csi_agg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

From the checks' own reports, against release 1.1 (run 23):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 23)
     - Run 26
   * - Setup / hold slack (ns)
     - +0.301 / +0.125
     - +0.340 / +0.097
   * - Mean ``clk_core`` register arrival at ss / tt / ff (ns)
     - 3.171 / 1.837 / 1.268
     - 2.909 / 1.677 / 1.151
   * - Sign-off's clock skew, every way and edge with derates (ns)
     - 0.548
     - 0.534
   * - Worst clock pin slew at typical (ps, limit 150)
     - 91.9
     - 132.4
   * - Power at the workload, of it the clock network (mW)
     - 131.54, 25.70
     - 130.71, 24.84
   * - IR drop
     - 0.19% (3.40 mV)
     - 0.19% (3.40 mV)
   * - Utilisation
     - 46.8%
     - 46.6%

The mean arrivals are the averages of the ``clk_core`` register sinks in the
timing check's own tables of mode ``func`` (7,520 registers at each corner).
The scripted tree costs 0.86 mW less in the clock network than release 1.1's
tree and 5.33 mW more than release 1.0's (19.51 mW). It has 658 tree cells
and 183 pads besides the 326 gates, against the builder's 1,536 cells, but
its leaf drivers are sized for delay, and the lanes run in parallel up the
center channel. The worst clock pin slew rose because the leaf drivers are
sized up to 0.2 ns of slew at the slow corner (about 0.13 ns at typical).
The tree was not searched for over-driven stages: the stage's trims to
``clkinv_8`` serve the balance of early hubs and taps (14 and 38 of them),
not power.

``runs/signoff.csv`` holds the 17 figures that this run recorded.
