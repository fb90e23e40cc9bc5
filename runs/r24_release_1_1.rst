Run 24: release 1.1
===================

Release 1.1 is the build of run 23, a clean clone of commit 030251d with an
empty build folder, built and signed off by ``make signoff
SIGNOFF_RUN_OPTIONS=--record``. On that build the sign-off command ran once
more with the release bars, and the hand-off views were written and read
back.

Release sign-off
----------------

``signoff run signoff/csi_agg.toml --release --out build/signoff/release``
on the release build (30 minutes, DRC 1,818 s of them):

.. code-block:: text

   N/A   lock         (the clone has no locked files beside it to compare)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design, size, structure, equiv, bench, crossings, antenna, coverage, placement, grid,
         gatesim, parasitics, electrical, corners, slack, macros, power, mutants, rtl, ir,
         exceptions, clocks, constrained, sdc, routing, lvs, drc (1818 s), goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   figures: setup_slack_ns=0.30103 hold_slack_ns=0.12474 power_mw=131.54 synth_cells=51915
            die_area_um2=6.6409e+06 cell_area_um2=7.1211e+05 wire_length_um=4.8197e+06
   SIGNOFF PASS csi_agg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars passed: every check passed or had nothing to judge, and the
record check found run 23's figures in ``runs/signoff.csv`` again (19 of 19).
The block is signed off at release 1.1. The pending list holds only the
project's own items, which the sign-off command does not judge, so they stay
open beside the release (below).

Hand-off views
--------------

``make views`` (2.5 minutes) and ``make views-check`` (6.4 minutes) on the
release build, beside the release sign-off. The GDS is the flow's final GDS
byte for byte, the one that the sign-off's DRC and LVS read.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - View
     - Size
     - Read back
   * - ``csi_agg.gds``
     - 146 MB
     - The flow's final GDS, compared byte for byte. Pins against the
       abstract: PASS. A copy with one met2 pin's metal cut out fails as it
       must
   * - ``csi_agg.lef``
     - 141 kB
     - Into an empty database, size and pins by edge against the
       specification: PASS. A copy with ``lane_data[0]`` 5 um off the edge
       fails
   * - ``csi_agg_ss_100C_1v60.lib``, ``csi_agg_tt_025C_1v80.lib``,
       ``csi_agg_ff_n40C_1v95.lib``
     - 0.78 to 0.89 MB
     - Twelve ports' setup and hold arcs against the block's own timing at
       the same corner: largest differences 26.3, 2.4 and 1.4 ps against
       20 ps allowed, so the check fails at ``ss`` (below). The typical
       model against the slow block fails as it must
   * - ``csi_agg.v``, ``csi_agg.pg.v``
     - 9.9 MB, 62.6 MB
     - ``csi_agg.v`` with the SPEF and SDC in static timing (below)
   * - ``csi_agg_<corner>.spef``
     - 113 to 116 MB
     - As above
   * - ``csi_agg_func.sdc``, ``csi_agg_shift.sdc``
     - 134 and 135 kB
     - Stand alone: PASS. The committed constraints, which source a helper,
       fail

Static timing of the netlist with each corner's SPEF and each mode's SDC,
one session each, against the sign-off's figures of run 23:

.. code-block:: text

   sta_slack: func ss_100C_1v60 setup 0.301027 ns, hold 0.553830 ns
   sta_slack: func ss_100C_1v60 clk_core mean register arrival 3.330 ns over 7536 registers
   sta_slack: func tt_025C_1v80 clk_core mean register arrival 1.929 ns over 7536 registers
   sta_slack: func ff_n40C_1v95 setup 4.827687 ns, hold 0.123442 ns
   sta_slack: func ff_n40C_1v95 clk_core mean register arrival 1.332 ns over 7536 registers
   worst setup 0.301027 ns, sign-off 0.301027 ns, difference +0.0 ps (tolerance 10 ps)
   worst hold 0.123442 ns, sign-off 0.124737 ns, difference -1.3 ps (tolerance 10 ps)
   slack: PASS

The same check with a 12.0 ns core clock fails (setup -0.199 ns). The mean
arrivals include the block's 5% late derate, and the sign-off's own figures
without it are 3.171, 1.837 and 1.268 ns.

The one arc out of tolerance is the hold arc of ``usb_ready`` at ``ss``:

.. code-block:: text

   usb_ready      setup    6.3030    6.3031     +0.1
   usb_ready      hold    -1.8807   -1.9070    -26.3
   FAIL usb_ready hold: model -1.9070 ns, block -1.8807 ns, -26.3 ps
   largest difference 26.3 ps (tolerance 20 ps)

The same arc agrees within 0.1 ps at ``tt`` and ``ff``, and release 1.0's
models kept every arc within 11.9 ps. The model is 26 ps optimistic for
hold at the slow corner, where the block's input hold needs -1.88 ns. The
cause was not found, and the models are handed off as written, with the
figure in the integration notes. ``make views-check`` stops at that check,
so its two last bad inputs (the typical model at the slow corner, and the
port buffers taken for the macro) were run by hand with the target's own
commands, and both failed as they must.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Item
     - Best figure
     - What limits it
   * - ``clock_insertion``
     - 3.722 ns at ss against 3.5 ns, skew 0.355 ns (runs 22 and 23)
     - A buffered tree could reach 2.354 ns on the placement. The builder's
       top levels take detours, and a gated sink takes a gate and a buffer
       below it where a free sink takes one leaf
   * - ``rc_correlation``
     - 65.2, 68.5 and 67.5% within 10% against 90% (run 23); 71.9, 71.0 and
       76.3% with per-layer constants chosen on the same layout
     - A layer constant holds within 10% only over a narrow band of
       neighbour-track occupancy
   * - ``views_model_arc``
     - ``usb_ready`` hold arc at ss 26.3 ps off the block against 20 ps
     - Not found

Not run
-------

* The lock check had nothing to compare in the clone. ``signoff lock`` in
  the working checkout at the same commit printed ``LOCK PASS``.
* DRC and LVS of the hand-off GDS are the sign-off's own, since it is the
  same file. The power-aware netlist ``csi_agg.pg.v`` was not read back
  against the GDS, and no chip-level placement of the abstract was made.
* No shift-mode timing model is written.
