# The top's own clock trunk, trees below its taps, and delay chains to one mean insertion
set checkpoint $::env(BUILD_DIR)/3_place.odb
source flow/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_max_fanout $max_fanout [current_design]
set_wire_rc -clock -layer $clock_wire_layer

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# a placed buffer fed from input, returning its output net
# A net never takes its driver's name: SPEF readers take NAME:N for a pin of
# the instance NAME and drop such a net's parasitics.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setOrigin [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc timing_pin {iterm} {
  return [sta::find_pin "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# sinks off the clock net
# The slices come off for good: the builder would give them a macro tree of
# their own, balanced against nothing that we control.
set clock_net [$block findNet clk]
set slice_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
foreach iterm [concat $slice_pins $flop_pins] {
  $iterm disconnect
}
puts "clk sinks: [llength $slice_pins] slice pins, [llength $flop_pins] flops"

# geometry
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set slice_bottom [lindex $slice_origin 1]
set slice_top [expr {$slice_bottom + [microns [[[[lindex $slice_pins 0] getInst] getMaster] getHeight]]}]
set trunk_y [expr {$core_bottom + 1.62}]
set leaf_y [expr {$slice_bottom - $macro_halo - 1.35}]
set north_y [expr {$slice_top + $macro_halo + 1.35}]

set slices {}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  lappend slices [list [microns $x] $iterm]
}
set slices [lsort -real -index 0 $slices]
set middle_x [expr {([lindex $slices 0 0] + [lindex $slices end 0]) / 2}]

# trunk along the south strip
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set net [clock_buffer clock_root $trunk_buffer $pin_x $trunk_y $clock_net]
set root_net $net
set segments [expr {int(ceil(($middle_x - $pin_x) / $trunk_spacing))}]
for {set segment 1} {$segment < $segments} {incr segment} {
  set x [expr {$pin_x + $segment * ($middle_x - $pin_x) / $segments}]
  set net [clock_buffer clock_trunk_$segment $trunk_buffer $x $trunk_y $net]
}
set trunk_end $net

# tree to the slice pins
# Each branch buffer sits at the middle of its slices, down to pairs, so that
# every slice pin sees the same wire. A branch that drove four pins along the
# strip gave its outer slices 14 ps more wire delay than its inner ones
# (run 12). Every slice pin then gets a leaf buffer of its own, which is where
# its delay chain goes in. A slice view written before the slice's tree loads
# its pin with every register's clock pin and holds no insertion in its arcs,
# so such a slice counts with nothing inside.
set hard_block [lindex $hard_blocks 0]
set source [open [dict get $hard_block_folders $hard_block]/views/${hard_block}_slow.lib]
regexp {pin\("?clk"?\) *\{[^\}]*?capacitance *: *([\d.]+)} [read $source] -> slice_pin_load
close $source
set early_view [expr {$slice_pin_load > 20.0}]
set slice_inside [expr {$early_view ? 0 : $slice_clock_latency}]
puts "slice clock pin load: $slice_pin_load fF, $slice_inside ps inside"

proc slice_branch {name slices input} {
  set x [expr {([lindex $slices 0 0] + [lindex $slices end 0]) / 2}]
  set net [clock_buffer $name $::trunk_buffer $x $::trunk_y $input]
  if {[llength $slices] > 2} {
    set half [expr {[llength $slices] / 2}]
    slice_branch ${name}_0 [lrange $slices 0 [expr {$half - 1}]] $net
    slice_branch ${name}_1 [lrange $slices $half end] $net
    return
  }
  set index 0
  foreach item $slices {
    lassign $item x iterm
    set slice [[$iterm getInst] getName]
    set leaf [clock_buffer clock_leaf_$slice $::trunk_buffer $x $::leaf_y $net]
    $iterm connect $leaf
    dict set ::leaf_nets $slice $leaf
    dict set ::tap_inputs $slice [list clock_leaf_$slice $x $::leaf_y]
    incr index
  }
}
set leaf_nets {}
set tap_inputs {}
slice_branch clock_slices $slices $trunk_end

# riser up the middle channel to the north strip
set rise [expr {$north_y - $trunk_y}]
set steps [expr {int(ceil($rise / $trunk_spacing))}]
set net $trunk_end
for {set step 0} {$step < $steps} {incr step} {
  set net [clock_buffer clock_riser_$step $trunk_buffer $middle_x [expr {$trunk_y + $step * $rise / $steps}] $net]
}
set riser_end $net

