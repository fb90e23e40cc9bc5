Run 31: the chip trial
======================

The chip trial is a second sign-off level, ``chip_trial``, that takes the
block by its hand-off views alone (abstract, GDS, timing models, and the RTL
as its model) and puts around it what the chip would: stand-in registers of
the USB controller and the register bus on the edges of their pins, the
chip's supply grid on met4 and met5 tied to the block's met5 straps, and a
chip bus of 16 nets that crosses the block on met5. It is a trial of the
hand-off, not a product. *Skien-CSIAGG chip trial* describes it. This record
gives what the trial showed while it was built, on release 1.2's views and
then release 1.3's. Run 32 gives the release build's figures.

Floorplan and grid
------------------

The die is 3,204.36 x 2,344.64 um, the block's with an 80 um ring on each
side: 10 um for the ports, about 60 um of rows and a 10 um halo. The block
sits FIXED at (80.04, 81.60) um, on a grid of 0.92 um in x (the site and the
met2 and met4 pitches) and 13.6 um in y (the row height and the met5
pitch), with no rows over it. Each of the 295 ports faces the block pin that
it serves, on the block's layer for that edge. The grid repeats each of the
block's 30 met5 straps from die edge to die edge with a strap of the same net
on top of it, adds a pair in the north and south rings, and joins met4
straps at a 40 um pitch and the met1 rails in the ring. The supply pins are
at both ends of every met5 strap, so the drop is judged with the die fed
from its east and west edges.

With release 1.3's abstract, which obstructs met5 on the block's straps, the
chip's straps lie on top of those obstructions. The router, DRC and LVS of
the merged GDS accepted it (the same net on both).

The chip bus runs at y = 882 to 923 um, in a gap between lane bands, from a
register at the west edge to one at the east edge. Each net is driven by an
``inv_16`` and received by another, and crosses the block's 3,044.3 um on
met5 alone (``check_bus``, 16 of 16 nets; a copy of the DEF with one net's
met5 moved to met4 fails it).

What the bench and sign-off changed
-----------------------------------

The first top registered every interface. The block's testbench, which the
trial runs through the top, failed 7 of its 12 runs with it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stand-in
     - Result and change
   * - Lane register (front end)
     - The bench allows 22 ``clk_core`` cycles from the end of a line on the
       lanes to its first USB word, and the block takes 21. A lane register
       costs one or two, and seven runs took 23 or 24. The lanes reach the
       block unregistered.
   * - ``reg_ack`` and ``reg_rdata`` return register
     - The resets run failed ``reg_ack 1 during register reset``: the
       longer transfer left ``reg_ack`` high on the ``clk_reg`` edge at which
       a register reset starts. Both return unregistered, since flops inside
       the block drive them.
   * - USB stage, ``usb_sof``, register request
     - Kept. The USB stage holds one word and passes ready straight back.

Sign-off then failed three checks on the first layout, each read and mended
at its cause:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Failure
     - Cause and fix
   * - gatesim
     - ``Assertion failed ... u_pool_mgr.chunks_conserved`` from the third
       random start and from all ones, at 9 ns
     - The block's RTL holds a simulation check that is disabled only while
       its counts are unknown or its reset is low. A two-state random start
       knows them and may start the reset synchronizer released. The
       gate-level runs now take the block's hand-off netlist as its model,
       as a chip's gate-level simulation does, and pass. The block's RTL is
       frozen, and its known weaknesses list the check.
   * - sdc (shift)
     - ``lane_data[0] ... and 138 more: [-3.237, 16.76] ns against the mean
       clock arrival`` and five ``scan_out`` ports
     - The top had no ``clk_rx`` register, so the budgets counted from the
       clock edge, while the check counted them from the block's registers
       through ``scan_en``, whose shift budget is on every clock. The chip
       bus now runs on ``clk_rx`` (it enters on the west edge with the
       lanes), the tree balances its registers against the block's
       (+0.140 ns at ss, -0.023 ns at ff), and the lanes' budgets count from
       them. The lanes' hold padding fell from 341 delay cells to 59.
   * - electrical
     - ``scan_mode`` at 2.55 ns of slew at ss (limit 1.5) after the chip
       bus moved
     - Its net runs from the south port to the north stand-ins round the
       block, longer than placement estimated, and global route repaired
       only failing timing. It now repairs slew and load on the global
       routes in every run.

