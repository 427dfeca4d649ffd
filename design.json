{
  "top": "mmr_frontend",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_clear.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/rx_input.sv",
    "rtl/rx_lane_align.sv",
    "rtl/rx_crc.sv",
    "rtl/rx_frag_seq.sv",
    "rtl/rx_header_parse.sv",
    "rtl/rx_write_ctrl.sv",
    "rtl/rx_events.sv",
    "rtl/desc_fifo.sv",
    "rtl/rx_port.sv",
    "rtl/core_reader.sv",
    "rtl/core_out_arb.sv",
    "rtl/core_regs.sv",
    "rtl/axi_slave.sv",
    "rtl/mmr_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 12.79872,
      "target_ns": 12.79872
    },
    {
      "port": "rx_clk1",
      "period_ns": 12.79872,
      "target_ns": 12.79872
    },
    {
      "port": "rx_clk2",
      "period_ns": 12.79872,
      "target_ns": 12.79872
    },
    {
      "port": "rx_clk3",
      "period_ns": 12.79872,
      "target_ns": 12.79872
    },
    {
      "port": "axi_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mmr_frontend_tb",
    "files": [
      "tb/mmr_frontend_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=latency",
      "+case=stop",
      "+case=stop_cases",
      "+case=resets",
      "+case=conformance",
      "+case=backpressure",
      "+case=errors",
      "+case=cut_chain",
      "+case=boundaries"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mmr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mmr_frontend.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MAC Merge Frame Preemption Conformance Test Plan, groups 1 and 2"
    ]
  }
}
