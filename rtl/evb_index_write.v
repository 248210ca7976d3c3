// Index write

module evb_index_write (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bx_start,
  input  wire [8:0]  bx_previous,
  input  wire [13:0] first_address0,
  input  wire [1:0]  hit_count0,
  input  wire [13:0] first_address1,
  input  wire [1:0]  hit_count1,
  input  wire        read_request,
  input  wire [8:0]  read_address,
  output reg         sram_write,
  output reg         sram_read,
  output reg  [8:0]  sram_address,
  output reg  [31:0] sram_write_data
);

  // Write the word of the BX that just ended. The issue stage issues no
  // index read in a BX start cycle, so the write always finds the port
  // free.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write      <= 1'b0;
      sram_read       <= 1'b0;
      sram_address    <= 9'd0;
      sram_write_data <= 32'd0;
    end else begin
      sram_write <= bx_start;
      sram_read  <= read_request & ~bx_start;
      if (bx_start) begin
        sram_address    <= bx_previous;
        sram_write_data <= {first_address1, hit_count1, first_address0, hit_count0};
      end else if (read_request) begin
        sram_address <= read_address;
      end
    end
  end

endmodule
