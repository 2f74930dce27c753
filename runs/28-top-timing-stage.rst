Last timing stage on the routed top: slack and DRC close at both tops
=====================================================================

The machine was replaced and the build folder was empty, so ``make`` built
every stage from the committed files on commit f942d97 (the slice, the top
with the new ``5_5_timing`` stage, the ECO slice and the ECO top). Figures
are at SS with 5% OCV and are sign-off's unless marked; figures through the
banks are estimates.

Build
-----

On this machine the slice took from 09:15 to 10:55 on eight threads
(detailed route about 35 minutes) and the top from 10:56 to 12:24 (detailed
route 26 minutes on fourteen threads, routed hold stage 33 minutes, timing
stage 14 minutes). The slice's routed hold stage added 16 hold buffers and
the final stage drew 440 bank straps, as run 27. The top's routed hold
stage read -5.8 ps SS, -15.7 ps TT and -26.1 ps FF before its repair and
added 365 hold buffers on 256 pins and 22 plus 2 slew buffers, as run 27.

The timing stage (``build/qm_top/logs/5_5_timing.log``)::

  hold, before at FF: worst hold -5.8 ps
  hold buffers on ring_in_ready$_DFF_P_/D: 2 for -5.8 ps against 5.0
  hold buffers added: 10 on 9 pins, 0 pins left short
  setup, before at SS: worst hold 17.5 ps, worst setup -7.1 ps
  resized place3788 from BUFx3_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, stage 78.6 ps: u_slice7/scan_in[5] setup -7.1 -> 18.5 ps
  after at SS: worst hold 17.5 ps, worst setup 18.5 ps
  after at FF: worst hold 5.0 ps, worst setup 249.3 ps
  timing stage: 10 hold buffers, 1 cells resized, cells changed: 11

These are run 27's two misses, found and repaired on the flow's own
extraction; the changed nets were routed again with no marker.

Sign-off
--------

``signoff run NAME.toml --record -j 4`` for both slices, side by side::

  SIGNOFF PASS qm_slice: 28 passed
  SIGNOFF PASS qm_slice_eco: 29 passed

Their recorded figures are the same as run 27's to the last digit
(``signoff.csv`` unchanged). The tops ran with ``-j 7`` each, to the end::

  SIGNOFF FAIL qm_top (not signed off): 28 passed; failed: slack
  SIGNOFF FAIL qm_top_eco (not signed off): 29 passed; failed: slack

The one failing item in each is ``nothing fails under the pending row
qm_top:slack: remove the row`` (30 of 31 slack items passed): the slack
itself passes, setup +52.1 ps and hold +4.56 ps at both tops (the figures
that ``--record`` wrote to ``signoff.csv``). DRC passes at both tops with
the bank straps in the slice (271 of 1,352 windows; 169,380 and 169,415
markers in 17 rules that stock blocks break too, not judged; no M4.W.3),
and levels passes on the slices' reports. The pending rows were removed
(commit 3985e56) and both top runs started again; the session ended before
they finished, so no top has a SIGNOFF PASS yet.

Own checks, base revision (``make -j 2 own-sta-checks FLAT_THREADS=3``,
``make own-sim-checks own-sim-checks-bad``): flat timing passes in both
modes, func setup +5.4 ps at SS, hold +13.8 ps at SS and +0.2 ps at FF;
shift hold +16.5 ps at SS and +1.3 ps at FF. The targets pass: clk skew
55.0 ps (561.7 to 616.8 ps, 30,756 registers), mean 584.8 ps. Scan shift
passes all 7 slice and 60 top chains, four-state passes, and the bad cases
fail as required. ECO revision: ``make check-eco check-eco-bad``, scan shift
of the ECO slice and of the top with it, and four-state on the ECO RTL pass.
Flat timing and the targets on the ECO revision, ``own-sta-checks-bad`` and
``own-drc-checks`` were not run on this build.

Noticed
-------

- Flat func hold at FF is +0.2 ps (run 26: +1.5 ps), at the top's inputs;
  thin, and not repaired here.
- In a trial of the timing stage on the slice with wider margins, a hold
  buffer in front of one load made the net's driver faster for its other
  loads (a bank's wdata_in[39] went from above the margin to -2.6 ps in the
  same session). The stage searches once; on the top it left nothing short.
  A second search round after the buffers is the obvious change, not made
  since it would rebuild the top.
