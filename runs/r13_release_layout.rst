Run 13: ECO on the kit's extraction
===================================

Run 9 closed on the flow's own extraction (+0.044 ns) and missed on
sign-off's (-0.082 ns on three endpoints, with 32 slew and 11 load misses on
the ECO's buffers). The flow had extracted once with the platform's nominal
rules and given the result to both corners. It now extracts each corner with
the kit's rules (max RC for the slow corner, min RC for the fast one) and the
kit's resistance per cut, as sign-off does.

On that extraction the two repair rounds left 39 to 46 slew and 12 to 17
load misses. All lay on nets through the east column's middle read channel,
where the router took new buffers' nets on long detours: one two-pin net
from a ``clkbuf_16`` in the centre channel to a buffer 340 um east was routed
2,690 um. More buffers there only made new detours, so two last rounds now
size up instead. Each swaps the driver of a net over a limit for the largest
usable cell of its family, and routes a net again when its driver can't
grow.

The same rounds were tried first on run 9's routes (from its ``9_eco.odb``):
the first sizing round resized 19 drivers and left one slew miss (2.36 ns on a
net whose driver was already a ``clkbuf_16``), and the second routed that net
again and left none, at +0.051 ns.

Global route still overflows after repair in the middle read channel of the
east column. A floorplan with that channel 48 um taller (row gaps in the ratio
50, 100, 100, 100, 50 instead of 60, 110, 60, 110, 60) was taken to global
route to judge it. Its overflow rose before repair (166 gcells against 7) and
fell only a little after (907 against 1,028), still all between y = 1,000 and
1,200 um, so the floorplan was kept, and the flow hands the overflow to
detailed routing, which stops on any violation.

The layout below was built from a clean build folder by ``make gds
route-picture`` at commit a41bbf9, 4 threads.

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
     - 33 s
   * - Global route
     - -1.243 / -64.2
     - +0.101
     - 7 before repair, 1,028 after
     - 
     - 3,060,560
     - 68 s
   * - Detailed route
     - +0.220 / 0
     - +0.054
     - 
     - 0
     - 3,061,277
     - 212 s
   * - ECO round 1 (repair)
     - -0.271
     - +0.144
     - 
     - 0
     - 
     - 
   * - ECO round 2 (repair)
     - +0.104
     - +0.144
     - 
     - 0
     - 
     - 
   * - ECO round 3 (sizing, 17 drivers)
     - +0.133 / 0
     - +0.144
     - 
     - 0
     - 3,064,725
     - 849 s for the ECO
   * - Final
     - +0.131 / 0
     - +0.144
     - 
     - 0
     - 3,064,725
     - 23 s

The repair rounds left 49 and then 39 slew misses and 17 and then 12 load
misses on the kit's extraction, and the sizing round left none. The figures
of the table are the flow's own, on the kit's extraction.

Whole sign-off
--------------

``make signoff SIGNOFF_RUN_OPTIONS=--record`` then ran every own check and the
whole sign-off command on this layout (21 minutes for the command). The
figures went to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL csi_agg (not signed off): 25 passed; failed: gatesim, rtl, record;
                open: slack, electrical; not applicable: frozen, rebuilt, levels, faults
   OPEN  electrical   fail slew/func/ss_100C_1v60: 1 pins over; worst antbuf24043/A 1.527 ns (at most 1.5)
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.045809 ns (at least 0),
                      u_pool_mgr.queue_count[2]$_DFF_PP0_/Q to u_reader.fid[7]$_DFFE_PP0P_/D;
                      3 of 24564 endpoints miss, by 0.09188 ns in all
   FAIL  rtl          fail pending/*: nothing fails under the pending row csi_agg:rtl: remove the row
   FAIL  gatesim      fail pending/*: nothing fails under the pending row csi_agg:gatesim: remove the row
   FAIL  record       fail pending/*: nothing fails under the pending row csi_agg:record: remove the row
   PASS  mutants      2 of 2 items passed (survivor 3 only)
   PASS  drc, lvs, routing, antenna, grid, ir, power, equiv, crossings, structure, placement,
         bench, coverage, parasitics, corners, macros, exceptions, constrained, clocks, sdc, size,
         design, lock, goals

The gate-level simulation, the RTL comparison and the record failed only
because their pending rows had nothing left under them, and the rows are
gone. The own checks passed except the clock check (insertion 4.513 ns) and
the RC correlation (62.8%, 64.7% and 65.8% within 10%), which stay open.

Sign-off read -0.046 ns where the flow read +0.131 ns on the same routes. The
router read sign-off's SPEF to -0.044 ns and the same single slew miss, so
the gap lies in the router's own extraction engine, not in the timer or the
constraints. The flow now extracts with OpenRCX, which gave -0.044 ns and the
one slew miss on this layout, the same as sign-off.
