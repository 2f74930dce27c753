# Port buffers, electrical repair and setup repair on placement parasitics
set checkpoint $::env(BUILD_DIR)/3_2_scan_stitch.odb
source flow/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
report_worst_slack -max
report_tns

write_db $build/3_3_repair.odb
