Top level placement on the slice views
======================================

This run places ``qm_top`` with ``make report LEVEL=qm_top``. The eight slices
are hard blocks, read from the abstract and the slow Liberty view that ``make
views LEVEL=qm_slice`` wrote from the placed slice of run 04 D. Those views
have ideal clocks inside the slice, so every figure here is an estimate until
the slice has its clock tree.

Floorplan
---------

The slice die is 52.92 x 211.14 um. The slices stand at a 62.208 um pitch,
which leaves channels of 9.29 um and keeps each slice origin on the 0.432 um
grid. The 20.7 um west strip takes the ring, scan and reset pins, the 17.3 um
south strip the egress pins under each slice, and the 23.2 um north strip the
512 ingress pins at the middle. The die is 512.78 x 252.18 um (2.03 to 1).
The grid adds M7 straps at 10.8 um, which tap the slices' M6 straps.

The abstract first blocked M6 whole, and pdngen then made no via to the
slices' M6 supply pins (PSM-0069, "Unconnected instance u_slice0/VDD"). The
views script now leaves the supply pin layer out of the obstruction.

Result
------

::

  worst setup slack: -34.3 ps
  worst hold slack: 29.7 ps
  tns setup: -749.9 ps
  cells: 18047
  utilization: 71.8% (cells 2814 um2, banks 89388 um2, core 128489 um2)

The failing paths all start at ``scan_en``, which the flow leaves free so
that shift paths get hold repair: 500 ps of input budget and 290 ps of
buffers from the west edge to ``u_slice7``, against the slice view's 456 ps
setup at its own ``scan_en`` tree. With ``scan_en`` and ``scan_mode`` held at
their functional values, as sign-off holds them, the worst setup slack is
+18.2 ps, from ``rst_n`` into ``u_slice5``. Of the 2,335 top flops, 1,825 sit
in the north half and 510 in the south half.

Not yet checked: the top's clock trunk, routing, the grid above M7 and its
drop, and flat timing with both levels.

Second run: scan controls and cfg_clk chains
--------------------------------------------

The first run's misses came from ``scan_en`` at a 500 ps input budget, spread
over 290 ps of buffers to the far slices, against the 456 ps setup of each
slice's own ``scan_en`` tree. Once the SDC also timed the nine ``cfg_clk``
chains' scan pins against ``cfg_clk`` (the early sign-off run had flagged
them as held by a maximum delay alone), the same path read -70.3 ps. The scan
controls change only between patterns, with the clock stopped, and sign-off
holds them in functional mode, so the SDC now gives them a 100 ps arrival in
the flow and keeps the 500 ps budget for the scan data pins.

::

  worst setup slack: 8.0 ps
  worst hold slack: 29.7 ps
  tns setup: 0.0 ps
  cells: 18041
  utilization: 71.7% (cells 2801 um2, banks 89388 um2, core 128489 um2)

The figures are the same with the scan controls held, as sign-off holds
them. The worst path is now the core reset: one distribution register drives
all eight slices' ``rst_n`` pins through 520 ps of buffers to ``u_slice7``.
A copy of the register beside each slice would remove that, at the cost of
keeping the copies apart in synthesis; it was not done yet.
