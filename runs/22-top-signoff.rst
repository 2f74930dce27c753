Top: clean build with the routed slew check, whole sign-off
==========================================================

This is the top built by ``make views LEVEL=qm_top`` on run 20's slice
views with the flow of commit 80e4aa6, whose routed hold stage checks slew
once more after its detailed route. The stages up to the routed hold stage
ran in the previous session on this machine, and make took the build up
again from their stamps. The detailed route took 72 minutes on fourteen
threads, and the routed hold stage with its two routes 76 minutes. The
whole ``signoff run signoff/qm_top.toml --record -j 7`` then ran with run
20's slice report in place. Figures are at SS with 5% OCV and are sign-off's
unless marked. Figures through the banks are estimates.

Slew after the hold stage
-------------------------

The hold stage buffered 16 nets before its route and added 31 hold buffers
on 13 pins. Its detailed route again lengthened three nets past 90% of the
limit, slice 5's ``enq_note_valid[1]`` among them, and the new check
buffered them half-way to their farthest loads and routed again::

  slew buffer on egress[5].u_port.slice_enq_note_valid[1] from u_slice5/enq_note_valid[1] at 376.212 170.416
  routed slew buffers added: 3 on 3 nets
  [INFO DRT-0199]   Number of violations = 0.

Sign-off's worst slew is now 0.287 ns at ``_21876_/B`` (limit 0.32 ns), and
the electrical check passes. Its verdict line failed only on the stale
pending row for run 19's pin, which was then removed with the rows for the
DRC and levels checks that run 19 never reported.

Results
-------

The whole run ends in ``SIGNOFF FAIL qm_top (not signed off): 26 passed;
failed: electrical, levels; open: drc``. Sign-off reads its pending list when
it starts, and electrical and levels each failed only on a row that
described run 19 and had nothing under it::

  fail pending/*: nothing fails under the pending row qm_top:electrical: remove the row
  fail pending/*: nothing fails under the pending row qm_top:levels: remove the row

Levels read run 20's slice report. Every other check passed: lock, size,
structure, design, equivalence, crossings, placement, bench (16 of 16
runs), grid, coverage, macros, rtl, gate-level simulation, parasitics,
slack, corners, power (313.9 mW), clocks, exceptions, constrained, sdc, LVS,
IR drop, routing and mutants.

DRC is open. The deck ran on 271 of the die's 1,352 windows and found one
rule beyond those that stock blocks break::

  fail rule/M4.W.3: 4313 of 'M4 vertical width may not be an even integer multiple of its minimum width'
       at (332.51, 124.90) in qm_top, (332.72, 124.90) in qm_top, (334.88, 124.90) in qm_top and 4310 more

Each marker is the 0.216 x 0.096 um M4 landing of a
``VIA_via4_5_216_96_2_1_250_58`` array, which the slice's grid places on
its banks' M4 supply pins (since run 13). ``scripts/drc_nested_banks.py``
places all 4,313 inside a bank's footprint in one of the eight slices. The
slice's own run streams the same GDS and passes DRC, because it draws its
banks' LEF pins, onto which these landings merge. The top's run reads the
banks nested in ``qm_slice`` as empty cells without those pins. This
stays open as a ``tool:`` row in ``signoff/pending``, with the script
standing in (``make drc-nested-banks``, and ``drc-nested-banks-bad`` with a
marker in a channel, which fails). Run 12, the top's last DRC pass, came
before these vias.

=========================== ============ ============ ============
figure                      run 19       run 22       limit
=========================== ============ ============ ============
setup, SS                   +45.1 ps     +46.0 ps     >= 0
hold, SS                    +17.8 ps     +17.9 ps     >= 0
hold, TT                    +12.4 ps     +12.5 ps     >= 0
hold, FF                    +6.8 ps      +6.7 ps      >= 0
slew, worst pin             0.348 ns     0.287 ns     0.32 ns
IR drop, VDD                2.08%        2.08%        2.5%
IR drop, VSS                2.23%        2.22%        2.5%
=========================== ============ ============ ============

Flat timing
-----------

``make flat-timing`` read the whole block flat in both modes at SS and FF
(four sessions, netlists and SPEF of both levels). Setup passes everywhere
(+3.6 ps in func at SS, inside slice 7), and so does every endpoint inside
the slices. The clock targets are met for the first time::

  clk registers 30756: mean latency 584.7 ps, min 561.5, max 616.8, spread 55.2 ps
  clk top registers 2236: mean latency 595.1 ps, min 590.6, max 599.6, spread 9.1 ps

Hold fails at the top in all four sessions, -3.7 ps at SS and -16.9 ps
(TNS -508.8 ps) at FF, on two kinds of path:

==================================================== ========== ========== ==========
path, FF                                             sign-off   flat       difference
==================================================== ========== ========== ==========
``u_slice3/enq_rsp_drop[1]`` to ``slot_transport[7]``  +25.3 ps   -16.9 ps   42.2 ps
``u_slice4/enq_rsp_addr[23]`` to ``slot_transport[9]`` +29.1 ps   -12.2 ps   41.3 ps
``u_slice4/enq_rsp_drop[1]`` to ``slot_transport[9]``  +30.2 ps   -12.1 ps   42.3 ps
``ring_in_data[0]`` to ``u_ring_node``                 +8.9 ps    -10.5 ps   19.4 ps
==================================================== ========== ========== ==========

Slice outputs. The slice's timing view has one arc from its clock pin to
each output, and ``write_timing_model`` takes it from the latest path, with
the late derate. At FF the arc to ``enq_rsp_drop[1]`` is 255.4 ps at the
pin's 1.8 fF, where flat timing reads 200.9 ps from the same pin with the
early derate. The routed hold stage gave these paths 20 ps more margin,
derived from run 14 at SS, which is not enough at FF.

Ring inputs. The ring's port budgets count from the mean cfg_clk arrival.
Sign-off of the top takes that mean over the top's own 99 cfg_clk registers
(243.3 ps at FF), flat timing over all 611 (223.2 ps), so flat timing
starts the inputs 20.1 ps earlier.

The routed hold stage now gives paths from a slice 40 ps more margin and
paths from the inputs timed on cfg_clk 25 ps more. Run 23 tries this.

Not run here
------------

No whole run was repeated with the stale rows removed. The scan shift
simulation and the four-state check ran on this build (see the README), and
the target check was not run on it.
