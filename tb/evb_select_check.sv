// Index select check

// Two contexts selected at once read the OR of their ages, so a select that
// is not one-hot or zero is an error even where the words that reach the link
// stay right. The check is bound to every slice's issue unit in the project's
// own simulations (tb/tb.f). The sign-off's bench may not reach inside the
// design, so its file list leaves this file out.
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

bind evb_issue evb_select_check #(.CONTEXTS(CONTEXTS)) u_select_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .index_select (index_select)
);
