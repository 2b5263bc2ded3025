{
  "top": "ire_engine",
  "files": [
    "rtl/ire_pkg.sv",
    "rtl/ire_slice_pkg.sv",
    "rtl/ire_reset_sync.sv",
    "rtl/ire_die_reset_sync.sv",
    "rtl/ire_clock_gate.sv",
    "rtl/ire_skid.sv",
    "rtl/ire_port_queue.sv",
    "rtl/ire_feedthrough.sv",
    "rtl/ire_slice_input.sv",
    "rtl/ire_slice_config.sv",
    "rtl/ire_sram_endpoints.sv",
    "rtl/ire_ep_lookup.sv",
    "rtl/ire_secded.sv",
    "rtl/ire_prune.sv",
    "rtl/ire_sram_copies.sv",
    "rtl/ire_copy_queue.sv",
    "rtl/ire_header.sv",
    "rtl/ire_slice.sv",
    "rtl/ire_axi_slave.sv",
    "rtl/ire_regfile.sv",
    "rtl/ire_table_seq.sv",
    "rtl/ire_tbl_station.sv",
    "rtl/ire_req_queue.sv",
    "rtl/ire_admit.sv",
    "rtl/ire_sram_heads.sv",
    "rtl/ire_heads.sv",
    "rtl/ire_sram_nodes.sv",
    "rtl/ire_walker.sv",
    "rtl/ire_dealer.sv",
    "rtl/ire_drop_station.sv",
    "rtl/ire_done_station.sv",
    "rtl/ire_rf_counts.sv",
    "rtl/ire_refcount.sv",
    "rtl/ire_release_station.sv",
    "rtl/ire_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "axi_clk",
      "period_ns": 1.3558,
      "target_ns": 1.3558
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ire_engine_tb",
    "files": [
      "models/ICGx1_ASAP7_75t_R.sv",
      "tb/ire_model_pkg.sv",
      "tb/ire_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lists",
      "+test=prune_ecc",
      "+test=tables_axi",
      "+test=reset_main",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=lists +seed=2",
      "+test=reset_both +seed=3",
      "+test=count_errors",
      "+test=throughput"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ire_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "ire_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ire_engine_func.sdc"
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
