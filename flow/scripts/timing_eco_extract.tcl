# Parasitics of the routed hold stage's final result for timing_eco.tcl,
# which must not read them from its own extraction
set checkpoint $::env(BUILD_DIR)/5_4_hold.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl

set spef $build/5_5_timing_input.spef
source flow/scripts/extract.tcl
