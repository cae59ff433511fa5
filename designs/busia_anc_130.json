{
  "top": "busia_anc",
  "files": [
    "rtl/anc_pkg.sv",
    "rtl/anc_sync.sv",
    "rtl/anc_reset_sync.sv",
    "rtl/anc_clock_gate.sv",
    "rtl/anc_clock_mux.sv",
    "rtl/anc_enable_reg.sv",
    "rtl/anc_clock_reset.sv",
    "rtl/anc_sample_rx.sv",
    "rtl/anc_sample_tx.sv",
    "rtl/anc_in_fifo.sv",
    "rtl/anc_out_fifo.sv",
    "rtl/anc_sample_port.sv",
    "rtl/anc_ring_port.sv",
    "rtl/anc_registers.sv",
    "rtl/anc_probe_channel.sv",
    "rtl/anc_probe_stats.sv",
    "rtl/anc_probe.sv",
    "rtl/anc_bist.sv",
    "rtl/anc_sram_512x64.sv",
    "rtl/anc_sram_512x16.sv",
    "rtl/anc_sram_256x16.sv",
    "rtl/anc_lane.sv",
    "rtl/anc_operands.sv",
    "rtl/anc_lanes.sv",
    "rtl/anc_sequencer.sv",
    "rtl/busia_core.sv",
    "rtl/busia_anc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "smp_clk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "ring_clk",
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
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "busia_anc_tb",
    "files": [
      "tb/busia_anc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=workload",
      "+test=planted",
      "+test=saturate",
      "+test=identify",
      "+test=ring",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_ring",
      "+test=marks",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/busia_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/busia_anc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