# register groups
# Every flop goes to the tap of the nearest slice's column on its own strip.
# South taps are fed from that slice's branch, so they follow the slice.
# North flops west of the slice row get their own tap from a riser beside
# the clock pin, since on the north tree they came 70 ps late.
# One tap for the whole north strip left the builder leaves of 12 stragglers
# spread over up to 139 um of the strip. The 98 registers late on them
# arrived at 612 to 671 ps, against 590 to 610 ps for the strip's other 1609
# (run 14, routed and extracted), and a single chain could only set the mean.
set middle_y [expr {($core_bottom + $core_top) / 2}]
set west_x [lindex $slice_origin 0]
set groups [dict create west {}]
foreach strip {north south} {
  foreach item $slices {
    dict set groups ${strip}_[[[lindex $item 1] getInst] getName] {}
  }
}
foreach iterm $flop_pins {
  lassign [$iterm getAvgXY] found x y
  set strip [expr {[microns $y] > $middle_y ? "north" : "south"}]
  if {$strip eq "north" && [microns $x] < $west_x} {
    dict lappend groups west $iterm
    continue
  }
  set nearest ""
  foreach item $slices {
    set distance [expr {abs([lindex $item 0] - [microns $x])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest ${strip}_[[[lindex $item 1] getInst] getName]
      set nearest_distance $distance
    }
  }
  dict lappend groups $nearest $iterm
}

# branches along the north strip
# As below the slices, each branch buffer sits at the middle of its columns,
# down to pairs, so that every north tap sees the same depth and wire.
proc north_branch {name columns input} {
  set x [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2}]
  set net [clock_buffer $name $::trunk_buffer $x $::north_y $input]
  if {[llength $columns] > 2} {
    set half [expr {[llength $columns] / 2}]
    north_branch ${name}_0 [lrange $columns 0 [expr {$half - 1}]] $net
    north_branch ${name}_1 [lrange $columns $half end] $net
    return
  }
  foreach item $columns {
    dict set ::north_sources [lindex $item 1] $net
  }
}
set columns {}
foreach item $slices {
  set group north_[[[lindex $item 1] getInst] getName]
  if {[llength [dict get $groups $group]] > 0} {
    lappend columns [list [lindex $item 0] $group]
  }
}
set north_sources {}
if {[llength $columns] > 0} {
  north_branch clock_north $columns $riser_end
}

set tap_nets {}
dict for {group iterms} $groups {
  if {[llength $iterms] == 0} {
    continue
  }
  if {$group eq "west"} {
    set source $root_net
    for {set step 0} {$step < $steps} {incr step} {
      set source [clock_buffer clock_west_$step $trunk_buffer $pin_x [expr {$trunk_y + $step * $rise / $steps}] $source]
    }
  } elseif {[string match north_* $group]} {
    set source [dict get $north_sources $group]
  } else {
    set source [dict get $leaf_nets [string range $group 6 end]]
  }
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + [microns $x]}]
    set y_sum [expr {$y_sum + [microns $y]}]
  }
  set tap_x [expr {$x_sum / [llength $iterms]}]
  set tap_y [expr {$y_sum / [llength $iterms]}]
  set tap [clock_buffer clock_tap_$group $trunk_buffer $tap_x $tap_y $source]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  # A tap with no more flops than one cluster drives them itself.
  if {[llength $iterms] > $clock_cluster_size} {
    lappend tap_nets [$tap getName]
  }
  dict set tap_inputs $group [list clock_tap_$group $tap_x $tap_y]
  puts "group $group: [llength $iterms] flops on [$tap getName]"
}

# trees below the taps only, and cfg_clk's own
clock_tree_synthesis -clk_nets [concat $tap_nets cfg_clk] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_size $clock_cluster_size
detailed_placement

