{
  "top": "lucuma_hhd",
  "files": [
    "rtl/hhd_pkg.sv",
    "rtl/hhd_cfg_port.sv",
    "rtl/hhd_clock_gate.sv",
    "rtl/hhd_counter_ram.sv",
    "rtl/hhd_delay.sv",
    "rtl/hhd_estimator.sv",
    "rtl/hhd_export.sv",
    "rtl/hhd_hash.sv",
    "rtl/hhd_ingress.sv",
    "rtl/hhd_key_ram.sv",
    "rtl/hhd_keystore.sv",
    "rtl/hhd_regs.sv",
    "rtl/hhd_reset_sync.sv",
    "rtl/hhd_row.sv",
    "rtl/hhd_sync.sv",
    "rtl/hhd_tracker.sv",
    "rtl/hhd_write_queue.sv",
    "rtl/lucuma_hhd.sv"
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
    "HHD_LEVELS": 8
  },
  "bench": {
    "top": "lucuma_hhd_tb",
    "files": [
      "model/hhd_model_pkg.sv",
      "tb/lucuma_hhd_tb.sv"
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
      "+test=random +seed=1",
      "+test=random +seed=2"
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
