Skien-CSIAGG layer RC correlation
=================================

Until detailed routing, the flow prices each wire of ``csi_agg`` with one
resistance and one capacitance per micron for each routing layer
(``set_layer_rc``). The technology set-up writes these constants from the
kit's OpenRCX rules. From detailed routing on, the flow extracts the real
wires with OpenRCX and the same rules, so the constants steer placement, the
clock tree and global route only. The block's target is that the layer RC
predicts OpenRCX's total net capacitance within 10% on 90% of the signal nets
longer than 100 um, at each of the RC corners ``min``, ``nom`` and ``max``.
The flow's constants are centred, but they miss the spread between nets at
every corner, and no set of per-layer constants that was tried reaches the
target.

Layer RC from the kit
---------------------

``make tech`` runs ``flow/tech/layer_rc.tcl``, which reads two kit files for
each corner and writes ``rc_max.tcl``, ``rc_nom.tcl`` and ``rc_min.tcl`` with a
table of the same figures (``layer_rc.tsv``) into ``build/tech/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kit file
     - What the set-up takes from it
   * - ``sky130_fd_sc_hd__<corner>.tlef`` (technology LEF)
     - The routing layers in order, and each layer's ``WIDTH`` and
       ``PITCH``. The spacing to the next track is the pitch less the width.
       Each cut layer's ``RESISTANCE`` gives the via resistance.
   * - ``rules.openrcx.sky130A.<corner>.calibre`` (extraction rules)
     - For each metal, a table of coupling and fringe capacitance per micron
       against the spacing to a neighbour, once over the layer below alone
       (``OVER``) and once with the layer above too (``OVER ... UNDER``), and
       the resistance per micron at the layer's width (``RESOVER``). The
       rules number li1 as metal 1, so met1 is metal 2.

Each figure of a layer is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Figure
     - Rule
   * - Capacitance per um
     - Twice the capacitance of one side. A side has a neighbour at one
       spacing for half its length (coupling plus fringe, interpolated in the
       table at that spacing) and none for the other half (the fringe at the
       table's largest spacing). The layer below counts as a full plane, and
       the layer above is present over half the length, so the two tables
       are averaged. met5 has no layer above.
   * - Resistance per um
     - The first row of the layer's ``RESOVER`` table.
   * - Via resistance
     - One cut, from the technology LEF of the corner, in kilohms.
   * - Unrouted wire
     - ``set_wire_rc`` averages met2 and met3 for signals and met3 and met4 for
       clocks.

Both shares, 0.5 for the neighbour tracks and 0.5 for the layer above, are
the block's own assumption of typical routing at its utilization. The layout
settings hold them (``RC_NEIGHBOUR_SHARE`` and ``RC_ABOVE_SHARE``). The
constants have kept the same values since the technology set-up was first
written, so runs 6, 10 and 16 used these:

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 14 14 14 26

   * - Layer
     - Width (um)
     - Spacing (um)
     - C, max (fF/um)
     - C, nom (fF/um)
     - C, min (fF/um)
     - R, nom (ohm/um)
   * - met1
     - 0.14
     - 0.20
     - 0.2088
     - 0.1867
     - 0.1606
     - 1.238
   * - met2
     - 0.14
     - 0.32
     - 0.1992
     - 0.1662
     - 0.1455
     - 1.238
   * - met3
     - 0.30
     - 0.38
     - 0.2410
     - 0.2150
     - 0.1847
     - 0.171
   * - met4
     - 0.30
     - 0.62
     - 0.2161
     - 0.1825
     - 0.1604
     - 0.171
   * - met5
     - 1.60
     - 1.80
     - 0.3255
     - 0.2584
     - 0.2203
     - 0.019

The via resistances at ``nom`` are 9.3 ohm (mcon), 4.5 ohm (via), 3.41 ohm
(via2 and via3) and 0.38 ohm (via4) per cut. Signals route on met1 to met4
only, so the met5 figures price nothing.

The flow uses the constants and the extraction as follows:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Stage
     - Parasitics
   * - Synthesis, floorplan to detailed placement
     - ``rc_max.tcl`` alone
   * - Clock tree and global route
     - ``rc_max.tcl`` for the slow corner and ``rc_min.tcl`` for the fast one
   * - Detailed route, ECO and finish
     - OpenRCX with the kit's rules (max for the slow corner, min for the
       fast one) and the kit's resistance per cut
   * - Hand-off views
     - OpenRCX with the max, nom and min rules for ``ss_100C_1v60``,
       ``tt_025C_1v80`` and ``ff_n40C_1v95``

