Run 47: release 1.8, the routed core clock balanced again in the ECO
=====================================================================

Run 47 took run 46's build (release 1.7) and ran the ECO stage and those
after it again with the ECO's new clock step (6a37126), with the environment
that CI gives. The clock plan then changed to exactly rounded sums
(b139f2e), which is an input of the tree stage, so the tree stage and both
routes ran again from run 46's placement in a second folder. Their DEFs came
out byte for byte equal to run 46's (``7_cts.def``, ``8_grt.def``,
``9_route.def``), and the first folder took over their new stamps. The
sign-off command passed the first folder with ``--record`` at b139f2e. A
third build ran from a clean clone into an empty folder, with the release's
RTL, constraints, flow and scripts, and gave the same final layout:
``final.def`` e507e5cda3e7393f and ``final.gds`` b42a9cfb8bd4eaeb (first 16
hexadecimal digits of SHA-256) in both.

The routed core clock
---------------------

Release 1.7 missed both routed clock targets:

.. code-block:: text

   final: clk_core insertion 3.793 ns, earliest 2.927 ns, skew 0.866 ns over 7493 sinks at slow

Every register's clock arrival was traced through its tree cells on run 46's
final layout with its extracted parasitics and at the tree stage on its
estimates. Two causes stood out:

- The latest eight registers sat behind ``u_reg_file.g_stream[2].u_quota_gate``
  and its split copy, at 3.793 and 3.728 ns against 3.186 ns at the tree
  stage. The ECO's sizing round had split the gate and meant to give the copy
  a pad of its own, as it does for a buffer, but it looked for the copy's
  clock input on ``A``, which a clock gate lacks. The gate and its copy then
  hung on one ``clkbuf_1`` pad, whose delay went from 0.20 to 0.60 ns. Two
  more gates (``g_stream[0].u_quota_gate``, ``g_stream[5].u_drops.u_gate``)
  had the same fault.
- Whole hubs moved. Every register under ``clock_hub_4`` arrived 0.24 ns
  before the median (2.93 to 3.20 ns), because its trunk came out 0.13 ns
  faster than estimated and its taps 0.07 ns faster. Hubs 6, 14, 23 and 27
  came out 0.12 to 0.31 ns late the same way. At the tree stage all hubs
  stood within the tree's tolerance.

The split now finds a clock gate's input on ``CLK``. The ECO's first round
times every register's leaf driver on the extracted routes and balances the
tree against their median, 3.218 ns:

.. code-block:: text

   eco clock: hub clock_hub_4 at -0.238 ns from the median, pad clock_hub_4_pad_hub128526 swapped from sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_2
   eco clock: hub clock_hub_23 at +0.305 ns from the median, pad clock_hub_23_pad_hub128542 swapped from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_16
   eco clock: hub clock_hub_27 at +0.123 ns from the median, pad clock_hub_27_pad_hub128546 swapped from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_8
   eco clock: hub clock_hub_6 at +0.158 ns from the median, pad clock_hub_6_pad_hub128527 swapped from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_8
   eco clock: hub clock_hub_14 at +0.143 ns from the median, pad clock_hub_14_pad_hub128533 swapped from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_8
   eco clock: 256 padded leaves, median output arrival 3.215 ns after the hubs, late above 3.375 ns, early below 3.054 ns
   eco clock: 4 pads swapped for faster ones, 2 pads taken out, 15 pads swapped for slower ones

Hubs 0, 12 and 20 stood more than 0.08 ns off the median too, but no pad
cell would have brought them nearer by half that. A first version judged a
pad that drives another pad by that pad's output, which stands a leaf's delay
ahead of the registers, and slowed a leaf of hub 27 to 3.553 ns. Pads that
drive pads are now judged only through the pad below them, and each slower
pad is timed after the swap. On run 46's routed database with its own
parasitics, before any rerouting, the step gave 3.385 ns and 0.377 ns.

The sizing rounds then split ten clock leaves, the three register-file
gates among them, each now behind a pad of its own:

.. code-block:: text

   eco upsize: clock leaf u_reg_file.g_stream\[2\].u_quota_gate.u_icg split, 4 of 8 sinks to u_reg_file.g_stream\[2\].u_quota_gate.u_icg_split on _000528__split, behind clock_leaf_pad_1_9228651_split

