{
  "top": "bannerfish_tlb",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sync_2ff.v",
    "rtl/slice/slice_fill_engine.v",
    "rtl/slice/slice_first_one.v",
    "rtl/slice/slice_miss_table.v",
    "rtl/slice/slice_oldest.v",
    "rtl/slice/slice_onehot_index.v",
    "rtl/slice/slice_pair_tracker.v",
    "rtl/slice/slice_tag_compare.v",
    "rtl/slice/slice_tag_state.v",
    "rtl/slice/sram_comp.v",
    "rtl/slice/sram_header.v",
    "rtl/slice/sram_pixel.v",
    "rtl/slice/tlb_slice.v",
    "rtl/top/bannerfish_tlb.v",
    "rtl/top/tlb_add.v",
    "rtl/top/tlb_crossbar.v",
    "rtl/top/tlb_descriptor_table.v",
    "rtl/top/tlb_grant.v",
    "rtl/top/tlb_hold_match.v",
    "rtl/top/tlb_join.v",
    "rtl/top/tlb_late_or.v",
    "rtl/top/tlb_late_select.v",
    "rtl/top/tlb_lookup_select.v",
    "rtl/top/tlb_port.v",
    "rtl/top/tlb_reset_stage.v",
    "rtl/top/tlb_response_buffer.v",
    "rtl/top/tlb_walk_arbiter.v",
    "rtl/top/tlb_walk_link.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_walk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_walk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bannerfish_tlb_tb",
    "files": [
      "tb/bannerfish_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_slice +then=replay_pages",
      "+test=backpressure",
      "+test=slow_walks",
      "+test=walk_reset",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=invalidate",
      "+test=fill_stall +then=hold_clear_latency",
      "+test=fast_walks +then=lookahead_starvation",
      "+test=config",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bannerfish_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "tlb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bannerfish_tlb/config.mk",
    "sdc": [
      "constraints/bannerfish_tlb/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
