Run 17: Global route without overflow, and three more clock trees
==================================================================

Global route
------------

In run 16, global route left 7 gcells of overflow before repair and 1,028
after it, and the flow handed the overflow to detailed routing. Its timing
read -1.243 ns on the global routes and +0.067 ns once routed and extracted,
on the same netlist (``8_grt.odb`` against ``9_route.odb``). The worst path,
``u_pool_mgr.queue_count[2]`` to ``u_reader.fid[1]``, read -1.243 ns against
+0.151 ns.

The estimate is pessimistic because the global routes run longer than the
router's wires and lay their detours on met1 and met2, whose resistance per
micron is seven times that of met3 and met4. Net ``net23142`` runs 440 um from
an ``inv_8`` in the east column's middle read channel, (1962, 1095), to an
``xor2_1`` in the east strip, (2367, 1130). Global route took it west along the
channel on met1, up the centre channel and back east through the write channel
above ``u_bank6``, with about 1.2 mm of its guides on met1 and met2. The
router took 2.35 mm, all but 1 um on met3 and met4. The estimate gave the net
2,239 ohm and 539 fF, and OpenRCX at the max corner 696 ohm and 481 fF, so the
``xor2_1`` behind it read 1.41 ns against 0.71 ns.

Over every net of run 16 with at least 20 fF, the estimate against OpenRCX at
the max corner reads:

.. list-table::
   :header-rows: 1

   * - Extracted capacitance
     - Nets
     - Capacitance, median / 90th percentile
     - Resistance, median / 90th percentile
   * - 20 to 50 fF
     - 6,440
     - 1.27 / 1.66
     - 2.28 / 2.83
   * - 50 to 100 fF
     - 3,131
     - 1.08 / 1.38
     - 1.85 / 2.92
   * - 100 to 200 fF
     - 1,762
     - 1.03 / 1.32
     - 1.32 / 2.65
   * - 200 to 400 fF
     - 380
     - 1.04 / 1.23
     - 1.19 / 2.39
   * - over 400 fF
     - 39
     - 1.10 / 1.22
     - 1.04 / 3.52

Repair at global route acted on those false misses. On 465 failing endpoints
it removed 1,691 buffers, inserted 1,992 and resized 10,683 cells, mostly in
the crowded channels, and the incremental routes then overflowed 5,391 and
6,782 gcells before rerouting left 1,028. The 7 gcells before repair were a
matter of the capacity held back: the router reported all of them over the
5% taken from met1 and met2, with free tracks.

The flow now keeps every layer at full capacity, repairs only load, hold
and antennas at global route, and leaves setup to the ECO on the extracted
routes. It stops on any overflow. Where the incremental routes after the
repairs leave overflow, it routes every net again first; this layout did not
need it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Overflow before repair (gcells)
     - 7
     - 0
   * - Overflow after repair (gcells)
     - 1,028
     - 0
   * - Setup WNS at global route, estimate (ns)
     - -1.243
     - -1.526
   * - Buffers added at global route
     - 1,992 timing, 357 load, 80 hold
     - 247 load, 76 hold
   * - Setup / hold WNS after detailed route, OpenRCX (ns)
     - +0.067 / +0.042
     - +0.019 / +0.042
   * - Global route wall time
     - 68 s
     - 25 s
   * - Detailed route wall time
     - 256 s
     - 139 s
   * - Setup / hold WNS after the ECO, OpenRCX (ns)
     - +0.223 / +0.133
     - +0.128 / +0.123

The repair at global route had gained 48 ps after detailed routing for 2,000
buffers, and the ECO closes the routed design either way.

The layout was built by ``make gds route-picture`` at four threads on the
committed flow with this change, from the floorplan on. Detailed placement and
the clock tree are the same as run 16's (``6_detail.def`` sha256
452163aa...).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow (gcells)
     - Router violations
     - Area (um2)
     - Wall time
   * - Detailed placement
     - +1.249 / 0
     - +0.002
     -
     -
     - 3,013,067
     - 13 s
   * - Clock tree
     - +0.931 / 0
     - +0.105
     -
     -
     - 3,052,810
     - 34 s
   * - Global route (estimate)
     - -1.526 / -185.5
     - +0.101
     - 0 before repair, 0 after
     -
     - 3,056,102
     - 25 s
   * - Detailed route (OpenRCX)
     - +0.019 / 0
     - +0.042
     -
     - 0
     - 3,056,840
     - 139 s
   * - ECO, three rounds (OpenRCX)
     - +0.128 / 0
     - +0.123
     -
     - 0
     - 3,061,136
     - 1,138 s
   * - Final
     - +0.128 / 0
     - +0.123
     -
     - 0, antenna 0
     - 3,061,136
     - 59 s

