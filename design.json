{
  "top": "rsmp",
  "files": [
    "rtl/rsmp_pkg.sv",
    "rtl/rsmp_sync.sv",
    "rtl/rsmp_rst_sync.sv",
    "rtl/rsmp_clkgate.sv",
    "rtl/rsmp_event_cdc.sv",
    "rtl/rsmp_cfg_cdc.sv",
    "rtl/rsmp_clkctl.sv",
    "rtl/rsmp_afifo.sv",
    "rtl/rsmp_ingest.sv",
    "rtl/rsmp_regs.sv",
    "rtl/rsmp_restart.sv",
    "rtl/rsmp_sram.sv",
    "rtl/rsmp_history.sv",
    "rtl/rsmp_traj.sv",
    "rtl/rsmp_xbar.sv",
    "rtl/rsmp_farrow.sv",
    "rtl/rsmp_cordic.sv",
    "rtl/rsmp_rotator.sv",
    "rtl/rsmp_lane.sv",
    "rtl/rsmp_egress.sv",
    "rtl/rsmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ing_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cfg_clk",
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
      "port": "ing_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsmp_tb",
    "files": [
      "tb/rsmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=segments",
      "+test=warmup",
      "+test=maxdelay",
      "+test=late",
      "+test=stops",
      "+test=stops +seed=2",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=regs",
      "+test=restart",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsmp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rsmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
