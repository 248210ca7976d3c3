// Context table

module evb_context_table #(
  parameter CONTEXTS = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   alloc_valid,
  input  wire [CONTEXTS-1:0]    alloc_select,
  input  wire [7:0]             alloc_id,
  input  wire [9:0]             alloc_bx,
  input  wire [2:0]             alloc_window,
  input  wire [3:0]             alloc_words,
  input  wire [9:0]             alloc_age,
  input  wire                   alloc_truncated,
  input  wire                   bx_start,
  input  wire                   bx_reset,
  input  wire [CONTEXTS-1:0]    index_select,
  input  wire                   index_issue,
  output wire [8:0]             selected_age,
  output wire [CONTEXTS*10-1:0] context_age,
  output wire [CONTEXTS-1:0]    index_eligible,
  output wire [CONTEXTS-1:0]    take,
  input  wire [CONTEXTS-1:0]    index_busy,
  input  wire [CONTEXTS-1:0]    index_return,
  input  wire [31:0]            index_word,
  input  wire [CONTEXTS-1:0]    hit_select,
  input  wire [CONTEXTS-1:0]    hit_select0,
  input  wire [CONTEXTS-1:0]    hit_select1,
  input  wire [CONTEXTS-1:0]    hit_busy,
  output wire [CONTEXTS-1:0]    hit_work0,
  output wire [CONTEXTS-1:0]    hit_work1,
  output wire [CONTEXTS-1:0]    hit_room0,
  output wire [CONTEXTS-1:0]    hit_room1,
  output reg  [13:0]            hit_address0,
  output reg  [13:0]            hit_address1,
  output reg  [9:0]             selected_bx,
  output reg  [2:0]             selected_window,
  output reg                    selected_stale,
  input  wire [CONTEXTS-1:0]    merge_select,
  input  wire [1:0]             merge_done,
  input  wire [1:0]             merge_kept,
  input  wire [CONTEXTS*2-1:0]  merge_push,
  input  wire [CONTEXTS*2-1:0]  merge_open,
  input  wire [CONTEXTS*2-1:0]  merge_join,
  input  wire [1:0]             merge_overwritten,
  input  wire [49:0]            merge_hit,
  output wire [CONTEXTS*2-1:0]  context_open_valid,
  output wire [CONTEXTS*23-1:0] context_open_key0,
  output wire [CONTEXTS*23-1:0] context_open_key1,
  input  wire [CONTEXTS-1:0]    oldest,
  input  wire                   credit_ready,
  output reg                    oldest_busy,
  output reg                    oldest_complete,
  output reg  [7:0]             oldest_id,
  output reg                    oldest_truncated,
  output reg                    oldest_overwritten,
  output reg  [1:0]             cluster_valid,
  output reg  [38:0]            cluster_word0,
  output reg  [38:0]            cluster_word1,
  output reg  [9:0]             oldest_bx
);

  reg  [9:0]             index_age;
  wire [CONTEXTS*14-1:0] context_address0;
  wire [CONTEXTS*14-1:0] context_address1;
  wire [CONTEXTS*10-1:0] context_bx;
  wire [CONTEXTS*3-1:0]  context_window;
  wire [CONTEXTS-1:0]    context_stale;
  wire [CONTEXTS*2-1:0]  context_cluster_valid;
  wire [CONTEXTS*39-1:0] context_cluster_word0;
  wire [CONTEXTS*39-1:0] context_cluster_word1;
  wire [CONTEXTS-1:0]    context_busy;
  wire [CONTEXTS-1:0]    context_complete;
  wire [CONTEXTS*8-1:0]  context_id;
  wire [CONTEXTS-1:0]    context_truncated;
  wire [CONTEXTS-1:0]    context_overwritten;

  genvar n;

  generate
    for (n = 0; n < CONTEXTS; n = n + 1) begin : g_context
      wire       drain;
      wire [1:0] pop;
      wire       free;

      // Drain the oldest context from its own queue state, so that the
      // pops need no multiplexer
      assign drain  = oldest[n] & credit_ready & context_busy[n];
      assign pop[0] = drain & context_cluster_valid[n*2];
      assign pop[1] = drain & ~context_cluster_valid[n*2] & context_cluster_valid[n*2+1];
      assign free   = drain & (context_cluster_valid[n*2 +: 2] == 2'b00) & context_complete[n];

      evb_context u_context (
        .clk               (clk),
        .rst_n             (rst_n),
        .alloc             (alloc_valid & alloc_select[n]),
        .alloc_id          (alloc_id),
        .alloc_bx          (alloc_bx),
        .alloc_window      (alloc_window),
        .alloc_words       (alloc_words),
        .alloc_age         (alloc_age),
        .alloc_truncated   (alloc_truncated),
        .bx_start          (bx_start),
        .bx_reset          (bx_reset),
        .index_issue       (index_issue),
        .index_age         (index_age),
        .age_low           (context_age[n*10 +: 10]),
        .index_eligible    (index_eligible[n]),
        .take              (take[n]),
        .index_busy        (index_busy[n]),
        .index_return      (index_return[n]),
        .index_word        (index_word),
        .hit_read          ({hit_select1[n], hit_select0[n]}),
        .hit_busy          (hit_busy[n]),
        .hit_work          ({hit_work1[n], hit_work0[n]}),
        .hit_room          ({hit_room1[n], hit_room0[n]}),
        .next_address0     (context_address0[n*14 +: 14]),
        .next_address1     (context_address1[n*14 +: 14]),
        .trigger_bx        (context_bx[n*10 +: 10]),
        .window            (context_window[n*3 +: 3]),
        .hit_stale         (context_stale[n]),
        .merge             (merge_select[n]),
        .merge_done        (merge_done),
        .merge_kept        (merge_kept),
        .merge_push        (merge_push[n*2 +: 2]),
        .merge_open        (merge_open[n*2 +: 2]),
        .merge_join        (merge_join[n*2 +: 2]),
        .merge_overwritten (|merge_overwritten),
        .merge_hit         (merge_hit),
        .open_valid        (context_open_valid[n*2 +: 2]),
        .open_key0         (context_open_key0[n*23 +: 23]),
        .open_key1         (context_open_key1[n*23 +: 23]),
        .cluster_valid     (context_cluster_valid[n*2 +: 2]),
        .cluster_word0     (context_cluster_word0[n*39 +: 39]),
        .cluster_word1     (context_cluster_word1[n*39 +: 39]),
        .pop               (pop),
        .free              (free),
        .busy              (context_busy[n]),
        .complete          (context_complete[n]),
        .trigger_id        (context_id[n*8 +: 8]),
        .truncated         (context_truncated[n]),
        .overwritten       (context_overwritten[n])
      );
    end
  endgenerate

  integer i;

  // Select by one-hot AND-OR trees
  always @* begin
    index_age = 10'd0;
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      index_age = index_age | (context_age[i*10 +: 10] & {10{index_select[i]}});
    end
  end

  assign selected_age = index_age[8:0];

  always @* begin
    hit_address0    = 14'd0;
    hit_address1    = 14'd0;
    selected_bx     = 10'd0;
    selected_window = 3'd0;
    selected_stale  = 1'b0;
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      hit_address0    = hit_address0 | (context_address0[i*14 +: 14] & {14{hit_select[i]}});
      hit_address1    = hit_address1 | (context_address1[i*14 +: 14] & {14{hit_select[i]}});
      selected_bx     = selected_bx | (context_bx[i*10 +: 10] & {10{hit_select[i]}});
      selected_window = selected_window | (context_window[i*3 +: 3] & {3{hit_select[i]}});
      selected_stale  = selected_stale | (context_stale[i] & hit_select[i]);
    end
  end

  always @* begin
    oldest_busy        = 1'b0;
    oldest_complete    = 1'b0;
    oldest_id          = 8'd0;
    oldest_truncated   = 1'b0;
    oldest_overwritten = 1'b0;
    cluster_valid      = 2'b00;
    cluster_word0      = 39'd0;
    cluster_word1      = 39'd0;
    oldest_bx          = 10'd0;
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      oldest_busy        = oldest_busy | (context_busy[i] & oldest[i]);
      oldest_complete    = oldest_complete | (context_complete[i] & oldest[i]);
      oldest_id          = oldest_id | (context_id[i*8 +: 8] & {8{oldest[i]}});
      oldest_truncated   = oldest_truncated | (context_truncated[i] & oldest[i]);
      oldest_overwritten = oldest_overwritten | (context_overwritten[i] & oldest[i]);
      cluster_valid      = cluster_valid | (context_cluster_valid[i*2 +: 2] & {2{oldest[i]}});
      cluster_word0      = cluster_word0 | (context_cluster_word0[i*39 +: 39] & {39{oldest[i]}});
      cluster_word1      = cluster_word1 | (context_cluster_word1[i*39 +: 39] & {39{oldest[i]}});
      oldest_bx          = oldest_bx | (context_bx[i*10 +: 10] & {10{oldest[i]}});
    end
  end

endmodule
