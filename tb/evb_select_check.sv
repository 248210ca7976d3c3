// Checks bound inside the slices

// These checks are bound into every slice in the project's own simulations
// (tb/tb.f). The sign-off's bench may not reach inside the design, so its
// file list leaves this file out.

// Two contexts selected at once read the OR of their ages, so a select that
// is not one-hot or zero is an error even where the words that reach the link
// stay right.
module evb_select_check #(
  parameter CONTEXTS = 9
) (
  input wire                clk,
  input wire                rst_n,
  input wire [CONTEXTS-1:0] index_select
);

  always @(posedge clk)
    if (rst_n && !$onehot0(index_select))
      $error("index select %b is not one-hot or zero", index_select);

endmodule

// The fragment output sends for the oldest context alone and judges it only
// by its cluster stores and its range. While that context is free, no hit
// read may be issued and both stores must be empty, or a word would leave for
// no trigger.
module evb_oldest_check #(
  parameter CONTEXTS = 9
) (
  input wire                clk,
  input wire                rst_n,
  input wire [CONTEXTS-1:0] context_busy,
  input wire [CONTEXTS-1:0] oldest,
  input wire [1:0]          hit_read,
  input wire [1:0]          cluster_empty
);

  always @(posedge clk)
    if (rst_n && (context_busy & oldest) == '0 && (hit_read != 2'b00 || cluster_empty != 2'b11))
      $error("oldest context %b free with hit reads %b and cluster stores empty %b", oldest, hit_read, cluster_empty);

endmodule

// The largest number of busy contexts, which the bench reports at the end
// of the run and requires to reach every context in the stall run
module evb_busy_check #(
  parameter CONTEXTS = 9
) (
  input wire                clk,
  input wire                rst_n,
  input wire [CONTEXTS-1:0] context_busy
);

  string path;

  initial begin
    $sformat(path, "%m");
    evb_model::busy_peaks[path] = 0;
  end

  always @(posedge clk)
    if (rst_n && $countones(context_busy) > evb_model::busy_peaks[path])
      evb_model::busy_peaks[path] = $countones(context_busy);

endmodule

// The largest fill of the merge's order queue, which the bench reports and
// requires to reach every entry in the stall run
module evb_order_check (
  input wire       clk,
  input wire       rst_n,
  input wire [4:0] order_count
);

  string path;

  initial begin
    $sformat(path, "%m");
    evb_model::order_peaks[path] = 0;
  end

  always @(posedge clk)
    if (rst_n && int'(order_count) > evb_model::order_peaks[path])
      evb_model::order_peaks[path] = int'(order_count);

endmodule

bind evb_issue evb_select_check #(.CONTEXTS(CONTEXTS)) u_select_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .index_select (index_select)
);

bind evb_slice evb_oldest_check #(.CONTEXTS(CONTEXTS)) u_oldest_check (
  .clk           (core_clk),
  .rst_n         (core_rst_n),
  .context_busy  (u_context_table.context_busy),
  .oldest        (oldest),
  .hit_read      (hit_read),
  .cluster_empty (cluster_empty)
);

bind evb_context_table evb_busy_check #(.CONTEXTS(CONTEXTS)) u_busy_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .context_busy (context_busy)
);

bind evb_frag_merge evb_order_check u_order_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .order_count (order_count)
);
