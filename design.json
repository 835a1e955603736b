{
  "top": "trc_chip",
  "files": [
    "rtl/trc_chip.sv",
    "rtl/trc_capture.sv",
    "rtl/trc_capture_reset_sync.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_clock_mux.sv",
    "rtl/trc_core.sv",
    "rtl/trc_deskew.sv",
    "rtl/trc_dispatch.sv",
    "rtl/trc_lane.sv",
    "rtl/trc_mbist.sv",
    "rtl/trc_mbist_collar.sv",
    "rtl/trc_output.sv",
    "rtl/trc_profile_bank.sv",
    "rtl/trc_registers.sv",
    "rtl/trc_release_fifo.sv",
    "rtl/trc_reset_sync.sv",
    "rtl/trc_revision.sv",
    "rtl/trc_sample_fifo.sv",
    "rtl/trc_spi_slave.sv",
    "rtl/trc_sram_profile.sv",
    "rtl/trc_sram_state.sv",
    "rtl/trc_state_bank.sv",
    "rtl/trc_sync.sv",
    "rtl/trc_tach_model.sv",
    "rtl/trc_turnaround.sv",
    "rtl/trc_velocity_loop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trc_tb",
    "files": [
      "tb/trc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=slow",
      "+test=saturate",
      "+test=turnaround",
      "+test=backlog",
      "+test=virus",
      "+test=reseed",
      "+test=spi",
      "+test=bist",
      "+test=resets",
      "+test=testmode",
      "+test=slip"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retimed_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
