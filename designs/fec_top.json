{
  "top": "fec_top",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_fall.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_fall.sv",
    "rtl/gray_event_counter.sv",
    "rtl/gf_divider.sv",
    "rtl/lane_rx_precode.sv",
    "rtl/lane_rx_erasure.sv",
    "rtl/lane_cdc_fifo.sv",
    "rtl/lane_sequencer.sv",
    "rtl/lane_syndrome.sv",
    "rtl/lane_erasure.sv",
    "rtl/lane_solver.sv",
    "rtl/lane_errata.sv",
    "rtl/lane_chien_forney.sv",
    "rtl/lane_ring_node.sv",
    "rtl/fec_lane.sv",
    "rtl/fakeregfile_128x64.sv",
    "rtl/sram_2clk_128x64.sv",
    "rtl/top_lane_buffer.sv",
    "rtl/top_clock_trunk.sv",
    "rtl/top_ring_node.sv",
    "rtl/top_reset.sv",
    "rtl/fec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_rx0",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "clk_rx1",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "clk_rx2",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "clk_rx3",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "tb/fec_tb_pkg.sv",
      "tb/fec_tb_lane.sv",
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_ring",
      "+test=low_power",
      "+test=erase_limit",
      "+test=burst_offset",
      "+test=handoff",
      "+test=uncorrectable",
      "+test=ring",
      "+test=early_marker"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": [
    "fakeregfile_128x64",
    "fec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_top/config.mk",
    "sdc": [
      "constraints/fec_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Song, Kong and Lim, Design of a Variable Shortened and Punctured RS Decoder"
    ]
  }
}