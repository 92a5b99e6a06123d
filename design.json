{
  "top": "ahq",
  "files": [
    "rtl/ahq_pkg.sv",
    "rtl/ahq_clock_gate.sv",
    "rtl/ahq_sync.sv",
    "rtl/ahq_reset_sync.sv",
    "rtl/ahq_station.sv",
    "rtl/ahq_sram_1r1w_128x64.sv",
    "rtl/ahq_sram_1p_256x128.sv",
    "rtl/ahq_sram_1p_256x32.sv",
    "rtl/ahq_list_update.sv",
    "rtl/ahq_list_pipe.sv",
    "rtl/ahq_offer_sched.sv",
    "rtl/ahq_record_store.sv",
    "rtl/ahq_slice_input.sv",
    "rtl/ahq_slice_output.sv",
    "rtl/ahq_slice.sv",
    "rtl/ahq_ingress.sv",
    "rtl/ahq_result_steer.sv",
    "rtl/ahq_commit_merge.sv",
    "rtl/ahq_counters.sv",
    "rtl/ahq_apb_regs.sv",
    "rtl/ahq_batch_landing.sv",
    "rtl/ahq_batch_table.sv",
    "rtl/ahq_batch_store.sv",
    "rtl/ahq_batch_rays.sv",
    "rtl/ahq_batch_issue.sv",
    "rtl/ahq_batch_former.sv",
    "rtl/ahq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.847, "target_ns": 0.847},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ahq_tb",
    "files": ["tb/ahq_bench.sv", "tb/ahq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=lists",
      "+test=prune",
      "+test=terminate",
      "+test=malformed",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_traffic",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2",
      "+test=keys256"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ahq_model.py",
  "macros": ["ahq_slice", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/ahq_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
