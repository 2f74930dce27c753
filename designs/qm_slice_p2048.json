{
  "top": "qm_slice",
  "files": [
    "rtl/qm_slice.v",
    "rtl/qm_admission.v",
    "rtl/qm_alloc.v",
    "rtl/qm_alloc_search.v",
    "rtl/qm_alloc_word.v",
    "rtl/qm_first_two.v",
    "rtl/qm_enq_pipe.v",
    "rtl/qm_deq_pipe.v",
    "rtl/qm_occupancy.v",
    "rtl/qm_page_table.v",
    "rtl/qm_slot_cache.v",
    "rtl/qm_state_cache.v",
    "rtl/qm_slice_config.v",
    "rtl/qm_ring_node.v",
    "rtl/qm_sram_128x64.v",
    "rtl/qm_sram_32x46.v",
    "rtl/qm_clock_gate.v",
    "rtl/qm_sync.v"
  ],
  "inc": [],
  "defines": [
    "QM_PAGES=2048"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "qm_tb",
    "files": [
      "rtl/qm_top.v",
      "rtl/qm_top_config.v",
      "rtl/qm_skid_buffer.v",
      "rtl/qm_crossbar.v",
      "rtl/qm_round_robin.v",
      "rtl/qm_slot_transport.v",
      "rtl/qm_response_return.v",
      "rtl/qm_egress_port.v",
      "rtl/qm_free_sum.v",
      "rtl/qm_reset_sync.v",
      "tb/qm_model.sv",
      "tb/qm_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=full",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=first_use",
      "+test=short_queue",
      "+test=back_to_back",
      "+test=same_cycle",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "defines": [
      "QM_PAGES=2048"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/qm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qm_slice/config.tcl",
    "sdc": [
      "constraints/qm_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enq_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Leistungssteigerung der Heap-Anbindung von Java-Bytecode-Mehrkernprozessoren, sections 3 and 4"
    ]
  }
}
