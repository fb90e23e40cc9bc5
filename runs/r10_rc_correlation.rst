Run 10: RC correlation on the layout at freeze
==============================================

The flow's layer RC was compared with OpenRCX a third time, on the routed
layout of run 9 (its final DEF). The comparison is the one of run 6. Each
layer's capacitance per um is applied to a net's routed length on that layer,
the pin capacitance of the corner's Liberty is added to both sides, and the
signal nets over 100 um count. The 954 clock nets, which use a non-default
rule, are reported apart. ``make rc-correlation`` now also writes the centre
line of every routed segment and of the power grid's wires, and bins the error
by the occupancy of each net's neighbour tracks.

The figures below come from these commands. The second one reads the searched
constants that the first writes.

.. code-block:: sh

   make rc-correlation RC_DEF=build/run9/final.def RC_DIR=build/rc3 TECH_DIR=build/rc3/tech
   python3 scripts/rc_correlation.py --rc-dir build/rc3 --rc-file-dir build/rc3/fitted \
       --report build/rc3/fitted/rc_correlation.rpt

Per-layer constants
-------------------

Besides the flow's own constants and the least-squares fit of run 6, two new
sets were tried at each corner. The first splits each layer into an area part
and a coupling part, fitted with each net's measured occupancy, and takes them
at the layer's typical occupancy on this layout. The second searches the
constants that put the most nets within 10%, because that count is the target
and the squared error is not. To see whether the search only follows the
sample, it was repeated on one half of the nets and measured on the other.

.. list-table::
   :header-rows: 1

   * - Corner
     - Constants
     - Nets
     - Median error
     - 90th percentile of absolute error
     - Within 10%
   * - nom
     - flow
     - 10,880
     - -0.8%
     - 21.0%
     - 62.8%
   * - nom
     - least squares
     - 10,880
     - -0.7%
     - 20.9%
     - 65.1%
   * - nom
     - area and coupling at typical occupancy
     - 10,880
     - -0.8%
     - 20.7%
     - 65.3%
   * - nom
     - most within 10%
     - 10,880
     - +1.3%
     - 22.4%
     - 68.8%
   * - nom
     - most within 10%, searched on the other half
     - 10,880
     - +1.4%
     - 22.5%
     - 68.4%
   * - max
     - flow
     - 10,880
     - +2.2%
     - 26.3%
     - 65.0%
   * - max
     - least squares
     - 10,880
     - -2.0%
     - 21.6%
     - 62.9%
   * - max
     - area and coupling at typical occupancy
     - 10,880
     - -2.1%
     - 21.5%
     - 63.4%
   * - max
     - most within 10%
     - 10,880
     - +0.8%
     - 24.6%
     - 67.6%
   * - max
     - most within 10%, searched on the other half
     - 10,880
     - +0.9%
     - 24.6%
     - 67.3%
   * - min
     - flow
     - 10,880
     - -1.9%
     - 18.9%
     - 65.6%
   * - min
     - least squares
     - 10,880
     - -0.5%
     - 18.4%
     - 70.7%
   * - min
     - area and coupling at typical occupancy
     - 10,880
     - -0.5%
     - 18.2%
     - 70.6%
   * - min
     - most within 10%
     - 10,880
     - +1.1%
     - 19.6%
     - 73.5%
   * - min
     - most within 10%, searched on the other half
     - 10,880
     - +1.2%
     - 19.6%
     - 73.0%

With the flow's constants, run 9 reads a little better than the layout of
run 6 (59.6%, 64.6% and 62.6%). The searched constants gain 3 to 8 points on
the flow's own and still miss the target by 16 to 22 points. The held-out
halves read the same, so the search does not merely follow the sample. It wins
its points by trading one group of nets for another, and moves met4 up by 8 to
22%:

.. list-table::
   :header-rows: 1

   * - Layer
     - nom, flow (pF/um)
     - nom, searched
     - max, flow
     - max, searched
     - min, flow
     - min, searched
   * - met1
     - 1.8667e-04
     - 2.0352e-04
     - 2.0884e-04
     - 2.0386e-04
     - 1.6064e-04
     - 1.8253e-04
   * - met2
     - 1.6620e-04
     - 1.5952e-04
     - 1.9922e-04
     - 1.8501e-04
     - 1.4555e-04
     - 1.4176e-04
   * - met3
     - 2.1500e-04
     - 2.0372e-04
     - 2.4101e-04
     - 2.3461e-04
     - 1.8467e-04
     - 1.7915e-04
   * - met4
     - 1.8250e-04
     - 2.2187e-04
     - 2.1609e-04
     - 2.3390e-04
     - 1.6039e-04
     - 1.9184e-04

The searched constants are not recommended for the flow. They miss the target
too, they were chosen on one layout, and they leave the kit's rules by up to
22% on one layer for a gain of a few points. The flow's constants are centred
(median error within 2.2% at every corner), which is what placement, the clock
tree and global route need, and the ECO and the final timing already use
OpenRCX's extraction.

Error by neighbour occupancy
----------------------------

