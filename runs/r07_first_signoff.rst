Run 7: first whole sign-off
===========================

The whole sign-off command ran on the layout of run 4, with the RTL and bench
of commit 8500ab6. The layout's netlist came from an earlier RTL (before the
pool size was set to 32 and the empty-frame and PTS fixes), so the checks
that compare the layout with the RTL or run the bench on its netlist were
expected to fail for that reason alone. The run took 42 minutes at 8 cores.

.. code-block:: text

   PASS  size, structure, equiv, placement, antenna, grid, bench, parasitics, corners,
         slack, macros, coverage, lvs, power, clocks, exceptions, constrained, sdc,
         ir, routing, drc, goals
   FAIL  crossings    fail unlisted/func: 10709 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/ss_100C_1v60: 215 pins over; worst load_slew20443/A 4.823 ns (at most 1.5)
                      fail capacitance/func/ss_100C_1v60: 22 pins over; worst load_slew20427/X 601.8 fF (at most 198.7)
   FAIL  gatesim      fail final/test=frames: ... traffic did not drain after empty frames beside a full queue
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   FAIL  rtl          fail outputs: 8 of 75 outputs differ from the RTL
   ERROR record       runs/signoff.csv has no row for csi_agg
   figures: setup_slack_ns=0.087271 hold_slack_ns=0.12581 power_mw=129.61 ir_drop_pct=0.1896
            clock_latency_ns=3.9175 clock_skew_ns=0.4074 clock_slew_ps=118.1 utilisation_pct=46.8
            mutants_percent=70.0 control_mutants_percent=75.0 synth_cells=44841

Every class of layout check passed on the first pass: DRC, LVS, routing,
antenna, grid, IR drop and timing in both modes at every corner. The failures
and their causes:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Cause
     - Fix
   * - crossings
     - No ``[[crossing]]`` entries yet. With them listed, one item still
       failed: chain 5 ended on the middle stage of a receive FIFO pointer
       synchronizer, which then also fed ``scan_out[5]``.
     - Entries added to the sign-off configuration. Stitching now keeps
       every synchronizer flop off the end of a chain.
   * - electrical
     - The ECO's buffers were sized before their nets were routed.
     - Repair slew and capacitance again after routing, on extracted
       parasitics.
   * - gatesim, rtl
     - The layout's netlist predates the RTL and bench that were judged.
     - A layout of the current RTL.
   * - mutants
     - Nine of 30 mutants survived, among them the PTS of a merged payload,
       counter saturation, a FIFO overflow flag and the DWRR deficit update.
     - Better tests for each survivor.
   * - record
     - No recorded figures yet.
     - A whole run with ``--record`` once the layout is current.

The static IR drop of 0.19% (3.4 mV) is fed over every met5 strap pin, as the
chip's grid will feed the block; a feed at fewer points would read higher.
The SRAM timing rests on its typical view, so paths through the macros are
estimates.
