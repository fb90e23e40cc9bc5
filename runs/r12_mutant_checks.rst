Run 12: bench checks for the last surviving mutants
===================================================

Run 8 left seven of the 30 drawn mutants alive (76.7%, the bar is 85%) and two
of the 20 in control logic. Most of them sit in one stream's or one
receiver's copy of the logic, and the bench checked the behaviour on other
copies. Two of them had looked caught in the four-state simulator only
because a hand-made copy mutated a different stream than the one sign-off
draws. The bench now checks each behaviour on every copy.

.. list-table::
   :header-rows: 1
   :widths: 8 42 18 32

   * - Mutant
     - What it breaks
     - Caught by
     - Check added
   * - 0
     - bit 15 of stream 4's PTS of an empty frame waiting beside a full queue
     - test=frames
     - empty frames beside a full queue on all eight streams, four at a
       time, with bit 15 of the STC set
   * - 23
     - stream 2's deficit update when the round wraps
     - test=stagger
     - the share check with quanta below the payload size, repeated with
       stream 2 on the larger quantum, and a share check over all eight
       streams
   * - 6
     - receiver 2's FIFO overflow end marker
     - test=errors
     - a FIFO overflow on every receiver
   * - 11
     - bit 10 of stream 4's ``STREAM_LINES``
     - test=registers
     - 1,100 four-byte lines on each stream
   * - 28
     - stream 7's chunk count written to the wrong queue entry
     - test=disable
     - a disable behind an open payload on every stream
   * - 31
     - stream 1's queue room short by one
     - test=frames
     - the same frames phase
   * - 98 (control)
     - stream 4's waiting empty frame never enters the queue
     - test=frames
     - the same frames phase
   * - 108 (control)
     - writer 3's full flag not reset
     - test=corereset
     - writers 2 and 3 busy in step through each core reset, then a line on
       each

A receive FIFO can't overflow in legal traffic, so the errors run stops
``clk_core`` for about 3 us while each receiver sends one 400-byte line. The
model then expects, for each receiver, exactly one overflow in bits 31:16 of
``RX_UNMATCHED``, one ``RX_CRC``, one ``STREAM_DROPS``, the ERR bit in the
stream's next header, and normal lines afterwards. Every counter check compares
the overflow count exactly, so an overflow in legal traffic now fails on any
receiver.

Sign-off's function checks on the new bench (``--only
bench,coverage,mutants``):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 262 s
   PASS  bench        17 of 17 items passed, 264 s
   FAIL  mutants      2 of 3 items passed, 397 s
           fail pending/all: nothing fails under the pending row csi_agg:mutants:all: remove the row
           note: survivor 3 (all): rtl/clock_gate.sv:10: ... clk inverted at pin CLK of u_reg_file.g_rx[3].u_overflow.u_gate.u_icg
   figures: mutants_percent=96.667 control_mutants_percent=100.0 lines_percent=99.34
            branches_percent=98.28 rtl_simulation_s=20.4

The only failure was the pending row, which is now removed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 8
     - Run 12
   * - All modules
     - 23 of 30 (76.7%)
     - 29 of 30 (96.7%)
   * - Control logic
     - 18 of 20 (90%)
     - 20 of 20 (100%)
   * - Lines and branches covered
     - 98.8% and 97.8%
     - 99.3% and 98.3%

Open
----

* Mutant 3 survives. Inverting the clock of receiver 3's overflow counter gate
  makes the counter step on the falling edge of the same cycle instead of the
  next rising edge. Only a read in that one cycle could tell, and the
  interface gives no cycle-exact latency from the lanes to the counters.
* Counter saturation at 0xFFFF is still unchecked, since 65,535 events do not
  fit in a run. The runs reach bit 10.
* Mutant 108 is caught at only one of the 16 reset positions, so a change of
  the RTL's timing could let it survive again.
* The overflow check depends on stopping ``clk_core`` and has not been run on
  the gate-level netlists.
* Five assertions in the RTL (``ring_has_room`` in the packetizer,
  ``grant_is_free`` and ``release_was_held`` in the pool manager,
  ``start_has_pts`` and ``line_pts_with_start`` in the pool reader) have no
  reset condition. From a random start state, ``ring_has_room`` fired 9 ns
  into a run, before the first reset. No sign-off or project run starts from
  a random state, and the RTL was left as frozen.
