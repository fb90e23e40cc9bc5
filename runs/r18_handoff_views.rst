Run 18: Hand-off views of the signed-off layout
===============================================

The hand-off views were written from run 16's final database, the layout that
passed the whole sign-off (``build/pnr/final.odb`` of 25 December, 22:50), and
each was read back once, with the ``flow/views.tcl``, ``tools/views.mk`` and
``scripts/views/`` of the commit that added this record. The router and
timer sessions ran on 4 threads, and the three extractions ran side by side on
one thread each.

.. code-block:: sh

   make views
   make views-check

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File in ``build/views/``
     - Contents
     - Rests on the SRAM's typical view
   * - ``csi_agg.gds``
     - The flow's merged GDS with the top cell's pin shapes also drawn
     - no
   * - ``csi_agg.lef``
     - Abstract of 3,044.28 x 2,181.44 um, 295 signal pins, met1 to met4
       obstructed, met5 only as the ``VDD`` and ``VSS`` straps
     - no
   * - ``csi_agg_<corner>.lib``
     - Timing model of mode ``func`` at ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``, one session each
     - the clock pins' period and pulse width, not the port arcs
   * - ``csi_agg.v``
     - Netlist without the physical-only cells, 64,207 instances
     - no
   * - ``csi_agg.pg.v``
     - Netlist with every cell and the supply connections, 554,637 instances
     - no
   * - ``csi_agg_<corner>.spef``
     - OpenRCX at max, nom and min RC for the same three corners
     - no
   * - ``csi_agg_func.sdc``, ``csi_agg_shift.sdc``
     - Standalone constraints of each mode with propagated clocks
     - the macros' 10% derate

The abstract keeps the met5 straps as pin shapes of ``VDD`` and ``VSS``, not
as obstruction. The chip's grid must connect to them, which an obstruction
would forbid, and its router already keeps every other net clear of a pin by
met5's spacing, so no short can arise. The block has no other met5 shape. The
macro grid's straps over and under the macro rows (x = 669.32 to 2,470.92 um)
are pins as well, 13 shapes of ``VDD`` and 17 of ``VSS`` in all.

``csi_agg.v`` leaves out the masters without a signal pin and keeps the 282
antenna diodes (``sky130_fd_sc_hd__diode_2``), because the SPEF names their
pins. It is the same file as the flow's ``final.v``.

.. list-table::
   :header-rows: 1

   * - Master left out
     - Instances
   * - ``sky130_fd_sc_hd__fill_1``, ``fill_2``, ``fill_4``, ``fill_8``
     - 60,823, 57,152, 19,749 and 294,184
   * - ``sky130_fd_sc_hd__tapvpwrvgnd_1``
     - 54,342
   * - ``sky130_fd_sc_hd__decap_3`` (end caps)
     - 4,180

The SPEF comes from ``flow/rcx.tcl`` on a DEF written from the database, which
is the same file as ``final.def``. All three files equal sign-off's parasitics
byte for byte apart from the date line, and the slow and fast ones equal the
flow's ``10_final.slow.spef`` and ``10_final.fast.spef``.

Each mode's constraints are read once, as sign-off reads them, with all three
corners and their SPEF loaded and the clock tree built, then written back.
The driving cells lose the slow library's name, so every corner takes its own
``buf_2``. The port budgets then count from one register per clock, chosen
over all three corners:

.. list-table::
   :header-rows: 1

   * - Clock
     - Register
     - From the mean at ss, tt, ff (ps)
   * - ``clk_rx``
     - ``u_rx2.u_fifo.g_entry[15].word[30]$_DFF_P_``
     - +2.2, +2.3, +2.9
   * - ``clk_reg``
     - ``u_reg_if.core_wdata[11]$_DFF_P_``
     - +6.4, -0.9, -3.8
   * - ``clk_core``
     - ``u_sched.quantum[1][6]$_DFF_PP0_``
     - -1.3, -1.5, +0.2

Sign-off picks the nearest register at each corner instead. At
``ff_n40C_1v95`` it took ``u_reg_if.core_wdata[3]`` for ``clk_reg``, 1.3 ps
from the mean on the other side, so the views' constraints read the
``reg_wdata`` hold 4.9 ps lower. The gap between the views' register and the
nearest one is about 5 ps at most at any corner, and the slack tolerance of
10 ps is twice that.