For every routed segment, the occupancy is the share of its length that other
nets or the power grid hold on the two adjacent tracks of the same layer. A
net's occupancy is the mean over its segments, weighted by length. The median
net reads 44.8%, and the middle 80% of nets lie between 14.0% and 76.6%. Over
all routed wire, met1 reads 46.5%, met2 42.0%, met3 33.0% and met4 54.4%,
close to the half-full tracks that the flow's RC assumes, so the constants are
centred and the spread is what they miss. The table gives the error of the
flow's constants in each bin.

.. list-table::
   :header-rows: 1

   * - Occupancy
     - Nets
     - Coupling share of OpenRCX (nom)
     - Median error nom / max / min
     - Within 10% nom / max / min
   * - 0 to 10%
     - 779
     - 33.1%
     - +30.1% / +38.9% / +23.5%
     - 8.0% / 2.7% / 14.9%
   * - 10 to 20%
     - 883
     - 40.7%
     - +12.1% / +18.2% / +8.5%
     - 40.8% / 23.6% / 57.6%
   * - 20 to 30%
     - 1,313
     - 43.7%
     - +5.9% / +9.5% / +3.8%
     - 73.0% / 52.8% / 85.0%
   * - 30 to 40%
     - 1,651
     - 47.6%
     - +2.5% / +5.1% / +1.1%
     - 89.8% / 74.8% / 93.7%
   * - 40 to 50%
     - 1,667
     - 52.5%
     - -0.6% / +2.1% / -1.7%
     - 93.4% / 84.7% / 94.7%
   * - 50 to 60%
     - 1,420
     - 58.1%
     - -4.5% / -1.0% / -5.4%
     - 88.2% / 93.5% / 87.9%
   * - 60 to 70%
     - 1,264
     - 63.0%
     - -8.7% / -4.3% / -9.3%
     - 59.7% / 84.3% / 56.0%
   * - 70 to 100%
     - 1,903
     - 68.6%
     - -14.1% / -8.6% / -14.3%
     - 21.0% / 58.5% / 16.7%

The error falls steadily with occupancy, from +23 to +39% on nets whose
neighbour tracks are nearly empty to -9 to -14% on nets in full bundles. These
are the open-area and bundle nets of run 6. Only the bins from 30 to 60% come
near 90% within 10%.

What limits a per-layer RC
--------------------------

The fit of area and coupling parts gives each layer's sensitivity to its
neighbours. At nom, met2 carries 1.19e-4 pF/um of area and fringe capacitance
and 0.94e-4 pF/um more when both neighbour tracks are full. A constant that is
exact at the typical occupancy stays within 10% only for nets whose occupancy
lies within 0.1 times that constant divided by the coupling part. This window
is 19 points on met1, 17 on met2, 14 on met3 and 15 on met4 at nom, and 14 to
22 points over the three corners. On run 9, 49% of the signal nets lie within
17 points of the median occupancy. No value of the constants can therefore
bring 90% of these nets within 10%.

Estimates that follow each net's surroundings do reach the target. They are
fitted on the same nets and are not a layer RC, because they need the routed
layout.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Within 10% nom / max / min
     - 90th percentile nom / max / min
   * - Each net's own occupancy on each layer
     - 91.5% / 88.0% / 93.0%
     - 9.2% / 10.8% / 8.2%
   * - The same, fitted on the other half
     - 91.3% / 87.9% / 92.8%
     - 9.3% / 10.9% / 8.3%
   * - Own occupancy, and wire density of the layers below and above in
       10 um cells
     - 93.5% / 94.6% / 94.3%
     - 7.7% / 7.1% / 7.2%
   * - The same, fitted on the other half
     - 93.5% / 94.5% / 94.3%
     - 7.8% / 7.2% / 7.4%

To meet the requirement, the estimate must know for each net how full its
neighbour tracks are and how dense the layers above and below it are. Before
detailed routing the only source of that is the global router's usage of each
gcell, which this run did not try. After detailed routing it is the extraction
itself.

The check
---------

The flow's constants fail the check at every corner, as before:

.. code-block:: text

   rc_correlation: per-layer constants chosen on this layout reach nom 68.8%, max 67.6%, min 73.5% within 10%
   rc_correlation: FAIL, nom 62.8% within 10%, max 65.0% within 10%, min 65.6% within 10% (needs 90%)

The copy of the RC scaled by 1.3 fails with 20.9%, 6.3% and 26.8% within 10%,
as it must. A missing or empty segment table stops the comparison with
``FAIL, cannot compare``.

Open items
----------

* The requirement is unmet at all three corners, by every per-layer RC tried.
* The context estimates were fitted and measured on one layout. Their halves
  are held out from the same layout, not from another one.
* Macro obstructions and the cells' own li1 and met1 shapes are not counted as
  neighbours or as layers below, so wires beside or over a macro read as more
  open than they are. Segments of non-default width, which cover two tracks,
  are not measured.
* Only the two adjacent tracks count. Coupling across a gap of one track is
  left to the fit.
* Clock nets read 55.5%, 37.5% and 77.4% within 10% with the flow's
  constants, and are not part of the verdict.
