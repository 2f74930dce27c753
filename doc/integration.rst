Integration notes
=================

``qm_top`` is delivered as one hard block with eight copies of the hard
slice ``qm_slice`` inside it. This page is for the chip team that places it
next to the ingress pipes and the egress schedulers. Ports and registers are
in the interface document and the behaviour behind them in the plan.

Placement and pins
------------------

The block is about twice as wide as it is tall. The ingress links' 512 pins
sit on the north edge, grouped at its middle where the crossbar is. Each
egress link's 68 pins sit on the south edge under the slice that serves it,
link 0 at the west. The ring, scan, reset and mode pins are on the west edge,
and the ``clk`` pin is at the southwest corner. The top routes signals up to
M7 and its power grid up to M9, so the chip may cross the block on M8 and
above only where its own grid leaves tracks free.

Clocks
------

=========== ========= ==================================================================
clock       period    notes
=========== ========= ==================================================================
``clk``     1.25 ns   mean insertion delay 595 ps from the pin at the slow corner, skew
                      100 ps at most, to match the neighbours on the same spine
``cfg_clk`` 10 ns     asynchronous to ``clk``; its own small tree
=========== ========= ==================================================================

Both clocks run at 10 ns in scan shift. The block's budgets assume that the
chip's registers on the other side of each link see their clock at the same
mean insertion delay.

Release 1.0 reaches a mean of 584.8 ps rather than 595 ps. Flat timing at SS
reads the clk registers of run 30 as follows.

===================== ========== ========== ==================================
registers             count      mean       notes
===================== ========== ========== ==================================
top's own             2,236      595.1 ps
slices'               28,520     583.9 ps   583.0 to 585.1 ps by slice
all                   30,756     584.8 ps   as in run 29
===================== ========== ========== ==================================

The top's clock tree brings ``clk`` to the slice clock pins at 329.1 ps on
average and counts 265.6 ps inside each slice, which is the slice's own
clock report. That report times the slice with the BUFx2 driving cell that
the slice's SDC puts on every input, ``clk`` included. In the block the
top's leaf buffer drives the pin instead, and the slices' registers follow
the pin by 254.8 ps.

=================================== ==========
slice clk port driven by            mean
=================================== ==========
BUFx2, as the slice's SDC           265.6 ps
nothing (ideal edge)                252.2 ps
BUFx12f, without input slew         255.7 ps
the top's leaf buffer, flat         254.8 ps
=================================== ==========

The first three rows time the routed slice alone on its SPEF, and the last
is flat timing. ``scripts/slice_clock_latency.tcl`` gives every figure in
both tables (run 30), in a session of the slice alone, of the top with the
slice views, or of the whole block flat.

Port timing
-----------

Budgets are given as the delay outside the block, against the mean clock
arrival at the block's registers, at SS 0.63 V 100 C with 5% OCV.

============== ======================= ========== ========== ===========================
interface      clock                   input      output     load, driver
============== ======================= ========== ========== ===========================
ingress        ``clk``                 650 ps     625 ps     5 fF, BUFx2
egress         ``clk``                 480 ps     500 ps     3 fF, BUFx2
ring           ``cfg_clk``             4.5 ns     4.5 ns     4 fF, BUFx2
============== ======================= ========== ========== ===========================

Every input is captured by a register close to its pin and every output comes
from one, so nothing passes through the block in one cycle. ``rst_n`` and
``cfg_rst_n`` are asynchronous and are synchronized inside.

Resets and start-up
-------------------

At power-up, and after scan shift, the two resets are applied in the order
that the plan's Resets section gives. Once both have acted they are
independent. The ingress pipes and egress schedulers must
wait for ``ready`` after ``rst_n`` and treat every request outstanding at the
reset as lost. The ring master must wait for ``ring_in_ready`` after
``cfg_rst_n`` and resend any frame that came back with ``retry``. A write of
the class codes after ``rst_n`` restores the chip's own settings, since the
reset returns them to code 8.

Ring master
-----------

Frames enter at ``ring_in`` and return at ``ring_out`` after the block's ten
``cfg_clk`` stages, or later for an answer. A node holds one access at a time,
so a master should wait for the answer from a node before sending it another
frame, and should leave gaps in the ring, since an answer waits for a cycle in
which no frame arrives at its node.

Test
----

The block has 60 scan chains, all with ``scan_in`` and ``scan_out`` on the
west edge. Chains 0 to 2 and every slice's first six chains are on ``clk``,
chain 3 and every slice's seventh chain are on ``cfg_clk``. ``scan_en`` opens
every clock gate. ``scan_mode`` makes the reset pins bypass their two
synchronizer stages, so each reaches the resets through its distribution
register alone (a scan flop), and a tester must hold them inactive during
shift.

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V nominal. Its static drop
budget is 3% of the rail, of which 2.5% is spent in the top's grid from the
bumps to the slice pins and 0.5% inside each slice. The figures assume the
bump pattern in the flow's power-grid script, and each SRAM bank drawing 2.0
mW (128x64) or 0.8 mW (32x46).

Hand-off views
--------------

For each level the flow writes the views that the level above reads: GDS,
abstract LEF, Liberty at the slow, typical and fast corners (each from a
session with one corner loaded, from an SDC without a driving cell), the
netlist, SPEF and the SDC of each mode. The SRAM timing rests on
typical-only models with a 10% derate, so every figure that depends on them
is an estimate.

Revisions and their hand-off
----------------------------

Two revisions ship, the base and the reserved-minimum ECO. They share the
top and the slice footprint. The ECO changes only the slice master: a copy
of the base slice's routed database is patched, so the slice keeps its pins,
outline, placement and clock tree, and the top is not rebuilt. ``make
handoff`` collects each revision into ``build/handoff/base`` and
``build/handoff/eco`` under the same file names.

