# qm_slice implementation settings, one section per stage

# design
set top qm_slice
set func_sdc constraints/qm_slice.func.sdc
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flop_vt LVT
# Results repeat exactly only at a fixed thread count.
set threads 8

# synthesis
set abc_vt {LVT}
set abc_delay_ps 1250
set abc_load_ff 3.9

# floorplan
# 5,902 um2 of cells, scan flops and banks at 54%, 778 rows tall
set core_width 51.84
set core_height 210.06
set core_margin 0.54

# macros
set macro_halo 2.0

# grid
# straps as {layer width spacing pitch offset}, connections as {layers cut pitch}
set grid_pin_layer M6
set grid_straps {{M5 0.12 0.072 5.4 0.3} {M6 0.288 0.096 5.4 0.513}}
set grid_connects {{{M1 M2}} {{M2 M5}} {{M5 M6}}}
# Each bank draws about 4.4 mW through its M4 supply bars, 7 mA on a 6 um
# wide 32x46 bank. Straps of 0.216 um at 2.16 um over the banks give every
# bar two or three via arrays to M5 and M5 its own vias to the M6 straps;
# with the core straps alone, run 11 read 1.82% of drop at the banks.
set macro_grid_cells $macro_masters
set macro_grid_straps {{M5 0.216 0.072 2.16 0.3}}
set macro_grid_connects {{{M4 M5}} {{M5 M6}}}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The ring pins stay north of the bank columns, beside the ring node and
# admission, and clear of the banks' M4 obstruction.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set ring_pins [format %.2f-%.2f [expr {$die_height - 40}] [expr {$die_height - 2}]]
set pin_groups [list \
  top:* {enq_valid* enq_queue* enq_rsp_* enq_note_* free_total* free_count* slice_id*} \
  bottom:* {deq_* rst_n} \
  left:$ring_pins {ring_in_* cfg_clk cfg_rst_n scan_en scan_in* scan_out*} \
  right:$ring_pins {ring_out_*}]
# clock in the middle of the south edge, on an M5 track
set clock_pin [list M5 [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}] 0]

# placement
set place_density 0.64
set max_routing_layer M5
set routing_adjustment 0.25
set max_fanout 16
set repair_slew_margin 0
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
set repair_tns_percent 5
set repair_iterations 1000
set repair_moves sizeup,swap,vt_swap,buffer

# scan
# chains as clock port, first chain, number of chains
set scan_chains {clk 0 6 cfg_clk 6 1}
set scan_band_height 5.4

# cts
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set bank_clock_buffer BUFx8_ASAP7_75t_L
set hold_margin 20

# hold
# Hold at FF is repaired with both corners loaded. The margin covers the few
# picoseconds by which flat timing reads hold inside a block worse than the
# block alone. At 20 ps, 3,016 endpoints fell short and the repair gave no
# progress line in 15 minutes (runs 09 and 11).
set corner_hold_margin 10
# Extra margin on the scan inputs, which read -13.3 ps at FF on the routed
# slice after a repair to +10 ps here (run 09)
set port_hold_margin 30
set port_hold_inputs {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]} cfg_clk {scan_in[6]}}

# routing
set clock_bottom_layer M4
# Detailed routing stalls on M2 end-of-line rules, so global route leaves
# M2 and M3 half empty and fills M4 and M5 instead.
set route_adjustments {M2 0.5 M3 0.35 M4 0.1 M5 0.1}
set route_iterations 64

# eco
# Hold margin of the repair on the routed block, timed on extracted wires
# at every corner. It covers the few picoseconds by which the new cells' own
# wires and flat timing read hold worse than this session does.
set route_hold_margin 5
# more margin for hold paths that start in a hard block, in ps
set route_hold_block_margin 0
# Slew limit of the same repair, 10% under the library's 320 ps, in ps, and
# the buffer it puts at the driver of a net over it
set route_slew_limit 288
set route_slew_buffer BUFx6f_ASAP7_75t_L

# final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
