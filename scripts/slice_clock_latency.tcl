# clk insertion of the slice's registers, alone, under the top's views or
# flat, one corner a session (sta)
set level $::env(LATENCY_LEVEL)
set corner [expr {[info exists ::env(LATENCY_CORNER)] ? $::env(LATENCY_CORNER) : "SS"}]
set report $::env(LATENCY_REPORT)
set slice_views $::env(LATENCY_SLICE_VIEWS)
set top_views [expr {[info exists ::env(LATENCY_TOP_VIEWS)] ? $::env(LATENCY_TOP_VIEWS) : ""}]
set constraints [expr {[info exists ::env(LATENCY_CONSTRAINTS)] ? $::env(LATENCY_CONSTRAINTS) : "constraints"}]
set leaf_cell [expr {[info exists ::env(LATENCY_LEAF_CELL)] ? $::env(LATENCY_LEAF_CELL) : "BUFx12f_ASAP7_75t_L"}]
sta::set_thread_count [expr {min([info exists ::env(LATENCY_THREADS)] ? $::env(LATENCY_THREADS) : 4, 4)}]
if {$level ni {slice top flat}} {
  puts "FAIL  unknown level $level, expected slice, top or flat"
  exit 1
}

set start [clock seconds]
proc progress {step} {
  puts "[expr {[clock seconds] - $::start}] s: $step"
  flush stdout
}
file delete -force $report $report.part

set corner_name [dict get {SS slow TT typical FF fast} $corner]
set slices {}
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
set bank_libraries [lsort [glob -nocomplain $platform/lib/NLDM/fakeregfile_*.lib]]
set banks [lmap library $bank_libraries {file rootname [file tail $library]}]

set inputs [concat $libraries $bank_libraries /opt/signoff/sdc.tcl]
switch $level {
  slice {
    lappend inputs $slice_views/qm_slice.v $slice_views/qm_slice.spef $constraints/qm_slice.func.sdc
  }
  top {
    lappend inputs $slice_views/qm_slice_$corner_name.lib $top_views/qm_top.v $top_views/qm_top.spef \
      $constraints/qm_top.func.sdc
  }
  flat {
    lappend inputs $slice_views/qm_slice.v $slice_views/qm_slice.spef $top_views/qm_top.v \
      $top_views/qm_top.spef $constraints/qm_top.func.sdc
  }
}
set missing {}
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $bank_libraries] == 0} {
  lappend missing "$platform/lib/NLDM/fakeregfile_*.lib"
}
if {[llength $missing] > 0} {
  puts "FAIL  missing input: [join $missing {, }]"
  exit 1
}

# Standard cells come first, so that the SDC is read in ps and fF.
foreach library [concat $libraries $bank_libraries] {
  read_liberty $library
}
if {$level eq "top"} {
  read_liberty $slice_views/qm_slice_$corner_name.lib
}
# the design of the session, its parasitics and its constraints
proc load_slice {sdc} {
  read_verilog $::slice_views/qm_slice.v
  link_design qm_slice
  read_spef $::slice_views/qm_slice.spef
  constrain $sdc
}

proc load_top {} {
  if {$::level eq "flat"} {
    read_verilog $::slice_views/qm_slice.v
  }
  read_verilog $::top_views/qm_top.v
  link_design qm_top
  read_spef $::top_views/qm_top.spef
  set ::slices {}
  foreach cell [get_cells -quiet u_slice*] {
    if {[get_property $cell ref_name] eq "qm_slice"} {
      lappend ::slices [get_full_name $cell]
    }
  }
  set ::slices [lsort -dictionary $::slices]
  if {$::level eq "flat"} {
    foreach slice $::slices {
      read_spef -path $slice $::slice_views/qm_slice.spef
    }
  }
  constrain $::constraints/qm_top.func.sdc
}

