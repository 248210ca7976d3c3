// Trigger context

module evb_context (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        alloc,
  input  wire [7:0]  alloc_id,
  input  wire [9:0]  alloc_bx,
  input  wire [2:0]  alloc_window,
  input  wire [2:0]  alloc_delay,
  input  wire [3:0]  alloc_words,
  input  wire [9:0]  alloc_age,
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
  input  wire        merge_overwritten,
  input  wire        free,
  output reg         busy,
  output wire        taking_done,
  output reg  [7:0]  trigger_id,
  output reg  [9:0]  trigger_bx,
  output reg  [2:0]  window,
  output reg  [2:0]  delay,
  output wire        hit_stale,
  output reg  [3:0]  words_returned,
  output reg  [13:0] start_address0,
  output reg  [13:0] start_address1,
  output reg  [29:0] hit_counts0,
  output reg  [29:0] hit_counts1,
  output reg         truncated,
  output reg         overwritten
);

  reg [3:0]  words_left;
  reg [11:0] age;

  integer k;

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

  // Load the trigger fields at allocation
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_id <= 8'd0;
      trigger_bx <= 10'd0;
      window     <= 3'd0;
      delay      <= 3'd0;
    end else if (alloc) begin
      trigger_id <= alloc_id;
      trigger_bx <= alloc_bx;
      window     <= alloc_window;
      delay      <= alloc_delay;
    end
  end

  // Take index words and keep the state of the context. The next values
  // are kept, so synthesis gates the whole group on state_load instead of
  // giving each register a clock gate of its own.
  wire state_load = alloc | free | truncate_now | take | merge_overwritten | index_return;

  (* keep *) wire       busy_next           = alloc | (busy & ~free);
  (* keep *) wire [3:0] words_left_next     = alloc ? alloc_words
                                            : truncate_now ? 4'd0
                                            : take ? words_left - 4'd1
                                            : words_left;
  (* keep *) wire       truncated_next      = ~alloc & (truncated | truncate_now);
  (* keep *) wire       overwritten_next    = ~alloc & (overwritten | merge_overwritten);
  (* keep *) wire [3:0] words_returned_next = (alloc | free) ? 4'd0
                                            : index_return ? words_returned + 4'd1
                                            : words_returned;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      words_left     <= 4'd0;
      truncated      <= 1'b0;
      overwritten    <= 1'b0;
      words_returned <= 4'd0;
    end else if (state_load) begin
      busy           <= busy_next;
      words_left     <= words_left_next;
      truncated      <= truncated_next;
      overwritten    <= overwritten_next;
      words_returned <= words_returned_next;
    end
  end

  // Count the age, the upper bits on the carry or borrow of the lower
  wire        age_step  = bx_start & ~hit_stale;
  wire        age_tick  = alloc | take | age_step;
  wire        age_carry = alloc
                        | (take & (age[3:0] == 4'h0))
                        | (age_step & (age[3:0] == 4'hf));
  wire [11:0] age_next  = alloc ? {2'b00, alloc_age} : take ? age - 12'd1 : age + 12'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= 12'd0;
    end else begin
      if (age_tick) begin
        age[3:0] <= age_next[3:0];
      end
      if (age_carry) begin
        age[11:4] <= age_next[11:4];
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

  // Mark the range taken once no word is left to take or in flight
  assign taking_done = busy & (words_left == 4'd0) & ~index_busy;

  // Keep the start pointer of the first word and the hit count of each
  // word. The hits of consecutive BXs lie one after another in the hit
  // SRAM, so these give every hit address. A free context shows no words,
  // so the reader never reads for it.
  wire word_store = index_return & ~alloc & ~free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_address0 <= 14'd0;
      start_address1 <= 14'd0;
      hit_counts0    <= 30'd0;
      hit_counts1    <= 30'd0;
    end else begin
      for (k = 0; k < 15; k = k + 1) begin
        if (word_store & (words_returned == k[3:0])) begin
          hit_counts0[k*2 +: 2] <= index_word[1:0];
          hit_counts1[k*2 +: 2] <= index_word[17:16];
        end
      end
      if (word_store & (words_returned == 4'd0)) begin
        start_address0 <= index_word[15:2];
        start_address1 <= index_word[31:18];
      end
    end
  end

endmodule
