// Hit and index read pipeline

module evb_read_pipeline #(
  parameter CONTEXTS = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire [CONTEXTS-1:0] take,
  input  wire [31:0]         index_read_data,
  output wire [CONTEXTS-1:0] index_busy,
  output reg  [CONTEXTS-1:0] index_return,
  output reg  [31:0]         index_word,
  input  wire                restart,
  input  wire [1:0]          hit_read,
  input  wire [13:0]         hit_address0,
  input  wire [13:0]         hit_address1,
  input  wire [3:0]          read_offset0,
  input  wire [3:0]          read_offset1,
  input  wire [13:0]         write_address0,
  input  wire [13:0]         write_address1,
  input  wire [9:0]          trigger_bx,
  input  wire [2:0]          window,
  input  wire [2:0]          delay,
  input  wire                hit_stale,
  input  wire [31:0]         hit_read_data0,
  input  wire [31:0]         hit_read_data1,
  output reg  [1:0]          merge_read,
  output reg  [1:0]          merge_kept,
  output reg  [1:0]          merge_overwritten,
  output reg  [49:0]         merge_hit,
  output reg  [3:0]          merge_frontier0,
  output reg  [3:0]          merge_frontier1
);

  reg [CONTEXTS-1:0] take_command;
  reg [CONTEXTS-1:0] take_access;

  // Follow the index read to its data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_command <= {CONTEXTS{1'b0}};
      take_access  <= {CONTEXTS{1'b0}};
      index_return <= {CONTEXTS{1'b0}};
      index_word   <= 32'd0;
    end else begin
      take_command <= take;
      take_access  <= take_command;
      index_return <= take_access;
      if (|take_access) begin
        index_word <= index_read_data;
      end
    end
  end

  // A context waits for its index reads in flight before it closes its
  // range
  assign index_busy = take_command | take_access | index_return;

  // Each stage carries the reader's BX offset in every cycle, with or
  // without a read. With a read it is the arrival offset of the hit, and
  // at the merge it tells how many BXs have all their hits merged. A new
  // oldest context starts from offset 0 in every stage.
  reg [1:0]  command_read;
  reg [13:0] command_address0;
  reg [13:0] command_address1;
  reg [13:0] command_write0;
  reg [13:0] command_write1;
  reg [3:0]  command_offset0;
  reg [3:0]  command_offset1;
  reg        command_stale;

  // Register the read valids and the stale flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read  <= 2'b00;
      command_stale <= 1'b0;
    end else begin
      command_read  <= hit_read;
      command_stale <= hit_stale;
    end
  end

  // Keep the address and the write position of each channel's read. They
  // are read only while the command stage holds a read, so they load with
  // the read alone.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_address0 <= 14'd0;
      command_write0   <= 14'd0;
    end else if (hit_read[0]) begin
      command_address0 <= hit_address0;
      command_write0   <= write_address0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_address1 <= 14'd0;
      command_write1   <= 14'd0;
    end else if (hit_read[1]) begin
      command_address1 <= hit_address1;
      command_write1   <= write_address1;
    end
  end

  // Step the offsets where they change
  wire [3:0] command_offset0_next = restart ? 4'd0 : read_offset0;
  wire [3:0] command_offset1_next = restart ? 4'd0 : read_offset1;
  wire       command_offset_load  = (command_offset0_next != command_offset0)
                                  | (command_offset1_next != command_offset1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_offset0 <= 4'd0;
      command_offset1 <= 4'd0;
    end else if (command_offset_load) begin
      command_offset0 <= command_offset0_next;
      command_offset1 <= command_offset1_next;
    end
  end

  // Drop an entry more than 512 writes old
  wire [13:0] distance0 = command_write0 - command_address0;
  wire [13:0] distance1 = command_write1 - command_address1;
  wire        lost0     = command_stale | (distance0 > 14'd512) | (distance0 == 14'd0);
  wire        lost1     = command_stale | (distance1 > 14'd512) | (distance1 == 14'd0);

  reg [1:0] access_read;
  reg [1:0] access_lost;
  reg [3:0] access_offset0;
  reg [3:0] access_offset1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 2'b00;
      access_lost <= 2'b00;
    end else begin
      access_read <= command_read;
      access_lost <= {lost1, lost0};
    end
  end

  wire [3:0] access_offset0_next = restart ? 4'd0 : command_offset0;
  wire [3:0] access_offset1_next = restart ? 4'd0 : command_offset1;
  wire       access_offset_load  = (access_offset0_next != access_offset0)
                                 | (access_offset1_next != access_offset1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_offset0 <= 4'd0;
      access_offset1 <= 4'd0;
    end else if (access_offset_load) begin
      access_offset0 <= access_offset0_next;
      access_offset1 <= access_offset1_next;
    end
  end

  reg [1:0]  data_read;
  reg [1:0]  data_lost;
  reg [3:0]  data_offset0;
  reg [3:0]  data_offset1;
  reg [31:0] data_hit0;
  reg [31:0] data_hit1;

  // Register the hit read data at the SRAM pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_read <= 2'b00;
      data_lost <= 2'b00;
    end else begin
      data_read <= access_read;
      data_lost <= access_lost;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_hit0 <= 32'd0;
    end else if (access_read[0]) begin
      data_hit0 <= hit_read_data0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_hit1 <= 32'd0;
    end else if (access_read[1]) begin
      data_hit1 <= hit_read_data1;
    end
  end

  wire [3:0] data_offset0_next = restart ? 4'd0 : access_offset0;
  wire [3:0] data_offset1_next = restart ? 4'd0 : access_offset1;
  wire       data_offset_load  = (data_offset0_next != data_offset0)
                               | (data_offset1_next != data_offset1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_offset0 <= 4'd0;
      data_offset1 <= 4'd0;
    end else if (data_offset_load) begin
      data_offset0 <= data_offset0_next;
      data_offset1 <= data_offset1_next;
    end
  end

  // Match the hit timestamps against the window, and the arrival against
  // the timestamp: a hit is kept when it arrived 0 to D BX after its own BX
  wire [9:0] offset0  = data_hit0[9:0] - trigger_bx;
  wire [9:0] offset1  = data_hit1[9:0] - trigger_bx;
  wire [4:0] late0    = {1'b0, data_offset0} - {2'b00, offset0[2:0]};
  wire [4:0] late1    = {1'b0, data_offset1} - {2'b00, offset1[2:0]};
  wire       inside0  = (offset0[9:3] == 7'd0) & (offset0[2:0] <= window);
  wire       inside1  = (offset1[9:3] == 7'd0) & (offset1[2:0] <= window);
  wire       on_time0 = ~late0[4] & (late0[3:0] <= {1'b0, delay});
  wire       on_time1 = ~late1[4] & (late1[3:0] <= {1'b0, delay});
  wire [1:0] kept     = data_read & ~data_lost & {inside1 & on_time1, inside0 & on_time0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_read        <= 2'b00;
      merge_kept        <= 2'b00;
      merge_overwritten <= 2'b00;
    end else begin
      merge_read        <= data_read;
      merge_kept        <= kept;
      merge_overwritten <= data_read & data_lost;
    end
  end

  // Keep each channel's hit for the merge where it changes
  wire [24:0] merge_hit0_next = {data_hit0[31:10], offset0[2:0]};
  wire [24:0] merge_hit1_next = {data_hit1[31:10], offset1[2:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_hit <= 50'd0;
    end else begin
      if (merge_hit0_next != merge_hit[24:0]) begin
        merge_hit[24:0] <= merge_hit0_next;
      end
      if (merge_hit1_next != merge_hit[49:25]) begin
        merge_hit[49:25] <= merge_hit1_next;
      end
    end
  end

  wire [3:0] merge_frontier0_next = restart ? 4'd0 : data_offset0;
  wire [3:0] merge_frontier1_next = restart ? 4'd0 : data_offset1;
  wire       merge_frontier_load  = (merge_frontier0_next != merge_frontier0)
                                  | (merge_frontier1_next != merge_frontier1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_frontier0 <= 4'd0;
      merge_frontier1 <= 4'd0;
    end else if (merge_frontier_load) begin
      merge_frontier0 <= merge_frontier0_next;
      merge_frontier1 <= merge_frontier1_next;
    end
  end

endmodule
