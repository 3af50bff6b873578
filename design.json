{
  "top": "syenite_brx",
  "files": [
    "rtl/brx_canceller.sv",
    "rtl/brx_cluster.sv",
    "rtl/brx_config.sv",
    "rtl/brx_doppler.sv",
    "rtl/brx_fft.sv",
    "rtl/brx_hitmap.sv",
    "rtl/brx_icg.sv",
    "rtl/brx_lane.sv",
    "rtl/brx_out_fifo.sv",
    "rtl/brx_report.sv",
    "rtl/brx_rst_sync.sv",
    "rtl/brx_sine_quarter.sv",
    "rtl/brx_sram_1p_256x64.sv",
    "rtl/brx_sram_1p_512x16.sv",
    "rtl/brx_sram_1p_512x32.sv",
    "rtl/brx_sram_2p_512x16.sv",
    "rtl/brx_stream_in.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_time.sv",
    "rtl/brx_twiddle_rom.sv",
    "rtl/syenite_brx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "syenite_brx_tb",
    "files": [
      "tb/syenite_brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate400",
      "+test=bins",
      "+test=hitmap",
      "+test=strong",
      "+test=slots_full",
      "+test=short_fit",
      "+test=long_message",
      "+test=time_sync",
      "+test=core_reset",
      "+test=link_reset",
      "+test=release"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/brx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/syenite_brx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
