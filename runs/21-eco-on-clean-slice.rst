Reserved-minimum ECO on the rebuilt base slice
==============================================

This run applies the third version of the reserved-minimum patch to run
20's final slice database, which is run 15's signed-off slice built again,
with ``make eco-layout``, then ``make eco-synth eco-views`` and the whole
``signoff run signoff/qm_slice_eco.toml --record``. The flow is that of
commit 69b5a0b, whose placement stage also removes the wires of the signal
nets of the cells beside the patch (run 18). Figures are at SS with 5% OCV
and are sign-off's unless marked; figures through the banks are estimates.

Placement and route
-------------------

The placement stage added the same 69 cells as before (8 flops) into
filler sites, with every base cell fixed, and removed the wires of 906
nets, 786 of them the neighbours' signal nets::

  cells added: 69 (8 flops), base cells 38230
  nets of neighbouring cells: 786
  wires removed from 906 nets

The detailed route rebuilt them from their guides in 54 minutes on eight
threads, beside the slice's sign-off and the top's route, with no DRT-1231
this time. It stayed near 240 violations for two iterations, almost all
M2 spacing in the patch's rows, and then cleared them::

  [INFO DRT-0199]   Number of violations = 786.
  [INFO DRT-0199]   Number of violations = 239.
  [INFO DRT-0199]   Number of violations = 236.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

``make check-eco`` passes on the result::

  pass  cells added or moved: 69 of at most 250 (69 added, 0 moved, 0 resized)
  pass  clock tree cells: 0 added, 0 removed, 0 moved, 0 resized, 0 rewired of 714
  pass  clock sinks: 8 new flops added, 0 existing cells added, 0 removed

Results
-------

The whole recorded run ends in ``SIGNOFF FAIL qm_slice_eco (not signed
off): 28 passed; failed: ir``. IR drop itself passed (0.42% VDD, 0.46%
VSS, as the base); the check failed only because ``signoff/pending`` still
held the row for run 13's drop, and sign-off fails a row with nothing under
it::

  fail pending/*: nothing fails under the pending row qm_slice_eco:ir: remove the row

The row is removed, and ``--only lock,ir`` then passes (2 of 2 IR items,
913 s). Every other check passes, DRC, LVS, frozen,
equivalence with the resynthesized ECO RTL, slack, bench (16 runs),
coverage, mutants and gate-level simulation among them. The admission path
costs nothing at the slice's worst path: setup at SS is +5.3 ps against
the base's +5.4 ps.

=========================== ============ ============ ============
figure                      run 20 base  run 21 ECO   limit
=========================== ============ ============ ============
setup, SS                   +5.4 ps      +5.3 ps      >= 0
hold, SS                    +18.4 ps     +18.3 ps     >= 0
hold, TT                    +11.2 ps     +11.1 ps     >= 0
hold, FF                    +4.5 ps      +4.5 ps      >= 0
IR drop, VDD                0.42%        0.42%        0.5%
IR drop, VSS                0.46%        0.46%        0.5%
cells, placed               36,100       36,169       --
cells added or moved        --           69           250
clock-tree cells changed    --           0 of 714     0
clk mean latency            265.6 ps     265.6 ps     --
clk skew                    53.1 ps      53.0 ps      --
power                       38.6 mW      38.6 mW      --
=========================== ============ ============ ============

The scan shift simulation passed all 7 chains of this netlist (chain 5 is
598 flops with the new ones), and the four-state check passed on the ECO
RTL.

Not run here
------------

The ECO top needs the base top's final database, which was still being
built, so the ECO top, its sign-off and flat timing of the ECO
revision were not run.
