{
  "top": "mkv_top",
  "files": [
    "rtl/mkv_pkg.sv",
    "rtl/mkv_sync.sv",
    "rtl/mkv_clock_gate.sv",
    "rtl/mkv_sram_64x256.sv",
    "rtl/mkv_rf_64x64.sv",
    "rtl/mkv_sram_256x256.sv",
    "rtl/mkv_cross_config.sv",
    "rtl/mkv_cross_reset.sv",
    "rtl/mkv_lane_bounds.sv",
    "rtl/mkv_lane_compare.sv",
    "rtl/mkv_lane_input.sv",
    "rtl/mkv_lane_replay.sv",
    "rtl/mkv_lane_result.sv",
    "rtl/mkv_lane_slots.sv",
    "rtl/mkv_lane_tags.sv",
    "rtl/mkv_reset_ctrl.sv",
    "rtl/mkv_ring_lane_node.sv",
    "rtl/mkv_ring_status.sv",
    "rtl/mkv_ring_top_node.sv",
    "rtl/mkv_lane.sv",
    "rtl/mkv_top_bank.sv",
    "rtl/mkv_top_crossbar.sv",
    "rtl/mkv_top_lane_queue.sv",
    "rtl/mkv_top_merge.sv",
    "rtl/mkv_top_refill_queue.sv",
    "rtl/mkv_top_request.sv",
    "rtl/mkv_top_result_buffer.sv",
    "rtl/mkv_top_update.sv",
    "rtl/mkv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mkv_tb",
    "files": [
      "model/mkv_ref_pkg.sv",
      "tb/mkv_tb_env_pkg.sv",
      "tb/mkv_tb_scoreboard_pkg.sv",
      "tb/mkv_tb_stim_pkg.sv",
      "tb/mkv_tb_runs_traffic_pkg.sv",
      "tb/mkv_tb_runs_cases_pkg.sv",
      "tb/mkv_tb_runs_checks_pkg.sv",
      "tb/mkv_tb_runs_control_pkg.sv",
      "tb/mkv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=races",
      "+test=full",
      "+test=one_lane",
      "+test=backpressure",
      "+test=failures",
      "+test=unwritten",
      "+test=ring",
      "+test=resets",
      "+test=starvation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mkv_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "mkv_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/mkv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_throughput_gchecks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
