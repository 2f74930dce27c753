# qm_top implementation settings, one section per stage

# design
set top qm_top
set func_sdc constraints/qm_top.func.sdc
set macro_masters {}
set hard_blocks {qm_slice}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flop_vt LVT

# synthesis
set abc_vt {LVT}
set abc_delay_ps 1250
set abc_load_ff 3.9

# floorplan
# eight 52.92 um slices at a 62.208 um pitch (9.29 um channels) behind a
# 20.7 um west strip, a 17.3 um south strip and a 23.2 um north strip
set core_width 511.704
set core_height 251.1
set core_margin 0.54

# macros
set macro_halo 2.0
set slice_origin {20.736 17.28}
set slice_pitch 62.208

# grid
# straps as {layer width spacing pitch offset}, connections as {layers cut pitch}
set grid_pin_layer M7
set grid_straps {{M5 0.12 0.072 10.8 0.3} {M6 0.288 0.096 10.8 0.513} {M7 0.544 0.288 10.8 2.0}}
set grid_connects {{{M1 M2}} {{M2 M5}} {{M5 M6}} {{M6 M7} 0.078}}
set macro_grid_cells $hard_blocks
set macro_grid_straps {{M7 0.544 0.288 10.8 2.0}}
set macro_grid_connects {{{M6 M7} 0.078}}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set middle [expr {$die_width / 2}]
set pin_groups [list \
  top:[expr {$middle - 110}]-[expr {$middle + 110}] {ing*} \
  left:20-[expr {$die_height - 2}] {ring_* scan_* rst_n cfg_rst_n cfg_clk}]
lassign $slice_origin row_x row_y
for {set link 0} {$link < 8} {incr link} {
  set x [expr {0.432 * round(($row_x + $link * $slice_pitch) / 0.432)}]
  lappend pin_groups bottom:$x-[expr {$x + 52.9}] egr${link}_*
}
# clock at the southwest corner, on an M5 track
set clock_pin {M5 2.028 0}

# placement
set place_density 0.60
set max_routing_layer M7
set routing_adjustment 0.25
set max_fanout 16
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
set repair_tns_percent 5
set repair_iterations 1000
set repair_moves sizeup,swap,vt_swap,buffer

# scan
# chains as clock port, first chain, number of chains
set scan_chains {clk 0 3 cfg_clk 3 1}
set scan_band_height 5.4
