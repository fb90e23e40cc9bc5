Run 5: scan shift through every chain
=====================================

The first scan shift simulation of the stitched netlist (``scripts/scan_shift``
on ``6_detail.v``) passed 15 of the 16 chains. Chain 13 never returned its
pattern, and every bit read X:

.. code-block:: text

   chain 13 clk_core length 753: FAILED, 96 of 96 bits X, pattern never returns
   18 passed, 1 failed

Synthesis had inferred two clock gates on ``usb_sof`` for the 22 SOF counter
flops of the packetizer and tied their test enable low. Scan insertion only
warned about gates without a test pin, so those flops stayed clocked off during
shift. Scan insertion now moves every tied test enable to ``scan_en``, removes
the tie, and stops on any clock gate that ``scan_en`` does not open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Chains that shift
     - 15 of 16
     - 16 of 16
   * - Clock gate test enables moved to scan_en
     - 0
     - 2
   * - Closing line
     - 18 passed, 1 failed
     - 19 passed, 0 failed

The three broken copies that every run makes (a cut link, a skipped flop, a
falling-edge head) behaved as they must in both runs. Capture with ``scan_en``
low and the shift paths' hold timing are not simulated; timing analysis in
mode ``shift`` covers the latter.
