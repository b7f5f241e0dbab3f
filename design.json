{
  "top": "tern_dss",
  "files": [
    "rtl/active_onu_finder.sv",
    "rtl/ahb_regs.sv",
    "rtl/burst_parser.sv",
    "rtl/burst_unit.sv",
    "rtl/cell_list.sv",
    "rtl/clock_gate.sv",
    "rtl/config_crossing.sv",
    "rtl/crc24_word.sv",
    "rtl/descrambler.sv",
    "rtl/egress_skid_buffer.sv",
    "rtl/event_counter.sv",
    "rtl/express_tracker.sv",
    "rtl/fragment_aligner.sv",
    "rtl/fragment_engine.sv",
    "rtl/gray_to_binary.sv",
    "rtl/lane_deskew.sv",
    "rtl/lane_rx.sv",
    "rtl/metaframe_sync.sv",
    "rtl/packet_buffer.sv",
    "rtl/port_scheduler.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_32x46.sv",
    "rtl/sync_bit.sv",
    "rtl/tern_dss.sv",
    "rtl/toggle_handshake.sv",
    "rtl/upbus_pipe.sv",
    "rtl/word_lock.sv",
    "rtl/xgem_hec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.07167,
      "target_ns": 1.07167
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 2.5984,
      "target_ns": 2.5984
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 2.5984,
      "target_ns": 2.5984
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 2.5984,
      "target_ns": 2.5984
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 2.5984,
      "target_ns": 2.5984
    },
    {
      "port": "hclk",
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
      "port": "lane_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tern_dss_tb",
    "files": [
      "tb/tern_dss_bench_pkg.sv",
      "tb/interlaken_lane_source.sv",
      "tb/xgem_egress_monitor.sv",
      "tb/ahb_master.sv",
      "tb/tern_dss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=ready_toggle",
      "+test=long_express",
      "+test=errors",
      "+test=buffer_full",
      "+test=lane_lost",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_ahb",
      "+test=reset_all",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tern_dss_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tern_dss_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_express_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}