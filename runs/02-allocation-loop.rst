Allocation loop and admission in RTL
====================================

Run 01 left the one-cycle allocation loop 460 ps short before placement. Two
RTL changes followed, each checked with every bench run passing before and
after, and with no grant or response moved by a cycle.

Allocator (commit f6a68a4)
--------------------------

A saturating prefix over the words' any-free and two-free flags now marks the
word that holds the slice's lowest free page and the word that holds the
second lowest, and each word decodes its own clears from its own indices. The
lane requests only gate the clears, and the 48-way select of the granted page
numbers feeds the output registers instead of the loop. The word summary is
formed from the word's bit register.

Admission (commits 7ceddbe and 795f956)
---------------------------------------

With the loop shorter, the worst path ran from the E1 queue index through the
class threshold shift into the lane request. The threshold is now formed in E0
from the free total at the slice port and registered, and need-page comes from
a per-queue tail-full flag kept beside the occupancy counts, so admission in
E1 compares registers only. The lane request reaches the allocator at about
0.55 ns instead of 0.88 ns.

Figures (Yosys flat, OpenROAD ``repair_design`` only, unplaced, SS corner,
``constraints/qm_slice.func.sdc``):

===================================== =========== =========== ========
state                                 RVT WNS     LVT WNS     cells
===================================== =========== =========== ========
after run 01, ``PAGES`` 1,536         -620 ps     -138 ps     27,077
allocator rebuilt                     -421 ps     -40 ps      30,659
admission prepared in E0              -364 ps     +25 ps      31,055
===================================== =========== =========== ========

The loop is therefore built in LVT, with SLVT kept for repair. The remaining
RVT path runs from the bitmap through the page select into the response
address, outside the loop. About 250 ps of the request path is the
one-or-two-pages-free flag formed from the free-count register, which could
be registered from the next count if placement asks for it.
