# Hold repair with the slow and fast corners loaded together
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads
source $platform/liberty_suppressions.tcl

# The slow corner leads, so that the SDC is read in its units and the port
# budgets take its mean clock arrival.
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

read_db $build/4_1_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# Scan inputs read hold some 25 ps worse on the routed block than on this
# estimate, since the first flop of each chain sits near its port and sees
# a later clock than the placement estimate gives. Their minimum arrival is
# taken that much earlier here, and only here.
foreach {clock ports} $port_hold_inputs {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$port_hold_margin}] [get_ports $ports]
}

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_max_fanout $max_fanout [current_design]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Worst paths by corner, before and after. The fast library's XOR, XNOR and
# half-adder cells group their arcs differently from the slow one's, and STA
# then times those few arcs with slow delays at FF too.
foreach corner $corners {
  puts "before repair at $corner"
  report_checks -path_delay min -corner $corner -digits 1
}
report_worst_slack -max
report_worst_slack -min

# Setup is checked at every move, so a hold buffer never costs the slow
# corner its slack.
repair_timing -hold -hold_margin $corner_hold_margin -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner $corners {
  puts "after repair at $corner"
  report_checks -path_delay min -corner $corner -digits 1
  report_checks -path_delay max -corner $corner -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/4_cts.odb
