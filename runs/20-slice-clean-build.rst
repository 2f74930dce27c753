Slice: clean build on a new machine
===================================

The machine that held runs 18 and 19 was shut down and its build folder
was lost. This run rebuilds ``qm_slice`` with ``make views LEVEL=qm_slice``
from an empty folder on commit 80e4aa6, whose slice flow is run 15's, and
runs the whole ``signoff run signoff/qm_slice.toml --record`` on it. It
shows that a clean checkout gives the signed-off slice again. Figures are
at SS with 5% OCV and are sign-off's unless marked; figures through the
banks are estimates.

Flow
----

The build took 3 h 45 min on eight threads, from 10:44 to 14:29, with the
first CI check of the day beside it for 25 minutes. Detailed routing took
1 h 20 min and ended with no violations; the routed hold stage's route took
about 50 minutes. Every stage that reports a figure repeated run 15's::

  worst slack max 5.77
  cells swapped on the routed database: 126
  hold buffers added: 16 on 16 pins, cells changed: 17
  slew buffers added: 1 on 1 nets

Results
-------

The whole run ends in ``SIGNOFF PASS qm_slice: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and ``--record`` wrote
the same 17 figures as run 15, so ``signoff.csv`` did not change::

  VDD  Worstcase IR drop: 2.64e-03 V   Percentage drop  : 0.42 %
  VSS  Worstcase IR drop: 2.91e-03 V   Percentage drop  : 0.46 %

=========================== ============ ============ ============
figure                      run 15       run 20       limit
=========================== ============ ============ ============
setup, SS                   +5.4 ps      +5.4 ps      >= 0
hold, SS                    +18.4 ps     +18.4 ps     >= 0
hold, TT                    +11.2 ps     +11.2 ps     >= 0
hold, FF                    +4.5 ps      +4.5 ps      >= 0
IR drop, VDD                0.42%        0.42%        0.5%
IR drop, VSS                0.46%        0.46%        0.5%
cells, placed               36,100       36,100       --
utilization, routed         57.4%        57.4%        --
power                       38.6 mW      38.6 mW      --
clk mean latency            265.6 ps     265.6 ps     --
clk skew                    53.1 ps      53.1 ps      --
=========================== ============ ============ ============

The scan shift simulation on this netlist passed all 7 chains (3,629 flops,
five of 595, one of 590 and the ``cfg_clk`` chain of 64), and the
four-state check passed on the RTL.

Not run here
------------

The top was started on these views beside the ECO's route and did not
finish in this session; its stages are kept in the build folder.
