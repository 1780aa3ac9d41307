{
  "top": "vigor_mfe",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.625,
      "target_ns": 11.625
    },
    {
      "port": "net_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ref_clk",
      "period_ns": 61.035,
      "target_ns": 61.035
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "net_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vigor_mfe_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reconfig +next=move",
      "+test=mute +next=jump",
      "+test=errors",
      "+test=fragments",
      "+test=config",
      "+test=stall +next=spread",
      "+test=reset_core",
      "+test=reset_net",
      "+test=reset_ref",
      "+test=reset_all +seed=7",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tests/model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vigor_mfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "codeword_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI TS 102 821",
      "ETSI TS 102 693",
      "ETSI EN 300 401"
    ]
  }
}
