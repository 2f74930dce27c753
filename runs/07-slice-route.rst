Slice routing
=============

These runs route ``qm_slice`` from the clock tree database of run 06 with
``make route LEVEL=qm_slice``: global routing on M2 to M5 (5_1_grt.odb),
then detailed routing with eight threads (5_route.odb). The power grid's
straps stay on M5 and M6, so signal and clock wires end at M5. Timing at
global route uses the router's own parasitics at SS.

Global route
------------

The first global route fit the routing resources but put the clock nets on
M2 and M3 as freely as any signal, while the tree had been built for M5
wires. Routing the clock on M4 and M5 only, as the tree assumed, gained
24 ps of setup and 14 ps of hold, and the layers' demand hardly moved.

===== =================================== ========= ========== ========= ====== ====== ====== ====== ==========
run   settings                            WNS (ps)  TNS (ps)   hold (ps) M2 %   M3 %   M4 %   M5 %   overflow
===== =================================== ========= ========== ========= ====== ====== ====== ====== ==========
A     clock on M2 to M5, 0.25 everywhere  -60.0     -2,127     +1.2      40.7   49.7   10.3   21.4   0
B     clock on M4 and M5                  -36.1     -1,068     +14.8     40.4   49.1   10.7   22.3   0
C     as B, 0.5 on M2, 0.35 on M3,        -40.0     -1,481     +13.5     49.3   51.7   16.1   27.1   0
      0.1 on M4 and M5
===== =================================== ========= ========== ========= ====== ====== ====== ====== ==========

The percentages are each layer's demand over its resource after the
adjustment, so run C's M2 figure is taken over a smaller resource. Run B
needed five extra rip-up iterations before its overflow reached zero. Its
worst path in the flow's view starts at ``scan_en``, which the flow leaves
free, and ends at a ring register's scan enable under the 1,250 ps bound
between the clocks. Sign-off holds ``scan_en`` low in functional mode, so
that path is not timed there. The mean ``clk`` arrival reads 283.2 ps here,
against 270.6 ps on placement parasitics.

ASAP7's technology LEF has no antenna rules and the library has no diode
cell. ``check_antennas`` runs and finds nothing (0 nets, 0 pins), and there
is nothing to repair.

Run B is the routed one. Run C moves 19% of the M2 demand to M4 and M5,
which should ease detailed routing, whose markers sit mostly on M2 (see
below), but it was judged at global route only.

Detailed route
--------------

Detailed routing of run B ran on eight threads while other jobs shared the
machine. Its markers by iteration:

========== ======== ======== ===============================================
iteration  markers  minutes  largest kinds
========== ======== ======== ===============================================
0          14,480   17.6     M2 end-of-line keep-out 6,426, M2 shorts 1,004
1          2,742    26.2     M2 end-of-line keep-out 1,398, M3 spacing 333
2          2,375    16.7     stopped at 80% of the iteration
========== ======== ======== ===============================================

Iteration 0 ends with::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0   1052      0    168      0     35      0      2
  Short                0   1004     30    295      5     26      6     20
  eolKeepOut           0   6426      0    558      0    146      0      9

Three markers in four sit on M2, where run B's global route left 40% of the
demand while M4 carried 11%. The run was converging, but at this pace it
could not reach zero markers, the final stage and a sign-off run within the
time set for this step, so it was stopped 80% into iteration 2 and no
5_route.odb was written.

Not checked: a complete detailed route, the final stage on a routed
database, the GDS, extracted parasitics, setup and hold on routed wires at
SS and FF, and the sign-off run. The final stage and the GDS streaming were
run once on the unrouted clock tree database in a scratch folder, where they
placed 141,921 fill cells and wrote all four files with no empty cell other
than the two bank masters. Run C's layer adjustments are the next thing to
try, to be judged by the markers of iteration 0 against run B's.
