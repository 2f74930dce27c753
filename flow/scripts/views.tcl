# Hand-off views of the routed block, one corner a session: netlist, SPEF and
# SDC with the slow corner, then a timing view for each corner and the abstract
set checkpoint $::env(BUILD_DIR)/6_final.odb
set views $::env(BUILD_DIR)/views

# Early views let the level above start while this block routes. They come
# from the block after its tree and hold repair, on estimated parasitics,
# into a folder of their own.
set early [info exists ::env(EARLY_VIEWS)]
if {$early} {
  set checkpoint $::env(BUILD_DIR)/4_cts.odb
  set views $::env(EARLY_VIEWS)
}
set view_sdc $views/$::env(LEVEL).sdc
file mkdir $views

# write_timing_model would count the SDC's input driver into every arc, so
# the views are written from a copy of the SDC without set_driving_cell, and
# without the commands that a level adds to view_sdc_drops.
source flow/$::env(LEVEL)/config.tcl
if {![info exists view_sdc_drops]} {
  set view_sdc_drops {set_driving_cell}
}
set source [open $func_sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  set dropped 0
  foreach command $view_sdc_drops {
    if {[string match $command* $line]} {
      set dropped 1
    }
  }
  if {!$dropped} {
    puts $copy $line
  }
}
close $source
close $copy
set func_sdc_override $view_sdc
set ::clock_tree_built 1

source flow/scripts/open.tcl

# parasitics: extracted once, read back by the other corners' sessions
if {$early} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} elseif {$corner eq "SS"} {
  set spef $views/$top.spef
  source flow/scripts/extract.tcl
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$top.v
} else {
  read_spef $views/$top.spef
}

# The SDC is read again so that the port budgets count from the mean clock
# arrival on these parasitics.
read_sdc $view_sdc
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${top}_$corner_name -cell_name $top $views/${top}_$corner_name.lib

# the abstract once, with the slow view
if {$corner eq "SS"} {
  # Every layer that the block uses is blocked whole, except the supply pin
  # layer: its straps are the block's own pins, and the level above must reach
  # them with vias from its straps.
  write_abstract_lef -bloat_occupied_layers $views/$top.lef.full
  set source [open $views/$top.lef.full]
  set lines [split [read $source] "\n"]
  close $source
  set abstract [open $views/$top.lef w]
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
  file delete $views/$top.lef.full
}
