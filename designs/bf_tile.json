{
  "top": "bf_tile",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_tile_delay.sv",
    "rtl/bf_tile_quarter_wave.sv",
    "rtl/bf_tile_rotator.sv",
    "rtl/bf_tile_subarray.sv",
    "rtl/bf_tile.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bf_tb",
    "files": [
      "rtl/bf_pkg.sv",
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
      "rtl/bf_top.sv",
      "tb/bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "flow": {
    "config": "flow/bf_tile/config.mk",
    "sdc": [
      "flow/bf_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sum",
    "claimed": 2.0
  }
}
