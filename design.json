{
  "top": "boarfish",
  "files": [
    "rtl/boarfish.v",
    "rtl/capture_control.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_switch.v",
    "rtl/controller.v",
    "rtl/deframer.v",
    "rtl/drive_limiter.v",
    "rtl/elastic_buffer.v",
    "rtl/horizon_bank.v",
    "rtl/mac_array.v",
    "rtl/mac_lane.v",
    "rtl/operand_spine.v",
    "rtl/reference_conditioner.v",
    "rtl/register_file.v",
    "rtl/reset_control.v",
    "rtl/reset_synchronizer.v",
    "rtl/ring_bridge.v",
    "rtl/ring_node.v",
    "rtl/sram_capture.v",
    "rtl/sram_coefficient.v",
    "rtl/sram_horizon.v",
    "rtl/synchronizer.v",
    "rtl/table_index.v",
    "rtl/transmit_framer.v",
    "rtl/update_engine.v",
    "rtl/update_sequencer.v"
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
      "tb/boarfish_tb.sv"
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
      "+test=resets_midtraffic",
      "+test=resets_minimum",
      "+test=ring_traffic",
      "+test=limits",
      "+test=switch",
      "+test=powerup",
      "+test=deframer_reset",
      "+test=table_index"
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
      "constraints/func_a.sdc"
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