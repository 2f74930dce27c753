Allocation loop in RTL
======================

Run 01 left the one-cycle allocation loop 460 ps short before placement. The
allocator was rebuilt (commit f6a68a4), with every bench run passing before
and after and no grant or response moved by a cycle.

A saturating prefix over the words' any-free and two-free flags now marks the
word that holds the slice's lowest free page and the word that holds the
second lowest, and each word decodes its own clears from its own indices. The
lane requests only gate the clears, and the 48-way select of the granted page
numbers feeds the output registers instead of the loop. The word summary is
formed from the word's bit register.

Figures (Yosys flat, OpenROAD ``repair_design`` only, unplaced, SS corner,
``constraints/qm_slice.func.sdc``):

===================================== =========== =========== ========
state                                 RVT WNS     LVT WNS     cells
===================================== =========== =========== ========
after run 01, ``PAGES`` 1,536         -620 ps     -138 ps     27,077
allocator rebuilt                     -421 ps     -40 ps      30,659
===================================== =========== =========== ========

The loop itself then had +163 ps at LVT (arrival 1,044 ps) and -154 ps at
RVT. The worst path moved out of the allocator, from the E1 queue index
through admission's threshold shift into the lane request (run 03). The
two 5-to-32 decoders in each of the 48 words cost most of the 3,500 added
cells; sharing one per group of eight words could recover about 2,000 at some
delay, which was not tried.
