Release 1.0.1: make signoff from a fresh clone
==============================================

Release 1.0's tops had their SIGNOFF PASS from ``signoff run`` started by
hand. ``make signoff`` on the same commit fails both tops: the Makefile
exported ``QM_FLOW`` to every recipe, and with it set the top's functional
SDC leaves ``scan_en`` and ``scan_mode`` free, as the flow's stages want, so
sign-off timed ``scan_en`` into the slices at 1.25 ns::

  setup/func/SS: -0.14379 ns, scan_en to u_slice6/scan_en; 6 of 7629 endpoints miss
  setup_slack_ns -0.14379, recorded as 0.052102
  timed_endpoints 14647, recorded as 12306

Commit f591aeb sets ``QM_FLOW`` inside the stage macro only, so that no
``signoff run`` that make starts sees it, and lets the parts of ``make
signoff`` run side by side as soon as their inputs exist. Nothing that a
stage reads changed.

Run
---

A clone of f591aeb with ``build/`` a link to an empty folder, and ``make
signoff`` as the README gives it, on the 15-core machine. The derivative's
slice build (runs 31 and 32), its bench runs and a few timing sessions shared
the machine.
``build/signoff_parts/times``::

  start 2026-12-23 05:06:22
  slice 2026-12-23 07:14:54
  slice-eco 2026-12-23 07:54:19
  top 2026-12-23 08:53:52
  own-drc 2026-12-23 08:53:58
  top-eco 2026-12-23 08:54:49
  own-drc-eco 2026-12-23 08:54:51
  own 2026-12-23 09:01:34
  own-eco 2026-12-23 09:28:33
  end 2026-12-23 09:28:33

The slice's views were written at 06:30, the ECO slice's at 07:27, and the
top's GDS and views at 08:11, so the top's build took 1 h 41 min against
1 h 30 min alone in run 29, with the ECO slice, both slice sign-off runs
and the derivative beside it. Both top sign-off runs then took 43 minutes
side by side. The own checks ran one session at a time
beside them and ended at 09:28. The whole target took 4 h 22 min and
exited with status 0, against 6 h 01 min with every part in turn. ``make
handoff`` then wrote 15 files for each revision, with MANIFESTs that name
f591aeb.

Verdicts
--------

::

  SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS qm_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads N/A in the clone, since the clone has no locked copy
beside it; ``signoff lock`` in the working tree passes (4 of 4 files). The
record check passes on all four, so every recorded figure equals run 29's.

==================== ============ ============ ============ ============
item                 qm_slice     qm_slice_eco qm_top       qm_top_eco
==================== ============ ============ ============ ============
setup, func SS       +5.4 ps      +5.3 ps      +52.1 ps     +52.1 ps
hold, func FF        +4.5 ps      +4.5 ps      +4.6 ps      +4.6 ps
timed endpoints      19,875       19,915       12,306       12,306
power (estimate)     38.56 mW     38.57 mW     313.88 mW    313.96 mW
==================== ============ ============ ============ ============

Own checks
----------

Every part exited with status 0. Flat timing loads each mode's SDC as
sign-off does and passes in every session; the figures are run 29's.

=========================== ============================== ==============================
check                       base                           ECO
=========================== ============================== ==============================
flat setup, func SS         +5.4 ps                        +5.3 ps
flat hold, func SS          +13.8 ps                       +11.1 ps
flat hold, func FF          +0.2 ps                        +0.6 ps
flat hold, shift FF         +1.3 ps                        +1.1 ps
clk insertion, flat at SS   584.8 ps mean, 55.0 ps spread  584.8 ps mean, 55.0 ps spread
targets                     all pass                       all pass
scan shift                  7 slice and 60 top chains      7 slice and 60 top chains
four-state                  pass                           pass
check-eco                   --                             69 added, 0 moved, 0 clock
                                                           cells changed
nested-bank DRC markers     none                           none
=========================== ============================== ==============================

Each failing case failed as required: the swapped scan inputs, the RTL
without the ready register's reset, the clock 250 ps short (-244.6 ps),
shift constraints without ``scan_en`` held, the channel moved to 15 um, a
DRC marker in a channel, a bank via off the straps, and the ECO with a
clock buffer moved and 251 cells added.

Left as it was
--------------

Flat func hold at FF is +0.2 ps at the top's inputs, a pass with very
little room, as in run 29. The mean insertion delay is 584.8 ps against the
595 ps target, inside the targets check's 25 ps tolerance. Its cause, the
driving cell in the slice's clock report, is now in the integration notes,
and the derivative's trunk is balanced on the figure from the pin.
