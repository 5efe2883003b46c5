{
  "top": "boarfish",
  "files": [
    "build/repair/src/rtl/boarfish.v",
    "build/repair/src/rtl/capture_control.v",
    "build/repair/src/rtl/clock_gate.v",
    "build/repair/src/rtl/clock_mux.v",
    "build/repair/src/rtl/clock_switch.v",
    "build/repair/src/rtl/controller.v",
    "build/repair/src/rtl/deframer.v",
    "build/repair/src/rtl/drive_limiter.v",
    "build/repair/src/rtl/elastic_buffer.v",
    "build/repair/src/rtl/horizon_bank.v",
    "build/repair/src/rtl/mac_array.v",
    "build/repair/src/rtl/mac_lane.v",
    "build/repair/src/rtl/operand_spine.v",
    "build/repair/src/rtl/reference_conditioner.v",
    "build/repair/src/rtl/register_file.v",
    "build/repair/src/rtl/reset_control.v",
    "build/repair/src/rtl/reset_synchronizer.v",
    "build/repair/src/rtl/ring_bridge.v",
    "build/repair/src/rtl/ring_node.v",
    "build/repair/src/rtl/sram_capture.v",
    "build/repair/src/rtl/sram_coefficient.v",
    "build/repair/src/rtl/sram_horizon.v",
    "build/repair/src/rtl/synchronizer.v",
    "build/repair/src/rtl/table_index.v",
    "build/repair/src/rtl/transmit_framer.v",
    "build/repair/src/rtl/update_engine.v",
    "build/repair/src/rtl/update_sequencer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_a",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ref_b",
      "period_ns": 8.518,
      "target_ns": 8.518
    },
    {
      "port": "rx_clk",
      "period_ns": 15.385,
      "target_ns": 15.385
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "boarfish_tb",
    "files": [
      "build/repair/src/tb/boarfish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=mismatch",
      "+test=frame_errors",
      "+test=resets_midtraffic+soft_reset_timing",
      "+test=resets_minimum",
      "+test=ring_traffic",
      "+test=limits",
      "+test=switch",
      "+test=powerup+ring_reset_frame",
      "+test=deframer_reset+soft_reset_long",
      "+test=table_index+table_steps_close"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/boarfish_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/repair/src/constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