=========================== ==================================================
file                        contents and origin
=========================== ==================================================
``qm_slice.gds``            slice layout from stage ``6_final`` (``final.tcl``
                            and ``stream_gds.py``) with the kit's cell
                            layouts; the SRAM banks are empty cells, since the
                            kit has no layout for them, and the grid's M4
                            straps on their supply pins (``bank_straps.tcl``)
                            are drawn in the slice
``qm_top.gds``              top layout, streamed the same way with every slice
                            instance taken from ``qm_slice.gds``
``qm_slice.lef``            abstract from the SS session of ``views.tcl``;
                            every layer that the slice uses is blocked whole
                            except M6, whose straps are the slice's supply
                            pins
``qm_slice_<corner>.lib``   timing models (slow, typical and fast for SS, TT
                            and FF) from ``write_timing_model``, one
                            ``views.tcl`` session a corner
``<level>.v``               netlist of each level from the SS session of
                            ``views.tcl``, without fillers and tap cells
``<level>.spef``            OpenRCX extraction (``extract.tcl``) of each level
                            in the SS session; the TT and FF sessions read the
                            same file
``<level>.<mode>.sdc``      constraints of the func and shift modes of both
                            levels, copied from ``constraints/``
``MANIFEST``                SHA-1 of every file, the commit, and each tracked
                            file that differed from it
=========================== ==================================================

The top reads the slice as a hard block. Each of its sessions loads
``qm_slice.lef`` for the footprint and blockages and the slice's Liberty for
the session's corner (slow up to routing, typical and fast in the routed
hold repair), and the stream puts ``qm_slice.gds`` in place of the LEF view.
The top's SPEF ends at the slice pins. A timing run of the whole block
therefore takes each slice from its Liberty, or from the slice's netlist and
SPEF for a flat analysis.

For the ECO, ``make eco-views`` runs the same three ``views.tcl`` sessions on
``build/qm_slice_eco/6_final.odb``. ``make eco-top`` copies the base top's
database and streams ``build/qm_top/6_final.def`` again with the ECO slice's
LEF and GDS. The two hand-offs therefore differ in the slice's files and in
``qm_top.gds``, while ``qm_top.v`` and ``qm_top.spef`` are the same files in
both. The top's database was timed with the base slice's models, and its
sign-off for the ECO (``signoff/qm_top_eco.toml``) reads the ECO slice's LEF,
GDS and Liberty instead. ``make eco-synth`` synthesizes the ECO slice from
``build/eco/rtl`` and copies the base top's netlist, because the top's
synthesis keeps ``qm_slice`` a black box. On commit 1d1883f a synthesis of
the top from ``rtl`` and one from ``build/eco/rtl`` gave byte-identical
netlists.

The hand-off holds no LEF or Liberty of the top. For the ECO a timing model
of the top would have to be written with the ECO slice's Liberty loaded,
and ``views.tcl`` reads the slice's views only from ``build/qm_slice``.
``make handoff`` does not run the base stages. It takes the base as its last
build left it and fails if any view is missing, or if a slice Liberty file
has no stamp from a finished views stage.

Slice timing views and hold
---------------------------

Each slice Liberty file has one arc from the clock pin to each output.
``write_timing_model`` writes it from the latest arrival at the output,
without the derate, and has no early or hold form of these arcs. Its only
options name the scene, the library and the cell. The hold checks that it
writes on the inputs keep the largest margin, which is pessimistic.
The arcs also hold the SDC's budget load on each output (32 fF on the
enqueue, free count and scan outputs, 12 fF on the ring outputs and 3 fF on
the rest), and the level above adds its own load to that. Once sta has
timed a net read from SPEF with a port load, it keeps that load after the
load is removed, so the model's session still times the outputs with the
loads that it sets aside.

A top timed with the fast view therefore reads hold on paths from a slice
output later than the slice itself does. ``scripts/view_hold_gap.tcl``
takes each output's earliest arrival through the view and through the
routed slice on its SPEF, with the slice's view constraints and budget
loads on both. The table gives the five largest differences on run 30 at FF.

=================== ======= ========== ========== ==========
output              load    view       slice      difference
=================== ======= ========== ========== ==========
``free_count[3]``   32 fF   315.5 ps   269.7 ps   45.8 ps
``free_count[8]``   32 fF   305.7 ps   259.9 ps   45.8 ps
``free_count[4]``   32 fF   309.9 ps   264.1 ps   45.7 ps
``free_count[6]``   32 fF   302.4 ps   257.8 ps   44.6 ps
``free_count[10]``  32 fF   304.4 ps   259.9 ps   44.5 ps
=================== ======= ========== ========== ==========

The enqueue outputs differ by 39.7 to 41.4 ps, the scan outputs by 36.6 to
44.0 ps, the ring outputs by 16.7 to 17.3 ps and the dequeue outputs by
10.6 to 11.5 ps. A view written from the same slice without the loads
leaves 2.5 to 11.4 ps, so the budget load is most of each difference. The
largest differences are 61.2 ps at TT and 87.6 ps at SS, since the load
costs more delay at the slower corners. The same arcs read setup up to
87.9 ps later than the slice at SS.

The top's routed hold stage gives paths that start in a slice 45 ps of
margin. That is ``route_hold_block_margin``, 40 ps in
``flow/qm_top/config.tcl``, above the stage's own 5 ps, and it was taken
from two enqueue outputs in run 22 (41.3 and 42.3 ps). It is up to 0.8 ps
short on three free count outputs. Timing with the slice views therefore
does not sign off hold of the integrated block. The hold sign-off is flat
timing (``make flat-timing``, ``scripts/flat_timing.tcl``), which reads
every slice from its netlist and SPEF. Run 29 passed it at SS and FF.
