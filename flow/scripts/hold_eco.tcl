# Hold repair on the routed database, timed on extracted parasitics at every corner
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads
source $platform/liberty_suppressions.tcl

# Extraction reorders the wires of the database it reads, so the parasitics
# come from a session of their own and this one edits a fresh copy.
exec openroad -no_init -exit flow/scripts/hold_eco_extract.tcl >@ stdout 2>@ stderr

# The slow corner leads, so that the SDC is read in its units.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {[info exists hard_blocks]} {
    set corner_name [dict get {SS slow TT typical FF fast} $corner]
    foreach hard_block $hard_blocks {
      read_liberty -corner $corner [dict get $hard_block_folders $hard_block]/views/${hard_block}_$corner_name.lib
    }
  }
}

read_db $build/5_3_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# The extraction rules hold one corner, so the same parasitics serve all
# three. The SDC is read again for the port budgets on the extracted clock.
foreach corner $corners {
  read_spef -corner $corner $build/5_4_hold_input.spef
}
read_sdc $func_sdc

# scan_en stays free, as the functional SDC leaves it for the flow, so that
# the shift paths into SI and the paths from scan_en itself are repaired
# along with D. Held at 1, as in shift, the clock gates would pass no edge
# in OpenSTA and leave their registers untimed.

proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: worst hold %s ps, worst setup %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::worst_slack_scene $scene max] 1]]
  }
  puts "$label: [sta::endpoint_violation_count min] hold and [sta::endpoint_violation_count max] setup endpoints violated"
}

foreach corner $corners {
  report_checks -path_delay min -corner $corner -digits 1
}
report_checks -path_delay max -corner SS -digits 1
report_corners "before repair"

# routing state for the incremental global route
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# Each register or bank input short of the margin at any corner gets buffers
# of its own in front of it. The resizer's hold repair, run on parasitics
# from a SPEF, read -16.3 ps after its first buffer and gave up (RSZ-0064).
set hold_buffer BUFx2_ASAP7_75t_R
# A BUFx2 in RVT adds 12 to 14 ps at FF on these paths, and up to 40 ps of
# setup at SS, which the pin must have to spare.
set buffer_hold_delay 10
set buffer_setup_delay 40
# Hard blocks and ports are read here through budgets that flat timing of
# the whole block reads later, so their hold paths get more margin (the
# values and their derivation are in the level's settings).
set block_masters [expr {[info exists hard_blocks] ? $hard_blocks : {}}]
set port_margins [expr {[info exists route_hold_port_margins] ? $route_hold_port_margins : {}}]
set widest_margin $route_hold_block_margin
dict for {clock extra} $port_margins {
  set widest_margin [expr {max($widest_margin, $extra)}]
}
set short_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$route_hold_margin + $widest_margin}] \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set margin $route_hold_margin
  set start [get_property $path_end startpoint]
  set start_cell [get_cells -quiet -of_objects $start]
  if {$start_cell ne "" && [get_property $start_cell ref_name] in $block_masters} {
    set margin [expr {$route_hold_margin + $route_hold_block_margin}]
  }
  if {[$start is_top_level_port]} {
    set clock [get_property $path_end startpoint_clock]
    if {$clock ne "" && [dict exists $port_margins [get_property $clock full_name]]} {
      set margin [expr {$route_hold_margin + [dict get $port_margins [get_property $clock full_name]]}]
    }
  }
  if {$slack < $margin} {
    dict set short_pins [get_full_name $pin] [list $pin $slack $margin]
  }
}

set added 0
dict for {name entry} $short_pins {
  lassign $entry pin slack margin
  if {[$pin is_top_level_port]} {
    puts "left short: $name, an output port, [format %.1f $slack] ps"
    continue
  }
  set count [expr {int(ceil(($margin - $slack) / $buffer_hold_delay))}]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $count * $buffer_setup_delay} {
    puts "left short: $name, hold [format %.1f $slack] ps with setup [format %.1f $setup_slack] ps"
    continue
  }
  set origin [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set location [list [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]]
  for {set index 0} {$index < $count} {incr index} {
    incr added
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name eco_hold -net_name eco_hold_net
  }
}

# Each net over the slew limit less the margin, at any corner, gets a strong
# buffer beside its driver, so that the long wire after it is driven hard.
# Placement buffered the top's slice outputs, which leave the north edge and
# run down a channel, over 100 um from the pin, and routed they read 0.376 ns
# at the first buffer against 0.32 ns.
set_max_transition $route_slew_limit [current_design]
set slew_report ""
tee -variable slew_report -quiet {report_check_types -max_slew -violators -no_line_splits}
set slew_nets {}
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && ![dict exists $slew_nets [get_full_name $net]]} {
    dict set slew_nets [get_full_name $net] $net
  }
}
set slew_buffers 0
dict for {name net} $slew_nets {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "left over the slew limit: $name, driven by a port"
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "left over the slew limit: $name, a clock net"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  insert_buffer -buffer_cell $route_slew_buffer -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew -net_name eco_slew_net
  incr slew_buffers
  puts "slew buffer on $name at its driver [get_full_name $driver]"
}
puts "slew buffers added: $slew_buffers on [dict size $slew_nets] nets"

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "hold buffers added: $added on [dict size $short_pins] pins, cells changed: [dict size $changed]"

# Only the changed cells are legalized. The rest are LOCKED around
# detailed_placement and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a changed cell is routed again from its new guide.
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
destroy_wires [dict values $touched]
puts "wires removed from [dict size $touched] nets"
file mkdir $build/reports
global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion.rpt

# The detailed route runs in a session of its own (hold_eco_route.tcl),
# without this one's three corners of timing data: together they needed
# some 16 GB.
write_db $build/5_4_hold_grt.odb