The models were written from the ``func`` constraints without any
``set_driving_cell``. Written with all drivers, without the clock ports'
drivers and without any, the ``ss_100C_1v60`` model came out byte for byte the
same, so this writer does not count a driver into the arcs. The lines are left
out all the same. The model's setup and hold arcs contain the block's 5% derates,
and its clock-to-output arcs do not. Timed without derates, the ``ss`` model's
outputs read 0.14 to 0.30 ns more slack than the block, and with the 0.95 and
1.05 derates applied at the top they agree within 12 ps. The writer warned that it
leaves out path exceptions with ``-through`` or ``-to``. Every port is timed
on one clock, so these touch only internal paths and the clock pins' period.
Without drivers the ``ff`` session read a worst hold of +0.03 ns, on
``scan_in[0]`` and ``reg_wdata[12]``, against +0.133 ns with ``buf_2``
driving every input. The models carry these hold arcs, so a chip that drives
the inputs with a faster edge sees the smaller margin.

The flow's GDS has the block's pins on the pin datatype only, and the routed
wires stop short of the outer end of every met2 and met3 pin (2.4 and
25.4 um2 of pin area without drawn metal). A chip wire that met a pin
there would be open. The views copy the 113 met2, 182 met3 and 30 met5 pin
shapes of the top cell onto the drawn layers, and nothing else changes.
Sign-off's DRC input of run 16 had the same pins drawn. The file is written
without time stamps, and a second ``make views`` gave the same checksum for
every view.

Read-back
---------

.. code-block:: text

   size 3044.28 x 2181.44 um, die of the layout 3044.280 x 2181.440 um
   west  138 pins on met3 (specification 138)
   east   44 pins on met3 (specification 44)
   north  77 pins on met2 (specification 77)
   south  36 pins on met2 (specification 36)
   VDD: 13 met5 straps in the layout, 13 met5 pin shapes in the abstract
   VSS: 17 met5 straps in the layout, 17 met5 pin shapes in the abstract
   lef: PASS
   met5: 262925.2 um2 drawn, 262925.2 um2 of supply pins
   gds: PASS
   worst setup 0.224004 ns, sign-off 0.224004 ns, difference +0.0 ps (tolerance 10 ps)
   worst hold 0.127843 ns, sign-off 0.132715 ns, difference -4.9 ps (tolerance 10 ps)
   slack: PASS

The abstract was read into an empty database by OpenROAD. Its pins were
judged against the specification's Pins section, parsed from the document:
edge, count and layer, the lane bands and their 2.72 um pitch, ``clk_rx`` and
``rst_rx_n`` between receivers 1 and 2, the core clock and test controls below
the center channel, and each ``scan_in`` beside its ``scan_out``. Its met5
pins were compared with the layout's straps and with the GDS's met5. The
netlist, SPEF and constraints were timed by OpenSTA in a session for each
mode and corner, and the worst slack over all six is compared with
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Sign-off setup / hold (ns)
   * - ``func``
     - ``ss_100C_1v60``
     - +0.224004
     - +0.577067
     - +0.224 / +0.577
   * - ``func``
     - ``tt_025C_1v80``
     - +4.404226
     - +0.253959
     - +4.404 / +0.254
   * - ``func``
     - ``ff_n40C_1v95``
     - +4.812348
     - +0.127843
     - +4.812 / +0.133
   * - ``shift``
     - ``ss_100C_1v60``
     - +19.218469
     - +0.577067
     - +19.217 / +0.577
   * - ``shift``
     - ``tt_025C_1v80``
     - +22.029234
     - +0.253959
     - +22.029 / +0.254
   * - ``shift``
     - ``ff_n40C_1v95``
     - +22.437348
     - +0.127843
     - +22.437 / +0.133

Each model was put in a wrapper and timed against the block at its corner
for twelve ports, setup and hold: ``reg_wdata[7]``, ``reg_addr[0]``,
``usb_ready``, ``lane_data[0]``, ``lane_valid[3]``, ``scan_in[5]``,
``usb_data[0]``, ``usb_valid``, ``reg_rdata[25]``, ``reg_ack``,
``scan_out[5]`` and ``scan_out[0]``. Both sides drop the reference register,
which the model can't see, and the drivers. The tolerance is 20 ps, less than
half the 0.05 ns hold uncertainty on every clock, so an error within it stays
covered at the top.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference
     - Where
   * - ``ss_100C_1v60``
     - 12.0 ps
     - ``scan_out[5]`` setup, the model pessimistic
   * - ``tt_025C_1v80``
     - 5.2 ps
     - ``scan_out[5]`` setup
   * - ``ff_n40C_1v95``
     - 2.6 ps
     - ``scan_out[0]`` hold and ``scan_out[5]`` setup

The inputs agree within 1.3 ps. The outputs on ``clk_core`` read 7 to 12 ps
less slack in the ``ss`` model than in the block. The same sessions found no
port path to, from or through any of the 984 macro pins at any corner.

Bad inputs
----------

