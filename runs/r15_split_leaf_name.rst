Run 15: split clock leaf with a clashing name
=============================================

The layout was rebuilt with the ECO's clock leaf split (commit c1a61fa). The
sizing round split ``clkbuf_leaf_298_clk_core`` as planned, and the flow read
+0.223 ns of setup, +0.133 ns of hold and no slew, load or clock leaf miss.
Sign-off's timing agreed, and the clock pin slew check passed, but eight
checks failed on one name:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   FAIL  parasitics   fail ss_100C_1v60: 1 of 64390 loaded nets have no or partial parasitics
                      (unrouted or open?): clkbuf_leaf_298_clk_core_split
   ERROR power        error run: yosys exited with 1: .../layout/final.v:218845: ERROR: Cannot add cell
                      `\clkbuf_leaf_298_clk_core_split' because a signal with the same name was already
                      created at .../layout/final.v:40010.7-40010.37!
   SIGNOFF FAIL csi_agg (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure,
                crossings, power, ir, parasitics

The split gave the new buffer and its net the same name, the only such pair
in the layout. A Verilog netlist can't hold a cell and a wire of one name, so
every check that reads the netlist stopped, and the parasitics check could not
place the net. OpenRCX had written a connected network for the net, and the
router read it. The copy's net is now named after the leaf's net
(``clknet_leaf_298_clk_core_split``), and no instance and net share a name in
the next layout.
