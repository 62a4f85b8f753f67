{
  "top": "fec_top",
  "files": [
    "build/eco/src/rtl/fec_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/sync_2ff_fall.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/reset_sync_fall.sv",
    "build/eco/src/rtl/gray_event_counter.sv",
    "build/eco/src/rtl/gf_divider.sv",
    "build/eco/src/rtl/lane_rx_precode.sv",
    "build/eco/src/rtl/lane_rx_erasure.sv",
    "build/eco/src/rtl/lane_cdc_fifo.sv",
    "build/eco/src/rtl/lane_sequencer.sv",
    "build/eco/src/rtl/lane_syndrome.sv",
    "build/eco/src/rtl/lane_erasure.sv",
    "build/eco/src/rtl/lane_solver.sv",
    "build/eco/src/rtl/lane_errata.sv",
    "build/eco/src/rtl/lane_chien_forney.sv",
    "build/eco/src/rtl/lane_ring_node.sv",
    "build/eco/src/rtl/fec_lane.sv",
    "build/eco/src/rtl/fakeregfile_128x64.sv",
    "build/eco/src/rtl/sram_2clk_128x64.sv",
    "build/eco/src/rtl/top_lane_buffer.sv",
    "build/eco/src/rtl/top_clock_trunk.sv",
    "build/eco/src/rtl/top_ring_node.sv",
    "build/eco/src/rtl/top_reset.sv",
    "build/eco/src/rtl/fec_top.sv"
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
      "build/eco/src/tb/fec_tb_pkg.sv",
      "build/eco/src/tb/fec_tb_lane.sv",
      "build/eco/src/tb/fec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core +clear_on_read=reset_reads",
      "+test=reset_rx +clear_on_read=resets",
      "+test=reset_ring",
      "+test=low_power",
      "+test=erase_limit +clear_on_read=toggle",
      "+test=burst_offset +clear_on_read=overflow",
      "+test=handoff +clear_on_read=sums",
      "+test=uncorrectable +clear_on_read=same_cycle",
      "+test=ring +clear_on_read=frames",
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