// Event counters

module evb_counters #(
  parameter SLICES = 4
) (
  input  wire                  clk,
  input  wire                  power_on_n,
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
  reg                trigger_pulse;
  reg                expired_pulse;
  reg                dropped_pulse;
  reg                unsynced_pulse;
  reg                event_pulse;
  reg                truncated_pulse;
  reg                overwritten_pulse;
  reg [2:0]          latency_pulse;
  reg [15:0]         latency_stage1;
  reg [15:0]         latency_stage2;
  reg [15:0]         latency_stage3;
  wire [16:0]        hits_low_sum;
  wire [15:0]        hits_high_next;
  integer            index;

  // Register the counter events outside the core reset. The core reset is
  // asserted between clock edges and clears the sources of these events, so
  // the counters take them only through this stage and change at clock
  // edges alone. The stage holds zeros before the synchronous clear arrives.
  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      hit_pulse         <= {2*SLICES{1'b0}};
      trigger_pulse     <= 1'b0;
      expired_pulse     <= 1'b0;
      dropped_pulse     <= 1'b0;
      unsynced_pulse    <= 1'b0;
      event_pulse       <= 1'b0;
      truncated_pulse   <= 1'b0;
      overwritten_pulse <= 1'b0;
      latency_pulse     <= 3'd0;
    end else begin
      hit_pulse         <= stat_hit;
      trigger_pulse     <= count_trigger;
      expired_pulse     <= count_expired;
      dropped_pulse     <= count_dropped;
      unsynced_pulse    <= count_unsynced;
      event_pulse       <= count_event;
      truncated_pulse   <= count_truncated;
      overwritten_pulse <= count_overwritten;
      latency_pulse     <= {latency_pulse[1:0], latency_valid};
    end
  end

  // Delay the latency by three stages. A core reset that falls just before
  // an edge can tear the bus as it is captured, and the synchronous clear is
  // certain only from the fourth edge after the fall, so a torn value must
  // not reach LATENCY_MAX before that edge.
  always @(posedge clk) begin
    latency_stage1 <= latency;
    latency_stage2 <= latency_stage1;
    latency_stage3 <= latency_stage2;
  end

  // Add up the hits of one cycle
  always @(*) begin
    hit_total = 4'd0;
    for (index = 0; index < 2*SLICES; index = index + 1) begin
      hit_total = hit_total + {3'd0, hit_pulse[index]};
    end
  end

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      hit_sum <= 4'd0;
    end else begin
      hit_sum <= hit_total;
    end
  end

  // Split the hit count into two halves
  // Both halves are computed side by side and the low carry only selects
  // the high half, which keeps the 32-bit add inside one core cycle.
  assign hits_low_sum   = {1'b0, hits[15:0]} + {13'd0, hit_sum};
  assign hits_high_next = hits_low_sum[16] ? hits[31:16] + 16'd1 : hits[31:16];

  // Counters. A clear wins over an increment in the same cycle.
  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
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
      triggers    <= triggers + {31'd0, trigger_pulse};
      expired     <= expired + {31'd0, expired_pulse};
      dropped     <= dropped + {31'd0, dropped_pulse};
      truncated   <= truncated + {31'd0, truncated_pulse};
      hits        <= {hits_high_next, hits_low_sum[15:0]};
      overwritten <= overwritten + {31'd0, overwritten_pulse};
      events      <= events + {31'd0, event_pulse};
      unsynced    <= unsynced + {31'd0, unsynced_pulse};
      if (latency_pulse[2] && latency_stage3 > latency_max) begin
        latency_max <= latency_stage3;
      end
    end
  end

endmodule
