# Clock trees for clk and cfg_clk, then setup and hold repair on propagated clocks
set checkpoint $::env(BUILD_DIR)/3_place.odb
source flow/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_max_fanout $max_fanout [current_design]

# The platform's clock wire estimate (51 ohm/um) is far above M5's 19, which
# would make the tree deep and slow for nothing.
set_wire_rc -clock -layer $clock_wire_layer

# The banks come off the tree while it is built, because the builder gives
# them a macro tree of their own that clocks them far ahead of the flops.
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {wclk rclk}} {
      lappend bank_pins $iterm
      $iterm disconnect
    }
  }
}
puts "bank clock pins off the tree: [llength $bank_pins]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# The builder puts its root buffer at the middle of the tree, so the clock
# pin gets a buffer of its own to keep the load that the top drives small.
set clock_box [[$block findBTerm clk] getBBox]
set root_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.27}]
insert_buffer -net clk -buffer_cell $clock_root_buffer -location [list $root_x $root_y] \
  -buffer_name clock_pin_buffer -net_name clock_pin

# Each bank gets a buffer of its own at its clock pins, driven from the net
# that feeds the leaf buffer nearest to it. A bank clock pin loads 25 fF, so
# two banks on a leaf net would make its flops late by about 100 ps.
proc tree_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst getMaster] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaf_buffers {}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [tree_source $net] eq "clk"} {
    lappend leaf_buffers [[$net getFirstOutput] getInst]
  }
}
puts "ungated leaf buffers: [llength $leaf_buffers]"

# A bank clock buffer draws more current than any other cell, and the rails
# end at the bank's halo, fed from one side only. The buffer therefore goes
# under the nearest core strap on M5 at the height of the bank's clock pins.
set strap_width [ord::microns_to_dbu [lindex [lindex $grid_straps 0] 1]]
set power_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == $strap_width} {
      lappend power_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
puts "core straps on M5: [llength $power_straps]"

set banks {}
foreach iterm $bank_pins {
  dict lappend banks [$iterm getInst] $iterm
}
dict for {bank pins} $banks {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set loads {}
  foreach iterm $pins {
    $iterm connect $parent
    lappend loads [sta::find_pin "[string map {\\ ""} [$bank getName]]/[[$iterm getMTerm] getName]"]
  }
  set strap_x ""
  foreach strap $power_straps {
    lassign $strap center bottom top
    if {$y >= $bottom && $y <= $top && ($strap_x eq "" || abs($center - $x) < abs($strap_x - $x))} {
      set strap_x $center
    }
  }
  insert_buffer -net [$parent getName] -load_pins $loads -buffer_cell $bank_clock_buffer \
    -location [list [ord::dbu_to_microns $strap_x] [ord::dbu_to_microns $y]] \
    -buffer_name bank_clock_buffer -net_name bank_clock
  puts "[$bank getName] beside [$nearest getName] on [$parent getName], buffer at x [ord::dbu_to_microns $strap_x]"
}

source flow/scripts/scan_reorder.tcl

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again on the built tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $repair_slew_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_iterations $repair_iterations -sequence $repair_moves
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/4_1_cts.odb
