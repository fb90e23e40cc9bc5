Run 22: clock gate copies and a tree of inverters
=================================================

Release 1.0's core clock tree reached 4.513 ns of insertion at
ss_100C_1v60 against the specification's 3.5 ns (skew 0.304 ns). This run
works out the floor of a buffered tree on the placement, changes the
placement and the tree builder's settings from the paths of the latest
sinks, and carries the result through routing. Every layout figure is from
``make gds route-picture`` at four threads in ``build/pnr`` at commit
030251d, and every tree figure is the project's clock check after the tree
stage.

Floor
-----

``make clock-floor`` times, at the slow corner, a buffered clock wire on the
clock layers, a clock gate and a leaf, and adds the wire from the clock pin
to every sink at the best cost per millimetre:

.. code-block:: text

   6_detail: clk_core insertion floor 2.354 ns at slow (sky130_fd_sc_hd__ss_100C_1v60), within the 3.50 ns limit, over 7536 sinks
     wire along x  0.4278 ns/mm, sky130_fd_sc_hd__clkinv_16 every 650 um (0.2781 ns a stage, slew 0.209 ns)
     wire along y  0.3817 ns/mm, sky130_fd_sc_hd__clkinv_16 every 750 um (0.2863 ns a stage, slew 0.215 ns)
     root          0.4548 ns, sky130_fd_sc_hd__clkbuf_16
     gate          0.4384 ns, sky130_fd_sc_hd__sdlclkp_4 CLK to GCLK driving the leaf's buffer
     leaf          0.2719 ns, sky130_fd_sc_hd__clkinv_16 driving 20 flops over a 120 um square

The sinks that set the floor are the register port's ``read_hold`` and the
register file's ``quantum`` and ``rdata`` registers, all gated, about 3 mm
from the clock pin at the north-west (850 um west and 2,150 um north of it).
By unit the floor runs from 2.354 ns (``u_reg_if``) and 2.351 ns
(``u_reg_file``) through 2.195 ns (``u_rx0``) to 2.109 ns
(``u_packetizer``). The floor is 1.15 ns under the target, so the placement
of the farthest sinks is not what misses it. The probes also gave the cost
of each clock cell: clkbuf_16 0.73 to 0.80 ns/mm, clkinv_8 0.60 to 0.67 and
clkinv_4 over 1.0, against clkinv_16's 0.38 to 0.43.

Paths before
------------

In release 1.0's tree the trunk reaches the north edge at 1.73 ns, and
``u_reg_file.u_rdata_gate``'s 32 registers, spread over 1,145 um of it, need
four levels below the gate (3.22 to 4.51 ns). Ten gates of the register
file and register port are like it, and the builder pads every other branch
to them with stacked buffers (run 17). Its path depth was 13 to 17 cells,
and its buffer stages took 0.3 to 0.53 ns each.

Changes
-------

* Clock gate copies. After global placement, each gate of ``clk_core``
  whose registers span more than 150 um is copied once for each cluster of
  at most 24 of its registers within 150 um, with the original's ``CLK``,
  ``GATE`` and ``SCE`` nets, and each copy stands at its cluster's centre:
  23 of 89 gates became 119 gates (96 copies). ``u_rdata_gate`` became 14,
  ``u_capture_gate`` 10, and each stream's configuration gate 4 to 6.
* Cells of the tree. The builder takes only clkinv_8 and clkinv_16 below the
  clkbuf_16 root, from the floor's costs per millimetre.
* Leaves. Each leaf drives up to 30 sinks within 150 um, which a clkinv_16
  holds within the clock pin slew, in place of the builder's own smaller
  leaves.
* Register port pins in one band of 250 um above the centre channel.
* No read parents. ``clk1`` and the read registers are ordinary sinks, and
  the clock check holds their skew within the limits that the half-period
  read path leaves (2.3 ns ahead, 6.5 ns behind, in the specification's SRAM
  read path).

Trials
------

``make clock-trials-flow`` places each trial again from the power grid with
the flow's own stages and settings, and builds the tree with
``flow/cts.tcl``. All six share the register band and the tree without
read parents.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 10 14

   * - Trial
     - Change from the flow
     - Insertion (ns)
     - Skew (ns)
     - Path depth (cells)
   * - ``flow``
     - none: copies, inverters, leaves of 30 within 150 um
     - 3.722
     - 0.355
     - 10 to 19
   * - ``no_copies``
     - no gate copies
     - 4.684
     - 0.362
     - 14 to 22
   * - ``builder_leaves``
     - the builder's own leaves
     - 4.588
     - 0.373
     - 10 to 16
   * - ``old_cells``
     - release 1.0's cells (clkinv_4 to clkinv_16 and clkbuf_16)
     - 4.963
     - 0.280
     -
   * - ``old_builder``
     - both of the above
     - 4.637
     - 0.303
     - 11 to 15
   * - ``tap_grid``
     - a top built by hand: a trunk of clkinv_16 from the pin to the core's
       centre and an H-tree to the centres of 4 x 4 regions, with the
       builder below each tap and behind each gate
     - 5.066
     - 2.576
     -

The hand-built top reached its 16 taps at about 2.45 ns (seven
stages of 0.25 to 0.35 ns, the taps moved out of the macros to their edges),
and the builder then added its own root buffer and four levels below each
tap and a separate tree behind each gate, which it does not balance against
the tap's tree: the sinks spread from 2.490 to 5.066 ns, and the stage
missed its 0.5 ns margin by 0.12 ns. Each change gains only with the others: the copies alone (``old_builder``)
gave back 4.637 ns, and the inverters with the builder's own leaves 4.588 ns.
Trials made on uncommitted variants of the same scripts, which the
repository can't rebuild, also missed and were dropped: every core gate
upsized to sdlclkp_4 (4.239 to 5.019 ns over four settings), gates copied to
clusters of 8 within 60 um and left to drive their registers without a tree
below them (4.199 and 4.499 ns, register pins at 0.232 ns of slew), a copy
span of 80 um (4.087 ns, no gate with more than one level below it), leaves
of 20 or 40 sinks (4.225 and 4.252 ns) and of 24 or 64 (the builder stopped
with CTS-0900), and a slew aim of 0.2 ns (4.148 and 5.135 ns). The builder's
result moves by up to 0.5 ns with small changes of the placement, so a
single trial says little about a setting on its own.

