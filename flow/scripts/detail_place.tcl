# Legal placement
set checkpoint $::env(BUILD_DIR)/3_3_repair.odb
source flow/scripts/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/3_place.odb
