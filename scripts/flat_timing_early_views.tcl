# Netlist and estimated SPEF of an unrouted checkpoint (openroad; LEVEL, EARLY_DB and EARLY_VIEWS set)
set level $::env(LEVEL)
source flow/$level/config.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(EARLY_VIEWS)
set_thread_count 4

# slow corner views
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists hard_blocks]} {
  foreach hard_block $hard_blocks {
    read_liberty [dict get $hard_block_folders $hard_block]/views/${hard_block}_slow.lib
  }
}
read_db $::env(EARLY_DB)

# Wires are estimated from placement, the clock on the tree's layer where
# the level names one.
source $platform/setRC.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
file mkdir $views
estimate_parasitics -placement -spef_file $views/$top.spef.full
write_verilog -remove_cells {FILLER* TAPCELL*} $views/$top.v

# A level without its tree drives every register from one clock net. With
# the slices' SPEF also read, sta spent over ten minutes on the top's
# 2,245-pin clk net, so nets of more than 1,000 pins are left unannotated.
set pin_limit 1000
set source [open $views/$top.spef.full]
set spef [open $views/$top.spef w]
set held {}
set pins 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set held [list $line]
    set pins 0
    continue
  }
  if {[llength $held] == 0} {
    puts $spef $line
    continue
  }
  lappend held $line
  if {[regexp {^\*[IP] } $line]} {
    incr pins
  }
  if {$line eq "*END"} {
    if {$pins <= $pin_limit} {
      puts $spef [join $held "\n"]
    } else {
      puts "left out [lindex [lindex $held 0] 1]: $pins pins"
    }
    set held {}
  }
}
close $source
close $spef
file delete $views/$top.spef.full
