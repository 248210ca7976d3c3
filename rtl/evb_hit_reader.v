// Hit reader, one channel

module evb_hit_reader (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        restart,
  input  wire [13:0] start_address,
  input  wire [29:0] hit_counts,
  input  wire [3:0]  words_returned,
  input  wire        block,
  input  wire        room,
  output reg         read,
  output reg  [13:0] address,
  output reg  [3:0]  offset
);

  reg [1:0] used;

  // Look up the hit counts of this BX and the next
  wire [31:0] counts      = {2'b00, hit_counts};
  wire [4:0]  offset_next = {1'b0, offset} + 5'd1;
  wire [1:0]  count_here  = counts[{offset, 1'b0} +: 2];
  wire [1:0]  count_next  = counts[{offset_next[3:0], 1'b0} +: 2];
  wire        word_here   = offset < words_returned;
  wire        word_next   = offset_next < {1'b0, words_returned};

  // Step to the next BX once every hit of this one is issued, one BX a
  // cycle also over BXs without hits
  wire [1:0] used_next = used + {1'b0, read};
  wire       step      = word_here & (used_next == count_here);

  // Judge the next cycle as it will stand after this one, because the
  // select is registered. A word counts only from the cycle after it is
  // returned, when its start pointer has reached the address register.
  wire pending  = step ? (word_next & (count_next != 2'd0)) : word_here;
  wire eligible = pending & ~block & room & ~restart;

  // Register the select
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
    end else begin
      read <= eligible;
    end
  end

  // Step the address, and follow the start pointer while idle
  wire idle         = (offset == 4'd0) & (used == 2'd0);
  wire address_load = read | (idle & (start_address != address));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 14'd0;
    end else if (address_load) begin
      if (read) begin
        address <= address + 14'd1;
      end else begin
        address <= start_address;
      end
    end
  end

  // Step the BX offset and count the reads of its BX. The next values are
  // kept, so synthesis gates both on one enable.
  wire position_load = restart | step | read;

  (* keep *) wire [3:0] offset_new = restart ? 4'd0 : step ? offset_next[3:0] : offset;
  (* keep *) wire [1:0] used_new   = (restart | step) ? 2'd0 : used_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 4'd0;
      used   <= 2'd0;
    end else if (position_load) begin
      offset <= offset_new;
      used   <= used_new;
    end
  end

endmodule
