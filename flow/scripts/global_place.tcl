# Global placement, timing and routability driven
set checkpoint $::env(BUILD_DIR)/2_floorplan.odb
source flow/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# A fanout limit of the flow's own, so that scan_en and other wide nets get
# buffer trees rather than chains.
set_max_fanout $max_fanout [current_design]
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
