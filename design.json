{
  "top": "lobelia_vio",
  "files": [
    "rtl/lobelia_pkg.sv",
    "rtl/filter/filter_isa_pkg.sv",
    "rtl/clock/occ.sv",
    "rtl/clock/test_clock_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sync_bit.sv",
    "rtl/crossing/async_fifo.sv",
    "rtl/crossing/fifo_reset_control.sv",
    "rtl/crossing/reg_bridge.sv",
    "rtl/filter/cov_store.sv",
    "rtl/filter/filter_core.sv",
    "rtl/filter/filter_datapath.sv",
    "rtl/filter/filter_engine.sv",
    "rtl/filter/filter_memory.sv",
    "rtl/filter/filter_regs.sv",
    "rtl/filter/filter_sequencer.sv",
    "rtl/filter/filter_tables.sv",
    "rtl/filter/filter_ucode_rom.sv",
    "rtl/filter/fma_lane.sv",
    "rtl/filter/fp_from_int.sv",
    "rtl/filter/fp_recip.sv",
    "rtl/filter/fp_to_int.sv",
    "rtl/filter/imu_receiver.sv",
    "rtl/filter/pose_history.sv",
    "rtl/filter/pose_transmitter.sv",
    "rtl/filter/state_store.sv",
    "rtl/lobelia_vio.sv",
    "rtl/ring/ring_node.sv",
    "rtl/ring/ring_regs.sv",
    "rtl/vision/command_decode.sv",
    "rtl/vision/completion_queue.sv",
    "rtl/vision/matcher_lane.sv",
    "rtl/vision/patch_scheduler.sv",
    "rtl/vision/pixel_decode.sv",
    "rtl/vision/pixel_input.sv",
    "rtl/vision/sums_unit.sv",
    "rtl/vision/template_capture.sv",
    "rtl/vision/template_capture_moments.sv",
    "rtl/vision/template_capture_window.sv",
    "rtl/vision/template_store.sv",
    "rtl/vision/vision_core.sv",
    "rtl/vision/vision_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 0.986,
      "target_ns": 0.986
    },
    {
      "port": "fclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "prst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lobelia_vio_tb",
    "files": [
      "tb/reset_gate_monitor.sv",
      "tb/stream_hold_monitor.sv",
      "tb/lobelia_vio_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_pclk",
      "+test=reset_fclk",
      "+test=reset_rclk",
      "+test=late_prediction",
      "+test=dense_band",
      "+test=retire_queued",
      "+test=lane_overflow",
      "+test=stalls",
      "+test=ring",
      "+test=zero_a_capture",
      "+test=tracking"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/block_model.cpp",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lobelia_vio/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
