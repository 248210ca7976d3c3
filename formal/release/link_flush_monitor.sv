// Link crossing slot monitor

module link_flush_monitor #(
  parameter RATIO = 1
) (
  input wire       core_clk,
  input wire       tick_core_clk,
  input wire       tick_link_clk,
  input wire       core_rst_n,
  input wire       link_rst_n,
  input wire       axi_rst_n,
  input wire       push_valid,
  input wire       storage_free,
  input wire [3:0] write_binary,
  input wire       load_word,
  input wire [3:0] read_binary
);

  // Every flop of the model steps once per step, and the ticks tell which clocks have an edge in it.
  // The flops below are written on core_clk for that reason alone, and the counters step on either tick.
  reg       first = 1'b1;
  reg [7:0] pushed = 8'd0;
  reg [1:0] core_since_link = 2'd0;
  reg [1:0] link_since_core = 2'd0;

  // Mark each slot written by a push, clear it when written without one
  always @(posedge core_clk) begin
    first <= 1'b0;
    if (tick_core_clk && storage_free) begin
      pushed[write_binary[2:0]] <= push_valid;
    end
  end

  // Count edges of one clock since the last edge of the other
  always @(posedge core_clk) begin
    if (tick_link_clk) begin
      core_since_link <= 2'd0;
    end else if (tick_core_clk && core_since_link != 2'd3) begin
      core_since_link <= core_since_link + 2'd1;
    end
    if (tick_core_clk) begin
      link_since_core <= 2'd0;
    end else if (tick_link_clk && link_since_core != 2'd3) begin
      link_since_core <= link_since_core + 2'd1;
    end
  end

  always @* begin
    // Step on an edge of at least one clock, all resets low in the first step
    assume (tick_core_clk || tick_link_clk);
    if (first) begin
      assume (!core_rst_n && !link_rst_n && !axi_rst_n);
    end

    // Clock ratio of the specified periods, core_clk 8.333 ns and link_clk 12.5 ns, in any phase. Three
    // core_clk edges span 16.7 ns, so a link_clk edge falls after the first of them and no later than
    // the third, and two link_clk edges 12.5 ns apart hold a core_clk edge after the first and no later
    // than the second. Edges at the same time are one step with both ticks. The bound is needed because
    // with link_clk standing still for several core cycles, a core reset lets the link side take a
    // stale flush acknowledge and read slot 0 before any push.
    if (RATIO) begin
      assume (!(tick_core_clk && !tick_link_clk && core_since_link == 2'd2));
      assume (!(tick_link_clk && !tick_core_clk && link_since_core == 2'd1));
    end

    // Load only slots that a push wrote
    if (!first && tick_link_clk && load_word) begin
      unwritten_slot: assert (pushed[read_binary[2:0]]);
      pushed_slot_read: cover (pushed[read_binary[2:0]]);
    end
  end

endmodule
