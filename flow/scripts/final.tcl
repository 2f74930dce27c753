# Fill, supply connections and the final database, DEF, netlist and GDS
# The top's last timing stage hands on its own database (FINAL_CHECKPOINT);
# every other build finishes from the routed hold stage.
if {[info exists ::env(FINAL_CHECKPOINT)]} {
  set checkpoint $::env(FINAL_CHECKPOINT)
} else {
  set checkpoint $::env(BUILD_DIR)/5_4_hold.odb
}
set ::clock_tree_built 1
source flow/scripts/open.tcl

# The deck refuses M5 shapes whose width is an even multiple of the minimum
# (M5.W.3), so any such pin shape is narrowed to one width about its centre.
set pin_layer [[ord::get_db_tech] findLayer M5]
set min_width [$pin_layer getWidth]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $pin_layer || [$box getDX] % (2 * $min_width) != 0} {
        continue
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set bottom [$box yMin]
      set top_edge [$box yMax]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set narrow [odb::dbBPin_create $bterm]
      odb::dbBox_create $narrow $pin_layer [expr {$middle - $min_width / 2}] $bottom \
        [expr {$middle + $min_width / 2}] $top_edge
      $narrow setPlacementStatus $status
      puts "pin [$bterm getName] narrowed to [ord::dbu_to_microns $min_width] um"
    }
  }
}

filler_placement $fill_cells
check_placement -verbose
global_connect

# grid straps on the bank supply pins
if {[llength $macro_masters] > 0} {
  source flow/scripts/bank_straps.tcl
  bank_pin_straps fakeregfile_*
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# cell layouts by threshold flavour, and the banks allowed empty
set cell_gds {}
foreach flavour {R L SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set cell_lef [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend cell_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lef $platform/lef/$macro.lef
}
if {[info exists hard_blocks]} {
  foreach hard_block $hard_blocks {
    lappend cell_lef [dict get $hard_block_folders $hard_block]/views/$hard_block.lef
    lappend cell_gds [dict get $hard_block_folders $hard_block]/6_final.gds
  }
}
exec $::env(PYTHON_EXE) flow/scripts/stream_gds.py \
  --def $build/6_final.def --top $top --tech $platform/KLayout/asap7.lyt \
  --lef {*}$cell_lef --gds {*}$cell_gds --allow-empty {fakeregfile_.*} \
  --out $build/6_final.gds >@ stdout 2>@ stderr
