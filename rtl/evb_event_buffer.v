// Event buffer

module evb_event_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        merge_valid,
  output reg         write_ready,
  input  wire        write_valid,
  input  wire [63:0] write_data,
  input  wire        link_run,
  input  wire [3:0]  link_space,
  input  wire        link_flush_done,
  input  wire        trailer_ack,
  output wire        push_valid,
  output wire [64:0] push_data
);

  // The merge can send three more words after the one that reaches this
  // limit, before it sees write_ready fall
  localparam [10:0] RESERVE_LIMIT = 11'd1021;

  reg  [10:0] reserve_pointer;
  reg  [10:0] write_pointer;
  reg  [10:0] publish_pointer;
  reg  [10:0] read_pointer;
  reg  [10:0] commit_pointer;
  reg         read_stage1;
  reg  [10:0] address_stage1;
  reg         read_stage2;
  reg  [10:0] address_stage2;
  reg  [63:0] bank0_data;
  reg  [63:0] bank1_data;

  wire        write_bank0;
  wire        write_bank1;
  wire        read_bank0;
  wire        read_bank1;
  wire [63:0] bank0_out;
  wire [63:0] bank1_out;
  wire        readable;
  wire        bank_free;
  wire [2:0]  in_flight;
  wire        space_free;
  wire        boundary_free;
  wire        read_issue;
  wire        is_trailer_write;
  wire [63:0] read_word;
  wire        read_last;
  wire [10:0] boundary_head;
  wire [3:0]  boundary_count;
  wire [10:0] reserved;
  wire        reserve_high_load;
  wire        write_high_load;
  wire        read_low_load;
  wire        read_high_load;

  // Space for the merge, counted from the words it has sent
  assign reserved = reserve_pointer - commit_pointer;

  // Count the pointers in two parts, the upper bits on the carry alone
  assign reserve_high_load = merge_valid & (&reserve_pointer[3:0]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= 11'd0;
      write_ready     <= 1'b0;
    end else begin
      if (merge_valid) begin
        reserve_pointer[3:0] <= reserve_pointer[3:0] + 4'd1;
      end
      if (reserve_high_load) begin
        reserve_pointer[10:4] <= reserve_pointer[10:4] + 7'd1;
      end
      write_ready <= (reserved <= RESERVE_LIMIT);
    end
  end

  // Write side. Words alternate between the banks. A write always takes its
  // bank, and a read of the same bank waits for the next cycle.
  assign write_bank0      = write_valid & ~write_pointer[0];
  assign write_bank1      = write_valid & write_pointer[0];
  assign is_trailer_write = write_valid & (write_data[63:62] == 2'b11);

  assign write_high_load = write_valid & (&write_pointer[3:0]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer   <= 11'd0;
      publish_pointer <= 11'd0;
    end else begin
      if (write_valid) begin
        write_pointer[3:0] <= write_pointer[3:0] + 4'd1;
      end
      if (write_high_load) begin
        write_pointer[10:4] <= write_pointer[10:4] + 7'd1;
      end
      if (is_trailer_write) begin
        publish_pointer <= write_pointer + 11'd1;
      end
    end
  end

  // Read side, complete events only
  assign readable      = (read_pointer != publish_pointer);
  assign bank_free     = ~write_valid | (write_pointer[0] != read_pointer[0]);
  assign in_flight     = {2'b00, read_stage1} + {2'b00, read_stage2};
  assign space_free    = ({1'b0, link_space} > {2'b00, in_flight});
  assign boundary_free = ({1'b0, boundary_count} + {2'b00, in_flight}) < 5'd8;
  assign read_issue    = link_run & readable & bank_free & space_free & boundary_free;
  assign read_bank0    = read_issue & ~read_pointer[0];
  assign read_bank1    = read_issue & read_pointer[0];

  evb_sram_512x64 u_event_ram0 (
    .clk          (clk),
    .write_enable (write_bank0),
    .read_enable  (read_bank0),
    .address      (write_bank0 ? write_pointer[9:1] : read_pointer[9:1]),
    .write_data   (write_data),
    .read_data    (bank0_out)
  );

  evb_sram_512x64 u_event_ram1 (
    .clk          (clk),
    .write_enable (write_bank1),
    .read_enable  (read_bank1),
    .address      (write_bank1 ? write_pointer[9:1] : read_pointer[9:1]),
    .write_data   (write_data),
    .read_data    (bank1_out)
  );

  // Read pointer, set back to the commit pointer while the link is flushed.
  // Both parts load on the reload, so a resend starts from the commit
  // pointer in every bit.
  assign read_low_load  = ~link_run | read_issue;
  assign read_high_load = ~link_run | (read_issue & (&read_pointer[3:0]));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 11'd0;
    end else begin
      if (read_low_load) begin
        read_pointer[3:0] <= link_run ? read_pointer[3:0] + 4'd1 : commit_pointer[3:0];
      end
      if (read_high_load) begin
        read_pointer[10:4] <= link_run ? read_pointer[10:4] + 7'd1 : commit_pointer[10:4];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else if (!link_run) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
    end
  end

  // Read stage addresses, taken only beside a read
  always @(posedge clk) begin
    if (read_issue) begin
      address_stage1 <= read_pointer;
    end
  end

  // Register the read data at the SRAM pins, with no logic before the flops.
  // The data and the address of the second stage load in the cycle after a
  // read, the only one in which the SRAM outputs are read.
  always @(posedge clk) begin
    if (read_stage1) begin
      address_stage2 <= address_stage1;
      bank0_data     <= bank0_out;
      bank1_data     <= bank1_out;
    end
  end

  assign read_word  = address_stage2[0] ? bank1_data : bank0_data;
  assign read_last  = (read_word[63:62] == 2'b11);
  assign push_valid = read_stage2 & link_run;
  assign push_data  = {read_last, read_word};

  // End of each event sent but not yet acknowledged by the link side
  evb_word_fifo #(
    .WIDTH     (11),
    .ADDR_BITS (3)
  ) u_boundary (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (link_flush_done),
    .push       (push_valid & read_last),
    .push_data  (address_stage2 + 11'd1),
    .pop        (trailer_ack),
    .head_data  (boundary_head),
    .count      (boundary_count)
  );

  // Free an event once its trailer has left on the link
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= 11'd0;
    end else if (trailer_ack) begin
      commit_pointer <= boundary_head;
    end
  end

endmodule
