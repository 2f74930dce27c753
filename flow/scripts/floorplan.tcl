# Die, rows and tracks
set checkpoint $::env(BUILD_DIR)/1_synth.v
source flow/scripts/open.tcl

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

report_design_area
write_db $build/2_1_floorplan.odb
