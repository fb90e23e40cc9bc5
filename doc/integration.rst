Skien-CSIAGG integration notes
==============================

``csi_agg`` is one hard block on sky130hd with eight SRAM macros inside. Its
core is 3,024.04 x 2,159.68 um and its die 3,044.28 x 2,181.44 um
(6.641 mm2), frozen at RTL freeze. The block sits between the D-PHY front
end, the USB device controller and the register bus. The behaviour at its
ports is defined in *Skien-CSIAGG interface*, and its construction in
*Skien-CSIAGG specification*. These notes give what you need to place the
block in the chip, connect it and close the chip's timing around it. The
figures are from run 47, the build of release 1.8, unless another run is
named. It passed the sign-off command (``SIGNOFF PASS``, run 47). Release 1.8
keeps release 1.7's RTL, placement, pins and scan chains (run 46) and
balances the routed core clock again, and its abstract is byte for byte
release 1.7's. Release 1.7 was a new layout. It kept the outline, the grid,
the edge of every pin and the places of the west and south pins, but the
north and east pins moved, so a chip floorplanned round release 1.5 or 1.6
must take the new abstract. The
tools that build the block are listed in *Tools*, in the ``tools/`` folder.

Pins
----

Pins are on met3 on the west and east edges and on met2 on the north and
south edges. Coordinates are those of the pin centres in the die, from its
lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Pins
     - Order
   * - West
     - 138, met3
     - Eight bands of one eighth of the core height (269.96 um), lane 0 at the
       north. Each band holds ``lane_valid[L]`` and then ``lane_data[16L+15]``
       down to ``lane_data[16L]``, 2.72 um apart from north to south, from
       ``lane_valid[0]`` at y = 2,057.34 um to ``lane_data[112]`` at
       y = 124.10 um. ``clk_rx`` (y = 1,091.06 um) and ``rst_rx_n``
       (y = 1,080.18 um) lie between lanes 3 and 4, that is between
       receivers 1 and 2.
   * - East
     - 44, met3
     - ``usb_*``, in the pin placer's order between y = 1,188.98 and
       1,296.42 um, with ``usb_sof`` alone at y = 1,556.18 um (run 46).
   * - North
     - 77, met2
     - ``reg_*``, ``clk_reg`` and ``rst_reg_n``, in the pin placer's order
       within a band of 250 um above the centre channel, between
       x = 1,420.71 and 1,648.87 um. ``rst_reg_n`` is at x = 1,420.71 um and
       ``clk_reg`` at x = 1,421.63 um (run 46).
   * - South
     - 36, met2
     - From west to east: ``scan_in[N]`` with ``scan_out[N]`` 4.6 um east of
       it, for chains 0 to 7 from x = 141.91 um in steps of 184 um, then
       ``scan_mode`` (1,535.71), ``scan_en`` (1,544.91), ``clk_core``
       (1,554.11) and ``rst_core_n`` (1,563.31) below the centre channel,
       then chains 8 to 15 from x = 1,614.37 um in steps of 184 um.

The west and south pins are fixed by the floorplan script, and the north
pins by their band. The east pins keep their edge, but the pin placer sets
the place and order of the east and north pins in each layout. Release 1.7
moved both groups against release 1.6, so take their shapes from the
abstract LEF of the layout that you receive.

Every signal pin but ``clk_core``, ``clk_rx`` and ``clk_reg`` meets a
``buf_4`` just inside the core beside it, or a single cell within 20 um, so
each pin net inside the block stays near the 10 fF that the timing models
count as the pin's capacitance. Flat timing of the chip and timing through
the models then agree on the pin arcs (Chip trial).

Clocks
------

The three clocks are asynchronous to one another, and the block needs no
phase relation between them. In ``shift`` mode all three clock ports carry
the 20 MHz test clock.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 16 14 14

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Sinks
     - Insertion at ``ss_100C_1v60``
     - Earliest sink
     - Skew
   * - ``clk_core``
     - 12.5 ns
     - 50 ns
     - 7,493
     - 3.475 ns
     - 3.008 ns
     - 0.467 ns
   * - ``clk_rx``
     - 20 ns
     - 50 ns
     - 3,696
     - 2.209 ns
     - 1.947 ns
     - 0.262 ns
   * - ``clk_reg``
     - 40 ns
     - 50 ns
     - 83
     - 2.098 ns
     - 2.029 ns
     - 0.069 ns

