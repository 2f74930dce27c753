# Abstract and timing view of the placed block for the level above, one corner a session
set checkpoint $::env(BUILD_DIR)/3_place.odb
set view_sdc $::env(BUILD_DIR)/views/views.sdc
file mkdir $::env(BUILD_DIR)/views

# write_timing_model would count the SDC's input driver into every arc, so
# the views are written from a copy of the SDC without set_driving_cell.
set source [open constraints/$::env(LEVEL).func.sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set func_sdc_override $view_sdc

source flow/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
estimate_parasitics -placement

write_timing_model -library_name ${top}_$corner_name -cell_name $top $build/views/${top}_$corner_name.lib

# the abstract once, with the slow view
if {$corner eq "SS"} {
  # Every layer that the block uses is blocked whole, except the supply pin
  # layer: its straps are the block's own pins, and the level above must reach
  # them with vias from its straps.
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef.full
  set source [open $build/views/$top.lef.full]
  set lines [split [read $source] "\n"]
  close $source
  set abstract [open $build/views/$top.lef w]
  set in_obstruction 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && [string trim $line] eq "LAYER $grid_pin_layer ;"} {
      incr index
      continue
    }
    puts $abstract $line
  }
  close $abstract
  file delete $build/views/$top.lef.full
}
