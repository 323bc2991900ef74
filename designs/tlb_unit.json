{
  "top": "tlb_unit",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/slice_input_queue.sv",
    "rtl/slice_invalidate.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_lru.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_merge_decision.sv",
    "rtl/slice_merge_entry.sv",
    "rtl/slice_response.sv",
    "rtl/slice_round_robin.sv",
    "rtl/slice_walk.sv",
    "rtl/slice_walker.sv",
    "rtl/tlb_slice.sv",
    "rtl/unit_config_decoder.sv",
    "rtl/unit_credit_return.sv",
    "rtl/unit_fifo.sv",
    "rtl/unit_page_walk_cache.sv",
    "rtl/unit_port_stage.sv",
    "rtl/unit_request_crossbar.sv",
    "rtl/unit_reset_retime.sv",
    "rtl/unit_response_crossbar.sv",
    "rtl/unit_round_robin.sv",
    "rtl/unit_shootdown_sequencer.sv",
    "rtl/tlb_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mem",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_mem_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/interface.rst",
  "model": "model/tlb_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IGS-TLB, an intra-group sharing scheme for GPU L1 TLBs, sections 2.1.2 and 2.2"
    ]
  },
  "bench": {
    "top": "tlb_unit_tb",
    "files": [
      "tb/tb_types.sv",
      "tb/tlb_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=config",
      "+test=shootdown",
      "+test=credits",
      "+test=reset",
      "+test=drain",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=revision",
      "+test=walk_start",
      "+test=fill_pairs"
    ]
  },
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_128x64",
    "tlb_slice"
  ],
  "flow": {
    "config": "flow/tlb_unit/config.mk",
    "sdc": [
      "constraints/tlb_unit.sdc"
    ]
  }
}
