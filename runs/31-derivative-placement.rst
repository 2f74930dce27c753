Derivative at 2,048 pages: synthesis, outline and placement
============================================================

The derivative builds the same RTL with ``QM_PAGES`` defined as 2,048, in
the levels ``qm_slice_p2048`` and ``qm_top_p2048`` (``make report
LEVEL=qm_slice_p2048``). Timing is at SS with the SDC's 5% derates, 10% on
the banks and 35 ps of setup uncertainty, on placement parasitics with ideal
clocks. Figures through the banks are estimates, since the bank models are
typical-only.

Release 1.0 unchanged
---------------------

``PAGES`` now takes its default from the define in ``qm_slice`` and
``qm_top``, and synthesis passes a level's defines to ``read_verilog``. On
commit 0f94f7f the 1,536-page netlists are byte for byte those of the
release build on f591aeb (run 30)::

  8513961b3ad46e8d3719bc79eb9b972d8add187f  build/qm_slice/1_synth.v
  7be755654a7ff437e66ce7bc4fcb65d6bae24c25  build/qm_top/1_synth.v

``make eco-rtl`` still applies the reserved-minimum patch without fuzz. Its
hunks in ``qm_slice.v`` now land 6 lines further down.

Synthesis
---------

The synthesized slice has 40,378 cells (``reports/1_synth_stat.txt``),
against 33,853 at 1,536 pages on the same RTL and 34,672 in run 01, whose
allocator was the one that missed by 460 ps. Only the allocator grows.

============================================== ========= =========
module                                         1,536     2,048
============================================== ========= =========
``u_alloc`` (words with summaries, search)     19,754    26,273
``u_occupancy``                                10,005    10,009
everything else                                4,094     4,094
total                                          33,853    40,376
============================================== ========= =========

Each word is 218 cells with its first-two select (161) and clock gate, so
the 16 more words add 6,080 cells, and the search over 64 word flags grows
from 404 to 564 cells. The ceiling is 50,000 placed cells.

Outline
-------

After scan insertion (``2_2_scan.odb``) the cells take 5,155 um2, with the
scan flops and clock gates, and the banks 1,532 um2, 6,687 um2 in all. At
54% the core needs 12,384 um2. Both sides grow by the same 6.6% over 1.0's
core, which keeps the die near 2:1. At 830 rows (224.10 um) the width is
55.26 um, rounded to 55.296 um, 128 steps of the 0.432 um grid that the site
and the M4 and M5 tracks share. The core is then 55.296 x 224.10 um at 54.0%
and the die 56.376 x 225.18 um (12,695 um2).

A first placement at 55.08 um, off that grid, was stopped and is not kept.

Placement
---------

``make report LEVEL=qm_slice_p2048`` on the 55.296 um core::

  worst setup slack: 7.6 ps
  worst hold slack: 11.0 ps
  tns setup: 0.0 ps
  cells: 42546
  Vt R     208    0.5%
  Vt L   42290   99.4%
  Vt SL     48    0.1%
  utilization: 55.9% (cells 5391 um2, banks 1532 um2, core 12392 um2)

Global placement left -66.9 ps, and the placement repair took it to +8.7 ps
with 48 SLVT cells. The worst path leaves the bitmap, runs through the word
summaries, the 64-flag search and the page select, and ends at the odd
lane's address register::

  u_alloc.bitmap[26].u_word.free_bits[12]/QN       74.3 ps
  _59986_/Y (OR4x1, search prefix)                474.4
  _60399_/Y (OA211x2, page select)                671.5
  _37017_/Y (OR5x2, address)                     1062.3
  lanes[1].u_enq.rsp_addr[8]/D                   1184.7   slack +7.6 ps

The loop itself, from the bitmap back into the bitmap, has +59.2 ps, from
``u_alloc.bitmap[1].u_word.free_bits[8]`` to ``u_alloc.bitmap[61]``. The
allocator needed no change of RTL at 2,048 pages, so no grant moves. Each
word's summary is taken from its bit register, as in 1.0, and no summary is
reduced from the next bitmap value.

============ ====================== ======== ========= ======== ========= ======
run          outline (core, um)     cells    WNS (ps)  TNS (ps) hold (ps) util.
============ ====================== ======== ========= ======== ========= ======
04 (1,536)   51.84 x 210.06         34,171   +5.6      0        +11.1     55.0%
31 (2,048)   55.296 x 224.10        42,546   +7.6      0        +11.0     55.9%
============ ====================== ======== ========= ======== ========= ======

Placement parasitics and ideal clocks read this path better than routed
timing does. In 1.0 the slice closed at +5.4 ps after SLVT on the loop, so
the derivative's margin is judged again at the clock tree and after routing.

.. image:: qm_slice_p2048_placed.png
