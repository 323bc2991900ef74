{
  "top": "tlb_unit",
  "files": [
    "build/a1/rtl/tlb_pkg.sv",
    "build/a1/rtl/clock_gate.sv",
    "build/a1/rtl/sram_256x34.sv",
    "build/a1/rtl/sram_256x64.sv",
    "build/a1/rtl/sram_128x64.sv",
    "build/a1/rtl/slice_input_queue.sv",
    "build/a1/rtl/slice_invalidate.sv",
    "build/a1/rtl/slice_lookup.sv",
    "build/a1/rtl/slice_lru.sv",
    "build/a1/rtl/slice_merge.sv",
    "build/a1/rtl/slice_merge_decision.sv",
    "build/a1/rtl/slice_merge_entry.sv",
    "build/a1/rtl/slice_response.sv",
    "build/a1/rtl/slice_round_robin.sv",
    "build/a1/rtl/slice_walk.sv",
    "build/a1/rtl/slice_walker.sv",
    "build/a1/rtl/tlb_slice.sv",
    "build/a1/rtl/unit_config_decoder.sv",
    "build/a1/rtl/unit_credit_return.sv",
    "build/a1/rtl/unit_fifo.sv",
    "build/a1/rtl/unit_page_walk_cache.sv",
    "build/a1/rtl/unit_port_stage.sv",
    "build/a1/rtl/unit_request_crossbar.sv",
    "build/a1/rtl/unit_reset_retime.sv",
    "build/a1/rtl/unit_response_crossbar.sv",
    "build/a1/rtl/unit_round_robin.sv",
    "build/a1/rtl/unit_shootdown_sequencer.sv",
    "build/a1/rtl/tlb_unit.sv"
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
      "+test=workload +revision=a1",
      "+test=merge +revision=a1",
      "+test=config +revision=a1",
      "+test=shootdown +revision=a1",
      "+test=credits +revision=a1",
      "+test=reset +revision=a1",
      "+test=drain +revision=a1",
      "+test=random +seed=1 +revision=a1",
      "+test=random +seed=2 +revision=a1",
      "+test=revision +revision=a1",
      "+test=walk_start +revision=a1",
      "+test=fill_pairs +revision=a1"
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
