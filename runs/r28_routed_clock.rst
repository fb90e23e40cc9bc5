Run 28: the core clock on the routed layout
===========================================

The clock check had judged the tree only at the tree stage, on parasitics
estimated from placement. ``make check-clock-routed`` now runs the same check
on the final routed database with the final stage's extracted parasitics
(OpenRCX, max RC at ``ss_100C_1v60``, min RC at ``ff_n40C_1v95``). Run 28 ran
it on release 1.2's layout (run 26's build).

.. code-block:: text

   final: clk_core polarity, 7862 sinks, 0 inverted, path inverters 6 to 10
   final: clk_core insertion 3.405 ns, earliest 2.844 ns, skew 0.560 ns over 7536 sinks at slow
   final: clk_rx insertion 2.379 ns, earliest 2.072 ns, skew 0.306 ns over 3696 sinks at slow
   final: clk_reg insertion 1.933 ns, earliest 1.877 ns, skew 0.055 ns over 83 sinks at slow
   clock_report: final meets insertion 3.50 ns and skew 0.60 ns
   PASS final

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk_core`` at ``ss_100C_1v60``
     - Tree stage
     - Routed, extracted
     - Limit
   * - Insertion (ns)
     - 3.212
     - 3.405
     - 3.5
   * - Earliest sink (ns)
     - 2.881
     - 2.844
     -
   * - Skew (ns)
     - 0.331
     - 0.560
     - 0.6

The target holds on the routed tree, with 95 ps of insertion and 40 ps of
skew to spare. Extraction itself moves the tree little: the root, the lanes,
the hubs and the taps arrive within 50 ps of the tree stage's figures, and
the earliest sink 37 ps sooner.

The latest sink moved. At the tree stage it was
``u_xbar.bank_data[22]`` at 3.212 ns. On the routed layout it is
``u_pool_mgr.return_spare[6][3]``, behind ``clock_leaf_123_split``, at
3.405 ns (3.141 ns at the tree stage). The ECO split leaf 123 to mend its
slew and hung the copy on the same net as the original, which a light
``clkbuf_1`` leaf pad drives. That pad now drives two ``clkbuf_16`` inputs,
and its output arrives 189 ps later (2.715 to 2.904 ns). The rest of the
path is unchanged:

.. code-block:: text

   cell                            tree stage   routed
   clock_hub_8_pad (clkbuf_2)         1.925      1.921
   clock_tap_22 (clkinv_8)            2.443      2.424
   clock_leaf_pad_1_3019443 (clkbuf_1) 2.715     2.904
   clock_leaf_123 / _split (clkbuf_16) 3.132     3.396
   sink                               3.141      3.405

The release 1.2 layout is kept as it is, since the target is met. The ECO's
leaf split giving its copy no pad of its own stays listed as a weakness of
the tree (README, open items).

Bad inputs: the same check on the routed layout with no parasitics file
fails (``no extracted parasitics``), and with one register's clock inverted
by a ``clkinv_2`` it fails on polarity (``clk_core polarity, 7862 sinks,
1 inverted``). ``make signoff`` runs the check among its own checks from this
run on.
