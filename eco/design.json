{
  "top": "rename_retire",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/regfile_64x64.sv",
    "build/eco/src/rtl/decode_input.sv",
    "build/eco/src/rtl/map_table.sv",
    "build/eco/src/rtl/free_list_bank.sv",
    "build/eco/src/rtl/free_list.sv",
    "build/eco/src/rtl/busy_table.sv",
    "build/eco/src/rtl/rename_output.sv",
    "build/eco/src/rtl/rename_unit.sv",
    "build/eco/src/rtl/completion_input.sv",
    "build/eco/src/rtl/rob_age_compare.sv",
    "build/eco/src/rtl/rob_state.sv",
    "build/eco/src/rtl/rob_bank.sv",
    "build/eco/src/rtl/retire_control.sv",
    "build/eco/src/rtl/recovery_walk.sv",
    "build/eco/src/rtl/retire_unit.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/event_counters.sv",
    "build/eco/src/rtl/rename_retire.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/eco/src/tb/rename_model.sv",
      "build/eco/src/tb/rename_retire_tb.sv"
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
  "model": "build/eco/src/tb/rename_model.sv",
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
