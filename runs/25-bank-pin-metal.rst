Slice: the banks' pin metal drawn into the GDS (not kept)
========================================================

The top's DRC stays open on 4,313 M4.W.3 markers, every one the M4 landing
of a slice's M4-M5 bank via inside a bank's footprint (runs 22 to 24). The
banks are the kit's models, which have a LEF view and no layout, and the
slice's GDS holds them as empty cells. The slice's own DRC passes on the
same GDS; the top's reads the banks nested inside ``qm_slice`` and judges
the landings on their own. This run tried to give the top's deck the
banks' metal: ``stream_gds.py`` drew each bank's LEF pin rectangles on the
M4 drawing layer (40/0) into its empty cell, with no device, so that the
cell stays a black box. It ran on run 20's final DEF (the slice's stream
alone, 8 s) in a folder of its own, with ``signoff run
signoff/qm_slice.toml --only lock,lvs,drc -j 6`` in a scratch checkout whose
build folder held run 20's database and the new GDS. The top was not
streamed or run: both variants fail already at the slice. The change is
not committed.

Results
-------

All the pins drawn (154 on the small bank, supply stripes and signal pins):
LVS passes (7 of 7), and DRC fails on rules that the slice's run had never
shown, in 36 of its 132 windows::

  fail rule/M4.S.2: 88 of 'Min. horizontal spacing between M4 : 40nm'
  fail rule/M4.W.5: 22 of 'Min. horizontal width of M4 : 44nm'

Every marker lies at the left edge of lane 1's page-table banks (x = 44.02
to 44.07 um). The kit's LEF draws each signal pin as a 24 x 24 nm square at
the bank's edge, narrower than M4.W.5 allows, and starts the supply stripes
24 nm to its right, closer than M4.S.2 allows. Both are the kit's abstract,
not the slice's routing.

The supply stripes alone (22 and 88 shapes on the two bank sizes): DRC
still fails M4.S.2 (82 markers, the stripes' ends against the routed
wires on the signal pins), and LVS now fails::

  fail opens: 975 of 36349 nets open: net5490 (lanes[1].u_enq.u_tail_bank.u_macro/raddr_in[4]
       with no placed shape does not reach _49907_/A) ... and 970 more
  note: traced to their pins, and not checked inside: fakeregfile_128x64, fakeregfile_32x46

Once a bank's cell holds metal, LVS takes its pins from that metal and no
longer from the LEF, so every signal pin must be drawn, and drawn pins
break the deck as above.

Reading
-------

The slice's sign-off notes the banks as black boxes "taken as their LEF
pins", and its run 20 shows neither these markers nor the landings'
M4.W.3, so at its own level it does not judge the deck's markers inside
such a macro (read from its reports; the command's source was not read).
The top's run reads the same cells nested one level down and judges them.
No drawing of the kit's abstract passes the deck, because the abstract
itself breaks M4.S.2 and M4.W.5, and LVS needs all of it once any of it is
drawn. A landing drawn to another height in the slice's grid would pass
the top only because the top cannot see the stripe that it lands on, so it
is not a fix either. The row in ``signoff/pending`` stays a ``tool:`` row
with ``scripts/drc_nested_banks.py`` standing in, and its reason now names
this run.
