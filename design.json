{
  "top": "gftt",
  "files": [
    "rtl/accept_disc.sv",
    "rtl/accept_lists.sv",
    "rtl/accept_output.sv",
    "rtl/accept_unit.sv",
    "rtl/cell_heap.sv",
    "rtl/clock_gate.sv",
    "rtl/config_cdc.sv",
    "rtl/config_cdc_core.sv",
    "rtl/config_cdc_ring.sv",
    "rtl/config_regs.sv",
    "rtl/gftt.sv",
    "rtl/isqrt.sv",
    "rtl/line_buffer.sv",
    "rtl/pixel_input.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/score_unit.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/suppress_unit.sv",
    "rtl/synchronizer.sv",
    "rtl/tensor_carry_save.sv",
    "rtl/tensor_carry_save_level.sv",
    "rtl/tensor_split_adder.sv",
    "rtl/tensor_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gftt_tb",
    "files": [
      "build/src/tb/gftt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=big_frames",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config",
      "+test=backpressure",
      "+test=errors",
      "+test=heap_edges",
      "+test=contrast",
      "+test=tracked",
      "+test=margin",
      "+test=margin_workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gftt_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/macros/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram7_2048x39",
      "model": "tb/macros/fakeram7_2048x39.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/macros/fakeram7_256x32.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "flow/sdc/gftt_func.sdc",
      "flow/sdc/gftt_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
