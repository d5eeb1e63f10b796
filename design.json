{
  "top": "phenakite",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_unit.sv",
    "rtl/conn_memory.sv",
    "rtl/elastic_fifo.sv",
    "rtl/frame_aligner.sv",
    "rtl/frame_store.sv",
    "rtl/lane_handoff.sv",
    "rtl/map_port.sv",
    "rtl/mbist_agent.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/output_timer.sv",
    "rtl/phase_picker.sv",
    "rtl/reset_tree.sv",
    "rtl/revision_bit.sv",
    "rtl/rx_lane.sv",
    "rtl/scan_out_mux.sv",
    "rtl/serializer.sv",
    "rtl/slot_reader.sv",
    "rtl/status_unit.sv",
    "rtl/synchronizer.sv",
    "rtl/test_control.sv",
    "rtl/write_collector.sv",
    "rtl/write_merge.sv",
    "rtl/phenakite_core.sv",
    "rtl/phenakite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "test_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "phenakite_tb",
    "files": [
      "tb/phenakite_tb_pkg.sv",
      "tb/phenakite_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=crossbar",
      "+test=update",
      "+test=bist",
      "+test=lookalike",
      "+test=ppm",
      "+test=status",
      "+test=reset",
      "+test=lanes",
      "+test=config",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/phenakite_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
