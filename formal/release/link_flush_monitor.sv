// Link crossing slot and flush monitor

module link_flush_monitor #(
  parameter CORE_BOUND = 4,
  parameter LINK_BOUND = 2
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
  input wire [3:0] read_binary,
  input wire       flush_token,
  input wire       echo_link,
  input wire       core_power_on_n,
  input wire       link_power_on_n
);

  // Every flop of the model steps once per step, and the ticks tell which clocks have an edge in it.
  // The flops below are written on core_clk for that reason alone, and they step on either tick.
  reg       first = 1'b1;
  reg [7:0] pushed = 8'd0;
  reg [2:0] core_edges = 3'd0;
  reg [1:0] link_edges = 2'd0;

  wire pending = (flush_token != echo_link);

  // Mark each slot written by a push, clear it when written without one or loaded by the link side
  always @(posedge core_clk) begin
    first <= 1'b0;
    if (tick_core_clk && storage_free) begin
      pushed[write_binary[2:0]] <= push_valid;
    end
    if (!first && tick_link_clk && load_word) begin
      pushed[read_binary[2:0]] <= 1'b0;
    end
  end

  // Count the core edges out of power-on reset since the link raised its request, then the link edges
  // after the core's share of the answer
  always @(posedge core_clk) begin
    if (!pending || !core_power_on_n || !link_power_on_n) begin
      core_edges <= 3'd0;
      link_edges <= 2'd0;
    end else begin
      if (tick_core_clk && core_edges != 3'd7) begin
        core_edges <= core_edges + 3'd1;
      end
      if (tick_link_clk && core_edges >= CORE_BOUND && link_edges != 2'd3) begin
        link_edges <= link_edges + 2'd1;
      end
    end
  end

  always @* begin
    // Step on an edge of at least one clock, all resets low in the first step
    assume (tick_core_clk || tick_link_clk);
    if (first) begin
      assume (!core_rst_n && !link_rst_n && !axi_rst_n);
    end

    // No bound on the clock ratio: either clock may stand still for any number of the other's edges

    // Load only slots that a push wrote, each once
    if (!first && tick_link_clk && load_word) begin
      unwritten_slot: assert (pushed[read_binary[2:0]]);
      pushed_slot_read: cover (pushed[read_binary[2:0]]);
    end

    // Answer every flush request within CORE_BOUND core edges followed by LINK_BOUND link edges
    unanswered_request: assert (!(pending && link_edges >= LINK_BOUND));
    request_answered: cover (pending && core_edges >= CORE_BOUND && link_edges == LINK_BOUND - 1 && tick_link_clk);
  end

endmodule
