Rebuild for the narrowed constant-output allowance (not finished)
=================================================================

Release 1.0.1's top configurations allowed a constant on every bit of the
eight ``egrJ_rsp_addr`` buses (304 bits), where the reason covers only the
upper bits that a link's slice base fixes. Commit 5e4502c names instead the
24 bits that the tops' synthesized netlist ties low, each of them a bit that
the base fixes (the configuration's comment gives the fixed bits per link),
in ``qm_top``, ``qm_top_eco`` and ``qm_top_p2048``. Commit b27f021, before
it, changes only the specification, the interface and the integration notes.
Nothing that a stage reads changed, so the layout is release 1.0.1's.

Which bits the netlist ties
---------------------------

``make synth LEVEL=qm_top`` and ``LEVEL=qm_top_p2048`` on 3999cf3 (the RTL
of 1.0.1), read for output bits driven by a tie cell, directly or through
``assign``:

========================== ============================================= =============================
configuration              tied low (lane 0 bit b, lane 1 bit b + 19)    fixed by the base
========================== ============================================= =============================
``qm_top``, ``qm_top_eco`` link 0: 16 to 18; links 1, 2: 17, 18;         links 0, 3, 4, 7: 15 to 18;
                           links 3 to 7: 18                              links 1, 6: 16 to 18; link 2:
                                                                         17, 18; link 5: 18
``qm_top_p2048``           link 0: 16 to 18; links 1, 2: 17, 18;         every link: 15 to 18
                           link 4: 16, 18; links 3, 5, 6: 18; link 7:
                           none
========================== ============================================= =============================

24 bits in each, as run 10 counted at 1,536 pages, and no tied bit outside
the base's. Synthesis finds fewer than the base fixes because the slice is a
hard block: it cannot know that the slice's address bit 15 is 0, so a carry
out of bit 15 stays possible, and it does not find bit 17 of links 6 and 7
to be 1. The ECO top has the same top RTL and netlist.

Run
---

The machine was replaced and the build folder was empty. A clone of 3999cf3
with ``build/`` a link to an empty folder, and ``make signoff`` as the README
gives it, started at 22:25:28. At 22:27:35, while the slice was in its
floorplan stages, the clone was fast-forwarded to 5e4502c; the two commits
change ``doc/`` and ``signoff/qm_top*.toml``, which no build stage reads, and
no sign-off part had started. CI (``.ci/run`` from a clean clone of 5e4502c
with an empty HOME) ran beside the slice's first 30 minutes and passed in
29 min 33 s. ``build/signoff_parts/times`` when the session ended::

  start 2026-12-23 22:25:28
  slice 2026-12-24 02:04:29
  slice-eco 2026-12-24 03:19:25

Both slice parts exited with status 0:

::

  SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with run 30's slack (+5.4 and +5.3 ps setup, +4.5 ps hold at FF), cell area
(4,654 and 4,662.4 um2) and endpoints (19,875 and 19,915); the record check
passes on both.

The build ran slower than run 30's: the slice's detailed route took 1 h 24
min (23:11 to about 00:35) with CI beside its start, and the top, started
at about 01:25, routed again in its slew stage (2 buffers, 03:06 to 03:38)
and in its timing stage (03:38 to about 04:05). The top's final database was written at 04:06:56, and ``signoff run
signoff/qm_top.toml --only structure -j 4 --out
build/signoff/qm_top.structure`` on it gave::

  PASS  structure    7 of 7 items passed, 50 s
          note: constant outputs that are listed: 24
  SIGNOFF PARTIAL qm_top (not signed off): 1 passed; not run: ...

so the final netlist holds constants on exactly the 24 named bits and on no
other output. The session ended before the top's views, the ECO top, both
whole top sign-off runs and the own checks, so ``qm_top_eco``'s structure
check with the narrowed list has not run, and neither top has a whole run.
The stages that finished keep their SHA-1 files in the build folder, so a
later ``make signoff`` on the same folder starts again at the top's timing
stage.

Left as it was
--------------

The derivative's top has no final netlist, since its layout stopped at
placement (run 33), so the structure check cannot run on ``qm_top_p2048``
yet; its names come from the synthesized netlist. The slices' power reads
38.46 and 38.47 mW against run 30's 38.56 and 38.57 mW with the same cell
area, wire length and slack; the record check passes.
