Reserved-minimum ECO on run 13's routed slice
=============================================

This run applies the reserved-minimum ECO to a copy of run 13's final slice
database with the ECO stages of ``eco/eco.mk`` (``eco/reserved_min.tcl``,
then the routed hold stage's detailed route and the final stage), writes the
ECO slice's views, and runs ``signoff run signoff/qm_slice_eco.toml
--record`` on it. It was run in a folder of its own while run 15 rebuilt the
base slice, so its base is run 13, not the slice that a clean ``make`` now
builds. Figures are at SS with 5% OCV and are sign-off's unless marked;
figures through the banks are estimates.

The patch
---------

The added logic is ``eco/reserved_min_cells.v``: register 5's write and
read, the reset of both new registers, and the two reserved tests, with the
inverted register outputs as its inputs. Synthesized with the base libraries
it is 64 cells. The script connects it to the base by register name, puts
the eight new flops beside their neighbours, and forces each lane's
threshold compare where its cone meets other logic::

  u_config.reserved_min\[0\]$_SDFFE_PN0P_ after u_config.class_codes\[0\]$_SDFFE_PN0P_ on clknet_leaf_9_clk_regs
  u_admission.reserved\[3\]$_SDFF_PN0_ after u_admission.even_threshold\[3\]$_SDFF_PP1_ on clknet_leaf_15_clk_regs
  even lane: 13 gates read only the compare's registers, 4 edges leave them
  even lane: _31177_/B held at 0 through eco_reserved_even_0 (AND2x2_ASAP7_75t_L)
  odd lane: 13 gates read only the compare's registers, 2 edges leave them
  odd lane: _31189_/C held at 1 through eco_reserved_odd_0 (OR2x2_ASAP7_75t_L)
  cells added: 72 (8 flops), base cells 38272
  wires removed from 124 nets

Two inverters of the patch had no reader once the forcing gates took the
polarity they needed, and were left out. Legalization moved no new cell by
more than 1.8 um, and all lie between y = 192 and 209 um.

The first version of the patch let ABC fold the core reset into the middle
of the next-value logic. Sign-off then read -78.5 ps of setup at SS on all
eight new flops (``rst_n`` to ``u_config.reserved_min[3]``: the reset
reaches the ring node at 1.31 ns through the port budget and seven buffers,
and had four gates left to pass). The reset now gates each next value in an
AND2 of its own, last before the register, as the base's synthesis does for
the class codes, and the ECO was run again from the base copy.

Results
-------

.. The sign-off figures are filled in from the recorded run.
