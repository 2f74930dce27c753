Runs
====

One row per run that decided something. Slack is at the SS corner with 5%
OCV, the 10% bank derate and 35 ps of setup uncertainty. Every figure that
passes through a bank rests on the typical-only bank models and is an
estimate. Placed figures use placement parasitics and ideal clocks.

=== ======================== ========== ======================= ========= ========= ========= ======== ===== ==================================
run level                    commit     stage reached           WNS (ps)  TNS (ps)  hold (ps) overflow DRC   area
=== ======================== ========== ======================= ========= ========= ========= ======== ===== ==================================
01  ``qm_slice``             86770b0    synthesis, unplaced     -460      --        --        --       --    34,672 cells at 2,048 pages,
                                                                                                             27,394 at 1,536
02  ``qm_slice``             f6a68a4    synthesis, unplaced     -40 LVT   --        --        --       --    30,659 cells
03  ``qm_slice``             795f956    synthesis, unplaced     +25 LVT   0         --        --       --    31,055 cells
04  ``qm_slice``             795f956    detailed placement      +5.6      0         +11.1     --       --    34,171 cells, core 10,890 um2,
                                                                                                             55.0%
05  ``qm_top``               4dd5b7a    detailed placement      -34.3     -749.9    +29.7     --       --    18,047 cells, die 129,313 um2
05b ``qm_top``               d304fe0    detailed placement      +8.0      0         +29.7     --       --    18,041 cells, die 129,313 um2
06  ``qm_slice``             af746a6    clock tree              +2.3      0         +18.0     --       --    clk mean 270.6 ps, spread 42.6 ps;
                                                                                                             FF hold -31.1 ps
07  ``qm_slice``             0ba94ac    global route            -36.1     -1,068    +14.8     0        --    detailed route stopped at 2,375
                                                                                                             markers in its third pass
08  ``qm_top``               47e6dac    detailed route,         -69.2     -927      -2.0      0        9,943 grid to M9, trunk set for a 186 ps
                                        stopped                                                              slice; 2,016 hold buffers
09  ``qm_slice``             388343a    GDS, sign-off           +4.1      0         -13.3 FF  0        0     57.6% routed, 36,511 cells,
                                                                                                             1.0% SLVT; IR 1.8%
10  ``qm_top``               d004e1e    GDS                     +85.2     0         -1.7      0        8     block clk 603.4 ps mean,
                                                                                                             102.3 ps spread
11  ``qm_slice``             ebeb6cc    GDS, sign-off           +20.2     0         -8.4 FF   0        0     57.6% routed, 36,513 cells,
                                                                                                             1.1% SLVT; IR 1.8%
12  ``qm_top``               ebeb6cc    GDS, sign-off           +42.6     0         -12.3     0        0     flat clk 587.3 ps mean,
                                                                                                             118.3 ps spread; IR 2.9%
13  ``qm_slice``             c5dfc76    GDS, sign-off           +4.9      0         +5.1 FF   0        0     57.4% routed, 36,142 cells;
                                                                                                             IR 0.72%
14  ``qm_top``               c5dfc76    GDS, sign-off           +35.1     0         +4.1      0        --    slices' clock means 595.2 to
                                                                                                             596.9 ps once trimmed; DRC not run
15  ``qm_slice``             7ddc8f4    GDS, sign-off PASS      +5.4      0         +4.5 FF   0        0     57.4% routed, 36,100 cells;
                                                                                                             IR 0.42% VDD, 0.46% VSS
16  ``qm_slice_eco``         02cfc23    ECO on run 13, sign-off -61.7     -222.4    +5.2 FF   0        0     72 cells added, 0 moved; setup
                                                                                                             fixed in the patch afterwards
17  ``qm_top``               7ddc8f4    GDS, sign-off           +35.2     0         +4.5 FF   0        --    run 14 with the routed hold stage
                                                                                                             again; slew 0.287 ns; DRC not run
18  ``qm_slice_eco``         69b5a0b    ECO detailed route,     --        --        --        0        612   ECO on run 15; route cut off by the
                                        cut off                                                              machine's shutdown
