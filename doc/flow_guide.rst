Skien-CSIAGG flow guide
=======================

The flow takes a block from RTL to GDS and hand-off views on sky130hd. Synthesis
writes a flat netlist, and the router then runs one Tcl script per stage, from
the floorplan to the final database. Each stage reopens the database that the
stage before it saved, and each saves its own in ``build/pnr/``. Every value
of the layout that belongs to one design sits in three files, the layout
settings (``flow/settings.tcl``), the floorplan script
(``flow/floorplan.tcl``) and the layout's own list of mirrored cells
(``flow/layout_fixes.tcl``). The stage scripts, the technology set-up and the
checks read their values from there, so you can start the next block by
replacing the design's files and keeping the rest. The tools that run each
step, and their versions, are given in *Tools* (``tools/README.rst``).

What a new block supplies
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Files
     - Contents
   * - RTL
     - ``rtl/*.sv``, ``design.json``
     - One module per file. Macros, clock gates and synchronizers sit behind
       wrappers, so the rest of the RTL names no kit cell. ``design.json``
       lists the files, clocks, resets, testbench and macros for the
       sign-off command.
   * - Constraints by mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, with
       ``common.sdc`` and ``crossings.sdc``
     - Clocks, port budgets counted from the mean clock arrival at the
       registers, drive and load, derates, and the bounds of each crossing
       and reset. Each mode file sources the shared ones.
   * - Settings
     - ``flow/settings.tcl``
     - The values of the design and its kit, by stage of the flow (see
       Settings)
   * - Floorplan script
     - ``flow/floorplan.tcl``
     - The outline from the netlist's area, the macro places, halos and
       channel blockages, the fences, the taps and the pin places
   * - Layout fixes
     - ``flow/layout_fixes.tcl``
     - The cells that the fix stage mirrors (``ECO_FIX_MIRRORED_CELLS``),
       written once the layout is routed; a new block starts without it
   * - Fences
     - in ``flow/floorplan.tcl``
     - One exclusive region per macro for its read registers, with a group
       of the same name. The clock tree stage finds the group by the prefix
       in the settings and the macro's instance name, and it stops on a macro
       without one.
   * - Sign-off configuration
     - ``signoff/``
     - The sign-off command's configuration and the specification's limits
   * - Testbench and reference model
     - ``tb/``, ``model/``
     - The runs that the simulation targets and the sign-off's bench check
       use
   * - Build names
     - ``Makefile``, ``tools/*.mk``
     - The top module (``TOP``), the sign-off configuration, the macro's kit
       files and simulation model, the testbench top and its runs, and the
       clock period that the margin check breaks on purpose

What it reuses unchanged
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Part
     - Files
     - Notes
   * - Stage scripts
     - ``scan_insert.tcl``, ``pdn.tcl``, ``place.tcl``,
       ``scan_stitch.tcl``, ``spares.tcl``, ``detail_place.tcl``,
       ``cts.tcl``, ``grt.tcl``, ``drt.tcl``, ``eco.tcl``,
       ``eco_upsize.tcl``, ``eco_fix.tcl``, ``finish.tcl``, ``views.tcl``,
       ``gds.py`` and ``picture.tcl`` in ``flow/``
     - Plain router commands in order. They take names, cells, layers and
       limits from the settings.
   * - Shared procedures
     - ``flow/lib.tcl``, ``flow/corners.tcl``, ``flow/rcx.tcl``
     - Loading and saving a stage, the two timing corners, and the
       extraction of each corner with OpenRCX and the kit's rules
   * - Technology set-up
     - ``flow/tech/*.tcl``
     - Run by ``make tech`` into ``build/tech/``
   * - Don't-use and clock-cell lists
     - ``build/tech/dont_use.txt`` with its reasons,
       ``clock_buffers.txt``, ``clock_inverters.txt``
     - The platform's own list, and the bars of the settings, each with its
       reason. Review the bars for the new block, because some of them come
       from this block's congestion. The clock-cell lists hold the buffers
       and inverters that the settings name for the clock tree, its pad
       cells among them, and the tree stage stops on a cell that they lack.
   * - Layer RC
     - ``build/tech/rc_max.tcl``, ``rc_nom.tcl``, ``rc_min.tcl``
     - Written from the kit's extraction rules. They miss the correlation
       target on this block (*Skien-CSIAGG layer RC correlation*).
   * - Checks
     - ``scripts/check_floorplan.py``, ``scripts/stage_margin.tcl``,
       ``scripts/clock_report.tcl``, ``scripts/scan_shift``,
       ``scripts/rc_correlation.*``
     - Each check also runs on a broken input that must fail. Some still
       hold this block's values in their own code: the floorplan check its
       macro master and pin sides, the scan shift test its chain plan, and
       the clock check the macro's clock pins and the group prefix. Set
       those for the new block.
   * - Make rules
     - ``Makefile``, ``tools/*.mk``
     - The rules of each stage and check, with their stamps and thread
       counts, apart from the build names above

Settings
--------

``flow/settings.tcl`` is arranged by stage of the flow. Its groups are the
design and kit, the technology set-up, the floorplan, the power grid, scan,
spare cells, routing layers, global and detailed placement, the placement
targets, the timing corners, the stage margins, the reset, scan enable and
port buffers, the clock tree, the timing repair after the tree, global and
detailed route, the layout fixes, finish and pictures. The values that a new
block sets first are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Use
   * - ``DESIGN_NAME``, ``MACRO_MASTER``
     - The top module and the macro's master, which the stages find by
       query
   * - ``CORE_UTILIZATION``, ``CORE_ASPECT_RATIO``
     - The starting utilization and aspect from which the floorplan sizes the
       core
   * - ``CORE_SIZE``
     - Empty while the outline is on trial, so the core is computed at each
       floorplan. Set it to the core's width and height at RTL freeze.
   * - ``SCAN_CHAIN_COUNT``, ``SCAN_CHAIN_PLAN``
     - The chain count, and the number of chains that each clock port owns, in
       scan port order. The constraints time each scan port on the clock
       of its chain, so the plan and the SDC must agree.
   * - ``TIMING_CORNERS``, ``CORNER_LIB_FILES``, ``CORNER_RC``
     - Setup is judged at the first corner and hold at the last.
   * - ``SPARE_COLUMN_REGIONS``, ``SPARE_NORTH_REGION``
     - The spare regions from west to east across the macro columns, each
       ending at the next halo edge of a column, and the band above the
       highest macro. The spare stage stops when the columns have fewer edges
       than the regions need.
   * - ``PLACE_WNS_STOP``, ``STAGE_SETUP_MARGINS``
     - The setup slack at which each stage stops. Detailed placement stops
       at its stage margin (``PLACE_WNS_MARGIN``).
   * - ``CLOCK_INSERTION_LIMIT``, ``CLOCK_SKEW_LIMIT``
     - The limits of the clock check

Stages
------

The stages run in this order. Each saves its database under ``build/pnr/``,
and the DEF and Verilog where a later step or a check reads them.

.. list-table::
   :header-rows: 1
   :widths: 5 20 24 51

   * - No.
     - Stage
     - Script
     - Saves
   * - 1
     - Technology set-up
     - ``flow/tech/*.tcl``
     - ``build/tech/``: the don't-use and clock-cell lists, the layer RC of
       each corner, and the macro's Liberty and LEF copies
   * - 2
     - Synthesis
     - the synthesis script in ``tools/``
     - ``build/synth/<top>.v`` and its reports
   * - 3
     - Floorplan
     - ``flow/floorplan.tcl``
     - ``1_floorplan.odb``
   * - 4
     - Scan flop insertion
     - ``flow/scan_insert.tcl``
     - ``2_scan.odb``
   * - 5
     - Power grid
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
   * - 6
     - Global placement, and copies of the wide clock gates
     - ``flow/place.tcl``
     - ``4_place.odb``, ``4_place.def``
   * - 7
     - Scan stitching by place
     - ``flow/scan_stitch.tcl``
     - ``5_stitch.odb``, ``.def``, ``.v``, and ``reports/scan_chains.rpt``
   * - 8
     - Spare-cell clusters on a lattice over the stitched placement, by the
       spare cells, pitch and regions of the settings
     - ``flow/spares.tcl``
     - ``5_spares.odb``, ``.def``
   * - 9
     - Detailed placement
     - ``flow/detail_place.tcl``
     - ``6_detail.odb``, ``.def``, ``.v``, and ``reports/6_detail.verdict``
   * - 10
     - Clock trees: the core clock's by its own plan, the others by the tree
       builder, with the cells of the clock-cell lists
     - ``flow/cts.tcl``, ``flow/clock_plan.py``, ``flow/clock_tree.tcl``
     - ``7_cts.odb``, ``.def``, ``clock_sinks.txt``, ``clock_plan.txt``
   * - 11
     - Global route
     - ``flow/grt.tcl``
     - ``8_grt.odb``, ``.def``
   * - 12
     - Detailed route
     - ``flow/drt.tcl``
     - ``9_route.odb``, ``.def``, and the SPEF of each corner
   * - 13
     - Timing ECO on the extracted routes
     - ``flow/eco.tcl``, ``flow/eco_upsize.tcl``
     - ``9_eco.odb``, ``.def``, ``.v``
   * - 14
     - Layout fixes on the ECO's database: each cell of
       ``ECO_FIX_MIRRORED_CELLS`` mirrored in place and its nets routed
       again
     - ``flow/eco_fix.tcl``
     - ``9_fix.odb``, ``.def``, and ``reports/9_fix.drc.rpt`` when a cell is
       listed
   * - 15
     - Fill and final database
     - ``flow/finish.tcl``
     - ``final.odb``, ``.def``, ``.v``, ``.sdc``, and the SPEF of each corner
   * - 16
     - GDS merge
     - ``flow/gds.py``
     - ``final.gds``
   * - 17
     - Hand-off views
     - ``flow/views.tcl``
     - ``build/views/``

Each stage stops with an error when it misses its margin or leaves a fault
behind it: an unconstrained endpoint, a macro off its place, an unconnected
supply pin, a closed clock gate, global-route overflow or a routing
violation. Global route repairs only antennas, because its estimate reads
long nets worse than the router builds them and a repair there crowds the
narrow channels. From detailed routing on, timing uses OpenRCX's extraction
of each corner, not the layer RC, and the ECO repairs load, slew, hold and
setup on it. The settings give ``ECO_FIX_MIRRORED_CELLS`` empty, and a
layout's own list stands in ``flow/layout_fixes.tcl``, which only the fix
stage reads and stamps, so a listed cell reruns the fix stage and those after
it. With the list empty the stage saves the ECO's database unchanged, and a
listed cell that the layout does not hold stops it. A new block starts
without ``flow/layout_fixes.tcl``.

Metal-only ECO
--------------

Release 1.6 changed function without touching the base layers of release
1.5, with the steps below. They patch release 1.5's final database, which
this checkout no longer lays out, so their scripts, their make rules
(``tools/layout_eco.mk``, which the Makefile does not include), the receiver
copy in ``base/`` and ``signoff/csi_agg_eco.toml`` stay outside the build and
CI. They run at release 1.6's commit (e369b43), where the flow builds release
1.5's layout from ``rtl/`` with ``base/rtl/rx_lane_align.sv`` in place of its
namesake and then patches its final database under ``build/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Step
     - Script
     - Saves
   * - Synthesis of ``rtl/``
     - the synthesis script in ``tools/``
     - ``build/eco/synth/<top>.v``
   * - Mapping onto spares
     - ``scripts/eco_map.py``
     - ``build/eco/pnr/eco_edits.tsv`` and ``reports/eco_map.rpt``
   * - Pin edits and names
     - ``flow/eco_patch.tcl`` (``ECO_STEP=edit``)
     - ``11_edit.odb``, ``.def``
   * - Patch route
     - ``flow/eco_patch.tcl`` (``ECO_STEP=route``)
     - ``11_route.def``
   * - Splice
     - ``scripts/eco_splice.py``
     - ``11_patch.def``
   * - Final database
     - ``flow/eco_patch.tcl`` (``ECO_STEP=final``)
     - ``final.odb``, ``.def``, ``.v``, ``.sdc``, the SPEF of each corner
   * - GDS merge and masks
     - ``flow/gds.py``, ``scripts/eco_masks.py``
     - ``final.gds`` and ``reports/masks.tsv``

The mapping simulates random words through release 1.5's synthesis and the
new one, with equal words on registers of equal name, and takes a register
as changed where its next state or its reset differs. Each changed register
goes to the nearest free spare of its kind, so that the longest span is as
short as it can be, and takes its clock, reset and scan enable from the
nearest net of the same tree whose wiring stays below met4. Its data, scan
input and output stay on the register's own nets, so the spare takes the
register's place in its scan chain. A register whose fan-in logic changed
stops the mapping, because such a patch needs spare gates, which this
script does not yet place.

The spare then takes the register's name, and the retired cell is named
``retired_<register>``, because the equivalence check pairs registers by name
first. The patch route holds every other signal net as special wiring, so
the router can only avoid it, blocks met4 and met5, and routes the changed
nets on met1 to met3. Only their wiring goes into the release's DEF. The
sign-off configuration ``signoff/csi_agg_eco.toml`` compares the result
with release 1.5's DEF under ``[frozen]``.

Make targets
------------

A stage target reruns its stage only when the content of its inputs changes.
The stamps in each build folder hold a hash of the scripts, settings,
constraints and kit files that the stage reads.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Result
   * - ``make tech``
     - The technology set-up in ``build/tech/``
   * - ``make synth cells``
     - The netlist and its cell count in ``build/synth/``
   * - ``make equiv``, ``make equiv-placed``
     - Equivalence of the synthesized netlist with the RTL, and of the
       stitched netlist with the synthesized one (``EQUIV_PLACED_NETLIST``)
   * - ``make floorplan``
     - Stages 3 to 5
   * - ``make place``, ``make detail-place``
     - Stages 6 to 8, then stage 9 with the floorplan check on its DEF
   * - ``make cts``, ``make global-route``, ``make route``
     - Stages 10, 11 and 12
   * - ``make eco``, ``make finish``, ``make gds``
     - Stage 13, stages 14 and 15, and stage 16
   * - ``make views``
     - Stage 17, on the final database as it stands
   * - ``make check-floorplan``, ``make check-margin``, ``make check-clock``
     - The floorplan and scan check on the stitched DEF, the placement
       margin, and the clock tree's insertion, skew, read skew and polarity
   * - ``make shift-hold``
     - Mode ``shift``'s setup and hold after the tree and after the ECO
   * - ``make scan-shift``
     - A pattern through each scan chain of a netlist in simulation
   * - ``make rc-correlation``
     - The layer RC against OpenRCX on a routed DEF
   * - ``make clock-floor``
     - The lowest insertion that a buffered tree could reach on the
       detailed placement, and the sinks that set it
   * - ``make clock-trials``, ``make clock-trials-flow``
     - Trees of other settings on the detailed placement (runs 11 and 17),
       and trees placed again with other settings of the flow: the scripted
       tree and the builder's on two placements, and release 1.1's (run 25)
   * - ``make layout-picture``, ``make route-picture``
     - Pictures of the placed and routed layout
   * - ``make ci``
     - The checks that CI runs, through the placed DEF
   * - ``make rx-release-rtl``, ``make rx-release-mutants``, ``make
       rx-release-gates-final``
     - The receive reset bench on ``rtl/``, on mutants of its resets, and on
       the routed netlist
   * - ``make signoff``
     - The layout to GDS, all project checks, then the whole sign-off, the
       views and the chip trial
   * - ``make layout-clean``
     - Removes the layout stages' databases and reports

``build/`` is a link to a folder outside the checkout, so that a build can
start empty. Give a thread count on the command line (``LAYOUT_THREADS``,
which is 4 by default) so that a run repeats exactly, and use another
``PNR_DIR`` or ``TECH_DIR`` to keep a trial apart from the main build.

Starting the next block
-----------------------

#. Replace the RTL, the testbench, ``design.json``, the constraints, the
   sign-off configuration and the build names, and write the new block's
   settings and floorplan script, and delete ``flow/layout_fixes.tcl``.
   Leave ``CORE_SIZE`` empty.
#. Run ``make tech synth cells`` and review the don't-use bars and the cell
   count against the specification's planned size.
#. Run ``make place check-floorplan`` and ``make detail-place`` until the
   outline, the pins and the fences hold and placement meets its stage
   margin.
#. At RTL freeze, set ``CORE_SIZE``, then take the layout to GDS and run
   ``make signoff``.

The clock tree stage expects each macro to have a read clock pin and a fenced
group of read registers, as the pool macros of this block do. A block whose
macros differ needs those names in its settings, and a group for every
macro.
