# A placed slice with one west page-table bank turned back to R0, so that
# its pins face the die edge; check_floorplan must reject it.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set bank [$block findInst {lanes\[0\].u_page_table.u_bank0.u_macro}]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
write_db $::env(CHECK_DB)
