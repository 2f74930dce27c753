Slice: bank clock buffers under the straps, outputs at the top's loads
======================================================================

This run rebuilds ``qm_slice`` from the floorplan on, in the main build
folder, on the flow of commit 939330a with the routed hold stage of commit
7ddc8f4 (its slew and block-margin parts, below), to GDS and views, and runs
the whole ``signoff run signoff/qm_slice.toml --record`` on it. Figures are
at SS with 5% OCV and are sign-off's unless marked; figures through the
banks are estimates.

Causes and fixes
----------------

IR drop (run 13: 0.72% on VDD against 0.5%, 4.55 mV at
``bank_clock_buffer6760``). The 31 nodes over 0.5% all sat in the two rows
of the east column's bank clock buffers (y = 64.53 and 160.65 um). A bank
clock buffer is a BUFx8 that drives two 25 fF bank clock pins, the largest
current of any cell, and it was placed at the bank's clock pin, which is at
the row's end beside the bank's halo. The M1 and M2 rails end there, and
the core's M5 straps are removed over the halo, so the nearest strap was
4.7 um away on one side only::

  bank_clock_buffer6760 at 43.524 160.38  pin 46.312 160.62  strap 38.832
  bank_clock_buffer6755 at  8.748  64.53  pin  6.608  64.62  strap 11.832

The west column's buffers were 3.1 um from a strap and read under 0.41%.
The tree stage now puts each bank clock buffer under the nearest core M5
strap at the height of its bank's clock pins (x = 11.832 um west, 38.832 um
east), which adds about 5 um of clock wire to the bank.

Output loads. The slice's SDC gave every output 3 fF. The routed top (run
14) extracted up to 31.3 fF on the notice outputs, which run the length of
the slice down a channel, 28.9 fF on the scan outputs, 26.9 fF on the
response addresses and 12.0 fF on the ring outputs. The outputs now carry
32 fF, and 12 fF on the ring. The slice's repair kept the BUFx2 output
buffers, since they meet the slew limit at 32 fF lumped, so the top's slew
is fixed in the top (run 17).

The routed hold stage found no hold or setup miss before its repair (worst
hold +1.4 ps at FF) and added 16 hold buffers for the 5 ps margin and one
slew buffer.

Flow
----

Global placement, the tree and the tree's hold repair ran as in run 13.
Detailed routing on eight threads took 1 h 43 min, beside the ECO's and the
top's routes, and ended with no violations. The threshold stage read
-55.3 ps on extracted parasitics and swapped 126 cells to SLVT, which left
+5.8 ps. The routed hold stage's detailed route took 49 min.

Results
-------

The whole run ends in ``SIGNOFF PASS qm_slice: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The IR check read::

  VDD  Worstcase IR drop: 2.64e-03 V   Percentage drop  : 0.42 %
  VSS  Worstcase IR drop: 2.91e-03 V   Percentage drop  : 0.46 %

=========================== ============ ============ ============
figure                      run 13       run 15       limit
=========================== ============ ============ ============
setup, SS                   +4.9 ps      +5.4 ps      >= 0
hold, SS                    +16.2 ps     +18.4 ps     >= 0
hold, TT                    +10.8 ps     +11.2 ps     >= 0
hold, FF                    +5.1 ps      +4.5 ps      >= 0
IR drop, VDD                0.72%        0.42%        0.5%
IR drop, VSS                0.46%        0.46%        0.5%
cells, placed               36,142       36,100       --
utilization, routed         57.4%        57.4%        --
SLVT swaps after routing    214          126          --
power                       38.5 mW      38.6 mW      --
clk mean latency            264.4 ps     265.6 ps     --
clk skew                    52.1 ps      53.1 ps      --
=========================== ============ ============ ============

DRC, LVS, equivalence, gate-level simulation, bench, coverage and mutants
pass with the rest. The VSS drop is still at the head and tail banks
themselves, 0.04 points under the share.

Not run here
------------

The top was not rebuilt on this slice. Run 17 was judged with this slice's
views, GDS and report in place (see there). The scan shift check was not
run on this netlist.
