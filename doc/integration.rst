Skien-CSIAGG integration notes
==============================

``csi_agg`` is one hard block on sky130hd, about 2,900 x 2,070 um of core,
with eight SRAM macros inside. It sits between the D-PHY front end, the USB
device controller and the register bus. The behaviour at its ports is defined
in *Skien-CSIAGG interface*, and its construction in *Skien-CSIAGG
specification*. These notes give what you need to place it in the chip.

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
       order, lane 0 at the north end. ``clk_rx`` and ``rst_rx_n`` between
       receivers 1 and 2.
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
     - ``clk_core``, each in ``shift``
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``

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
delay from the pin is at most 3.5 ns at the slow corner, and the controller
is built to the same figure.

In ``shift`` mode, drive all three clock ports with the 20 MHz test clock.

Resets
------

The three resets may be asserted and released in any order, and each may be
asserted alone. Each must stay low for the minimum length given in the
interface, Resets. The synchronizers are inside the block, so you can drive
the reset pins straight from the chip's reset controller.

``rst_core_n`` is also the link reset of the USB controller. Drive both from
the same net, so that a payload cut by a core reset is discarded at both ends.
After a core reset every stream is disabled and every quota is 0, so software
must program the streams again before any line is stored.

After ``rst_rx_n`` is released, the front end must not start a lane burst for
three ``clk_rx`` cycles.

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
controller as independent chains.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Domain
     - Shift clock port
   * - 0
     - register port
     - ``clk_reg``
   * - 1 to 4
     - receive
     - ``clk_rx``
   * - 5 to 15
     - core
     - ``clk_core``

This is the planned split. The flop counts of the first synthesis may move
chains between domains, and the hand-off netlist fixes it. Hold ``scan_mode`` high for the whole test, so that the
reset synchronizers pass the reset pins straight through and the macros stay
deselected. ``scan_en`` selects shift and opens every clock gate. Hold both
low in functional operation. The scan enable has its own buffer tree inside
the block and is timed at 20 MHz.

Power
-----

The supply nets are ``vccd1`` and ``vssd1``, one domain at 1.8 V. The
block's pins for them are its met5 straps, 3.2 um wide, which run east to
west across the whole block at 180 um per net. Connect the chip's grid to
those straps. The block routes signals on met1 to met4 and uses met4 for its
own straps, so the chip must route nothing over the block below met5. On
met5 the chip may use everything except the block's straps and their
spacing.

The block's static drop is held within 3% of the supply with 5 mW in each
macro, measured from its met5 straps. The chip's own drop up to those straps
comes on top, so the chip's budget must leave the block its 3%.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The final layout with the macros merged
   * - LEF
     - Abstract with pins, supply straps and obstructions on met1 to met4
   * - Liberty
     - One timing view per corner (``ss_100C_1v60``, ``tt_025C_1v80``,
       ``ff_n40C_1v95``), each written in a session of its own
   * - Netlist
     - The routed Verilog netlist, with and without supply pins
   * - SPEF
     - Extracted parasitics for the max, nominal and min RC corners
   * - SDC
     - The constraints of modes ``func`` and ``shift``

``make handoff`` builds every view from a clean checkout and writes them to
``build/handoff/``. The macros have only a typical timing view. No macro arc
reaches a port, so the block's Liberty views do not depend on it, but the
internal slack at the slow and fast corners rests on that model and is an
estimate.

Not yet signed off
------------------

This section lists what is still open at hand-off.
