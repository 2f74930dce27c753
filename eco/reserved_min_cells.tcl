# Patch netlist of the reserved-minimum ECO, mapped as the base slice was
yosys -import

set build $::env(BUILD_DIR)
source flow/qm_slice/config.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $build/lib

set liberty_args {}
foreach vt $abc_vt {
  foreach group {AO INVBUF OA SIMPLE} {
    set source [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    set target $build/lib/[file rootname [file tail $source]]
    exec gzip -dc $source > $target
    read_liberty -overwrite -setattr liberty_cell -lib $target
    lappend liberty_args -liberty $target
  }
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_verilog -sv eco/reserved_min_cells.v
synth -top qm_reserved_min_cells -flatten -noabc
opt_clean -purge
abc -D $abc_delay_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge
splitnets -ports
check -assert -mapped
tee -o $build/reserved_min_cells.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/reserved_min_cells.v
