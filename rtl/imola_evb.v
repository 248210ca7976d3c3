// imola-evb top level

module imola_evb (
  input  wire        core_clk,
  input  wire        link_clk,
  output wire        axi_clk_out,
  input  wire        core_rst_n,
  input  wire        axi_rst_n,
  input  wire        link_rst_n,
  input  wire [31:0] hit0_data,
  input  wire        hit0_valid,
  input  wire [31:0] hit1_data,
  input  wire        hit1_valid,
  input  wire [31:0] hit2_data,
  input  wire        hit2_valid,
  input  wire [31:0] hit3_data,
  input  wire        hit3_valid,
  input  wire [31:0] hit4_data,
  input  wire        hit4_valid,
  input  wire [31:0] hit5_data,
  input  wire        hit5_valid,
  input  wire [31:0] hit6_data,
  input  wire        hit6_valid,
  input  wire [31:0] hit7_data,
  input  wire        hit7_valid,
  input  wire        trig_valid,
  input  wire [7:0]  trig_id,
  input  wire [9:0]  trig_bx,
  input  wire        trig_bx_reset,
  input  wire [7:0]  s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [7:0]  s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [63:0] link_data,
  output wire        link_valid,
  output wire        link_last,
  input  wire        link_ready,
  input  wire        scan_en,
  input  wire        test_mode,
  // Scan inputs of the top's own chains are joined in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0] scan_out
);

  localparam SLICES      = 4;
  localparam ORDER_WIDTH = 43;

  // Clocks and resets
  wire axi_clk;
  // The synchronized core reset is also the data input of the counter
  // clear's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  wire core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  wire axi_reset_n;
  wire link_reset_n;
  wire core_power_on_n;
  wire link_power_on_n;
  wire counter_power_on_n;
  wire core_clear_n;

  // BX count
  wire [9:0]           bx_count;
  wire                 bx_tick;
  wire                 bx_restart;
  wire                 bx_first_half;
  wire                 bx_unsync;
  wire [SLICES*10-1:0] slice_bx_count;
  wire [SLICES*2-1:0]  slice_bx_phase;
  wire [SLICES-1:0]    slice_bx_reset;

  // Dispatch and fragment links
  wire [SLICES-1:0]    dsp_valid;
  wire [SLICES*8-1:0]  dsp_id;
  wire [SLICES*10-1:0] dsp_bx;
  wire [SLICES*3-1:0]  dsp_window;
  wire [SLICES*3-1:0]  dsp_delay;
  wire [SLICES-1:0]    dsp_credit;
  wire [SLICES*64-1:0] frag_data;
  wire [SLICES-1:0]    frag_valid;
  wire [SLICES-1:0]    frag_last;
  wire [SLICES-1:0]    frag_credit;
  wire [SLICES*2-1:0]  stat_hit;
  reg  [SLICES*2-1:0]  slice_hit_enable;

  // Event path
  wire                   order_push;
  wire [ORDER_WIDTH-1:0] order_entry;
  wire                   order_ready;
  wire                   order_pop;
  wire [15:0]            cycle_count;
  wire [1:0]             stamp_wraps;
  wire                   write_ready;
  wire                   merge_valid;
  wire                   merge_header;
  wire                   merge_cluster;
  wire                   merge_trailer;
  wire [63:0]            merge_word;
  wire [7:0]             merge_id;
  wire                   merge_truncated;
  wire                   merge_overwritten;
  wire                   merge_expired;
  wire [15:0]            merge_stamp;
  wire                   write_valid;
  wire [63:0]            write_data;
  wire                   link_run;
  wire [3:0]             link_space;
  wire                   link_flush_done;
  wire                   trailer_ack;
  wire                   push_valid;
  wire [64:0]            push_data;

  // Configuration and counters
  wire [7:0]  cfg_hit_enable;
  wire [2:0]  cfg_window;
  wire [2:0]  cfg_hit_delay;
  wire [8:0]  cfg_expiry_age;
  wire        clear_counters;
  wire        counter_clear;
  wire        count_trigger;
  wire        count_expired;
  wire        count_dropped;
  wire        count_unsynced;
  wire        count_event;
  wire        count_truncated;
  wire        count_overwritten;
  wire        latency_valid;
  wire [16:0] latency;
  wire [31:0] triggers;
  wire [31:0] expired;
  wire [31:0] dropped;
  wire [31:0] truncated;
  wire [31:0] hits;
  wire [31:0] overwritten;
  wire [31:0] events;
  wire [31:0] unsynced;
  wire [16:0] latency_max;

  evb_clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .link_clk           (link_clk),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .link_rst_n         (link_rst_n),
    .test_mode          (test_mode),
    .axi_clk            (axi_clk),
    .core_reset_n       (core_reset_n),
    .axi_reset_n        (axi_reset_n),
    .link_reset_n       (link_reset_n),
    .core_power_on_n    (core_power_on_n),
    .link_power_on_n    (link_power_on_n),
    .counter_power_on_n (counter_power_on_n),
    .core_clear_n       (core_clear_n)
  );

  assign axi_clk_out = axi_clk;

  evb_bx_counter #(
    .SLICES (SLICES)
  ) u_bx_counter (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .power_on_n     (counter_power_on_n),
    .clear_n        (core_clear_n),
    .trig_bx_reset  (trig_bx_reset),
    .bx_count       (bx_count),
    .bx_tick        (bx_tick),
    .bx_restart     (bx_restart),
    .bx_first_half  (bx_first_half),
    .bx_unsync      (bx_unsync),
    .slice_bx_count (slice_bx_count),
    .slice_bx_phase (slice_bx_phase),
    .slice_bx_reset (slice_bx_reset)
  );

  evb_trigger_queue #(
    .SLICES      (SLICES),
    .ORDER_WIDTH (ORDER_WIDTH)
  ) u_trigger_queue (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .trig_valid     (trig_valid),
    .trig_id        (trig_id),
    .trig_bx        (trig_bx),
    .bx_count       (bx_count),
    .bx_tick        (bx_tick),
    .bx_restart     (bx_restart),
    .bx_first_half  (bx_first_half),
    .bx_unsync      (bx_unsync),
    .cfg_window     (cfg_window),
    .cfg_hit_delay  (cfg_hit_delay),
    .cfg_expiry_age (cfg_expiry_age),
    .dsp_credit     (dsp_credit),
    .dsp_valid      (dsp_valid),
    .dsp_id         (dsp_id),
    .dsp_bx         (dsp_bx),
    .dsp_window     (dsp_window),
    .dsp_delay      (dsp_delay),
    .order_ready    (order_ready),
    .order_push     (order_push),
    .order_entry    (order_entry),
    .order_pop      (order_pop),
    .cycle_count    (cycle_count),
    .stamp_wraps    (stamp_wraps),
    .count_trigger  (count_trigger),
    .count_expired  (count_expired),
    .count_dropped  (count_dropped),
    .count_unsynced (count_unsynced)
  );

  // Channel enables, one register per slice on the core clock
  // The copy has no core reset, so that a hit in the first cycle after a
  // core reset already sees the enables; it is reloaded every cycle.
  always @(posedge core_clk) begin
    slice_hit_enable <= cfg_hit_enable;
  end

  // Slices
  evb_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .hit0_data      (hit0_data),
    .hit0_valid     (hit0_valid),
    .hit1_data      (hit1_data),
    .hit1_valid     (hit1_valid),
    .bx_count       (slice_bx_count[9:0]),
    .bx_phase       (slice_bx_phase[1:0]),
    .bx_reset       (slice_bx_reset[0]),
    .dsp_valid      (dsp_valid[0]),
    .dsp_id         (dsp_id[7:0]),
    .dsp_bx         (dsp_bx[9:0]),
    .dsp_window     (dsp_window[2:0]),
    .dsp_delay      (dsp_delay[2:0]),
    .dsp_credit     (dsp_credit[0]),
    .frag_data      (frag_data[63:0]),
    .frag_valid     (frag_valid[0]),
    .frag_last      (frag_last[0]),
    .frag_credit    (frag_credit[0]),
    .cfg_hit_enable (slice_hit_enable[1:0]),
    .stat_hit       (stat_hit[1:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  evb_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .hit0_data      (hit2_data),
    .hit0_valid     (hit2_valid),
    .hit1_data      (hit3_data),
    .hit1_valid     (hit3_valid),
    .bx_count       (slice_bx_count[19:10]),
    .bx_phase       (slice_bx_phase[3:2]),
    .bx_reset       (slice_bx_reset[1]),
    .dsp_valid      (dsp_valid[1]),
    .dsp_id         (dsp_id[15:8]),
    .dsp_bx         (dsp_bx[19:10]),
    .dsp_window     (dsp_window[5:3]),
    .dsp_delay      (dsp_delay[5:3]),
    .dsp_credit     (dsp_credit[1]),
    .frag_data      (frag_data[127:64]),
    .frag_valid     (frag_valid[1]),
    .frag_last      (frag_last[1]),
    .frag_credit    (frag_credit[1]),
    .cfg_hit_enable (slice_hit_enable[3:2]),
    .stat_hit       (stat_hit[3:2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  evb_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .hit0_data      (hit4_data),
    .hit0_valid     (hit4_valid),
    .hit1_data      (hit5_data),
    .hit1_valid     (hit5_valid),
    .bx_count       (slice_bx_count[29:20]),
    .bx_phase       (slice_bx_phase[5:4]),
    .bx_reset       (slice_bx_reset[2]),
    .dsp_valid      (dsp_valid[2]),
    .dsp_id         (dsp_id[23:16]),
    .dsp_bx         (dsp_bx[29:20]),
    .dsp_window     (dsp_window[8:6]),
    .dsp_delay      (dsp_delay[8:6]),
    .dsp_credit     (dsp_credit[2]),
    .frag_data      (frag_data[191:128]),
    .frag_valid     (frag_valid[2]),
    .frag_last      (frag_last[2]),
    .frag_credit    (frag_credit[2]),
    .cfg_hit_enable (slice_hit_enable[5:4]),
    .stat_hit       (stat_hit[5:4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  evb_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .hit0_data      (hit6_data),
    .hit0_valid     (hit6_valid),
    .hit1_data      (hit7_data),
    .hit1_valid     (hit7_valid),
    .bx_count       (slice_bx_count[39:30]),
    .bx_phase       (slice_bx_phase[7:6]),
    .bx_reset       (slice_bx_reset[3]),
    .dsp_valid      (dsp_valid[3]),
    .dsp_id         (dsp_id[31:24]),
    .dsp_bx         (dsp_bx[39:30]),
    .dsp_window     (dsp_window[11:9]),
    .dsp_delay      (dsp_delay[11:9]),
    .dsp_credit     (dsp_credit[3]),
    .frag_data      (frag_data[255:192]),
    .frag_valid     (frag_valid[3]),
    .frag_last      (frag_last[3]),
    .frag_credit    (frag_credit[3]),
    .cfg_hit_enable (slice_hit_enable[7:6]),
    .stat_hit       (stat_hit[7:6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // Chains of the top are stitched in the layout
  assign scan_out[11:8] = 4'd0;

  evb_frag_merge #(
    .SLICES      (SLICES),
    .ORDER_WIDTH (ORDER_WIDTH)
  ) u_frag_merge (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .frag_data   (frag_data),
    .frag_valid  (frag_valid),
    .frag_last   (frag_last),
    .frag_credit (frag_credit),
    .order_push  (order_push),
    .order_entry (order_entry),
    .order_ready (order_ready),
    .order_pop   (order_pop),
    .write_ready (write_ready),
    .merge_valid       (merge_valid),
    .merge_header      (merge_header),
    .merge_cluster     (merge_cluster),
    .merge_trailer     (merge_trailer),
    .merge_word        (merge_word),
    .merge_id          (merge_id),
    .merge_truncated   (merge_truncated),
    .merge_overwritten (merge_overwritten),
    .merge_expired     (merge_expired),
    .merge_stamp       (merge_stamp)
  );

  evb_framer u_framer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .merge_valid       (merge_valid),
    .merge_header      (merge_header),
    .merge_cluster     (merge_cluster),
    .merge_trailer     (merge_trailer),
    .merge_word        (merge_word),
    .merge_id          (merge_id),
    .merge_truncated   (merge_truncated),
    .merge_overwritten (merge_overwritten),
    .merge_expired     (merge_expired),
    .merge_stamp       (merge_stamp),
    .cycle_count       (cycle_count),
    .stamp_wraps       (stamp_wraps),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .count_event       (count_event),
    .count_truncated   (count_truncated),
    .count_overwritten (count_overwritten),
    .latency_valid     (latency_valid),
    .latency           (latency)
  );

  evb_event_buffer u_event_buffer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .merge_valid     (merge_valid),
    .write_ready     (write_ready),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .link_run        (link_run),
    .link_space      (link_space),
    .link_flush_done (link_flush_done),
    .trailer_ack     (trailer_ack),
    .push_valid      (push_valid),
    .push_data       (push_data)
  );

  evb_link_crossing u_link_crossing (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_power_on_n (core_power_on_n),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .link_run        (link_run),
    .link_space      (link_space),
    .link_flush_done (link_flush_done),
    .trailer_ack     (trailer_ack),
    .link_clk        (link_clk),
    .link_rst_n      (link_reset_n),
    .link_power_on_n (link_power_on_n),
    .link_valid      (link_valid),
    .link_data       (link_data),
    .link_last       (link_last),
    .link_ready      (link_ready)
  );

  // Clear the counters by CTRL[8] or by the core reset, on clock edges only
  assign counter_clear = clear_counters | ~core_clear_n;

  evb_counters #(
    .SLICES (SLICES)
  ) u_counters (
    .clk               (core_clk),
    .power_on_n        (counter_power_on_n),
    .clear             (counter_clear),
    .count_trigger     (count_trigger),
    .count_expired     (count_expired),
    .count_dropped     (count_dropped),
    .count_unsynced    (count_unsynced),
    .count_event       (count_event),
    .count_truncated   (count_truncated),
    .count_overwritten (count_overwritten),
    .stat_hit          (stat_hit),
    .latency_valid     (latency_valid),
    .latency           (latency),
    .triggers          (triggers),
    .expired           (expired),
    .dropped           (dropped),
    .truncated         (truncated),
    .hits              (hits),
    .overwritten       (overwritten),
    .events            (events),
    .unsynced          (unsynced),
    .latency_max       (latency_max)
  );

  evb_axi_regs u_axi_regs (
    .clk              (axi_clk),
    .rst_n            (axi_reset_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .cfg_hit_enable   (cfg_hit_enable),
    .cfg_window       (cfg_window),
    .cfg_hit_delay    (cfg_hit_delay),
    .cfg_expiry_age   (cfg_expiry_age),
    .clear_counters   (clear_counters),
    .status_bx_unsync (bx_unsync),
    .triggers         (triggers),
    .expired          (expired),
    .dropped          (dropped),
    .truncated        (truncated),
    .hits             (hits),
    .overwritten      (overwritten),
    .events           (events),
    .unsynced         (unsynced),
    .latency_max      (latency_max)
  );

endmodule
