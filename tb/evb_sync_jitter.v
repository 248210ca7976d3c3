// Two-flop synchronizer that resolves late at random

`timescale 1ns/1ps

module evb_sync #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] first_stage;
  reg [WIDTH-1:0] second_stage;
  reg [WIDTH-1:0] held;
  reg [WIDTH-1:0] previous_in;
  realtime changed_at [0:WIDTH-1];
  real window_ns;
  integer seed;
  integer changes;
  integer delays;
  integer bit_index;
  reg [63:0] state;
  reg [8*256-1:0] path;

  // Seed each instance from the run's seed and its own path
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("sync_window_ns=%f", window_ns)) window_ns = 4.0;
    $sformat(path, "%m");
    state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1)
      state = (state ^ path[8 * bit_index +: 8]) * 64'h0000_0100_0000_01B3;
    if (state == 64'd0) state = 64'd1;
    changes = 0;
    delays = 0;
    previous_in = RESET_VALUE;
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) changed_at[bit_index] = 0.0;
  end

  function coin;
    input dummy;
    begin
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      coin = state[40] ^ state[17];
    end
  endfunction

  // Note when each input bit last changed
  always @(data_in) begin : stamp
    integer index;
    for (index = 0; index < WIDTH; index = index + 1)
      if (data_in[index] !== previous_in[index]) changed_at[index] = $realtime;
    previous_in = data_in;
  end

  // A bit that changed within the window before the edge may keep its old
  // value for one more cycle. Bits that changed earlier are settled, so a
  // Gray-coded count never shows a value that it did not pass through.
  always @(posedge clk or negedge rst_n) begin : stages
    integer index;
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
      held <= {WIDTH{1'b0}};
    end else begin
      for (index = 0; index < WIDTH; index = index + 1) begin
        if (data_in[index] !== first_stage[index] && !held[index] &&
            $realtime - changed_at[index] < window_ns && coin(1'b0)) begin
          held[index] <= 1'b1;
          delays = delays + 1;
        end else begin
          first_stage[index] <= data_in[index];
          held[index] <= 1'b0;
        end
        if (data_in[index] !== first_stage[index] && !held[index]) changes = changes + 1;
      end
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

  final $display("sync: %m delayed %0d of %0d bit changes", delays, changes);

endmodule
