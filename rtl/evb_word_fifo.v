// Flop FIFO

module evb_word_fifo #(
  parameter WIDTH     = 8,
  parameter ADDR_BITS = 3
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               clear,
  input  wire               push,
  input  wire [WIDTH-1:0]   push_data,
  input  wire               pop,
  output wire [WIDTH-1:0]   head_data,
  output reg  [ADDR_BITS:0] count
);

  localparam DEPTH = 1 << ADDR_BITS;

  reg [WIDTH-1:0]     storage [0:DEPTH-1];
  reg [ADDR_BITS-1:0] write_pointer;
  reg [ADDR_BITS-1:0] read_pointer;
  wire                head_valid;
  wire                take;

  assign head_data  = storage[read_pointer];
  assign head_valid = (count != {(ADDR_BITS+1){1'b0}});
  assign take       = pop & head_valid;

  // Pointers and fill level
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= {ADDR_BITS{1'b0}};
      read_pointer  <= {ADDR_BITS{1'b0}};
      count         <= {(ADDR_BITS+1){1'b0}};
    end else if (clear) begin
      write_pointer <= {ADDR_BITS{1'b0}};
      read_pointer  <= {ADDR_BITS{1'b0}};
      count         <= {(ADDR_BITS+1){1'b0}};
    end else begin
      if (push) begin
        write_pointer <= write_pointer + {{(ADDR_BITS-1){1'b0}}, 1'b1};
      end
      if (take) begin
        read_pointer <= read_pointer + {{(ADDR_BITS-1){1'b0}}, 1'b1};
      end
      if (push & ~take) begin
        count <= count + {{ADDR_BITS{1'b0}}, 1'b1};
      end else if (take & ~push) begin
        count <= count - {{ADDR_BITS{1'b0}}, 1'b1};
      end
    end
  end

  // Store without reset
  always @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

endmodule