Paths after
-----------

The gates now have at most three levels below them, most none or one:

.. code-block:: text

   7_cts: clk_core insertion 3.722 ns, earliest 3.367 ns, skew 0.355 ns over 7536 sinks at slow
   7_cts: 185 clk_core clock gates, 66 / 97 / 21 / 1 with 0 / 1 / 2 / 3+ tree levels below

The latest sink, ``u_reg_file.g_stream[0].maxpayload[7]`` at (1516, 1405),
lies near the core's centre, and its path runs 550 um west and back before
it turns to it:

.. code-block:: text

   clkbuf_0_clk_core (clkbuf_16)            (1566,   20)  0.502
   clkbuf_2_0_0_clk_core (clkinv_16)        (1486,  676)  1.079
   clkbuf_4_0_0_clk_core (clkinv_16)        (1009, 1568)  1.759
   clkbuf_6_1_0_clk_core (clkinv_16)        (1563, 1506)  2.311
   clkbuf_leaf_6_clk_core (clkinv_16)       (1541, 1416)  2.968
   u_reg_file.g_stream[0].u_maxpayload_gate.u_icg (sdlclkp_1)  3.387
   clkbuf_0__000610_ (clkbuf_16)            (1533, 1429)  3.719

Two parts of it stand over the floor. The builder's top levels take detours
like this one (about 0.55 ns here), and a gated sink takes the gate and a
buffer below it (0.75 ns) where a free sink takes one leaf (about 0.3 ns),
since the builder roots every net behind a gate with a buffer and sizes the
gate down to sdlclkp_1. The 22 gates that keep two or more levels below
them spread their registers over 87 to 150 um.

The other clocks came out at 2.363 ns (``clk_rx``, skew 0.094 ns) and
2.012 ns (``clk_reg``, skew 0.019 ns), against 2.409 and 2.066 ns before. The
crossings' constraints bound each crossing with ``-ignore_clock_latency``,
so they do not depend on the trees. Every macro's read registers clock
within 0.035 ns ahead of and 0.129 ns behind its ``clk1``.

Global route
------------

With this tree, global route left no overflow, but the load and hold repair
on its estimate (155 buffers, 87 resized cells and 17 hold buffers) pushed
the east column's middle read channel to 91 gcells of overflow after the
incremental routes, and a full second route to 179 (159 with 200 rounds in
place of 50). A build without the clock nets' non-default rule gave 142 and
1. Global route now repairs only antennas, and the ECO repairs load, slew
and hold on the extracted routes as it already repaired setup. The layout
then routed with no overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (run 19)
     - Run 22
   * - Placement: setup WNS (ns)
     - +1.249
     - +1.262
   * - Clock tree: insertion / skew at ss (ns)
     - 4.513 / 0.304
     - 3.722 / 0.355
   * - Clock tree: setup / hold WNS (ns)
     - +0.931 / +0.105
     - +0.967 / +0.102
   * - Global route overflow before / after repair (gcells)
     - 0 / 0
     - 0 / 0
   * - Detailed route: setup / hold WNS, OpenRCX (ns)
     - +0.019 / +0.042
     - -0.076 / +0.027
   * - ECO, three rounds: setup / hold WNS, OpenRCX (ns)
     - +0.113 / +0.115
     - +0.298 / +0.123
   * - Clock cells of the core tree
     - 690
     - 1,536

The ECO took 1,679 s, its first route reaching no violations in one call
now that it runs without a wall-clock limit. Detailed routing took 227 s.

Sign-off on this layout
-----------------------

``make signoff`` on the first build of this layout (commit c5e373f, the same
tree) ran every check. DRC (2,081 s) and LVS passed on the GDS with the
block's pins drawn in metal, and slack, electrical, corners and clocks
passed (setup +0.301 ns, hold +0.125 ns by the sign-off's extraction). Eight
checks stopped on the routed netlist itself:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 35 s
           error run: yosys exited with 1: .../layout/final.v:272560: ERROR: Cannot add cell
           `\u_reg_file.g_rx[0].u_uncorrectable.u_gate.u_icg_copy_1' because a signal with the same name was already created

Each clock gate copy and its output net had the same name. The net now takes
the copy's name with ``_clock`` added (commit 030251d), and the layout was
built again with the same tree and the same figures. ``signoff run --only
rtl,structure,equiv,crossings,parasitics,gatesim,power,ir`` then passed all
eight on it (power 131.54 mW at the workload, against 125.43 mW in release
1.0, from the larger clock tree). The whole sign-off of that commit is
run 23.

Not done
--------

* The register port's logic and the register file's read registers were not
  placed beside the pin band, and the core sides of the crossings were not
  placed toward the macros by regions. The floor shows that the farthest
  sinks, which these are, leave 1.15 ns under the target, and each
  placement change moves the builder's tree by up to 0.5 ns either way.
* The top built by hand (``tap_grid``) was judged at the tree stage only.
  A tree that balances the gated branches across hand-built taps would need
  the builder to take the taps' latencies, which it does not do for listed
  nets.

.. image:: ../doc/images/csi_agg_clock.png

The picture shows the clock nets of the final layout.
