Release 1.0.2: make signoff with the narrowed constant-output allowance
=======================================================================

Commit 5e4502c names, in the constant-output allowance of ``qm_top``,
``qm_top_eco`` and ``qm_top_p2048``, only the 24 dequeue address bits that
each top's synthesized netlist ties low (run 34 gives the bits and how they
were read), in place of all 304 bits of ``egr*_rsp_addr``. No RTL,
constraint or flow file changed, so the layout is release 1.0.1's.

Run
---

``make signoff`` once more, in run 34's clone of 5e4502c and on its build
folder, which run 34 had filled from empty. Every build stage up to the
top's final database read as unchanged by its SHA-1; the top's views, the
ECO slice's views and the ECO top were written in this run, and every
sign-off part ran again. ``build/signoff_parts/times``::

  start 2026-12-24 04:37:53
  slice 2026-12-24 05:12:00
  slice-eco 2026-12-24 05:12:34
  own 2026-12-24 06:43:08
  top 2026-12-24 06:59:15
  own-drc 2026-12-24 06:59:26
  top-eco 2026-12-24 07:00:38
  own-drc-eco 2026-12-24 07:00:41
  own-eco 2026-12-24 07:48:19
  end 2026-12-24 07:48:19

Every part exited with status 0. This run took 3 h 10 min; the build it
resumed took 5 h 41 min in run 34 up to the top's final database, with a
slow slice detailed route and the top routed again in its slew and timing
stages, so neither is a measure of ``make signoff`` from empty (run 30:
4 h 22 min). ``make handoff`` then wrote 15 files for each revision, with
MANIFESTs that name 5e4502c.

Verdicts
--------

::

  SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS qm_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The structure check on both tops' final netlists::

  qm_top      PASS  structure    7 of 7 items passed, 77 s
                      note: constant outputs that are listed: 24
  qm_top_eco  PASS  structure    7 of 7 items passed, 76 s
                      note: constant outputs that are listed: 24

so each final netlist holds a constant on exactly the 24 named bits and on
no other output. The lock check reads N/A in the clone, which has no locked
copy beside it. The record check passes on all four.

==================== ============ ============ ============ ============
item                 qm_slice     qm_slice_eco qm_top       qm_top_eco
==================== ============ ============ ============ ============
setup, func SS       +5.4 ps      +5.3 ps      +52.1 ps     +52.1 ps
hold, func FF        +4.5 ps      +4.5 ps      +4.6 ps      +4.6 ps
timed endpoints      19,875       19,915       12,306       12,306
cell area            4,654 um2    4,662.4 um2  2,593.2 um2  2,593.2 um2
wire length          202,040 um   202,470 um   279,550 um   279,550 um
power (estimate)     38.46 mW     38.47 mW     313.01 mW    313.08 mW
==================== ============ ============ ============ ============

Slack, cell area, wire length and endpoints are run 30's. Power is 0.1 mW
lower in each slice and 0.87 mW lower in each top than run 30's (38.56,
38.57, 313.88 and 313.96 mW); the tops' difference is about eight times the
slice's, since the top's figure holds its eight slices.

Own checks
----------

=========================== ============================== ==============================
check                       base                           ECO
=========================== ============================== ==============================
flat setup, func SS         +5.4 ps                        +5.3 ps
flat hold, func SS          +13.8 ps                       +11.1 ps
flat hold, func FF          +0.2 ps                        +0.6 ps
flat hold, shift SS         +16.5 ps                       +16.5 ps
flat hold, shift FF         +1.3 ps                        +1.1 ps
targets                     all pass                       all pass
check-eco                   --                             69 added, 0 moved, 0 clock
                                                           cells changed
nested-bank DRC markers     none                           none
=========================== ============================== ==============================

These are run 30's figures. The scan shift simulation passes all 7 slice
and 60 top chains in both revisions, the four-state check passes, and
each failing case failed as required: the swapped scan inputs, the RTL
without the ready register's reset, the clock 250 ps short (-244.6 ps in
func at SS), shift constraints without ``scan_en`` held, the channel moved
to 15 um, a DRC marker in a channel, a bank via off the straps, and the ECO
with a clock buffer moved and 251 cells added.

Left as it was
--------------

The power difference against run 30 comes with the same cell area, wire
length and slack, and the record check passes; its cause was not looked
for. The derivative's top has no final netlist, since its layout stopped at
placement (run 33), so the structure check has not run on ``qm_top_p2048``;
its 24 names come from its synthesized netlist.
