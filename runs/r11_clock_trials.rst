Run 11: clock tree trials on the layout at freeze
=================================================

The core clock reached 4.513 ns of insertion at ss_100C_1v60 in run 9, against
the specification's 3.5 ns. Twelve trees were built on the same detailed
placement (run 9's ``6_detail.odb``), each from ``make clock-trials``, which
runs the trial scripts in ``scripts/clock_trials`` with the settings of the
table. Every figure is the project's clock check after the tree stage, over
all 7,536 core clock sinks.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 10 14

   * - Trial
     - Change from the flow
     - Insertion (ns)
     - Skew (ns)
     - Setup WNS after the tree (ns)
   * - stock
     - none (the flow as committed)
     - 4.513
     - 0.304
     - +0.931
   * - clone_gates
     - the builder may copy clock gates
     - 4.196
     - 0.302
     - +0.895
   * - clone_gates_icg4
     - the same, every gate upsized to sdlclkp_4
     - 4.339
     - 0.256
     - +0.917
   * - clone_no_insertion_delay
     - gates copied, insertion behind them ignored
     - 5.775
     - 1.948
     - +0.335
   * - clone_skew_600ps
     - gates copied, skew limit of 0.6 ns
     - 5.061
     - 0.336
     - +0.903
   * - clone_skew_600ps_no_insertion
     - both of the above
     - 5.775
     - 1.948
     - +0.335
   * - strong_read_parents
     - clkbuf_16 read parents, their nets left alone
     - 3.942
     - 0.298
     - +0.993
   * - clone_strong_read_parents
     - the same, with gates copied
     - 4.434
     - 0.279
     - +0.901
   * - gate_leaves
     - read parents as above, and a leaf level of clkbuf_16 under each
       clock gate whose sinks span over 200 um or number over 16
     - 5.799
     - 0.453
     - +0.871
   * - gate_leaves_wide
     - the same at 300 um and 24 sinks
     - 5.206
     - 0.378
     - +0.899
   * - hand_tree
     - every tree by hand, clustered by place in levels of 24, 8, 6 and 4
     - 5.955
     - 2.545
     - +0.171
   * - hand_trunk
     - a hand-built root, trunk and 12 taps, the builder below each tap
     - 7.210
     - 3.938
     - +0.036

Only ``strong_read_parents`` came within 0.45 ns of the target, and it breaks
the clock pin slew limit: one clkbuf_16 drives each macro's ``clk1`` and its
32 read registers over about 450 um, and their pins see 0.43 to 0.45 ns of
slew at ss_100C_1v60, against 0.15 ns. The flow keeps the stock tree.

The paths of the latest sinks show what limits the stock builder. The trunk
reaches the middle of the core in two stages and the distribution level in
about 1.7 ns. Below that, the deepest branches are those behind a local
parent: each read parent needs two more levels to hold its leaves to 0.15 ns,
and the configuration registers' clock gates, whose 15 sinks span up to
200 by 290 um, need two levels under the gate. The builder balances every
other branch to these, and three to five buffers stacked in one place
(0.2 to 0.25 ns each) make up the difference on the shallow branches. A
clkbuf_16 at ss_100C_1v60 holds a 0.15 to 0.25 ns slew over only about
600 um of wire, so a branch that crosses the core and then fans out to its
sinks is about eight stages deep. With 0.25 to 0.35 ns a stage, that puts the
floor of a balanced tree near 3.5 ns before the port's own driver, which the
constraints take as a buf_2.

The trees built by hand confirm it. Without balancing, their top nets, each
driven by one clkbuf_16 over 2 to 3 mm, reached 0.7 to 1.2 ns of slew, and the
builder, given each tap's net alone, balances nothing across the taps (skew
of 2.5 to 3.9 ns). Cloning gates gains 0.3 ns, but it copies 289 cells into
the clock network that equivalence and scan would then have to follow, for a
tree that still misses by 0.7 ns, so it was not taken.

Open
----

* The insertion target stays open at 4.513 ns (stock tree), with
  strong_read_parents the nearest trial (3.942 ns) and not usable because of
  its leaf slew. Meeting 3.5 ns needs shallower local branches, such as read
  registers packed within about 150 um of their parent and configuration
  registers packed beside their gate, which is a placement change that was
  not tried.
* The trial scripts are copies of the clock tree stage with settings of their
  own. They are kept to rebuild these figures, not as part of the flow.