The mutants check drew 30 mutants over the trial's RTL, the block's included,
and the block's testbench through the top caught 24 (26 needed). The three in
the trial's own logic were caught. The survivors lay in the block's RTL, in
cases that the block's own runs leave out, and its draw at its own level
catches 29 of 30. A short testbench of the trial, ``chip_block_tb``, now
drives a stream that is matched but disabled, a 4096-byte long packet on
receiver 2 and a register transfer with ``scan_mode`` high. Each case failed
on a hand-made copy of the survivor it answers (the writer's stream 7 enable
stuck at 1, bit 12 of receiver 2's length stuck at 0, and the register
domain's reset inverted in scan mode), and the draw then caught 26 of 30
(control logic 16 of 20):

.. code-block:: text

   pass all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pass control 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

The clock tree
--------------

The tree builder reads the block model's clock tree path arcs as the
insertion behind each of its clock pins, so it balances the stand-ins
against the block's registers, not against its pins. From the tree stage's
report of the release build:

.. code-block:: text

   4_cts ss_100C_1v60 clk_core: stand-ins 5.306 ns, block pin 2.042 ns + 2.909 ns inside = 4.951 ns, stand-ins +0.355 ns
   4_cts ss_100C_1v60 clk_reg: stand-ins 2.463 ns, block pin 0.649 ns + 1.819 ns inside = 2.468 ns, stand-ins -0.005 ns
   4_cts ss_100C_1v60 clk_rx: stand-ins 5.283 ns, block pin 3.014 ns + 2.128 ns inside = 5.142 ns, stand-ins +0.140 ns
   4_cts ff_n40C_1v95 clk_core: stand-ins 1.868 ns, block pin 0.721 ns + 1.151 ns inside = 1.872 ns, stand-ins -0.005 ns
   4_cts ff_n40C_1v95 clk_reg: stand-ins 0.876 ns, block pin 0.230 ns + 0.688 ns inside = 0.919 ns, stand-ins -0.043 ns
   4_cts ff_n40C_1v95 clk_rx: stand-ins 1.869 ns, block pin 1.066 ns + 0.826 ns inside = 1.892 ns, stand-ins -0.023 ns

The block's inside arrival comes from each corner's own model, so the
stand-ins stay within 0.36 ns of the block's registers at both corners.

Flat timing
-----------

``make trial-flat`` links the trial's netlist with the block's hand-off
netlist, reads the trial's SPEF and the block's (``read_spef -path
u_csi_agg``), and times each mode at each corner with the trial's own
constraints. The port budgets count from the same top registers on both
sides: the registers nearest each clock's mean arrival among the trial's
own, chosen in a session of their own, since flat timing would also count
the block's registers. For every block pin it records the worst setup and
hold slack of the paths through it that end at a clocked check, and compares
them with the timing through the merged model. On run 32's build:

.. code-block:: text

   compare_interface: func ss_100C_1v60: 577 pin arcs compared, largest difference +2766.4 ps at rst_core_n setup
   compare_interface: func tt_025C_1v80: 577 pin arcs compared, largest difference +1577.9 ps at rst_core_n setup
   compare_interface: func ff_n40C_1v95: 577 pin arcs compared, largest difference +1080.2 ps at rst_core_n setup
   compare_interface: shift ss_100C_1v60: 579 pin arcs compared, largest difference +2643.3 ps at rst_core_n setup
   compare_interface: shift tt_025C_1v80: 579 pin arcs compared, largest difference +1512.1 ps at rst_core_n setup
   compare_interface: shift ff_n40C_1v95: 579 pin arcs compared, largest difference +1020.9 ps at rst_core_n setup
   MISS func ss_100C_1v60 scan_in[10] setup: model 4.8819 ns, flat 4.9208 ns, -38.9 ps
   MISS func ss_100C_1v60 scan_in[10] hold: model 0.8973 ns, flat 0.8622 ns, +35.1 ps
   MISS func ss_100C_1v60 scan_out[2] setup: model 9.5099 ns, flat 9.5434 ns, -33.5 ps
   MISS func ss_100C_1v60 scan_out[2] hold: model 1.5356 ns, flat 1.5133 ns, +22.3 ps
   MISS func tt_025C_1v80 scan_in[10] setup: model 6.0041 ns, flat 6.0302 ns, -26.1 ps
   trial-flat: 28 pin arcs differ by more than 20 ps

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports over 20 ps
     - Arcs
     - Difference and cause
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_reg_n``
     - 18 (setup, both modes, three corners)
     - The models read 0.61 to 2.77 ns more slack. The trial bounds the
       resets by ``set_max_delay -ignore_clock_latency``, which flat timing
       carries to the block's reset flops, while a model's recovery arc
       always holds the block's clock latency.
   * - ``scan_in[10]``
     - 6 (setup and hold at ss, setup at tt, both modes)
     - 26.1 to 38.9 ps. Its net inside the block is the block's largest pin
       net (95 fF), which the model reduces to a pin capacitance.
   * - ``scan_out[2]``
     - 4 (setup and hold at ss, both modes)
     - 22.3 to 33.5 ps. Not traced.

The other 3,440 arcs agree within 19.7 ps, with medians of 0.2 to 0.7 ps by
corner. The comparison fails once on a model table with one arc moved by
30 ps against itself, with that arc alone listed. The misses stand in
``signoff/pending`` as ``trial_flat_timing``.

Sign-off
--------

Run 32 gives the release build's sign-off of the trial: ``SIGNOFF PASS``,
28 checks. DRC and LVS read the merged GDS with the block as a black box,
whose own run passed on the same GDS, and the DRC did not check density.
