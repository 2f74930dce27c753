# Hardened slices in one row, slice 0 at the west, then keep-outs and taps
set checkpoint $::env(BUILD_DIR)/2_2_scan.odb
source flow/scripts/open.tcl

# Instances sort by their slice number, and every origin sits on the
# 0.432 um grid that the slice's own M4, M5 and site pitches share, so the
# slice pins land on the top's tracks.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
lassign $slice_origin row_x row_y
foreach item [lsort -integer -index 0 $slices] {
  lassign $item number inst
  set x [expr {0.432 * round(($row_x + $number * $slice_pitch) / 0.432)}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/2_3_macros.odb
