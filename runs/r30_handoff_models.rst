Run 30: timing models that match the block, every pin, both modes
=================================================================

Release 1.2's views check compared twelve ports' arcs and failed on one:
the slow model gave ``usb_ready``'s hold arc 26.5 ps lower than the block's
own timing (-1.9866 against -1.9601 ns), 14.3 and 8.4 ps at tt and ff
(run 27). Both known faults of the model writer were already avoided: the
model's constraints carry no driving cell, and each corner is written in a
session with that corner alone.

Cause
-----

The worst hold path of ``usb_ready`` runs through an ``a22o_1`` that serves
as a mux. Its ``A1`` carries a signal and ``B1`` its inverse. The router's
timer, which writes the models, takes two inputs of one gate that carry the
same signal as switching together by default, and reads such a gate faster
on early paths. OpenSTA, which times the models in the views check, at
sign-off and at the chip, times each input on its own. On this gate the
router's timer read 0.2780 ns where OpenSTA read 0.3032 ns at ss, and the
model's table value at zero slew (1.93664 ns) is exactly the router's clock
less hold less data on this path.

One setting changed, everything else held, the block side unchanged:

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Corner
     - Inputs that switch together
     - Block (ns)
     - Model (ns)
     - Difference (ps)
   * - ss
     - taken together (as released)
     - -1.9601
     - -1.9866
     - -26.5
   * - ss
     - each on its own
     - -1.9601
     - -1.9603
     - -0.2
   * - tt
     - taken together
     - -1.2353
     - -1.2496
     - -14.3
   * - tt
     - each on its own
     - -1.2353
     - -1.2348
     - +0.5
   * - ff
     - taken together
     - -0.8971
     - -0.9055
     - -8.4
   * - ff
     - each on its own
     - -0.8971
     - -0.8968
     - +0.3

Release 1.1's worst tt and ff hold paths of ``usb_ready`` ended at a
``nand2_1`` with no such pair, which is why its tt and ff models agreed and
its ss model did not. Ruled out on the way: the table's index points (port
and clock slews are 0, the first index), derates (applied once, inside the
tables, since the SDC's derate has no ``-cell_check``), CRPR (0) and clock
gating or latch checks (the path ends at an ``sdfrtp`` D pin).

The model sessions now set the timer to take each input on its own before
they write the models (``VIEWS_MODEL_TIMER`` in ``tools/views.mk``; the view
script stops if the setting is missing). The fix is in how the models are
written, so no pending row is needed for it.

Every pin, every corner, both modes
-----------------------------------

The comparison now times, for all 295 signal pins, every input's setup and
hold arc and every output's clock-to-output arc, by edge and clock, on the
block's netlist with its SPEF and on each model, in one timer session per
side, mode and corner. It runs every comparison and fails at the end with
the list. A pin without an arc on one side must have none on the other. Input
paths must end at a clocked check, as a model's arc does, so the resets'
``set_max_delay -ignore_clock_latency`` bounds are timed with clock latency
on both sides (a model's check arc always holds it).

Each corner now also has a model of mode ``shift``
(``csi_agg_shift_CORNER.lib``), written from the shift constraints (scan
mode held at 1, scan enable free, the three clocks at 20 MHz), and a merged
model (``csi_agg_modes_CORNER.lib``) whose arcs carry each mode's case
analysis as a ``when`` condition: ``!scan_en&!scan_mode`` for func and
``scan_mode`` for shift. A small trial showed that OpenSTA disables an arc
whose condition is false under case analysis, for setup, hold and delay
arcs, but keeps one minimum period per pin whatever its condition, so the
merged model keeps func's minimum period. One merged file per corner times
both modes at the chip, as the chip's sign-off takes one Liberty file per
corner.

On run 29's build (``make views views-check``, 2.2 and 11.3 minutes):

.. code-block:: text

     model    mode   corner         block model  diff ps  largest on
     model    func   ss_100C_1v60    1151  1151     -4.6  usb_keep[3] max rise clk_core
     model    func   tt_025C_1v80    1151  1151     -2.9  scan_out[8] max fall clk_core
     model    func   ff_n40C_1v95    1151  1151     -1.9  scan_out[9] min fall clk_core
     model    shift  ss_100C_1v60    1171  1171     -4.6  usb_keep[3] max rise clk_core
     model    shift  tt_025C_1v80    1171  1171     +3.0  rst_core_n setup rise clk_rx
     model    shift  ff_n40C_1v95    1171  1171     -1.9  scan_out[9] min fall clk_core
     modes    (the merged model, each mode's SDC): the same twelve figures
     295 ports, tolerance 20 ps, 0 misses
   ports: PASS

The three clocks and ``scan_en`` and ``scan_mode`` have no arc in func, and
the clocks and ``scan_mode`` none in shift, on both sides. Bad inputs, each
run inside ``make views-check``: the func model at ss without ``usb_ready``'s
hold arc fails on exactly that arc (two misses, rise and fall), a copy with
``lane_data[0]``'s setup arc moved by 30 ps fails on exactly that arc (-29.4
and -29.5 ps), the typical model against the slow block fails on its
temperature and voltage, and the port buffers taken for the macro fail as
before.

The abstract
------------

The abstract now obstructs met1 to met4 over the whole block and met5 only
on the grid's 30 straps (13 ``VDD``, 17 ``VSS``), written from the layout's
special wires, which leaves 96.0% of the block's met5 to the chip. The
straps are also the supply pins. ``make views-check-abstract`` (now the last
step of ``make views-check``) reads the abstract into an empty database and
finds all 295 signal pins with antenna figures (204 inputs with a gate area,
27 of them also with a diode's diffusion area, 91 outputs with a diffusion
area), each equal to the sum over the layout's cells on the pin's net
(largest difference 0.000000 um2). The writer's own figures were already
true, so none is rewritten. A copy without ``lane_data[120]``'s figures
fails (``has no gate area in the abstract, the layout has 0.1260 um2``), and
so does a copy with met5 obstructed whole (``met5 is obstructed outside the
grid's straps over 6377989.0 um2``).

Not checked: the check compares the worst slack per pin, kind, edge and
clock, so a fault on a path that is not the worst of its key would not show.
The merged model's pulse width and clock tree delays are func's; in shift
they differ by at most 1 ps.
