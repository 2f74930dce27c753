# Slow-corner timing, cell counts, Vt split and utilization of the placed design
set checkpoint $::env(BUILD_DIR)/3_place.odb
source flow/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
estimate_parasitics -placement

file mkdir $build/reports
set path $build/reports/3_place.txt
set out [open $path w]

# timing (ideal clocks, SS, derates and uncertainty from the SDC)
puts $out [format "worst setup slack: %.1f ps" [worst_slack -max]]
puts $out [format "worst hold slack: %.1f ps" [worst_slack -min]]
puts $out [format "tns setup: %.1f ps" [total_negative_slack -max]]

# cells by kind and by threshold voltage
set kinds {}
set vt_counts {}
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr kinds "macros"
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr kinds "taps and end caps"
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr vt_counts $flavour
  switch -glob $name {
    SDFH* { dict incr kinds "scan flops" }
    ICG* { dict incr kinds "clock gates" }
    BUF* - INV* { dict incr kinds "buffers and inverters" }
    TIE* { dict incr kinds "ties" }
    default { dict incr kinds "logic" }
  }
}
puts $out "cells: $cells"
foreach kind [lsort [dict keys $kinds]] {
  puts $out [format "  %-24s %6d" $kind [dict get $kinds $kind]]
}
foreach flavour {R L SL} {
  set count [expr {[dict exists $vt_counts $flavour] ? [dict get $vt_counts $flavour] : 0}]
  puts $out [format "Vt %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $out [format "utilization: %.1f%% (cells %.0f um2, banks %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
close $out

tee -quiet -append -file $path {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $path {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $path {report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1}
