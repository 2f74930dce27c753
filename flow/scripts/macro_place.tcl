# Bank columns, keep-outs and taps
set checkpoint $::env(BUILD_DIR)/2_2_scan.odb
source flow/scripts/open.tcl

# Each lane's banks form one column on its own edge, lane 0 (even) west and
# lane 1 (odd) east, from north to south: tail state, page-table banks 0 and
# 1, head state. The banks have every pin on their left edge, so the west
# column is mirrored to face the pins inward.
set stack {u_enq.u_tail_bank u_page_table.u_bank0 u_page_table.u_bank1 u_deq.u_head_bank}
set gap [expr {2 * $macro_halo}]

set stack_height [expr {-$gap}]
foreach inst [$block getInsts] {
  if {[string match {lanes\\\[0\\\].*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set stack_height [expr {$stack_height + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $gap}]
  }
}
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set stack_top [expr {$core_middle + $stack_height / 2}]

foreach lane {0 1} {
  set y $stack_top
  foreach part $stack {
    set inst [$block findInst "lanes\\\[$lane\\\].$part.u_macro"]
    if {$inst eq "NULL"} {
      error "no bank lanes\[$lane\].$part"
    }
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [expr {$y - $height}]
    set row_y [expr {0.048 * floor($y / 0.048)}]
    if {$lane == 0} {
      place_macro -macro_name [$inst getName] -location [list $core_left $row_y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $row_y] -orientation R0
    }
    $inst setPlacementStatus FIRM
    set y [expr {$y - $gap}]
  }
}

# Rows stop a halo short of every bank, which keeps cells off the pin edge
# and leaves the router room to reach the pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/2_3_macros.odb
