// Event builder slice

module evb_slice #(
  parameter CONTEXTS = 9
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire [31:0] hit0_data,
  input  wire        hit0_valid,
  input  wire [31:0] hit1_data,
  input  wire        hit1_valid,
  input  wire [9:0]  bx_count,
  input  wire [1:0]  bx_phase,
  input  wire        bx_reset,
  input  wire        dsp_valid,
  input  wire [7:0]  dsp_id,
  input  wire [9:0]  dsp_bx,
  input  wire [2:0]  dsp_window,
  input  wire [2:0]  dsp_delay,
  output wire        dsp_credit,
  output wire [63:0] frag_data,
  output wire        frag_valid,
  output wire        frag_last,
  input  wire        frag_credit,
  input  wire [1:0]  cfg_hit_enable,
  output wire [1:0]  stat_hit,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  // BX and trigger receive
  wire                   bx_start;
  wire                   bx_reset_port;
  wire [8:0]             bx_previous;
  wire                   alloc_valid;
  wire [CONTEXTS-1:0]    alloc_select;
  wire [7:0]             alloc_id;
  wire [9:0]             alloc_bx;
  wire [2:0]             alloc_window;
  wire [3:0]             alloc_words;
  wire [9:0]             alloc_age;

  // Hit write
  wire [1:0]             hit_block;
  wire [13:0]            write_address0;
  wire [13:0]            write_address1;
  wire [13:0]            bx_first_address0;
  wire [13:0]            bx_first_address1;
  wire [1:0]             bx_hit_count0;
  wire [1:0]             bx_hit_count1;

  // SRAM ports
  wire                   hit_ram0_write;
  wire                   hit_ram0_read;
  wire [8:0]             hit_ram0_address;
  wire [31:0]            hit_ram0_write_data;
  wire [31:0]            hit_ram0_read_data;
  wire                   hit_ram1_write;
  wire                   hit_ram1_read;
  wire [8:0]             hit_ram1_address;
  wire [31:0]            hit_ram1_write_data;
  wire [31:0]            hit_ram1_read_data;
  wire                   index_ram_write;
  wire                   index_ram_read;
  wire [8:0]             index_ram_address;
  wire [31:0]            index_ram_write_data;
  wire [31:0]            index_ram_read_data;

  // Issue
  wire [CONTEXTS*10-1:0] context_age;
  wire [CONTEXTS-1:0]    index_eligible;
  wire [8:0]             selected_age;
  wire [CONTEXTS-1:0]    index_select;
  wire                   index_issue;
  wire [8:0]             index_address;
  wire [CONTEXTS-1:0]    take;
  wire [1:0]             hit_room;
  wire [1:0]             hit_read;
  wire [13:0]            hit_address0;
  wire [13:0]            hit_address1;
  wire [3:0]             read_offset0;
  wire [3:0]             read_offset1;

  // Oldest context
  wire [CONTEXTS-1:0]    oldest;
  wire                   oldest_busy;
  wire [7:0]             oldest_id;
  wire [9:0]             oldest_bx;
  wire [2:0]             oldest_window;
  wire [2:0]             oldest_delay;
  wire                   oldest_stale;
  wire                   oldest_truncated;
  wire                   oldest_overwritten;
  wire [3:0]             oldest_returned;
  wire [13:0]            oldest_start0;
  wire [13:0]            oldest_start1;
  wire [29:0]            oldest_counts0;
  wire [29:0]            oldest_counts1;
  wire [1:0]             range_done;

  // Read pipeline and cluster stores
  wire [CONTEXTS-1:0]    index_busy;
  wire [CONTEXTS-1:0]    index_return;
  wire [31:0]            index_word;
  wire [1:0]             merge_read;
  wire [1:0]             merge_kept;
  wire [1:0]             merge_overwritten;
  wire [49:0]            merge_hit;
  wire [3:0]             merge_frontier0;
  wire [3:0]             merge_frontier1;
  wire [1:0]             cluster_final;
  wire [1:0]             cluster_empty;
  wire [38:0]            cluster_word0;
  wire [38:0]            cluster_word1;

  // Fragment out
  wire [1:0]             pop;
  wire                   free;

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  evb_trigger_receive #(
    .CONTEXTS (CONTEXTS)
  ) u_trigger_receive (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .bx_count        (bx_count),
    .bx_phase        (bx_phase),
    .bx_reset        (bx_reset),
    .dsp_valid       (dsp_valid),
    .dsp_id          (dsp_id),
    .dsp_bx          (dsp_bx),
    .dsp_window      (dsp_window),
    .dsp_delay       (dsp_delay),
    .dsp_credit      (dsp_credit),
    .context_free    (free),
    .bx_start        (bx_start),
    .bx_reset_port   (bx_reset_port),
    .bx_previous     (bx_previous),
    .alloc_valid     (alloc_valid),
    .alloc_select    (alloc_select),
    .alloc_id        (alloc_id),
    .alloc_bx        (alloc_bx),
    .alloc_window    (alloc_window),
    .alloc_words     (alloc_words),
    .alloc_age       (alloc_age)
  );

  evb_hit_write u_hit_write0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .hit_data         (hit0_data),
    .hit_valid        (hit0_valid),
    .hit_enable       (cfg_hit_enable[0]),
    .bx_start         (bx_start),
    .read_request     (hit_read[0]),
    .read_address     (hit_address0[8:0]),
    .stat_hit         (stat_hit[0]),
    .read_block       (hit_block[0]),
    .write_address    (write_address0),
    .bx_first_address (bx_first_address0),
    .bx_hit_count     (bx_hit_count0),
    .sram_write       (hit_ram0_write),
    .sram_read        (hit_ram0_read),
    .sram_address     (hit_ram0_address),
    .sram_write_data  (hit_ram0_write_data)
  );

  evb_hit_write u_hit_write1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .hit_data         (hit1_data),
    .hit_valid        (hit1_valid),
    .hit_enable       (cfg_hit_enable[1]),
    .bx_start         (bx_start),
    .read_request     (hit_read[1]),
    .read_address     (hit_address1[8:0]),
    .stat_hit         (stat_hit[1]),
    .read_block       (hit_block[1]),
    .write_address    (write_address1),
    .bx_first_address (bx_first_address1),
    .bx_hit_count     (bx_hit_count1),
    .sram_write       (hit_ram1_write),
    .sram_read        (hit_ram1_read),
    .sram_address     (hit_ram1_address),
    .sram_write_data  (hit_ram1_write_data)
  );

  evb_index_write u_index_write (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .bx_start        (bx_start),
    .bx_previous     (bx_previous),
    .first_address0  (bx_first_address0),
    .hit_count0      (bx_hit_count0),
    .first_address1  (bx_first_address1),
    .hit_count1      (bx_hit_count1),
    .read_request    (index_issue & (|take)),
    .read_address    (index_address),
    .sram_write      (index_ram_write),
    .sram_read       (index_ram_read),
    .sram_address    (index_ram_address),
    .sram_write_data (index_ram_write_data)
  );

  evb_sram_512x32 u_hit_ram0 (
    .clk          (core_clk),
    .write_enable (hit_ram0_write),
    .read_enable  (hit_ram0_read),
    .address      (hit_ram0_address),
    .write_data   (hit_ram0_write_data),
    .read_data    (hit_ram0_read_data)
  );

  evb_sram_512x32 u_hit_ram1 (
    .clk          (core_clk),
    .write_enable (hit_ram1_write),
    .read_enable  (hit_ram1_read),
    .address      (hit_ram1_address),
    .write_data   (hit_ram1_write_data),
    .read_data    (hit_ram1_read_data)
  );

  evb_sram_512x32 u_index_ram (
    .clk          (core_clk),
    .write_enable (index_ram_write),
    .read_enable  (index_ram_read),
    .address      (index_ram_address),
    .write_data   (index_ram_write_data),
    .read_data    (index_ram_read_data)
  );

  evb_issue #(
    .CONTEXTS (CONTEXTS)
  ) u_issue (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .bx_start        (bx_start),
    .bx_previous     (bx_previous),
    .context_age     (context_age),
    .index_eligible  (index_eligible),
    .selected_age    (selected_age),
    .index_select    (index_select),
    .index_issue     (index_issue),
    .index_address   (index_address),
    .restart         (free),
    .oldest_start0   (oldest_start0),
    .oldest_start1   (oldest_start1),
    .oldest_counts0  (oldest_counts0),
    .oldest_counts1  (oldest_counts1),
    .oldest_returned (oldest_returned),
    .hit_room        (hit_room),
    .hit_block       (hit_block),
    .hit_read        (hit_read),
    .hit_address0    (hit_address0),
    .hit_address1    (hit_address1),
    .read_offset0    (read_offset0),
    .read_offset1    (read_offset1)
  );

  evb_context_table #(
    .CONTEXTS (CONTEXTS)
  ) u_context_table (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .alloc_valid        (alloc_valid),
    .alloc_select       (alloc_select),
    .alloc_id           (alloc_id),
    .alloc_bx           (alloc_bx),
    .alloc_window       (alloc_window),
    .alloc_words        (alloc_words),
    .alloc_age          (alloc_age),
    .bx_start           (bx_start),
    .bx_reset           (bx_reset_port),
    .index_select       (index_select),
    .index_issue        (index_issue),
    .selected_age       (selected_age),
    .context_age        (context_age),
    .index_eligible     (index_eligible),
    .take               (take),
    .index_busy         (index_busy),
    .index_return       (index_return),
    .index_word         (index_word),
    .merge_overwritten  (merge_overwritten),
    .merge_frontier0    (merge_frontier0),
    .merge_frontier1    (merge_frontier1),
    .oldest             (oldest),
    .free               (free),
    .oldest_busy        (oldest_busy),
    .oldest_id          (oldest_id),
    .oldest_bx          (oldest_bx),
    .oldest_window      (oldest_window),
    .oldest_delay       (oldest_delay),
    .oldest_stale       (oldest_stale),
    .oldest_truncated   (oldest_truncated),
    .oldest_overwritten (oldest_overwritten),
    .oldest_returned    (oldest_returned),
    .oldest_start0      (oldest_start0),
    .oldest_start1      (oldest_start1),
    .oldest_counts0     (oldest_counts0),
    .oldest_counts1     (oldest_counts1),
    .range_done         (range_done)
  );

  evb_read_pipeline #(
    .CONTEXTS (CONTEXTS)
  ) u_read_pipeline (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .take              (take),
    .index_read_data   (index_ram_read_data),
    .index_busy        (index_busy),
    .index_return      (index_return),
    .index_word        (index_word),
    .restart           (free),
    .hit_read          (hit_read),
    .hit_address0      (hit_address0),
    .hit_address1      (hit_address1),
    .read_offset0      (read_offset0),
    .read_offset1      (read_offset1),
    .write_address0    (write_address0),
    .write_address1    (write_address1),
    .trigger_bx        (oldest_bx),
    .window            (oldest_window),
    .delay             (oldest_delay),
    .hit_stale         (oldest_stale),
    .hit_read_data0    (hit_ram0_read_data),
    .hit_read_data1    (hit_ram1_read_data),
    .merge_read        (merge_read),
    .merge_kept        (merge_kept),
    .merge_overwritten (merge_overwritten),
    .merge_hit         (merge_hit),
    .merge_frontier0   (merge_frontier0),
    .merge_frontier1   (merge_frontier1)
  );

  evb_cluster_store u_cluster_store0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .hit_read   (hit_read[0]),
    .room       (hit_room[0]),
    .merge_read (merge_read[0]),
    .merge_kept (merge_kept[0]),
    .merge_hit  (merge_hit[24:0]),
    .frontier   (merge_frontier0),
    .delay      (oldest_delay),
    .range_done (range_done[0]),
    .pop        (pop[0]),
    .head_final (cluster_final[0]),
    .empty      (cluster_empty[0]),
    .head_word  (cluster_word0)
  );

  evb_cluster_store u_cluster_store1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .hit_read   (hit_read[1]),
    .room       (hit_room[1]),
    .merge_read (merge_read[1]),
    .merge_kept (merge_kept[1]),
    .merge_hit  (merge_hit[49:25]),
    .frontier   (merge_frontier1),
    .delay      (oldest_delay),
    .range_done (range_done[1]),
    .pop        (pop[1]),
    .head_final (cluster_final[1]),
    .empty      (cluster_empty[1]),
    .head_word  (cluster_word1)
  );

  evb_fragment_out #(
    .CONTEXTS (CONTEXTS)
  ) u_fragment_out (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .frag_credit        (frag_credit),
    .frag_data          (frag_data),
    .frag_valid         (frag_valid),
    .frag_last          (frag_last),
    .oldest             (oldest),
    .oldest_busy        (oldest_busy),
    .oldest_id          (oldest_id),
    .oldest_truncated   (oldest_truncated),
    .oldest_overwritten (oldest_overwritten),
    .oldest_bx          (oldest_bx),
    .range_done         (range_done),
    .cluster_final      (cluster_final),
    .cluster_empty      (cluster_empty),
    .cluster_word0      (cluster_word0),
    .cluster_word1      (cluster_word1),
    .pop                (pop),
    .free               (free)
  );

endmodule
