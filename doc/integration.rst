Skien-CSIAGG integration notes
==============================

``csi_agg`` is one hard block on sky130hd with eight SRAM macros inside. Its
core is 3,006.56 x 2,146.08 um and its die 3,026.80 x 2,167.84 um, sized from
the 44,849-cell netlist. The outline can still change until it is frozen at
RTL freeze. The block sits between the D-PHY front end, the USB device
controller and the register bus. The behaviour at its ports is defined in
*Skien-CSIAGG interface*, and its construction in *Skien-CSIAGG
specification*. These notes give what you need to place it in the chip. The
tools that build it are described in *Tools*, in the ``tools/`` folder.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - Interface
     - Edge
     - Clock
     - Ports
   * - Lanes
     - west
     - ``clk_rx``
     - ``lane_data[127:0]``, ``lane_valid[7:0]`` in the front end's lane
       order, lane 0 at the north end, each lane in its own band of one
       eighth of the edge. ``clk_rx`` and ``rst_rx_n`` at mid height,
       between receivers 1 and 2.
   * - USB link
     - east
     - ``clk_core``
     - ``usb_data[31:0]``, ``usb_keep[3:0]``, ``usb_ep[3:0]``,
       ``usb_last``, ``usb_valid``, ``usb_ready``, ``usb_sof``
   * - Register port
     - north
     - ``clk_reg``
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``clk_reg``, ``rst_reg_n``
   * - Core clock and test
     - south
     - ``clk_core``, each chain's clock
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode`` below the
       center of the block, ``scan_in[15:0]`` and ``scan_out[15:0]`` in
       pairs along the edge

Pins are on met3 on the west and east edges and on met2 on the north and
south edges. The port budgets, drive and load are given in the
specification, Timing budgets. The link outputs come straight from the link
output register.

Clocks
------

The three clocks are asynchronous to one another, and the block needs no
phase relation between them. ``clk_core`` is shared with the USB controller.
The link budgets count from the mean clock arrival at the registers on both
sides, so the chip must deliver ``clk_core`` to the block's pin and to the
controller's clock root with equal latency. Inside the block the insertion
delay from the pin is specified as at most 3.5 ns at the slow corner, and the
controller must be built to the same figure. The tree as built reaches
4.513 ns (see Open targets).

In ``shift`` mode, drive all three clock ports with the 20 MHz test clock.

Resets
------

The three resets may be asserted and released in any order, and each may be
asserted alone. Each must stay low for at least 400 ns. The synchronizers are
inside the block, so you can drive the reset pins straight from the chip's
reset controller.

``rst_core_n`` is also the link reset of the USB controller. Drive both from
the same net, so that a payload cut by a core reset is discarded at both ends.
After a core reset every stream is disabled and every quota is 0, so software
must program the streams again before any line is stored. A register write
that is in flight when the core reset arrives is held and sent again after
it, so it takes effect on the freshly reset registers even if it had already
run before the reset.

Keep ``lane_valid`` low while ``rst_rx_n`` is low and for three ``clk_rx``
cycles after it rises. A burst that is still running when the receive reset
releases can be taken as a new packet. A lane that is stuck high stops its
receiver until both lanes of that receiver are low together.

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

The block's maximum payload size is set per stream in ``STREAM_MAXPAYLOAD``
and includes the 12-byte header. Set it to the endpoint's transfer size.

Scan
----

The block has 16 scan chains, ``scan_in[N]`` to ``scan_out[N]``, each with at
most 1,000 flops and each in one clock domain. ``scan_out`` is tied low until
the chains are stitched in the layout. Connect the chains to the chip's test
controller as independent chains, each shifted by its own domain's clock.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Domain
     - Shift clock port
   * - 0 to 4
     - receive
     - ``clk_rx``
   * - 5 to 14
     - core
     - ``clk_core``
   * - 15
     - register port
     - ``clk_reg``

Each scan port is timed on its own chain's clock with 40% of that clock's
period outside the block, in functional and in shift mode. Hold
``scan_mode`` high for the whole test, so that the reset synchronizers pass
the reset pins straight through and the macros stay deselected. ``scan_en``
selects shift and opens every clock gate. Hold both low in functional
operation. The scan enable has its own buffer tree inside the block and is
timed at 20 MHz.

Power
-----

The supply nets are ``VDD`` and ``VSS``, one domain at 1.8 V. The block's
pins for them are its met5 straps, 3.2 um wide, which run east to west across
the whole block at 180 um per net. Connect the chip's grid to those straps.
The block routes signals on met1 to met4 and uses met4 for its own straps, so
the chip must route nothing over the block below met5. On met5 the chip may
use everything except the block's straps and their spacing.

The block's static drop is held within 3% of the supply (48 mV at 1.60 V),
with 5 mW in each macro, measured from its met5 straps. The chip's own drop up
to those straps comes on top, so the chip's budget must leave the block its
3%.

Hand-off views
--------------

You write the views with ``make views`` from the final layout. The target
reads the database as it stands and never rebuilds the layout. It fails if
an input is missing or if any view is empty, and writes them all to
``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - LEF (``csi_agg.lef``)
     - Abstract with pins and obstructions on met1 to met4. On met5 only the
       supply straps appear, as the ``VDD`` and ``VSS`` pins.
   * - Liberty (``csi_agg_<corner>.lib``)
     - One timing model for each of ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``, each written in a session of its own from an SDC
       without the slow library's driving cells
   * - SPEF (``csi_agg_<corner>.spef``)
     - Parasitics at each of the same three corners
   * - Netlist (``csi_agg.v``)
     - The routed Verilog netlist without fill, tap and end cap cells
   * - SDC (``csi_agg.sdc``)
     - The constraints of modes ``func`` and ``shift``
   * - GDS (``csi_agg.gds``)
     - The final layout with the cells and macros merged

Timing is closed at two corners, slow (``ss_100C_1v60`` with max RC) for
setup and fast (``ff_n40C_1v95`` with min RC) for hold. The macros have only a
typical timing view. No macro arc reaches a port, so the block's port timing
does not depend on it, but the internal slack at both corners rests on that
model and is an estimate.

Open targets
------------

The whole sign-off of run 16 passed every check of the sign-off command on
the layout of the frozen RTL (``SIGNOFF PASS``): DRC, LVS, routing, antenna,
grid, IR drop, timing in both modes at every corner, electrical limits,
crossings, equivalence, gate-level simulation, the RTL comparison, bench,
coverage and mutants. Two of the project's own targets stay open:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - Clock insertion
     - 4.513 ns at ``ss_100C_1v60`` against 3.5 ns, with 0.304 ns of skew.
       Twelve trees on the same placement ranged from 3.942 to 7.2 ns
       (run 11), because the read parents and the configuration gates need
       two levels below them. Until it is met, build the controller's clock
       to the measured insertion.
   * - RC correlation
     - 62.7% (nom), 64.8% (max) and 65.7% (min) of nets over 100 um are
       within 10% of OpenRCX, against 90%. No per-layer RC reaches the
       target on this layout (at most 68.8, 67.6 and 73.5%, run 10),
       because a layer constant follows only a narrow band of neighbour
       occupancy. The flow's ECO and final timing use OpenRCX itself.

