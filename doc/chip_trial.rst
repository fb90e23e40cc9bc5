Skien-CSIAGG chip trial
=======================

The chip trial is a top, ``chip_trial``, that holds ``csi_agg`` as a hardened
block and puts around it what the chip would: stand-ins for the D-PHY front
end, the USB device controller and the register bus on the edges where the
block has their pins, and a bundle of the chip's own nets that crosses the
block on met5. It is a trial of the hand-off to the chip, not a product. You
use it to see that the block's views, testbench and sign-off carry over to the
level above, and none of its stand-ins is meant for the chip itself.

Structure
---------

The block is instantiated as ``u_csi_agg`` with no parameter override. Each
stand-in is a register on the edge of the block's pins that it serves.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 10 10

   * - Stand-in
     - Register
     - Clock
     - Side
     - Width
   * - USB controller input stage
     - ``usb_valid``, ``usb_data``, ``usb_keep``, ``usb_ep``, ``usb_last``
     - ``clk_core``
     - East
     - 42
   * - USB start of frame
     - ``link_sof``
     - ``clk_core``
     - East
     - 1
   * - Register bus request
     - ``bus_req``, ``bus_we``, ``bus_addr``, ``bus_wdata``
     - ``clk_reg``
     - North
     - 42
   * - Chip bus, west end
     - ``bus_west``
     - ``clk_rx``
     - West
     - 16
   * - Chip bus, east end
     - ``chip_bus_out``
     - ``clk_rx``
     - East
     - 16

The USB stage holds one word. The block's ``usb_ready`` is high while the
stage is empty or the link takes its word, so the link still moves one word
in every ``clk_core`` cycle. The USB stage, ``link_sof`` and ``bus_req`` are
reset through two instances of the block's reset synchronizer, one on
``rst_core_n`` and one on ``rst_reg_n``. The other registers have no reset.
The chip bus in particular keeps running through every reset of the block,
since its nets belong to the chip. It runs on ``clk_rx``, so that the camera
clock has registers of the chip's own, which the tree balances against the
block's registers and the lane budgets count from.

The trial bounds ``rst_core_n``, ``rst_rx_n`` and ``rst_reg_n`` to one period
of their own clock up to the clocked checks that they reach, with the clock
latency counted, as *Skien-CSIAGG integration notes*, Resets, asks of a
chip, so timing through the block's models and flat timing agree on them.

Two paths have no register, because the block's testbench can't pass with
one:

- The lanes go straight to the block. The testbench allows 23 ``clk_core``
  cycles from the end of a line on the lanes to the first USB word of that
  line. The block alone takes up to 22, and 21 for every line except one of
  one payload byte whose lane 2R+1 starts after lane 2R. The USB stage takes
  one more, so that line takes the whole bound (run 49). A front end
  register adds a ``clk_rx`` cycle, which is one or two ``clk_core`` cycles,
  and the first word then comes up to 25 cycles after the line.
- ``reg_ack`` and ``reg_rdata`` come straight back from the block, whose
  own flops drive them. A register there raises ``reg_ack`` one ``clk_reg``
  cycle later and drops it two cycles later. In the resets run one register
  reset then starts on a ``clk_reg`` edge at which ``reg_ack`` is still high,
  and the testbench samples ``reg_ack`` on that edge before the reset has
  cleared it.

Ports
-----

The ports keep the block's names and edges, and add the chip bus.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 10 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Connects to
   * - ``clk_rx``, ``rst_rx_n``
     - in
     - 1
     -
     - West
     - Block
   * - ``lane_data``
     - in
     - 128
     - ``clk_rx``
     - West
     - Block
   * - ``lane_valid``
     - in
     - 8
     - ``clk_rx``
     - West
     - Block
   * - ``usb_data``, ``usb_keep``, ``usb_ep``, ``usb_last``, ``usb_valid``
     - out
     - 32, 4, 4, 1, 1
     - ``clk_core``
     - East
     - USB stage
   * - ``usb_ready``
     - in
     - 1
     - ``clk_core``
     - East
     - USB stage, then block
   * - ``usb_sof``
     - in
     - 1
     - ``clk_core``
     - East
     - ``link_sof``
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 1
     -
     - North
     - Block and stand-ins
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``clk_reg``
     - North
     - Register bus request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
     - North
     - Block
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - South
     - Block and stand-ins
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 16
     -
     - South
     - Block, and ``scan_mode`` to the local synchronizers
   * - ``scan_out``
     - out
     - 16
     -
     - South
     - Block
   * - ``chip_bus_in``
     - in
     - 16
     - ``clk_rx``
     - West
     - ``bus_west``
   * - ``chip_bus_out``
     - out
     - 16
     - ``clk_rx``
     - East
     - East register

Testbench
---------

The trial runs the block's own testbench through the top, and adds cases of
its own. The testbench ``chip_trial_tb`` is generated from the block's by
``trial/tb/generate_chip_trial_tb.py``. It differs from it in its module name,
in the module of ``dut``, in the chip bus ports, which it declares and
connects, in a first line that marks it as generated, and in its run
selection. It includes the block's runs from ``tb/`` and the trial's cases from
``trial/tb/chip_trial_cases.svh``, and it runs the block's run of the name
given by ``+test`` and then the trial's cases for that run. To check that the
committed copy matches its generator, run ``make trial-bench``. After a change
of the block's testbench, write the copy again with ``make
trial-bench-update``. To run the twelve runs in the simulator, run ``make
sim-trial``.

