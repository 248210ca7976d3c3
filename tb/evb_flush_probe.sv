// Flush handshake probe

// This probe is bound into the link crossing in the project's own flush
// sweep, whose window check reads the times it prints. The sign-off's bench
// may not reach inside the design, so its file list leaves this file out.
module evb_flush_probe (
  input wire link_clk,
  input wire flush_token,
  input wire echo_link
);

  reg token_seen = 1'b0;
  reg echo_seen = 1'b0;

  // Print each request raised and each answer taken, at the link edge that shows it
  always @(posedge link_clk) begin
    #0.01;
    if (flush_token !== token_seen) $display("flush probe: request raised at %0.1f ns", $realtime);
    if (echo_link !== echo_seen && echo_link === flush_token) $display("flush probe: answer taken at %0.1f ns", $realtime);
    token_seen = flush_token;
    echo_seen = echo_link;
  end

endmodule

bind evb_link_crossing evb_flush_probe u_flush_probe (
  .link_clk    (link_clk),
  .flush_token (flush_token),
  .echo_link   (echo_link)
);
