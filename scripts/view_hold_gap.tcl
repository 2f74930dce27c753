# Earliest output arrivals through the slice's timing view and through the
# routed slice on its SPEF, one corner a session (sta)
set views $::env(GAP_VIEWS)
set corner [expr {[info exists ::env(GAP_CORNER)] ? $::env(GAP_CORNER) : "FF"}]
set sdc [expr {[info exists ::env(GAP_SDC)] ? $::env(GAP_SDC) : "$views/qm_slice.sdc"}]
set config [expr {[info exists ::env(GAP_CONFIG)] ? $::env(GAP_CONFIG) : "flow/qm_top/config.tcl"}]
set report $::env(GAP_REPORT)
set count [expr {[info exists ::env(GAP_COUNT)] ? $::env(GAP_COUNT) : 5}]
sta::set_thread_count [expr {min([info exists ::env(GAP_THREADS)] ? $::env(GAP_THREADS) : 4, 4)}]

file delete -force $report $report.part $report.tsv

# margin of the top's routed hold stage for paths from a slice
namespace eval top_config {
  source $::config
}
set margin [expr {$top_config::route_hold_block_margin + $top_config::route_hold_margin}]

set corner_name [dict get {SS slow TT typical FF fast} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
set bank_libraries [lsort [glob -nocomplain $platform/lib/NLDM/fakeregfile_*.lib]]
set view_library $views/qm_slice_$corner_name.lib
set missing {}
foreach path [concat $libraries $bank_libraries $view_library $views/qm_slice.v $views/qm_slice.spef $sdc $config] {
  if {$path eq "" || ![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  puts "FAIL  missing input: [join $missing {, }]"
  exit 1
}
foreach library [concat $libraries $bank_libraries] {
  read_liberty $library
}

# The view's cell takes another name, so that the slice's own netlist can
# be linked in the same session.
set work [file dirname $report]
set source [open $view_library]
set text [read $source]
close $source
set renamed [regsub {cell *\( *"?qm_slice"? *\)} $text {cell ("qm_slice_view")}]
regsub {library *\( *[^)]*\)} $renamed {library (qm_slice_view)} renamed
if {$renamed eq $text} {
  puts "FAIL  no cell qm_slice in $view_library"
  exit 1
}
set copy [open $work/qm_slice_view.lib w]
puts -nonewline $copy $renamed
close $copy
read_liberty $work/qm_slice_view.lib

# wrapper with the slice's ports around one instance of the view
set source [open $views/qm_slice.v]
set text [read $source]
close $source
if {![regexp {module qm_slice \(([^;]*)\);} $text -> port_list]} {
  puts "FAIL  no module qm_slice in $views/qm_slice.v"
  exit 1
}
set ports [regexp -all -inline {[^\s,]+} $port_list]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $text]
set connections {}
foreach port $ports {
  lappend connections ".$port\($port\)"
}
set wrapper [open $work/qm_slice_view_top.v w]
puts $wrapper "module qm_slice_view_top ([join $ports {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  qm_slice_view u_view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# constraints of the slice's views, clocks propagated
proc constrain {} {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  # A new link frees the pins that the last session's input delays named.
  set ::clock_arrival::referenced {}
  source $::sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# {port {clock early late start}}: arrivals at the outputs on clock paths in
# ps, and the start of the earliest
proc output_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set row {}
    foreach side {min max} {
      set ends [find_timing_paths -path_delay $side -to $port -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        break
      }
      set end [lindex $ends 0]
      set clock [$end target_clk]
      if {$clock eq "NULL"} {
        break
      }
      if {$side eq "min"} {
        lappend row [sta::get_name $clock]
        set start [get_full_name [[[$end path] start_path] pin]]
      }
      lappend row [ps [$end data_arrival_time]]
    }
    if {[llength $row] == 3} {
      lappend row $start
      dict set found $name $row
    }
  }
  return $found
}

# through the view
read_verilog $work/qm_slice_view_top.v
link_design qm_slice_view_top
constrain
set view [output_arrivals]

# through the routed slice
read_verilog $views/qm_slice.v
link_design qm_slice
read_spef $views/qm_slice.spef
constrain
set slice [output_arrivals]

set rows {}
dict for {name values} $slice {
  if {![dict exists $view $name]} {
    continue
  }
  lassign $values clock early late start
  lassign [dict get $view $name] view_clock view_early view_late
  lappend rows [list $name $clock $view_early $early [expr {$view_early - $early}] $view_late $late $start]
}
set rows [lsort -real -decreasing -index 4 $rows]

set table [open $report.tsv w]
puts $table [join {output clock view_early slice_early difference view_late slice_late earliest_start} "\t"]
foreach row $rows {
  puts $table [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] "\t"]
}
close $table

set out [open $report.part w]
puts $out "hold through the slice's timing view at $corner"
puts $out "view: $view_library"
puts $out "slice: $views/qm_slice.v, $views/qm_slice.spef"
puts $out "constraints: $sdc"
puts $out "outputs compared: [llength $rows] of [llength [all_outputs]]"
puts $out [format "%-28s %-8s %10s %10s %10s %10s %10s  %s" output clock "view min" "slice min" difference "view max" "slice max" "earliest from"]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  puts $out [format "%-28s %-8s %10.1f %10.1f %10.1f %10.1f %10.1f  %s" {*}$row]
}
set worst [expr {[llength $rows] ? [lindex $rows 0 4] : 0.0}]
set late_differences [lmap row $rows {expr {abs([lindex $row 5] - [lindex $row 6])}}]
puts $out [format "largest difference of the earliest arrivals: %.1f ps" $worst]
puts $out [format "largest difference of the latest arrivals: %.1f ps" [tcl::mathfunc::max 0.0 {*}$late_differences]]
puts $out [format "margin of the top's routed hold stage for paths from a slice: %.1f ps" $margin]
set above 0
foreach row $rows {
  if {[lindex $row 4] > $margin} {
    incr above
  }
}
puts $out "outputs above that margin: $above"
close $out
file rename -force $report.part $report
if {[llength $rows] == 0} {
  puts "FAIL  no output compared"
  exit 1
}
puts [format "view hold gap at %s: largest %.1f ps on %s, %d outputs above the top's %.1f ps" \
  $corner $worst [lindex $rows 0 0] $above $margin]
