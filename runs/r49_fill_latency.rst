Run 49: the fill latency of short lines
=======================================

The testbench's fill check bounds the first USB word of a line on an idle
link at ``RX_LATENCY + FILL_LIMIT`` ``clk_core`` cycles after the ``clk_rx``
edge that samples the line's last lane word. The documents said that the
block takes up to 21 of the 22 cycles and the chip trial's one-word USB
stage the last one. Run 49 measured what the block takes, with the check
itself, on the RTL at commit 8ec9110.

``runs/r49_fill_probe.sh`` makes the probe, runs it and writes the table
below; it changes nothing in the repository. It copies the testbench into a
scratch folder and adds one run, ``fillprobe``, and two prints: the length
and lane skew of the line on which the check arms, and the latency that the
check then measures. ``fillprobe`` enables one stream on one receiver with
the whole pool as its quota and sends 3,000 lines of 1 to 3 bytes (or 2,000
of 1 to 300 bytes) at lane skews of -4 to 4 and gaps of 4 to 63 ``clk_rx``
cycles, with ``usb_ready`` high. Each run takes another core period from
12.50 to 12.57 ns, which steps the phase of the two clocks from line to
line. The same copy runs alone at 32 and 128 pool chunks and, through the
trial bench's generator, in the chip trial's top, there with the reference
model's receive latency at the committed 17 and at the former 16. All runs
are Verilator's, seed 1. A scratch version of the probe, with lines sent one
at a time after the link drained, gave the same maxima in Poppy at core
periods of 12.5 and 12.53 ns.

Results
-------

Each cell counts lines by the latency that the check measured. "One byte,
later" is a line of one payload byte whose lane 2R+1 starts after lane 2R.

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 42

   * - Run
     - Verdict
     - One byte, later
     - Every other line
   * - Block, 32 chunks, receiver 0, 1 to 3 bytes
     - pass
     - 21: 160, 22: 244
     - 20: 2,340
   * - Block, 32 chunks, receiver 1
     - pass
     - 21: 111, 22: 292
     - 20: 2,079, 21: 256
   * - Block, 32 chunks, receiver 2
     - pass
     - 21: 111, 22: 291
     - 20: 2,065, 21: 270
   * - Block, 32 chunks, receiver 3
     - pass
     - 21: 112, 22: 291
     - 20: 2,065, 21: 266
   * - Block, 128 chunks, receivers 0 to 3
     - pass
     - the same counts as at 32 chunks
     - the same counts as at 32 chunks
   * - Block, 32 chunks, receivers 0 to 3, 1 to 300 bytes
     - pass
     - none armed
     - 18: 1,895, 19: 1,337, 20: 3,836, 21: 9
   * - Chip trial, latency 16, receiver 0, 1 to 3 bytes
     - fail (226 errors)
     - 22: 170, 23: 226
     - 21: 2,297
   * - Chip trial, latency 16, receiver 1
     - fail (282 errors)
     - 22: 114, 23: 282
     - 21: 2,010, 22: 287
   * - Chip trial, latency 17, receivers 0 and 1
     - pass
     - the same counts as at 16
     - the same counts as at 16

The block alone takes up to 22 cycles, on a line of one payload byte whose
lane 2R+1 starts after lane 2R (about 60% of such lines, 21 for the rest),
and 21 on every other line. The chip trial's USB stage adds one cycle to
every line, so that line took 23 and failed the bound of 22 in every run,
and passes at the bound of 23. The receive latency of the reference model is
now 17 (commit 8ec9110), and the documents give these figures.

Each short-line run also has 12 to 16 lines that read 1 to 9 cycles, which
the table leaves out. There the check armed on a line while an earlier line
was still on its way to the link, and it took that line's first word as the
armed line's. The check then judges no word of the armed line; this is
listed in the README's known weaknesses. The error counts of the failing
trial runs are the bench's own tally (``BENCH FAIL 226 errors in run
fillprobe``), one for each line that reached 23.
