Run 37: spare cells, pin buffers and the hubs
=============================================

Release 1.4's base layers held no spare cell, and its register port pins sat
on nets of up to 173 fF inside the block. Each trial below started from
release 1.4's stitched placement (``5_stitch.def`` ``38984ad8772306d1``,
first 16 hexadecimal digits of SHA-256), which a clean build repeats, and ran
at four threads in a build folder of its own under ``/var/cache``. Trials A
to E differ in the spare placement and the tree's hubs, in that order.

Spare placement
---------------

Trial A put one cluster in each 125 um square that held a placed cell
(224 clusters). The spare-cell report found three faults in it, and the
sign-off command's early run and its structure check found the first:

* Every spare flop's clock pin was left open (448 pins). The insertion tied
  only pins of signal use, and the LEF gives ``CLK`` the clock use.
  ``constrained`` failed with "448 register clock pins have no clock" and
  ``structure`` with 448 undriven pins.
* Ten cells stood outside their region on the detailed placement, because
  a cluster spreads over 30 um of row from a point that can lie at a
  region's edge.
* Cells that repair, the tree and the pin buffers add later lay up to 526 um
  from a spare, in squares that held no cell at placement (the east strip
  near the link pins, and the macros' tie cells, whose placement point lay
  inside a macro).

With the clock pins tied to the cluster's tie cell, the early run on trial B's
placement passed ``constrained`` (19 of 19) with no help from the
constraints. On the detailed
placement of trial A (open clocks as they were), ``equiv``, ``rtl`` and
``crossings`` passed with the spares in the netlist.

The clusters then went on a lattice over the whole core, every other point
of a square grid, and a point within 25 um of a region's edge moved inward:

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - Trial
     - Lattice
     - Clusters
     - Area share
     - Farthest logic cell, detailed placement
   * - B
     - 125 um, no hole filling
     - 222
     - 4.8%
     - 166.4 um (``nand2``), 24 cells over 150 um
   * - C
     - 125 um, holes filled to 125 um
     - 230
     - 5.0%
     - 150.2 um (``buf8``), one cell over
   * - D
     - 120 um, holes filled to 120 um
     - 238
     - 5.1%
     - 146.9 um (``buf8``), none over

The holes lie beside the macros and at the regions' edges, where the lattice
points moved. A margin of 25 um between the lattice and the 150 um reach
was too little for legalization, so the flow keeps 30 um (trial D).

The hubs
--------

Trials A to D moved the tree stage's core clock insertion from 3.212 ns
(release 1.4) to 3.327, 3.306 and 3.505 ns (A, C and D). In D the latest tap
(``clock_tap_98``, in the north band at x = 2,265 um) stood at 3.421 ns
against 3.175 ns in C, and the tree padded every other branch up to it
(453 leaf pads against 213). The plan had grouped the north-east taps into a
hub of more than four, which needs a local level in front of its taps, and
the lane's parity rule then added a segment, so those taps stood two
inverters deeper than in C. Hubs of up to 4 taps drive them directly with no
local level (``CLOCK_TREE_HUB_TAPS``), which gave 39 hubs instead of 32.

.. code-block:: text

   trial D  7_cts: clk_core insertion 3.505 ns, earliest 3.206 ns, skew 0.299 ns over 7536 sinks at slow
   trial E  clock_plan: 376 leaves, 326 gates, 106 taps, 39 hubs, 190 tree cells, pin to the farthest hub 2900 um
   trial E  clock tree: latest tap clock_tap_40 at 3.110 ns, 11 taps sped up
   trial E  7_cts: clk_core insertion 3.240 ns, earliest 2.900 ns, skew 0.341 ns over 7536 sinks at slow
   trial E  8_grt: global route overflow 0 / after repair 0

Trial E (D's spares, hubs of 4) routed with no overflow and no router
violation. The centre channel's map was not drawn for it. Its final layout
is the one that the clean checkout of run 38 repeats.

Pin buffers
-----------

The ECO's first round buffered 190 pins in trial A and 192 in trial E, and
left 100 whose single cell lay within 20 um. The largest pin net was
``rst_core_n`` at 10.62 fF in trial A. In trial E it was ``clk_reg`` at
8.63 fF, a clock pin on its root, and ``scan_en`` at 8.14 fF among the
signal pins, against ``reg_rdata[8]`` at 172.73 fF in release 1.4.

Trial E end to end
------------------

.. code-block:: text

   9_route: setup WNS -0.698 ns TNS -0.698 ns (slow), hold WNS 0.070 ns TNS 0.000 ns (fast)
   eco ports: 192 pins buffered, 100 already with one cell within 20.0 um
   9_eco after round 1: 91 slew and 38 load violations, 7 clock leaves over 0.22 ns, setup WNS -0.717 ns, hold WNS 0.139 ns
   9_eco after round 3: 0 slew and 0 load violations, 0 clock leaves over 0.22 ns, setup WNS 0.284 ns, hold WNS 0.139 ns
   10_final: setup WNS 0.284 ns TNS 0.000 ns (slow), hold WNS 0.139 ns TNS 0.000 ns (fast)
   final: 0 registers without a clock besides 476 spare flops
   final: clk_core insertion 3.207 ns, earliest 2.743 ns, skew 0.464 ns over 7536 sinks at slow
   spares: 0 faults, farthest logic cell 146.9 um (buf8), spare and hold cells 4.80% of the other cells

The route's one failing path ran from the core reset synchronizer through
the reset's fan-out buffers, and the ECO's rounds repaired it. Only the
flow's own timing was read for trials A to E. The sign-off command ran on
trial E's build as part of run 38.
