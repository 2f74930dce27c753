# Threshold swaps on the routed database, chosen with extracted parasitics at SS and FF
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads
source $platform/liberty_suppressions.tcl

set corners {SS FF}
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
    set corner_name [dict get {SS slow FF fast} $corner]
    foreach hard_block $hard_blocks {
      read_liberty -corner $corner [dict get $hard_block_folders $hard_block]/views/${hard_block}_$corner_name.lib
    }
  }
}

read_db $build/5_route.odb
set block [ord::get_db_block]
set routed_masters {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# The extraction rules hold one corner, so the same parasitics serve both.
set spef $build/5_3_eco.spef
source flow/scripts/extract.tcl
read_sdc $func_sdc

# scan_en is held low, as in the functional mode: left free, its 500 ps
# input budget into every scan enable would hide the real paths.
set_case_analysis 0 [get_ports scan_en]

if {[info exists clock_trim_tolerance]} {
  source flow/scripts/clock_trim.tcl
}

puts "before the swaps"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -digits 1
  report_checks -path_delay min -corner $corner -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# A cell of another threshold flavour has the same outline, pins and metal,
# so swapping it needs no placement and no routing. The resizer's own swaps
# go through the global router's incremental mode, which dropped the wires
# of 132 nets, so the cells on every failing path are swapped here by hand,
# round by round, to the fastest flavour. Hold is left to the next placement.
set db_insts {}
foreach inst [$block getInsts] {
  dict set db_insts [string map {\\ ""} [$inst getName]] $inst
}
proc swap_to_fastest {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster]} {
    return 0
  }
  set new_master [[ord::get_db] findMaster $faster]
  if {$new_master eq "NULL"} {
    return 0
  }
  $inst swapMaster $new_master
  return 1
}

set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -corner SS
  }
  set round_swaps 0
  foreach line [split $paths "\n"] {
    if {[regexp {^\s+\S+\s+\S+ [v^] (\S+)/\S+ \((\S+)\)} $line -> name cell]
        && [dict exists $db_insts $name]} {
      incr round_swaps [swap_to_fastest [dict get $db_insts $name]]
    }
  }
  incr swapped $round_swaps
  puts "round $round: $round_swaps cells swapped"
  report_worst_slack -max
  if {$round_swaps == 0} {
    break
  }
}

# Drivers of nets over the slew limit go to the fastest flavour too.
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  set load [get_pins -quiet [lindex $line 0]]
  if {$load eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] {
    set name [get_property [get_cells -of_objects $driver] full_name]
    if {[dict exists $db_insts $name]} {
      incr swapped [swap_to_fastest [dict get $db_insts $name]]
    }
  }
}
puts "cells swapped: $swapped"

puts "after the swaps"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -digits 1
  report_checks -path_delay min -corner $corner -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

# Extraction reorders the wires of the database it reads, which lost shapes
# and gave thousands of M2 and M3 corner-spacing markers, so the swaps are
# written out and made on a fresh copy of the routed database.
set swaps_file [open $build/5_3_eco_swaps.tcl w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $routed_masters [$inst getName]]} {
    puts $swaps_file [list [$inst getName] $master]
  }
}
close $swaps_file
exec openroad -no_init -exit flow/scripts/route_eco_apply.tcl >@ stdout 2>@ stderr
