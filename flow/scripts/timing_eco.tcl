# Last timing stage on the routed database (5_5_timing): the result of the
# routed hold stage, slew buffers and their route included, is extracted and
# timed at every corner as sign-off times it, and what is still short gets
# like-for-like cells: hold buffers in front of short endpoints, and
# stronger cells of the same function on short setup paths. Run 27's top
# passed the routed hold stage's own repair and still read -6.1 ps of setup
# at SS (scan_in[58] into u_slice7, through a BUFx3 that placement left on
# 20.5 fF) and -5.8 ps of hold at FF (ring_rst_n into ring_in_ready on
# cfg_clk) on the extraction of its final route.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads
source $platform/liberty_suppressions.tcl

# Extraction reorders the wires of the database it reads, so the parasitics
# come from a session of their own and this one edits a fresh copy.
exec openroad -no_init -exit flow/scripts/timing_eco_extract.tcl >@ stdout 2>@ stderr

# Margins in ps; the settings give them, and a trial may widen them.
set hold_margin [expr {[info exists ::env(TIMING_ECO_HOLD_MARGIN)] ? $::env(TIMING_ECO_HOLD_MARGIN) : $route_hold_margin}]
set setup_margin [expr {[info exists ::env(TIMING_ECO_SETUP_MARGIN)] ? $::env(TIMING_ECO_SETUP_MARGIN) : $route_setup_margin}]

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

read_db $build/5_4_hold.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
foreach corner $corners {
  read_spef -corner $corner $build/5_5_timing_input.spef
}
read_sdc $func_sdc

proc report_corners {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: worst hold %s ps, worst setup %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::worst_slack_scene $scene max] 1]]
  }
  puts "$label: [sta::endpoint_violation_count min] hold and [sta::endpoint_violation_count max] setup endpoints violated"
}

set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Hold, with the scan controls free as the flow's SDC leaves them (QM_FLOW),
# so that both modes' hold paths are in: the same rule, margins and buffer
# as the routed hold stage (hold_eco.tcl).
report_corners "hold, before"
foreach corner $corners {
  report_checks -path_delay min -corner $corner -digits 1
}
set hold_buffer BUFx2_ASAP7_75t_R
set buffer_hold_delay 10
set buffer_setup_delay 40
set block_masters [expr {[info exists hard_blocks] ? $hard_blocks : {}}]
set block_margin [expr {[info exists route_hold_block_margin] ? $route_hold_block_margin : 0}]
set port_margins [expr {[info exists route_hold_port_margins] ? $route_hold_port_margins : {}}]
set widest_margin $block_margin
dict for {clock extra} $port_margins {
  set widest_margin [expr {max($widest_margin, $extra)}]
}
# A buffer in front of one load also slows its driver for the sibling
# loads, so the search is repeated until no endpoint is newly short.
set hold_added 0
set left_short {}
for {set hold_round 1} {$hold_round <= 4} {incr hold_round} {
  set short_pins {}
  set added_before $hold_added
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $widest_margin}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set margin $hold_margin
    set start [get_property $path_end startpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    if {$start_cell ne "" && [get_property $start_cell ref_name] in $block_masters} {
      set margin [expr {$hold_margin + $block_margin}]
    }
    if {[$start is_top_level_port]} {
      set clock [get_property $path_end startpoint_clock]
      if {$clock ne "" && [dict exists $port_margins [get_property $clock full_name]]} {
        set margin [expr {$hold_margin + [dict get $port_margins [get_property $clock full_name]]}]
      }
    }
    if {$slack < $margin && ![dict exists $left_short [get_full_name $pin]]} {
      dict set short_pins [get_full_name $pin] [list $pin $slack $margin]
    }
  }
  dict for {name entry} $short_pins {
    lassign $entry pin slack margin
    if {[$pin is_top_level_port]} {
      puts "left short: $name, an output port, hold [format %.1f $slack] ps"
      dict set left_short $name $slack
      continue
    }
    set count [expr {int(ceil(($margin - $slack) / $buffer_hold_delay))}]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $count * $buffer_setup_delay} {
      puts "left short: $name, hold [format %.1f $slack] ps with setup [format %.1f $setup_slack] ps"
      dict set left_short $name $slack
      continue
    }
    set origin [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set location [list [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]]
    for {set index 0} {$index < $count} {incr index} {
      incr hold_added
      insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name eco_timing_hold -net_name eco_timing_hold_net
    }
    puts "hold buffers on $name: $count for [format %.1f $slack] ps against [format %.1f $margin]"
  }
  set round_added [expr {$hold_added - $added_before}]
  puts "hold round $hold_round: $round_added buffers on [dict size $short_pins] short pins"
  if {$round_added == 0} {
    break
  }
}
puts "hold buffers added: $hold_added, [dict size $left_short] pins left short"

# Setup, in the functional mode as sign-off times it: scan controls held at
# their functional values. On each short path the cell with the longest
# stage delay is swapped for a stronger one of the same function (the same
# family of the library, equivalent in STA's terms), of its own threshold or
# a faster one, where that gains slack at the endpoint and costs no other
# endpoint its setup or hold margin.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
report_corners "setup, before"
report_checks -path_delay max -corner SS -digits 1