``rc_nom.tcl`` is used only by the correlation.

The comparison
--------------

``make rc-correlation`` compares the constants with OpenRCX on a routed DEF,
by default ``build/pnr/final.def``. For each corner,
``scripts/rc_correlation.tcl`` reads the layout, measures the routed length of
each net on each layer along the centre lines of its wire paths, extracts the
layout with the corner's rules and writes one row per net. The router's small
patches are left out of the lengths, and a net counts when its routed length
exceeds 100 um. ``scripts/rc_correlation.py`` then compares both sides of each
net:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Side
     - What is summed
   * - Flow
     - The routed length on each layer times that layer's capacitance per um,
       plus the capacitance of the cell pins on the net
   * - OpenRCX
     - The net's total ground capacitance and total coupling capacitance
       from the extraction, plus the same pin capacitance

The error of a net is the flow's sum divided by OpenRCX's, less one. Port
loads are on neither side. The pin capacitance comes from the Liberty of the
timing corner that goes with each RC corner, and from the SRAM's typical view
at every corner:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - RC corner
     - Layer RC file
     - Pin capacitance
   * - max
     - ``rc_max.tcl``
     - ``sky130_fd_sc_hd__ss_100C_1v60``
   * - nom
     - ``rc_nom.tcl``
     - ``sky130_fd_sc_hd__tt_025C_1v80``
   * - min
     - ``rc_min.tcl``
     - ``sky130_fd_sc_hd__ff_n40C_1v95``

Only signal nets decide the verdict. Clock nets route on met3 and met4 with a
non-default rule, so they are reported apart. The check passes when 90% of
the signal nets lie within 10% at every corner. Before each comparison the
net table's OpenRCX totals are checked against the ``D_NET`` totals of the
SPEF written in the same session, and they must agree within 0.001 fF. The
target first runs the comparison on a copy of the constants scaled by 1.3,
which must fail, and a missing or empty table stops it with ``FAIL, cannot
compare``.

Results on the final layout
---------------------------

The figures of this section are run 16's, on the final layout that passed
the whole sign-off. On it 11,843 nets exceed 100 um, 10,888 signal nets and
955 clock nets, and 52,547 are shorter.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 20 24

   * - Nets, corner
     - Median
     - 90th percentile of the absolute error
     - Within 10%
     - Result
   * - Signal, nom
     - -0.7%
     - 21.4%
     - 62.7%
     - missed
   * - Signal, max
     - +2.2%
     - 26.5%
     - 64.8%
     - missed
   * - Signal, min
     - -1.8%
     - 19.1%
     - 65.7%
     - missed
   * - Clock, nom
     - +8.7%
     - 17.4%
     - 55.0%
     - not judged
   * - Clock, max
     - +12.4%
     - 22.6%
     - 37.5%
     - not judged
   * - Clock, min
     - +6.2%
     - 13.2%
     - 77.4%
     - not judged

Without the pin capacitance on both sides, 48.7% (nom), 51.6% (max) and 52.1%
(min) of the signal nets lie within 10%. The copy scaled by 1.3 read 20.7%,
6.5% and 26.8% and failed, as it must.

Per layer
~~~~~~~~~

A net is counted under a layer when at least 70% of its routed length lies on
that layer, and under "mixed" otherwise. The least-squares constant is fitted
to OpenRCX over all signal nets of the layout. The figures are run 16's.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 12 16 16 16

   * - Layer
     - Nets
     - Flow over least squares, nom / max / min
     - Corner
     - Median
     - 90th percentile
     - Within 10%
   * - met1
     - 1,033
     - 0.977 / 1.052 / 0.947
     - nom
     - -3.4%
     - 22.2%
     - 46.2%
   * -
     -
     -
     - max
     - +3.2%
     - 31.4%
     - 56.8%
   * -
     -
     -
     - min
     - -5.9%
     - 17.0%
     - 46.0%
   * - met2
     - 868
     - 1.008 / 1.054 / 0.981
     - nom
     - +2.6%
     - 28.2%
     - 71.5%
   * -
     -
     -
     - max
     - +6.5%
     - 39.1%
     - 61.5%
   * -
     -
     -
     - min
     - +0.7%
     - 22.1%
     - 76.8%
   * - met3
     - 716
     - 1.079 / 1.160 / 1.058
     - nom
     - +7.7%
     - 43.9%
     - 41.3%
   * -
     -
     -
     - max
     - +15.0%
     - 52.9%
     - 37.7%
   * -
     -
     -
     - min
     - +5.1%
     - 35.5%
     - 47.5%
   * - met4
     - 836
     - 0.930 / 1.029 / 0.920
     - nom
     - -7.8%
     - 23.0%
     - 44.5%
   * -
     -
     -
     - max
     - -0.6%
     - 27.0%
     - 58.3%
   * -
     -
     -
     - min
     - -8.0%
     - 21.4%
     - 46.7%
   * - mixed
     - 7,435
     -
     - nom
     - -0.8%
     - 19.2%
     - 68.1%
   * -
     -
     -
     - max
     - +1.4%
     - 19.7%
     - 69.6%
   * -
     -
     -
     - min
     - -1.8%
     - 17.9%
     - 71.0%

