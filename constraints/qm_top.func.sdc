# qm_top, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank models carry only a typical view, so every arc through them is
# widened by a further 10% at both ends of the window. The banks exist only
# where the slices are read flat, as in sign-off; the flow's own sessions see
# the slices as blocks whose views already hold the derate.
set banks [get_lib_cells -quiet */fakeregfile_*]
if {[llength $banks] > 0} {
  set_timing_derate -cell_delay -early 0.90 $banks
  set_timing_derate -cell_delay -late 1.10 $banks
}

# test pins
# Sign-off holds the scan controls at their functional values. The flow
# leaves them free (QM_FLOW set) so that shift paths also get hold repair.
if {![info exists ::env(QM_FLOW)]} {
  # functional mode: no shift, resets through their synchronizers
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: no reset bypass
  set_case_analysis 0 [get_ports scan_mode]
}

# ports by interface
set ingress_inputs [get_ports {ing*_req_valid* ing*_req_queue*}]
set ingress_outputs [get_ports {ing*_req_ready* ing*_rsp_*}]
set egress_inputs [get_ports {egr*_deq_valid* egr*_deq_queue*}]
set egress_outputs [get_ports {egr*_deq_ready* egr*_rsp_* egr*_enq_*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_*}]
# Chain 3 and the last chain of each slice shift on cfg_clk.
set ring_chains {3 10 17 24 31 38 45 52 59}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 60} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in [get_ports scan_in[$chain]]
    lappend ring_scan_out [get_ports scan_out[$chain]]
  } else {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
  }
}
set test_controls [get_ports {scan_en scan_mode}]
set test_inputs $core_scan_in
set test_outputs $core_scan_out

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat $ingress_outputs]
set_load 3 [concat $egress_outputs]
set_load 4 [concat $ring_outputs $test_outputs $ring_scan_out]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# ingress links, from the pipes across the die
set_input_delay {*}$core -max 650 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 625 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# egress links, to the adjacent scheduler
set_input_delay {*}$core -max 480 $egress_inputs
set_input_delay {*}$core -min 0 $egress_inputs
set_output_delay {*}$core -max 500 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# configuration ring
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan pins, timed against the clock of their chain as a tester would drive them
# The scan controls change only between patterns, with the clock stopped, and
# sign-off holds them here. The flow times them so that shift paths get hold
# repair, and gives them an early arrival so that their spread across the die
# is not mistaken for a functional path.
set_input_delay {*}$core -max 100 $test_controls
set_input_delay {*}$core -min 0 $test_controls
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 500 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_input_delay {*}$ring -max 4500 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 4500 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# asynchronous resets
# rst_n and cfg_rst_n are asynchronous at the pins and enter only their
# two-stage synchronizers, so each is bounded to one period of its clock and
# has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# clock-domain crossings
# clk and cfg_clk have no phase relation. Each crossing is a two-stage
# synchronizer or data held stable behind one (the ring nodes' request and
# acknowledge, and the core reset into the ring side), so the paths are
# bounded to one core period and their hold checks, which compare unrelated
# edges, are dropped.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
