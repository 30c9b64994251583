{
  "top": "prs_top",
  "files": [
    "rtl/lib/prs_pkg.sv",
    "rtl/lib/prs_clock_divider.sv",
    "rtl/lib/prs_clock_gate.sv",
    "rtl/lib/prs_clock_mux.sv",
    "rtl/lib/prs_delay_section.sv",
    "rtl/lib/prs_mask_table.sv",
    "rtl/lib/prs_reset_synchronizer.sv",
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
    "rtl/tile/prs_window_select.sv",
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
    "rtl/top/prs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "test_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_tb",
    "files": [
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
      "+test=pulses",
      "+test=axi",
      "+test=program_a",
      "+test=program_b",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram7_64x256",
    "prs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prs_top/config.mk",
    "sdc": [
      "constraints/prs_top.drivers.sdc",
      "constraints/prs_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
