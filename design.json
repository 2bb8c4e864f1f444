{
  "top": "image_verifier",
  "files": [
    "rtl/image_verifier_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_control.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/register_ring.sv",
    "rtl/mbist_controller.sv",
    "rtl/line_sequencer.sv",
    "rtl/display_port.sv",
    "rtl/edge_store.sv",
    "rtl/deposit_walk.sv",
    "rtl/edge_stepper.sv",
    "rtl/accumulation_buffer.sv",
    "rtl/coverage_sweep.sv",
    "rtl/rendering_region.sv",
    "rtl/alignment_buffer.sv",
    "rtl/blur.sv",
    "rtl/comparator.sv",
    "rtl/defect_fifo.sv",
    "rtl/image_region.sv",
    "rtl/sad_lane.sv",
    "rtl/sad_array.sv",
    "rtl/tracker_decimator.sv",
    "rtl/tracker_row_writer.sv",
    "rtl/tracker_sequencer.sv",
    "rtl/tracker_window.sv",
    "rtl/tracker_texture.sv",
    "rtl/tracker_reduction.sv",
    "rtl/tracker_divider.sv",
    "rtl/tracker_fit.sv",
    "rtl/tracker.sv",
    "rtl/image_verifier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "image_verifier_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/image_verifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=overrun",
      "+test=slopes",
      "+test=validity",
      "+test=dense_bank",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=mbist",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/image_verifier_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