The signal nets carry 1,010 mm of wire on met1, 935 mm on met2, 905 mm on
met3 and 789 mm on met4. met3 reads high at every corner and met4 low at nom
and min. Nets that run mostly on one layer spread wider than mixed nets,
whose errors average out over several layers and surroundings.

By neighbour occupancy
~~~~~~~~~~~~~~~~~~~~~~

The occupancy of a routed segment is the share of its length that other nets
or the power grid hold on the two adjacent tracks of the same layer. A net's
occupancy is the mean over its segments, weighted by length. On run 16 the
median net reads 44.8%, and the middle 80% of the nets lie between 13.9% and
76.1%. The coupling share is OpenRCX's coupling capacitance over its total,
the median of the bin at nom.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 32 32

   * - Occupancy
     - Nets
     - Coupling share
     - Median, nom / max / min
     - Within 10%, nom / max / min
   * - 0 to 10%
     - 783
     - 32.9%
     - +30.1% / +38.9% / +23.5%
     - 8.2% / 2.7% / 14.9%
   * - 10 to 20%
     - 883
     - 40.6%
     - +12.3% / +18.4% / +8.6%
     - 40.2% / 23.6% / 57.5%
   * - 20 to 30%
     - 1,316
     - 43.6%
     - +6.0% / +9.6% / +3.8%
     - 73.3% / 52.7% / 85.3%
   * - 30 to 40%
     - 1,669
     - 47.7%
     - +2.5% / +5.1% / +1.2%
     - 89.5% / 74.1% / 93.7%
   * - 40 to 50%
     - 1,671
     - 52.5%
     - -0.6% / +2.0% / -1.7%
     - 93.1% / 84.0% / 94.4%
   * - 50 to 60%
     - 1,433
     - 58.2%
     - -4.5% / -1.0% / -5.4%
     - 87.2% / 92.5% / 86.8%
   * - 60 to 70%
     - 1,312
     - 63.3%
     - -9.0% / -4.5% / -9.6%
     - 57.8% / 81.3% / 54.2%
   * - 70 to 100%
     - 1,821
     - 68.8%
     - -13.9% / -8.4% / -14.1%
     - 21.3% / 60.1% / 16.9%

