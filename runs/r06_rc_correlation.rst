Run 6: RC correlation of the flow's layer RC with OpenRCX
=========================================================

The requirement is that the flow's layer RC predicts OpenRCX's total net
capacitance within 10% on 90% of the nets over 100 um. On the first routed
layout (run 4), ``scripts/rc_correlation.tcl`` applied the flow's per-layer
capacitance to each net's routed length on each layer, added pin capacitance
from the corner's Liberty, and compared with OpenRCX at the same corner. Clock
nets, which use a non-default rule, are reported but left out.

.. list-table::
   :header-rows: 1

   * - Corner
     - Nets
     - Median error
     - 90th percentile of absolute error
     - Within 10%
   * - nom
     - 10,867
     - -1.7%
     - 20.7%
     - 59.6%
   * - max
     - 10,867
     - +1.4%
     - 25.3%
     - 64.6%
   * - min
     - 10,867
     - -2.8%
     - 18.6%
     - 62.6%

The averages agree, but the spread between nets does not. Per-layer
constants fitted to OpenRCX over all nets reached only 64.9% (nom), 62.2%
(max) and 71.3% (min), so no choice of one value per layer meets the target
on this layout. The flow's RC takes the layer below as a full plane and the
neighbouring tracks as half full. Nets in open areas (ports at the die edge,
channels beside the macros) carry far less coupling and read +37 to +44% high,
and nets in dense bundles read about 10% low. Meeting the target needs an
estimate that follows each net's surroundings, not another set of constants.

The check fails on a copy of the RC scaled by 1.3 (24.0%, 6.4% and 30.5% within
10%), as it must. It has not been seen to pass, since the real RC misses.
