# qm_slice, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank models carry only a typical view, so every arc through them is
# widened by a further 10% at both ends of the window.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# ports by domain
set core_inputs [get_ports {rst_n enq_valid* enq_queue* deq_valid* deq_queue* free_total* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {enq_rsp_* enq_note_* deq_rsp_* free_count* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ring_inputs [get_ports {cfg_rst_n slice_id* ring_in_* scan_in[6]}]
set ring_outputs [get_ports {ring_out_* scan_out[6]}]

# drivers and loads
# An output's load is the top's wire from the slice pin to its first cell,
# taken as the largest of its group extracted in the routed top (run 14).
# The enqueue notices leave on the north edge and run the length of the
# slice down a channel to the egress registers in the south strip.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 32 [get_ports {enq_rsp_* enq_note_* free_count* scan_out*}]
set_load 12 [get_ports {ring_out_*}]

# Every slice port faces a register of the top a short wire away. Inputs
# arrive at 40% of the period and outputs leave by 40%, which leaves the top
# its wiring on both sides. Ring inputs keep the top's 4.5 ns budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 750 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clk and cfg_clk have no phase relation. Each crossing is a two-stage
# synchronizer or data held stable behind one (the ring node's request and
# acknowledge, and the core reset into the ring side), so the paths are
# bounded to one core period for the synchronizer's settling time and their
# hold checks, which compare unrelated edges, are dropped.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
