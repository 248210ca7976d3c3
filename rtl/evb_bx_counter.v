// BX counter

module evb_bx_counter #(
  parameter SLICES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 power_on_n,
  input  wire                 clear_n,
  input  wire                 trig_bx_reset,
  output reg  [9:0]           bx_count,
  output reg                  bx_tick,
  output wire                 bx_restart,
  output reg                  bx_first_half,
  output reg                  bx_unsync,
  output reg  [SLICES*10-1:0] slice_bx_count,
  output reg  [SLICES*2-1:0]  slice_bx_phase,
  output reg  [SLICES-1:0]    slice_bx_reset
);

  reg [1:0] bx_phase;
  reg       reset_port;
  reg       reset_previous;
  reg       restarted;
  wire      count_low_load;
  wire      count_high_load;

  // Sample the BX reset with the trigger port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_port     <= 1'b0;
      reset_previous <= 1'b0;
    end else begin
      reset_port     <= trig_bx_reset;
      reset_previous <= reset_port;
    end
  end

  assign bx_restart = reset_port & ~reset_previous;

  // Count core cycles in threes, the BX count's bits 9:4 only on the carry
  // or the restart. The slices see the phase two edges late, and the
  // broadcast register below shows them phase 0 at the first edge after a
  // core reset, so the phase leaves reset at 1: the slices' first BX then
  // holds the three cycles from that edge, and each later BX three more.
  assign count_low_load  = bx_restart | (bx_phase == 2'd2);
  assign count_high_load = bx_restart | ((bx_phase == 2'd2) & (&bx_count[3:0]));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_phase  <= 2'd1;
      bx_tick   <= 1'b0;
      restarted <= 1'b0;
    end else begin
      restarted <= bx_restart;
      bx_tick   <= ~bx_restart & (bx_phase == 2'd2);
      if (bx_restart) begin
        bx_phase <= 2'd0;
      end else if (bx_phase == 2'd2) begin
        bx_phase <= 2'd0;
      end else begin
        bx_phase <= bx_phase + 2'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_count <= 10'd0;
    end else begin
      if (count_low_load) begin
        bx_count[3:0] <= bx_restart ? 4'd0 : bx_count[3:0] + 4'd1;
      end
      if (count_high_load) begin
        bx_count[9:4] <= bx_restart ? 6'd0 : bx_count[9:4] + 6'd1;
      end
    end
  end

  // Mark the count below 512 since the last restart or core reset. A trigger
  // BX above the count then lies before the restart.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_first_half <= 1'b1;
    end else if (bx_restart) begin
      bx_first_half <= 1'b1;
    end else if (bx_phase == 2'd2 && bx_count == 10'd511) begin
      bx_first_half <= 1'b0;
    end
  end

  // Flag the count unsynchronized after a core reset. The AXI side reads the
  // flag, so the core reset sets it only through the synchronous clear. The
  // clear ends one cycle after the core logic leaves reset, so a restart
  // takes precedence.
  always @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      bx_unsync <= 1'b1;
    end else if (bx_restart) begin
      bx_unsync <= 1'b0;
    end else if (!clear_n) begin
      bx_unsync <= 1'b1;
    end
  end

  // Broadcast register, one copy per slice. It runs one cycle ahead of the
  // slice input register, which then holds the arrival BX of its hits.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_bx_count <= {SLICES*10{1'b0}};
      slice_bx_phase <= {SLICES*2{1'b0}};
      slice_bx_reset <= {SLICES{1'b0}};
    end else begin
      slice_bx_count <= {SLICES{bx_count}};
      slice_bx_phase <= {SLICES{bx_phase}};
      slice_bx_reset <= {SLICES{restarted}};
    end
  end

endmodule
