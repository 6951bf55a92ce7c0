{
  "top": "hsm_layer",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/event_check.sv",
    "rtl/link_ingress.sv",
    "rtl/layer_status.sv",
    "rtl/hsm_layer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.89107,
      "target_ns": 0.89107
    },
    {
      "port": "lnk_clk",
      "period_ns": 8.31669,
      "target_ns": 8.31669
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bonaire_hsm_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/hit_ram.sv",
      "rtl/fifo_ram.sv",
      "rtl/hit_store.sv",
      "rtl/request_queue.sv",
      "rtl/join_engine.sv",
      "rtl/result_queue.sv",
      "rtl/axi_regs.sv",
      "rtl/clock_reset.sv",
      "rtl/bonaire_hsm.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/bonaire_hsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_layer0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hsm_layer.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
