# Session start for every OpenROAD stage: views, the previous checkpoint, constraints
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

source $platform/liberty_suppressions.tcl

# slow corner, standard cells first so that the SDC is read in ps and fF
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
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
  read_verilog $checkpoint
  link_design $top
} else {
  read_db $checkpoint
}
set block [ord::get_db_block]

read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
