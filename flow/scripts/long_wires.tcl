# Long wires cut into repeated runs, on placement parasitics
set checkpoint $::env(BUILD_DIR)/3_3_repair.odb
source flow/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_max_fanout $max_fanout [current_design]

# A slice's timing view sets no slew limit on its inputs, so the electrical
# repair saw nothing wrong with single wires from the west pins to the far
# slices. One such scan input took 301 ps from its last top buffer to the
# slice's input buffer in flat timing (run 17), and arrived with 1.07 ns of
# slew. Every net is cut into runs of at most long_wire_limit um.
estimate_parasitics -placement
repair_design -max_wire_length $long_wire_limit -slew_margin $repair_slew_margin
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect

write_db $build/3_3_repair.odb
