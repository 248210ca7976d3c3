// Checks of the slice's held registers

// These checks are bound into every slice in the project's own simulations
// (tb/tb.f), beside those of tb/evb_select_check.sv.

// A held register loads only while its valid is high, where release 1.1
// loaded it in every cycle. The shadow loads in every cycle as release 1.1
// did, and in every cycle in which the register's value is read the two
// must agree, or a stale value was used.
module evb_held_check #(
  parameter string NAME  = "register",
  parameter int    WIDTH = 1
) (
  input wire             clk,
  input wire             rst_n,
  input wire             used,
  input wire [WIDTH-1:0] held,
  input wire [WIDTH-1:0] loaded
);

  logic [WIDTH-1:0] shadow;

  // Load as release 1.1 did
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      shadow <= '0;
    else
      shadow <= loaded;

  // Compare where the value is read
  always @(posedge clk)
    if (rst_n && used && held !== shadow)
      $error("held register %s read while stale: %h, release 1.1 holds %h (%m)", NAME, held, shadow);

endmodule

// The dispatch fields are read only at allocation
bind evb_trigger_receive evb_held_check #(.NAME("dsp_id_port"), .WIDTH(8)) u_dsp_id_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (alloc_valid),
  .held   (dsp_id_port),
  .loaded (dsp_id)
);

bind evb_trigger_receive evb_held_check #(.NAME("dsp_bx_port"), .WIDTH(10)) u_dsp_bx_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (alloc_valid),
  .held   (dsp_bx_port),
  .loaded (dsp_bx)
);

bind evb_trigger_receive evb_held_check #(.NAME("dsp_window_port"), .WIDTH(3)) u_dsp_window_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (alloc_valid),
  .held   (dsp_window_port),
  .loaded (dsp_window)
);

bind evb_trigger_receive evb_held_check #(.NAME("dsp_delay_port"), .WIDTH(3)) u_dsp_delay_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (alloc_valid),
  .held   (dsp_delay_port),
  .loaded (dsp_delay)
);

// The hit data are read only when a hit is accepted
bind evb_hit_write evb_held_check #(.NAME("port_data"), .WIDTH(32)) u_port_data_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (accept),
  .held   (port_data),
  .loaded (hit_data)
);

// The address and write position of a read are read only while the
// command stage holds that read
bind evb_read_pipeline evb_held_check #(.NAME("command_address0"), .WIDTH(14)) u_command_address0_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (command_read[0]),
  .held   (command_address0),
  .loaded (hit_address0)
);

bind evb_read_pipeline evb_held_check #(.NAME("command_write0"), .WIDTH(14)) u_command_write0_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (command_read[0]),
  .held   (command_write0),
  .loaded (write_address0)
);

bind evb_read_pipeline evb_held_check #(.NAME("command_address1"), .WIDTH(14)) u_command_address1_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (command_read[1]),
  .held   (command_address1),
  .loaded (hit_address1)
);

bind evb_read_pipeline evb_held_check #(.NAME("command_write1"), .WIDTH(14)) u_command_write1_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .used   (command_read[1]),
  .held   (command_write1),
  .loaded (write_address1)
);
