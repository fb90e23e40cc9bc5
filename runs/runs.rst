Runs
====

Each run that decided something has a record beside this table. Slack is
setup at ss_100C_1v60 and hold at ff_n40C_1v95, in ns. Area is the cell area
with the eight macros, in um2, or the cell area alone where marked.

.. list-table::
   :header-rows: 1
   :widths: 6 20 12 10 10 9 14 9 14

   * - Run
     - What
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1
     - Trial synthesis, pool size
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 492,480 (cells, 32 chunks)
   * - 2
     - Read-register fences
     - detailed placement
     - +1.076
     - 0
     - 
     - 0 (trial route)
     - 
     - 
   * - 3
     - Scan port budgets
     - detailed placement
     - -4.961, then +1.316
     - -92.18, then 0
     - 
     - 
     - 
     - 
   * - 4
     - First layout to GDS
     - GDS
     - +0.208 (flow)
     - 0
     - +0.132 (flow)
     - 207 before repair
     - 0
     - 3,035,173
   * - 5
     - Scan shift
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - 6
     - RC correlation
     - GDS (run 4)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 7
     - First whole sign-off
     - sign-off
     - +0.087
     - 0
     - +0.126
     - 
     - 0
     - 676,400 (cells)
   * - 8
     - Tests for surviving mutants
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - 9
     - Layout of the RTL at freeze
     - GDS, part of sign-off
     - -0.082 (sign-off)
     - -0.202
     - +0.143 (sign-off)
     - 7 before repair, 1,028 after
     - 0
     - 3,065,004
   * - 10
     - RC correlation, third attempt
     - GDS (run 9)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 11
     - Clock tree trials
     - clock tree (run 9 placement)
     - +0.931 (stock tree)
     - 0
     - +0.105 (flow)
     - 
     - 
     - 
   * - 12
     - Bench checks for the last mutants
     - sign-off function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - 13
     - ECO on the kit's extraction, whole sign-off
     - sign-off
     - -0.046 (sign-off)
     - -0.092
     - +0.143 (sign-off)
     - 7 before repair, 1,028 after
     - 0
     - 3,064,725 (cells and macros, flow)
   * - 14
     - ECO on OpenRCX, whole sign-off
     - sign-off
     - +0.235 (sign-off)
     - 0
     - +0.133 (sign-off)
     - 7 before repair, 1,028 after
     - 0
     - 3,065,266 (cells and macros, flow)
   * - 15
     - Split clock leaf with a clashing name
     - sign-off
     - +0.223 (flow)
     - 0
     - +0.133 (flow)
     - 7 before repair, 1,028 after
     - 0
     - 3,065,291 (cells and macros, flow)
   * - 16
     - Whole sign-off passes
     - sign-off (SIGNOFF PASS)
     - +0.224 (sign-off)
     - 0
     - +0.133 (sign-off)
     - 7 before repair, 1,028 after
     - 0
     - 3,065,286 (cells and macros, flow)
   * - 17
     - Global route without overflow; clock trees by fences, without read
       parents and without the root buffer
     - final
     - +0.128 (flow)
     - 0
     - +0.123 (flow)
     - 0 before repair, 0 after
     - 0
     - 3,061,136 (cells and macros, flow)
   * - 18
     - Hand-off views of run 16's layout, each read back
     - views
     - +0.224 (views' SDC)
     - 0
     - +0.128 (views' SDC)
     -
     -
     -
   * - 19
     - Whole sign-off from a clean checkout of c202ab8
     - sign-off (SIGNOFF PASS)
     - +0.113 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 2,977,699 (cells and macros, sign-off)
   * - 20
     - Release 1.0: release sign-off and hand-off views of run 19's build
     - sign-off with release bars (SIGNOFF PASS)
     - +0.113 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 2,977,699 (cells and macros, sign-off)
   * - 21
     - Clock tree without read parents, carried through routing
     - final (trial)
     - +0.232 (flow)
     - 0
     - +0.147 (flow)
     - 0 before repair, 0 after
     - 0
     - 3,055,789 (cells and macros, flow)
   * - 22
     - Clock gate copies, an inverter-only tree and leaves of 30 sinks; global route repairs only antennas
     - final (flow)
     - +0.298 (flow)
     - 0
     - +0.129 (flow)
     - 0 before repair, 0 after
     - 0
     - 3,072,104 (cells and macros, flow)
   * - 23
     - Whole sign-off from a clean checkout of 030251d
     - sign-off (SIGNOFF PASS)
     - +0.301 (sign-off)
     - 0
     - +0.125 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 2,988,421 (cells and macros, sign-off)
   * - 24
     - Release 1.1: release sign-off and hand-off views of run 23's build
     - sign-off with release bars (SIGNOFF PASS)
     - +0.301 (sign-off)
     - 0
     - +0.125 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 2,988,421 (cells and macros, sign-off)
   * - 25
     - The core clock tree by its own script: structures, the other clocks, scan enable hold, two placements
     - final (flow)
     - +0.339 (flow)
     - 0
     - +0.097 (flow)
     - 0 before repair, 0 after
     - 0
     - 3,059,321 (cells and macros, flow)
   * - 26
     - Whole sign-off from a clean checkout of b9100a0
     - sign-off (SIGNOFF PASS)
     - +0.340 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 2,975,642 (cells and macros, sign-off)
   * - 27
     - Release 1.2: release sign-off and hand-off views of run 26's build
     - sign-off with release bars (SIGNOFF PASS)
     - +0.340 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 2,975,642 (cells and macros, sign-off)
   * - 28
     - The core clock on the routed layout with extracted parasitics (release 1.2's layout)
     - final (own clock check)
     - 
     - 
     - 
     - 
     - 
     - clk_core 3.405 ns insertion, 0.560 ns skew at ss
   * - 29
     - Whole sign-off from a clean checkout of 03398db, the same layout as run 26
     - sign-off (SIGNOFF PASS)
     - +0.340 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 2,975,642 (cells and macros, sign-off)
   * - 30
     - Timing models that match the block on every pin in both modes, and the abstract's met5 and antenna figures
     - views read back
     - 
     - 
     - 
     - 
     - 
     - largest model difference 4.6 ps over 1,151 and 1,171 arcs
   * - 31
     - The chip trial: a top round the hardened block from its hand-off views, its bench, sign-off and flat timing
     - sign-off of the trial
     - +1.555 (trial, sign-off)
     - 0
     - +0.025 (trial, sign-off)
     - 0
     - 0
     - 9,139 (trial's own cells, sign-off)
   * - 32
     - Release 1.3: release sign-off of run 29's build, views, and the chip trial built and signed off on them
     - sign-off with release bars (SIGNOFF PASS); trial SIGNOFF PASS
     - +0.340 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 2,975,642 (cells and macros, sign-off)
   * - 33
     - Routed clock margin: leaf split with its own pad, late leaves sped up, met4 spacing rule on the clock nets above the leaves
     - GDS (trial builds)
     - +0.372 (flow)
     - 0
     - +0.143 (flow)
     - 0 before repair, 0 after (1 with the tree-stage split)
     - 0
     - 
   * - 34
     - Scan port nets, reset pin bound at the chip, port-node coupling in flat timing, drop shares
     - GDS (trial builds), chip trial timing
     - 
     - 
     - 
     - 
     - 
     - 
   * - 35
     - Clean-checkout make signoff of release 1.4
     - GDS; sign-off SIGNOFF PASS; views; trial SIGNOFF PASS
     - +0.374 (sign-off)
     - 0
     - +0.143 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 698,444 (cells, sign-off)
   * - 36
     - Release 1.4: release sign-off of run 35's build
     - sign-off with release bars
     - +0.374 (sign-off)
     - 0
     - +0.143 (sign-off)
     - 
     - 0
     - 
   * - 37
     - Spare-cell clusters, pin buffers, hubs of four taps (trials A to E)
     - GDS (trial builds)
     - +0.284 (flow, trial E)
     - 0
     - +0.139 (flow, trial E)
     - 0 before repair, 0 after (trial E)
     - 0
     - 
   * - 38
     - Clean-checkout make signoff of the spare-cell build
     - GDS; sign-off FAIL on one DRC marker pair (ct.1_b)
     - +0.287 (sign-off)
     - 0
     - +0.139 (sign-off)
     - 0 before repair, 0 after
     - 2
     - 734,894 (cells, sign-off)
   * - 39
     - Release 1.5: layout fix, make signoff, sign-off with --record, views, trial
     - GDS; sign-off SIGNOFF PASS; views; trial SIGNOFF PASS
     - +0.287 (sign-off)
     - 0
     - +0.139 (sign-off)
     - 0 before repair, 0 after
     - 0
     - 734,894 (cells, sign-off)
   * - 40
     - Release 1.5: release sign-off of run 39's build
     - sign-off with release bars
     - +0.287 (sign-off)
     - 0
     - +0.139 (sign-off)
     - 
     - 0
     - 
   * - 41
     - Release 1.6: metal-only ECO on release 1.5, sign-off with --record, views, trial
     - GDS; sign-off SIGNOFF PASS with frozen base layers; views; trial SIGNOFF PASS
     - +0.287 (sign-off)
     - 0
     - +0.139 (sign-off)
     - 0 patch routing violations
     - 0
     - 734,894 (cells, sign-off)
   * - 42
     - Release 1.6: release sign-off of run 41's build
     - sign-off with release bars, SIGNOFF PASS
     - +0.287 (sign-off)
     - 0
     - +0.139 (sign-off)
     - 
     - 0
     - 
   * - 43
     - Release 1.6: clean-checkout build of e369b43, base and ECO
     - GDS, byte for byte equal to runs 39 (base) and 41 (ECO)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 44
     - Release 1.6: make signoff as one target on run 41's build
     - both sign-offs SIGNOFF PASS; own checks pass but rc-correlation (open)
     - +0.287 (sign-off)
     - 0
     - +0.139 (sign-off)
     - 
     - 0
     - 734,894 (cells, sign-off)
   * - 45
     - Release 1.6 rebuilt at c435569, patch nets timed on propagated clocks
     - patch timing at 3 corners, 2 modes, all met
     - +7.098 (patch nets)
     - 0
     - +0.218 (patch nets)
     - 
     - 
     - 
   * - 46
     - Release 1.7: new layout from a clean checkout, sign-off with --record
     - sign-off SIGNOFF PASS (second run); routed clock check fails (open)
     - +1.262 (sign-off)
     - 0
     - +0.122 (sign-off)
     - 0
     - 0 (2 ct.1_b in the first run, fixed)
     - 731,824 (cells, sign-off)
   * - 47
     - Release 1.8: ECO clock balance on run 46's routes, clean rebuild equal
     - sign-off SIGNOFF PASS with --record; chip trial SIGNOFF PASS; routed clock check passes
     - +1.276 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 0
     - 0
     - 731,938 (cells, sign-off)
   * - 48
     - Release 1.8: release bars on run 47's build
     - sign-off SIGNOFF PASS with --release (30 checks)
     - +1.276 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 
     - 0
     - 731,938 (cells, sign-off)
   * - 49
     - Fill latency of short lines, by the testbench's fill check (RTL)
     - simulation; block at most 22 cycles, chip trial 23
     - 
     - 
     - 
     - 
     - 
     - 
