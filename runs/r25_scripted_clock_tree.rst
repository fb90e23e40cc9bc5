Run 25: the core clock tree by its own script
==============================================

Release 1.1's core clock tree, built by the tree builder, reached 3.722 ns of
insertion at ss_100C_1v60 against the specification's 3.5 ns, with a floor of
about 2.35 ns on the same placement. This run takes the tree out of the
builder's hands. The flow's clock stage plans the ``clk_core`` tree from the
placed sinks (``flow/clock_plan.py``), builds it and trims it from the timer
(``flow/clock_tree.tcl``). The builder builds only ``clk_rx`` and ``clk_reg``.
The specification's clock tree section gives the structure and the figure
behind each setting.

Every tree figure is the project's clock check after the tree stage. The
structures were first built on release 1.1's placement in a scratch database
(tree only, no timing repair), then on the placement with the smaller gate
copies. The flow figures come from ``make gds route-picture`` at four threads
in fresh build folders: run 25a at commit 9eb18e4 with the first tree in the
flow, run 25b at d903c09 with the trimmed tree, and the tree stage of
cc947de, which adds the scan enable hold repair and equals run 26's. The trials are ``make
clock-trials-flow`` at cc947de.

Structures tried
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Structure
     - Insertion (ns)
     - Skew (ns)
     - What limited it
   * - Shortest paths from the pin through the channels, merged into one
       tree, a ``clkinv_16`` wherever a cell's load passes 190 fF
     - 3.949
     - 2.659
     - Paths along the south edge, 11 stages to the west strip
   * - The same, paths up the center channel first
     - 8.031
     - 6.836
     - Every tap hangs on the trunk, a stage every 50 to 150 um
   * - The same, side branches cut by ``clkbuf_16`` branch buffers
     - 4.895
     - 3.675
     - A trunk stage every 150 to 250 um, branch buffers of 0.37 to 0.47 ns
   * - ``clkbuf_16`` repeaters, so that every tap is a buffer
     - 7.481
     - 6.190
     - A ``clkbuf_16`` stage takes 0.53 ns at 165 fF
   * - Taps merged pairwise by halves of the sink map, each pair joined
       where a delay model's latencies meet
     - 4.814
     - 0.825
     - Detours to balance, a stage every 220 um
   * - Regions of 6 taps with trees of their own on the shared trunk
     - 4.333
     - 2.794
     - Branch buffers in series to the east strip
   * - The builder's top over the scripted taps
     - 4.455
     - 0.455
     - The builder's depth of 14 to 20 cells to 91 taps
   * - Hubs of 8 taps, each with a lane of its own from the pin
     - 3.529
     - 1.586
     - Root driving 9 fan cells (0.76 ns), no pads yet
   * - Hubs of 9 taps within 450 um, fan levels of 3, gate copies of 8
       within 60 um, pads in front of early hubs and taps (run 25a)
     - 3.241
     - 0.460
     - Three fan levels, pads of 0.3 ns at the least
   * - The same with fans of 4, the latest taps sped up, early hubs and taps
       trimmed, and light pads in front of early leaf drivers (run 25b)
     - 3.212
     - 0.331
     - Taken into the flow

A ``clkinv_16`` input is 38 fF, a fifth of what the cell drives within its
slew, so whatever hangs on a shared trunk shortens the trunk's stages. A hub
with a lane of its own keeps each lane stage at about 650 um and 0.21 ns.

Tree stage
----------

