{
  "top": "mlsd",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/sram_2p.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/axis_in.sv",
    "rtl/sample_buffer.sv",
    "rtl/scheduler.sv",
    "rtl/interpolator.sv",
    "rtl/tracker_bank.sv",
    "rtl/branch_metrics.sv",
    "rtl/acs.sv",
    "rtl/survivor.sv",
    "rtl/context.sv",
    "rtl/axis_out.sv",
    "rtl/mlsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_adc",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_pkt",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlsd_tb",
    "files": [
      "tb/mlsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=cfg0",
      "+test=reset_adc",
      "+test=release",
      "+test=reset_core",
      "+test=reset_pkt",
      "+test=reset_min",
      "+test=fifo_reset",
      "+test=close_beat",
      "+test=stalls",
      "+test=restarts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlsd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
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
