{
  "top": "sqrd_tile",
  "files": [
    "rtl/common/sqrd_clock_gate.v",
    "rtl/tile/sqrd_cordic.v",
    "rtl/tile/sqrd_cmac.v",
    "rtl/tile/sqrd_store.v",
    "rtl/tile/sqrd_minsel.v",
    "rtl/tile/sqrd_feed.v",
    "rtl/tile/sqrd_result.v",
    "rtl/tile/sqrd_sequencer_table.v",
    "rtl/tile/sqrd_sequencer.v",
    "rtl/tile/sqrd_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sqrd_tile_tb",
    "files": [
      "tb/sqrd_tile_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=directed",
      "+test=extra",
      "+test=random",
      "+test=backtoback",
      "+test=irregular",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sqrd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.tcl",
    "sdc": [
      "constraints/sqrd_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}