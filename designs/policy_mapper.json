{
  "top": "policy_mapper",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_client_table.v",
    "rtl/sram_tuple_bank.v",
    "rtl/sram_bucket_array.v",
    "rtl/slice_config.v",
    "rtl/client_stage.v",
    "rtl/tuple_lookup.v",
    "rtl/action_merge.v",
    "rtl/policer_profiles.v",
    "rtl/policer_bucket.v",
    "rtl/policer.v",
    "rtl/result_stage.v",
    "rtl/policy_slice.v",
    "rtl/reset_control.v",
    "rtl/time_counter.v",
    "rtl/axi_slave.v",
    "rtl/config_bridge.v",
    "rtl/ssid_copy.v",
    "rtl/ssid_table.v",
    "rtl/ingress_stage.v",
    "rtl/egress_stage.v",
    "rtl/root_gate_control.v",
    "rtl/policy_mapper.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "policy_mapper_tb",
    "files": [
      "tb/policy_mapper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=collisions",
      "+test=policer",
      "+test=keys",
      "+test=wrap",
      "+test=registers",
      "+test=ssid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/policy_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "policy_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/policy_mapper/config.mk",
    "sdc": [
      "constraints/policy_mapper.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}