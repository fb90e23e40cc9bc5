Run 39: release 1.5
===================

Run 39 checked out the release's layout commit (efe5918) and reused run 38's
build folder up to the ECO, whose stage inputs were unchanged, so the flow
rebuilt only the new layout-fix stage, the final stage and the GDS. It then
ran ``make signoff`` with the sign-off options ``--record --release -j 12``,
which the sign-off command refused at once ("CI and releases compare
figures with the record; write it in a run of your own"), so the block's and
the chip trial's sign-off ran again on their own: ``signoff run
signoff/csi_agg.toml --record -j 12``, then ``make views-check`` and ``make
trial-signoff`` with ``--record``, then ``make ir-share``. Run 40 signs the same build off with the release
bars. The final layout is ``final.def`` ``69766558a2b11648`` and ``final.gds`` ``fb9b5dd78f396b80``
(first 16 hexadecimal digits of SHA-256). It differs from run 38's only in
the mirrored spare flop and the two nets on it.

Layout and own checks
---------------------

.. code-block:: text

   eco fix: spare_east_20_dffr1_0 mirrored from R180 to MX
   eco fix: unrouted 2 nets
   eco fix: routing violations 0
   10_final: setup WNS 0.284 ns TNS 0.000 ns (slow), hold WNS 0.139 ns TNS 0.000 ns (fast), margin 0.00 ns met
   final: 0 registers without a clock besides 476 spare flops
   final: clk_core insertion 3.207 ns, earliest 2.743 ns, skew 0.464 ns over 7536 sinks at slow
   final: clk_rx insertion 2.567 ns, earliest 2.283 ns, skew 0.284 ns over 3696 sinks at slow
   final: clk_reg insertion 1.963 ns, earliest 1.890 ns, skew 0.073 ns over 83 sinks at slow
   spares: 0 faults, farthest logic cell 146.9 um (buf8 and _072453_ at 1,432.44, 134.64 um)

``check-floorplan``, ``check-clock``, ``check-clock-routed``,
``check-margin``, ``scan-shift-final``, ``xcheck`` and ``spares-report``
passed, each with its bad inputs failing. ``rc-correlation`` failed as
before (64.6, 67.9 and 67.5% within 10% at nom, max and min, against 90%).

Sign-off
--------

Run 39, the sign-off command with ``--record``:

.. code-block:: text

   N/A   lock         there is no locked folder beside the clone, so nothing was compared
   PASS  design, size, structure, equiv, bench, coverage, crossings, antenna, grid, placement,
         macros, parasitics, electrical, slack (45 of 45), corners, gatesim, power, rtl, ir,
         exceptions, clocks (22 of 22), sdc, constrained (19 of 19), mutants, routing,
         lvs (1439 s), drc (3 of 3, 2535 s), goals
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=7.3489e+05 power_mw=131.04 setup_slack_ns=0.28695 hold_slack_ns=0.13888
   SIGNOFF PASS csi_agg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record


Views and the chip trial
------------------------

``make views`` (in ``make signoff``) wrote the hand-off views from the final
layout, and ``make views-check``, run again once the block's sign-off had
written its report, read each one back: the netlist with each corner's SPEF
and the mode's constraints gave the sign-off's worst setup and hold slack
exactly (+0.286949 and +0.138881 ns), every arc of all 295 signal pins of
each model and merged model agreed with the block's timing within 6.2 ps at
ss, 2.7 ps at tt and 2.1 ps at ff (largest on ``scan_out[5]``, against
20 ps), and the abstract's antenna figures equalled the layout's on all 295
signal pins. The trial was built on those views and its sign-off passed:

.. code-block:: text

   SIGNOFF PASS chip_trial: 28 passed; not applicable: lock, frozen, rebuilt, goals, faults, record
   figures: power_mw=132.36 setup_slack_ns=1.8729 hold_slack_ns=0.094886

``make ir-share`` held both levels' static drops to their shares:

.. code-block:: text

   rail    block %   share chip pin V   chip %   share    sum %   limit  result
   VDD        0.19    0.50   1.760076   2.2180    2.50   2.4080    3.00  pass
   VSS        0.11    0.50   0.030388   1.6882    2.50   1.7982    3.00  pass


``make trial-flat`` compared every pin arc of the chip trial timed flat with
its timing through the block's merged models, and none differed by more
than 20 ps:

.. code-block:: text

   compare_interface: func ss_100C_1v60: 590 pin arcs, 577 compared, 13 without a path on either side, largest difference -3.9 ps at usb_data[5] hold, tolerance 20 ps
   compare_interface: func tt_025C_1v80: 590 pin arcs, 577 compared, 13 without a path on either side, largest difference -2.8 ps at reg_rdata[3] setup, tolerance 20 ps
   compare_interface: func ff_n40C_1v95: 590 pin arcs, 577 compared, 13 without a path on either side, largest difference -1.7 ps at scan_out[9] hold, tolerance 20 ps
   compare_interface: shift ss_100C_1v60: 590 pin arcs, 579 compared, 11 without a path on either side, largest difference -3.9 ps at usb_data[5] hold, tolerance 20 ps
   trial-flat: 0 pin arcs differ, are timed on one side only or are missing, listed in build/trial/flat/misses.txt

Release 1.4 had 4 arcs over 20 ps, the ``reg_wdata[1]`` and ``[2]`` hold arcs
at ss by 21.7 and 21.4 ps, on 61 fF pin nets.

Release 1.4 against release 1.5
-------------------------------

Sign-off figures unless marked. Setup and hold by clock are the flow's timer
on the final SPEF in mode ``func``, setup at ``ss_100C_1v60`` with max RC and
hold at ``ff_n40C_1v95`` with min RC.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (runs 35 and 36)
     - Release 1.5 (run 39)
   * - Placed cells
     - 63,974
     - 67,987
   * - Cell area (um2)
     - 698,444
     - 734,894
   * - Placed utilization
     - 46.6%
     - 47.1%
   * - Spare cells and their tie cells
     - none
     - 3,570 cells in 238 clusters, 33,650 um2 (4.6% of the cell area)
   * - Setup margin after placement (flow)
     - +1.249 ns
     - +1.235 ns
   * - Setup margin after the tree (flow)
     - +0.885 ns
     - +0.895 ns
   * - Global route overflow before / after repair (flow)
     - 0 / 0
     - 0 / 0
   * - Setup, ``clk_core`` / ``clk_rx`` / ``clk_reg`` (flow)
     - +0.372 / +7.052 / +17.714 ns
     - +0.284 / +7.152 / +17.547 ns
   * - Hold, ``clk_core`` / ``clk_rx`` / ``clk_reg`` (flow)
     - +0.143 / +0.149 / +0.153 ns
     - +0.139 / +0.150 / +0.156 ns
   * - Recovery and removal of the reset fan-out (flow)
     - +1.376 / +0.164 ns
     - +0.518 / +0.164 ns
   * - Setup at ss / hold at ff, both modes
     - +0.374 / +0.143 ns
     - +0.287 / +0.139 ns
   * - ``clk_core`` at the tree stage: insertion / skew (own check)
     - 3.212 / 0.331 ns
     - 3.240 / 0.341 ns
   * - ``clk_core`` routed: insertion / earliest / skew (own check)
     - 3.325 / 2.799 / 0.525 ns
     - 3.207 / 2.743 / 0.464 ns
   * - Mean ``clk_core`` register arrival at ss / tt / ff
     - 2.858 / 1.646 / 1.136 ns
     - 2.866 / 1.645 / 1.135 ns
   * - Clock pin slew at tt
     - 132 ps
     - 138 ps
   * - Power, of it clock network and macros
     - 130.2, 24.32 and 75.51 mW
     - 131.0, 25.16 and 75.51 mW
   * - Static drop, block (sign-off)
     - 0.19% (3.40 mV)
     - 0.19% (3.40 mV)
   * - Largest signal pin net (``make pin-nets``)
     - 172.73 fF (``reg_rdata[8]``)
     - 8.14 fF (``scan_en``)

Spares by kind, each in all 238 clusters:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Kind
     - Cell
     - In each cluster
     - In the block
   * - ``dffr0``
     - ``sdfrtp_1``
     - 1
     - 238
   * - ``dffr1``
     - ``sdfstp_1``
     - 1
     - 238
   * - ``nand2``
     - ``nand2_1``
     - 2
     - 476
   * - ``nor2``
     - ``nor2_1``
     - 1
     - 238
   * - ``inv``
     - ``inv_2``
     - 2
     - 476
   * - ``aoi21``
     - ``a21oi_1``
     - 1
     - 238
   * - ``oai21``
     - ``o21ai_1``
     - 1
     - 238
   * - ``mux2``
     - ``mux2_1``
     - 1
     - 238
   * - ``xor2``
     - ``xor2_1``
     - 1
     - 238
   * - ``buf2``, ``buf8``
     - ``buf_2``, ``buf_8``
     - 1 each
     - 238 each
   * - ``tie``
     - ``conb_1``
     - 1
     - 238
   * - cluster tie cell (``_hold``)
     - ``conb_1``
     - 1
     - 238

By region: west 64, writers 27, channel 30, east 97 and north 20 clusters.

The ten largest pin nets of the final slow SPEF (``make pin-nets``), with
release 1.4's:

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 30 15

   * - Rank
     - Release 1.4
     - fF
     - Release 1.5
     - fF
   * - 1
     - ``reg_rdata[8]``
     - 172.73
     - ``clk_reg`` (clock pin, on its root)
     - 8.63
   * - 2
     - ``reg_rdata[2]``
     - 172.33
     - ``scan_en``
     - 8.14
   * - 3
     - ``reg_rdata[11]``
     - 164.49
     - ``reg_wdata[0]``
     - 5.58
   * - 4
     - ``reg_rdata[15]``
     - 159.52
     - ``reg_wdata[10]``
     - 5.49
   * - 5
     - ``reg_rdata[0]``
     - 158.93
     - ``clk_core`` (clock pin)
     - 5.10
   * - 6
     - ``reg_rdata[12]``
     - 151.03
     - ``lane_data[77]``
     - 5.06
   * - 7
     - ``reg_rdata[14]``
     - 142.76
     - ``clk_rx`` (clock pin)
     - 4.82
   * - 8
     - ``reg_rdata[1]``
     - 126.67
     - ``scan_in[11]``
     - 4.81
   * - 9
     - ``reg_rdata[9]``
     - 123.50
     - ``reg_wdata[4]``
     - 4.73
   * - 10
     - ``reg_rdata[18]``
     - 106.19
     - ``reg_wdata[28]``
     - 4.58

What failed or went unchecked
-----------------------------

* ``make signoff`` itself ended failing: on ``rc-correlation`` (open), on
  the sign-off command and the trial's sign-off (the refused option pair),
  on ``views-check``, which compared the views with the recorded slack of
  release 1.4 because the block's sign-off had not yet written its own, and
  on ``ir-share``, which had no sign-off reports to read. Each of the last
  four ran again on its own as described above.
* The centre channel was judged by global route's overflow (none before or
  after repair) and by the routed wire on each layer (met4 79.7% of its
  tracks in trial E against 79.4% in release 1.4, ``make channel-usage``).
  No per-gcell congestion picture was drawn: in a script session the
  viewer's routing heat map stayed empty even after its own global route.
* The sign-off's routing check holds the clock rule's nets to the LEF's
  spacing, so their doubled met4 spacing rests on the router.
