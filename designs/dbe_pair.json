{
  "top": "dbe_pair",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sine_table.sv",
    "rtl/sine_cosine.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/cic.sv",
    "rtl/rounding.sv",
    "rtl/ddc.sv",
    "rtl/delay_line.sv",
    "rtl/schedule_table.sv",
    "rtl/sequencer.sv",
    "rtl/mac_lane.sv",
    "rtl/detector.sv",
    "rtl/lane_array.sv",
    "rtl/ring_receiver.sv",
    "rtl/ring_if.sv",
    "rtl/configuration.sv",
    "rtl/integrator.sv",
    "rtl/calibrator.sv",
    "rtl/readout.sv",
    "rtl/dbe.sv",
    "rtl/dbe_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_in_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbe_pair_tb",
    "files": [
      "tb/dbe_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=hops",
      "+test=ring_reset",
      "+test=clk_reset",
      "+test=gaps",
      "+test=restart",
      "+test=resets",
      "+test=crossing",
      "+test=test_mode_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dbe_model.py",
  "macros": [
    "dbe",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbe_pair/config.mk",
    "sdc": [
      "constraints/dbe_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
