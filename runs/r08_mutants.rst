Run 8: tests for the surviving mutants
======================================

Run 7 drew 30 mutants over all modules and caught 21 (70%, the bar is 85%),
and 20 in control logic and caught 15 (75%, the bar is 70%). Six bench checks
were added for the survivors, each seen to catch its mutant in a copy of the
RTL in the four-state simulator: a slow host that holds ``reg_req`` after
``reg_ack`` rises, ``usb_sof`` pulses around the core reset's release, a
disable while another stream's payload is open, a shares check with quanta
below the payload size, and merged empty frames with a PTS above bit 15.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 7
     - Run 8 (commit 1409f77)
   * - All modules
     - 21 of 30
     - 23 of 30
   * - Control logic
     - 15 of 20
     - 18 of 20

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1086 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 0 (all): rtl/pool_mgr.sv:553: bit 15 of the value after 'late_pts[s] <= start_pts[s];' stuck at 0
           note: survivor 23 (all): rtl/sched_dwrr.sv:137: 'grant && is_current' stuck at 0

Two survivors (0 and 23) were caught in the four-state simulator but survive
the sign-off mutant runs, which build the bench in Verilator from the RTL as
Yosys reads it; the cause is not found yet. The overflow counter's clock gate
and the receive FIFO's full flag need an illegal lane driver, since legal
traffic never fills the FIFO. Counter saturation needs 65,535 events, which
no run reaches within the 40-second budget of the runs. Queue-index and
waiting-entry conditions of the pool manager (survivors 28, 31 and 98) and the
reset of writer 3's full flag (108) have no test yet. The check stays open.
