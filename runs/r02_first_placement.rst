Run 2: first placement and the read-register fences
===================================================

The first placement of the real netlist (44,849 cells) left each macro's 32
read registers free. The placer put them up to 2 mm from their macro, so every
read bus ran from a macro's ``dout1`` pins across the field, and the
half-period read path (data after the falling edge, captured at the next rising
edge) lost its margin. A stand-in pool manager made the effect plain: the
global route overflowed on 1,787 edges, with a peak of 311% at the read channel
mouths.

Fences of 20 um beside each macro's read pins now hold its read registers.
Their clock leaf stays local too, which the clock tree plan needs.

.. list-table::
   :header-rows: 1

   * - Real netlist
     - Without fences
     - With fences
   * - Read register distance from its macro, median / maximum
     - 514 / 2,087 um
     - 113 / 213 um
   * - Half-period read path slack at ss_100C_1v60
     - 2.76 ns
     - 3.74 ns
   * - Global route overflow (trial route of the placed design)
     - 0 edges, peak 132%
     - 0 edges, peak 138%

With the real netlist both variants route without overflow, so the fences are
kept for the read path and the clock leaves, not for congestion.

Unchecked: the trial global route was run by hand on the placed database and is
not part of the flow; the SRAM timing rests on its typical view, so its slack is
an estimate.
