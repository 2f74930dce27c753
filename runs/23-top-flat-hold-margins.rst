Top: hold margins for the slices' outputs and the ring's inputs
===============================================================

Run 22's flat timing failed hold at the top on two kinds of path that the
routed hold stage had judged through budgets: slice outputs into the return
registers (-16.9 ps at FF), and the ring's input ports (-10.5 ps at FF).
This run takes run 22's database before the routed hold stage
(``5_3_eco.odb``, stamps unchanged) and runs that stage again with larger
margins for both, in a folder of its own, then the final and view stages.
Figures are at SS with 5% OCV and are sign-off's unless marked. Figures
through the banks are estimates.

Cause
-----

A slice's timing view is written by ``write_timing_model`` with one arc
from the clock pin to each output, taken from the latest path with the late
derate. The top then reads that arc for hold as well. On slice 3's
``enq_rsp_drop[1]`` the FF view gives 255.4 ps at the pin's 1.8 fF, where
flat timing reads 200.9 ps from the slice's clock pin to the same output.
The slice alone reads 232.3 ps on its earliest path and 269.4 ps on its
latest at its 32 fF budget load. Over the three worst paths, sign-off of
the top reads hold 41.3 to 42.3 ps better than flat timing at FF. The stage
gave these paths 20 ps more margin, a figure taken from run 14 at SS.

The ring's input budgets count from the mean cfg_clk arrival. Sign-off of
the top takes it over the top's own 99 registers, 243.3 ps at FF, and flat
timing over all 611, 223.2 ps. The inputs therefore start 20.1 ps earlier
in flat timing, and ``ring_in_data[0]`` reads +8.9 ps in sign-off and
-10.5 ps flat.

Fix
---

``flow/qm_top/config.tcl`` now gives paths that start in a slice 40 ps
more margin (42.3 ps less the stage's own 5 ps, rounded up), and paths that
start at an input timed on cfg_clk 25 ps more (20.1 ps, rounded up).
``hold_eco.tcl`` reads the second as ``route_hold_port_margins``, by the
clock of the path's start. With the margins in place the stage added 269
hold buffers on 169 pins, where run 22 added 31 on 13::

  hold buffers added: 269 on 169 pins, cells changed: 285
  [INFO DRT-0199]   Number of violations = 0.
  routed slew buffers added: 2 on 2 nets

The stage took 1 h 53 min at nice 15 beside two sign-off runs, its first
detailed route starting from 1,090 violations.

Results
-------

Sign-off's timing checks alone (``--only
lock,parasitics,slack,electrical,clocks``, in a folder of its own) pass, and
the new buffers cost no setup::

  PASS  electrical   13 of 13 items passed, 273 s
  PASS  slack        30 of 30 items passed, 274 s
  PASS  clocks       16 of 16 items passed, 630 s

``make flat-timing`` on this run's views with run 20's slice passes in both
modes at both corners, and ``make targets`` passes::

  flat timing, func at SS: pass
  flat timing, func at FF: pass
  flat timing, shift at SS: pass
  flat timing, shift at FF: pass
  clk registers 30756: mean latency 584.7 ps, min 561.5, max 616.8, spread 55.2 ps

=========================== ============ ============ ============
figure                      run 22       run 23       limit
=========================== ============ ============ ============
setup, SS                   +46.0 ps     +45.8 ps     >= 0
hold, SS                    +17.9 ps     +17.7 ps     >= 0
hold, TT                    +12.5 ps     +12.3 ps     >= 0
hold, FF                    +6.7 ps      +6.8 ps      >= 0
slew, worst pin             0.287 ns     0.287 ns     0.32 ns
flat setup, func SS         +3.6 ps      +3.3 ps      >= 0
flat hold, func SS          -3.7 ps      +17.4 ps     >= 0
flat hold, func FF          -16.9 ps     +1.5 ps      >= 0
flat hold, shift FF         -16.9 ps     +3.7 ps      >= 0
clk spread, flat SS         55.2 ps      55.2 ps      100 ps
=========================== ============ ============ ============

The worst flat hold at FF is now +1.5 ps from ``ing3_req_valid[3]`` into
the ingress lane buffers, a clk input whose budget flat timing also starts
earlier (the top's clk registers' mean is 396.6 ps at FF, all registers'
390.5 ps). The slices' outputs come next at +3.7 ps.

Not run here
------------

After the build was moved into the project's build folder, sign-off ran
every check that reads the layout but DRC (``--only`` with 23 checks, in a
folder of its own): all 23 pass, among them LVS, routing, IR drop (2.08%
VDD, 2.23% VSS), power (313.9 mW), electrical, slack (+45.8 ps setup, +6.8
ps hold at FF) and levels on run 20's slice report::

  SIGNOFF PARTIAL qm_top (not signed off): 23 passed; not run: bench, coverage,
  mutants, crossings, frozen, antenna, drc, rebuilt, goals, faults, record

A DRC run of its own (``--only lock,drc``, 43 minutes on fourteen jobs)
then ended open on the ``tool:`` row alone, with the same 4,313 M4.W.3
markers as run 22, all inside the slices' banks (``make
drc-nested-banks``), and no other rule beyond a stock block's::

  OPEN  drc          3 of 4 items passed, 2570 s

The scan shift simulation passes all 60 top chains on this netlist. Bench,
coverage, mutants and crossings were not run on this build, and no whole
run was made, so nothing of run 23 is recorded in ``signoff.csv``. The
build folder holds run 23, and ``make`` takes it as the top of commit
c0dd21c. The slice's routed hold stage reads the same
script, so a ``make`` of the slice runs that stage again, with the same
settings as before. The ECO top was built again on this top (``make
eco-top``) and has not been signed off.
