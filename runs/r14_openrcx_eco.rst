Run 14: ECO on OpenRCX and the whole sign-off
=============================================

After run 13 the flow extracts the routed stages with OpenRCX, as sign-off
does, so the ECO repairs the slack and the limits that sign-off will judge.
The layout was rebuilt from the clock tree on (commit 83f7d5d, 4 threads), and
``make signoff SIGNOFF_RUN_OPTIONS=--record`` ran every own check and the whole
sign-off command.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew / load misses
     - Router violations
   * - Detailed route
     - +0.067
     - +0.042
     - 
     - 0
   * - ECO round 2 (repair)
     - +0.192
     - +0.133
     - 45 / 17
     - 0
   * - ECO round 3 (sizing, 22 drivers, 2 nets routed again)
     - +0.231
     - +0.133
     - 0 / 0
     - 0
   * - Sign-off, ss_100C_1v60 and ff_n40C_1v95
     - +0.235
     - +0.133
     - 0 / 0
     - 0

The flow's last figures now lie within 4 ps of sign-off's. Sign-off passed 28
checks and failed one:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed, 2009 s
   PASS  lvs          10 of 10 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 151.9 ps (at most 150), u_pool_mgr.queue[553]$_DFF_PP0_/CLK; 6 of 11299 pins over
   SIGNOFF FAIL csi_agg (not signed off): 28 passed; failed: clocks
   figures: setup_slack_ns=0.235 hold_slack_ns=0.133 power_mw=125.45 ir_drop_pct=0.189
            clock_latency_ns=4.040 clock_skew_ns=0.525 clock_slew_ps=151.9 utilisation_pct=46.7
            mutants_percent=96.7 control_mutants_percent=100 lines_percent=99.3 branches_percent=98.3

The six pins hang on one leaf in the east column's middle read channel. The
ECO's reroutes took its net to 478 um for sinks 300 um apart, and its driver
is already a ``clkbuf_16``. At the slow corner the same pins read 0.246 ns,
while the next worst leaf reads 0.203 ns. The sizing rounds now also split a
leaf whose clock pins pass 0.22 ns at the slow corner: a copy of the leaf on
the same parent net takes the farther half of its sinks, so the tree gains no
level. Tried on this layout's ECO database, it split that one leaf and left
setup and hold unchanged.

The own checks: scan shift 19 passed and 0 failed, the four-state check 2
passed, the clock check 4.513 ns against 3.5 ns (skew 0.304 ns), and the RC
correlation 62.7%, 64.8% and 65.7% within 10%, against 90%.
