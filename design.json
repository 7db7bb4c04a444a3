{
  "top": "rename_retire",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/regfile_64x64.sv",
    "rtl/decode_input.sv",
    "rtl/map_table.sv",
    "rtl/free_list_bank.sv",
    "rtl/free_list.sv",
    "rtl/busy_table.sv",
    "rtl/rename_output.sv",
    "rtl/rename_unit.sv",
    "rtl/completion_input.sv",
    "rtl/rob_age_compare.sv",
    "rtl/rob_state.sv",
    "rtl/rob_bank.sv",
    "rtl/retire_control.sv",
    "rtl/recovery_walk.sv",
    "rtl/retire_unit.sv",
    "rtl/ring_node.sv",
    "rtl/event_counters.sv",
    "rtl/rename_retire.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rename_retire_tb",
    "files": [
      "tb/rename_model.sv",
      "tb/rename_retire_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter+idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=redirect +seed=1",
      "+test=redirect +seed=2",
      "+test=exception +seed=1",
      "+test=walk",
      "+test=busy +seed=1",
      "+test=counters +seed=1",
      "+test=reset +seed=1",
      "+test=hold+hold_full+hold_walk+hold_exception+hold_reset +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rename_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rename_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
