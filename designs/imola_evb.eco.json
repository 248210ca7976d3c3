{
  "top": "imola_evb",
  "files": [
    "build/eco/src/rtl/evb_slice.v",
    "build/eco/src/rtl/evb_trigger_receive.v",
    "build/eco/src/rtl/evb_hit_write.v",
    "build/eco/src/rtl/evb_index_write.v",
    "build/eco/src/rtl/evb_issue.v",
    "build/eco/src/rtl/evb_hit_reader.v",
    "build/eco/src/rtl/evb_context_table.v",
    "build/eco/src/rtl/evb_context.v",
    "build/eco/src/rtl/evb_read_pipeline.v",
    "build/eco/src/rtl/evb_cluster_store.v",
    "build/eco/src/rtl/evb_fragment_out.v",
    "build/eco/src/rtl/evb_sram_512x32.v",
    "build/eco/src/rtl/imola_evb.v",
    "build/eco/src/rtl/evb_clock_reset.v",
    "build/eco/src/rtl/evb_clock_gate.v",
    "build/eco/src/rtl/evb_sync.v",
    "build/eco/src/rtl/evb_reset_sync.v",
    "build/eco/src/rtl/evb_bx_counter.v",
    "build/eco/src/rtl/evb_trigger_queue.v",
    "build/eco/src/rtl/evb_word_fifo.v",
    "build/eco/src/rtl/evb_frag_merge.v",
    "build/eco/src/rtl/evb_framer.v",
    "build/eco/src/rtl/evb_crc16.v",
    "build/eco/src/rtl/evb_event_buffer.v",
    "build/eco/src/rtl/evb_sram_512x64.v",
    "build/eco/src/rtl/evb_link_crossing.v",
    "build/eco/src/rtl/evb_counters.v",
    "build/eco/src/rtl/evb_axi_regs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_imola_evb",
    "files": [
      "build/eco/src/tb/evb_model.sv",
      "build/eco/src/tb/tb_imola_evb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=latency +seed=1",
      "+test=burst +seed=1",
      "+test=close +seed=1",
      "+test=expiry +seed=1",
      "+test=stall +seed=1",
      "+test=core_reset +seed=1",
      "+test=link_reset +seed=1",
      "+test=axi_reset +seed=1",
      "+test=config +seed=1",
      "+test=bx_reset +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/evb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "evb_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/imola_evb/setup.tcl",
    "sdc": [
      "constraints/imola_evb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