The project's clock check measured these figures on the final routed layout
with its extracted parasitics (run 47), over all flip-flops and macro clock
pins, the 476 spare flops aside, whose clock pins are tied. The
specification limits the core clock to 3.5 ns of insertion and 0.6 ns of
skew at ``ss_100C_1v60``, and the routed tree of run 47 meets both. After
the clock tree stage, on placement parasitics, the same check read 3.449,
3.114 and 0.335 ns for ``clk_core``. The ECO balances the tree again on the
extracted routes, without which release 1.7 read 3.793, 2.927 and 0.866 ns
(run 46).

Core clock and the USB controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` is shared with the USB controller. The constraints of mode
``func`` time the link ports against the mean clock arrival at the block's
registers. Each direction leaves 5 ns of the 12.5 ns period outside the
block, with a minimum delay of 0 ns, and the block keeps 7.125 ns inside after
0.375 ns of setup uncertainty. The block's budget therefore holds no
allowance for a difference between its tree and the controller's, so the
whole difference falls on the controller's side of each path.

Let D be the controller's mean register clock arrival less the block's, both
measured from the common clock source. The controller's side must then meet
these conditions:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Setup
     - Hold
   * - Block to controller (``usb_data``, ``usb_keep``, ``usb_ep``,
       ``usb_last``, ``usb_valid``)
     - Wire and controller setup within 5 ns + D
     - Shortest wire at least D plus the controller's hold time
   * - Controller to block (``usb_ready``, ``usb_sof``)
     - Controller clock to output, logic and wire within 5 ns - D
     - Shortest clock to output, logic and wire at least -D

A controller clock that arrives later than the block's (D above 0) takes its
difference from the setup of the block's inputs and from the hold of its
outputs. An earlier one takes it from the setup of the outputs and the hold
of the inputs. Note that the hold side has no margin in the block's budget,
because the minimum delay outside is 0 ns.

The core clock's nets above the leaves (root, fan levels, lanes, hubs, taps
and their pads) route with the rule ``CLOCK_TREE_RULE``, twice the met4
spacing, and the leaves with the default rules. On the routed layout with
its extracted parasitics the project's clock check sees ``clk_core`` at the
registers and macro clock pins between 3.008 and 3.475 ns after its pin at
``ss_100C_1v60`` (run 47). The sign-off's timer, on the same extracted
routes, gives these mean register arrivals of ``clk_core``, the figures that
the port budgets count from:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Corner
     - Release 1.8 (run 47)
     - Release 1.7 (run 46)
     - Release 1.5 (run 39)
     - Release 1.4 (run 35)
     - Releases 1.3 and 1.2 (runs 29 and 26)
   * - ``ss_100C_1v60``
     - 3.064 ns
     - 3.069 ns
     - 2.866 ns
     - 2.858 ns
     - 2.909 ns
   * - ``tt_025C_1v80``
     - 1.758 ns
     - 1.761 ns
     - 1.645 ns
     - 1.646 ns
     - 1.677 ns
   * - ``ff_n40C_1v95``
     - 1.207 ns
     - 1.209 ns
     - 1.135 ns
     - 1.136 ns
     - 1.151 ns

Runs 47 and 46 give the mean over their 7,477 ``clk_core`` registers in the
sign-off's timing tables of mode ``func``. Read back from the hand-off
netlist with each corner's SPEF, over all 7,493 sinks and with the block's
5% derate on cells and nets, the late arrival is about 5% more: 3.217, 1.846
and 1.268 ns in run 47 (3.223, 1.849 and 1.270 ns in run 46, and 3.009,
1.728 and 1.192 ns in run 39).

If the chip feeds both clock roots with equal latency and the controller's
mean register arrival is 3.5 ns at ``ss_100C_1v60``, D is about +0.44 ns
against release 1.8. The controller's inputs from the block then have
5.44 ns for wire and setup, but the shortest path from the block's outputs
must take at least 0.44 ns plus the controller's hold time. The controller's
paths into ``usb_ready`` and ``usb_sof`` must arrive within 4.56 ns. Build
the controller's tree to the block's mean arrival at each corner as given
above, or delay the block's clock root at the chip by the difference, and
keep what remains of D within the controller's 5 ns. Note that the mean
arrival of releases 1.7 and 1.8 is about 0.2 ns later than release 1.5's at
``ss``, so a tree built to release 1.5's figures must be balanced again.

The lanes and the register port follow the same rule with their own
budgets. The specification gives the port budgets, the input drive and the
output load under Timing budgets.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The three resets may be asserted and released in any order,
and each may be asserted alone. You can drive the reset pins straight from
the chip's reset controller.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Reset
     - Domain
     - Minimum low time
     - Note
   * - ``rst_core_n``
     - ``clk_core``
     - 400 ns
     - Also the link reset of the USB controller. Drive both from the same
       net, so that a payload cut by a core reset is discarded at both ends.
   * - ``rst_rx_n``
     - ``clk_rx``
     - 400 ns
     - Lane input is ignored during the reset, and a burst that starts
       before the fourth ``clk_rx`` cycle after its release is dropped.
   * - ``rst_reg_n``
     - ``clk_reg``
     - 400 ns
     - A request in flight is abandoned.

The longest clearing inside the block takes 80 ns (a core reset seen by the
receivers), and four periods of the 20 MHz test clock take 200 ns, so
400 ns covers both. After a core reset all streams are disabled and all
quotas are 0, so software must program the streams again before any line is
stored. A register write that is in flight when the core reset arrives is
held and sent again after it. A burst that is still running when the receive
reset releases is dropped, and the receiver takes the next burst that starts
after both of its lanes have been low together. A lane that is stuck high
stops its receiver until both lanes of that receiver are low together.

Bound each reset pin to one period of its own clock, from the pin to the
clocked checks that it reaches, and cut its hold check. The release is
synchronized inside the block, so the raw pin has no hold relation to any
clock.

.. code-block:: tcl

   set_max_delay 12.5 -from [get_ports rst_core_n] -to [all_clocks]
   set_false_path -hold -from [get_ports rst_core_n]

Use 20 ns for ``rst_rx_n`` and 40 ns for ``rst_reg_n`` in functional
operation, and 50 ns for all three in shift mode. Keep the clock latency in
this bound. Each timing model's recovery arc from a reset pin to its clock
pin holds the block's own clock latency, so a bound with
``-ignore_clock_latency`` read 0.6 to 2.8 ns more slack through the models
than flat timing did (run 34). With the latency counted, the bound compares the
reset's arrival at the clear pins with the clock edge one period later as it
reaches those flops, through the models and in flat timing alike. End the
bound at the clocks, because while ``scan_mode`` is low, case analysis cuts
the reset's path through each synchronizer's scan bypass, and a bound from
the pin alone would end there in flat timing, where the models have no pin.
An input delay on a reset pin does not serve instead, since the sign-off
then takes the pin as a clocked port that needs a hold check and a port
budget. The chip trial bounds its resets this way, and its three reset pins
read the same slack through the models and in flat timing within 2 ps, in
both modes at every corner (run 35).

USB controller
--------------

The controller must keep these rules, which the block relies on:

- It holds ``usb_ready`` low only while its shared input buffer is full, and
  never to hold back one endpoint. Software stops a stream by disabling it.
- It takes a word at every rising edge of ``clk_core`` where ``usb_valid``
  and ``usb_ready`` are both high, and may drop ``usb_ready`` in any cycle.
- It treats a run of words up to ``usb_last`` as one payload. Payloads of
  different endpoints never interleave.
- It discards a payload cut by ``rst_core_n``.
- It gives ``usb_sof`` as a one-cycle pulse on ``clk_core``.
- Its clock tree meets the conditions of Core clock and the USB controller.

The block's maximum payload size is set per stream in ``STREAM_MAXPAYLOAD``
and includes the 12-byte header. Set it to the endpoint's transfer size.

Scan
----

The block has 16 scan chains, ``scan_in[N]`` to ``scan_out[N]``, each in one
clock domain, so no lockup latch is needed. Connect them to the chip's test
controller as independent chains, each shifted by the clock port of its
domain.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Chains
     - Domain
     - Shift clock port
     - Flops per chain
     - Flops in all
   * - 0 to 3
     - receive
     - ``clk_rx``
     - 739
     - 2,956
   * - 4
     - receive
     - ``clk_rx``
     - 740
     - 740
   * - 5, 8 and 11
     - core
     - ``clk_core``
     - 747
     - 2,241
   * - 6, 7, 9, 10 and 12 to 14
     - core
     - ``clk_core``
     - 748
     - 5,236
   * - 15
     - register port
     - ``clk_reg``
     - 83
     - 83

The chain lengths are those of the stitching of run 46, which orders the
flops by place, so a new layout can move a few flops between the chains of
one domain. The core domain holds 7,477 flops in release 1.7, against 7,520
in release 1.6. No chain holds more than 1,000 flops, and the 476 spare
flops are in none. The scan shift simulation of run 46 shifted a pattern
through all 16 chains of the routed netlist, through the clock gates' copies
and the pin buffers as well.

Hold ``scan_mode`` high for the whole test, so that the reset synchronizers
pass the reset pins straight through and the macros stay deselected.
``scan_en`` selects shift and opens all clock gates. Hold both low in
functional operation. Each scan port is timed on the clock of its chain with
40% of that clock's period outside the block, in both modes. ``scan_en`` is
buffered as a tree inside the block and is timed at 20 MHz.

Power
-----

The supply nets are ``VDD`` and ``VSS``, one domain at 1.8 V. The block's
supply pins are its met5 straps. Connect the chip's grid to them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 18 36

   * - Layer
     - Direction
     - Width
     - Pitch, same net
     - Use
   * - met5
     - east to west
     - 3.2 um
     - 180 um
     - Straps across the whole core, the block's supply pins
   * - met4
     - north to south
     - 1.6 um
     - 120 um
     - Straps in the strips and channels, joined to the macros' own met4
       rings through met5
   * - met1
     - east to west
     - 0.48 um
     - every row
     - Rails of the cell rows

The full-width met5 straps run from x = 10.12 to 3,034.16 um. Their centre
lines lie at y = 190.88 um and every 180 um up to 1,990.88 um for ``VDD``
(11 straps), and at y = 100.88 um and every 180 um up to 2,080.88 um for
``VSS`` (12 straps). Seven shorter straps of the same width run from
x = 669.32 to 2,470.92 um below, between and above the macro rows: ``VDD`` at
y = 45.90 and 2,133.50 um, and ``VSS`` at y = 52.70, 572.90, 1,076.10,
1,613.30 and 2,140.30 um. They are pins as well.

The block routes signals on met1 to met4 and obstructs those layers over its
whole area. It places nothing on met5 but the straps, and the abstract
obstructs met5 only on the 30 strap rectangles, which are also the supply
pins, so 96.0% of met5 over the block belongs to the chip. You may route over
the block on met5 between the straps, keeping clear of them by the met5
spacing rule, and join the chip's grid to them by a strap of the same net on
top of each one. The chip trial did both (see Chip trial below).

The 3% static drop of each rail is shared between the chip and the block
(*Skien-CSIAGG specification*, Power grid). Both levels are solved with the
power of the block's ``workload`` run at the typical corner, 129.9 mW in
run 47, and the drop is given as a percentage of 1.8 V. The block's share
is 0.5% at each rail, from its met5 pins to its cells, and your chip's share
is 2.5% from its supply to the block's pins. The two drops must also add up
to no more than 3% at each rail. The block measured 0.19% (3.40 mV) at
``VDD`` and 0.11% at ``VSS`` in run 47 with every strap fed along its pin,
as a strap of your grid on top of it feeds it. The chip trial of run 47,
whose die is fed only at its east and west edges and whose block drew
131.5 mW, reached 2.20% (39.6 mV) at ``VDD`` and 1.67% at ``VSS`` at the
block's pins, which makes the sums 2.39% and 1.78%. ``make ir-share`` checks
both shares and the sums from the two sign-off runs, and passed on run 47.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout into
``build/views/``. The target never rebuilds the layout, and it fails if an
input is missing or if any view is empty. ``make views-check`` reads each
view back. Run 47 wrote all 18 views of release 1.8 and read each back:
every model arc lies within 6.4 ps of the block's own timing, the setup
slack is exact (+1.275834 ns at ``ss_100C_1v60``, against the sign-off's
+1.275830 ns) and the hold slack within 2.7 ps (+0.126207 ns at
``ff_n40C_1v95``, against +0.123546 ns). The abstract of release 1.8 is byte
for byte release 1.7's. That of release 1.7 differs from release 1.6's in the
places of all 77 north pins and 41 of the 44 east pins, and the west and
south pins are where they were.

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - View
     - File
     - Corners
     - Rests on the SRAM's typical view
   * - GDS
     - ``csi_agg.gds``
     -
     - no
   * - Abstract LEF
     - ``csi_agg.lef``
     -
     - no
   * - Liberty, mode ``func``
     - ``csi_agg_<corner>.lib``
     - ``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``
     - The port arcs pass no macro. The internal timing behind every model,
       and the clock pins' minimum period and pulse width, rest on it, so
       treat them as estimates at ``ss`` and ``ff``
   * - Liberty, mode ``shift``
     - ``csi_agg_shift_<corner>.lib``
     - the same three
     - as the ``func`` models
   * - Liberty, both modes
     - ``csi_agg_modes_<corner>.lib``
     - the same three
     - as the ``func`` models
   * - Netlist without physical-only cells
     - ``csi_agg.v``
     -
     - no
   * - Netlist with physical-only cells and supplies
     - ``csi_agg.pg.v``
     -
     - no
   * - SPEF
     - ``csi_agg_<corner>.spef``
     - the same three, with max, nom and min RC
     - no
   * - SDC
     - ``csi_agg_func.sdc``, ``csi_agg_shift.sdc``
     - every corner
     - The macros' delays are derated by 10%, because the view is typical

The GDS is the flow's final GDS, the very file that sign-off's DRC and LVS
read, with the block's pin shapes also drawn in metal, since the routed wire
stops short of each pin's outer end. The abstract is
3,044.28 x 2,181.44 um, with met1 to met4 obstructed and, on met5, only the
30 supply straps, each obstructed and given as a ``VDD`` or ``VSS`` pin shape
so that the chip's grid can join them. Every signal pin carries its antenna
figures in LEF 5.8 form, which the chip's router and antenna check read: the
gate area of the cells that the pin's net reaches inside the block
(``ANTENNAGATEAREA``, on the layer where the block's wiring joins them, under
``ANTENNAMODEL OXIDE1``) on the 204 inputs, the diffusion area of the driver
(``ANTENNADIFFAREA``) on the 91 outputs, with the partial metal areas of
the block's own wiring. Since each input meets its pin buffer within a few
microns, no input net holds an antenna diode (27 did in release 1.4). The read-back finds each figure equal to the sum
over the layout's cells on the pin's net. The netlist without physical-only cells leaves out the fill,
tap and end cap cells and keeps the antenna diodes, which the SPEF connects.
It also holds the 238 spare-cell clusters (``spare_*``, 3,570 cells), whose
inputs are tied and outputs open, so they have no arc in the models and
draw only leakage.
Each corner's timing model is written in a session of its own, because with
several corners loaded the fast model takes the slow clock-to-output. That
session's timer takes two inputs of one gate that carry the same signal one
at a time, as OpenSTA does (run 30). The models of mode ``shift`` are written
from the shift constraints: scan mode held at 1, scan enable free and the
three clocks at 20 MHz. The merged models hold the arcs of both modes, each
under a ``when`` condition made of its mode's case analysis
(``!scan_en&!scan_mode`` for ``func``, ``scan_mode`` for ``shift``), so one
file per corner serves both modes. OpenSTA disables an arc whose condition
is false under case analysis, so hold ``scan_mode`` and ``scan_en`` by case
analysis at the chip's ports in each mode. The merged model's minimum period
and pulse width are mode ``func``'s, because the timer keeps one of each per
pin whatever its condition. The SDC files stand alone, with every value
resolved and the clocks propagated.

The models' setup and hold arcs hold the block's 5% derates, but their
clock-to-output arcs do not, so time them with the same 0.95 and 1.05 derate
on cell delays. Read back on release 1.8's views (run 47), the netlist with
the SPEF and the mode's SDC gave the sign-off's setup slack exactly and its
hold slack within 2.7 ps. The read-back compares every arc of all 295 signal pins (1,151 in
``func``, 1,171 in ``shift``) of each model and each merged model with the
block's own timing at all three corners. The largest difference was 5.0 ps
at ``ss``, 6.4 ps at ``tt`` and 2.1 ps at ``ff``, against the check's 20 ps
(run 47). The three clocks,
``scan_en`` and ``scan_mode`` have no arc in ``func``, and the clocks and
``scan_mode`` none in ``shift``.

The flow closes setup at ``ss_100C_1v60`` with max RC and hold at
``ff_n40C_1v95`` with min RC. The power figure of run 47 (129.9 mW, 75.5 mW
of it in the macros and 24.1 mW in the clock network) and the IR drop rest
on the assumed 5 mW a macro, and are estimates too.

Chip trial
----------

The chip trial (*Skien-CSIAGG chip trial*) is a top that takes the block by
its hand-off views alone and puts the chip's stand-ins, grid and nets round
it. It is a trial of the hand-off, not a product, and it showed the
following (runs 31, 32, 35, 39, 41 and 47). Run 47 built it on release
1.8's views, and its sign-off passed (``SIGNOFF PASS``, 29 checks), with the
trial's own testbench catching 28 of 30 drawn mutants. On release 1.7's views
it had failed the mutant check (25 of 30, run 46). Figures below name their
run.

* The abstract places: the block sits FIXED on a grid of 0.92 um in x and
  13.6 um in y from the die's origin, every port faces its block pin, and
  rows lie only in the ring round it.
* The chip's grid joins the block by a met5 strap of the same net on top of
  each of the block's 30 straps, from die edge to die edge, with met4 straps
  and met1 rails in the ring. The merged GDS passes DRC and LVS, and the
  chip's drop at the block's supply pins stays within its 2.5% share of
  each rail (2.22% and 1.69%, runs 39 and 41) with the die fed only at its east and
  west edges.
* Sixteen of the chip's own nets cross the block on met5 between its straps,
  3,044.3 um each, with no other layer over the block, and pass DRC, LVS and
  the antenna check.
* The tree builder reads the merged models' clock tree path arcs as the
  block's insertion and balances the chip's registers against the block's
  registers, within 0.36 ns at ss and 0.05 ns at ff. A tree that balances
  against the block's clock pins instead leaves the chip's registers about
  the block's insertion early, which the hold of every input pays.
* The block's testbench runs unchanged through the top. It bounds the first
  USB word at 23 ``clk_core`` cycles after a line. The block takes up to 22,
  and 21 for every line except one of one payload byte whose lane 2R+1
  starts after lane 2R (run 49), so a chip must not add a register on the
  lanes, and it samples ``reg_ack`` on the edge at which a register reset
  starts, so a chip must not register ``reg_ack`` either. A one-word USB
  stage with ready passed straight back fits, with no cycle to spare on that
  one-byte line.
* Sign-off times both modes at every corner through one merged model a
  corner, with ``scan_mode`` and ``scan_en`` held by case analysis at the
  ports. Give each clock at least one register of the chip's own: without
  one, the port budgets count from the clock edge, while the sign-off
  counts them from the block's registers.
* Flat timing (the trial's netlist linked with the block's netlist and SPEF,
  ``make trial-flat``) agrees with the models within 20 ps on every pin arc
  over both modes and three corners, within 4.4 ps at ss, 2.7 ps at tt and
  1.6 ps at ff (run 41; 3.9, 2.8 and 1.7 ps in run 39). Release 1.4, whose ``reg_wdata`` pins reached their
  logic over 61 fF nets, differed by 21.7 ps on two hold arcs. The reset
  pins agree with the bound that Resets gives. Flat timing needs the
  coupling that the block's SPEF writes on its port nodes grounded on each
  net's own node, because the timer drops it when it joins the two netlists
  (8.9 fF on one port net in run 34).

Open targets
------------

The sign-off command passed run 47 (``SIGNOFF PASS``, 29 checks), with
+1.276 ns of setup slack at ss and +0.124 ns of hold slack at ff. These of
the project's own items stay open:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - RC correlation
     - 64.3% (nom), 66.0% (max) and 67.2% (min) of the signal nets over
       100 um are within 10% of OpenRCX, against 90% (run 47). No per-layer
       RC reaches the target (at most 70.8%, 68.9% and 75.5% with constants
       chosen on the same layout, run 47), because a layer constant holds
       10% only over a narrow band of neighbour occupancy. The flow's ECO
       and final timing use OpenRCX itself, and *Skien-CSIAGG layer RC
       correlation* gives the details.
   * - Routed core clock within 50 ps of the tree stage
     - 3.475 ns of insertion and 0.467 ns of skew at ss against 3.449 and
       0.335 ns at the tree stage (run 47). The routed tree meets the 3.5
       and 0.6 ns limits of the specification, and the routed clock check
       passes, but the skew stands 132 ps above the tree stage's.
