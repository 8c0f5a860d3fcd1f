{
  "top": "prach_top",
  "files": [
    "rtl/part/prach_part_pkg.sv",
    "rtl/common/prach_clock_gate.sv",
    "rtl/common/prach_march.sv",
    "rtl/common/prach_reset_sync.sv",
    "rtl/common/prach_sram_1p_256x48.sv",
    "rtl/common/prach_sram_1p_256x64.sv",
    "rtl/common/prach_sram_1p_64x64.sv",
    "rtl/common/prach_sram_2p_256x32.sv",
    "rtl/common/prach_sync.sv",
    "rtl/part/prach_cand_queue.sv",
    "rtl/part/prach_corr_control.sv",
    "rtl/part/prach_correlator.sv",
    "rtl/part/prach_derotator.sv",
    "rtl/part/prach_lane.sv",
    "rtl/part/prach_lane_array.sv",
    "rtl/part/prach_muldiv.sv",
    "rtl/part/prach_occasion_seq.sv",
    "rtl/part/prach_param_bank.sv",
    "rtl/part/prach_part.sv",
    "rtl/part/prach_part_ingress.sv",
    "rtl/part/prach_part_mbist.sv",
    "rtl/part/prach_peak_search.sv",
    "rtl/part/prach_power.sv",
    "rtl/part/prach_profile.sv",
    "rtl/part/prach_ref_init.sv",
    "rtl/part/prach_search_control.sv",
    "rtl/part/prach_sine_rom.sv",
    "rtl/part/prach_symbol_reader.sv",
    "rtl/part/prach_symbol_writer.sv",
    "rtl/part/prach_zc_rom.sv",
    "rtl/top/prach_ahb_slave.sv",
    "rtl/top/prach_beam_table.sv",
    "rtl/top/prach_cand_store.sv",
    "rtl/top/prach_core_regs.sv",
    "rtl/top/prach_detect.sv",
    "rtl/top/prach_host_crossing.sv",
    "rtl/top/prach_ijtag.sv",
    "rtl/top/prach_ingress.sv",
    "rtl/top/prach_report_queue.sv",
    "rtl/top/prach_resolver.sv",
    "rtl/top/prach_schedule.sv",
    "rtl/top/prach_tap.sv",
    "rtl/top/prach_test.sv",
    "rtl/top/prach_top.sv",
    "rtl/top/prach_top_mbist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=reps12",
      "+test=params",
      "+test=flags",
      "+test=overflow",
      "+test=bursty",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_tap",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": [
    "prach_part",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/prach_top.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