The testbench drives the top's ports as it drives the block's, with the same
twelve runs. Each stand-in adds the latency below, and every check of the
block's testbench holds with it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Added latency
   * - Lanes
     - None
   * - USB words
     - One ``clk_core`` cycle from the block to the link. ``usb_ready`` reaches
       the block in the same cycle.
   * - ``usb_sof``
     - One ``clk_core`` cycle
   * - Register request
     - One ``clk_reg`` cycle on each edge of ``reg_req``, and on its address
       and data
   * - Register acknowledge and read data
     - None
   * - Chip bus
     - Two ``clk_rx`` cycles

Trial cases
~~~~~~~~~~~

The design file allows the block's twelve runs and no others, so each case of
the trial follows a block run in the same simulation. The cases drive and
check the top's ports only, so they run on the netlist as well. They are kept
short, because sign-off repeats every run for each mutant and at gate level,
and together they add about 2 s to the 23 s of the twelve runs in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Check
   * - Every run
     - A random word on ``chip_bus_in`` after every rising edge of
       ``clk_rx``, from the start to the end of the run
     - The word is on ``chip_bus_out`` after the second edge that follows and
       holds until the next edge, through every reset of the run. At least
       100 words are checked.
   * - ``errors``
     - One line on each receiver in turn, while all eight streams name that
       receiver, the line's VC and its DT but are disabled
     - The line counts in ``RX_UNMATCHED`` and on no stream, and the link
       stays idle
   * - ``errors``
     - A long packet of 4,096 to 4,108 bytes on every receiver, on a VC that
       no stream takes
     - Each packet counts in ``RX_PACKETS`` and ``RX_UNMATCHED`` and not in
       ``RX_CRC``
   * - ``backpressure``
     - Lines on streams 0 and 4, the run's streams disabled, with quanta of
       256 and 768 bytes and payloads of 1,032 bytes, and with ``usb_ready``
       high half the time
     - Stream 4 sends three times the bytes of stream 0 to within four
       maximum payloads
   * - ``resets``
     - With ``scan_mode`` high, a read of ``ID`` raised as ``rst_core_n``
       rises after a core reset
     - The read is acknowledged after as many ``clk_reg`` edges as a read
       raised outside reset at the same phase of the three clocks
   * - ``resets``
     - A receive reset and one short packet on every receiver, then, with
       ``scan_mode`` high, a core reset while ``clk_core`` stands low
     - When the clock runs again, every register but ``STC`` reads its reset
       value, the pool is whole and every stream is idle, and lines on every
       receiver arrive

The block's runs leave these cases out. None of them sends a packet that only
a disabled stream matches or a packet whose word count has bit 12 set, and
they share the link only between streams one, three and five apart. The case
in ``backpressure`` runs the block's own check of small quanta on a pair four
apart. The word check of the chip bus repeats that of ``chip_bus_tb`` below,
so it now counts at a release as well.

The two cases in scan mode rest on *Skien-CSIAGG interface*, Test mode. With
``scan_mode`` high the reset synchronizers pass the reset pins straight
through, so a reset clears its domain and releases it without a clock edge.
The register port therefore sees the end of a core reset at once and must not
delay a request raised with it. A core reset taken while ``clk_core`` stands
low must leave the core in its reset state, and no receive FIFO may hand on an
entry from before the reset. Both cases hold ``scan_en`` low and leave the
pool alone, since ``scan_mode`` deselects its macros. The comparison of
acknowledge times needs clocks whose phases repeat, as the testbench's periods
do every 200 ns. The case fails if no ``clk_reg`` edge at the reference phase
comes within 64 edges.

A second testbench, ``chip_bus_tb``, drives the same top with the clocks at
their periods of 12.5, 20 and 40 ns and the resets as the block needs them.
After every rising edge of ``clk_rx`` it drives a random word on
``chip_bus_in``, and it expects that word on ``chip_bus_out`` after the second
edge that follows. It also checks that ``chip_bus_out`` holds between edges.
The bus keeps running while ``rst_core_n``, ``rst_rx_n`` and ``rst_reg_n`` are
pulsed one at a time and then together, and the testbench checks every word
through those resets as well.

Two further checks cover the resets of the stand-ins:

- A read of the ID register is held through a register reset. Its
  acknowledge must come two ``clk_reg`` edges later than that of a read raised
  at the same phase of the three clocks outside reset, because ``bus_req``
  stays clear until the local synchronizer releases.
- ``usb_sof`` is pulsed on the ``clk_core`` edge just before a core reset. The
  reset clears ``link_sof``, so the SOF count must read zero after the
  release.

A run checks 496 words in 20 us of simulated time and ends with ``BENCH
PASS``. Sign-off runs it as an extra bench, so it counts towards coverage and
mutants but not at a release. The same holds for ``chip_block_tb``. Its
disabled stream and long packet are now covered on every receiver by the
trial's own cases, and its register access in scan mode by the read after a
core reset in scan mode.

Layout
------

.. image:: images/chip_trial.png
   :width: 640

The picture shows the trial's routed layout of run 35: the block in the
middle, the met5 straps of the chip's grid across the whole die on top of
the block's own, the chip bus crossing the block between two straps a little
below its middle, and the stand-ins and ports in the ring. The die is
3,204.36 x 2,344.64 um, with an 80 um ring round the block, which sits on a
grid of 0.92 um in x and 13.6 um in y. ``make trial-picture`` draws it from
the final DEF (``trial/flow/picture.tcl``, at 800 pixels for this copy).

Results
-------

The figures of each sign-off run of the trial are in the run records (runs
31, 32, 35 and 47), and what they mean for a chip is in *Skien-CSIAGG integration
notes*, Chip trial.
