{
  "top": "qm_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qm_tb",
    "files": [
      "tb/qm_model.sv",
      "tb/qm_tb.sv"
    ],
    "inc": [],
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/qm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "qm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qm_top/config.tcl",
    "sdc": [
      "constraints/qm_top.func.sdc"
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
