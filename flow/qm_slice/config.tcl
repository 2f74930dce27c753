# qm_slice implementation settings

set top qm_slice
set func_sdc constraints/qm_slice.func.sdc
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}

# synthesis
set abc_vt {LVT}
set flop_vt LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set abc_delay_ps 1250
set abc_load_ff 3.9

# floorplan
# 5,794 um2 of cells, scan flops and banks at 54%, 778 rows tall
set core_width 50.976
set core_height 210.06
set core_margin 0.54

# macros
set macro_halo 2.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set north_ports {enq_valid* enq_queue* enq_rsp_* enq_note_* free_total* free_count* slice_id*}
set south_ports {deq_* rst_n}
set west_ports {ring_in_* cfg_clk cfg_rst_n scan_en scan_in* scan_out*}
set east_ports {ring_out_*}
set ring_pin_span 40.0

# power grid
set strap_pitch 5.4
set grid_pin_layer M6

# placement
set place_density 0.64
set max_routing_layer M5
set routing_adjustment 0.25
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
set max_fanout 16
set repair_tns_percent 20

# scan: clock port, first chain, number of chains
set scan_chains {clk 0 6 cfg_clk 6 1}
set scan_band_height 5.4