The error falls steadily with occupancy. Only the bins from 30 to 60% come
near 90% within 10%, and they hold 43.8% of the nets. Most of the worst nets
are port nets that run through open areas to the die edge (``usb_sof``, the
``scan_out`` nets of chains 2, 3 and 6, the port buffers' nets), and they read
about 75 to 122% high.

Cause of the miss
-----------------

The constants are centred. The median error lies within 2.2% at every corner,
and over all routed wire met1 to met4 read 33 to 54% occupancy (run 10), close
to the half-full tracks that the constants assume. What they miss is the
spread between nets. A net in an open area (ports at the die edge, channels
beside the macros) has far less coupling than a half-full track gives it and
reads high, and a net inside a full bundle reads low.

The fit of an area part and a coupling part per layer shows how narrow the
window of a constant is. A constant C that is exact at the layer's typical
occupancy keeps a net's wire within 10% only while the net's occupancy lies
within 0.1 x C / Cc of the typical one, where Cc is the coupling part with
both neighbour tracks full. On run 16 this window is 19 points on met1, 16 on
met2, 13 on met3 and 15 on met4 at nom, and 13 to 21 points over the three
corners. The nets spread over
62 points (the middle 80%), so no value of the constants can bring 90% of them
within 10%. Choosing the constants for the count within 10% only trades one
group of nets for another.

Estimates that know each net's surroundings come near the target or reach
it, but they are fitted on the routed layout and are no layer RC. On run 16
the net's own occupancy on each layer brings 90.8% (nom), 87.3% (max) and
92.5% (min) within 10%, and the occupancy together with the wire density of
the layers below and above, in cells of 10 um, brings 93.7%, 94.6% and
94.4%. Halves of the nets held out of the fit read the same. Before detailed
routing, the only source of such context is the global router's usage of
each gcell, which has not been tried.

Attempts
--------

Each attempt ran the comparison on the routed layout of its time. The best
per-layer figure is the best set of constants that the attempt tried, chosen
on that layout.

.. list-table::
   :header-rows: 1
   :widths: 8 18 22 28 24

   * - Run
     - Layout
     - Flow's constants, within 10% nom / max / min
     - Best per-layer constants, within 10% nom / max / min
     - Best estimate with context
   * - 6
     - first routed layout (run 4)
     - 59.6% / 64.6% / 62.6%
     - least squares: 64.9% / 62.2% / 71.3%
     - not tried
   * - 10
     - RTL at freeze (run 9)
     - 62.8% / 65.0% / 65.6%
     - most within 10%: 68.8% / 67.6% / 73.5%
     - 93.5% / 94.6% / 94.3%
   * - 16
     - final layout (run 16)
     - 62.7% / 64.8% / 65.7%
     - most within 10%: 68.5% / 67.3% / 73.2%
     - 93.7% / 94.6% / 94.4%

On run 16 the other sets read as follows: least squares 65.0%, 62.5% and
70.6%, and area and coupling parts taken at each layer's typical occupancy
65.0%, 62.9% and 70.4%. The constants that put the most nets within 10% move
met4 up by 9 to 21%, away from the kit's rules, for a gain of 2.5 to 7.5
points. They are not used in the flow, because they miss the target too, they
were chosen on one layout, and the flow needs centred constants for placement,
the clock tree and global route.

Open items
----------

* The target is unmet at all three corners, by all per-layer RCs tried. The
  flow's ECO and final timing use OpenRCX itself, so the miss affects only
  the estimates before detailed routing.
* Capacitance alone is compared. The layer and via resistances are not
  checked against OpenRCX.
* The flow's side counts wire on the routing layers only. Vias add no
  capacitance to it, and the router's patches are left out of the lengths.
* Macro obstructions and the cells' li1 and met1 shapes are not counted
  as neighbours, so wires beside or over a macro read as more open than they
  are. Segments of non-default width are not measured, and only the two
  adjacent tracks count.
* Each fit was made and measured on one layout at a time. The held-out
  halves come from the same layout.
* The extraction of the correlation sets no resistance on the cut layers,
  which the technology LEF leaves out, where the flow's extraction sets the
  kit's resistance per cut. Capacitance does not depend on it.

Reproducing the figures
-----------------------

The figures of run 16 come from these commands on run 16's routed layout in
``build/pnr``. ``-o`` keeps make from rebuilding the layout when a flow script
has changed since, and ``TECH_DIR`` writes the technology set-up into a separate
folder. The target takes about four minutes on one thread and ends with
``rc_correlation: FAIL``, because the target is unmet. Its report matched the
one that run 16's ``make signoff`` wrote line for line, but for the folder
of the layer RC files.

.. code-block:: sh

   make -o build/pnr/final.def rc-correlation RC_DEF=build/pnr/final.def \
       RC_DIR=build/docs/rc TECH_DIR=build/docs/tech

The report (``build/docs/rc/rc_correlation.rpt``) gives the results above.
The constants are those of ``build/docs/tech/layer_rc.tsv``, and the windows
of occupancy and the share of nets between 30 and 60% are worked out from the
report's figures. The script does not print the 90th percentile and the share
within 10% per layer, so these were computed from the same net tables with
the script's own functions:

.. code-block:: python

   import sys
   from pathlib import Path
   sys.path.insert(0, "scripts")
   import rc_correlation as rc

   for corner in ("nom", "max", "min"):
       layers, nets = rc.read_nets(Path(f"build/docs/rc/{corner}/nets.tsv"))
       caps = rc.read_layer_caps(Path(f"build/docs/tech/rc_{corner}.tcl"))
       groups = {}
       for net in nets:
           if net["use"] != "signal":
               continue
           wire = sum(length * caps.get(layer, 0.0) for layer, length in net["lengths"].items()) * 1000.0
           error = (wire + net["pins"]) / (net["rcx"] + net["pins"]) - 1.0
           groups.setdefault(rc.dominant_layer(net), []).append(error)
       for layer in layers + ["mixed"]:
           if layer in groups:
               print(rc.summary_line(f"{corner} {layer}", rc.summarize(groups[layer], 0.10)))

The medians that this prints equal the report's per-layer medians. Runs 6
and 10 are recorded in ``runs/``.
