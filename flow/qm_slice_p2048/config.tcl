# qm_slice at 2,048 pages: the settings of qm_slice, with its own page count and outline

# design
source flow/qm_slice/config.tcl
set verilog_defines {QM_PAGES=2048}

# floorplan
# 6,687 um2 of cells, scan flops and banks at 54.0%, 830 rows tall
set core_width 55.296
set core_height 224.10

# views
# The views' SDC also leaves out the output budget loads. write_timing_model
# keeps a load that its session has timed with, so every output arc held the
# 32, 12 or 3 fF budget under the load that the top adds: 45.8 ps of hold at
# FF on run 30's slice, 11.4 ps without the loads.
set view_sdc_drops {set_driving_cell set_load}

# pins
# The ring pins keep their place below the north edge.
set base_ring_pins $ring_pins
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set ring_pins [format %.2f-%.2f [expr {$die_height - 40}] [expr {$die_height - 2}]]
set pin_groups [string map [list $base_ring_pins $ring_pins] $pin_groups]
set clock_pin [list M5 [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}] 0]
