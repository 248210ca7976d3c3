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
