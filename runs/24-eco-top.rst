ECO top on the rebuilt slice and top
====================================

The reserved-minimum revision's top, built by ``make eco-top`` from run
22's top DEF over run 21's ECO slice abstract, and streamed with the ECO
slice's GDS. ``signoff run signoff/qm_top_eco.toml --record -j 4`` ran on
it whole, beside the base top's run, with run 21's ECO slice report in
place. This session first ran the ECO slice's whole recorded run again
without the stale IR row, and it ended in SIGNOFF PASS with 29 checks
(``SIGNOFF PASS qm_slice_eco: 29 passed``), recording the same figures as
run 21. Figures are at SS with 5% OCV and are sign-off's. Figures through
the banks are estimates.

Results
-------

The run ends in ``SIGNOFF FAIL qm_top_eco (not signed off): 29 passed;
failed: drc``. The frozen check holds the top's ports, pins, outline, clock
tree and placement to the base top's database, and levels passes on the ECO
slice's report. DRC found the same 4,313 M4.W.3 markers as run 22, on the
same bank via landings inside the slices (``make drc-nested-banks`` with
this run's markers). The ``tool:`` row for them was written while the run
was going, after sign-off had read its pending list, so the check failed
instead of standing open.

=========================== ============ ============ ============
figure                      base, run 22 ECO, run 24  limit
=========================== ============ ============ ============
setup, SS                   +46.0 ps     +44.5 ps     >= 0
hold, SS                    +17.9 ps     +17.9 ps     >= 0
hold, TT                    +12.5 ps     +12.5 ps     >= 0
hold, FF                    +6.7 ps      +6.7 ps      >= 0
IR drop, VDD                2.08%        2.08%        2.5%
IR drop, VSS                2.22%        2.23%        2.5%
power                       313.9 mW     314.0 mW     --
=========================== ============ ============ ============

The ECO top's own checks ran on this build: scan shift through all 60 top
chains with the ECO slice inside and all 7 chains of the ECO slice, the
four-state check on the ECO RTL, and ``make check-eco`` (69 cells added,
none moved, no clock cell changed), with ``check-eco-bad`` failing as
required.

Not run here
------------

Flat timing and the target check were not run on the ECO revision. Run
23 changes the base top's routed hold stage, so the ECO top was built again
on run 23 by ``make eco-top`` and has not been signed off on it.
