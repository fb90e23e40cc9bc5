Run 4: first layout to GDS
==========================

The netlist of run 2 (44,849 cells, an RTL before the pool size was set to 32)
was taken through the clock trees, global and detailed routing, a scripted
ECO, fill and the GDS merge. The layout is the first full pass, meant to show
every class of violation once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow (gcells)
     - Router violations
     - Area (um2)
     - Wall time
   * - Detailed placement
     - +1.142 / 0
     - +0.002
     - 
     - 
     - 2,981,195
     - 11 s
   * - Clock tree
     - +0.853 / 0
     - +0.101
     - 
     - 
     - 3,024,457
     - 44 s
   * - Global route
     - -2.027 / -61.3
     - +0.105
     - 207, then 1,008 after repair
     - 5 antenna, cleared later
     - 3,031,785
     - 62 s
   * - Detailed route
     - -0.734 / -1.60
     - +0.084
     - 
     - 0
     - 3,032,504
     - 527 s
   * - ECO
     - +0.211 / 0
     - +0.132
     - 
     - 0
     - 3,035,173
     - 557 s
   * - Final
     - +0.208 / 0
     - +0.132
     - 
     - 0
     - 3,035,173
     - 29 s

Areas include the eight macros. The flow's figures time the fast corner on
nominal RC, so its hold figures are estimates. Sign-off's timing checks on
the final DEF read otherwise:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 215 pins over; worst load_slew20443/A 4.823 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 22 pins over; worst load_slew20427/X 601.8 fF (at most 198.7)
   figures: period_ns=12.5 setup_slack_ns=0.087271 hold_slack_ns=0.12581

The ECO priced the buffers that it added before their nets were routed, and
those nets came out long in the crowded strips, so the ECO must repair slew
and capacitance again after routing with extracted parasitics. The global
route overflowed because pool manager and pool reader logic spilled from the
centre channel under ``u_bank4`` and into the east column's middle read
channel, crossing east to west on met1 and met3; detailed routing cleared it.

The core clock's insertion delay at the slow corner was 4.33 ns over every flop
and macro clock pin, against the specification's 3.5 ns, with 0.26 ns of
skew. Trees built with other settings ranged from 3.83 to 5.6 ns. At the slow
corner an inverter stage takes about 0.2 ns and a buffer 0.3 to 0.45 ns, so the
specification's figure needs a hand-built trunk.

Unchecked: drc, lvs, routing, antenna, power and IR sign-off on this layout,
which the first whole sign-off run (run 7) covers.
