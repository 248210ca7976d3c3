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
  input  wire                   restart,
  input  wire [13:0]            oldest_start0,
  input  wire [13:0]            oldest_start1,
  input  wire [29:0]            oldest_counts0,
  input  wire [29:0]            oldest_counts1,
  input  wire [3:0]             oldest_returned,
  input  wire [1:0]             hit_room,
  input  wire [1:0]             hit_block,
  output wire [1:0]             hit_read,
  output wire [13:0]            hit_address0,
  output wire [13:0]            hit_address1,
  output wire [3:0]             read_offset0,
  output wire [3:0]             read_offset1
);

  reg                         index_valid;
  reg [CONTEXTS-1:0]          index_winner;
  reg [CONTEXTS*CONTEXTS-1:0] age_order;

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

  // Read the hits of the oldest context only, one reader per channel, so
  // the cluster stores serve one trigger at a time
  evb_hit_reader u_reader0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .start_address  (oldest_start0),
    .hit_counts     (oldest_counts0),
    .words_returned (oldest_returned),
    .block          (hit_block[0]),
    .room           (hit_room[0]),
    .read           (hit_read[0]),
    .address        (hit_address0),
    .offset         (read_offset0)
  );

  evb_hit_reader u_reader1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .start_address  (oldest_start1),
    .hit_counts     (oldest_counts1),
    .words_returned (oldest_returned),
    .block          (hit_block[1]),
    .room           (hit_room[1]),
    .read           (hit_read[1]),
    .address        (hit_address1),
    .offset         (read_offset1)
  );

endmodule