.. code-block:: text

   clock_plan: 368 leaves, 326 gates, 98 taps, 39 hubs, 191 tree cells, pin to the farthest hub 2840 um
   clock tree: latest tap clock_tap_17 at 3.083 ns, 16 taps sped up
   clock tree: 37 pad cells, sky130_fd_sc_hd__clkdlybuf4s50_2 1.183 ns, ..., sky130_fd_sc_hd__clkbuf_16 0.305 ns
   clock tree: 14 hubs trimmed to a smaller cell
   clock tree: 38 taps trimmed to a smaller cell
   clock tree: 146 leaf pad cells, ..., sky130_fd_sc_hd__clkbuf_1 0.214 ns, sky130_fd_sc_hd__clkbuf_4 0.257 ns
   7_cts: clk_core insertion 3.212 ns, earliest 2.881 ns, skew 0.331 ns over 7536 sinks at slow
   7_cts: clk_rx insertion 2.546 ns, earliest 2.369 ns, skew 0.176 ns over 3696 sinks at slow
   7_cts: clk_reg insertion 2.018 ns, earliest 1.999 ns, skew 0.019 ns over 83 sinks at slow
   7_cts: 326 clk_core clock gates, 326 / 0 / 0 / 0 with 0 / 1 / 2 / 3+ tree levels below
   7_cts: setup WNS 0.909 ns TNS 0.000 ns (slow), hold WNS 0.101 ns TNS 0.000 ns (fast), area 3053637 um2, margin 0.50 ns met

Every sink sits 9 to 14 cells below the pin (835 / 314 / 2,273 / 2,768 /
1,331 / 15 sinks at 9 / 10 / 11 / 12 / 13 / 14). The latest and the earliest
sink:

.. code-block:: text

   u_xbar.bank_data[22]/CLK                                  3.212
     clock_root                  clkbuf_16        (1565,   34)  0.411
     clock_repeater_1, _2, _14   clkinv_16, fans  (1523,   15)  0.589, 0.811, 1.061
     clock_repeater_19           clkinv_16, lane  (1553,   34)  1.275
     clock_repeater_20           clkinv_16        (1550,  494)  1.496
     clock_repeater_21           clkinv_16        (1195,  616)  1.717
     clock_repeater_22           clkinv_16        ( 715,  613)  1.943
     clock_hub_6                 clkinv_16        ( 624, 1016)  2.156
     clock_repeater_25           clkinv_16, local ( 608, 1114)  2.387
     clock_tap_20                clkinv_8         ( 717, 1176)  2.591
     clock_leaf_115 pad          clkbuf_1         ( 700, 1160)  2.855
     clock_leaf_115              clkbuf_16        ( 706, 1157)  3.207
   u_reader.next_chunk[2][2]/CLK                             2.881
     clock_root .. fans          as above                       1.061
     clock_repeater_15           clkinv_16, lane  (1525,   34)  1.233
     clock_hub_4 pad             clkdlybuf4s25_2  (1479,  301)  1.976
     clock_hub_4                 clkinv_16        (1475,  298)  2.279
     clock_tap_5                 clkinv_8         (1434,  404)  2.443
     clock_leaf_15 pad           clkbuf_1         (1432,  437)  2.604
     clock_leaf_15               clkbuf_4         (1435,  437)  2.880

The lanes cost 0.21 to 0.23 ns a stage over 460 to 480 um. Above the floor
of about 2.35 ns stand the root and its three fan levels (1.06 ns, where the
floor counts 0.46 ns for the root), a local level below the latest hub
(0.23 ns), and the pads' overshoot: the latest sink's leaf pad came out at
0.26 ns against the 0.21 ns measured on the pads before, so the latest sink
stands 0.12 ns after the target of 3.091 ns. The earliest sinks lie under
hubs whose deficit was below the smallest hub pad.

.. image:: ../doc/images/csi_agg_clock.png
   :width: 640

The picture shows the clock nets of all three clocks in run 26's routed
layout (``make doc-picture``). The lanes run side by side up the center
channel from the pin at the south edge and leave it along the channels
between the macro rows.

The clock check passes on this tree, and its bad inputs fail as they must:
the placement without a tree, a macro's ``clk1`` delayed, and one register's
clock inverted by a ``clkinv_2`` (one sink of 7,862 inverted; the built tree
has none, with 8 to 12 inverters on a path, run 25a).

The other clocks
----------------

Run 25a's first build let the builder build ``clk_rx`` and ``clk_reg`` from a
list of their nets, the gated ones included, and it left each gated net a
tree of its own: skew 1.491 and 1.633 ns. The builder now builds every clock
as in release 1.1 while the core clock's sinks are detached, which gives
0.176 and 0.019 ns (0.094 and 0.019 ns in release 1.1). The crossings'
constraints use ``-ignore_clock_latency`` and do not depend on the trees.

