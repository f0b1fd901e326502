{
  "top": "lorca_dfa",
  "files": [
    "rtl/apb_bridge.sv",
    "rtl/apb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/ctrl_regs.sv",
    "rtl/dfa_lane.sv",
    "rtl/dispatcher.sv",
    "rtl/lane_match.sv",
    "rtl/lane_tree.sv",
    "rtl/lorca_dfa.sv",
    "rtl/match_engine.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/result_egress.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "defines": {
    "LORCA_LANES": "4",
    "LORCA_PORT_SKID": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lorca_dfa_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "model/dfa_model_pkg.sv",
      "tests/cases/tcam_example_pkg.sv",
      "tb/lorca_tb_pkg.sv",
      "tb/lorca_dfa_tb.sv"
    ],
    "inc": [],
    "defines": {
      "LORCA_LANES": "4",
      "LORCA_PORT_SKID": "1"
    },
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=latency +pclk_ns=4.1 +period_ns=0.8",
      "+test=random +seed=1 +pclk_ns=4.1 +period_ns=0.8",
      "+test=random +seed=2 +pclk_ns=4.1 +period_ns=0.8",
      "+test=streams +pclk_ns=4.1 +period_ns=0.8",
      "+test=resets +pclk_ns=9.97 +period_ns=0.8",
      "+test=bist +pclk_ns=4.1 +period_ns=0.8",
      "+test=apb +pclk_ns=10.03 +period_ns=0.8",
      "+test=apb_held,rule_status +pclk_ns=10.03 +period_ns=0.8",
      "+test=rates +pclk_ns=4.1 +period_ns=0.8",
      "+test=tcam +pclk_ns=4.1 +period_ns=0.8",
      "+test=scan +pclk_ns=4.1 +period_ns=0.8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfa_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lorca_dfa4_1g25/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
