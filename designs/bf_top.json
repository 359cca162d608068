{
  "top": "bf_top",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_tile_delay.sv",
    "rtl/bf_tile_quarter_wave.sv",
    "rtl/bf_tile_rotator.sv",
    "rtl/bf_tile_subarray.sv",
    "rtl/bf_tile.sv",
    "rtl/bf_sync.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_reset_fanout.sv",
    "rtl/bf_valid_tree.sv",
    "rtl/bf_sequencer.sv",
    "rtl/bf_feeder.sv",
    "rtl/bf_feed_delay.sv",
    "rtl/bf_table_port.sv",
    "rtl/bf_regs.sv",
    "rtl/bf_collector.sv",
    "rtl/bf_sram_2p256x16.sv",
    "rtl/bf_sram_1p256x64.sv",
    "rtl/bf_top.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/bf_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "reg_clk",
      "period_ns": 14.2856,
      "target_ns": 14.2856
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_tb",
    "files": [
      "tb/bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drops +seed=7",
      "+test=linestart",
      "+test=acq",
      "+test=axi",
      "+test=rst_clk",
      "+test=rst_reg",
      "+test=rst_both +seed=3",
      "+test=saturate",
      "+test=carrier",
      "+test=testmode",
      "+test=period"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bf_tile"
  ],
  "flow": {
    "config": "flow/bf_top/config.mk",
    "sdc": [
      "flow/bf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sum",
    "claimed": 2.0
  }
}
