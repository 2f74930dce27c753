Reserved-minimum ECO on run 15's signed-off slice
=================================================

This run applies the third version of the reserved-minimum patch to run
15's final slice database with ``make eco-layout`` in the main build
folder, then writes the ECO slice's synthesized netlist and views and runs
``signoff run signoff/qm_slice_eco.toml --record`` on it. Figures are at SS
with 5% OCV and are sign-off's unless marked; figures through the banks are
estimates.

Detailed route
--------------

The placement stage added the same 69 cells as on run 13 (8 flops), all
legalized into filler sites between y = 200 and 207 um. Its first detailed
route stopped in its second iteration::

  [ERROR DRT-1231] Pin u_occupancy.parity\[0\].entry\[30\].cells\[5\]$_SDFFE_PN0N_/D does not have access point
  DRT-1231 on 1 nets, removing their wires too

The flop is a base cell two sites from a new AND2 in the patch's rows. The
routed hold stage then removed that net's wires and routed again, but the
second route started from the first one's unfinished wires and kept 219
spacing errors on M2, most of them between clock wires and the rails,
through all 64 iterations::

  Error: hold_eco_route.tcl, 68 detailed route left 219 violations

The placement stage now also removes the wires of every signal net on a
cell within 1 um of a new cell (786 nets, 906 in all with the patch's own),
so that the route rebuilds the patch's neighbourhood from its guides in
one pass. Clock nets keep their wires. A second try of this route was
killed by the kernel for want of memory, with the top's sign-off and two
flat timing sessions beside it (47 GB in all), and was started again.

The third try read 612 violations after its first pass (the patch's
neighbourhood rebuilt from guides) and was in its second iteration when the
machine was shut down. The build folder went with it, so this run ends
there.

Not run here
------------

The ECO slice's route did not finish, so its views, its sign-off and the
ECO top were not run on run 15's slice. The route is taken up again on the
rebuilt base slice in run 21.
