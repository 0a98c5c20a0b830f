{
  "top": "scar",
  "files": [
    "rtl/scar.v",
    "rtl/scar_apb_bridge.v",
    "rtl/scar_bist_control.v",
    "rtl/scar_bist_unit.v",
    "rtl/scar_clock_gate.v",
    "rtl/scar_coef_store.v",
    "rtl/scar_control.v",
    "rtl/scar_fp_add.v",
    "rtl/scar_fp_convert.v",
    "rtl/scar_fp_multiply.v",
    "rtl/scar_fp_reciprocal.v",
    "rtl/scar_fp_to_q312.v",
    "rtl/scar_frame_buffer.v",
    "rtl/scar_gather.v",
    "rtl/scar_gram_lane.v",
    "rtl/scar_refit.v",
    "rtl/scar_regs.v",
    "rtl/scar_reset_sync.v",
    "rtl/scar_resets.v",
    "rtl/scar_revision.v",
    "rtl/scar_solver_context.v",
    "rtl/scar_solver_lane.v",
    "rtl/scar_sram_512x64.v",
    "rtl/scar_stream_in.v",
    "rtl/scar_subtract.v",
    "rtl/scar_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scar_tb",
    "files": [
      "tb/scar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=gap +seed=3",
      "+test=short_gap +seed=4 +then=bist_stall",
      "+test=fault +seed=5 +then=bist_stall_waited",
      "+test=overrun +seed=6 +then=cut_frames",
      "+test=enable +seed=7 +then=ridge_write",
      "+test=resets +seed=8 +then=bist_resets",
      "+test=regs +seed=9 +then=bist_rules",
      "+test=framing +seed=10 +then=bist_test_mode",
      "+test=pulse_limit +seed=11",
      "+test=bypass +seed=12 +then=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
