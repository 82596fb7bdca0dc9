{
  "top": "bfd_engine",
  "files": [
    "rtl/common/bfd_pkg.sv",
    "rtl/common/bfd_code_pkg.sv",
    "rtl/common/bfd_channel_ram.sv",
    "rtl/common/bfd_clock_gate.sv",
    "rtl/common/bfd_decision_ram.sv",
    "rtl/common/bfd_log_ram.sv",
    "rtl/common/bfd_reset_sync.sv",
    "rtl/common/bfd_sync.sv",
    "rtl/engine/bfd_check_arm.sv",
    "rtl/engine/bfd_check_count.sv",
    "rtl/engine/bfd_column_table.sv",
    "rtl/engine/bfd_compressor_4_2.sv",
    "rtl/engine/bfd_compressor_level.sv",
    "rtl/engine/bfd_decoder.sv",
    "rtl/engine/bfd_egress_pipeline.sv",
    "rtl/engine/bfd_engine.sv",
    "rtl/engine/bfd_engine_counters.sv",
    "rtl/engine/bfd_engine_ring_node.sv",
    "rtl/engine/bfd_flip_score.sv",
    "rtl/engine/bfd_full_adder.sv",
    "rtl/engine/bfd_load_writer.sv",
    "rtl/engine/bfd_memory_select.sv",
    "rtl/engine/bfd_rotator.sv",
    "rtl/engine/bfd_row_select.sv",
    "rtl/engine/bfd_sequencer.sv",
    "rtl/engine/bfd_slot_manager.sv",
    "rtl/engine/bfd_syndrome_array.sv",
    "rtl/engine/bfd_weight_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "bfd_tb",
    "files": [
      "rtl/top/bfd_config.sv",
      "rtl/top/bfd_dispatch.sv",
      "rtl/top/bfd_engine_station.sv",
      "rtl/top/bfd_load_station.sv",
      "rtl/top/bfd_return.sv",
      "rtl/top/bfd_return_merge.sv",
      "rtl/top/bfd_return_station.sv",
      "rtl/top/bfd_ring_master.sv",
      "rtl/top/bfd_statistics.sv",
      "rtl/top/bfd_top.sv",
      "rtl/top/bfd_top_reset.sv",
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram_256x64.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/bfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=failures",
      "+test=config",
      "+test=ring",
      "+test=random",
      "+test=reset",
      "+test=framing",
      "+test=idle"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/specification.rst",
  "model": "model/generate.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfd_engine/config.mk",
    "sdc": [
      "constraints/bfd_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
