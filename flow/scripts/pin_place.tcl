# Pins by interface: enqueue north, dequeue south, ring west to east
set checkpoint $::env(BUILD_DIR)/2_4_pdn.odb
source flow/scripts/open.tcl

# The ring pins stay north of the bank columns, beside the ring node and
# admission, and clear of the banks' M4 obstruction.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set ring_low [expr {$die_height - $ring_pin_span}]
set ring_high [expr {$die_height - 2.0}]

set_io_pin_constraint -region top:* -pin_names $north_ports
set_io_pin_constraint -region bottom:* -pin_names $south_ports
set_io_pin_constraint -region left:$ring_low-$ring_high -pin_names $west_ports
set_io_pin_constraint -region right:$ring_low-$ring_high -pin_names $east_ports

# clock in the middle of the south edge, on the nearest M5 track
set clock_x [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -pin_size {0.048 0.4} -force_to_die_boundary

# A first placement without pins lets the pin placer order each edge by
# the cells that the pins connect to.
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $build/2_5_pins.odb
file copy -force $build/2_5_pins.odb $build/2_floorplan.odb
