// Hit write, one channel

module evb_hit_write (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] hit_data,
  input  wire        hit_valid,
  input  wire        hit_enable,
  input  wire        bx_start,
  input  wire        read_request,
  input  wire [8:0]  read_address,
  output reg         stat_hit,
  output wire        read_block,
  output reg  [13:0] write_address,
  output reg  [13:0] bx_first_address,
  output reg  [1:0]  bx_hit_count,
  output reg         sram_write,
  output reg         sram_read,
  output reg  [8:0]  sram_address,
  output reg  [31:0] sram_write_data
);

  reg        port_valid;
  reg [31:0] port_data;
  reg        port_enable;
  reg        queue_valid;
  reg [40:0] queue_entry;

  wire        accept;
  wire [40:0] incoming;
  wire        queue_pop;
  wire        queue_push;
  wire        write_direct;

  // Register the port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      port_valid  <= hit_valid;
      port_enable <= hit_enable;
    end
  end

  // Hold the hit data between hits. It is read only while port_valid is
  // high, so it loads with the hit valid alone.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= 32'd0;
    end else if (hit_valid) begin
      port_data <= hit_data;
    end
  end

  assign accept   = port_valid & port_enable;
  assign incoming = {write_address[8:0], port_data};

  // Report accepted hits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_hit <= 1'b0;
    end else begin
      stat_hit <= accept;
    end
  end

  // Assign the pointer and lap count, the upper bits on the carry
  wire [13:0] write_address_next = write_address + 14'd1;
  wire        write_carry        = accept & (write_address[1:0] == 2'b11);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 14'd0;
    end else begin
      if (accept) begin
        write_address[1:0] <= write_address_next[1:0];
      end
      if (write_carry) begin
        write_address[13:2] <= write_address_next[13:2];
      end
    end
  end

  // Count the hits of the running BX
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_first_address <= 14'd0;
      bx_hit_count     <= 2'd0;
    end else if (bx_start) begin
      bx_first_address <= write_address;
      bx_hit_count     <= {1'b0, accept};
    end else begin
      bx_hit_count <= bx_hit_count + {1'b0, accept};
    end
  end

  // A read issued by the issue stage takes the port, and a hit that
  // arrives in that cycle waits one cycle in the queue. The issue stage
  // issues no read while the queue or the port register holds a hit, so
  // the queue never needs a second entry.
  assign queue_pop    = ~read_request & queue_valid;
  assign queue_push   = accept & (read_request | queue_valid);
  assign write_direct = accept & ~queue_push;
  assign read_block   = accept | queue_valid;

  // Keep the write queue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_entry <= 41'd0;
    end else begin
      queue_valid <= queue_push | (queue_valid & ~queue_pop);
      if (queue_push) begin
        queue_entry <= incoming;
      end
    end
  end

  // Drive the SRAM command registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write      <= 1'b0;
      sram_read       <= 1'b0;
      sram_address    <= 9'd0;
      sram_write_data <= 32'd0;
    end else begin
      sram_read  <= read_request;
      sram_write <= queue_pop | write_direct;
      if (read_request) begin
        sram_address <= read_address;
      end else if (queue_pop) begin
        sram_address    <= queue_entry[40:32];
        sram_write_data <= queue_entry[31:0];
      end else if (write_direct) begin
        sram_address    <= write_address[8:0];
        sram_write_data <= port_data;
      end
    end
  end

endmodule
