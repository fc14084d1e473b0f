{
  "top": "violin_rc",
  "files": [
    "rtl/block_path.sv",
    "rtl/clock_gate.sv",
    "rtl/committer.sv",
    "rtl/core_access.sv",
    "rtl/header_packer.sv",
    "rtl/hull_engine.sv",
    "rtl/intake.sv",
    "rtl/lane.sv",
    "rtl/log2_unit.sv",
    "rtl/output_buffer.sv",
    "rtl/packet_builder.sv",
    "rtl/packet_path.sv",
    "rtl/pair_adder.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/search_controller.sv",
    "rtl/segment_fetch.sv",
    "rtl/slot_address.sv",
    "rtl/splicer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/store.sv",
    "rtl/sync_bit.sv",
    "rtl/tag_tree.sv",
    "rtl/window.sv",
    "rtl/violin_rc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "violin_rc_tb",
    "files": [
      "tb/segment_buffer_emulator.sv",
      "tb/violin_rc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=misframe",
      "+test=budget_edge",
      "+test=budget_zero",
      "+test=short_flush",
      "+test=budget_probes",
      "+test=status_pairs",
      "+test=flush_paused"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/violin_rc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/violin_rc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