set vt_order {R L SL}
proc cell_family {name} {
  if {[regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?[a-z]*)_ASAP7_75t_(R|L|SL)$} $name -> base size vt]} {
    return [list $base $vt]
  }
  return {}
}
proc dont_use_cell {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# drive strength from the name: xp5 0.5, x1p5 1.5, x12f 12
proc drive_size {name} {
  if {[regexp {x(p?)([0-9]+)(?:p([0-9]+))?[a-z]*_ASAP7_75t_} $name -> point whole fraction]} {
    if {$point ne ""} {
      return "0.$whole"
    }
    return [expr {$fraction eq "" ? double($whole) : double("$whole.$fraction")}]
  }
  return 0
}
# the cells of the same function as lib_cell, at least as strong, at its
# threshold or a faster one, from the slow corner's libraries (the ones the
# design links to), once each
proc stronger_cells {lib_cell} {
  set name [get_name $lib_cell]
  set family [cell_family $name]
  if {$family eq ""} {
    return {}
  }
  lassign $family base vt
  set faster [lrange $::vt_order [lsearch $::vt_order $vt] end]
  set size [drive_size $name]
  set found {}
  foreach candidate [get_lib_cells -quiet */${base}x*] {
    set candidate_name [get_name $candidate]
    if {$candidate_name eq $name || [dict exists $found $candidate_name] || [dont_use_cell $candidate_name]} {
      continue
    }
    if {![string match *_SS_* [get_name [get_property $candidate library]]]} {
      continue
    }
    set candidate_family [cell_family $candidate_name]
    if {[lindex $candidate_family 0] ne $base || [lindex $candidate_family 1] ni $faster
        || [drive_size $candidate_name] < $size} {
      continue
    }
    if {![sta::equiv_cells $lib_cell $candidate]} {
      continue
    }
    dict set found $candidate_name $candidate
  }
  return [dict values $found]
}
proc short_setup_count {} {
  return [llength [find_timing_paths -path_delay max -corner SS -slack_max $::setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
}
proc worst_other {corner type} {
  return [sta::worst_slack_scene [sta::find_scene $corner] $type]
}

# A path end lives only until the next search, so each short endpoint is
# looked up by name and its path read at once.
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}
proc path_stages {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set ref [get_property $inst ref_name]
      if {[cell_family $ref] ne "" && ![regexp {^(DFF|DHL|DLL|SDF|ICG|ASYNC)} $ref]} {
        lappend stages [list [expr {$arrival - $previous}] [get_full_name $inst]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $stages]
}

set resized 0
set setup_left 0
set tried {}
for {set round 1} {$round <= 20} {incr round} {
  set short {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path_end endpoint]]
  }
  if {[llength $short] == 0} {
    break
  }
  set progress 0
  foreach name $short {
    set endpoint [endpoint_object $name]
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -corner SS] 0]
    if {$path_end eq ""} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$slack >= $setup_margin} {
      continue
    }
    set stages [path_stages $path_end]
    set changed_here 0
    foreach stage $stages {
      lassign $stage delay inst_name
      if {[dict exists $tried $inst_name]} {
        continue
      }
      dict set tried $inst_name 1
      set inst [get_cells $inst_name]
      set original [get_lib_cells -of_objects $inst]
      set hold_before [expr {min([worst_other FF min], $hold_margin)}]
      set setup_before [worst_other SS max]
      set short_before [short_setup_count]
      set best $original
      set best_slack [get_property $endpoint slack_max]
      foreach candidate [stronger_cells $original] {
        replace_cell $inst $candidate
        set new_slack [get_property $endpoint slack_max]
        set setup_now [worst_other SS max]
        set hold_now [worst_other FF min]
        # no endpoint may fall below the worst setup slack or the hold margin
        # before the swap, nor one more become short of the setup margin
        if {$new_slack > $best_slack + 0.5 && $hold_now >= $hold_before
            && $setup_now >= $setup_before && [short_setup_count] <= $short_before} {
          set best $candidate
          set best_slack $new_slack
        }
      }
      replace_cell $inst $best
      # the chosen cell timed once more in place; if the design reads worse
      # than the trial did, the original goes back
      if {$best ne $original && ([worst_other FF min] < $hold_before || [worst_other SS max] < $setup_before)} {
        puts [format "kept %s as %s: with %s the design reads hold %.1f ps at FF, setup %.1f ps at SS" \
          $inst_name [get_name $original] [get_name $best] [expr {[worst_other FF min] * 1e12}] [expr {[worst_other SS max] * 1e12}]]
        replace_cell $inst $original
        set best $original
      }
      if {$best ne $original} {
        incr resized
        set changed_here 1
        set progress 1
        puts [format "resized %s from %s to %s, stage %.1f ps: %s setup %.1f -> %.1f ps" \
          $inst_name [get_name $original] [get_name $best] $delay $name $slack $best_slack]
        break
      }
    }
    if {!$changed_here} {
      incr setup_left
      puts [format "left short: %s, setup %.1f ps, no stronger cell on the path gains" $name $slack]
    }
  }
  if {!$progress} {
    break
  }
}
puts "cells resized for setup: $resized, endpoints still short of the setup margin: [short_setup_count]"
report_corners "after"
foreach corner $corners {
  report_checks -path_delay min -corner $corner -digits 1
}
report_checks -path_delay max -corner SS -digits 1

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "timing stage: $hold_added hold buffers, $resized cells resized, cells changed: [dict size $changed]"

file mkdir $build/timing/reports
if {[dict size $changed] == 0} {
  file delete -force $build/timing/5_4_hold_grt.odb
  exit
}

# Only the changed cells are legalized; the rest are LOCKED around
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
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "wires removed from [dict size $touched] nets"
global_connect
global_route -end_incremental -congestion_report_file $build/timing/reports/5_5_congestion.rpt

# The detailed route runs in its own folder (hold_eco_route.tcl).
write_db $build/timing/5_4_hold_grt.odb
