rtl/evb_slice.v
rtl/evb_trigger_receive.v
rtl/evb_hit_write.v
rtl/evb_index_write.v
rtl/evb_issue.v
rtl/evb_hit_reader.v
rtl/evb_context_table.v
rtl/evb_context.v
rtl/evb_read_pipeline.v
rtl/evb_cluster_store.v
rtl/evb_fragment_out.v
rtl/evb_sram_512x32.v
tests/mutants/slice103/imola_evb.v
rtl/evb_clock_reset.v
rtl/evb_clock_gate.v
rtl/evb_sync.v
rtl/evb_reset_sync.v
rtl/evb_bx_counter.v
rtl/evb_trigger_queue.v
rtl/evb_word_fifo.v
rtl/evb_frag_merge.v
rtl/evb_framer.v
rtl/evb_crc16.v
rtl/evb_event_buffer.v
rtl/evb_sram_512x64.v
rtl/evb_link_crossing.v
rtl/evb_counters.v
rtl/evb_axi_regs.v
tests/mutants/slice103/evb_slice_slice103.v
tests/mutants/slice103/evb_issue_slice103.v
