{
  "top": "pewsey_dacl",
  "files": [
    "build/eco/rtl/dacl_pkg.sv",
    "build/eco/rtl/dacl_cfg_port.sv",
    "build/eco/rtl/dacl_clock_gate.sv",
    "build/eco/rtl/dacl_descriptors.sv",
    "build/eco/rtl/dacl_hash.sv",
    "build/eco/rtl/dacl_issue.sv",
    "build/eco/rtl/dacl_lane.sv",
    "build/eco/rtl/dacl_merge.sv",
    "build/eco/rtl/dacl_regs.sv",
    "build/eco/rtl/dacl_reset_sync.sv",
    "build/eco/rtl/dacl_rule_bank.sv",
    "build/eco/rtl/dacl_rule_compare.sv",
    "build/eco/rtl/dacl_secded_decode.sv",
    "build/eco/rtl/dacl_secded_encode.sv",
    "build/eco/rtl/dacl_session_lookup.sv",
    "build/eco/rtl/dacl_session_way.sv",
    "build/eco/rtl/dacl_slice.sv",
    "build/eco/rtl/dacl_sync.sv",
    "build/eco/rtl/pewsey_dacl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pewsey_dacl_tb",
    "files": [
      "build/eco/tb/pewsey_dacl_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sustain64",
      "+test=bursts",
      "+test=rulewrites",
      "+test=replace",
      "+test=core_reset_sweep",
      "+test=cfg_reset_answer",
      "+test=regmap",
      "+test=ecc",
      "+test=sessions",
      "+test=random",
      "+test=ecc_sweep"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dacl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "dacl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pewsey_dacl_eco/config.mk",
    "sdc": [
      "constraints/pewsey_dacl.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_rate_16_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