The final layout with its extracted parasitics (``make check-clock-routed``):

.. code-block:: text

   final: clk_core insertion 3.475 ns, earliest 3.008 ns, skew 0.467 ns over 7493 sinks at slow
     earliest u_writer0.marker_streams[5]$_DFF_PP0_/CLK, latest u_bank5.read_data[23]$_DFFE_PP_/CLK
   clock_report: final meets insertion 3.50 ns and skew 0.60 ns

The latest registers are read registers of bank 5 behind ``clock_leaf_276``,
whose pad the step made faster; rerouting put them 0.09 ns later than the
step's own timing, so the insertion target holds by 25 ps.

Stage figures
-------------

Setup at ss_100C_1v60 and hold at ff_n40C_1v95, on the flow's estimates
before routing and on OpenRCX extraction after it. The stages up to
``9_route`` are run 46's.

.. code-block:: text

   6_detail: setup WNS 1.802 ns TNS 0.000 ns (slow), hold WNS 0.003 ns TNS 0.000 ns (fast), area 3046720 um2, margin 1.00 ns met
   7_cts: setup WNS 1.570 ns TNS 0.000 ns (slow), hold WNS 0.104 ns TNS 0.000 ns (fast), area 3083635 um2, margin 0.50 ns met
   8_grt: global route overflow 0
   9_route: setup WNS 1.050 ns TNS 0.000 ns (slow), hold WNS 0.025 ns TNS 0.000 ns (fast), area 3085956 um2, no margin reported
   9_eco after round 1: 51 slew and 19 load violations, 10 clock leaves over 0.22 ns, setup WNS 0.878 ns, hold WNS 0.126 ns
   9_eco after round 3: 0 slew and 0 load violations, 1 clock leaves over 0.22 ns, setup WNS 1.275 ns, hold WNS 0.126 ns
   9_eco: setup WNS 1.275 ns TNS 0.000 ns (slow), hold WNS 0.126 ns TNS 0.000 ns (fast), area 3091929 um2, margin 0.00 ns met
   10_final: setup WNS 1.275 ns TNS 0.000 ns (slow), hold WNS 0.116 ns TNS 0.000 ns (fast), area 3091929 um2, margin 0.00 ns met

Every route call of the ECO closed with no marker but the first round's
first, which left six and closed after the nets at them were routed again.
The fix stage mirrored ``spare_east_55_dffr1_0`` as listed in
``flow/layout_fixes.tcl``. The clean build took 60 minutes from
synthesis to GDS: 11 for the tree stage, 8 for detailed route and 36 for the
ECO.

The clock plan across Python versions
-------------------------------------

The plan from run 46's sinks differed between Python 3.11.7 and 3.13.5 at
two cells 10 um apart. It took centres and loads as ``sum()`` of floats,
which rounds with compensation from Python 3.12 on. With ``math.fsum``,
which is exactly rounded in every version, Python 3.10.13, 3.11.7, 3.12.1
and 3.13.5 write the same plan, equal to run 46's.

Sign-off
--------

``signoff run signoff/csi_agg.toml --record`` at b139f2e:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 1280 s
   PASS  clocks       22 of 22 items passed, 1481 s
   PASS  lvs          10 of 10 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 3255 s
   SIGNOFF PASS csi_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.7 (run 46)
     - Release 1.8 (run 47)
     - Limit
   * - Setup at ss, func
     - +1.262 ns
     - +1.276 ns
     - 0
   * - Hold at ff
     - +0.122 ns
     - +0.124 ns
     - 0
   * - Routed core clock insertion and skew at ss
     - 3.793 and 0.866 ns
     - 3.475 and 0.467 ns
     - 3.5 and 0.6 ns
   * - Clock pin slew at tt
     - 138 ps
     - 138 ps
     - 150 ps
   * - Power at the workload
     - 129.81 mW
     - 129.90 mW
     -
   * - Static drop, VDD
     - 0.19% (3.40 mV)
     - 0.19% (3.40 mV)
     - 0.5% share
   * - Mutants caught (all, control)
     - 93.3%, 100%
     - 93.3%, 100%
     - 85%, 70%
   * - Coverage (lines, branches)
     - 99.3%, 98.3%
     - 99.3%, 98.3%
     - 90%

