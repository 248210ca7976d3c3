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

  // Keep the write position of the read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read     <= 2'b00;
      command_address0 <= 14'd0;
      command_address1 <= 14'd0;
      command_write0   <= 14'd0;
      command_write1   <= 14'd0;
      command_offset0  <= 4'd0;
      command_offset1  <= 4'd0;
      command_stale    <= 1'b0;
    end else begin
      command_read     <= hit_read;
      command_address0 <= hit_address0;
      command_address1 <= hit_address1;
      command_write0   <= write_address0;
      command_write1   <= write_address1;
      command_offset0  <= restart ? 4'd0 : read_offset0;
      command_offset1  <= restart ? 4'd0 : read_offset1;
      command_stale    <= hit_stale;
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
      access_read    <= 2'b00;
      access_lost    <= 2'b00;
      access_offset0 <= 4'd0;
      access_offset1 <= 4'd0;
    end else begin
      access_read    <= command_read;
      access_lost    <= {lost1, lost0};
      access_offset0 <= restart ? 4'd0 : command_offset0;
      access_offset1 <= restart ? 4'd0 : command_offset1;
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
      data_read    <= 2'b00;
      data_lost    <= 2'b00;
      data_offset0 <= 4'd0;
      data_offset1 <= 4'd0;
      data_hit0    <= 32'd0;
      data_hit1    <= 32'd0;
    end else begin
      data_read    <= access_read;
      data_lost    <= access_lost;
      data_offset0 <= restart ? 4'd0 : access_offset0;
      data_offset1 <= restart ? 4'd0 : access_offset1;
      if (access_read[0]) begin
        data_hit0 <= hit_read_data0;
      end
      if (access_read[1]) begin
        data_hit1 <= hit_read_data1;
      end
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
      merge_hit         <= 50'd0;
      merge_frontier0   <= 4'd0;
      merge_frontier1   <= 4'd0;
    end else begin
      merge_read        <= data_read;
      merge_kept        <= kept;
      merge_overwritten <= data_read & data_lost;
      merge_hit         <= {data_hit1[31:10], offset1[2:0], data_hit0[31:10], offset0[2:0]};
      merge_frontier0   <= restart ? 4'd0 : data_offset0;
      merge_frontier1   <= restart ? 4'd0 : data_offset1;
    end
  end

endmodule
