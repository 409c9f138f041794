{
  "top": "tlb_slice",
  "files": [
    "build/b0/rtl/lib/clock_gate.v",
    "build/b0/rtl/lib/reset_sync.v",
    "build/b0/rtl/lib/sync_2ff.v",
    "build/b0/rtl/slice/slice_fill_engine.v",
    "build/b0/rtl/slice/slice_first_one.v",
    "build/b0/rtl/slice/slice_miss_table.v",
    "build/b0/rtl/slice/slice_oldest.v",
    "build/b0/rtl/slice/slice_onehot_index.v",
    "build/b0/rtl/slice/slice_pair_tracker.v",
    "build/b0/rtl/slice/slice_tag_compare.v",
    "build/b0/rtl/slice/slice_tag_state.v",
    "build/b0/rtl/slice/sram_comp.v",
    "build/b0/rtl/slice/sram_header.v",
    "build/b0/rtl/slice/sram_pixel.v",
    "build/b0/rtl/slice/tlb_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bannerfish_tlb_tb",
    "files": [
      "build/b0/rtl/lib/clock_gate.v",
      "build/b0/rtl/lib/reset_sync.v",
      "build/b0/rtl/lib/sync_2ff.v",
      "build/b0/rtl/top/bannerfish_tlb.v",
      "build/b0/rtl/top/tlb_add.v",
      "build/b0/rtl/top/tlb_crossbar.v",
      "build/b0/rtl/top/tlb_descriptor_table.v",
      "build/b0/rtl/top/tlb_grant.v",
      "build/b0/rtl/top/tlb_hold_match.v",
      "build/b0/rtl/top/tlb_join.v",
      "build/b0/rtl/top/tlb_late_or.v",
      "build/b0/rtl/top/tlb_late_select.v",
      "build/b0/rtl/top/tlb_lookup_select.v",
      "build/b0/rtl/top/tlb_port.v",
      "build/b0/rtl/top/tlb_reset_stage.v",
      "build/b0/rtl/top/tlb_response_buffer.v",
      "build/b0/rtl/top/tlb_walk_arbiter.v",
      "build/b0/rtl/top/tlb_walk_link.v",
      "build/b0/tb/bannerfish_tlb_tb.sv"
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bannerfish_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlb_slice/config.mk",
    "sdc": [
      "constraints/tlb_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
