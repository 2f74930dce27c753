# Lane lemma netlist: the even lane with the lemma's bank models and checks

read_verilog -lib <<EOT
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
EOT
read_slang rtl/qm_enq_pipe.v rtl/qm_deq_pipe.v rtl/qm_page_table.v rtl/qm_slot_cache.v \
  rtl/qm_occupancy.v rtl/qm_admission.v rtl/qm_sram_32x46.v rtl/qm_sram_128x64.v \
  rtl/qm_state_cache.v rtl/qm_clock_gate.v scripts/mutant_lane.sv scripts/mutant_lemma_banks.sv \
  scripts/mutant_lane_lemma.sv --top lane_lemma -Werror=unconnected-input-port

hierarchy -top lane_lemma
proc
flatten
memory
opt_clean
write_json lemma_netlist.json
