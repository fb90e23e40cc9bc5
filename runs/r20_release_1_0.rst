Run 20: release 1.0
===================

Release 1.0 is the build of run 19, a clean clone of commit c202ab8 with an
empty build folder, built and signed off by ``make signoff
SIGNOFF_RUN_OPTIONS=--record``. On that build the sign-off command ran once
more with the release bars, and the hand-off views were written and read
back.

Release sign-off
----------------

``signoff run signoff/csi_agg.toml --release --out build/signoff/release``
on the release build (43 minutes, DRC 2,050 s of them):

.. code-block:: text

   N/A   lock         (the clone has no locked files beside it to compare)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design, size, structure, equiv, bench, antenna, crossings, coverage, grid, macros,
         gatesim, parasitics, electrical, corners, slack, placement, power, mutants, rtl, ir,
         exceptions, clocks, constrained, sdc, routing, lvs, drc (2050 s), goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   figures: setup_slack_ns=0.11337 hold_slack_ns=0.11522 power_mw=125.43 synth_cells=51915
            die_area_um2=6.6409e+06 cell_area_um2=7.0139e+05 wire_length_um=4.7929e+06
   SIGNOFF PASS csi_agg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars passed: every check passed or had nothing to judge, nothing
was open, and the record check found run 19's figures in ``runs/signoff.csv``
again (19 of 19). The block is signed off at release 1.0. The pending list
holds only the project's own targets, which the sign-off command does not
judge, so they stay open beside the release (below).

Hand-off views
--------------

``make views`` and ``make views-check`` on the release build (about 25
minutes beside the release sign-off). Every view read back as written, and
every bad input failed.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - View
     - Size
     - Read back
   * - ``csi_agg.gds``
     - 147 MB
     - Pins against the abstract: PASS. The flow's own GDS, with its pins on
       the pin layers only, fails as it must
   * - ``csi_agg.lef``
     - 141 kB
     - Into an empty database, size and pins by edge against the
       specification: PASS. A copy with ``lane_data[0]`` 5 um off the edge
       fails
   * - ``csi_agg_ss_100C_1v60.lib``, ``csi_agg_tt_025C_1v80.lib``,
       ``csi_agg_ff_n40C_1v95.lib``
     - 0.77 to 0.90 MB
     - Twelve ports' setup and hold arcs against the block's own timing at
       the same corner: largest differences 11.9, 5.3 and 2.6 ps (20 ps
       allowed). The typical model against the slow block fails
   * - ``csi_agg.v``, ``csi_agg.pg.v``
     - 9.8 MB, 62.6 MB
     - ``csi_agg.v`` with the SPEF and SDC in static timing (below)
   * - ``csi_agg_<corner>.spef``
     - 114 to 116 MB
     - As above
   * - ``csi_agg_func.sdc``, ``csi_agg_shift.sdc``
     - 136 kB each
     - Stand alone: PASS. The committed constraints, which source a helper,
       fail

Static timing of the netlist with each corner's SPEF and each mode's SDC,
one session each, against the sign-off's figures of run 19:

.. code-block:: text

   sta_slack: func ss_100C_1v60 setup 0.113374 ns, hold 0.501070 ns
   sta_slack: func ff_n40C_1v95 setup 4.872688 ns, hold 0.117420 ns
   worst setup 0.113374 ns, sign-off 0.113374 ns, difference +0.0 ps (tolerance 10 ps)
   worst hold 0.117420 ns, sign-off 0.115218 ns, difference +2.2 ps (tolerance 10 ps)
   slack: PASS

The same check with a 12.0 ns core clock fails (setup -0.387 ns). The
internal timing behind the models, their clock pins' period and pulse width,
the power figure and the IR drop rest on the SRAM's typical view and are
estimates at ``ss`` and ``ff``.

Open items
----------

The pending list holds two rows, both the project's own targets, which the
sign-off command does not judge:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Item
     - Best figure
     - What limits it
   * - ``clock_insertion``
     - 4.513 ns at ss against 3.5 ns, skew 0.304 ns
     - Fifteen trees missed (runs 11 and 17). The builder's tree has 11 to
       16 stages of 0.3 to 0.45 ns and climbs from the south edge to the
       core's centre (1.09 ns) before it branches
   * - ``rc_correlation``
     - 63.5, 66.0 and 66.5% within 10% against 90% (run 19); at most 68.8,
       67.6 and 73.5% with per-layer constants (run 10)
     - A layer constant holds within 10% only over 14 to 22 points of
       neighbour-track occupancy, and half the nets lie outside that window

Not run
-------

* The lock check had nothing to compare in the clone. ``signoff lock`` in the
  working checkout at the same commit passed.
* The hand-off GDS with its pins drawn and ``csi_agg.pg.v`` had no DRC or LVS
  of their own. The sign-off's DRC and LVS ran on the flow's GDS and netlist.
* No view was tried in a chip's placement or route, and only OpenSTA read
  the timing models. There is no timing model of mode ``shift``.
* The SRAM has only a typical view, so no corner's timing into or out of the
  macros is more than an estimate.