The ECO's two repair rounds left 85 and 69 slew misses and 35 and 23 load
misses, and the sizing round left none. Setup after the ECO is 95 ps lower
than run 16's (+0.223 ns). The ECO repairs setup to a margin of 0.1 ns, and
run 16 had reached its margin before the ECO through the sizing at global
route.

Clock tree
----------

Run 11 varied the tree builder's settings on one placement. Three attempts of
other kinds were made here, each from the paths of the latest sinks, and each
judged by the project's clock check at the clock tree stage. They are trials
of ``make clock-trials`` (``gate_fences``, ``no_read_parents`` and
``drop_root``), at four threads.

The latest sinks of the stock tree are ``u_reg_file.rdata[*]``. Their path
from ``clk_core`` has 16 cells. The trunk reaches the north edge at 1.73 ns,
four stacked buffers pad the branch to 3.22 ns at the clock gate
``u_reg_file.u_rdata_gate``, and the gate's 32 registers, spread over
1,145 um of the north edge, need four levels below it (3.22 to 4.51 ns). Ten
gates of the register file and register port spread their registers over 400
to 1,200 um in the same way (``u_rdata_gate``, ``u_scratch_gate``,
``u_capture_gate``, the payload counters and the quanta), two to four levels
deep, and the builder balances the rest of the tree to them.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 10 14

   * - Trial
     - Change
     - Insertion (ns)
     - Skew (ns)
     - Result
   * - stock
     - the flow as committed
     - 4.513
     - 0.304
     - carried, open
   * - ``gate_fences``
     - placement: each clock gate of ``clk_core`` whose registers span over
       150 um (one leaf's reach at the clock pin slew limit) is fenced with
       them in a square beside their centroid at 30% density, and the block
       is placed again (23 gates)
     - 4.270
     - 0.208
     - global route overflows
   * - ``no_read_parents``
     - tree: no read parent buffers; ``clk1`` and the read registers are
       sinks that the builder clusters
     - 4.196
     - 0.263
     - not carried
   * - ``drop_root``
     - root: the root buffer above the first inverter is taken out, so that
       the port's driver feeds the trunk
     - 5.198
     - 0.304
     - worse

The fences removed the deep gated branches, and the latest sinks became the
receive FIFOs' head registers at 4.27 ns, behind a tree of the same depth.
Carried to global route (``CLOCK_GATE_FENCE_SPAN=150``), the fenced layout
routed without overflow before repair but kept 7 gcells after it, at the
mouth of the south strip beside ``u_bank4``, also after a full second route:
the fences pull registers of the east strip's logic into the centre channel,
and their wires cross the east column. The flow keeps the code with a span of
0, which fences nothing.

Without read parents the builder clustered ``clk1`` with its read registers
and the tree came out 0.32 ns shorter, but it keeps two levels for the read
side's 33 pins, and the gates stay the latest sinks. Taking out the root
buffer leaves the port's ``buf_2`` (as the constraints give it) driving the
trunk's first 520 um, and the slew of 1.09 ns at the first inverter costs
more than the buffer saved (0.82 ns at its input against 0.50 ns). The clock pin itself already stands at the centre
of the south edge, 23 um from the root buffer.

The floor is the builder's tree: 11 to 16 stages of 0.3 to 0.45 ns at
ss_100C_1v60, whose first levels run from the south edge to the centre of
the core (1.09 ns) before it branches, so that registers beside the clock pin
are also reached through the centre. Meeting 3.5 ns needs a tree with wider
fanout near its root and fewer levels, which the builder does not build, and
a trunk built by hand needs the gated branches balanced across its taps,
which the builder does not do for listed nets (run 11). Three attempts of
different kind have now missed, so the target stays open at 4.513 ns with
skew 0.304 ns.

.. image:: ../doc/images/csi_agg_clock.png

The picture shows the clock nets of the final layout: the trunk up the centre
channel, the branches into the strips and channels, and the leaves.

Not run
-------

* The fenced layout was not routed in detail, so its effect on setup after
  routing is unknown.
* The trials were judged on placement parasitics, as run 11's were.

Sign-off's electrical check
---------------------------

``signoff run --only timing,electrical,clocks`` on this layout passed slack
(45 of 45 items) and the corners, and failed electrical on two pins:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst _049681_/B 1.553 ns (at most 1.5), _049683_/B 1.551 ns (at most 1.5)

Both lie on ``net11``, from an ``inv_8`` in the centre channel to two
``nand2_1`` in the east strip, routed across the middle read channel with
413 fF of wire. The net carries ``scan_mode``, which both modes hold constant
by case analysis, so the flow's timer propagated no slew into it (0.99 ns at
the loads from the wire alone) and no repair saw it. The ECO now lifts the
case analysis on ``scan_mode`` and ``scan_en`` while it repairs load and slew
and while it counts violations, as the clock tree stage already did for
``scan_en``. The layout with that change is run 19's.
