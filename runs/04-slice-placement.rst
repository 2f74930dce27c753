Slice outline and placement
===========================

These runs take ``qm_slice`` from RTL to a legal placement with ``make report
LEVEL=qm_slice``. Timing is read at the SS corner with the SDC's 5% derates,
10% on the banks and 35 ps of setup uncertainty, on placement parasitics and
with ideal clocks. Every figure that passes through a bank is an estimate,
because the bank models are typical-only.

Outline
-------

The outline follows from the synthesis of the current RTL (run D) at 54%
utilization. We keep the planned height of 778 rows and let the width follow.

================================================ ===========
item                                             area (um2)
================================================ ===========
standard cells, 33,853 in all                    4,074
clock gates (118 ICGx1)                          31
scan flops over plain ones (3,629 x 0.0729)      265
banks (4 x 8.36 x 33.6 and 4 x 6.08 x 16.8)      1,532
total                                            5,902
core at 54%                                      10,930
================================================ ===========

At 210.06 um (778 rows) that is 52.03 um wide. We round to 51.84 um, on the
0.432 um grid that the site and the M4 and M5 tracks share, so that the slice
pins fall on the top's tracks. The core is then 51.84 x 210.06 um at 54.2%,
and the die adds 0.54 um on each side, because rails that end on the die edge
lose their vias (PDN-0195). Placed, with taps, ties and repair buffers, it
reads 55.0%.

Cells by module
---------------

Counts from the hierarchical synthesis report, multiplied by instance count,
each module with its own clock gates and banks.

================================================ ========
module                                           cells
================================================ ========
``u_alloc`` (48 words with summaries, search)     19,754
``u_occupancy``                                   10,069
``u_page_table`` x 2, with ring-slot caches       1,134
``u_enq`` x 2, with tail caches and banks         1,026
``u_deq`` x 2, with head caches and banks         704
``u_admission``                                   432
``u_config``                                      369
``u_ring_node`` with its synchronizers            360
slice level                                       5
total                                             33,853
================================================ ========

Runs
----

==== =================================== ======== ============== ========== =========== ======== ======
run  RTL and outline                     cells    stage          WNS (ps)   TNS (ns)    hold     util.
==== =================================== ======== ============== ========== =========== ======== ======
A    86770b0, ``PAGES`` 2,048, 56.16 um  32,592   global place   -1,653     -4,659      --       --
B    after 70d5e32, 50.98 um             29,518   repair (part)  -164       -72.3       --       60.7%
C    795f956, 50.98 um                   33,844   detailed       +5.0       0           +11.0    55.9%
D    795f956, 51.84 um                   34,171   detailed       +5.6       0           +11.1    55.0%
==== =================================== ======== ============== ========== =========== ======== ======

Cells are those of the placed design with taps and repair buffers in runs C
and D, and the synthesized count in runs A and B.

Run A. Global placement's timing-driven repair buffered ``scan_en``, which
reaches every scan flop and clock gate, as a chain of 40 ``load_slew``
buffers, 2.3 ns long. The flow now sets a fanout limit of 16 of its own, and
``scan_en`` then has 157 ps to spare. Under it lay the allocation loop at
2.88 ns, which runs 02 and 03 took back in RTL.

Run B. The worst path started at the ``rst_n`` port, whose synchronous reset
reached the word summaries through their logic (-400 ps after global
placement). ``repair_timing`` with its default moves spent over 20 minutes on
its first pass, which starts with buffer removal, and was stopped. Without
that move, 300 iterations took two minutes and reached -164 ps on the loop
from a word's free flag through the search and the clears to a summary
register. The flow keeps that move list.

Run C met timing but showed a 2.4 ns slew. Synthesis left one tie cell for
every constant, and it drove 262 pins, mostly bank write masks. The repair
stage now runs ``repair_tie_fanout`` after global placement (446 ties).
Synthesis also split the bus ports into bits named ``deq_queue\[0\]`` and so
on, which the slice's Liberty view did not have, so it now keeps the buses.

Run D is the current state::

  worst setup slack: 5.6 ps
  worst hold slack: 11.1 ps
  tns setup: 0.0 ps
  Vt R     131    0.4%
  Vt L   34040   99.6%
  Vt SL      0    0.0%
  utilization: 55.0% (cells 4458 um2, banks 1532 um2, core 10890 um2)

The worst path runs from ``u_alloc.bitmap[18].u_word.free_bits[8]`` through
the lowest-free select and the 48-way page select into
``lanes[1].u_enq.rsp_addr[5]``, outside the loop. Global placement estimated a
weighted routing congestion of 1.10 on M2 to M5, which global routing must
confirm. ``make check-floorplan`` passes every rule, and
``signoff run signoff/qm_slice.toml --early build/qm_slice/3_place.odb``
gives SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passing.

Not yet checked: clock tree, routing, extracted parasitics, the fast corner
and hold with a real tree.

Room for the reserved minimum
-----------------------------

The reserved-minimum change will add a 4-bit register, its ring decode and a
compare beside admission. In run D the admission registers sit at y = 193 to
196 um and the ring node at y = 203 to 210 um, both at the north end near the
enqueue pins, and the boxes that hold them are 48% and 53% full (an OpenROAD
query of the placed database). That leaves about 140 um2 free around them,
against the 30 um2 or so that 250 cells need at the slice's mean of 0.12 um2 a cell. The chains hold about 595 flops
each against a limit of about 1,200, so new flops can join them.
