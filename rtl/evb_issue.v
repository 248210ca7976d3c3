// Index and hit read issue

module evb_issue #(
  parameter CONTEXTS = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   bx_start,
  input  wire [8:0]             bx_previous,
  input  wire [CONTEXTS*10-1:0] context_age,
  input  wire [CONTEXTS-1:0]    index_eligible,
  input  wire [8:0]             selected_age,
  output reg  [CONTEXTS-1:0]    index_select,
  output wire                   index_issue,
  output wire [8:0]             index_address,
  input  wire [CONTEXTS-1:0]    oldest,
  input  wire [CONTEXTS-1:0]    hit_work0,
  input  wire [CONTEXTS-1:0]    hit_work1,
  input  wire [CONTEXTS-1:0]    hit_room0,
  input  wire [CONTEXTS-1:0]    hit_room1,
  input  wire [1:0]             hit_block,
  output reg  [CONTEXTS-1:0]    hit_select0,
  output reg  [CONTEXTS-1:0]    hit_select1,
  output wire [CONTEXTS-1:0]    hit_select,
  output wire [1:0]             hit_read
);

  reg                         index_valid;
  reg [CONTEXTS-1:0]          index_winner;
  reg [CONTEXTS*CONTEXTS-1:0] age_order;
  reg [CONTEXTS-1:0]          hit_eligible0;
  reg [CONTEXTS-1:0]          hit_eligible1;
  reg [CONTEXTS-1:0]          hit_eligible;
  reg [CONTEXTS-1:0]          from_oldest;
  reg [CONTEXTS-1:0]          older;
  reg [CONTEXTS-1:0]          hit_winner;

  integer i;
  integer j;

  // Compare every pair of ages. The highest age is the lowest BX. A tie
  // goes to the lower context number, and the other contexts of that age
  // take the same word.
  always @* begin
    age_order = {CONTEXTS*CONTEXTS{1'b0}};
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      for (j = 0; j < CONTEXTS; j = j + 1) begin
        if (j > i) begin
          age_order[i*CONTEXTS+j] = context_age[i*10 +: 10] >= context_age[j*10 +: 10];
        end
      end
    end
  end

  // Select the lowest BX
  always @* begin
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      index_winner[i] = index_eligible[i];
      for (j = 0; j < CONTEXTS; j = j + 1) begin
        if (j > i) begin
          index_winner[i] = index_winner[i] & (~index_eligible[j] | age_order[i*CONTEXTS+j]);
        end
        if (j < i) begin
          index_winner[i] = index_winner[i] & (~index_eligible[j] | ~age_order[j*CONTEXTS+i]);
        end
      end
    end
  end

  // Register the index select
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_select <= {CONTEXTS{1'b0}};
      index_valid  <= 1'b0;
    end else begin
      index_select <= index_winner;
      index_valid  <= |index_eligible;
    end
  end

  // Issue the index read. The index write takes the port in a BX start
  // cycle, so no read is issued then.
  assign index_issue   = index_valid & ~bx_start;
  assign index_address = bx_previous - selected_age;

  // Mark the contexts from the oldest on
  always @* begin
    from_oldest[0] = oldest[0];
    for (i = 1; i < CONTEXTS; i = i + 1) begin
      from_oldest[i] = from_oldest[i-1] | oldest[i];
    end
  end

  // Select the oldest hit read. The contexts older than each one follow
  // from the oldest pointer alone, so the requests pass one AND-OR level
  // and no priority chain.
  always @* begin
    hit_eligible0 = hit_work0 & hit_room0 & {CONTEXTS{~hit_block[0]}};
    hit_eligible1 = hit_work1 & hit_room1 & {CONTEXTS{~hit_block[1]}};
    hit_eligible  = hit_eligible0 | hit_eligible1;
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      for (j = 0; j < CONTEXTS; j = j + 1) begin
        if (j < i) begin
          older[j] = 1'b1;
        end else begin
          older[j] = 1'b0;
        end
      end
      if (from_oldest[i]) begin
        older = older & from_oldest;
      end else begin
        older = older | from_oldest;
      end
      hit_winner[i] = hit_eligible[i] & ~|(hit_eligible & older);
    end
  end

  // Register the hit select, one vector per channel
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_select0 <= {CONTEXTS{1'b0}};
      hit_select1 <= {CONTEXTS{1'b0}};
    end else begin
      hit_select0 <= hit_winner & hit_eligible0;
      hit_select1 <= hit_winner & hit_eligible1;
    end
  end

  assign hit_select = hit_select0 | hit_select1;
  assign hit_read   = {|hit_select1, |hit_select0};

endmodule
