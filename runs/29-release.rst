Clean build to four SIGNOFF PASS verdicts
=========================================

The machine was replaced again and the build folder was empty, so ``make``
built every stage from the committed files on commit 5ad2c92. The only flow
change since run 28 is in the top's timing stage: its hold search now
repeats until no endpoint is newly short (at most four rounds), and skips
the pins that it has already left short. Figures are at SS with 5% OCV and
are sign-off's unless marked; figures through the banks are estimates.

Build
-----

The slice took from 17:59 to 19:20 on eight threads (detailed route 34
minutes), the ECO slice from 19:19 to 19:57 beside the top, and the top from
19:20 to 20:50 (detailed route 24 minutes on fourteen threads, routed hold
stage 32 minutes, timing stage 15 minutes). Every stage repeated run 28. The
slice's routed hold stage added 16 hold buffers and its final stage drew 440
bank straps with no via landing off a strap. The ECO added 69 cells
(8 flops) and routed with no marker. The top's routed hold stage added 365
hold buffers on 256 pins and its slew repair 2 more buffers.

The timing stage (``build/qm_top/logs/5_5_timing.log``)::

  hold round 1: 10 buffers on 9 short pins
  hold round 2: 0 buffers on 0 short pins
  hold buffers added: 10, 0 pins left short
  resized place3788 from BUFx3_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, stage 78.6 ps: u_slice7/scan_in[5] setup -7.1 -> 18.5 ps
  after at SS: worst hold 17.5 ps, worst setup 18.5 ps
  after at TT: worst hold 10.8 ps, worst setup 164.2 ps
  after at FF: worst hold 5.0 ps, worst setup 249.3 ps

The second round found nothing, so the top is the one of run 28.

Sign-off
--------

``signoff run NAME.toml --record`` on each configuration, the slices with
``-j 4`` and the tops with ``-j 7`` once both slice reports were written::

  SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS qm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS qm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff/pending`` was empty. The recorded figures equal run 28's, so
``signoff.csv`` did not change.

==================== ============ ============ ============ ============
item                 qm_slice     qm_slice_eco qm_top       qm_top_eco
==================== ============ ============ ============ ============
setup, func SS       +5.4 ps      +5.3 ps      +52.1 ps     +52.1 ps
hold, func SS        +18.4 ps     +18.3 ps     +16.9 ps     +16.9 ps
hold, func FF        +4.5 ps      +4.5 ps      +4.6 ps      +4.6 ps
worst slew, SS       0.257 ns     --           0.288 ns     0.288 ns
IR drop VDD / VSS    0.42 / 0.46% 0.42 / 0.46% 2.08 / 2.23% 2.08 / 2.23%
power                38.56 mW     38.57 mW     313.88 mW    313.96 mW
DRC                  pass         pass         pass         pass
==================== ============ ============ ============ ============

The tops' DRC ran on 271 of 1,352 windows and found 169,380 (base) and
169,415 (ECO) markers in 17 rules that stock blocks break too, which are not
judged, and no M4.W.3. The top's worst hold path at FF runs from
``egress[6].u_port.rsp_valid[1]`` into the scan input of
``egress[7].u_port.rsp_addr[17]``, a shift path that is timed in func too.
Power and the figures through the banks are estimates, since the banks have
only typical models.

The first ``qm_top_eco`` run was killed by the kernel (out of memory, 47 GB)
while two flat timing sessions of 11 GB each ran beside both top sign-off
runs. The flat sessions were stopped and the run was started again, and it
passed. The flat timing checks ran again after the base top's run had ended.

Own checks
----------

Base revision: ``make -j 2 own-sta-checks FLAT_THREADS=3``, ``make
own-sta-checks-bad``, ``make scan-shift``, ``scan-shift-bad`` and
``four-state`` with its failing case at both levels, ``make
own-drc-checks`` and ``make handoff``::

  func_SS: setup wns by endpoint level: top 52.1 ps, u_slice0 5.4 ps, ...
  func_FF: hold wns by endpoint level: top 0.2 ps, u_slice0 4.5 ps, ...
  shift_FF: hold wns by endpoint level: top 1.3 ps, u_slice0 4.5 ps, ...
  clk skew                  at most 100.0 ps     55.0 ps (561.7 to 616.8, 30756 registers)   pass
  clk mean insertion delay  595.0 +/- 25.0 ps    584.8 ps                                    pass
  scan shift qm_top: 60 chains, 946 cycles, 98 s
  M4.W.3: 0 markers, 0 inside the banks of 8 slices (8 banks each), 0 outside

ECO revision (``make -j 2 own-checks-eco FLAT_THREADS=3``, ``make check-eco
check-eco-bad``): flat timing passes in every session (func setup +5.3 ps
at SS, hold +11.1 ps at SS and +0.6 ps at FF; shift hold +16.5 ps at SS and
+1.1 ps at FF), the targets pass (clk skew 55.0 ps over 30,820 registers,
mean 584.8 ps), scan shift passes all 7 chains of the ECO slice and all 60
of the top with it, four-state passes on the ECO RTL, and check-eco counts
69 cells added, none moved, and 8 new flops on existing leaves; its
failing case fails as required.

``make handoff`` wrote 15 files for each revision, with a MANIFEST naming
commit 5ad2c92.

Noticed
-------

- Flat func hold at FF stays at +0.2 ps at the top's inputs (as run 28).
  It passes, with little to spare, and was not repaired.
- The slice's own hold at FF is +4.5 ps and the top's +4.6 ps; both are
  the routed hold stages' margins (5 ps) less what extraction moved.
- ``make drc-nested-banks`` finds no M4.W.3 marker at either top. It stays
  as a guard against a strap change that brings them back.
