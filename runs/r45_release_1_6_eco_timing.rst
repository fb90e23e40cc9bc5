Run 45: release 1.6's patch timed on propagated clocks
======================================================

``make eco-timing`` and the patch stage's final step read the constraints
before they set the built-tree flag, so the sign-off helper that the
constraints source left every clock ideal. The patch nets of release 1.6
were therefore timed without the skew between the leaves that clock the
taken spares and the registers around them. Commit c435569 sets the flag
first in both places.

Run 45 rebuilt release 1.6 at c435569 in a checkout of its own with an empty
build folder (``make eco``), extracted the sign-off's parasitics
(``signoff run signoff/csi_agg_eco.toml --only parasitics``: PASS, 3 of 3
corners) and ran ``make eco-timing``. The ECO's final DEF came out byte for
byte equal to run 41's (sha256 1c653e14495c6043), since the flag changes only
what is timed. The copy with ``clk_rx`` at 2 ns failed first, as it must::

   Error: eco_timing.tcl, 73 eco_timing: a patch net misses timing at ss_100C_1v60 in mode func

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Corner and mode
     - Nets
     - Setup, ideal (run 41)
     - Setup, propagated
     - Hold, ideal (run 41)
     - Hold, propagated
   * - ss_100C_1v60 func
     - 85
     - +7.403
     - +7.098
     - +0.918
     - +0.747
   * - ss_100C_1v60 shift
     - 85
     - +16.700
     - +15.177
     - +0.918
     - +0.747
   * - tt_025C_1v80 func
     - 85
     - +8.382
     - +8.235
     - +0.466
     - +0.354
   * - tt_025C_1v80 shift
     - 85
     - +22.168
     - +22.001
     - +0.466
     - +0.354
   * - ff_n40C_1v95 func
     - 85
     - +8.769
     - +8.653
     - +0.269
     - +0.218
   * - ff_n40C_1v95 shift
     - 85
     - +24.354
     - +24.225
     - +0.269
     - +0.218

Every patch net still meets setup and hold at every corner in both modes:
at least +7.098 ns of setup and +0.218 ns of hold, 0.305 and 0.051 ns less
than the ideal-clock figures. The final step's stage margin now reads::

   10_final: setup WNS 0.284 ns TNS 0.000 ns (slow), hold WNS 0.139 ns TNS 0.000 ns (fast), area 3094884 um2, margin 0.00 ns met

which agrees with the sign-off's own slack of run 41 (+0.287 and
+0.139 ns). The sign-off itself always timed on propagated clocks, so its
verdicts for release 1.6 stand. Not rerun: the rest of the sign-off on this
build.
