// Trigger context

module evb_context (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        alloc,
  input  wire [7:0]  alloc_id,
  input  wire [9:0]  alloc_bx,
  input  wire [2:0]  alloc_window,
  input  wire [3:0]  alloc_words,
  input  wire [9:0]  alloc_age,
  input  wire        alloc_truncated,
  input  wire        bx_start,
  input  wire        bx_reset,
  input  wire        index_issue,
  input  wire [9:0]  index_age,
  output wire [9:0]  age_low,
  output wire        index_eligible,
  output wire        take,
  input  wire        index_busy,
  input  wire        index_return,
  input  wire [31:0] index_word,
  input  wire [1:0]  hit_read,
  input  wire        hit_busy,
  output wire [1:0]  hit_work,
  output wire [1:0]  hit_room,
  output reg  [13:0] next_address0,
  output reg  [13:0] next_address1,
  output reg  [9:0]  trigger_bx,
  output reg  [2:0]  window,
  output wire        hit_stale,
  input  wire        merge,
  input  wire [1:0]  merge_done,
  input  wire [1:0]  merge_kept,
  input  wire [1:0]  merge_push,
  input  wire [1:0]  merge_open,
  input  wire [1:0]  merge_join,
  input  wire        merge_overwritten,
  input  wire [49:0] merge_hit,
  output reg  [1:0]  open_valid,
  output wire [22:0] open_key0,
  output wire [22:0] open_key1,
  output wire [1:0]  cluster_valid,
  output wire [38:0] cluster_word0,
  output wire [38:0] cluster_word1,
  input  wire [1:0]  pop,
  input  wire        free,
  output reg         busy,
  output wire        complete,
  output reg  [7:0]  trigger_id,
  output reg         truncated,
  output reg         overwritten
);

  localparam CLUSTER_DEPTH = 3;

  reg [3:0]                  words_left;
  reg [11:0]                 age;
  reg [5:0]                  remaining0;
  reg [5:0]                  remaining1;
  reg [38:0]                 open0;
  reg [38:0]                 open1;
  reg [CLUSTER_DEPTH*39-1:0] queue0;
  reg [CLUSTER_DEPTH*39-1:0] queue1;
  reg [1:0]                  queue_count0;
  reg [1:0]                  queue_count1;
  reg [1:0]                  claim0;
  reg [1:0]                  claim1;

  integer slot;

  // Decode the age of the next index word. At age 0 the word is not
  // written yet, and beyond 512 it has been overwritten.
  wire age_written  = age != 12'd0;
  wire age_in_index = (age[11:10] == 2'b00) & (~age[9] | (age[8:0] == 9'd0));
  wire needs_words  = busy & (words_left != 4'd0);
  wire can_take     = needs_words & age_written & age_in_index;
  wire truncate_now = needs_words & (bx_reset | ~age_in_index);

  assign age_low   = age[9:0];
  assign hit_stale = age == 12'hfff;
  assign take      = index_issue & can_take & (age[9:0] == index_age);

  // Take index words and count the age
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      trigger_id  <= 8'd0;
      trigger_bx  <= 10'd0;
      window      <= 3'd0;
      words_left  <= 4'd0;
      age         <= 12'd0;
      truncated   <= 1'b0;
      overwritten <= 1'b0;
    end else if (alloc) begin
      busy        <= 1'b1;
      trigger_id  <= alloc_id;
      trigger_bx  <= alloc_bx;
      window      <= alloc_window;
      words_left  <= alloc_truncated ? 4'd0 : alloc_words;
      age         <= {2'b00, alloc_age};
      truncated   <= alloc_truncated;
      overwritten <= 1'b0;
    end else begin
      if (free) begin
        busy <= 1'b0;
      end
      if (truncate_now) begin
        words_left <= 4'd0;
        truncated  <= 1'b1;
      end else if (take) begin
        words_left <= words_left - 4'd1;
      end
      if (take) begin
        age <= age - 12'd1;
      end else if (bx_start & ~hit_stale) begin
        age <= age + 12'd1;
      end
      if (merge & merge_overwritten) begin
        overwritten <= 1'b1;
      end
    end
  end

  // Offer the context for the next index read as it will stand after
  // this cycle, because the select is registered
  assign index_eligible = needs_words
                        & ~truncate_now
                        & ~(take & (words_left == 4'd1))
                        & age_written
                        & age_in_index;

  // Keep the pending hits of each channel as one span of the hit SRAM.
  // Consecutive BXs write their hits one after another, so an index word
  // only adds its count, and its start address is needed only while the
  // span is empty. A context therefore never refuses an index word.
  wire [5:0] added0          = {4'd0, index_word[1:0] & {2{index_return}}};
  wire [5:0] added1          = {4'd0, index_word[17:16] & {2{index_return}}};
  wire       span_empty0     = remaining0 == {5'd0, hit_read[0]};
  wire       span_empty1     = remaining1 == {5'd0, hit_read[1]};
  wire [5:0] remaining0_next = remaining0 - {5'd0, hit_read[0]} + added0;
  wire [5:0] remaining1_next = remaining1 - {5'd0, hit_read[1]} + added1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address0 <= 14'd0;
      next_address1 <= 14'd0;
      remaining0    <= 6'd0;
      remaining1    <= 6'd0;
    end else if (alloc) begin
      remaining0 <= 6'd0;
      remaining1 <= 6'd0;
    end else begin
      remaining0 <= remaining0_next;
      remaining1 <= remaining1_next;
      if (index_return & span_empty0) begin
        next_address0 <= index_word[15:2];
      end else if (hit_read[0]) begin
        next_address0 <= next_address0 + 14'd1;
      end
      if (index_return & span_empty1) begin
        next_address1 <= index_word[31:18];
      end else if (hit_read[1]) begin
        next_address1 <= next_address1 + 14'd1;
      end
    end
  end

  // Look one cycle ahead, because the select is registered
  assign hit_work[0] = remaining0_next != 6'd0;
  assign hit_work[1] = remaining1_next != 6'd0;

  // A read whose hit lies outside the window frees its claim a cycle
  // before the merge result is known
  wire [1:0] early_release = {2{merge}} & merge_done & ~merge_kept;

  assign hit_room[0] = ({1'b0, claim0} + {2'd0, hit_read[0]} - {2'd0, early_release[0]}) < CLUSTER_DEPTH;
  assign hit_room[1] = ({1'b0, claim1} + {2'd0, hit_read[1]} - {2'd0, early_release[1]}) < CLUSTER_DEPTH;

  // Close the range once every index word and hit read is done
  wire range_done = busy
                  & (words_left == 4'd0)
                  & ~index_busy
                  & (remaining0 == 6'd0)
                  & (remaining1 == 6'd0)
                  & ~hit_busy;
  wire [1:0] flush;

  assign flush[0] = range_done & open_valid[0] & (claim0 != CLUSTER_DEPTH);
  assign flush[1] = range_done & open_valid[1] & (claim1 != CLUSTER_DEPTH);
  assign complete = range_done & (open_valid == 2'b00);

  // Merge into the open clusters
  wire [24:0] hit0       = merge_hit[24:0];
  wire [24:0] hit1       = merge_hit[49:25];
  wire [3:0]  row_bit0   = 4'b0001 << hit0[8:7];
  wire [3:0]  row_bit1   = 4'b0001 << hit1[8:7];
  wire [15:0] tot_field0 = {12'd0, hit0[6:3]} << {hit0[8:7], 2'b00};
  wire [15:0] tot_field1 = {12'd0, hit1[6:3]} << {hit1[8:7], 2'b00};

  assign open_key0 = open0[38:16];
  assign open_key1 = open1[38:16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 2'b00;
      open0      <= 39'd0;
      open1      <= 39'd0;
    end else if (alloc) begin
      open_valid <= 2'b00;
    end else begin
      if (merge_open[0]) begin
        open_valid[0] <= 1'b1;
        open0         <= {hit0[24:9], hit0[2:0], row_bit0, tot_field0};
      end else if (merge_join[0]) begin
        open0[19:16] <= open0[19:16] | row_bit0;
        open0[15:0]  <= open0[15:0] | tot_field0;
      end else if (flush[0]) begin
        open_valid[0] <= 1'b0;
      end
      if (merge_open[1]) begin
        open_valid[1] <= 1'b1;
        open1         <= {hit1[24:9], hit1[2:0], row_bit1, tot_field1};
      end else if (merge_join[1]) begin
        open1[19:16] <= open1[19:16] | row_bit1;
        open1[15:0]  <= open1[15:0] | tot_field1;
      end else if (flush[1]) begin
        open_valid[1] <= 1'b0;
      end
    end
  end

  // Keep the cluster queues. Every hit read in flight holds a claim on its
  // channel's queue, so a closed cluster always finds a free entry.
  wire [1:0] queue_push;
  wire [1:0] queue_slot0 = queue_count0 - {1'b0, pop[0]};
  wire [1:0] queue_slot1 = queue_count1 - {1'b0, pop[1]};
  wire [1:0] merge_release;

  assign queue_push[0]    = merge_push[0] | flush[0];
  assign queue_push[1]    = merge_push[1] | flush[1];
  assign merge_release[0] = merge & merge_done[0] & ~merge_push[0];
  assign merge_release[1] = merge & merge_done[1] & ~merge_push[1];
  assign cluster_valid[0] = queue_count0 != 2'd0;
  assign cluster_valid[1] = queue_count1 != 2'd0;
  assign cluster_word0    = queue0[38:0];
  assign cluster_word1    = queue1[38:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue0       <= {CLUSTER_DEPTH*39{1'b0}};
      queue1       <= {CLUSTER_DEPTH*39{1'b0}};
      queue_count0 <= 2'd0;
      queue_count1 <= 2'd0;
      claim0       <= 2'd0;
      claim1       <= 2'd0;
    end else if (alloc) begin
      queue_count0 <= 2'd0;
      queue_count1 <= 2'd0;
      claim0       <= 2'd0;
      claim1       <= 2'd0;
    end else begin
      queue_count0 <= queue_count0 + {1'b0, queue_push[0]} - {1'b0, pop[0]};
      queue_count1 <= queue_count1 + {1'b0, queue_push[1]} - {1'b0, pop[1]};
      claim0       <= claim0 + {1'b0, hit_read[0]} + {1'b0, flush[0]} - {1'b0, merge_release[0]} - {1'b0, pop[0]};
      claim1       <= claim1 + {1'b0, hit_read[1]} + {1'b0, flush[1]} - {1'b0, merge_release[1]} - {1'b0, pop[1]};
      for (slot = 0; slot < CLUSTER_DEPTH - 1; slot = slot + 1) begin
        if (pop[0]) begin
          queue0[slot*39 +: 39] <= queue0[(slot+1)*39 +: 39];
        end
        if (pop[1]) begin
          queue1[slot*39 +: 39] <= queue1[(slot+1)*39 +: 39];
        end
      end
      for (slot = 0; slot < CLUSTER_DEPTH; slot = slot + 1) begin
        if (queue_push[0] & (queue_slot0 == slot[1:0])) begin
          queue0[slot*39 +: 39] <= open0;
        end
        if (queue_push[1] & (queue_slot1 == slot[1:0])) begin
          queue1[slot*39 +: 39] <= open1;
        end
      end
    end
  end

endmodule
