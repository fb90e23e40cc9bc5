Runs 42 to 44: release sign-off, clean rebuild and make signoff of release 1.6
==============================================================================

Run 42
------

``signoff run signoff/csi_agg_eco.toml --release -j 12 --out
build/signoff/csi_agg_release`` ran on run 41's build (commit e369b43,
``final.def`` ``1c653e14495c6043``), with the figures that run 41 recorded in
``runs/signoff.csv``. It took 46 minutes, most of it in DRC.

.. code-block:: text

   PASS  lock, design, size, structure, bench, coverage, antenna, equiv, crossings, grid,
         frozen (8 of 8), placement, macros, gatesim, parasitics, electrical, slack, corners,
         power, rtl, mutants, ir, clocks, exceptions, constrained, sdc, routing, lvs,
         drc (2755 s), goals
   PASS  record       19 of 19 items passed, 0 s
   figures: cell_area_um2=7.3489e+05 wire_length_um=4.8746e+06 power_mw=131.08
            setup_slack_ns=0.28695 hold_slack_ns=0.1388
   SIGNOFF PASS csi_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

At a release the extra bench does not count towards coverage and mutants,
and the design's own bench alone gave the same 96.7% of mutants and 99.3%
and 98.3% of lines and branches.

Run 43
------

A clone of e369b43 with ``build/`` linked to an empty folder ran ``make eco
LAYOUT_THREADS=4``, which builds the base layout from synthesis to GDS and
then the ECO. It took 41 minutes 19 seconds, while runs 42 and a CI run used
the other cores. Every output came out byte for byte equal to the releases'
(first 16 hexadecimal digits of SHA-256):

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - File
     - Run 43
     - Equal to
   * - ``build/pnr/final.def``
     - ``69766558a2b11648``
     - release 1.5 (run 39)
   * - ``build/pnr/final.gds``
     - ``fb9b5dd78f396b80``
     - release 1.5 (run 39)
   * - ``build/eco/pnr/final.def``
     - ``1c653e14495c6043``
     - release 1.6 (run 41)
   * - ``build/eco/pnr/final.gds``
     - ``1f8f65661b71efb3``
     - release 1.6 (run 41)

So release 1.6 rebuilds from committed files alone, and the layout under its
patch is release 1.5's. The sign-off of this build was not run again, since
its inputs are the bytes that runs 41 and 42 signed off.

CI (``.ci/run`` on a clean clone of e369b43, with an empty ``HOME``) passed
in 14 minutes 26 seconds, the receive reset test, its mutants and the
changed RTL's equivalence among its steps.

Run 44
------

``make signoff`` at 7d53f19, whose flow and configuration are the release's,
ran on run 41's build as one target in 92 minutes: every own check
(``eco-masks``, ``eco-check-clock-routed``, ``scan-shift-final``, the spare
report with the taken spares and the five receive reset targets among them),
the block's sign-off, the views with their read-back and
``views-abstract-base``, the chip trial's sign-off, its flat timing and the
drop shares.

.. code-block:: text

   SIGNOFF PASS csi_agg_eco: 31 passed; not applicable: rebuilt, levels, faults
   views-abstract-base: equal, 658 rows read back from each
   SIGNOFF PASS chip_trial: 30 passed; not applicable: frozen, rebuilt, goals, faults
   trial-flat: 0 pin arcs differ, are timed on one side only or are missing
   signoff: failed: rc-correlation

The target ends failed on ``rc-correlation`` alone, the open item of
``signoff/pending`` (64.5, 67.8 and 67.3% against 90%), as in release 1.5.
