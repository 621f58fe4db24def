{
  "top": "tpe",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/tpe_sram_2048x39.sv",
    "rtl/tpe_sram_256x128.sv",
    "rtl/tpe_sram_256x64.sv",
    "rtl/tpe_sram_64x28.sv",
    "rtl/tpe_rf_128x64.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_sync.sv",
    "rtl/tpe_reset_sync.sv",
    "rtl/tpe_sequencer.sv",
    "rtl/tpe_lane_rx.sv",
    "rtl/tpe_access_arb.sv",
    "rtl/tpe_tracker_fold.sv",
    "rtl/tpe_tracker_bank.sv",
    "rtl/tpe_shadow_bank.sv",
    "rtl/tpe_hist_bank.sv",
    "rtl/tpe_resident.sv",
    "rtl/tpe_selector.sv",
    "rtl/tpe_grant.sv",
    "rtl/tpe_demote.sv",
    "rtl/tpe_metal_rev.sv",
    "rtl/tpe_regs.sv",
    "rtl/tpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpe_tb",
    "files": [
      "tb/models/tpe_mem_trace_pkg.sv",
      "model/tpe_model.sv",
      "tb/tpe_tb_pkg.sv",
      "tb/tpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=newpages",
      "+test=pairs",
      "+test=tails",
      "+test=stress",
      "+test=resets",
      "+test=epoch_window",
      "+test=epoch_demote,demote_stall,demote_pause,demote_walk_count",
      "+test=reset_cycles",
      "+test=reset_random +seed=1",
      "+test=limit_epoch",
      "+test=limit_writes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpe_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_access_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