# constraints, as sign-off loads the functional mode
proc constrain {sdc} {
  unset -nocomplain ::env(QM_FLOW)
  foreach {name value} [list SIGNOFF_CORNER $::corner SIGNOFF_ROLE $::corner_name SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  # A new link frees the pins that the last session's input delays named.
  set ::clock_arrival::referenced {}
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# the slice instance that holds a pin, or top
proc level_of {name} {
  foreach slice $::slices {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return top
}

# clk arrival at one pin, midway between early and late, in ps
proc arrival {name {edge rise}} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [llength [$pin vertices]] == 0} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {![dict exists $times clk]} {
    return ""
  }
  return [ps [lindex [dict get $times clk] 1]]
}

# {group {count mean min max}} of the clk registers, slices apart, banks and
# slice instances left out
proc register_latencies {} {
  set latencies [::clock_arrival::latencies [concat $::banks qm_slice]]
  set groups {}
  dict for {pin corners} [dict get $latencies clk] {
    set group [level_of [get_full_name $pin]]
    dict for {name time} $corners {
      dict lappend groups $group [ps $time]
      if {$group ne "top"} {
        dict lappend groups slices [ps $time]
      }
      dict lappend groups all [ps $time]
    }
  }
  set found {}
  dict for {group values} $groups {
    set values [lsort -real $values]
    dict set found $group [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [lindex $values 0] [lindex $values end]]
  }
  return $found
}

proc ps_text {value} {
  return [expr {$value eq "" ? "none" : [format "%.1f ps" $value]}]
}

proc register_line {label values} {
  lassign $values count mean low high
  return [format "%-34s registers %5d: mean %6.1f ps, min %6.1f, max %6.1f, spread %5.1f" \
    $label $count $mean $low $high [expr {$high - $low}]]
}

# first cells on the slice's clock net, from its clock port
proc clock_loads {prefix} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets ${prefix}clk]] {
    if {[get_property $pin direction] eq "input" && ![$pin is_hierarchical]} {
      lappend loads [get_full_name $pin]
    }
  }
  return [lsort $loads]
}

if {$level ne "slice"} {
  load_top
  progress "top loaded"
}

set out [open $report.part w]
puts $out "clk insertion, $level session at $corner"
puts $out "slice views: $slice_views"
if {$top_views ne ""} {
  puts $out "top views: $top_views"
}

switch $level {
  slice {
    # The SDC's driving cells give way to one on the clock port alone, or
    # to none, as the views are written. Each case is a session of its own,
    # since sta can keep a net's first load after a constraint changes it.
    set source [open $constraints/qm_slice.func.sdc]
    set lines [split [read $source] "\n"]
    close $source
    set cases [list sdc "BUFx2_ASAP7_75t_R, the SDC's" none "ideal, no driving cell" \
      leaf "$leaf_cell, the top's leaf cell"]
    foreach {driver label} $cases {
      set sdc $constraints/qm_slice.func.sdc
      if {$driver ne "sdc"} {
        set sdc $report.sdc
        set copy [open $sdc w]
        foreach line $lines {
          if {![string match set_driving_cell* $line]} {
            puts $copy $line
          } elseif {$driver eq "leaf"} {
            puts $copy "set_driving_cell -lib_cell $leaf_cell -pin Y \[get_ports clk\]"
          }
        }
        close $copy
      }
      load_slice $sdc
      set values [dict get [register_latencies] all]
      puts $out [register_line "clk driver $label:" $values]
      foreach load [clock_loads ""] {
        puts $out "  clk at $load: [ps_text [arrival $load]]"
      }
      progress "clock driver $label"
    }
    file delete $report.sdc
  }
  top {
    set groups [register_latencies]
    puts $out [register_line "top:" [dict get $groups top]]
    set pins {}
    foreach slice $slices {
      set value [arrival $slice/clk]
      lappend pins $value
      set leaf_input [arrival clock_leaf_$slice/A]
      set leaf [arrival clock_leaf_$slice/Y]
      puts $out "$slice: clk pin [ps_text $value], leaf buffer input [ps_text $leaf_input], output [ps_text $leaf]"
    }
    puts $out [format "slice clock pins: mean %.1f ps, min %.1f, max %.1f" \
      [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  }
  flat {
    set groups [register_latencies]
    foreach group [concat all top slices $slices] {
      puts $out [register_line $group: [dict get $groups $group]]
    }
    foreach slice $slices {
      set leaf_input [arrival clock_leaf_$slice/A]
      set leaf [arrival clock_leaf_$slice/Y]
      set loads [clock_loads $slice/]
      set first [lmap load $loads {format "%s %s" [string range $load [string length $slice/] end] [ps_text [arrival $load]]}]
      puts $out "$slice: leaf buffer input [ps_text $leaf_input], output [ps_text $leaf], first loads [join $first {, }]"
    }
  }
}
progress "latencies"
close $out
file rename -force $report.part $report
puts "clk insertion, $level at $corner: written to $report"
