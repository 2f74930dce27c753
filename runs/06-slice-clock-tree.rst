Slice clock tree
================

These runs build the clock trees of ``qm_slice`` on the placed database of
run 04 with ``make cts LEVEL=qm_slice``, and repair setup and hold on
propagated clocks. ``make clock-report`` then reads the result at SS and at
FF, each in a session of its own. Timing uses placement parasitics with the
clock wires estimated on M5, and every figure through a bank is an estimate.

The tree
--------

``clk`` reaches 293 free flops, 118 clock gates (3,272 flops behind them) and
the 16 clock pins of the eight banks. The builder gives the pin net one root
buffer (BUFx12f) at the middle of the core and a tree under each clock gate,
and then balances the free flops against the gated ones with 12 delay
buffers. We add a second BUFx12f right at the clock pin, so the top drives a
single buffer input at the middle of the south edge. ``cfg_clk`` gets a small
tree of its own for its 64 flops.

The banks are taken off the net before the tree is built and put back after
it. A bank clock pin loads 25 fF, so we give
each bank a BUFx8 of its own, placed at its pins and driven from the same
net as the leaf buffer nearest to it.

Runs
----

===== ================================= ========= ========= ========= ======== ==========
run   banks                             clk mean  spread    banks     hold     SS setup,
                                        (ps)      (ps)      (ps)      buffers  hold (ps)
===== ================================= ========= ========= ========= ======== ==========
A     on the nearest leaf net           270.8     128.2     305-385   826      +1.2, +19.2
B     own BUFx8 beside the nearest leaf 270.6     42.6      292-325   586      +2.3, +18.0
===== ================================= ========= ========= ========= ======== ==========

Latency is the mean of the early and late arrival at each register's clock
pin, as the port budgets count it, and the spread is the largest less the
smallest. Banks are left out of the mean.

Run A hung both banks of a column side on one leaf net. That net then carried
up to 100 fF of pins and 33 um of wire. 33 flops came out more than 30 ps
late, up to 113 ps after the mean, and the banks up to 114 ps after it.
Before repair the design read -60.8 ps of setup and -137.7 ps of hold (566
endpoints). Run B gives each bank its own buffer. Before repair it read
-18.8 ps and -45.1 ps (398 endpoints), and every ``clk`` register lies within
30 ps of the mean.

Run B is the current state. At SS::

  clk registers 3565: mean latency 270.6 ps, min 255.4, max 298.0, spread 42.6 ps
  cfg_clk registers 64: mean latency 88.2 ps, min 87.4, max 88.7, spread 1.3 ps
  worst setup slack: 2.3 ps
  worst hold slack: 18.0 ps

Slew, capacitance and fanout show no violator. For the top this means that
the slice adds 270.6 ps at SS behind its clock pin, so the top's trunk must
supply the other 324.4 ps of the 595 ps mean. The slice's own 42.6 ps of spread
leaves 57 ps of the 100 ps for the top's registers and the eight branches.

Fast corner
-----------

At FF the same database reads::

  clk registers 3565: mean latency 164.3 ps, min 155.6, max 188.2, spread 32.6 ps
  worst setup slack: 321.7 ps
  worst hold slack: -31.1 ps
  tns hold: -6620.4 ps

The worst misses are the bank inputs. The bank models have a typical view
only, so their 50 ps hold time is the same at every corner, while the flops
and the paths into the banks get faster. A hold repair at FF alone (509 buffers) cleared FF hold but put
hold buffers on ``lanes[0].u_deq.d1_index[0]``, whose path into the
occupancy registers then missed setup at SS by 31.2 ps (TNS -389 ps). Both
corners have to be seen by the same repair, which ``open.tcl`` does not offer
because it loads one corner, so the routed database still carries the FF hold
misses.

Not checked here: routed parasitics (run 07) and timing in shift mode.
