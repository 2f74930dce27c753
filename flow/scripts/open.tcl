# Session start for every OpenROAD stage: views, the previous checkpoint, constraints
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $threads

source $platform/liberty_suppressions.tcl

# one corner, slow unless named, standard cells first so that the SDC is
# read in ps and fF
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set corner_name [dict get {SS slow TT typical FF fast} $corner]
if {[info exists hard_blocks]} {
  foreach hard_block $hard_blocks {
    read_liberty [dict get $hard_block_folders $hard_block]/views/${hard_block}_$corner_name.lib
  }
}

# previous checkpoint
if {[file extension $checkpoint] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists hard_blocks]} {
    foreach hard_block $hard_blocks {
      read_lef [dict get $hard_block_folders $hard_block]/views/$hard_block.lef
    }
  }
  read_verilog $checkpoint
  link_design $top
} else {
  read_db $checkpoint
}
set block [ord::get_db_block]

if {[info exists func_sdc_override]} {
  read_sdc $func_sdc_override
} else {
  read_sdc $func_sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use
