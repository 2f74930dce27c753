Top: slew buffers at the drivers and more hold margin behind the slices
=======================================================================

This run takes run 14's routed top (its database after the threshold and
clock-trim stage, ``5_3_eco.odb``, built on the flow of commit c5dfc76) and
runs the routed hold stage again with this session's ``hold_eco.tcl``, on
run 13's slice views, then the final stage. The split clock nets were
renamed apart from their buffers before the final stage, as in run 14.
Sign-off ran every check but DRC and the function checks (bench, mutants,
coverage, gatesim, rtl), which do not depend on the layout and pass in CI.
Figures are at SS with 5% OCV and are sign-off's unless marked.

Causes and fixes
----------------

Slew (run 14: 5 pins over 0.32 ns, worst 0.3755 ns at ``place3591/A``).
The slices' ``enq_note_queue`` outputs leave the north edge and run down
a 9.29 um channel to the egress registers in the south strip. Placement
put its one buffer about 125 um from the slice pin, and the slice's BUFx2
output drove that wire, 31.3 fF extracted on the worst net. Run 15 gave the
slice's outputs the routed top's loads, but its repair kept the BUFx2,
since 32 fF lumped at the pin reads under the limit. The routed hold stage
now puts a BUFx6f beside the driver of every net over 90% of the limit at
any corner (288 ps), with the same incremental route as its hold buffers.
It found 55 such nets, the slices' notice outputs among them::

  slew buffer on egress[4].u_port.slice_enq_note_queue[9] at its driver u_slice4/enq_note_queue[9]
  slew buffers added: 55 on 55 nets

Hold in flat timing (run 14: -6.8 ps at SS, from slice output registers
into the top's return registers). The slice's timing view gives the clock
to its output registers about 20 ps later than flat timing of the same
path: 334.8 ps from the slice's clock pin to ``enq_rsp_addr[24]`` in the
view against 314.5 ps flat, at SS. Hold paths that start in a hard block
now get 20 ps more margin in the routed hold stage (25 ps in all)::

  before repair at SS: worst hold -25.3 ps, worst setup 77.7 ps
  before repair at FF: worst hold -28.1 ps, worst setup 279.9 ps
  hold buffers added: 853 on 456 pins, cells changed: 908

The detailed route of the 1,419 changed nets took 1 h 40 min on fourteen
threads held to seven cores beside the slice's route, and ended with no
violation.

Results
-------

=========================== ============ ============ ============
figure                      run 14       run 17       limit
=========================== ============ ============ ============
setup, SS                   +35.1 ps     +35.2 ps     >= 0
hold, SS                    +13.0 ps     +18.0 ps     >= 0
hold, TT                    +9.9 ps      +9.6 ps      >= 0
hold, FF                    +4.1 ps      +4.5 ps      >= 0
worst slew                  0.3755 ns    0.2871 ns    0.32 ns
slew pins over the limit    5            0            0
clock slew, TT              42.9 ps      42.9 ps      60 ps
IR drop (worst rail)        2.23%        2.23%        2.5%
=========================== ============ ============ ============

Checks that passed: lock, size, design, structure, equiv, grid, placement,
crossings, macros, electrical, parasitics, corners, slack, power, lvs,
clocks, constrained, exceptions, sdc, routing and IR drop. Electrical and
IR read FAIL in the run only because the folder's pending list still held
their rows, which sign-off reports as having nothing under them. Levels
stays open, since the slice's last whole run is not a pass.

Judged with run 15's slice
--------------------------

Run 15's slice (same abstract, signed off) was then put in place with its
views and sign-off report, and ``--only
lock,levels,slack,electrical,clocks,lvs,power,ir,parasitics,corners`` run
again: levels, slack (+35.2 ps setup at SS, +4.5 ps hold at FF),
electrical, clocks, power (313.9 mW) and IR drop pass. LVS failed only
because the top's GDS still holds run 13's slice layout (``qm_slice is not
drawn as in its library``); the final stage streams the slice's own GDS, so
a top built on run 15 carries it.

Not run here
------------

DRC (run 12 passed 271 of 1,352 windows), the function checks, and LVS
with a GDS streamed with run 15's slice. A clean
``make`` now also builds the top's tree with one north tap per slice
column, which this run does not have.