19  ``qm_top``               91a8657    GDS, sign-off, cut off  +45.1     0         +6.8 FF   0        --    slew 0.348 ns on 1 pin; IR 2.08%
                                                                                                             VDD, 2.23% VSS; DRC not reported
20  ``qm_slice``             80e4aa6    GDS, sign-off PASS      +5.4      0         +4.5 FF   0        0     clean build, run 15 exactly;
                                                                                                             IR 0.42% VDD, 0.46% VSS
21  ``qm_slice_eco``         80e4aa6    ECO on run 20, sign-off +5.3      0         +4.5 FF   0        0     69 cells added, 0 moved; PASS once
                                                                                                             its stale IR row was removed
22  ``qm_top``               80e4aa6    GDS, sign-off           +46.0     0         +6.7 FF   0        4,313 slew 0.287 ns; IR 2.08%/2.22%; DRC
                                                                                                             markers all at nested bank vias
23  ``qm_top``               c0dd21c    GDS, partial sign-off   +45.8     0         +6.8 FF   0        4,313 run 22 with larger hold margins;
                                                                                                             flat hold +17.4 SS, +1.5 ps FF
24  ``qm_top_eco``           80e4aa6    GDS, sign-off           +44.5     0         +6.7 FF   0        4,313 ECO top on runs 21 and 22; fails
                                                                                                             only DRC, as run 22
25  ``qm_slice``             6502108    GDS, lvs and drc only   --        --        --        --       82    run 20 with the banks' LEF pins drawn;
                                                                                                             not kept (M4.S.2, LVS opens)
26  all four                 ee9e8ef    GDS, sign-off           +45.8     0         +6.8 FF   0        4,313 slices PASS (runs 20, 21 exactly); tops
                                                                                                             OPEN on the DRC tool row only
27  all four                 11991a9    GDS, sign-off           -6.1      --        -5.8 FF   0        --    straps in the flow: slices PASS; tops
                                                                                                             FAIL slack (setup SS, hold FF)
28  all four                 f942d97    GDS, sign-off           +52.1     0         +4.6 FF   0        0     timing stage: 10 hold buffers, 1 cell
                                                                                                             resized; slices PASS; tops fail only a stale pending row
29  all four                 5ad2c92    GDS, sign-off PASS      +52.1     0         +4.6 FF   0        0     release 1.0 from an empty build folder;
                                                                                                             four SIGNOFF PASS, own checks pass
30  all four                 f591aeb    GDS, sign-off PASS      +52.1     0         +4.6 FF   0        0     release 1.0.1 by make signoff from a
                                                                                                             fresh clone; run 29's figures
31  ``qm_slice_p2048``       dd64f80    detailed placement      +7.6      0         +11.0     --       --    42,546 cells, core 12,392 um2, 55.9%;
                                                                                                             loop +59.2 ps
32  ``qm_slice_p2048``       b69dc3e    routed hold stage,      +6.2      0         -4.9      0        897   third detailed route clean; 454 cells
                                        stopped                                                              swapped; hold route left 897 markers
33  ``qm_top_p2048``         026ba61    detailed placement      -5.0      -71.9     +26.4     --       --    18,544 cells on early slice views,
                                                                                                             die 143,874 um2
34  all four                 5e4502c    slices sign-off PASS;   +5.4      0         +4.5 FF   0        0     narrowed constant-output allowance;
                                        top GDS, structure                                                   top structure passes (24 listed)
35  all four                 5e4502c    GDS, sign-off PASS      +52.1     0         +4.6 FF   0        0     release 1.0.2: four SIGNOFF PASS, both
                                                                                                             tops' structure 24 listed; own checks pass
=== ======================== ========== ======================= ========= ========= ========= ======== ===== ==================================

