// Clocks and resets

module evb_clock_reset (
  input  wire core_clk,
  input  wire link_clk,
  input  wire core_rst_n,
  input  wire axi_rst_n,
  input  wire link_rst_n,
  input  wire test_mode,
  output wire axi_clk,
  output wire core_reset_n,
  output wire axi_reset_n,
  output wire link_reset_n,
  output wire core_power_on_n,
  output wire link_power_on_n,
  output wire counter_power_on_n,
  output wire core_clear_n
);

  wire divider_reset_n;
  reg  axi_enable;
  wire axi_reset_sync_n;
  wire core_clear_sync_n;

  // Core and link resets
  evb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  evb_reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  // The link crossing keeps its write pointer and trailer count through a
  // reset of one side alone, so they are cleared only while the core and
  // link resets are both asserted.
  evb_reset_sync u_core_power_on (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n | link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_power_on_n)
  );

  evb_reset_sync u_link_power_on (
    .clk       (link_clk),
    .rst_in_n  (core_rst_n | link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_power_on_n)
  );

  // The divider runs through a core reset or an AXI reset alone and stops
  // only while both are asserted.
  evb_reset_sync u_divider_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n | axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (divider_reset_n)
  );

  // Enable every second core pulse
  always @(posedge core_clk or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      axi_enable <= 1'b0;
    end else begin
      axi_enable <= ~axi_enable;
    end
  end

  evb_clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (axi_enable),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // Synchronize the AXI reset on the AXI clock. The chain is forced only at
  // power-on, when the AXI clock is stopped.
  evb_sync u_axi_reset (
    .clk      (axi_clk),
    .rst_n    (divider_reset_n),
    .data_in  (axi_rst_n),
    .data_out (axi_reset_sync_n)
  );

  assign axi_reset_n = axi_reset_sync_n | test_mode;

  // Clear the core registers that the AXI side reads two edges after the
  // synchronized core reset, on core clock edges only, so that a read never
  // samples them while they change. The synchronized reset, unlike the pin,
  // also carries a core reset shorter than one cycle.
  evb_sync u_core_clear (
    .clk      (core_clk),
    .rst_n    (divider_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_clear_sync_n)
  );

  assign core_clear_n       = core_clear_sync_n | test_mode;
  assign counter_power_on_n = divider_reset_n;

endmodule
