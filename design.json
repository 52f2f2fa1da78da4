{
  "top": "scd",
  "files": [
    "rtl/best_candidate.sv",
    "rtl/cfg_regs.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/downscaler.sv",
    "rtl/frame_ctrl.sv",
    "rtl/gop_restructurer.sv",
    "rtl/hist_engine.sv",
    "rtl/pix_in.sv",
    "rtl/regfile_128x64.sv",
    "rtl/sad_tree.sv",
    "rtl/scd.sv",
    "rtl/search_engine.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/weight_unit.sv",
    "rtl/window_loader.sv",
    "rtl/window_strips.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.6834,
      "target_ns": 1.6834
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scd_tb",
    "files": [
      "tb/scd_scene.sv",
      "tb/scd_model.sv",
      "tb/scd_suite.sv",
      "tb/scd_bus.sv",
      "tb/scd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flash",
      "+test=gop",
      "+test=scales",
      "+test=ready",
      "+test=malformed",
      "+test=overrun",
      "+test=bins",
      "+test=registers",
      "+test=resets",
      "+test=settings",
      "+test=full"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/scd_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/scd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_analysis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