Every check also ran on a bad input and failed on it:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Seen
   * - Abstract
     - ``lane_data[0]`` moved 5 um off the west edge
     - ``FAIL lane_data[0] touches edges []``
   * - Abstract
     - The first rewrite of ``flow/views.tcl`` lost the obstruction's
       ``END`` line
     - OpenROAD refused the file (``ODB-0292``), fixed before the runs above
   * - GDS
     - The flow's ``final.gds``, pins on the pin datatype only
     - ``FAIL 113 met2 pin shapes are not fully drawn``, and 182 of met3
   * - Constraints
     - ``constraints/func.sdc`` itself
     - ``FAIL constraints/func.sdc:23 holds a variable``
   * - Slack
     - ``clk_core`` at 12.0 ns in a copy of ``csi_agg_func.sdc``
     - ``FAIL worst setup -0.275996 ns is -500.0 ps from the sign-off's 0.224004 ns``
   * - Models
     - The ``tt_025C_1v80`` model against the block at ``ss_100C_1v60``
     - ``FAIL ... is for 25 C and 1.8 V``, and ``lane_data[0]`` setup -202.8 ps
   * - Macro paths
     - The port buffers (``sky130_fd_sc_hd__buf_4``) named as the macro
     - ``port paths pass the pins of sky130_fd_sc_hd__buf_4``

Time
----

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time
   * - Abstract, netlists and DEF
     - 1.6 s
   * - Extraction at ss, tt and ff, side by side
     - 38.9, 41.2 and 39.0 s
   * - Constraints of ``func`` and ``shift``
     - 16.8 and 15.6 s
   * - Models at ss, tt and ff
     - 4.6, 4.5 and 4.7 s
   * - GDS
     - 5.7 s
   * - ``make views`` in all
     - about 1.5 minutes
   * - Timing for the slack check, six sessions and the bad one
     - 19.4 to 23.1 s each
   * - Block port paths at each corner, and the bad one
     - 27.7 to 31.0 s each
   * - Model port paths at each corner
     - under 0.3 s each
   * - ``make views-check`` in all
     - 4.6 to 6.0 minutes

The SRAM's typical view
-----------------------

The macros have a Liberty view at 1.8 V and 25 C only, taken at every corner
with its own delays derated by 10%. The worst setup (+0.224 ns,
``u_pool_mgr.queue_count`` to ``u_pool_mgr.queue``) and the worst hold
(+0.128 ns, ``reg_wdata[7]``) pass no macro, and no port arc does. The paths
into and out of the macros are estimates at ``ss`` and ``ff``:

.. list-table::
   :header-rows: 1

   * - Path
     - ``ss_100C_1v60`` setup (ns)
     - ``ff_n40C_1v95`` hold (ns)
   * - From ``dout1`` to the read registers
     - +3.361
     - +6.640
   * - Into the macro pins
     - +6.983
     - +0.238 (``u_bank7`` ``csb1``)

The models' minimum period and pulse width of the clock pins come from the
internal paths and checks. Sign-off's tightest pulse-width check at
``tt_025C_1v80`` and ``ff_n40C_1v95`` lies on a macro's ``clk0``, so those
arcs rest on the typical view too. The macros' clock pin loads on the shared
tree are typical at every corner, and they reach the port arcs through the
clock latency. That share was not measured apart.

Before and after
----------------

The earlier ``build/views`` came from a layout of an older outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier build
     - This build
   * - Source
     - An earlier routed database, die 3,026.80 x 2,167.84 um
     - Run 16's database, die 3,044.28 x 2,181.44 um
   * - SPEF
     - The router's own extraction engine (``csi_agg_ss_100C_1v60.spef``
       139,415,675 bytes)
     - OpenRCX as the flow and sign-off run it (115,976,916 bytes)
   * - Constraints
     - The finish stage's ``final.sdc``, mode ``func`` only, with the slow
       library on every driving cell
     - One standalone file for each of ``func`` and ``shift``
   * - Netlists
     - Without physical-only cells only
     - Without and with them
   * - GDS pins
     - Pin datatype only
     - Also drawn

Not run and weaknesses
----------------------

* No DRC or LVS was run on ``csi_agg.gds`` or ``csi_agg.pg.v``. The netlist
  with every cell was only counted.
* The abstract was not tried in a chip placement or route, and the models
  were read only by OpenSTA.
* The models are of mode ``func``. ``shift`` has its constraints but no
  model.
* The constraints carry no comments on their exceptions. Their reasons stand
  in ``constraints/``.
* The port paths were compared for twelve ports, not all 295.
* The models' clock-to-output arcs need the chip's own 5% derate, and the
  ``ss`` model's ``clk_core`` outputs read up to 12 ps pessimistic.
* The Pins check reads the specification's wording. A rewording of that
  section stops the check rather than passing it.
