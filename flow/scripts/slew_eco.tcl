# Slew check of the routed hold stage's result, with strong buffers on the
# nets that its detailed route made too long
set checkpoint $::env(BUILD_DIR)/5_4_hold.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl

# Extraction reorders the wires of the database it reads, so it runs in a
# session of its own.
exec openroad -no_init -exit flow/scripts/slew_eco_extract.tcl >@ stdout 2>@ stderr

# The detailed route moves nets beside the new buffers as well. In run 19 it
# took slice 5's enq_note_valid[1] down the channel on a detour, from 16.6 fF
# extracted before the stage to 31.6 fF after it, and its first buffer read
# 0.348 ns at SS against 0.32. So the routed result is extracted and checked
# once more, against the same 90% of the limit.
read_spef $build/5_5_slew_input.spef

set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set_max_transition $route_slew_limit [current_design]
set slew_report ""
tee -variable slew_report -quiet {report_check_types -max_slew -violators -no_line_splits}
set slew_nets {}
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
  if {$net ne ""} {
    dict set slew_nets [get_full_name $net] $net
  }
}

set added 0
dict for {name net} $slew_nets {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "left over the slew limit: $name"
    continue
  }
  # half-way to the farthest load, since a strong driver may already sit
  # at the pin and the wire itself is then too long
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set far_x $x
  set far_y $y
  set far 0
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance > $far} {
      lassign [list $distance $load_x $load_y] far far_x far_y
    }
  }
  set location [list [ord::dbu_to_microns [expr {($x + $far_x) / 2}]] [ord::dbu_to_microns [expr {($y + $far_y) / 2}]]]
  insert_buffer -buffer_cell $route_slew_buffer -net $net -location $location \
    -buffer_name eco_slew_routed -net_name eco_slew_routed_net
  incr added
  puts "slew buffer on $name from [get_full_name $driver] at $location"
}
set buffers {}
foreach inst [$block getInsts] {
  if {[string match eco_slew_routed* [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
puts "routed slew buffers added: $added on [dict size $slew_nets] nets"

# Nothing to route again: the routed hold stage's database stands.
if {[llength $buffers] == 0} {
  file delete -force $build/slew/5_4_hold_grt.odb
  exit
}

# only the new buffers legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach name $buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "wires removed from $touched nets"
global_connect
file mkdir $build/slew/reports
global_route -end_incremental -congestion_report_file $build/slew/reports/5_5_congestion.rpt

# The routed hold stage's detailed route runs on this in its own folder.
write_db $build/slew/5_4_hold_grt.odb
