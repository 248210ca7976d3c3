// Event counters

module evb_counters #(
  parameter SLICES = 4
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  clear,
  input  wire                  count_trigger,
  input  wire                  count_expired,
  input  wire                  count_dropped,
  input  wire                  count_unsynced,
  input  wire                  count_event,
  input  wire                  count_truncated,
  input  wire                  count_overwritten,
  input  wire [2*SLICES-1:0]   stat_hit,
  input  wire                  latency_valid,
  input  wire [15:0]           latency,
  output reg  [31:0]           triggers,
  output reg  [31:0]           expired,
  output reg  [31:0]           dropped,
  output reg  [31:0]           truncated,
  output reg  [31:0]           hits,
  output reg  [31:0]           overwritten,
  output reg  [31:0]           events,
  output reg  [31:0]           unsynced,
  output reg  [15:0]           latency_max
);

  reg [2*SLICES-1:0] hit_pulse;
  reg [3:0]          hit_sum;
  reg [3:0]          hit_total;
  wire [16:0]        hits_low_sum;
  wire [15:0]        hits_high_next;
  integer            index;

  // Add up the hits of one cycle
  always @(*) begin
    hit_total = 4'd0;
    for (index = 0; index < 2*SLICES; index = index + 1) begin
      hit_total = hit_total + {3'd0, hit_pulse[index]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_pulse <= {2*SLICES{1'b0}};
      hit_sum   <= 4'd0;
    end else begin
      hit_pulse <= stat_hit;
      hit_sum   <= hit_total;
    end
  end

  // Split the hit count into two halves
  // Both halves are computed side by side and the low carry only selects
  // the high half, which keeps the 32-bit add inside one core cycle.
  assign hits_low_sum   = {1'b0, hits[15:0]} + {13'd0, hit_sum};
  assign hits_high_next = hits_low_sum[16] ? hits[31:16] + 16'd1 : hits[31:16];

  // Counters. A clear wins over an increment in the same cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggers    <= 32'd0;
      expired     <= 32'd0;
      dropped     <= 32'd0;
      truncated   <= 32'd0;
      hits        <= 32'd0;
      overwritten <= 32'd0;
      events      <= 32'd0;
      unsynced    <= 32'd0;
      latency_max <= 16'd0;
    end else if (clear) begin
      triggers    <= 32'd0;
      expired     <= 32'd0;
      dropped     <= 32'd0;
      truncated   <= 32'd0;
      hits        <= 32'd0;
      overwritten <= 32'd0;
      events      <= 32'd0;
      unsynced    <= 32'd0;
      latency_max <= 16'd0;
    end else begin
      triggers    <= triggers + {31'd0, count_trigger};
      expired     <= expired + {31'd0, count_expired};
      dropped     <= dropped + {31'd0, count_dropped};
      truncated   <= truncated + {31'd0, count_truncated};
      hits        <= {hits_high_next, hits_low_sum[15:0]};
      overwritten <= overwritten + {31'd0, count_overwritten};
      events      <= events + {31'd0, count_event};
      unsynced    <= unsynced + {31'd0, count_unsynced};
      if (latency_valid && latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

endmodule
