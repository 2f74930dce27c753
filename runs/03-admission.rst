Admission prepared in E0
========================

After run 02 the worst path ran from the E1 queue index through the class
threshold shift into the lane request, which reached the allocator at about
0.88 ns. Two RTL changes followed (commits 7ceddbe and 795f956), each checked
with every bench run passing before and after.

The threshold is now formed in E0 from the free total at the slice port and
registered, capped at 63 since pages held never exceed 32. Need-page comes
from a per-queue tail-full flag kept beside the occupancy counts, so the tail
bank no longer feeds admission, and admission in E1 compares registers only.
The lane request reaches the allocator at about 0.55 ns.

Figures (same method as run 02):

===================================== =========== =========== ========
state                                 RVT WNS     LVT WNS     cells
===================================== =========== =========== ========
after run 02                          -421 ps     -40 ps      30,659
threshold prepared in E0              -384 ps     --          --
need-page prepared in E0              -364 ps     +25 ps      31,055
===================================== =========== =========== ========

The slice is therefore built in LVT, with SLVT left for repair. The remaining
RVT path runs from the bitmap through the page select into the response
address, outside the loop. About 250 ps of the request path is the
one-or-two-pages-free flag formed from the free-count register, which could
be registered from the next count if placement asks for it. The middle row
was timed at RVT only.
