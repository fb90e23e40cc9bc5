Run 21: the tree without read parents, carried through routing
==============================================================

Of run 17's three clock trees, the one without read parent buffers came
nearest the insertion target (4.196 ns against the stock 4.513 ns, skew
0.263 ns). Its clock tree database from ``make clock-trials``
(``build/clock_trials/no_read_parents/7_cts.odb``) was taken through the
flow's own routing stages, each script run in that folder at four threads
with the layout environment of ``tools/layout.mk`` (``PNR_DIR`` set to the
trial's folder): ``flow/grt.tcl``, ``flow/drt.tcl``, ``flow/eco.tcl`` and
``flow/finish.tcl``, at commit 7890afa.

.. list-table::
   :header-rows: 1

   * - Stage
     - Stock tree (run 19)
     - Without read parents
   * - Clock tree: insertion / skew at ss (ns)
     - 4.513 / 0.304
     - 4.196 / 0.263
   * - Clock tree: setup / hold WNS (ns)
     - +0.931 / +0.105
     - +0.923 / +0.101
   * - Global route overflow before / after repair (gcells)
     - 0 / 0
     - 0 / 0
   * - Detailed route: setup / hold WNS, OpenRCX (ns)
     - +0.019 / +0.042
     - -0.408 / +0.067
   * - ECO rounds: setup WNS (ns); slew / load misses
     - -0.035, -0.581, +0.113; 84 / 35, 64 / 21, 0 / 0
     - -0.164, +0.144, +0.232; 57 / 22, 35 / 12, 0 / 0
   * - Final: setup / hold WNS, OpenRCX (ns)
     - +0.113 / +0.115 (sign-off)
     - +0.232 / +0.147 (flow)

The tree routes without overflow and closes with more setup and hold slack
than the stock tree. After detailed routing its worst path is the same
``u_pool_mgr.queue_count[2]`` to ``u_reader.fid[*]`` path as the stock
tree's, not the half-period SRAM read path, which keeps more than the final
slack.

The tree still misses 3.5 ns by 0.7 ns, and the flow keeps the stock tree:
the specification hangs each macro's ``clk1`` and read registers from one
parent, and the project's clock check fails a tree without it. Taking this
tree into the flow needs that rule replaced by a bound on the read path's
skew, a new layout and a new whole sign-off.

Not run: the sign-off command on this layout, and the project's clock check
on its routed clock nets.
