Run 27: release 1.2
===================

Release 1.2 is the build of run 26, a clean clone of commit b9100a0 with an
empty build folder, built and signed off by ``make signoff
SIGNOFF_RUN_OPTIONS=--record``. On that build the sign-off command ran once
more with the release bars, and the hand-off views were written and read
back.

Release sign-off
----------------

``signoff run signoff/csi_agg.toml --release --out build/signoff/release``
on the release build (28 minutes, DRC 1,679 s of them):

.. code-block:: text

   N/A   lock         (the clone has no locked files beside it to compare)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design, size, structure, bench, equiv, antenna, crossings, coverage, placement, grid,
         parasitics, electrical, macros, corners, slack, gatesim, power, mutants, rtl, ir,
         clocks, exceptions, constrained, sdc, routing, lvs, drc (1679 s), goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   figures: setup_slack_ns=0.3396 hold_slack_ns=0.096745 power_mw=130.71 synth_cells=51915
            die_area_um2=6.6409e+06 cell_area_um2=6.9933e+05 wire_length_um=4.8044e+06
   SIGNOFF PASS csi_agg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars passed: every check passed or had nothing to judge, and the
record check found run 26's figures in ``runs/signoff.csv`` again (19 of 19).
The block is signed off at release 1.2. The pending list holds only the
project's own items, which the sign-off command does not judge, so they stay
open beside the release (below).

Hand-off views
--------------

``make views`` (1.9 minutes) and ``make views-check`` (5.3 minutes) on the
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
       abstract: PASS. A copy with one pin's metal cut out fails as it must
   * - ``csi_agg.lef``
     - 140 kB
     - Into an empty database, size and pins by edge against the
       specification: PASS. A copy with ``lane_data[0]`` 5 um off the edge
       fails
   * - ``csi_agg_ss_100C_1v60.lib``, ``csi_agg_tt_025C_1v80.lib``,
       ``csi_agg_ff_n40C_1v95.lib``
     - 0.78 to 0.89 MB
     - Twelve ports' setup and hold arcs against the block's own timing at
       the same corner: largest differences 26.5, 14.3 and 8.4 ps, all on
       ``usb_ready``'s hold arc, against 20 ps allowed, so the check fails at
       ``ss`` (below). The typical model against the slow block fails as it
       must
   * - ``csi_agg.v``, ``csi_agg.pg.v``
     - 9.7 MB, 62.6 MB
     - ``csi_agg.v`` with the SPEF and SDC in static timing (below)
   * - ``csi_agg_<corner>.spef``
     - 113 to 116 MB
     - As above
   * - ``csi_agg_func.sdc``, ``csi_agg_shift.sdc``
     - 135 and 136 kB
     - Stand alone: PASS. The committed constraints, which source a helper,
       fail

Static timing of the netlist with each corner's SPEF and each mode's SDC,
one session each, against the sign-off's figures of run 26:

.. code-block:: text

   sta_slack: func ss_100C_1v60 setup 0.339597 ns, hold 0.461061 ns
   sta_slack: func ss_100C_1v60 clk_core mean register arrival 3.054 ns over 7536 registers
   sta_slack: func tt_025C_1v80 clk_core mean register arrival 1.760 ns over 7536 registers
   sta_slack: func ff_n40C_1v95 setup 4.939893 ns, hold 0.096745 ns
   sta_slack: func ff_n40C_1v95 clk_core mean register arrival 1.209 ns over 7536 registers
   worst setup 0.339597 ns, sign-off 0.339597 ns, difference +0.0 ps (tolerance 10 ps)
   worst hold 0.096745 ns, sign-off 0.096745 ns, difference +0.0 ps (tolerance 10 ps)
   slack: PASS

The same check with a 12.0 ns core clock fails (setup -0.160 ns). The mean
arrivals include the block's 5% late derate, and the sign-off's own figures
without it are 2.909, 1.677 and 1.151 ns (run 26).

The arc out of tolerance is again the hold arc of ``usb_ready`` at ``ss``:

.. code-block:: text

   usb_ready      setup    5.8911    5.8909     -0.2
   usb_ready      hold    -1.9601   -1.9866    -26.5
   FAIL usb_ready hold: model -1.9866 ns, block -1.9601 ns, -26.5 ps
   largest difference 26.5 ps (tolerance 20 ps)

Every other arc agrees within 3.0 ps at ``ss``, 1.4 ps at ``tt`` and 1.1 ps
at ``ff``. The same hold arc is 14.3 ps off at ``tt`` and 8.4 ps at ``ff``,
within the tolerance, where release 1.1's models held it within 0.1 ps. The
cause was not found, and the models are handed off as written, with the
margins in the integration notes. ``make views-check`` stops at the ``ss``
comparison, so the ``tt`` and ``ff`` comparisons and the two last bad inputs
(the typical model at the slow corner, and the port buffers taken for the
macro) were run by hand with the target's own commands: both comparisons
passed, and both bad inputs failed as they must.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Item
     - Best figure
     - What limits it
   * - ``rc_correlation``
     - 65.2, 67.7 and 67.9% within 10% against 90% (run 26); 71.1, 70.1 and
       75.7% with per-layer constants chosen on the same layout
     - A layer constant holds within 10% only over a narrow band of
       neighbour-track occupancy
   * - ``views_model_arc``
     - ``usb_ready`` hold arc at ss 26.5 ps off the block against 20 ps
     - Not found

``clock_insertion`` stays in ``signoff/pending`` as the record of the best
figure, 3.212 ns against 3.5 ns, met.
