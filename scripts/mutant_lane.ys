# Even lane of a slice: enqueue and dequeue pipelines, page table, occupancy
# and admission. The allocator stays outside, so grants and found flags are
# free inputs, as is the ECO's reserved minimum. The banks stay boxes, for the
# driver to cut or to model. The lane lemma is assumed.

read_verilog -lib <<EOT
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
module fakeregfile_32x46 (input rclk, input ren_in, input [4:0] raddr_in, output [45:0] rdata_out,
  input wclk, input wen_in, input [4:0] waddr_in, input [45:0] wdata_in, input [45:0] wmask_in);
endmodule
EOT
read_slang rtl/qm_enq_pipe.v rtl/qm_deq_pipe.v rtl/qm_page_table.v rtl/qm_slot_cache.v \
  rtl/qm_occupancy.v rtl/qm_admission.v rtl/qm_sram_32x46.v rtl/qm_sram_128x64.v \
  rtl/qm_state_cache.v rtl/qm_clock_gate.v scripts/mutant_lane.sv \
  --top even_lane -Werror=unconnected-input-port

hierarchy -top even_lane
proc
flatten
memory
opt_clean
write_json netlist.json
