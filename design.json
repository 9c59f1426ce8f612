{
  "top": "brx",
  "files": [
    "rtl/brx.v",
    "rtl/burst_detector.v",
    "rtl/capture_control.v",
    "rtl/channel_estimator.v",
    "rtl/clock_gate.v",
    "rtl/command_pipe.v",
    "rtl/cordic_vectoring.v",
    "rtl/correlator_lane.v",
    "rtl/crc_check.v",
    "rtl/decoded_output.v",
    "rtl/derotation_phase.v",
    "rtl/reset_sync.v",
    "rtl/sample_input.v",
    "rtl/sine_table.v",
    "rtl/siso_alpha_buffer.v",
    "rtl/siso_branch_buffer.v",
    "rtl/siso_decoder.v",
    "rtl/siso_llr_unit.v",
    "rtl/siso_state_metric.v",
    "rtl/soft_demapper.v",
    "rtl/sram_1024x16.v",
    "rtl/sram_1024x32.v",
    "rtl/turbo_control.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qpsk_max",
      "+test=apsk_max",
      "+test=early_stop",
      "+test=config",
      "+test=backpressure",
      "+test=empty_short",
      "+test=errors",
      "+test=reset",
      "+test=off_grid",
      "+test=drain_order",
      "+test=stale_feedback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brx/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/open.tcl",
    "sdc": [
      "constraints/brx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
