# Legal placement
set checkpoint $::env(BUILD_DIR)/3_3_repair.odb
source flow/scripts/open.tcl

# A level may let the legalizer move cells further than its default reach,
# for repeaters that a repair has left over a hard block.
if {[info exists detail_place_max_displacement]} {
  detailed_placement -max_displacement $detail_place_max_displacement
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/3_place.odb
