First synthesis and the page count
==================================

The first full synthesis of the slice ran on commit 86770b0, with Yosys flat
synthesis, ``dfflibmap`` and ``abc -D 1250`` against the RVT slow-corner
Liberty, at two values of ``PAGES``. The allocator was also synthesized alone,
since the review expected its per-word summaries to outgrow the estimate.

============ =================== ==================== =====================
``PAGES``    ``qm_alloc`` alone  whole slice          flops, clock gates
============ =================== ==================== =====================
2,048        21,407              34,672               4,834, 134
1,536        16,473              27,394               4,130, 118
============ =================== ==================== =====================

The bitmap costs about 290 cells per 32-page word, most of it the tree that
finds the lowest and second-lowest free page, so the slice lands well above
the 25,000-cell estimate at 2,048 pages. We set ``PAGES`` to 1,536, the end of
the accepted range nearest the estimate. Buffer capacity becomes 48 MB;
throughput does not change.

The same run timed the slice before placement (OpenROAD, buffering only, SS
corner, 5% derate, 35 ps uncertainty): the allocation loop missed by 460 ps,
on the path from a word's free flag through the 64-word select, the page
decode and its fan-out back to the word summaries. Runs 02 and 03 record the
RTL changes that followed.
