# qm_top implementation settings, one section per stage

# design
set top qm_top
set func_sdc constraints/qm_top.func.sdc
set macro_masters {}
set hard_blocks {qm_slice}
set hard_block_folders {qm_slice build/qm_slice}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flop_vt LVT
# Results repeat exactly only at a fixed thread count.
set threads 7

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
# M5 and M6 follow the slice's 5.4 um pitch. At 10.8 um the crossbar's rows
# in the north strip dropped 2.1% through the thin M5 straps alone. M8 and M9
# run at a quarter of the bump pitch, so that every pad sits on one of its own
# net's M9 straps. The cut pitches set V6 and V7 cuts 46 nm apart and V8 cuts
# 74 nm, against the deck's 45 and 57 nm.
# The M6 pairs keep at least 1 um from the slices' south and north edges
# (17.28 and 228.42 um). A pair across the south edge met the slices' clock
# pins there, and the router left a short at each of them (run 10).
set grid_pin_layer M9
set grid_straps {{M5 0.12 0.072 5.4 0.3} {M6 0.288 0.096 5.4 3.969} {M7 0.544 0.288 10.8 2.0} {M8 1.6 1.2 12.5 5.0} {M9 1.6 1.2 12.5 5.0}}
set grid_connects {{{M1 M2}} {{M2 M5}} {{M5 M6}} {{M6 M7} 0.078} {{M7 M8} 0.078} {{M8 M9} 0.114}}
set macro_grid_cells $hard_blocks
set macro_grid_straps {{M7 0.544 0.288 10.8 2.0}}
set macro_grid_connects {{{M6 M7} 0.078} {{M7 M8} 0.078}}
# Bumps stand on a 50 um pattern for each rail, VSS half a pitch off VDD in
# both directions, with 16 um pads centred on an M9 strap of their own net.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns 10
set bump_rows 5
set bump_origins {VDD {20.84 20.84} VSS {43.04 43.04}}
set slice_power_mw 14.0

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
# Electrical repair aims 25% under the slew limit. The placement estimate
# missed the routed wires down the 9.29 um channels, and the buffers it left
# half-way down them read up to 0.389 ns at SS against 0.32 (run 12).
set repair_slew_margin 25
# Longest signal run between repeaters, in um. At the estimate's 32 ohm and
# 0.17 fF per um, 150 um adds about 60 ps of wire delay.
set long_wire_limit 150
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
set repair_tns_percent 5
set repair_iterations 1000
set repair_moves sizeup,swap,vt_swap,buffer

# scan
# chains as clock port, first chain, number of chains
set scan_chains {clk 0 3 cfg_clk 3 1}
set scan_band_height 5.4

# cts
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_bottom_layer M4
set hold_margin 20
# Every register of the block, in the top and in the slices, sees clk this
# many ps after the pin at SS on average.
set clock_target 595
# Global-route parasitics read the trunk about 70 ps later than the routed,
# extracted wires (block mean 603.4 ps against 532.4 ps in run 10), so the
# delay chains aim that much above the target.
set clock_estimate_excess 70
# The slice's own clk insertion at SS (mean over its registers, routed and
# extracted with the cut resistances), so its clock pin needs the target
# less this (265.6 ps in run 15).
set slice_clock_latency 265.6
# Leaves of the north strip and of cfg_clk spanned up to 112 um with 20
# flops, and their clock pins read up to 189 ps of slew at TT against 60
# (run 12). Smaller clusters, and runs of registers at most 30 um long with a
# buffer of their own, keep every leaf local.
set clock_cluster_diameter 30
set clock_cluster_size 12
set clock_split_span 30
set clock_split_sinks 8
set clock_split_buffer BUFx4_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
# Once routed, each group's chain is trimmed to the target within this many
# ps by threshold swaps.
set clock_trim_tolerance 3
set trunk_spacing 135
set delay_buffer BUFx2_ASAP7_75t_L

# hold
# Hold at FF is repaired with both corners loaded, with the slice's margin.
set corner_hold_margin 10
# Extra margin on the scan inputs, as in the slice, whose chains start at
# the west edge (chain 3 and every seventh from 10 shift on cfg_clk)
set port_hold_margin 30
set port_hold_inputs [dict create clk {} cfg_clk {}]
for {set chain 0} {$chain < 60} {incr chain} {
  dict lappend port_hold_inputs [expr {$chain % 7 == 3 ? "cfg_clk" : "clk"}] scan_in\[$chain\]
}

# routing
set route_adjustments {M2 0.5 M3 0.35 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_iterations 64
# The top's detailed route runs alone once the slice is built, on twice the
# threads of its other stages (1 h 45 min on seven in run 12).
set route_threads 14

# eco
# Hold margin of the repair on the routed block, timed on extracted wires
# at every corner. It covers the few picoseconds by which the new cells' own
# wires and flat timing read hold worse than this session does.
set route_hold_margin 5
# More margin for hold paths that start in a slice, in ps. A slice's timing
# view has one arc from its clock pin to each output, taken from the latest
# path with the output's budget load inside, so flat timing reads these
# paths earlier than this session does.
# Run 22 at FF: +25.3 ps here and -16.9 ps flat from slice 3's enq_rsp_drop[1]
# into slot_transport[7], and 41.3 and 42.3 ps of difference on slice 4's
# two worst outputs. The margin covers 42.3 ps less the 5 ps above, rounded up.
set route_hold_block_margin 40
# More margin for hold paths from the ring's input ports, in ps. Their
# budgets count from the mean cfg_clk arrival, which sign-off of the top
# takes over the top's own registers and flat timing over all of them: 243.3
# against 223.2 ps at FF in run 22 (371.0 against 340.8 ps at SS, where the
# paths have 38 ps to spare). Flat read -10.5 ps where this session read
# +8.9 ps on ring_in_data[0].
set route_hold_port_margins {cfg_clk 25}
# Setup margin of the last timing stage on the routed database (5_5_timing),
# at SS in the functional mode, in ps: the same few picoseconds as the hold
# margin above, for the wires of the cells it swaps. Run 27's top read -6.1 ps
# at SS after the routed hold stage, on a scan input path that only the
# placement-stage repair had timed.
set route_setup_margin 5
# Slew limit of the same repair, 10% under the library's 320 ps, in ps, and
# the buffer it puts at the driver of a net over it
set route_slew_limit 288
set route_slew_buffer BUFx6f_ASAP7_75t_L

# final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
