# Synthesis to ASAP7 cells, hierarchy kept for the cell count and flattened for the netlist
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/config.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# uncompressed slow-corner Liberty for ABC
file mkdir $build/lib $build/reports
set abc_libs {}
foreach vt $abc_vt {
  foreach group {AO INVBUF OA SIMPLE} {
    set source [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    set target $build/lib/[file rootname [file tail $source]]
    exec gzip -dc $source > $target
    lappend abc_libs $target
  }
}
set flop_tag [string map {VT ""} $flop_vt]
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_*.lib] 0]
set macro_libs [glob $lib_dir/fakeregfile_*.lib]

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes, every flavour for cells that the RTL instantiates
set cell_libs [glob $lib_dir/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib]
foreach lib [concat $abc_libs $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design, with the level's defines (the derivative's page count)
set define_args {}
if {[info exists verilog_defines]} {
  foreach define $verilog_defines {
    lappend define_args -D$define
  }
}
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv {*}$define_args $file
}
hierarchy -check -top $top

# hardened blocks stay instances, timed later by their own views
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    blackbox $block
  }
  hierarchy -top $top
}

# generic synthesis
synth -top $top -noabc
opt_clean -purge

# flops keep the names of the registers they hold
splitnets
yosys rename -wire t:\$_*DFF*

# mapping
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set liberty_args {}
foreach lib [concat $abc_libs [list $flop_lib]] {
  lappend liberty_args -liberty $lib
}
# With a driver and a load ABC also buffers and sizes after mapping.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$flop_tag"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -D $abc_delay_ps -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# cells per module, before flattening
tee -o $build/reports/1_synth_hier.txt stat {*}$liberty_args -top $top

flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_tag H -locell TIELOx1_ASAP7_75t_$flop_tag L
opt_clean -purge

tee -o $build/reports/1_synth_check.txt check -assert -mapped
tee -o $build/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
