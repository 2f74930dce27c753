# Impatiens-QM

Impatiens-QM is the shared-buffer queue manager of a 25.6 Tb/s switch. It keeps
512 egress queues as rings of 4 KB pages in the external packet buffer, gives
every admitted ingress cell a 19-bit cell address and every egress dequeue the
address to read, and moves 16 enqueues and 16 dequeues per cycle at 800 MHz.
It is built in ASAP7 as eight hard slices (`qm_slice`, 1,536 pages each) under
a top level (`qm_top`). The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`.

![qm_top routed](runs/qm_top_routed.png)

**Status.** Release 1.0.2 is commit 5e4502c. Run 35 signed it off with
`make signoff` on the build that run 34 made from an empty folder, and
every level of both revisions is signed off:

| configuration | verdict | checks |
|---|---|---|
| `qm_slice` | SIGNOFF PASS | 28 passed (run 35) |
| `qm_slice_eco` | SIGNOFF PASS | 29 passed (run 35) |
| `qm_top` | SIGNOFF PASS | 29 passed (run 35) |
| `qm_top_eco` | SIGNOFF PASS | 30 passed (run 35) |

`signoff/pending` is empty. The project's own checks pass on the same build
in both revisions (see below). In a fresh clone the lock check has no
locked copy to compare and reads N/A; `signoff lock` in the working tree
passes. The hand-off views of both revisions are written by `make handoff`,
with a MANIFEST that names the commit.

Release 1.0.2 builds with release 1.0.1's RTL, constraints and flow
(commit f591aeb, run 30), and its layout, built again from an empty folder
in run 34, gives run 30's slack, area and wire length. It changes the tops'
sign-off configurations: the constant-output allowance names only the 24
dequeue address bits that the top's netlist ties low, each a bit that the
link's slice base fixes (the comment in `signoff/qm_top.toml` gives them),
and the structure check on both tops' final netlists finds those 24 and no
other constant output (run 35).

Release 1.0 (commit 5ad2c92, run 29) claimed the same four verdicts, but
those of the tops came from `signoff run` started by hand, outside make.
`make signoff` on 1.0 fails both tops. Its Makefile exported `QM_FLOW` to
every recipe, so the sign-off runs read the top's functional SDC with
`scan_en` and `scan_mode` left free, as the flow's stages read it, and
timed `scan_en` into the slices at the functional period (setup -143.8 ps
into `u_slice6`, and the record check failed with it). Release 1.0.1 gives
`QM_FLOW` to the flow's stages alone and runs the parts of `make signoff`
side by side. Its layout is built by the same stages, and its sign-off
figures equal run 29's.

**RTL freeze.** The RTL is frozen at commit 795f956. The only later change
to `rtl/`, in 0f94f7f, takes the default of `PAGES` from the define
`QM_PAGES` (1,536 when undefined) for the 2,048-page derivative, and both
1,536-page netlists keep their SHA-1 (run 31). The outline that goes with
it: slice 52.92 x 211.14 um (11,174 um2, core 51.84 x 210.06 um), where the
synthesized cells with scan flops and banks fill 54.2% of the core; die
512.78 x 252.18 um (129,313 um2), with 9.29 um channels between the slices.
From here on an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Slack is at SS 0.63 V 100 C with 5% OCV, the 10% bank derate and 35 ps of
setup uncertainty. Routed figures are `signoff`'s, on extracted parasitics.
Figures through the banks rest on typical-only models and are estimates.
Each figure names the run that made it (records in `runs/`); run 29 is the
build of commit 5ad2c92. Runs 30 and 35, the builds of 1.0.1 and 1.0.2,
gave the same figures wherever they measured them: sign-off's, flat timing,
the targets check and the scan shift simulation. Sign-off's power, an
estimate, is the one figure that moved: 38.46 mW for the slice and
313.01 mW for the top in run 35 (38.56 and 313.88 mW in run 30).

| target | limit | base revision | ECO revision (reserved minimum) |
|---|---|---|---|
| core clock | 1.25 ns, setup slack >= 0 | slice +5.4 ps at SS (runs 15 to 29); top +52.1 ps at SS (runs 28 and 29); flat +5.4 ps at SS (run 29) | slice +5.3 ps at SS (runs 21 to 29); top +52.1 ps at SS (runs 28 and 29); flat +5.3 ps at SS (run 29) |
| hold | >= 0 at SS and FF | slice +18.4 ps SS, +11.2 ps TT, +4.5 ps FF (run 29); top +16.9 ps SS, +10.3 ps TT, +4.6 ps FF (run 29); flat +13.8 ps SS, +0.2 ps FF in func, +16.5 ps SS and +1.3 ps FF in shift (run 29; run 22 had -16.9 ps FF before the margins of run 23) | slice +18.3 ps SS, +11.1 ps TT, +4.5 ps FF (run 29); top +16.9 ps SS, +10.3 ps TT, +4.6 ps FF (run 29); flat +11.1 ps SS, +0.6 ps FF in func, +16.5 ps SS and +1.1 ps FF in shift (run 29) |
| enqueue and dequeue throughput | 16,000 cells per 1,000 cycles | 16,000 each | 16,000 each |
| latency, pin to pin | at most 10 cycles | enqueue 8, dequeue 6 | enqueue 8, dequeue 6 |
| slice utilization | 54% | 54.2% synthesized with scan flops and banks (run 29), 57.4% routed with repair, hold and clock buffers (run 15) | 69 cells more, 57.5% routed (run 21) |
| ECO size | at most 250 cells added or moved, no clock cell changed | -- | 69 added, 0 moved, resized or removed; 0 of 714 clock-tree cells changed; 8 new flops on existing leaves (`make check-eco`, run 21) |
| channels between slices | at most 12 um | 9.29 um (`make targets`, run 29) | same top, 9.29 um (run 29) |
| SLVT share | at most 25% of cells | slice 0.8%, top 1.0%, whole block 0.8% (run 29) | slice 0.8%, top 1.0%, whole block 0.8% (run 29) |
| slice cells | 50,000 (75,000 synthesized) | 33,847 synthesized (run 29) | 33,861 synthesized (run 29) |
| top's own cells | 28,000 (42,000 synthesized) | 16,258 synthesized (run 29) | same top |
| clock skew, insertion delay | 100 ps, 595 ps mean | flat at SS over 30,756 registers: 584.8 ps mean, 55.0 ps spread (561.7 to 616.8), `make targets` passes (run 29); slice alone 265.6 ps mean, 53.1 ps spread (run 15) | flat at SS over 30,820 registers: 584.8 ps mean, 55.0 ps spread (561.7 to 616.7), `make targets` passes (run 29); slice alone 265.6 ps mean, 53.0 ps spread (run 21) |
| static IR drop | 0.5% slice, 2.5% top | slice 0.42% VDD, 0.46% VSS (run 29); top 2.08% VDD, 2.23% VSS with the slices' own drop inside (run 29) | slice 0.42% VDD, 0.46% VSS (run 29); top 2.08% VDD, 2.23% VSS (run 29) |
| port budgets | ingress 650/625 ps, egress 480/500 ps, ring 4.5 ns | in the SDC; sdc, constrained and exceptions pass at both levels | the same |
| slew | 0.32 ns | slice passes, worst 0.257 ns (run 29); top passes, worst 0.288 ns (run 29) | slice passes; top worst 0.288 ns (run 29) |
| DRC, LVS | none beyond a stock block's | slice DRC and LVS pass (run 29); top DRC and LVS pass, with the bank straps in the slice (runs 28 and 29) | slice DRC and LVS pass (run 29); top DRC and LVS pass (run 29) |

The bench's functional checks (`signoff run --only
lock,design,bench,mutants,coverage`) pass at both levels with 12 runs, and
coverage is 100% of lines and branches at both levels. The slice's mutants
are 30 of 30 and 20 of 20 in control logic. The top's are 28 of 30 and 19 of
20, with three survivors. `make mutant-proofs` proves all three equivalent
to the RTL for runs that start in reset, each on a miter with scan held off
and the banks cut out or reduced: the head cache's valid bit set by reset
(`qm_state_cache.v:39`) directly, and entry 0 of a ring-slot cache never
hitting (`qm_slot_cache.v:61`) and a head bank written every cycle
(`qm_sram_32x46.v:13`) under a lemma that the script first proves on the
original and on the mutant, by one-step induction over the invariants in
`scripts/mutant_lane_lemma.sv` and `scripts/mutant_dequeue_lemma.sv`. The
lane lemma says a dequeue never looks up the ring slot opened one cycle
earlier; the dequeue lemma says a head word taken from the bank reads the
same as from a reference bank written only by the cache's write pulse. From
an all-zero state without reset the ring-slot mutant does differ (after 512
enqueues), which is why the earlier runs of property-directed reachability
alone stayed undecided. In the run on commit 595da9b the three proofs took 35 s,
2 s and 16 s, and the lemmas 358 s and 3 s. `make mutant-proofs-bad` checks
that a head cache whose entry 0 never hits is found to differ (cycle 4) and
that a head bank writing to the wrong address fails the dequeue lemma.

The project's own checks (`make own-checks`, outside CI; `make
own-checks-eco` for the ECO revision) pass on runs 29, 30 and 35 in both
revisions, with the same figures. The
scan shift simulation passes all 60 top chains and all 7 slice chains, the
four-state check passes, and the targets pass (utilization, channels, SLVT
share, clock spread and mean insertion delay, pin sides and layers). Flat
timing loads each mode's SDC as sign-off does (func at 1.25 ns, shift at
10 ns, SS and FF) and passes in every session. Run 22 failed it on the hold
paths that run 23's margins fixed. `make drc-nested-banks` places every
M4.W.3 marker of each top's DRC inside a bank of a slice; since run 28 the
tops have none. Each own check has
a failing case that is seen to fail, `make check-eco-bad` among them. On
runs 11 and 12, flat and slice-alone hold inside a slice differ by at most
0.3 ps, so the slice's hold margin needs no allowance for its context.
`make mutant-proofs-eco` runs the three mutant proofs on the ECO RTL. Its
lane scope reads `qm_admission`'s `reserved_min` as a free input shared by
both sides of the miter; before commit 0e10a3b the miter tied it to zero,
so the ECO's admission term was out of the proof. All three pass (240 s in
all, the lane lemma 192 s, on 0e10a3b), and `make mutant-proofs-eco-bad`
shows an admission that ignores the reserved minimum failing in cycle 3.
No proof covers the odd lane's reserved test, register 5 in
`qm_slice_config` or the slice's wiring of `reserved_min`; the bench's
`reserve_*` runs test them.

## 2,048-page derivative

The derivative sets `PAGES` to 2,048, so that the eight slices cover the
whole 64 MB buffer. It builds the same RTL with `QM_PAGES` defined, in the
levels `qm_slice_p2048` and `qm_top_p2048`, and is signed off by
`signoff/qm_slice_p2048.toml` and `signoff/qm_top_p2048.toml` to 1.0's
targets on its own outline (the plan's section on the derivative). It is
not signed off and its RTL is not frozen, since its first full pass is not
yet made. The figures below come from commit 026ba61 and runs 31 to 33.

| item | state |
|---|---|
| function | lock, design, bench, mutants and coverage pass on both levels: slice mutants 30 of 30 and 20 of 20, top 28 of 30 and 19 of 20 (the three survivors of 1.0), 100% of lines and branches; `full` reaches the one-free-page window (cycle 20981) |
| release 1.0 | both 1,536-page netlists keep their SHA-1, and 1.0's slice views come out byte for byte the same from the changed views stage (run 31) |
| slice cells | 40,378 synthesized, 42,546 placed (33,853 and 34,171 at 1,536, runs 04 and 31) |
| outline | slice 56.376 x 225.18 um (core 55.296 x 224.10 um, 54.0%), pitch 65.664 um with 9.29 um channels, die 540.432 x 266.22 um (2.03 to 1), eleven by five bumps a rail |
| slice placement | +7.6 ps setup and +11.0 ps hold at SS, +59.2 ps on the allocation loop, 0.1% SLVT, no RTL change (run 31) |
| slice route | global route without overflow at -54.6 ps (1.0: -51.9 ps); detailed route clean after two attempts killed out of memory beside run 30; the routed repair took it from -76.5 to +6.2 ps with 454 threshold swaps (1.0: 126); the routed hold stage's detailed route then left 897 violations and stopped, so the final stage and views are not built (run 32) |
| top | placed at -5.0 ps setup and +26.4 ps hold at SS on early slice views, after the legalizer was allowed to move seven long-wire repeaters off slice 7 (run 33); trunk target set to the slice's insertion from its pin; its sign-off configuration still holds 1.0's bump feed points, which `grid_drop.tcl` writes anew from the placed top; early sign-off passes on its netlist |
| sign-off | not yet run on either level; the die-area goals in the configurations come from this outline |

## Tools

The project needs the installed `signoff` command (sign-off is only what it
calls SIGNOFF PASS), OpenROAD with OpenSTA, Yosys, Verilator, Icarus Verilog,
KLayout, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and, for
`make model` only, Debian's `rumur`, which the target installs when missing.

## Test command

    make ci

This is what `.ci/run` calls. It runs, in eight lanes side by side: `signoff
run --only lock,design,bench,mutants,coverage` on both levels of release
1.0, of the reserved-minimum revision (after `make eco-rtl`) and of the
2,048-page derivative; the slice from RTL through placement with the
placed-design check (`make check-setup`), the floorplan and scan check
(`make check-floorplan`) and its failing case; and `signoff run --early` on
the placed slice, on the top's netlist and on both derivative levels'
netlists. From a clean clone with an empty HOME it passed in 18
minutes on commit 026ba61 (17 minutes on b69dc3e), beside a layout build.

## Building

| command | result |
|---|---|
| `make final LEVEL=qm_slice` | `build/qm_slice/6_final.{odb,def,v,gds}`, each stage's database beside it |
| `make views LEVEL=qm_slice` | hand-off views in `build/qm_slice/views`: netlist, SPEF, SDC, abstract LEF and Liberty at SS, TT and FF |
| `make final LEVEL=qm_top` | the top to GDS, on the slice's views and GDS |
| `make signoff` | both levels and the ECO revision rebuilt to GDS and views, `signoff run` on all four configurations, and the project's own checks on both revisions; each part starts once its inputs exist, and `build/signoff_parts` keeps each part's exit status and end time (4 h 22 min on 15 cores in run 30, against 6 h 01 min with every part in turn) |
| `make views LEVEL=qm_slice_p2048`, `LEVEL=qm_top_p2048` | the 2,048-page derivative's levels in `build/qm_slice_p2048` and `build/qm_top_p2048`; the top reads its own slice's views |
| `make signoff-p2048` | the 2,048-page derivative's two levels to GDS and views and `signoff run` on both, the slice's beside the top's build |
| `make handoff-p2048` | the derivative's hand-off views in `build/handoff/p2048`, with a MANIFEST |
| `make report LEVEL=...` | placed timing, cells, Vt split and utilization |
| `make clock-report`, `make route-report` | clock latency and slack after the tree and after routing, SS and FF in sessions of their own |
| `make model` | the Murphi models of the slice (outside CI) |
| `make eco-rtl` | the reserved-minimum revision's RTL in `build/eco/rtl`, the base RTL with `eco/reserved_min.patch` applied |
| `make mutant-proofs` | equivalence proofs of the top's surviving mutants (about 7 minutes in all); `make mutant-proofs-eco` the same on the ECO RTL |
| `make eco-layout` | the ECO revision's slice in `build/qm_slice_eco`: patch cells, placement and route on a copy of the base slice's final database, then the final stage |
| `make eco-synth eco-views eco-top` | the ECO slice's resynthesized netlist (equivalence reference) and views, and the ECO top's database and GDS with the ECO slice inside |
| `make check-eco`, `make check-eco-bad` | our own check of the ECO database against the base (cells added, moved, resized and removed, the clock tree), and its failing case |
| `make handoff` | both revisions' hand-off views in `build/handoff/base` and `build/handoff/eco`, with a MANIFEST of SHA-1 sums |

Early slice views let the top start while the slice routes: `EARLY_VIEWS=<folder>
CORNER=SS LEVEL=qm_slice BUILD_DIR=build/qm_slice openroad -no_init -exit
flow/scripts/views.tcl` (then TT and FF) writes the abstract and timing views
of the clocked slice into that folder. Run 12 was built on them.

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a folder elsewhere; it is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macros/` holds the bank models |
| `tb/` | reference model and top-level testbench |
| `model/` | Murphi models and their make fragment |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and per-level settings |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, four-state reset, flat timing, targets, the top's DRC markers on the nested banks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model page |
| `runs/` | run table, run records and pictures |
| `eco/` | the reserved-minimum revision: RTL patch, patch cells, layout script, ECO top and hand-off make fragments |
| `tests/cases/` | inputs the project's own checks use |
