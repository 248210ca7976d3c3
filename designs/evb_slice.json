{
  "top": "evb_slice",
  "files": [
    "rtl/evb_slice.v",
    "rtl/evb_trigger_receive.v",
    "rtl/evb_hit_write.v",
    "rtl/evb_index_write.v",
    "rtl/evb_issue.v",
    "rtl/evb_hit_reader.v",
    "rtl/evb_context_table.v",
    "rtl/evb_context.v",
    "rtl/evb_read_pipeline.v",
    "rtl/evb_cluster_store.v",
    "rtl/evb_fragment_out.v",
    "rtl/evb_sram_512x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_imola_evb",
    "files": [
      "rtl/imola_evb.v",
      "rtl/evb_clock_reset.v",
      "rtl/evb_clock_gate.v",
      "rtl/evb_sync.v",
      "rtl/evb_reset_sync.v",
      "rtl/evb_bx_counter.v",
      "rtl/evb_trigger_queue.v",
      "rtl/evb_word_fifo.v",
      "rtl/evb_frag_merge.v",
      "rtl/evb_framer.v",
      "rtl/evb_crc16.v",
      "rtl/evb_event_buffer.v",
      "rtl/evb_sram_512x64.v",
      "rtl/evb_link_crossing.v",
      "rtl/evb_counters.v",
      "rtl/evb_axi_regs.v",
      "tb/evb_model.sv",
      "tb/tb_imola_evb.sv"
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/evb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/evb_slice/setup.tcl",
    "sdc": [
      "constraints/evb_slice.func.sdc"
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
