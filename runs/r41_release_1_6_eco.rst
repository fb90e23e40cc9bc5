Run 41: release 1.6, a metal-only ECO on release 1.5
====================================================

Run 41 built release 1.6 at commit f275345 in a copy of release 1.5's build
folder (run 39's). The base synthesis ran again, because it now reads
``base/rtl/rx_lane_align.sv`` in place of ``rtl/rx_lane_align.sv``, and wrote
a netlist byte for byte equal to release 1.5's, so no layout stage of the
base ran again. ``make eco`` then synthesized ``rtl/``, mapped the changed
registers onto spares, patched release 1.5's final database and wrote the
GDS. The sign-off command ran on that build with ``--record``, and the
project's own checks, the views, their read-back, the chip trial and the
drop shares ran beside it and after it, each on its own (``make signoff``
runs the same list in one call). The final layout is ``final.def``
``1c653e14495c6043`` and ``final.gds`` ``1f8f65661b71efb3`` (first 16
hexadecimal digits of SHA-256).

The change
----------

In release 1.5 a burst still running when ``rst_rx_n`` released was taken
as a packet start if its current word held 0xB8 on both lanes. That packet
then failed ECC or CRC and moved the error counters. The alignment now
leaves reset in ``DRAIN``, whose exit needs a cycle with both lanes
sampled low, and lane 1's first tap register leaves reset set, so the first
sampled cycle counts as busy. Nothing else in the RTL changed. The
reference model marks such a burst as giving no entry and no count.

The mapping simulated 256 random words through both syntheses and found 12
registers changed, each only in its reset value (``dfrtp`` to ``dfstp``), with
the same next-state function:

.. code-block:: text

   eco_map: 11299 registers compared, 12 changed
   eco_map:   u_rx0.u_align.state[0]: dfrtp_1 -> dfstp_1, cone unchanged
   eco_map:   u_rx0.u_align.state[1]: dfrtp_1 -> dfstp_1, cone unchanged
   eco_map:   u_rx0.u_align.tap_valid[5]: dfrtp_1 -> dfstp_1, cone unchanged
   (the same for u_rx1, u_rx2 and u_rx3)

Spares taken
------------

Each register went to a reset-to-1 spare flop (``dffr1``, ``sdfstp_1``),
paired so that the longest span is as short as it can be. All 12 are in
the west region, and no spare of another kind was taken.

.. list-table::
   :header-rows: 1
   :widths: 36 30 14

   * - Register
     - Spare
     - Span (um)
   * - ``u_rx0.u_align.state[0]``, ``[1]``, ``tap_valid[5]``
     - ``spare_west_49``, ``_48``, ``_45``
     - 46.9, 238.7, 213.1
   * - ``u_rx1.u_align.state[0]``, ``[1]``, ``tap_valid[5]``
     - ``spare_west_38``, ``_35``, ``_34``
     - 115.2, 204.6, 83.1
   * - ``u_rx2.u_align.state[0]``, ``[1]``, ``tap_valid[5]``
     - ``spare_west_27``, ``_31``, ``_24``
     - 239.8, 38.1, 195.6
   * - ``u_rx3.u_align.state[0]``, ``[1]``, ``tap_valid[5]``
     - ``spare_west_21``, ``_20``, ``_17``
     - 118.6, 160.1, 77.7

The spare lattice holds one ``dffr1`` every 170 um or so, and each receiver
needs three near its alignment logic, so seven spans exceed the
specification's 150 um reach, which is that of the weakest spare gate. A
``dffr1`` drives 106 fF at ss (2.4 times an ``a21oi_1``) and the nets it
joins are driven by flops, tree buffers and the registers' own drivers, so
the mapping allows 250 um and the timing below judges each net. A spare
keeps the register's data, scan input and output nets, and takes its clock,
reset and scan enable from the nearest net of the same tree whose wiring
stays below met4 (three reset pins would otherwise have joined ``net7484``,
which has met4 wiring).

The spare then took the register's name, and the register's own cell stays
where it was as ``retired_<register>``, with its inputs connected and its
output open. Without the renaming, the first equivalence probe paired the
retired cells with the RTL's registers by name and failed on their resets
(12 of 11,299). The spare's scan input is the register's, and its output
drives the next flop's scan input, so the spare took the register's place
in its chain by metal, and the chain report stands as it was.

Patch
-----

144 pin edits (60 tie pins off, 12 outputs off the retired cells, 72 pins
on) and 24 renames changed 85 nets: 12 outputs, 12 data inputs, 9 scan
inputs (three more are outputs of other changed registers), 12 clock leaves,
5 reset nets, 11 scan enable nets and the 24 tie nets of the 12 clusters. Every other signal net was held as special wiring
while the 85 were routed on met1 to met3, with met4 and met5 blocked:

.. code-block:: text

   eco patch: 168 pin edits
   eco patch: 85 nets unrouted
   eco patch: 64936 nets held as special wiring
   eco patch: blocked met4, met5 for the patch
   [INFO GRT-0018] Total wirelength: 17546 um
   [INFO GRT-0302] Inserted 4 jumpers for 4 nets.
   eco patch: routing violations 0, 76003 between held wiring and the session's blockage
   10_final: routing violations 0
   10_final: antenna violations 0

The 76,003 markers are the held met4 wiring under the session's own
blockage, which the patched database does not hold. ``make eco-masks``
compared the wiring of each mask in the two GDS files, after a copy that
holds met3 was seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22

   * - Mask
     - Polygons that differ
     - Area that differs (um2)
     - Changed
   * - li1, mcon
     - 190, 190
     - 5.3, 5.3
     - yes
   * - met1, via
     - 684, 835
     - 374.1, 18.7
     - yes
   * - met2, via2
     - 565, 297
     - 1,017.8, 11.4
     - yes
   * - met3
     - 122
     - 1,396.8
     - yes
   * - via3, met4, via4, met5
     - 0
     - 0
     - no

The li1 differences are the contacts' landing pads at the pins. met3 and
via2 change because 22 of the 85 nets had met3 wiring in release 1.5, which
a reroute takes away, and nine of them are the taken registers' own output
and scan input nets, which no other net can stand for. Keeping met3 would
need routes that branch off the held wiring of each net, which the patch
route does not build. Signal
wire grew by 6,273 um (met2 +3,341, met3 +2,923, met1 +9, met4 0).

Timing of the patch nets
------------------------

``make eco-timing`` timed the paths through each of the 85 nets in OpenSTA
on the sign-off run's parasitics, after a copy with ``clk_rx`` at 2 ns was
seen to fail. The clock, scan enable and tie nets carry no data path (scan
enable is held by each mode's case analysis) and are judged by the clock and
sign-off checks.

.. code-block:: text

   eco_timing: ss_100C_1v60 func: 85 nets, worst setup 7.403 ns, worst hold 0.918 ns
   eco_timing: ss_100C_1v60 shift: 85 nets, worst setup 16.700 ns, worst hold 0.918 ns
   eco_timing: tt_025C_1v80 func: 85 nets, worst setup 8.382 ns, worst hold 0.466 ns
   eco_timing: tt_025C_1v80 shift: 85 nets, worst setup 22.168 ns, worst hold 0.466 ns
   eco_timing: ff_n40C_1v95 func: 85 nets, worst setup 8.769 ns, worst hold 0.269 ns
   eco_timing: ff_n40C_1v95 shift: 85 nets, worst setup 24.354 ns, worst hold 0.269 ns

The receive clock tree gained the 12 spares (3,708 sinks against 3,696) and
kept its figures: 2.567 ns insertion and 0.279 ns skew at ss, against 2.567
and 0.284 ns.

The receive reset test
----------------------

``tests/rx_release/rx_release_tb.sv`` releases ``rst_rx_n`` at eight phases
against ``clk_rx`` (0.2, 19.8, 10.0, 0.8, 19.2, 4.5, 15.5 and 7.0 ns after an
edge), each time with a burst of 0xB8 words on both lanes of all four
receivers running 10 to 21 edges past the release, then checks the lines
behind it, the USB payloads and every receive and stream counter:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Verdict
     - First lines
   * - Release 1.5 RTL (``make rx-release-base``)
     - fail, as it must
     - ``BENCH FAIL 92 errors in 8 of 8 phases, first: phase 0, line behind
       the burst, receiver 0: header flags 0xcc (FID 0, EOF 0, ERR 1),
       expected 0x8c``; receiver 3 ``RX_ECC`` reads 0x00010000
   * - Release 1.5 routed netlist (``make rx-release-gates-base``)
     - fail, as it must
     - the same 92 errors in 8 of 8 phases
   * - Release 1.6 RTL (``make rx-release-rtl``)
     - pass
     - every phase passed in both simulators
   * - Release 1.6 routed netlist (``make rx-release-gates-eco``)
     - pass
     - every phase passed

The locked testbench passed its twelve runs on the new RTL (sign-off
bench), and the sign-off ran the new test as an extra bench in its coverage
and mutant runs, where it passed. ``make rx-release-mutants`` changed the
new resets one at a time:

.. code-block:: text

   none             passed
   state_bit0       equivalent, proved equal to the RTL from reset
   state_bit1       caught: phase 0, line behind the burst, receiver 0: header flags 0xcc
   state_no_reset   caught: the same
   tap_inverted     caught: the same
   tap_no_reset     caught: the same

``state_bit0`` leaves reset in ``RUN`` instead of ``DRAIN``. With lane 1's
first tap set and lane 0's clear, ``RUN`` sees no pair of valid taps and
goes to ``DRAIN`` at once without an output, so no test at the ports can
tell the two apart, and the equivalence checker proved the mutant equal to
the RTL from reset.

Sign-off
--------

Run 41, ``signoff run signoff/csi_agg_eco.toml --record``, 46 minutes:

.. code-block:: text

   PASS  lock, design, size, structure, bench (17 of 17), placement, coverage, antenna, equiv,
         crossings, grid, macros, parasitics, electrical, slack (45 of 45), corners, gatesim,
         mutants, power, exceptions, clocks, constrained, sdc, rtl, ir, routing, lvs, drc (2742 s),
         goals
   PASS  frozen       8 of 8 items passed: base_layers, pins, pin_order, outline, layer/via3,
                      layer/met4, layer/via4, layer/met5, 0 changes each
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=7.3489e+05 wire_length_um=4.8746e+06 power_mw=131.08
            setup_slack_ns=0.28695 hold_slack_ns=0.13888
   SIGNOFF PASS csi_agg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check's figures: cells added 24, removed 24, resized 0, moved 0,
nets rerouted 85. No cell was added or removed in the layout. The 24 added
and 24 removed are the 12 spares under their new names and the 12 retired
registers under theirs, each at its old place with its old master, which
``base_layers`` confirms with 0 changes. The record's row ``csi_agg`` of
release 1.5 left ``runs/signoff.csv``, since its configuration now signs off
the ECO build as ``csi_agg_eco``.

Views and the chip trial
------------------------

``make views`` wrote the hand-off views from the patched database, and
``make views-check`` read each one back: the netlist with each corner's SPEF
and the mode's constraints gave the sign-off's worst setup and hold slack
exactly (+0.286949 and +0.138881 ns), every arc of all 295 signal pins of
each model and merged model agreed with the block's timing within 6.2 ps at
ss, 2.7 ps at tt and 2.1 ps at ff (largest on ``scan_out[5]``, against
20 ps), as in run 39, and the abstract's antenna figures equalled the
layout's on all 295 signal pins. ``make views-abstract-base`` wrote the
abstract of release 1.5's own final database, which came out byte for byte
equal to run 39's, read both back into empty databases, and found the same
658 rows of pins, shapes and antenna figures, after a copy with
``lane_data[120]`` shifted was seen to differ. The chip trial was built on
the new views and signed off with ``--record``:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=132.34 setup_slack_ns=2.101 hold_slack_ns=0.094073
   SIGNOFF PASS chip_trial: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

``make trial-flat`` found no pin arc that differs by more than 20 ps
(largest 4.4 ps at ss on ``scan_out[10]`` hold, 2.7 ps at tt, 1.6 ps at ff),
and ``make ir-share`` held both levels' drops to their shares:

.. code-block:: text

   rail    block %   share chip pin V   chip %   share    sum %   limit  result
   VDD        0.19    0.50   1.760064   2.2187    2.50   2.4087    3.00  pass
   VSS        0.11    0.50   0.030397   1.6887    2.50   1.7987    3.00  pass

Own checks
----------

``eco-check-clock-routed``, ``scan-shift-final`` (all 16 chains shift,
three broken copies fail), ``xcheck``, ``spares-report``, ``eco-masks``,
``eco-timing`` and the five receive reset targets passed. ``check-floorplan``,
``check-clock`` and ``check-margin`` are those of the base layout, unchanged
since run 39. ``spares-report`` found 0 faults and one finding: with the 12
taken, 3,610 logic cells lie beyond 150 um of any remaining ``dffr1``, the
farthest 353.3 um (``load_slew14032`` in the receivers' corner). The first
run of it failed all 12 taken spares, because the edit list names them with
the database's escaped brackets, and the report now removes those escapes
as it does for the DEF. ``rc-correlation`` failed as before (64.5, 67.8 and
67.3% within 10% at nom, max and min, against 90%).

Release 1.5 against release 1.6
-------------------------------

Sign-off figures unless marked.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run 39)
     - Release 1.6 (run 41)
   * - Function
     - a burst running through the receive reset release can be taken as a
       packet and move the error counters
     - such a burst is dropped without an entry or a count
   * - Placed cells, cell area
     - 67,987, 734,894 um2
     - the same cells in the same places
   * - Spares
     - 238 clusters, 3,570 cells
     - 12 ``dffr1`` taken, all west; 226 ``dffr1`` and every other spare left
   * - Masks changed
     - 
     - li1, mcon, met1, via, met2, via2, met3
   * - Nets rerouted
     - 
     - 85
   * - Setup, ``clk_core`` / ``clk_rx`` / ``clk_reg``, func, ss
     - +0.287 / +7.108 / +17.576 ns
     - +0.287 / +7.052 / +17.576 ns
   * - Hold, ``clk_core`` / ``clk_rx`` / ``clk_reg``, func, ff
     - +0.139 / +0.150 / +0.155 ns
     - +0.139 / +0.150 / +0.155 ns
   * - Setup, ``clk_core`` / ``clk_rx`` / ``clk_reg``, shift, ss
     - +13.652 / +16.022 / +15.128 ns
     - +13.652 / +16.021 / +15.126 ns
   * - Hold, ``clk_core`` / ``clk_rx`` / ``clk_reg``, shift, ff
     - +0.139 / +0.150 / +0.155 ns
     - +0.139 / +0.150 / +0.155 ns
   * - Reset recovery and path delays, func, ss (setup)
     - +0.520 / +0.716 ns
     - +0.520 / +0.716 ns
   * - Power at the workload
     - 131.04 mW (clock network 25.16 mW)
     - 131.08 mW (clock network 25.17 mW)
   * - Static IR drop
     - 0.19%
     - 0.19%
   * - Mutants, coverage of lines and branches
     - 96.7%, 99.3% and 98.3%
     - 96.7%, 99.3% and 98.3%

The per-clock slack comes from the sign-off's own reports, compared by
``scripts/group_slack.py``. ``clk_rx`` setup in mode ``func`` lost 0.055 ns
at ss and 0.040 ns at tt on the spares' longer routes, and every other path
group at every corner in both modes moved by 0.004 ns at most.

What was not done
-----------------

* No patch needed spare gates, so the mapping's stop on a changed fan-in
  logic cone was never reached, and placing spare gates is not written.
* Seven taken spares stand beyond the 150 um reach, judged by the timing
  above and the sign-off's load and slew checks rather than by the reach.
* The retired registers keep their clock and inputs, so they still load 12
  clock leaves and toggle. Cutting them off would reroute those leaves too.
* The base build was reused, not rebuilt from an empty folder. A clean
  checkout's build of the base gives release 1.5's layout (run 38 built it
  so), and the base netlist of this run was byte for byte release 1.5's.
