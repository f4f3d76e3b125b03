{
  "top": "lucuma_hhd",
  "files": [
    "build/levels4/src/rtl/hhd_pkg.sv",
    "build/levels4/src/rtl/hhd_cfg_port.sv",
    "build/levels4/src/rtl/hhd_clock_gate.sv",
    "build/levels4/src/rtl/hhd_counter_ram.sv",
    "build/levels4/src/rtl/hhd_delay.sv",
    "build/levels4/src/rtl/hhd_estimator.sv",
    "build/levels4/src/rtl/hhd_export.sv",
    "build/levels4/src/rtl/hhd_hash.sv",
    "build/levels4/src/rtl/hhd_ingress.sv",
    "build/levels4/src/rtl/hhd_key_ram.sv",
    "build/levels4/src/rtl/hhd_keystore.sv",
    "build/levels4/src/rtl/hhd_memory_clock_gate.sv",
    "build/levels4/src/rtl/hhd_regs.sv",
    "build/levels4/src/rtl/hhd_reset_sync.sv",
    "build/levels4/src/rtl/hhd_row.sv",
    "build/levels4/src/rtl/hhd_sync.sv",
    "build/levels4/src/rtl/hhd_tracker.sv",
    "build/levels4/src/rtl/hhd_write_queue.sv",
    "build/levels4/src/rtl/lucuma_hhd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.735,
      "target_ns": 0.735
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "HHD_LEVELS": 4
  },
  "bench": {
    "top": "lucuma_hhd_tb",
    "files": [
      "build/levels4/src/model/hhd_model_pkg.sv",
      "build/levels4/src/tb/lucuma_hhd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_column",
      "+test=same_key",
      "+test=epoch_edge",
      "+test=lost_keys",
      "+test=stalls",
      "+test=reseed",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=overrun",
      "+test=random +seed=1 +seeds=2",
      "+test=clear +then=reset_values"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hhd_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
