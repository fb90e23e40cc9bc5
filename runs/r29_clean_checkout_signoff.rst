Run 29: clean-checkout sign-off for release 1.3
===============================================

A clean clone of commit 03398db with an empty build folder ran ``make signoff
SIGNOFF_RUN_OPTIONS=--record`` at four layout threads: synthesis, the layout
to GDS, the project's own checks and the whole sign-off command. It took
64 minutes 38 seconds. The sign-off command passed (``SIGNOFF PASS``, 28
checks), and ``make signoff`` ended with an error because one own check,
the layer RC correlation, still fails. The routed clock check of run 28 was
not yet among the own checks of that commit, and was run on this build
afterwards (below).

Release 1.3 changes no file that the layout reads, so the layout rebuilt to
the same bytes as release 1.2's (run 26):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Run 26 (release 1.2)
     - Run 29
   * - ``build/synth/csi_agg.v``
     - ``bceebf8346b5ad58``
     - ``bceebf8346b5ad58``
   * - ``build/pnr/final.odb``
     - ``85ef3b6c7a3f08d9``
     - ``85ef3b6c7a3f08d9``
   * - ``build/pnr/final.def``
     - ``2634699e6b3e17d0``
     - ``2634699e6b3e17d0``
   * - ``build/pnr/final.v``
     - ``6e361dcb1d19481f``
     - ``6e361dcb1d19481f``
   * - ``build/pnr/final.gds``
     - ``e7333f4969f50fb6``
     - ``e7333f4969f50fb6``

The digests are the first 16 hexadecimal digits of SHA-256. The final
stage's SPEF files differ only in their ``*DATE`` line.

Layout and own checks
---------------------

Every stage repeated run 26's figures:

.. code-block:: text

   6_detail: setup WNS 1.249 ns TNS 0.000 ns (slow), hold WNS 0.002 ns TNS 0.000 ns (fast), margin 1.00 ns met
   7_cts: clk_core insertion 3.212 ns, earliest 2.881 ns, skew 0.331 ns over 7536 sinks at slow
   10_final: setup WNS 0.339 ns TNS 0.000 ns (slow), hold WNS 0.097 ns TNS 0.000 ns (fast), margin 0.00 ns met

``check-floorplan``, ``check-clock``, ``check-margin``, ``scan-shift-final``
and ``xcheck`` passed, with each bad input failing. ``rc-correlation``
failed as in run 26 (65.2, 67.7 and 67.9% of nets over 100 um within 10% at
nom, max and min, against 90%). ``make check-clock-routed`` on this build
read the same figures as run 28: ``clk_core`` 3.405 ns of insertion and
0.560 ns of skew at ``ss_100C_1v60`` on the extracted routes.

Sign-off
--------

.. code-block:: text

   N/A   lock         (the clone has no locked files beside it to compare)
   PASS  design, size, structure, bench, equiv, coverage, crossings, placement, antenna, grid,
         macros, gatesim, parasitics, electrical, slack (45 of 45), corners, power, mutants, rtl,
         ir, clocks (22 of 22), exceptions, constrained, sdc, routing, lvs, drc (2008 s), goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.3396 hold_slack_ns=0.096745 power_mw=130.71 synth_cells=51915
   SIGNOFF PASS csi_agg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The recorded figures equal the committed ``runs/signoff.csv`` exactly, so
the file is unchanged. The sign-off's mean register arrivals of
``clk_core`` are 2.909, 1.677 and 1.151 ns at ss, tt and ff, as in run 26.
