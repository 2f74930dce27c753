# Power grid: M1 and M2 rails and straps above them, then the macros' own taps
set checkpoint $::env(BUILD_DIR)/2_3_macros.odb
source flow/scripts/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
  lassign $connect layers cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers $layers
  } else {
    add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
  }
}

# macros: their supply pins are tapped from the straps that cross them
define_pdn_grid -name macros -macro -cells $macro_grid_cells -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach strap $macro_grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $macro_grid_connects {
  lassign $connect layers cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid macros -layers $layers
  } else {
    add_pdn_connect -grid macros -layers $layers -cut_pitch $cut_pitch
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_4_pdn.odb
