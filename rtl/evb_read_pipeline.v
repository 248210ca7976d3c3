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
  input  wire [CONTEXTS-1:0] hit_select,
  input  wire [1:0]          hit_read,
  input  wire [13:0]         hit_address0,
  input  wire [13:0]         hit_address1,
  input  wire [13:0]         write_address0,
  input  wire [13:0]         write_address1,
  input  wire [9:0]          trigger_bx,
  input  wire [2:0]          window,
  input  wire                hit_stale,
  input  wire [31:0]         hit_read_data0,
  input  wire [31:0]         hit_read_data1,
  output wire [CONTEXTS-1:0] hit_busy,
  output reg  [CONTEXTS-1:0] merge_select,
  output reg  [1:0]          merge_read,
  output reg  [1:0]          merge_selected,
  output reg  [1:0]          merge_overwritten,
  output reg  [49:0]         merge_hit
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

  reg [CONTEXTS-1:0] command_select;
  reg [1:0]          command_read;
  reg [13:0]         command_address0;
  reg [13:0]         command_address1;
  reg [13:0]         command_write0;
  reg [13:0]         command_write1;
  reg [9:0]          command_bx;
  reg [2:0]          command_window;
  reg                command_stale;

  // Keep the write position of the read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_select   <= {CONTEXTS{1'b0}};
      command_read     <= 2'b00;
      command_address0 <= 14'd0;
      command_address1 <= 14'd0;
      command_write0   <= 14'd0;
      command_write1   <= 14'd0;
      command_bx       <= 10'd0;
      command_window   <= 3'd0;
      command_stale    <= 1'b0;
    end else begin
      command_select   <= hit_select;
      command_read     <= hit_read;
      command_address0 <= hit_address0;
      command_address1 <= hit_address1;
      command_write0   <= write_address0;
      command_write1   <= write_address1;
      command_bx       <= trigger_bx;
      command_window   <= window;
      command_stale    <= hit_stale;
    end
  end

  // Drop an entry more than 512 writes old
  wire [13:0] distance0 = command_write0 - command_address0;
  wire [13:0] distance1 = command_write1 - command_address1;
  wire        lost0     = command_stale | (distance0 > 14'd512) | (distance0 == 14'd0);
  wire        lost1     = command_stale | (distance1 > 14'd512) | (distance1 == 14'd0);

  reg [CONTEXTS-1:0] access_select;
  reg [1:0]          access_read;
  reg [1:0]          access_lost;
  reg [9:0]          access_bx;
  reg [2:0]          access_window;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_select <= {CONTEXTS{1'b0}};
      access_read   <= 2'b00;
      access_lost   <= 2'b00;
      access_bx     <= 10'd0;
      access_window <= 3'd0;
    end else begin
      access_select <= command_select;
      access_read   <= command_read;
      access_lost   <= {lost1, lost0};
      access_bx     <= command_bx;
      access_window <= command_window;
    end
  end

  reg [CONTEXTS-1:0] data_select;
  reg [1:0]          data_read;
  reg [1:0]          data_lost;
  reg [9:0]          data_bx;
  reg [2:0]          data_window;
  reg [31:0]         data_hit0;
  reg [31:0]         data_hit1;

  // Register the hit read data at the SRAM pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_select <= {CONTEXTS{1'b0}};
      data_read   <= 2'b00;
      data_lost   <= 2'b00;
      data_bx     <= 10'd0;
      data_window <= 3'd0;
      data_hit0   <= 32'd0;
      data_hit1   <= 32'd0;
    end else begin
      data_select <= access_select;
      data_read   <= access_read;
      data_lost   <= access_lost;
      data_bx     <= access_bx;
      data_window <= access_window;
      if (access_read[0]) begin
        data_hit0 <= hit_read_data0;
      end
      if (access_read[1]) begin
        data_hit1 <= hit_read_data1;
      end
    end
  end

  // Match the hit timestamps against the trigger window
  wire [9:0] offset0   = data_hit0[9:0] - data_bx;
  wire [9:0] offset1   = data_hit1[9:0] - data_bx;
  wire       inside0   = (offset0[9:3] == 7'd0) & (offset0[2:0] <= data_window);
  wire       inside1   = (offset1[9:3] == 7'd0) & (offset1[2:0] <= data_window);
  wire [1:0] data_kept = data_read & ~data_lost & {inside1, inside0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_select      <= {CONTEXTS{1'b0}};
      merge_read        <= 2'b00;
      merge_selected    <= 2'b00;
      merge_overwritten <= 2'b00;
      merge_hit         <= 50'd0;
    end else begin
      merge_select      <= data_select;
      merge_read        <= data_read;
      merge_selected    <= data_kept;
      merge_overwritten <= data_read & data_lost;
      merge_hit         <= {data_hit1[31:10], offset1[2:0], data_hit0[31:10], offset0[2:0]};
    end
  end

  // A context in the issue stage still counts the hit it reads as pending,
  // so the issue stage needs no term here
  assign hit_busy = command_select | access_select | data_select | merge_select;

endmodule
