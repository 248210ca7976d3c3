// Checks of the top's held registers

// These checks are bound into the top's units in the project's own
// simulations (tb/tb.f). Each keeps a copy that loads in every cycle, as the
// register did before it held while its valid was low, and compares the two
// wherever the design reads the register.

// Trigger port fields and the head entry of the trigger queue
module evb_queue_held_check #(
  parameter ENTRY_WIDTH = 42
) (
  input wire                   clk,
  input wire                   rst_n,
  input wire [7:0]             trig_id,
  input wire [9:0]             trig_bx,
  input wire                   port_valid,
  input wire [7:0]             port_id,
  input wire [9:0]             port_bx,
  input wire [ENTRY_WIDTH-1:0] read_entry,
  input wire [ENTRY_WIDTH-1:0] head_entry,
  input wire                   pop
);

  reg [7:0]             every_id;
  reg [9:0]             every_bx;
  reg [ENTRY_WIDTH-1:0] every_head;

  always @(posedge clk) begin
    every_id   <= trig_id;
    every_bx   <= trig_bx;
    every_head <= read_entry;
  end

  always @(posedge clk)
    if (rst_n && port_valid && (port_id !== every_id || port_bx !== every_bx))
      $error("trigger port read with id %h bx %h, expected id %h bx %h", port_id, port_bx, every_id, every_bx);

  always @(posedge clk)
    if (rst_n && pop && head_entry !== every_head)
      $error("head entry %h popped, expected %h", head_entry, every_head);

endmodule

// Link end registers of the merge, one check per slice
module evb_link_held_check #(
  parameter SLICES = 4
) (
  input wire                 clk,
  input wire                 rst_n,
  input wire [SLICES*64-1:0] frag_data,
  input wire [SLICES-1:0]    frag_last,
  input wire [SLICES-1:0]    link_valid,
  input wire [SLICES*64-1:0] link_data,
  input wire [SLICES-1:0]    link_last
);

  reg [SLICES*64-1:0] every_data;
  reg [SLICES-1:0]    every_last;
  integer             slice;

  always @(posedge clk) begin
    every_data <= frag_data;
    every_last <= frag_last;
  end

  always @(posedge clk)
    for (slice = 0; slice < SLICES; slice = slice + 1)
      if (rst_n && link_valid[slice]
          && (link_data[slice*64 +: 64] !== every_data[slice*64 +: 64] || link_last[slice] !== every_last[slice]))
        $error("link word of slice %0d pushed as %h, expected %h", slice, link_data[slice*64 +: 64],
               every_data[slice*64 +: 64]);

endmodule

// Read stages of the event buffer
module evb_buffer_held_check (
  input wire        clk,
  input wire        rst_n,
  input wire [10:0] read_pointer,
  input wire [63:0] bank0_out,
  input wire [63:0] bank1_out,
  input wire        read_stage1,
  input wire        push_valid,
  input wire [10:0] address_stage1,
  input wire [10:0] address_stage2,
  input wire [63:0] bank0_data,
  input wire [63:0] bank1_data
);

  reg [10:0] every_address1;
  reg [10:0] every_address2;
  reg [63:0] every_bank0;
  reg [63:0] every_bank1;

  always @(posedge clk) begin
    every_address1 <= read_pointer;
    every_address2 <= every_address1;
    every_bank0    <= bank0_out;
    every_bank1    <= bank1_out;
  end

  always @(posedge clk)
    if (rst_n && read_stage1 && address_stage1 !== every_address1)
      $error("read address %h in stage 1, expected %h", address_stage1, every_address1);

  always @(posedge clk)
    if (rst_n && push_valid && address_stage2 !== every_address2)
      $error("read address %h in stage 2, expected %h", address_stage2, every_address2);

  always @(posedge clk)
    if (rst_n && push_valid && !address_stage2[0] && bank0_data !== every_bank0)
      $error("bank 0 word %h pushed, expected %h", bank0_data, every_bank0);

  always @(posedge clk)
    if (rst_n && push_valid && address_stage2[0] && bank1_data !== every_bank1)
      $error("bank 1 word %h pushed, expected %h", bank1_data, every_bank1);

endmodule

// Latency from the framer to the largest-latency register
module evb_latency_held_check (
  input wire        clk,
  input wire        rst_n,
  input wire [16:0] latency_next,
  input wire        latency_valid,
  input wire [16:0] latency
);

  reg [16:0] every_latency;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      every_latency <= 17'd0;
    else
      every_latency <= latency_next;

  always @(posedge clk)
    if (rst_n && latency_valid && latency !== every_latency)
      $error("latency %0d counted, expected %0d", latency, every_latency);

endmodule

// Latency stages of the counters, which are read at the third stage
module evb_stage_held_check (
  input wire        clk,
  input wire [16:0] latency,
  input wire [2:0]  latency_pulse,
  input wire [16:0] latency_stage3
);

  reg [16:0] every_stage1;
  reg [16:0] every_stage2;
  reg [16:0] every_stage3;

  always @(posedge clk) begin
    every_stage1 <= latency;
    every_stage2 <= every_stage1;
    every_stage3 <= every_stage2;
  end

  always @(posedge clk)
    if (latency_pulse[2] && latency_stage3 !== every_stage3)
      $error("latency %0d compared, expected %0d", latency_stage3, every_stage3);

endmodule

bind evb_trigger_queue evb_queue_held_check #(.ENTRY_WIDTH(ENTRY_WIDTH)) u_held_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .trig_id    (trig_id),
  .trig_bx    (trig_bx),
  .port_valid (port_valid),
  .port_id    (port_id),
  .port_bx    (port_bx),
  .read_entry (read_entry),
  .head_entry (head_entry),
  .pop        (pop)
);

bind evb_frag_merge evb_link_held_check #(.SLICES(SLICES)) u_held_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .frag_data  (frag_data),
  .frag_last  (frag_last),
  .link_valid (link_valid),
  .link_data  (link_data),
  .link_last  (link_last)
);

bind evb_event_buffer evb_buffer_held_check u_held_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .read_pointer   (read_pointer),
  .bank0_out      (bank0_out),
  .bank1_out      (bank1_out),
  .read_stage1    (read_stage1),
  .push_valid     (push_valid),
  .address_stage1 (address_stage1),
  .address_stage2 (address_stage2),
  .bank0_data     (bank0_data),
  .bank1_data     (bank1_data)
);

bind evb_framer evb_latency_held_check u_held_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .latency_next  (((&stamp_wraps) | latency_full[17]) ? 17'h1FFFF : latency_full[16:0]),
  .latency_valid (latency_valid),
  .latency       (latency)
);

bind evb_counters evb_stage_held_check u_held_check (
  .clk            (clk),
  .latency        (latency),
  .latency_pulse  (latency_pulse),
  .latency_stage3 (latency_stage3)
);
