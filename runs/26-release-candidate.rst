Both revisions on the current flow: whole sign-off runs of all four
==================================================================

The flow changed since the slice's run 20 in one file that the slice reads,
``hold_eco.tcl`` (commit c0dd21c, where the top's hold margins went in; the
slice's settings did not change). ``make views LEVEL=qm_slice`` therefore
ran the slice's routed hold stage again (51 minutes on eight threads). Its
database came out byte for byte the same as run 20's, and so did every file
after it: ``6_final`` odb, DEF, netlist and GDS, and the SS, TT and FF
views, abstract, SPEF and SDC (``cmp`` against a copy of run 20's). Make
then found every stage of the top (run 23), the ECO slice (run 21) and the
ECO top unchanged. This run is that build, on commit ee9e8ef, with the
whole recorded ``signoff run`` of each configuration and the project's own
checks. Figures are at SS with 5% OCV and are sign-off's unless marked.
Figures through the banks are estimates.

Sign-off
--------

``signoff run signoff/NAME.toml --record``, the slices on four jobs side by
side, then the two tops on seven and six jobs side by side, each top after
its slice's report was written::

  SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN qm_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN qm_top_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Each top's one open item is DRC's pending row, with the same 4,313
M4.W.3 markers as runs 22 to 24 (``make drc-nested-banks`` places all of
them inside a bank of a slice, for both tops). The deck ran on 271 of the
die's 1,352 windows; 171,029 markers lie in 16 rules that stock blocks
break too and are not judged. Run 25 records why drawing the banks' pins
does not close the row, and below is the next attempt.

=========================== ============ ============ ============ ============ ============
figure                      slice        ECO slice    top          ECO top      limit
=========================== ============ ============ ============ ============ ============
setup, SS                   +5.4 ps      +5.3 ps      +45.8 ps     +45.1 ps     >= 0
hold, SS                    +18.4 ps     +18.3 ps     +17.7 ps     +17.7 ps     >= 0
hold, TT                    +11.2 ps     +11.1 ps     +12.3 ps     +12.3 ps     >= 0
hold, FF                    +4.5 ps      +4.5 ps      +6.8 ps      +6.8 ps      >= 0
worst slew, SS              pass         pass         0.287 ns     0.287 ns     0.32 ns
IR drop, VDD                0.42%        0.42%        2.08%        2.08%        0.5% / 2.5%
IR drop, VSS                0.46%        0.46%        2.23%        2.23%        0.5% / 2.5%
power                       38.56 mW     38.57 mW     313.9 mW     314.0 mW     --
=========================== ============ ============ ============ ============ ============

The top's setup figure is the worst of its input and output paths (+45.8
ps from ``u_slice7/scan_out[1]`` to ``scan_out[54]``; +47.2 ps on inputs).
Its hold at FF is +6.8 ps at ``u_ring_node.ring_out_data[28]``. The top's
power counts each slice at its own run's 38.56 mW, and levels passes on the
slice's report in both revisions. The ECO top's frozen check reports 0
changes in ports, netlist, logic, clock tree, placement, base layers, pins,
pin order and outline. The slices' and the base top's recorded figures in
``signoff.csv`` are those of this run; the slices' did not change.

Own checks
----------

On the base revision (``make own-sim-checks own-sim-checks-bad``, ``make
-j 2 own-sta-checks``, ``make own-sta-checks-bad``, ``make drc-nested-banks
drc-nested-banks-bad``): scan shift passes all 7 slice chains and all 60 top
chains, the four-state check passes, and each bad case fails as required.
Flat timing passes in both modes at SS and FF:

=========== ========== ========== =============================
session     setup      hold       note
=========== ========== ========== =============================
func, SS    +3.3 ps    +17.4 ps
func, FF    +249.8 ps  +1.5 ps    at the top's ingress inputs
shift, SS   +5,296 ps  +17.4 ps
shift, FF   +5,534 ps  +3.7 ps
=========== ========== ========== =============================

The targets pass: clk skew 55.2 ps (561.5 to 616.8 ps over 30,756
registers) and mean insertion delay 584.7 ps, against 100 ps and 595 +/- 25
ps.

On the ECO revision (the parts of ``make own-checks-eco``, run one by one):
scan shift passes all 7 chains of the ECO slice and all 60 top chains with
it inside, the four-state check passes on the ECO RTL, ``make check-eco``
passes (69 cells added, 0 moved, resized or removed, 0 of 714 clock-tree
cells changed) and ``check-eco-bad`` fails as required. Flat timing passes
in both modes at SS and FF (func: setup +3.6 ps at SS, hold +1.2 ps at FF;
shift: hold +3.9 ps at FF), and the targets pass (skew 55.2 ps over 30,820
registers, mean 584.7 ps). ``make drc-nested-banks`` on the ECO top's
markers passes.

The top's three mutant survivors are the same lines in both revisions.
``make mutant-proofs-eco`` (new) runs the three proofs on the ECO RTL, and
all three pass: 33 s, 1 s and 13 s, the lane and dequeue lemmas 477 s and
3 s. The lane scope's wrapper leaves the new
``reserved_min`` input of ``qm_admission`` unconnected: the lemma takes it
as any sequence, and how the miter ties it was not read.

Next attempt at the DRC row: M4 straps over the bank pins
---------------------------------------------------------

The landing breaks M4.W.3 only when it stands alone. A strap of the
slice's own grid drawn on each bank supply pin's rectangle (kept 0.1 um
inside the bank's edge, clear of the routed signal wires there) makes
every landing part of a wire of the grid at any level that reads the GDS,
and changes nothing that the slice's LVS reads (the strap lies on the pin
of its own net). ``flow/scripts/bank_straps.tcl`` draws them and stops if
a landing inside a bank lies on no strap. A trial on a copy of this run's
slice database, in a scratch checkout and build folder::

  bank straps: 440 drawn; 1672 M4 via landings inside banks, 0 on no strap

The slice streamed from it passes sign-off's LVS and DRC (``--only
lock,lvs,drc``; 11,000 stock markers in 13 rules, as run 20), and grid,
routing and IR drop (``--only lock,grid,ir,routing``; IR 0.42% VDD and
0.46% VSS, the same as without the straps). The top
streamed from run 23's DEF with that slice GDS passes DRC (``--only
lock,drc -j 12``, 52 minutes)::

  PASS  drc          3 of 3 items passed, 3096 s
        note: the deck ran on 271 of the die's 1352 windows; --seed draws others
        note: 171029 markers lie in 16 rules that stock blocks break too, and are not judged
        note: nothing fails under the pending row qm_top:drc in signoff 1.6d: remove the row if its fault is mended

No M4.W.3 marker is left, and the stock markers are the same 171,029 in the
same 16 rules. The script then learned to leave a strap that is already
there: on the trial database it draws none (``0 drawn, 440 already
there``), and on run 20's database it writes the same DEF as the trial's. The straps are not in the flow yet: calling them from
``final.tcl`` changes the slice's final database, so the slice, the ECO
slice (its layout starts from that database), both tops' GDS and all four
sign-off runs must be made again (about 3.5 hours on this machine). The
row in ``signoff/pending`` no longer begins with ``tool:``, since the fix
is the design's own.

Not run here
------------

The hand-off views were collected again by ``make handoff`` (below in the
README) from this build. No stage was rebuilt from an empty folder this
session; the last such builds are run 20 (slice) and runs 19 and 22 (top).
