{
  "top": "sqrd_top",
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
    "rtl/tile/sqrd_tile.v",
    "rtl/common/sqrd_sync2.v",
    "rtl/common/sqrd_reset_sync.v",
    "rtl/common/sqrd_sram_128x64.v",
    "rtl/top/sqrd_dispatcher.v",
    "rtl/top/sqrd_feed_stage.v",
    "rtl/top/sqrd_result_stage.v",
    "rtl/top/sqrd_collector.v",
    "rtl/top/sqrd_store_writer.v",
    "rtl/top/sqrd_result_store.v",
    "rtl/top/sqrd_detector_port.v",
    "rtl/top/sqrd_register_file.v",
    "rtl/top/sqrd_handshake.v",
    "rtl/top/sqrd_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sqrd_top_tb",
    "files": [
      "tb/sqrd_top_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 28,
    "plusargs": [
      "+test=workload",
      "+test=release",
      "+test=carriers",
      "+test=resets +verilator+rand+reset+2",
      "+test=handshake +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sqrd_model.py",
  "macros": [
    "fakeram7_128x64",
    "sqrd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/sqrd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}