Scan shift
----------

``make shift-hold`` on run 25a's tree read mode ``shift``'s hold at
ff_n40C_1v95 as -0.741 ns (TNS -764.8 ns): a short branch of the scan enable
tree reached the SCE pins at 0.37 ns against 1.22 ns of clock. Shift mode
launches ``scan_en`` at the clock's edge with no latency, and the functional
constraints hold it constant, so no repair had seen that hold; release 1.1
met it by chance (its scan enable root took 1.6 ns, +0.095 ns). The hold
repairs after the tree and in the ECO now also run with ``scan_en`` free,
which gives +0.099 ns after the tree with the functional hold and setup
unchanged.

Two placements
--------------

``make clock-trials-flow`` places again from the power grid with the flow's
scripts and builds each tree with ``flow/cts.tcl``. The dense trials place
at a density of 0.62 in place of 0.60, which moved the leaf and gate
clusters (417 leaves and 295 gates against 368 and 326) and the hubs (36
against 39).

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Insertion (ns)
     - Skew (ns)
   * - ``script``
     - the flow's
     - 3.212
     - 0.331
   * - ``script_dense``
     - density 0.62
     - 3.369
     - 0.332
   * - ``builder``
     - the flow's
     - 4.035
     - 0.310
   * - ``builder_dense``
     - density 0.62
     - 3.795
     - 0.332
   * - ``release_1_1``
     - release 1.1's gate copies, builder
     - 3.722
     - 0.355

The scripted tree moved by 0.157 ns between the two placements, against the
builder's 0.240 ns on the same pair and up to 0.5 ns in run 22, and its skew
stayed within 1 ps. The lanes do not move, since the macros fix the channels.
The insertion follows the latest tap after its leaf drivers are sped up
(3.083 against 3.230 ns), which depends on the taps' and hubs' clusters, and
the pads' overshoot above that target (0.12 ns in both). ``release_1_1``
rebuilds release 1.1's tree to the picosecond.

Route and ECO
-------------

The layout of cc947de was built to GDS twice: the first build, whose leaf
pads took the clock gates' names, stopped sign-off's timer on 21 SPEF names
(see run 26), and b9100a0 names the pads by number. Both builds gave the same
figures, which run 26 records. Against release 1.1:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (run 23)
     - Run 26
   * - Placement: setup WNS (ns)
     - +1.262
     - +1.249
   * - Clock tree: insertion / skew at ss (ns)
     - 3.722 / 0.355
     - 3.212 / 0.331
   * - Clock tree: setup / hold WNS (ns)
     - +0.967 / +0.102
     - +0.909 / +0.101
   * - Clock tree: shift hold WNS (ns)
     - +0.095
     - +0.099
   * - Global route overflow before / after repair (gcells)
     - 0 / 0
     - 0 / 0
   * - Detailed route: setup / hold WNS, OpenRCX (ns)
     - -0.076 / +0.027
     - -0.011 / +0.057
   * - ECO, three rounds: setup / hold WNS, OpenRCX (ns)
     - +0.298 / +0.123
     - +0.339 / +0.097
   * - ECO: shift hold WNS (ns)
     - 
     - +0.097
   * - Clock leaves split by the ECO
     - 
     - 9, in one round
   * - Cells of the core tree (tree stage)
     - 1,536
     - 841 (658 and 183 pads), besides 326 gates

The tree stage took 348 s, the ECO 659 s and detailed routing 181 s. In run
25a the ECO stopped when it split a leaf for the second time, because the
copy's name was taken; a repeated split is now numbered.

Not done
--------

* The root's fan levels could be built as an H of their own and the lanes
  started at the first fan level's outputs, which would take out part of the
  1.06 ns before the lanes. Not tried.
* The builder's ECO leaf split breaks a tap's balance where it copies a leaf
  driver to the far half of its sinks. The split copies were not padded.
