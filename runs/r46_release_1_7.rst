Run 46: release 1.7, a new layout with the register port and return chain mends
===============================================================================

Run 46 built release 1.7 from a clean checkout of 5002acf into an empty build
folder, with the environment that CI gives (``env -i`` with the system's
``PATH``). The first sign-off run failed DRC on two markers in one spare
flop, and the fix stage and those after it ran again at 540ee94. The
sign-off command then passed the build with ``--record`` at 8167f2d. The
project's own checks, the views, their read-back and the chip trial ran
beside and after it, each on its own, in the order that ``make signoff``
runs them in one call. The final layout is ``final.def`` bc645cb3cbd886f5
and ``final.gds`` 12628dd1056f8d8e (first 16 hexadecimal digits of
SHA-256).

The changes
-----------

Two faults of function were mended in the RTL (specification, Crossings,
Receiver and Pool manager). The register port now takes the core reset
through a reset synchronizer on ``clk_reg`` that the core reset sets at
once, so an acknowledge already in its synchronizer when ``rst_core_n``
falls can no longer complete the access during the reset. The pool manager
now keeps one return chain per stream and puts the chunks of every drop, and
the spare of every commit, in front of it when the operation is applied, so
no line operation waits for a return and no writer stops popping its receive
FIFO for the length of a dropped line. Synthesis gave 52,232 cells with
11,256 flip-flops (51,923 and 11,299 for release 1.5's netlist).

``regreset`` and ``dropline`` fail on the RTL before the mends (seed 1):

.. code-block:: text

   BENCH FAIL regreset not acknowledged: write, delay 13 (phase 1, offset 6.5 ns), reg_req at 13866.3 ns,
     reset 14028.4 to 14428.4 ns, reg_ack rose at 14105.3 ns, ... 76.9 ns into the core reset;
     SCRATCH reads 0x00000000 after the reset, so the write was not sent again
   BENCH FAIL dropline, 1 stream of quota 128, A of 120 chunks: receiver 0 counted 1 CDC FIFO overflows
   BENCH FAIL dropline, 4 streams of quota 32, A of 30 chunks: receiver 0 counted 1 CDC FIFO overflows

and pass after them, at 32 and 128 pool chunks, in the four-state simulator
and in the sign-off's benches. All 18 runs of the testbench pass at 128
chunks (``make sim-pool128`` with every run).
Placement
---------

The first layout of the new netlist used the flow as it stood. Global
placement kept the cells that its routability step had swollen (release
1.5's placement had taken them back), and its wire length came out a third
longer: 4.93 m of half-perimeter wire against 3.70 m for release 1.5's
netlist. Detailed placement then started at -14.060 ns and its repair, held
to sizes and buffers, stopped at -1.487 ns on the scheduler:

.. code-block:: text

   -1.487  u_sched.deficit[0][0]$_DFFE_PP0P_/Q -> u_sched.plan_stream[0]$_DFF_PP0_/D
   -1.484  u_sched.deficit[0][0]$_DFFE_PP0P_/Q -> u_sched.plan_skipped[3]$_DFF_PP0_/D

On a placement without swelling the same path read (``report_failing_paths``)
8,281 ps of logic in 32 gates, 698 ps of buffers and 832 ps of wire over
1,549 um, so only the logic could give back the 1.0 ns margin. Each
variant below was judged at detailed placement and, where it met the
margin, at global route, from the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Variant
     - HPWL (m)
     - Placed WNS
     - Tree WNS
     - Global route WNS
     - Overflow
   * - Flow as it stood
     - 4.93
     - -1.487
     -
     -
     - not routed
   * - No cell swelling
     - 3.83
     - +0.776
     -
     -
     - not routed (margin missed)
   * - No swelling, repair with pin swaps and rebuilt logic
     - 3.83
     - +1.797
     -
     -
     - 1 track at (1663, 2111) um
   * - Swelling, repair with pin swaps and rebuilt logic
     - 4.93
     - +1.648
     - +1.185
     -
     - 103 tracks after 7,954 repair buffers
   * - No swelling, pin swaps, corner thinned across the halo strips
     - 3.57
     - +1.653
     - +1.358
     - -0.833
     - 0
   * - Flow's placement, pin swaps, corner thinned (kept)
     - 3.60
     - +1.799
     - +1.610
     - -1.053
     - 0
   * - Release 1.5 (run 39, rebuilt in run 45)
     - 3.70
     - +1.235
     - +0.895
     - -2.547
     - 0

The one track over in the third variant lay in the 10 um halo strip beside
the north-east macro, just above its halo, where the centre channel's
traffic turns east into the north band. The corner's 30% blockage ended at
the halo, so that strip stayed at full density. The floorplan now thins the
corner across both macros' halo strips, and the kept variant places with the
flow's own settings and repairs with pin swaps and rebuilt logic. Placing
without swelling was not kept, because with the corner thinned the flow's
own placement met the margin by more and has one setting less to explain.

The stitching fault
-------------------

The floorplan check failed the first stitched DEF of the kept variant::

   FAIL chain 5 ends on synchronizer flop u_rx3.u_fifo.u_write_sync.stage[13]$_DFF_PP0_ by name

The stitch script meant to move such a flop off a chain's end, but it matched
``SCAN_SYNC_STAGES`` against the database's names, whose brackets are
escaped, and the settings list hands each pattern over with a bare bracket,
which ``string match`` reads as a character set. No flop had ever matched,
and earlier placements happened to end every chain on a functional flop.
With both compared as plain brackets chain 5 ends on a functional flop and
the check passes.

Routing
-------

The first detailed route closed with no marker and +1.016 ns of setup on the
extracted routes (release 1.5: -0.698 ns). The ECO's first round changed
1,042 cells, and its route then stalled at 28, 19 and 18 markers in three
calls, all between x = 1,658 and 1,672 um and y = 1,054 and 1,131 um: the
west mouth of the east column's middle read channel, in the halo strip
between the two macros' halos. Taking the halo strips into every channel's
blockage moved the congestion into the channel itself (237 tracks of global
route overflow there), so that change was taken back. Instead, each further
call of the ECO's route first unroutes the nets that the markers name and
routes with a seed of its own, since a call from the same state repeats the
same search.

In run 46 the ECO's first round changed 1,082 cells. Its first route call
left 20 markers and the second, after unrouting the 31 nets they named,
none. The second round's route closed the same way (1 marker, then 0), and
rounds 3 and 4 closed at the first call.

Stage figures of run 46, setup at ss_100C_1v60 and hold at ff_n40C_1v95 on
the flow's own estimates before routing and on OpenRCX extraction after it:

.. code-block:: text

   6_detail: setup WNS 1.802 ns TNS 0.000 ns (slow), hold WNS 0.003 ns TNS 0.000 ns (fast), area 3046720 um2, margin 1.00 ns met
   7_cts: setup WNS 1.570 ns TNS 0.000 ns (slow), hold WNS 0.104 ns TNS 0.000 ns (fast), area 3083635 um2, margin 0.50 ns met
   8_grt: global route overflow 0
   8_grt: setup WNS -0.534 ns TNS -11.514 ns (slow), hold WNS 0.067 ns TNS 0.000 ns (fast), area 3085197 um2, no margin reported
   9_route: setup WNS 1.050 ns TNS 0.000 ns (slow), hold WNS 0.025 ns TNS 0.000 ns (fast), area 3085956 um2, no margin reported
   9_eco: setup WNS 1.260 ns TNS 0.000 ns (slow), hold WNS 0.122 ns TNS 0.000 ns (fast), area 3091815 um2, margin 0.00 ns met
   10_final: setup WNS 1.260 ns TNS 0.000 ns (slow), hold WNS 0.116 ns TNS 0.000 ns (fast), area 3091815 um2, margin 0.00 ns met

The tree stage depends on the Python that runs its plan
-------------------------------------------------------

From byte-equal detailed placements, the tree stage gave +1.528 ns in the
working shell (pyenv's Python 3.11.7 first on ``PATH``), twice, and
+1.570 ns in the clean build (the system's Python 3.13.5), and the layouts
differ from there on. The core tree's plan (``flow/clock_plan.py``) read the
same sink file in both and wrote different plans (``clock_hub_3`` at
x = 1,465.12 um against 1,475.12 um, among others). Builds repeat exactly
within one environment, so the release is built with the environment that
CI uses. This is listed as a weakness in the README.

The routed core clock
---------------------

``make check-clock-routed`` fails on the final layout with its extracted
parasitics:

.. code-block:: text

   final: clk_core insertion 3.793 ns, earliest 2.927 ns, skew 0.866 ns over 7493 sinks at slow
   clock_report: clk_core insertion 3.793 ns over 3.50 ns
   clock_report: clk_core skew 0.866 ns over 0.60 ns

The tree stage read 3.449 and 0.335 ns. The ECO's clock step reads the
padded leaves' output at a median of 3.269 ns on the extracted routes,
against 3.038 ns in release 1.5, so the upper tree runs about 0.23 ns later
than in release 1.5, and the latest sink (``u_reg_file.g_stream[2].quota[7]``)
sits behind a register-file clock gate that the ECO split in its third round.
The cause was not traced further before the release; setup holds with
margin, so the targets are listed as open (``signoff/pending``,
``clock_insertion``).

Sign-off
--------

The first sign-off run (``--record``, at 5002acf) passed 27 checks and
failed DRC::

   FAIL  drc          3 of 4 items passed, 2951 s
           fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (2169.01, 1091.99) in csi_agg, (2169.01, 1091.83) in csi_agg

Both markers lie in ``spare_east_55_dffr1_0``, a reset-to-1 spare flop whose
``SET_B`` the router reached with an mcon beside the cell's own, the fault
of run 38. ``flow/layout_fixes.tcl`` lists the cell, and the fix stage
mirrored it (``eco fix: spare_east_55_dffr1_0 mirrored from R180 to MX``,
0 routing violations). That run also ran from a folder without the locked
files beside it, so its lock check read N/A. With them in place the lock
check failed on ``tb/csi_agg_tests.svh``, which belongs to the locked
testbench and had taken the two new runs, so they moved into the extra
testbench (``tests/extra/``) and the runs file is the locked one again.

The second run, at 8167f2d on the fixed layout:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    14 of 14 items passed
   PASS  lvs          10 of 10 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 2642 s
   SIGNOFF PASS csi_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=1.2623 hold_slack_ns=0.12172 ... power_mw=129.81

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.6 (run 41)
     - Release 1.7 (run 46)
     - Limit
   * - Setup at ss, func
     - +0.287 ns
     - +1.262 ns
     - 0
   * - Hold at ff
     - +0.139 ns
     - +0.122 ns
     - 0
   * - Routed core clock insertion and skew at ss
     - 3.207 and 0.464 ns
     - 3.793 and 0.866 ns
     - 3.5 and 0.6 ns
   * - Power at the workload
     - 131.08 mW
     - 129.81 mW
     -
   * - Static drop, VDD
     - 0.19%
     - 0.19% (3.40 mV)
     - 0.5% share
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 93.3%, 100%
     - 85%, 70%
   * - Coverage (lines, branches)
     - 99.3%, 98.3%
     - 99.3%, 98.3%
     - 90%
   * - Synthesized cells
     - 51,975
     - 52,224
     - 108,000

Own checks on the final layout: floorplan and scan, tree stage clock,
placement margin, scan shift of all 16 chains, X check, spare reach
(147.5 um at most, ``tie``), the receive reset test on the RTL, its mutants
(four caught, one proved equivalent) and on the routed netlist all passed.
``make check-clock-routed`` failed (above) and ``make rc-correlation``
failed as before (64.3, 66.0 and 67.3% against 90%). ``make views`` wrote
the 18 views and ``make views-check`` read each back: every model arc within
6.4 ps of the block's own, the slack exact (+1.262330 and +0.121720 ns), and
the abstract's 295 signal pins with true antenna figures. ``make pin-nets``:
``scan_en`` 11.21 fF, over the 10 fF aim, and every other pin net 9.02 fF at
most. The release bars (``--release``) were not run, and no second clean
build was compared with this one.

The chip trial
--------------

``make trial`` built the chip trial on run 46's views, and its sign-off
(``--record``) passed 28 checks and failed one::

   FAIL  mutants      1 of 2 items passed, 1797 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL chip_trial (not signed off): 28 passed; failed: mutants

The survivors are ``u_sched.quantum`` without its reset, the scan bypass of
``u_sync_core_rst_reg`` inverted, a receive FIFO synchronizer without its
reset, and two bits of the scheduler's plan. The trial's bench, generated
from the block's, needs tests for them; this is open. ``make trial-flat`` and
``make ir-share`` had not finished when this record was written.
