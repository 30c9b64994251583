{
  "top": "prs_tile",
  "files": [
    "rtl/lib/prs_pkg.sv",
    "rtl/lib/prs_clock_gate.sv",
    "rtl/tile/prs_aligner.sv",
    "rtl/tile/prs_extract.sv",
    "rtl/tile/prs_extractor.sv",
    "rtl/tile/prs_greater.sv",
    "rtl/tile/prs_hash.sv",
    "rtl/tile/prs_hash_lane.sv",
    "rtl/tile/prs_mask_port.sv",
    "rtl/tile/prs_parse_entry.sv",
    "rtl/tile/prs_parser.sv",
    "rtl/tile/prs_sorter.sv",
    "rtl/tile/prs_tile.sv",
    "rtl/tile/prs_tile_config.sv",
    "rtl/tile/prs_vector.sv",
    "rtl/tile/prs_window_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prs_tb",
    "files": [
      "rtl/lib/prs_pkg.sv",
      "rtl/lib/prs_clock_divider.sv",
      "rtl/lib/prs_clock_mux.sv",
      "rtl/lib/prs_delay_section.sv",
      "rtl/lib/prs_mask_table.sv",
      "rtl/lib/prs_reset_synchronizer.sv",
      "rtl/top/prs_axi_slave.sv",
      "rtl/top/prs_collector.sv",
      "rtl/top/prs_collector_stage.sv",
      "rtl/top/prs_config_read_stage.sv",
      "rtl/top/prs_input_stage.sv",
      "rtl/top/prs_mask_request_stage.sv",
      "rtl/top/prs_mask_spine.sv",
      "rtl/top/prs_phase_generator.sv",
      "rtl/top/prs_register_file.sv",
      "rtl/top/prs_stream_counters.sv",
      "rtl/top/prs_stream_framer.sv",
      "rtl/top/prs_tile_scan.sv",
      "rtl/top/prs_top.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stacks",
      "+test=flows",
      "+test=profiles",
      "+test=framing",
      "+test=sync",
      "+test=resets",
      "+test=axi",
      "+test=program_a",
      "+test=program_b",
      "+test=shift"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/prs_tile/config.mk",
    "sdc": [
      "constraints/prs_tile.drivers.sdc",
      "constraints/prs_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
