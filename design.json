{
  "top": "lancelet",
  "files": [
    "rtl/lancelet_sync.sv",
    "rtl/lancelet_reset_sync.sv",
    "rtl/lancelet_toggle_sync.sv",
    "rtl/lancelet_async_fifo.sv",
    "rtl/lancelet_link.sv",
    "rtl/lancelet_ring.sv",
    "rtl/lancelet_clock_gate.sv",
    "rtl/lancelet_sram_256x32.sv",
    "rtl/lancelet_sram_256x64.sv",
    "rtl/lancelet_csa_tree.sv",
    "rtl/lancelet_phase_gen.sv",
    "rtl/lancelet_sine_lookup.sv",
    "rtl/lancelet_arm_scale.sv",
    "rtl/lancelet_arcsine.sv",
    "rtl/lancelet_lane.sv",
    "rtl/lancelet_bias.sv",
    "rtl/lancelet_trace.sv",
    "rtl/lancelet_mon_regs.sv",
    "rtl/lancelet_core_regs.sv",
    "rtl/lancelet_sequencer.sv",
    "rtl/lancelet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.677966,
      "target_ns": 0.677966
    },
    {
      "port": "clk_mon",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mon_n",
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
    "top": "lancelet_tb",
    "files": [
      "tb/lancelet_tb_pkg.sv",
      "tb/lancelet_tb_ring.sv",
      "tb/lancelet_tb_dac.sv",
      "tb/lancelet_tb_monitor.sv",
      "tb/lancelet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_mon",
      "+test=reset_ring",
      "+test=table",
      "+test=bias",
      "+test=retrigger",
      "+test=split",
      "+test=trace",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/run.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "sample_rate_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Study of High-Speed Direct Digital Frequency Synthesizer Solutions in CMOS Technology"
    ]
  }
}