Own checks on the final layout, each run on its own in the order of ``make
signoff``: the floorplan and scan check, the tree stage's clock check, the
routed clock check (above), the placement margin, the scan shift of all 16
chains on the routed netlist, the X check, the spare reach (147.5 um at
most, ``tie``), the receive reset test on the RTL, its mutants and on the
routed netlist all passed. ``make rc-correlation`` failed as before (64.3,
66.0 and 67.2% against 90%, an open item). ``make views`` wrote the views and
``make views-check`` read each back: every model arc within 6.4 ps of the
block's own, setup slack exact (+1.275834 against +1.275830 ns) and hold
within 2.7 ps, and the abstract's 295 signal pins with true antenna figures.
The abstract is byte for byte release 1.7's, so the pins, their shapes and
their antenna figures are unchanged. ``make pin-nets``: ``scan_en``
11.21 fF, over the 10 fF aim, and every other pin net 9.02 fF at most, as in
run 46.

Release bars (run 48)
---------------------

``signoff run signoff/csi_agg.toml --release --out build/signoff/csi_agg_release``
on the same build, at 115b6d2 (the recorded figures in ``runs/signoff.csv``),
after the chip trial's sign-off:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1737 s
   PASS  drc          3 of 3 items passed, 2793 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csi_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own folder kept the record run's report in place, since the chip
trial's sign-off reads it. The chip trial's sign-off ran with the release
bars after it, into a folder of its own, on run 47's trial build:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1734 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chip_trial: 30 passed; not applicable: frozen, rebuilt, goals, faults

The chip trial
--------------

``make trial-signoff`` with ``--record`` built the chip trial on run 47's
views with the trial's new testbench (4217181, pulled into the build's
checkout after the block's sign-off; no stage of the block rebuilt):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 638 s
   PASS  gatesim      24 of 24 items passed, 1396 s
   PASS  mutants      2 of 2 items passed, 1816 s
           all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
           control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)
           all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS chip_trial: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

The draw is run 46's, since the RTL is unchanged, and the trial's own bench
now catches mutants 3, 10, 18, 19, 20 and 24 of it, which it missed in run 46
(the first three only the extra benches caught). Against run 46's mutant
build, rebuilt with the new testbench, the same six were caught before this
run. The twelve runs took 32.5 s of simulation together, against the 40 s
that the bench check allows.

Survivors, each traced to a change that no test at the ports can see:

- 1, ``u_sched.quantum`` never reset: the register reloads from
  ``cfg_quantum`` on every edge, also in reset, so it differs only in the
  first cycle after the release, when no stream can be ready.
- 25, a bit of ``planned_twice_left`` inverted: it counts only in the cycle
  in which a stream's payload starts, and the plan is written again before
  it is used, since the payload stays open for its three header words.
- 98 (control), ``grant_start`` in ``read_eof_sent`` stuck at 0: a start
  removes only a queue entry that is not a line, and the pool manager reads
  the flag only when it removes a line.
- 101 (control), ``overflow_pending`` never reset: the first ``clk_rx`` edge
  in reset clears it.
- 107 (control), the scan bypass of ``u_reg_if.u_ack_sync``'s reset stuck
  on: the acknowledge toggle is already 0 when ``rst_reg_n`` rises.
- 108 (control), a priority bit of the write crossbar's bank 2 stuck at 1:
  it changes which waiting writer wins, and a writer waits at most three
  cycles, so only latency changes, which the interface leaves free there.

``make trial-flat`` timed the trial flat with the block's netlist and SPEF
against the models: every pin arc within 20 ps, the largest differences
4.6 ps at ss, 2.4 ps at tt and 1.6 ps at ff, with no arc missing or timed on
one side only. ``make ir-share`` passed: the block's 0.19% and 0.11% at
``VDD`` and ``VSS``, the trial's 2.20% and 1.67% at the block's pins, and the
sums 2.39% and 1.78% against 3%.
