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
  input  wire [16:0]           latency,
  output reg  [31:0]           triggers,
  output reg  [31:0]           expired,
  output reg  [31:0]           dropped,
  output reg  [31:0]           truncated,
  output reg  [31:0]           hits,
  output reg  [31:0]           overwritten,
  output reg  [31:0]           events,
  output reg  [31:0]           unsynced,
  output reg  [16:0]           latency_max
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
  reg [16:0]         latency_stage1;
  reg [16:0]         latency_stage2;
  reg [16:0]         latency_stage3;
  wire [4:0]         hits_nibble_sum;
  wire               hits_middle_load;
  wire               hits_high_load;
  wire               latency_load;
  wire [16:0]        latency_larger;
  wire               triggers_low_load;
  wire               triggers_high_load;
  wire               triggers_top_carry;
  wire               expired_low_load;
  wire               expired_high_load;
  wire               expired_top_carry;
  wire               dropped_low_load;
  wire               dropped_high_load;
  wire               dropped_top_carry;
  wire               truncated_low_load;
  wire               truncated_high_load;
  wire               truncated_top_carry;
  wire               overwritten_low_load;
  wire               overwritten_high_load;
  wire               overwritten_top_carry;
  wire               events_low_load;
  wire               events_high_load;
  wire               events_top_carry;
  wire               unsynced_low_load;
  wire               unsynced_high_load;
  wire               unsynced_top_carry;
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
  // not reach LATENCY_MAX before that edge. The first stage loads only with
  // a valid latency, because the stages behind it pass on no other value.
  always @(posedge clk) begin
    if (latency_valid) begin
      latency_stage1 <= latency;
    end
  end

  always @(posedge clk) begin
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

  // Load the upper bits of each count only on their carry or the clear.
  // The top nibble of the event counts ends the longest paths of the block,
  // so it keeps its plain clock and adds the full carry as before. A clear
  // wins over an increment in the same cycle.
  assign triggers_low_load  = clear | trigger_pulse;
  assign triggers_high_load = clear | (trigger_pulse & (&triggers[7:0]));
  assign triggers_top_carry = trigger_pulse & (&triggers[27:0]);

  assign expired_low_load  = clear | expired_pulse;
  assign expired_high_load = clear | (expired_pulse & (&expired[7:0]));
  assign expired_top_carry = expired_pulse & (&expired[27:0]);

  assign dropped_low_load  = clear | dropped_pulse;
  assign dropped_high_load = clear | (dropped_pulse & (&dropped[7:0]));
  assign dropped_top_carry = dropped_pulse & (&dropped[27:0]);

  assign truncated_low_load  = clear | truncated_pulse;
  assign truncated_high_load = clear | (truncated_pulse & (&truncated[7:0]));
  assign truncated_top_carry = truncated_pulse & (&truncated[27:0]);

  assign overwritten_low_load  = clear | overwritten_pulse;
  assign overwritten_high_load = clear | (overwritten_pulse & (&overwritten[7:0]));
  assign overwritten_top_carry = overwritten_pulse & (&overwritten[27:0]);

  assign events_low_load  = clear | event_pulse;
  assign events_high_load = clear | (event_pulse & (&events[7:0]));
  assign events_top_carry = event_pulse & (&events[27:0]);

  assign unsynced_low_load  = clear | unsynced_pulse;
  assign unsynced_high_load = clear | (unsynced_pulse & (&unsynced[7:0]));
  assign unsynced_top_carry = unsynced_pulse & (&unsynced[27:0]);

  // Split the hit count at bits 4 and 16
  assign hits_nibble_sum  = {1'b0, hits[3:0]} + {1'b0, hit_sum};
  assign hits_middle_load = clear | hits_nibble_sum[4];
  assign hits_high_load   = clear | (hits_nibble_sum[4] & (&hits[15:4]));

  assign latency_load   = clear | latency_pulse[2];
  assign latency_larger = (latency_stage3 > latency_max) ? latency_stage3 : latency_max;

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      triggers <= 32'd0;
    end else begin
      if (triggers_low_load) begin
        triggers[7:0] <= clear ? 8'd0 : triggers[7:0] + 8'd1;
      end
      if (triggers_high_load) begin
        triggers[27:8] <= clear ? 20'd0 : triggers[27:8] + 20'd1;
      end
      triggers[31:28] <= clear ? 4'd0 : triggers[31:28] + {3'd0, triggers_top_carry};
    end
  end

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      expired <= 32'd0;
    end else begin
      if (expired_low_load) begin
        expired[7:0] <= clear ? 8'd0 : expired[7:0] + 8'd1;
      end
      if (expired_high_load) begin
        expired[27:8] <= clear ? 20'd0 : expired[27:8] + 20'd1;
      end
      expired[31:28] <= clear ? 4'd0 : expired[31:28] + {3'd0, expired_top_carry};
    end
  end

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      dropped <= 32'd0;
    end else begin
      if (dropped_low_load) begin
        dropped[7:0] <= clear ? 8'd0 : dropped[7:0] + 8'd1;
      end
      if (dropped_high_load) begin
        dropped[27:8] <= clear ? 20'd0 : dropped[27:8] + 20'd1;
      end
      dropped[31:28] <= clear ? 4'd0 : dropped[31:28] + {3'd0, dropped_top_carry};
    end
  end

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      truncated <= 32'd0;
    end else begin
      if (truncated_low_load) begin
        truncated[7:0] <= clear ? 8'd0 : truncated[7:0] + 8'd1;
      end
      if (truncated_high_load) begin
        truncated[27:8] <= clear ? 20'd0 : truncated[27:8] + 20'd1;
      end
      truncated[31:28] <= clear ? 4'd0 : truncated[31:28] + {3'd0, truncated_top_carry};
    end
  end

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      overwritten <= 32'd0;
    end else begin
      if (overwritten_low_load) begin
        overwritten[7:0] <= clear ? 8'd0 : overwritten[7:0] + 8'd1;
      end
      if (overwritten_high_load) begin
        overwritten[27:8] <= clear ? 20'd0 : overwritten[27:8] + 20'd1;
      end
      overwritten[31:28] <= clear ? 4'd0 : overwritten[31:28] + {3'd0, overwritten_top_carry};
    end
  end

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      events <= 32'd0;
    end else begin
      if (events_low_load) begin
        events[7:0] <= clear ? 8'd0 : events[7:0] + 8'd1;
      end
      if (events_high_load) begin
        events[27:8] <= clear ? 20'd0 : events[27:8] + 20'd1;
      end
      events[31:28] <= clear ? 4'd0 : events[31:28] + {3'd0, events_top_carry};
    end
  end

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      unsynced <= 32'd0;
    end else begin
      if (unsynced_low_load) begin
        unsynced[7:0] <= clear ? 8'd0 : unsynced[7:0] + 8'd1;
      end
      if (unsynced_high_load) begin
        unsynced[27:8] <= clear ? 20'd0 : unsynced[27:8] + 20'd1;
      end
      unsynced[31:28] <= clear ? 4'd0 : unsynced[31:28] + {3'd0, unsynced_top_carry};
    end
  end

  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      hits <= 32'd0;
    end else begin
      hits[3:0] <= clear ? 4'd0 : hits_nibble_sum[3:0];
      if (hits_middle_load) begin
        hits[15:4] <= clear ? 12'd0 : hits[15:4] + 12'd1;
      end
      if (hits_high_load) begin
        hits[31:16] <= clear ? 16'd0 : hits[31:16] + 16'd1;
      end
    end
  end

  // Largest latency
  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      latency_max <= 17'd0;
    end else if (latency_load) begin
      latency_max <= clear ? 17'd0 : latency_larger;
    end
  end

endmodule
