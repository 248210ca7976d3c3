// Clock gate cell model

// The enable is taken by a latch that is open while the clock is low, as in
// the library cell, so a change of the enable in the high phase does not
// reach the gated clock.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
