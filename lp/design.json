{
  "top": "scd",
  "files": [
    "build/lp/src/rtl/best_candidate.sv",
    "build/lp/src/rtl/cfg_regs.sv",
    "build/lp/src/rtl/classifier.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/downscaler.sv",
    "build/lp/src/rtl/frame_ctrl.sv",
    "build/lp/src/rtl/gop_restructurer.sv",
    "build/lp/src/rtl/hist_engine.sv",
    "build/lp/src/rtl/pix_in.sv",
    "build/lp/src/rtl/regfile_128x64.sv",
    "build/lp/src/rtl/sad_tree.sv",
    "build/lp/src/rtl/scd.sv",
    "build/lp/src/rtl/search_engine.sv",
    "build/lp/src/rtl/sram_128x64.sv",
    "build/lp/src/rtl/sram_256x256.sv",
    "build/lp/src/rtl/sram_256x64.sv",
    "build/lp/src/rtl/weight_unit.sv",
    "build/lp/src/rtl/window_loader.sv",
    "build/lp/src/rtl/window_strips.sv"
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
      "build/lp/src/tb/scd_scene.sv",
      "build/lp/src/tb/scd_model.sv",
      "build/lp/src/tb/scd_suite.sv",
      "build/lp/src/tb/scd_bus.sv",
      "build/lp/src/tb/scd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=splice_phase",
      "+test=flash +cases=splice_gop,strobe_key",
      "+test=gop +cases=splice_order,strobe_intra",
      "+test=scales +cases=splice_cfg_reset",
      "+test=ready +cases=splice_strobe,splice_write_start,strobe_late",
      "+test=malformed +cases=splice_flagged,splice_reset_open",
      "+test=overrun +cases=splice_back_to_back,splice_cancel_reset",
      "+test=bins +cases=splice_wrap",
      "+test=registers +cases=splice_power_up",
      "+test=resets +cases=splice_core_reset,splice_reset_start",
      "+test=settings +cases=splice_write_window",
      "+test=full +cases=splice_full"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lp/src/tb/scd_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp.mk",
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
