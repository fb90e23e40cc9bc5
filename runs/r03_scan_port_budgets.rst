Run 3: scan port budgets in functional mode
===========================================

After stitching, the placed design read a setup WNS of -4.961 ns (TNS -92.18 ns)
at ss_100C_1v60, all on scan port paths, while every functional path had
+1.076 ns. Each scan port carried an input or output delay on all three clocks,
so a path from a ``clk_core`` flop to ``scan_out`` was also timed against
``clk_reg``, where the 16 ns port delay met the 12.5 ns crossing bound. The
early sign-off check failed the same ports in functional mode:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns

The chains now follow a fixed plan by domain (scan ports 0 to 4 on ``clk_rx``,
5 to 14 on ``clk_core``, 15 on ``clk_reg``), the stitching script numbers them
so, and both modes time each scan port on its own chain's clock at 40% of the
period. The sign-off configuration gives the scan ports that budget in
functional mode too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS after detailed placement, all paths
     - -4.961 ns
     - +1.316 ns
   * - Early sign-off (lock, constrained, exceptions, sdc, placement)
     - sdc failed
     - all passed