Run 05's setup figure is the flow's view, in which ``scan_en`` is left free so
that shift paths get hold repair; with the scan controls held, as sign-off
holds them, it was +18.2 ps. Run 05b gives the scan controls an early arrival
and reads +8.0 ps either way. Runs 06 and 07 use propagated clocks; run 07's
worst path starts at the free ``scan_en``. Run 08's DRC column holds the
detailed router's markers when it was stopped; run 09's slack is sign-off's,
on extracted parasitics, and its hold figure is the FF corner's. Run 10's
slack is the flow's, on extracted parasitics with ``scan_en`` held low, and
its DRC column holds the router's 8 remaining shorts. Runs 11 and 12 give
sign-off's slack; run 12's setup figure is the top's own paths, with the
slices timed by their views, and flat timing of the whole block reads
-26.5 ps at SS on scan-input paths that sign-off leaves out. Runs 13 and 14
give sign-off's slack; run 14's was judged with run 13's slice views in the
slices' place, after its own routing on run 11's (the abstracts are the
same), and its DRC was not run. Run 16's commit is that of its patch, and
its base is run 13's slice. Run 17 keeps run 14's placement, tree and
routing and runs only the routed hold stage again, with the hold stage of
its commit. Run 18's DRC column holds the router's markers after its first
pass. Run 19 is the first top built by ``make`` from an empty folder; the
machine was shut down during its sign-off run's DRC and levels checks, so
it is not in ``signoff.csv``. Runs 20 and 21 ran on a new machine from an
empty build folder. Run 22's DRC column counts the M4.W.3 markers that
lie on the bank via landings inside the slices, which the top's deck reads
without the banks' pins. Run 23 reruns run 22's routed hold stage and what
follows it, and ran sign-off's timing checks alone; its flat figures are
those of ``make flat-timing``. Run 25 streamed run 20's slice with the
banks' pins drawn and ran only LVS and DRC on it; its DRC column counts the
supply-stripe variant's markers in 36 windows. Run 26's row gives the
base top's figures; the other three configurations are in its record. Run
27's row gives the base top's slack; its DRC verdict was lost with the
machine before it was read. Run 28's row gives the base top's sign-off
figures; its DRC column counts M4.W.3 markers (none). Run 29's row does
the same; the slices' worst setup slack is +5.4 ps (base) and +5.3 ps
(ECO). Run 34's row gives the base slice's sign-off figures; the session
ended after the top's final stage and its structure check. Run 35 is
``make signoff`` on run 34's build folder; its row gives the base top's
sign-off figures.

Records: ``01-first-synthesis.rst``, ``02-allocation-loop.rst``,
``03-admission.rst``, ``04-slice-placement.rst``, ``05-top-placement.rst``,
``06-slice-clock-tree.rst``, ``07-slice-route.rst``, ``08-top-route.rst``,
``09-slice-final.rst``, ``10-top-second-route.rst``,
``11-slice-rebuild.rst``, ``12-top-third-route.rst``,
``13-slice-closure.rst``, ``14-top-clock-closure.rst``,
``15-slice-ir-and-loads.rst``, ``16-eco-reserved-minimum.rst``,
``17-top-slew-and-block-hold.rst``, ``18-eco-on-signed-off-slice.rst``,
``19-top-clean-build.rst``, ``20-slice-clean-build.rst``,
``21-eco-on-clean-slice.rst``, ``22-top-signoff.rst``,
``23-top-flat-hold-margins.rst``, ``24-eco-top.rst``,
``25-bank-pin-metal.rst``, ``26-release-candidate.rst``,
``27-bank-straps-in-flow.rst``, ``28-top-timing-stage.rst``,
``29-release.rst``, ``30-release-1.0.1.rst``,
``31-derivative-placement.rst``, ``32-derivative-slice-route.rst``,
``33-derivative-top-placement.rst``, ``34-allowance-rebuild.rst``,
``35-release-1.0.2.rst``.
The placed pictures are ``qm_slice_placed.png``, ``qm_top_placed.png`` and
``qm_slice_p2048_placed.png`` (run 31) and ``qm_top_p2048_placed.png`` (run
33),
the routed ones ``qm_slice_routed.png`` and ``qm_top_routed.png`` (the top of
run 29).
