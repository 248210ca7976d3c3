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
  input  wire [1:0]             merge_overwritten,
  input  wire [3:0]             merge_frontier0,
  input  wire [3:0]             merge_frontier1,
  input  wire [CONTEXTS-1:0]    oldest,
  input  wire                   free,
  output reg                    oldest_busy,
  output reg  [7:0]             oldest_id,
  output reg  [9:0]             oldest_bx,
  output reg  [2:0]             oldest_window,
  output reg  [2:0]             oldest_delay,
  output reg                    oldest_stale,
  output reg                    oldest_truncated,
  output reg                    oldest_overwritten,
  output reg  [3:0]             oldest_returned,
  output reg  [13:0]            oldest_start0,
  output reg  [13:0]            oldest_start1,
  output reg  [29:0]            oldest_counts0,
  output reg  [29:0]            oldest_counts1,
  output wire [1:0]             range_done
);

  reg  [9:0]             index_age;
  wire [CONTEXTS*8-1:0]  context_id;
  wire [CONTEXTS*10-1:0] context_bx;
  wire [CONTEXTS*3-1:0]  context_window;
  wire [CONTEXTS*3-1:0]  context_delay;
  wire [CONTEXTS-1:0]    context_stale;
  wire [CONTEXTS-1:0]    context_busy;
  wire [CONTEXTS-1:0]    context_taking_done;
  wire [CONTEXTS-1:0]    context_truncated;
  wire [CONTEXTS-1:0]    context_overwritten;
  wire [CONTEXTS*4-1:0]  context_returned;
  wire [CONTEXTS*14-1:0] context_start0;
  wire [CONTEXTS*14-1:0] context_start1;
  wire [CONTEXTS*30-1:0] context_counts0;
  wire [CONTEXTS*30-1:0] context_counts1;

  // Recover the hit delay from the word count and the window
  wire [2:0] alloc_delay = alloc_words[2:0] - alloc_window - 3'd1;

  genvar n;

  generate
    for (n = 0; n < CONTEXTS; n = n + 1) begin : g_context
      evb_context u_context (
        .clk               (clk),
        .rst_n             (rst_n),
        .alloc             (alloc_valid & alloc_select[n]),
        .alloc_id          (alloc_id),
        .alloc_bx          (alloc_bx),
        .alloc_window      (alloc_window),
        .alloc_delay       (alloc_delay),
        .alloc_words       (alloc_words),
        .alloc_age         (alloc_age),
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
        .merge_overwritten (oldest[n] & (|merge_overwritten)),
        .free              (oldest[n] & free),
        .busy              (context_busy[n]),
        .taking_done       (context_taking_done[n]),
        .trigger_id        (context_id[n*8 +: 8]),
        .trigger_bx        (context_bx[n*10 +: 10]),
        .window            (context_window[n*3 +: 3]),
        .delay             (context_delay[n*3 +: 3]),
        .hit_stale         (context_stale[n]),
        .words_returned    (context_returned[n*4 +: 4]),
        .start_address0    (context_start0[n*14 +: 14]),
        .start_address1    (context_start1[n*14 +: 14]),
        .hit_counts0       (context_counts0[n*30 +: 30]),
        .hit_counts1       (context_counts1[n*30 +: 30]),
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

  reg oldest_taking_done;

  always @* begin
    oldest_busy        = 1'b0;
    oldest_id          = 8'd0;
    oldest_bx          = 10'd0;
    oldest_window      = 3'd0;
    oldest_delay       = 3'd0;
    oldest_stale       = 1'b0;
    oldest_truncated   = 1'b0;
    oldest_overwritten = 1'b0;
    oldest_taking_done = 1'b0;
    oldest_returned    = 4'd0;
    oldest_start0      = 14'd0;
    oldest_start1      = 14'd0;
    oldest_counts0     = 30'd0;
    oldest_counts1     = 30'd0;
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      oldest_busy        = oldest_busy | (context_busy[i] & oldest[i]);
      oldest_id          = oldest_id | (context_id[i*8 +: 8] & {8{oldest[i]}});
      oldest_bx          = oldest_bx | (context_bx[i*10 +: 10] & {10{oldest[i]}});
      oldest_window      = oldest_window | (context_window[i*3 +: 3] & {3{oldest[i]}});
      oldest_delay       = oldest_delay | (context_delay[i*3 +: 3] & {3{oldest[i]}});
      oldest_stale       = oldest_stale | (context_stale[i] & oldest[i]);
      oldest_truncated   = oldest_truncated | (context_truncated[i] & oldest[i]);
      oldest_overwritten = oldest_overwritten | (context_overwritten[i] & oldest[i]);
      oldest_taking_done = oldest_taking_done | (context_taking_done[i] & oldest[i]);
      oldest_returned    = oldest_returned | (context_returned[i*4 +: 4] & {4{oldest[i]}});
      oldest_start0      = oldest_start0 | (context_start0[i*14 +: 14] & {14{oldest[i]}});
      oldest_start1      = oldest_start1 | (context_start1[i*14 +: 14] & {14{oldest[i]}});
      oldest_counts0     = oldest_counts0 | (context_counts0[i*30 +: 30] & {30{oldest[i]}});
      oldest_counts1     = oldest_counts1 | (context_counts1[i*30 +: 30] & {30{oldest[i]}});
    end
  end

  // Close a channel's range once every word is taken and all its hits
  // have passed the merge
  assign range_done[0] = oldest_taking_done & (merge_frontier0 == oldest_returned);
  assign range_done[1] = oldest_taking_done & (merge_frontier1 == oldest_returned);

endmodule
