Derivative slice: clock tree and route
======================================

``make views LEVEL=qm_slice_p2048`` on commit dd64f80 continued run 31's
placement, at nice 10 beside the build of release 1.0.1 (run 30). Timing is
at SS with the SDC's derates and uncertainty; figures through the banks are
estimates.

Clock tree and hold
-------------------

The tree and the hold repair at FF (``4_2_hold``) left setup at -1.6 ps and
hold at +9.8 ps on placement parasitics with propagated clocks. The repair
found 594 endpoints short of the flow's 10 ps margin and inserted 681 hold
buffers, where 1.0's slice in run 30 had 564 and 644.

Global route
------------

Global routing ended with no overflow after its extra iterations, and
335,327 um of wire::

  Total          1155524        438435           37.94%             0 /  0 /  0
  worst slack max -54.56
  worst slack min 28.08
  tns max -1536.01
  mean clk arrival 294.6 ps

The worst path is the one that run 31 placed at +7.6 ps, from a bitmap word
through the search and page select to ``lanes[1].u_enq.rsp_addr[5]``. The
routed repair stage (``5_3_eco``) works on the routed and extracted database
after the detailed route. 1.0's slice, which that stage closes to +5.4 ps,
reads much the same at global route.

======================== ============ ============
global route, SS         1.0 (run 30) run 32
======================== ============ ============
worst setup              -51.9 ps     -54.6 ps
total negative setup     -866.7 ps    -1,536.0 ps
worst hold               +19.1 ps     +28.1 ps
mean clk arrival         284.7 ps     294.6 ps
======================== ============ ============

Detailed route
--------------

The detailed route was killed by the kernel twice for want of memory, in
its second optimization pass, at 14.2 GB::

  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 10% with 3033 violations.
      elapsed time = 00:01:42, memory = 14245.12 (MB).
  Killed

Both times the two top-level sign-off runs of run 30 (9 and 11 GB) and a
flat timing session (7 to 11 GB) ran beside it. The second and third
attempts ran with ``oom_score_adj`` at 1000, so that the kernel would take
the route and not a release run. The third, started once the tops' DRC had
begun and their memory had fallen, finished in 48 min 40 s on eight threads
with no violation, at a peak of 18.4 GB::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 04:25:52, elapsed time = 00:48:40, memory = 16117.83 (MB), peak = 18383.37 (MB)

Routed repair
-------------

The routed repair stage (``5_3_eco``) times the extracted database at SS and
FF and swaps the cells of failing paths to faster thresholds in place. It
took the derivative from -76.5 ps to +6.2 ps in two rounds, where 1.0's
slice of run 30 went from -55.3 ps to +5.8 ps::

  worst slack max -76.46
  round 1: 421 cells swapped
  worst slack max -18.81
  round 2: 33 cells swapped
  worst slack max 6.23
  round 3: 0 cells swapped

The 454 swapped cells are about 1% of the slice (126 in 1.0), against the
25% that the SLVT limit allows. Hold read -4.9 ps before the routed hold
stage.

Routed hold stage
-----------------

The hold repair added 121 buffers on 121 pins, and its detailed route of
the changed nets then stopped with markers left::

  Error: hold_eco_route.tcl, 68 detailed route left 897 violations, see build/qm_slice_p2048/reports/5_4_hold_drc.rpt

The markers were not read in this run. The final stage and the views are
not built, so the derivative top stands on early views (run 33).
