Bank straps in the final stage: slices pass, both tops miss slack
=================================================================

Run 26's trial moved into the flow at commit 5a169f6: ``final.tcl`` calls
``bank_pin_straps`` for the banks after the supply connections, and
``bank_straps.tcl`` is an input of the slice's ``6_final`` and of the ECO's
``8_4_eco_final``. The script now makes one pass over the grid (6 s where
the trial took 24 minutes) and writes the trial's DEF byte for byte. The
pending rows for the tops' DRC were removed (commit 11991a9). This run is
``make`` on that flow, over run 26's build folder, on commit 11991a9 and
the documentation commit after it. Figures are at SS with 5% OCV and are
sign-off's unless marked; figures through the banks are estimates.

What make rebuilt
-----------------

- Slice: ``6_final`` only (``bank straps: 440 drawn``, 1,672 M4 via
  landings inside banks, all on a strap). The views followed: the
  abstract, netlist and SDC came out the same as run 26's, while the SPEF
  and the slow and typical timing views moved by about 0.005 ps (the straps
  add coupling to the extraction).
- Top: the slice's slow view is an input of every top stage, so the top
  was built again from ``2_1_floorplan`` (synthesis unchanged): floorplan to
  global route about 25 minutes, detailed route 58 minutes, routed hold
  stage about 70 minutes (365 hold buffers on 256 pins, 22 and 2 slew
  buffers). The routed DEF holds 970,720 components (run 23: 970,392).
- ECO slice: ``8_2`` to ``8_4`` from the new base (about 50 minutes; the
  final stage finds the 440 straps already there and draws none), its views,
  and the ECO top on the new base top.

Sign-off
--------

``signoff run signoff/NAME.toml --record``, the slices on four jobs, then
the tops on seven and six jobs side by side::

  SIGNOFF PASS qm_slice: 28 passed
  SIGNOFF PASS qm_slice_eco: 29 passed

Slice: setup +5.425 ps, hold at FF +4.496 ps, power 38.559 mW, DRC passes
on 36 of 132 windows, LVS passes. ECO slice: setup +5.321 ps, hold at FF
+4.497 ps, 38.568 mW. ``make check-eco``: 69 cells added, 0 moved, resized
or removed, 0 of 714 clock-tree cells changed; ``check-eco-bad`` fails as
required. Scan shift passes all 7 chains of both slices, the four-state
check passes on both RTL revisions, and their bad cases fail as required.

Both tops fail the slack check, with the same two paths (the figures that
``--record`` wrote into ``signoff.csv``):

=========================== ============ ============ ==========
figure                      top          ECO top      limit
=========================== ============ ============ ==========
setup, func, SS             -6.119 ps    -6.079 ps    >= 0
hold, func and shift, FF    -5.779 ps    -5.779 ps    >= 0
power                       313.88 mW    313.96 mW    --
wire length                 279,547 um   279,547 um   --
=========================== ============ ============ ==========

The other checks of both tops had passed when the machine was shut down.
The DRC check, which decides whether the straps closed the tops' M4.W.3
markers, had not yet printed to the part of the log that was read; its
verdict was lost with the machine and is not claimed here. The next run
judges it.

The two paths
-------------

- Setup: ``scan_in[58]`` into ``u_slice7/scan_in[5]``. Placement's
  ``place3788`` (BUFx3) drives 20.5 fF and takes 166 ps, then
  ``wire5528`` (BUFx16f) 100 ps. Only the placement-stage repair times this
  path; the routed hold stage adds hold buffers and slew buffers and never
  repairs setup, and the rebuilt placement left this net longer than in
  run 23 (+45.8 ps there).
- Hold, on ``cfg_clk``: ``ring_rst_n$_DFF_P_/QN`` into
  ``ring_in_ready$_DFF_P_/D``. The capture clock runs through
  ``wire5596``, ``wire5595`` and ``clock_split5602`` and arrives 70 ps after
  the launch clock through ``clock_split5610``. The flow's own extraction
  after the routed hold stage's last route (``5_5_slew_input.spef``) reads
  the same -5.78 ps, so the miss is in the flow's reach: it was not short
  when the hold stage timed the routed database before its own repair and
  route, or it became short in them.

Both are misses that a last timing pass on the final route would see. The
fix is a new stage, ``5_5_timing`` (``timing_eco.tcl``): the database the
routed hold stage hands on is extracted and timed at every corner again,
hold buffers go in front of endpoints still short of the margin, and on
setup paths short of ``route_setup_margin`` the cell with the longest stage
is swapped for a stronger one of the same function, then the changed nets
are routed again.

Not run here
------------

- Flat timing and the targets (``make own-sta-checks``), the top scan shift
  and ``make handoff`` were not run on this build.
- A slice build from an empty folder, started beside the two top sign-off
  runs, was stopped by the kernel for want of memory in its detailed route.
- The machine was replaced before the run's record could land, and its
  build folder with it; the figures above are those written down during
  the run and the ``signoff.csv`` rows it recorded.
