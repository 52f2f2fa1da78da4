{
  "top": "scd_l128",
  "files": [
    "build/l128/src/rtl/best_candidate.sv",
    "build/l128/src/rtl/cfg_regs.sv",
    "build/l128/src/rtl/classifier.sv",
    "build/l128/src/rtl/clock_gate.sv",
    "build/l128/src/rtl/downscaler.sv",
    "build/l128/src/rtl/frame_ctrl.sv",
    "build/l128/src/rtl/gop_restructurer.sv",
    "build/l128/src/rtl/hist_engine.sv",
    "build/l128/src/rtl/pix_in.sv",
    "build/l128/src/rtl/regfile_128x64.sv",
    "build/l128/src/rtl/sad_tree.sv",
    "build/l128/src/rtl/scd.sv",
    "build/l128/src/rtl/scd_l128.sv",
    "build/l128/src/rtl/search_engine.sv",
    "build/l128/src/rtl/sram_128x64.sv",
    "build/l128/src/rtl/sram_256x256.sv",
    "build/l128/src/rtl/sram_256x64.sv",
    "build/l128/src/rtl/weight_unit.sv",
    "build/l128/src/rtl/window_loader.sv",
    "build/l128/src/rtl/window_strips.sv"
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
      "build/l128/src/tb/scd_scene.sv",
      "build/l128/src/tb/scd_model.sv",
      "build/l128/src/tb/scd_suite.sv",
      "build/l128/src/tb/scd_bus.sv",
      "build/l128/src/tb/scd_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SCD_L128"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=splice_phase",
      "+test=flash +cases=splice_gop,lanes_fade_pan",
      "+test=gop +cases=splice_order,lanes_pair_ties",
      "+test=scales +cases=splice_cfg_reset,lanes_narrow_column",
      "+test=ready +cases=splice_strobe,splice_write_start",
      "+test=malformed +cases=splice_flagged,splice_reset_open",
      "+test=overrun +cases=splice_back_to_back,splice_cancel_reset,lanes_dx1_lower",
      "+test=bins +cases=splice_wrap,lanes_reach",
      "+test=registers +cases=splice_power_up,lanes_fast_pan",
      "+test=resets +cases=splice_core_reset,splice_reset_start",
      "+test=settings +cases=splice_write_window",
      "+test=full +cases=splice_full,lanes_store_group"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/l128/src/tb/scd_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l128.mk",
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
