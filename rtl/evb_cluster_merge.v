// Cluster merge

module evb_cluster_merge #(
  parameter CONTEXTS = 8
) (
  input  wire [CONTEXTS-1:0]    merge_select,
  input  wire [1:0]             merge_selected,
  input  wire [18:0]            hit_key0,
  input  wire [1:0]             hit_row0,
  input  wire [18:0]            hit_key1,
  input  wire [1:0]             hit_row1,
  input  wire [CONTEXTS*2-1:0]  open_valid,
  input  wire [CONTEXTS*23-1:0] open_key0,
  input  wire [CONTEXTS*23-1:0] open_key1,
  output reg  [CONTEXTS*2-1:0]  merge_join,
  output reg  [CONTEXTS*2-1:0]  merge_open,
  output reg  [CONTEXTS*2-1:0]  merge_push
);

  reg [22:0] key0;
  reg [22:0] key1;
  reg [3:0]  map0;
  reg [3:0]  map1;
  reg        same0;
  reg        same1;

  integer i;

  // Compare the hit with the open cluster of every context, so that no
  // multiplexer stands ahead of the compare. A hit joins on the same
  // column, row group and BX while its row is still free.
  always @* begin
    merge_join = {CONTEXTS*2{1'b0}};
    merge_open = {CONTEXTS*2{1'b0}};
    merge_push = {CONTEXTS*2{1'b0}};
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      key0  = open_key0[i*23 +: 23];
      key1  = open_key1[i*23 +: 23];
      map0  = key0[3:0];
      map1  = key1[3:0];
      same0 = open_valid[i*2] & (key0[22:4] == hit_key0) & ~map0[hit_row0];
      same1 = open_valid[i*2+1] & (key1[22:4] == hit_key1) & ~map1[hit_row1];
      merge_join[i*2]   = merge_select[i] & merge_selected[0] & same0;
      merge_join[i*2+1] = merge_select[i] & merge_selected[1] & same1;
      merge_open[i*2]   = merge_select[i] & merge_selected[0] & ~same0;
      merge_open[i*2+1] = merge_select[i] & merge_selected[1] & ~same1;
      merge_push[i*2]   = merge_open[i*2] & open_valid[i*2];
      merge_push[i*2+1] = merge_open[i*2+1] & open_valid[i*2+1];
    end
  end

endmodule
