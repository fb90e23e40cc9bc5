Run 1: trial synthesis and the pool size
========================================

The whole RTL was synthesized at the slow corner (ss_100C_1v60, the SRAM's
typical view last) with registers kept, once for each value of
``POOL_CHUNKS`` that the specification allows. Each trial edits a copy of the
package under ``build/``, never ``rtl/``.

.. list-table::
   :header-rows: 1

   * - POOL_CHUNKS
     - Instances
     - Flip-flops
     - Cell area without macros (um2)
   * - 32
     - 46,711
     - 10,987
     - 492,480
   * - 64
     - 47,997
     - 11,305
     - 506,515
   * - 128
     - 50,702
     - 11,943
     - 536,588

The plan sets ``POOL_CHUNKS`` to the value whose count comes nearest the
planned 36,000 instances, so the block uses 32 chunks of 512 bytes. The pool
stays at 16 KiB and the throughput does not change, since a payload spans
chunks. All three counts lie above the estimate, mostly because of the
receive side (3,696 flip-flops on ``clk_rx``, of which 2,304 are the four CDC
FIFOs) and the pool manager's per-stream state. The sign-off size check allows
1.5 times the specification's 72,000 cells.

Unchecked: the counts are from the working RTL at the time of the trial, before
the testbench's findings were fixed.
