{
  "top": "bonaire_hsm",
  "files": [
    "build/bonaire_hsm_eco1/src/rtl/sync_2ff.sv",
    "build/bonaire_hsm_eco1/src/rtl/clock_gate.sv",
    "build/bonaire_hsm_eco1/src/rtl/merge_node.sv",
    "build/bonaire_hsm_eco1/src/rtl/merge_tree.sv",
    "build/bonaire_hsm_eco1/src/rtl/event_check.sv",
    "build/bonaire_hsm_eco1/src/rtl/link_ingress.sv",
    "build/bonaire_hsm_eco1/src/rtl/layer_status.sv",
    "build/bonaire_hsm_eco1/src/rtl/hsm_layer.sv",
    "build/bonaire_hsm_eco1/src/rtl/hit_ram.sv",
    "build/bonaire_hsm_eco1/src/rtl/fifo_ram.sv",
    "build/bonaire_hsm_eco1/src/rtl/hit_store.sv",
    "build/bonaire_hsm_eco1/src/rtl/request_queue.sv",
    "build/bonaire_hsm_eco1/src/rtl/join_engine.sv",
    "build/bonaire_hsm_eco1/src/rtl/result_queue.sv",
    "build/bonaire_hsm_eco1/src/rtl/axi_regs.sv",
    "build/bonaire_hsm_eco1/src/rtl/clock_reset.sv",
    "build/bonaire_hsm_eco1/src/rtl/bonaire_hsm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.89107,
      "target_ns": 0.89107
    },
    {
      "port": "lnk_clk_0",
      "period_ns": 8.31669,
      "target_ns": 8.31669
    },
    {
      "port": "lnk_clk_1",
      "period_ns": 8.31669,
      "target_ns": 8.31669
    },
    {
      "port": "lnk_clk_2",
      "period_ns": 8.31669,
      "target_ns": 8.31669
    },
    {
      "port": "lnk_clk_3",
      "period_ns": 8.31669,
      "target_ns": 8.31669
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bonaire_hsm_tb",
    "files": [
      "build/bonaire_hsm_eco1/src/tb/models/fakeram7_256x32.sv",
      "build/bonaire_hsm_eco1/src/tb/models/fakeregfile_32x46.sv",
      "build/bonaire_hsm_eco1/src/tb/bonaire_hsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bonaire_hsm_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=link_reset",
      "+test=overflow",
      "+test=repeats",
      "+test=over_envelope",
      "+test=axi",
      "+test=tag_align",
      "+test=random1",
      "+test=random2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hsm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "hsm_layer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bonaire_hsm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