# local buffers for far clock pins
# The builder's last nets along the thin north strip, and cfg_clk's, which it
# leaves unclustered, reached registers up to 140 um from their drivers. Their
# clock pins read up to 228 ps of slew at TT against 60 ps. The registers of
# each net that reaches farther than a run's span from its driver are cut into
# runs along the net's long side, and the runs get buffers of their own, so
# that the long wire drives only buffers.
# A run buffer on the net itself puts one more stage in front of its
# registers. On run 14 the 120 north registers behind such buffers arrived
# at 621.4 ps on average, against 595.2 ps for the rest of the strip. Inside
# a tap's tree, a far run's buffer therefore hangs from the driver's own
# input, beside the driver, and the runs within the span stay on the driver.
# Directly below our own trunk cells the buffers stay on the net, so that
# they are behind the delay chain that goes in later, and cfg_clk's tree
# keeps them on its nets as before.
proc below_tap {inst} {
  while {![string match clock_tap_* [$inst getName]]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return 1
}
set split_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict lappend split_nets [$net getName] [$inst findITerm CLK]
  }
}
set split_buffers 0
dict for {name iterms} $split_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [microns $x] [microns $y] $iterm]
  }
  set xs [lsort -real -index 0 $points]
  set ys [lsort -real -index 1 $points]
  set long_axis [expr {[lindex $xs end 0] - [lindex $xs 0 0] >= [lindex $ys end 1] - [lindex $ys 0 1] ? 0 : 1}]
  set runs {}
  set run {}
  foreach point [lsort -real -index $long_axis $points] {
    if {[llength $run] > 0 && ([llength $run] >= $clock_split_sinks
        || [lindex $point $long_axis] - [lindex $run 0 $long_axis] > $clock_split_span)} {
      lappend runs $run
      set run {}
    }
    lappend run $point
  }
  lappend runs $run
  set far 0.0
  foreach point $points {
    lassign $point x y
    set far [expr {max($far, abs($x - [microns $driver_x]) + abs($y - [microns $driver_y]))}]
  }
  if {$far <= $clock_split_span} {
    continue
  }
  set driver_inst [$driver getInst]
  set parent NULL
  if {![string match clock_* [$driver_inst getName]] && [below_tap $driver_inst]} {
    set parent [[$driver_inst findITerm A] getNet]
  }
  foreach run $runs {
    set reach 0.0
    foreach point $run {
      lassign $point x y
      set reach [expr {max($reach, abs($x - [microns $driver_x]) + abs($y - [microns $driver_y]))}]
    }
    if {$parent ne "NULL" && $reach <= $clock_split_span} {
      continue
    }
    if {$parent ne "NULL"} {
      foreach point $run {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $parent
      }
    }
    set x_sum 0.0
    set y_sum 0.0
    set pins {}
    foreach point $run {
      lassign $point x y iterm
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend pins [timing_pin $iterm]
    }
    insert_buffer -load_pins $pins -buffer_cell $clock_split_buffer \
      -location [list [expr {$x_sum / [llength $run]}] [expr {$y_sum / [llength $run]}]] \
      -buffer_name clock_split -net_name clock_split_net
    incr split_buffers
  }
}
puts "clock pins given local buffers: $split_buffers buffers"
detailed_placement

# mean insertion by group, in ps
# A slice counts as its clock pin plus its own insertion from the settings.
set group_pins {}
set slice_groups {}
foreach item $slices {
  set slice [[[lindex $item 1] getInst] getName]
  dict set group_pins $slice [list [timing_pin [lindex $item 1]]]
  lappend slice_groups $slice
}
dict for {group iterms} $groups {
  foreach iterm $iterms {
    dict lappend group_pins $group [timing_pin $iterm]
  }
}

proc arrival {pin} {
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [expr {[lindex $times 1] * 1e12}]
}

# The groups are measured on global-route parasitics, since the placement
# estimate read the trunk 20 to 55 ps faster than global route did.
proc group_means {} {
  global_route
  estimate_parasitics -global_routing
  worst_slack -max
  set means {}
  dict for {group pins} $::group_pins {
    if {[llength $pins] == 0} {
      continue
    }
    set values {}
    foreach pin $pins {
      lappend values [arrival $pin]
    }
    set inside [expr {$group in $::slice_groups ? $::slice_inside : 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $inside}]
    dict set means $group $mean
    dict set ::group_ranges $group [list [expr {[tcl::mathfunc::min {*}$values] + $inside}] \
      [expr {[tcl::mathfunc::max {*}$values] + $inside}]]
  }
  return $means
}

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer

# delay chains ahead of the early groups
# Each round adds the buffers that a group's shortfall needs at the last
# measured delay a buffer, to the nearest whole buffer. The first guess is high
# on purpose, since a chain can grow but is never cut back. Where the slices
# arrive after the target, the top's groups aim at the slices instead, which
# keeps the spread small.
# The delay a buffer is measured on the chains outside the north strip only.
# Global route moved the north taps by up to 15 ps between rounds without a
# buffer added, and with them in the mean the west and south chains gained or
# lost a buffer (about 20 ps) from one build to the next.
set buffer_delay 30.0
set added {}
set previous {}
for {set round 0} {$round < 10} {incr round} {
  set means [group_means]
  set gained 0.0
  set buffers 0
  dict for {group item} $previous {
    if {[string match north_* $group]} {
      continue
    }
    lassign $item mean count
    set gained [expr {$gained + [dict get $means $group] - $mean}]
    incr buffers $count
  }
  if {$buffers > 0 && $gained > 0} {
    set buffer_delay [expr {$gained / $buffers}]
    puts [format "delay a buffer %.1f ps" $buffer_delay]
  }

  set short {}
  set latest_slice 0.0
  foreach slice $slice_groups {
    set latest_slice [expr {max($latest_slice, [dict get $means $slice])}]
  }
  set aim [expr {max($clock_target + $clock_estimate_excess, $latest_slice)}]
  dict for {group mean} $means {
    lassign [dict get $group_ranges $group] low high
    puts [format "round %d %-14s mean %6.1f ps, min %6.1f, max %6.1f" $round $group $mean $low $high]
    set count [expr {int(floor(($aim - $mean) / $buffer_delay + 0.5))}]
    if {$count > 0} {
      dict set short $group $count
    }
  }
  if {[dict size $short] == 0} {
    break
  }

  # The south taps hang below the slices' chains, so they wait for them.
  if {[llength [dict filter $short key u_slice*]] > 0} {
    set short [dict filter $short key u_slice* north_* west]
  }
  set previous {}
  dict for {group count} $short {
    lassign [dict get $tap_inputs $group] load x y
    set input [[$block findInst $load] findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list [timing_pin $input]] -buffer_cell $delay_buffer \
        -location [list $x $y] -buffer_name clock_delay_$group -net_name clock_delay_output_$group
    }
    dict incr added $group $count
    dict set previous $group [list [dict get $means $group] $count]
  }
  detailed_placement
}
dict for {group count} $added {
  puts "group $group: $count delay buffers"
}

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again on the built tree.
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
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report
set means [group_means]
set values {}
dict for {group pins} $group_pins {
  if {$group in $slice_groups} {
    continue
  }
  foreach pin $pins {
    lappend values [arrival $pin]
  }
}
set values [lsort -real $values]
set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set pin_arrivals {}
foreach slice $slice_groups {
  lappend pin_arrivals [arrival [dict get $group_pins $slice]]
}
set pin_arrivals [lsort -real $pin_arrivals]
file mkdir $build/reports
set out [open $build/reports/4_1_clock_trunk.txt w]
puts $out [format "clk at SS, global-route parasitics, target %s ps, aim %.1f ps" $clock_target $aim]
dict for {group mean} $means {
  lassign [dict get $group_ranges $group] low high
  puts $out [format "%-14s mean %6.1f ps, min %6.1f, max %6.1f" $group $mean $low $high]
}
puts $out [format "top registers %d: mean %.1f ps, min %.1f, max %.1f" [llength $values] \
  $top_mean [lindex $values 0] [lindex $values end]]
puts $out [format "slice clock pins: min %.1f ps, max %.1f, with %s ps inside" \
  [lindex $pin_arrivals 0] [lindex $pin_arrivals end] $slice_inside]

# The whole block takes the slice's registers from its own latest clock report.
# A missing report (make clock-report LEVEL=qm_slice) leaves the figure out.
set slice_report none
foreach stage {5_route 4_cts} {
  if {[file exists [dict get $hard_block_folders $hard_block]/reports/${stage}_SS.txt]} {
    set slice_report [dict get $hard_block_folders $hard_block]/reports/${stage}_SS.txt
    break
  }
}
set found 0
if {$slice_report ne "none"} {
  set source [open $slice_report]
  set found [regexp {clk registers (\d+): mean latency ([\d.]+) ps, min ([\d.]+), max ([\d.]+)} \
    [read $source] -> slice_count slice_mean slice_min slice_max]
  close $source
}
if {$found && $early_view} {
  puts $out "the slice view has no tree, so the block figure counts its registers at the pin"
  lassign {0 0 0} slice_mean slice_min slice_max
}
if {$found} {
  set sum [tcl::mathop::+ {*}$values]
  set low [lindex $values 0]
  set high [lindex $values end]
  foreach pin_arrival $pin_arrivals {
    set sum [expr {$sum + $slice_count * ($pin_arrival + $slice_mean)}]
    set low [expr {min($low, $pin_arrival + $slice_min)}]
    set high [expr {max($high, $pin_arrival + $slice_max)}]
  }
  set count [expr {[llength $values] + $slice_count * [llength $pin_arrivals]}]
  puts $out [format "slice registers from %s: %d each, mean %.1f ps inside" $slice_report $slice_count $slice_mean]
  puts $out [format "block registers %d: mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" \
    $count [expr {$sum / $count}] $low $high [expr {$high - $low}]]
} else {
  puts $out "no clk latency line from the slice (report: $slice_report), so no figure for the whole block"
}
puts $out [format "worst setup slack: %.1f ps" [worst_slack -max]]
puts $out [format "worst hold slack: %.1f ps" [worst_slack -min]]
close $out
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/4_1_cts.odb
