// Trigger receive

module evb_trigger_receive #(
  parameter CONTEXTS = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire [9:0]          bx_count,
  input  wire [1:0]          bx_phase,
  input  wire                bx_reset,
  input  wire                dsp_valid,
  input  wire [7:0]          dsp_id,
  input  wire [9:0]          dsp_bx,
  input  wire [2:0]          dsp_window,
  input  wire [2:0]          dsp_delay,
  output reg                 dsp_credit,
  input  wire                context_free,
  output wire                bx_start,
  output reg                 bx_reset_port,
  output reg  [8:0]          bx_previous,
  output wire                alloc_valid,
  output reg  [CONTEXTS-1:0] alloc_select,
  output wire [7:0]          alloc_id,
  output wire [9:0]          alloc_bx,
  output wire [2:0]          alloc_window,
  output wire [3:0]          alloc_words,
  output wire [9:0]          alloc_age
);

  reg [9:0] bx_count_port;
  reg [1:0] bx_phase_port;
  reg       dsp_valid_port;
  reg [7:0] dsp_id_port;
  reg [9:0] dsp_bx_port;
  reg [2:0] dsp_window_port;
  reg [2:0] dsp_delay_port;
  reg [3:0] credit_pending;

  // Register the BX phase, the BX reset and the dispatch valid
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_phase_port  <= 2'd0;
      bx_reset_port  <= 1'b0;
      dsp_valid_port <= 1'b0;
    end else begin
      bx_phase_port  <= bx_phase;
      bx_reset_port  <= bx_reset;
      dsp_valid_port <= dsp_valid;
    end
  end

  // Register the BX count and its previous value where they change
  wire bx_count_load    = bx_count != bx_count_port;
  wire bx_previous_load = bx_count_port[8:0] != bx_previous;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_count_port <= 10'd0;
    end else if (bx_count_load) begin
      bx_count_port <= bx_count;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_previous <= 9'd0;
    end else if (bx_previous_load) begin
      bx_previous <= bx_count_port[8:0];
    end
  end

  // Hold the dispatch fields between triggers. They are read only while
  // dsp_valid_port is high, so they load with the dispatch valid alone.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_id_port     <= 8'd0;
      dsp_bx_port     <= 10'd0;
      dsp_window_port <= 3'd0;
      dsp_delay_port  <= 3'd0;
    end else if (dsp_valid) begin
      dsp_id_port     <= dsp_id;
      dsp_bx_port     <= dsp_bx;
      dsp_window_port <= dsp_window;
      dsp_delay_port  <= dsp_delay;
    end
  end

  assign bx_start = (bx_phase_port == 2'd0) | bx_reset_port;

  // Take the next context in dispatch order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_select <= {{(CONTEXTS-1){1'b0}}, 1'b1};
    end else if (dsp_valid_port) begin
      alloc_select <= {alloc_select[CONTEXTS-2:0], alloc_select[CONTEXTS-1]};
    end
  end

  // Compute the trigger age. This is the only compare with the full BX
  // count, and the contexts step the age at each BX start from here on.
  // The trigger queue expires every trigger older than the index written
  // since the last core reset or BX reset, so none arrives here.
  assign alloc_valid     = dsp_valid_port;
  assign alloc_id        = dsp_id_port;
  assign alloc_bx        = dsp_bx_port;
  assign alloc_window    = dsp_window_port;
  assign alloc_words     = {1'b0, dsp_window_port} + {1'b0, dsp_delay_port} + 4'd1;
  assign alloc_age       = bx_count_port - dsp_bx_port;

  // Return the context credits while any is pending
  wire credit_load = context_free | (credit_pending != 4'd0) | dsp_credit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pending <= CONTEXTS[3:0];
      dsp_credit     <= 1'b0;
    end else if (credit_load) begin
      credit_pending <= credit_pending + {3'd0, context_free} - {3'd0, credit_pending != 4'd0};
      dsp_credit     <= credit_pending != 4'd0;
    end
  end

endmodule
