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

// The lost flags of a read copy the command stage in every cycle, also
// while it holds no read, so they differ from release 1.1's while unread.
// The copy here follows release 1.1's command registers, and the flags
// must agree with it wherever a read reaches the data stage.
module evb_lost_check (
  input wire        clk,
  input wire        rst_n,
  input wire [13:0] hit_address0,
  input wire [13:0] hit_address1,
  input wire [13:0] write_address0,
  input wire [13:0] write_address1,
  input wire        command_stale,
  input wire [1:0]  data_read,
  input wire [1:0]  data_lost
);

  logic [13:0] every_address0;
  logic [13:0] every_address1;
  logic [13:0] every_write0;
  logic [13:0] every_write1;
  logic [1:0]  every_access_lost;
  logic [1:0]  every_data_lost;

  wire [13:0] every_distance0 = every_write0 - every_address0;
  wire [13:0] every_distance1 = every_write1 - every_address1;
  wire        every_lost0     = command_stale | (every_distance0 > 14'd512) | (every_distance0 == 14'd0);
  wire        every_lost1     = command_stale | (every_distance1 > 14'd512) | (every_distance1 == 14'd0);

  // Load as release 1.1 did
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      every_address0    <= '0;
      every_address1    <= '0;
      every_write0      <= '0;
      every_write1      <= '0;
      every_access_lost <= '0;
      every_data_lost   <= '0;
    end else begin
      every_address0    <= hit_address0;
      every_address1    <= hit_address1;
      every_write0      <= write_address0;
      every_write1      <= write_address1;
      every_access_lost <= {every_lost1, every_lost0};
      every_data_lost   <= every_access_lost;
    end

  // Compare where a read reaches the data stage
  always @(posedge clk)
    for (int channel = 0; channel < 2; channel++)
      if (rst_n && data_read[channel] && data_lost[channel] !== every_data_lost[channel])
        $error("lost flag of channel %0d read while stale: %b, release 1.1 holds %b (%m)", channel,
               data_lost[channel], every_data_lost[channel]);

endmodule

bind evb_read_pipeline evb_lost_check u_lost_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .hit_address0   (hit_address0),
  .hit_address1   (hit_address1),
  .write_address0 (write_address0),
  .write_address1 (write_address1),
  .command_stale  (command_stale),
  .data_read      (data_read),
  .data_lost      (data_lost)
);
