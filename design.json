{
  "top": "uoc",
  "files": [
    "rtl/uoc.sv",
    "rtl/uoc_aligner.sv",
    "rtl/uoc_bank_mux.sv",
    "rtl/uoc_bist_controller.sv",
    "rtl/uoc_build_path.sv",
    "rtl/uoc_decoder.sv",
    "rtl/uoc_expander.sv",
    "rtl/uoc_fetch_register.sv",
    "rtl/uoc_fill_engine.sv",
    "rtl/uoc_fusion.sv",
    "rtl/uoc_line_builder.sv",
    "rtl/uoc_line_cache.sv",
    "rtl/uoc_line_register.sv",
    "rtl/uoc_output_stage.sv",
    "rtl/uoc_redirect_control.sv",
    "rtl/uoc_replacement.sv",
    "rtl/uoc_reset_synchronizer.sv",
    "rtl/uoc_ring_node.sv",
    "rtl/uoc_slot_ram.sv",
    "rtl/uoc_synchronizer.sv",
    "rtl/uoc_tag_lookup.sv",
    "rtl/uoc_tag_ram.sv",
    "rtl/uoc_uop_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uoc_tb",
    "files": [
      "tb/uoc_fault_pkg.sv",
      "model/uoc_model_pkg.sv",
      "tb/uoc_program_pkg.sv",
      "tb/uoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed_code",
      "+test=redirects",
      "+test=backpressure,stall_sweep",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=bist_traffic",
      "+test=fill_order",
      "+test=privilege",
      "+test=decode_random",
      "+test=flush"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/uoc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/uoc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
