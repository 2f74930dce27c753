Top: clean build on the signed-off slice, with per-column clock taps
===================================================================

This is the first top built by ``make views LEVEL=qm_top`` from an empty
folder on run 15's slice views, with the clock trunk that gives each slice
column its own north tap (commit 91a8657). It took 2 h 35 min on seven
threads, the detailed routes on fourteen, while the ECO slice routed beside
it. ``signoff run signoff/qm_top.toml --record`` ran on it whole, DRC
included, with run 15's slice report in place. The machine was shut down
while the run's DRC and levels checks were still going, and the build folder
went with it, so the run is not recorded in ``signoff.csv``; the figures
below are the lines it had printed by then. Figures are at SS with 5%
OCV and are sign-off's unless marked; figures through the banks are
estimates.

Causes and fixes
----------------

Long wires. Flat timing of run 17 read -38.7 ps of setup on
``scan_in[50]`` into slice 6. Its last top buffer drove a single wire of
about 400 um to the slice's pin, and the slice's input buffer took 301.5 ps
with the slew that arrived. A slice's timing view sets no slew limit on its
inputs, so the placement repair had nothing to fix there. The placement
stage now also runs ``repair_design -max_wire_length 150`` (top only, in
``long_wires.tcl``)::

  [INFO RSZ-0037] Found 47 long wires.
  [INFO RSZ-0038] Inserted 70 buffers in 51 nets.
  worst slack max 10.90

Clock. The north strip's registers are split by slice column, each column
with its own tap on the balanced branch tree, and the routed trim then
brought every group to the target on extracted parasitics::

  clock trim: top registers 2236, mean 595.1 ps, min 590.8, max 599.1
  clock trim u_slice0        622.4 ->  593.9 ps

The tree stage took 6 minutes (62 in run 14), and the routed hold stage
added 31 hold buffers and 17 slew buffers, where run 17 added 853 and 55:
the tree stage's hold repair now reads the routed slice's views.

Slew after the hold stage's route. One pin stays over the limit::

  fail slew/func/SS: 1 pins over; worst place3553/A 0.3482 ns (at most 0.32)

It is slice 5's ``enq_note_valid[1]``, which leaves the north edge and runs
down the channel. The routed hold stage read it at 16.6 fF before its
detailed route and passed it; the route took it on a detour to 31.6 fF. The
hold stage now extracts its routed result once more and buffers any net
over 90% of the limit half-way to its farthest load, then routes again
(``slew_eco.tcl``, commit 80e4aa6). On a copy of this database it found
this net and one more (2 buffers). Its route and sign-off wait for the
next build of the top.

Results
-------

Of the checks that had reported, all passed but electrical: lock, size,
structure, design, equivalence, placement, coverage, crossings, bench (16
of 16 runs), gate-level simulation, parasitics, slack, corners, grid, rtl,
macros, power, clocks, constrained, exceptions, sdc, LVS, IR drop, routing
and mutants. The IR check loaded each slice at 38.56 mW.

=========================== ============ ============ ============
figure                      run 17       run 19       limit
=========================== ============ ============ ============
setup, SS                   +35.2 ps     +45.1 ps     >= 0
hold, SS                    +18.0 ps     +17.8 ps     >= 0
hold, TT                    +9.6 ps      +12.4 ps     >= 0
hold, FF                    +4.5 ps      +6.8 ps      >= 0
slew, worst pin             0.287 ns     0.348 ns     0.32 ns
IR drop, VDD                2.23%        2.08%        2.5%
IR drop, VSS                2.23%        2.23%        2.5%
hold buffers, routed stage  853          31           --
slew buffers, routed stage  55           17           --
top register clock mean     --           595.1 ps     595 ps
slice clock means           595.2-596.9  593.6-595.7  595 ps
=========================== ============ ============ ============

The clock means are the trim stage's, on extracted parasitics. The global
route's trunk report read a block mean of 663.6 ps against its aim of
665 ps (the trunk stage aims above the target, since the trim only takes
delay out), with 45.5 ps between branches.

Not run here
------------

The DRC and levels checks did not report before the shutdown. Flat timing
of the whole block (both modes, SS and FF) and the target check were
running and did not finish, so the block's clock mean and spread over all
registers were not measured on this run. The scan shift simulation passed
all 60 top chains and all 7 slice chains, and the four-state check passed.
The route of the slew fix and the sign-off of its result belong to the
next clean build.
