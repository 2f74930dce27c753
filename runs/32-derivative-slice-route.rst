Derivative slice: clock tree, global route, detailed route stopped
===================================================================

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
flat timing session (7 to 11 GB) ran beside it. The second attempt ran with
``oom_score_adj`` at 1000, so that the kernel took the route and not a
release run. The route is started again once the release runs have ended;
nothing in the flow changes for it.
