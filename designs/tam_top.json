{
  "top": "tam_top",
  "files": [
    "rtl/common/tam_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/tile/tile_table_register.sv",
    "rtl/tile/tile_delay_line.sv",
    "rtl/tile/tile_unpacker.sv",
    "rtl/tile/tile_decompressor.sv",
    "rtl/tile/tile_deskew.sv",
    "rtl/tile/tile_elevator_port.sv",
    "rtl/tile/tile_compactor.sv",
    "rtl/tile/tile_control.sv",
    "rtl/tile/tam_tile.sv",
    "rtl/spine/slot_decoder.sv",
    "rtl/spine/ingress_buffer.sv",
    "rtl/spine/stream_issue.sv",
    "rtl/spine/pacing.sv",
    "rtl/spine/config_decoder.sv",
    "rtl/spine/schedule_entry.sv",
    "rtl/spine/schedule.sv",
    "rtl/spine/split_adder.sv",
    "rtl/spine/admission_scheduler.sv",
    "rtl/spine/error_register.sv",
    "rtl/spine/record_queues.sv",
    "rtl/spine/egress.sv",
    "rtl/spine/hub.sv",
    "rtl/spine/trunk_stage.sv",
    "rtl/spine/return_skid.sv",
    "rtl/spine/station.sv",
    "rtl/spine/tam_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tam_top_tb",
    "files": [
      "tb/tam_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=broadcast",
      "+test=reset",
      "+test=errors",
      "+test=egress",
      "+test=budgets",
      "+test=latency",
      "+test=deskew",
      "+test=drain",
      "+test=limits",
      "+test=slots",
      "+test=admission"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tam_model.py",
  "macros": [
    "tam_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/tam_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research on Test Compression Structure Design for a General-Purpose Processor, sections 2.3 and 3.3 (broadcast decompression)",
      "System-Level Design-for-Testability Strategy, tables 15 to 17 (response compaction and signatures)",
      "VHDL Complex Digital System Design, chapter 8.2 (parallel signature analyser)"
    ]
  }
}
