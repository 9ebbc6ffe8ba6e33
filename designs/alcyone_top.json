{
  "top": "alcyone_top",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_arith_pkg.sv",
    "rtl/qrd_bist_compare.sv",
    "rtl/qrd_dot2.sv",
    "rtl/qrd_mult.sv",
    "rtl/qrd_recip.sv",
    "rtl/qrd_boundary.sv",
    "rtl/qrd_delay.sv",
    "rtl/qrd_norm_sort.sv",
    "rtl/qrd_rsqrt.sv",
    "rtl/qrd_row_scale.sv",
    "rtl/qrd_channel_ctrl.sv",
    "rtl/qrd_data_ctrl.sv",
    "rtl/qrd_collar_mux.sv",
    "rtl/qrd_sram.sv",
    "rtl/qrd_factor_store.sv",
    "rtl/qrd_coef.sv",
    "rtl/qrd_lane.sv",
    "rtl/qrd_lane_array.sv",
    "rtl/qrd_out_queue.sv",
    "rtl/qrd_ring_node.sv",
    "rtl/qrd_scale_out.sv",
    "rtl/qrd_sync.sv",
    "rtl/alcyone_part.sv",
    "rtl/qrd_bist_ctrl.sv",
    "rtl/qrd_in_port.sv",
    "rtl/qrd_merge.sv",
    "rtl/qrd_reset_sync.sv",
    "rtl/qrd_reset_tree.sv",
    "rtl/qrd_ring_spine.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_root_gates.sv",
    "rtl/qrd_station.sv",
    "rtl/alcyone_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "alcyone_tb",
    "files": [
      "tb/models/qrd_fault_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/alcyone_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_channel",
      "+test=reset_data",
      "+test=ring_reset",
      "+test=data_after_channel",
      "+test=channel_after_data",
      "+test=extremes",
      "+test=bist",
      "+test=stream_rules",
      "+test=overlaps",
      "+test=pass_after_pass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qrd_arith.py",
  "macros": [
    "fakeram_256x128",
    "alcyone_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alcyone_top/config.mk",
    "sdc": [
      "constraints/alcyone_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
