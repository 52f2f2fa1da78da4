{
  "top": "scd",
  "files": [
    "build/r31/src/rtl/best_candidate.sv",
    "build/r31/src/rtl/cfg_regs.sv",
    "build/r31/src/rtl/classifier.sv",
    "build/r31/src/rtl/clock_gate.sv",
    "build/r31/src/rtl/downscaler.sv",
    "build/r31/src/rtl/frame_ctrl.sv",
    "build/r31/src/rtl/gop_restructurer.sv",
    "build/r31/src/rtl/hist_engine.sv",
    "build/r31/src/rtl/pix_in.sv",
    "build/r31/src/rtl/regfile_128x64.sv",
    "build/r31/src/rtl/sad_tree.sv",
    "build/r31/src/rtl/scd.sv",
    "build/r31/src/rtl/search_engine.sv",
    "build/r31/src/rtl/sram_128x64.sv",
    "build/r31/src/rtl/sram_256x256.sv",
    "build/r31/src/rtl/sram_256x64.sv",
    "build/r31/src/rtl/weight_unit.sv",
    "build/r31/src/rtl/window_loader.sv",
    "build/r31/src/rtl/window_strips.sv"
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
      "build/r31/src/tb/scd_scene.sv",
      "build/r31/src/tb/scd_model.sv",
      "build/r31/src/tb/scd_suite.sv",
      "build/r31/src/tb/scd_bus.sv",
      "build/r31/src/tb/scd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=splice_phase",
      "+test=flash +cases=splice_gop,strobe_key,stream_edge_full",
      "+test=gop +cases=splice_order,strobe_intra,full_flagged_join",
      "+test=scales +cases=splice_cfg_reset,stream_end_full_flagged",
      "+test=ready +cases=splice_strobe,splice_write_start,strobe_late",
      "+test=malformed +cases=splice_flagged,splice_reset_open,stream_end_open,stream_end_wrap",
      "+test=overrun +cases=splice_back_to_back,splice_cancel_reset,stream_end_full_open",
      "+test=bins +cases=splice_wrap,stream_edge_hold",
      "+test=registers +cases=splice_power_up,stream_end,stream_end_drained",
      "+test=resets +cases=splice_core_reset,splice_reset_start,stream_end_full_held",
      "+test=settings +cases=splice_write_window,stream_edge_end",
      "+test=full +cases=splice_full,stream_end_full,full_discard_join"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/r31/src/tb/scd_model.sv",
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
